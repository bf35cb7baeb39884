# Borax-TSE

Borax-TSE is the tree scorer tile of a 32-tile ranking inference chip. It bins
the 32 features of each document, walks a forest of 128 gradient-boosted trees
of depth six through eight tree engines and 20 SRAMs, and returns a 32-bit
score with the document's tag. It takes one document every 16 cycles of its
1.1 GHz clock and is built in the ASAP7 PDK with the metal stack cut at M7.

![Borax-TSE after routing](doc/layout.png)

The picture (from `make picture PICTURE_DB=build/flow/results/asap7/borax_tse/base/6_final.odb`, run 09 after routing, with run 09's grid of one M7 strap per net every 40 um) shows the standard cells and fill in green, the SRAM columns in black, the M6 wires and straps in red, the M7 wires and straps in yellow, and the monitor keep-out at the north-east corner. The dense M7 block in the middle is the code bus between the code buffer and the engine columns.

## Status

The block is **not signed off**. The last full sign-off run is that of run 09
(`SIGNOFF OPEN`: 25 checks pass, and ir, slack, clocks and electrical are
open), and every item that failed there stands in `signoff/pending`. Run 10
takes the same frozen RTL (`c5cbbdc`) through a new power grid, a balanced
clock tree, repair margins and the rewritten ECO stage (flow of `1f61a73`, ECO
stage of `2c2162d`). It is placed, its tree is built and it is routed
globally. Its detailed routing had not ended when the session stopped, and
the ECO, the final stage and a full `make signoff` of run 10 have not been run
yet. The sign-off command's ir check needs extracted wires and stopped on the
globally routed database ("extraction found no routed net"), so run 10's grid
was measured on run 09's routed block with the grid rebuilt. Figures below name their run; run 10 is recorded in
`runs/r10_closure.rst`, run 09 in `runs/r09_routed.rst` and
`runs/signoff.csv`.

What is closed:

- Function at the ports. The testbench's eleven runs pass on the RTL, on the
  synthesized netlist and on the routed netlist (gate-level simulation), with
  100% of lines and branches covered and the mutant bars met (run 09).
- Logic. The routed netlist is proved equal to the synthesized one and matches
  the RTL, the crossings have the structures that the sign-off configuration
  lists, and the netlist has no latch, loop or badly driven net (run 09).
- Layout. Placement, macros, the supply grid's connectivity, routing (no open,
  short or rule violation in the router's view, no antenna violation) and LVS
  pass, and the kit's DRC deck finds nothing on the 179 windows that the
  sign-off command draws, beyond the rules that stock blocks also break
  (run 09).
- Constraints. Both modes are timed at SS, TT and FF with extracted
  parasitics, every endpoint is constrained and every exception matches real
  paths with a written reason (run 09). The crossing exceptions are now scoped
  to the handshake registers and `scan_en` is timed in the shift and capture
  mode (sign-off's early run on the placed block in CI).
- The project's own checks on run 09's routed block, and the starting
  utilization (50.3%, within the 50 +/- 1% target) and feed points of run 10.

What is open (each item stands in `signoff/pending` until a full sign-off run
shows it passing):

- Static IR drop: 7.9% on VDD and 5.3% on VSS in run 09's sign-off. Run 10's
  grid (four-strap M7 bundles at each feed column, M5 every 2.7 um, M6 every
  5.4 um) measured 1.62% and 1.85% on run 09's routed block with the grid
  rebuilt, at run 09's 150.3 mW (sign-off's ir check, probe recorded in run
  10). Not yet measured on run 10's own routed block.
- Setup at SS: -36.4 ps on 160 select paths in run 09's sign-off. Run 10
  repairs with a 15 ps margin on a clock tree balanced to extraction, and
  reached -8.70 ps on two endpoints on the global routes (estimate).
- Hold at FF: -13.4 ps on 32 endpoints in `func` and 36 in `shift`, -0.5 ps
  at TT (run 09). Run 10 repaired hold to its 15 ps margin after the tree and
  after global routing with 5,820 hold buffers, and read +3.07 ps after the
  last incremental reroute (estimate).
- Clocks: 6 of 1,101 port registers 47.5 ps from the mean arrival against
  45.5 ps, and one clock pin at 67.6 ps against 60 ps at TT (run 09). Run 10
  balances the lane branches that held those registers and bounds the leaf
  clusters; not yet measured after extraction.
- Electrical: 9 pins up to 355 ps against 320 ps at SS (run 09), on code slot
  outputs whose x1 scan flops repair could not size. Run 10 sizes them and
  keeps a 15% slew margin; not yet measured after extraction.
- Run 10's detailed routing, ECO, final stage and full sign-off. Detailed
  routing on the denser grid stood at 13 violations after 22 passes and about
  95 minutes at 14 threads (run 09 reached 0 in its 13th pass after 72
  minutes) and was stopped with the session; `make route` starts it again from the
  saved global route.
- The ECO stage is rewritten (design review R09-3) but not yet shown to
  converge: on run 09's block it repaired setup to +10.1 ps and hold to
  +3.2 ps and routed from 10,667 to 1,285 violations in three passes before
  its session ended without a recorded cause.
- The hand-off views: `make views` and `make check-views` were built and
  passed on run 09's block, and are not yet built from run 10 or committed
  under `handoff/`.

RTL freeze: the RTL is frozen at commit `c5cbbdc`. A later change to `rtl/`
needs a reason from a report, a review or a failing test, recorded in `runs/`.
Design review R09-6 (the load bus toggles on every document beat, about
1.9 mW) is such a change and is not made.

## Targets and results

Figures come from the run records in `runs/` (run and commit named), or from
the testbench on commit `c5cbbdc`. Timing is extracted, at SS, 0.63 V, 100 C
for setup and FF for hold, with 5% OCV and the specification's uncertainty.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup | 0.909 ns | -36.4 ps at SS, 160 endpoints; run 10 -8.70 ps on 2 endpoints after global routing (estimate) | run 09, sign-off; run 10, global route |
| Hold | no violation at FF | -13.4 ps, 32 endpoints (`func`); run 10 +3.07 ps after global routing (estimate) | run 09, sign-off; run 10, global route |
| Document interval | at most 16 cycles | 16.0 cycles | bench `workload`, sign-off goals |
| Latency, beat 0 to score | at most 56 cycles | 51 cycles | bench `workload`, sign-off goals |
| Cells | about 50,000 placed | 70,154 standard cells and 12,001 taps after routing, over the estimate: the kit's scan flops give only QN (about 7,700 inverters) and repair adds about 12,500 buffers | run 09, final report |
| SRAMs | 20 | 20 | floorplan |
| SLVT share | at most 25% of cells | 13.7% of 70,105 | run 09, own check |
| Starting utilization | 50% | 50.3% (run 10: 50.31%, within 50 +/- 1%) | runs 09 and 10, own check |
| Die area | at most 86,000 um2 | 85,450.7 um2 | runs 09 and 10, floorplan |
| Outline | 1.2:1, long side east-west | 320.0 x 267.0 um die | run 09, floorplan |
| Keep-out, pin sides, macro orientation | as the floorplan states | pass | CI, `scripts/check_floorplan.py`; own check on the GDS |
| Scan | 8 chains, 0 to 6 on `clk`, 7 on `ring_clk` | 7 x 1,806 to 1,807 flops and 44, shifted through every chain in simulation of the routed netlist | run 09, own checks |
| Routing | no overflow, no violation | 0 overflow, 0 violations after 14 iterations (run 09); run 10 global route without overflow, detailed route at 13 violations after 22 passes when stopped | runs 09 and 10 |
| Static IR drop | at most 3% per rail | 7.9% VDD, 5.3% VSS (run 09); run 10's grid 1.62% VDD, 1.85% VSS on run 09's block at 150.3 mW | run 09, sign-off; run 10, sign-off's ir check |
| Stack | nothing above M7 | no shape on M8, M9, V7, V8 or V9 in the GDS | run 09, own check |
| DRC, LVS | kit deck, no marker | DRC pass (179 of 891 windows drawn), LVS pass | run 09, sign-off |

## Using the repository

The test command, which CI runs, is

    make test

It runs the reference model's own tests, checks that the generated cases match
their generator, runs the testbench, coverage and mutants through the sign-off
command, simulates the design at 6 and 10 engines, runs the four-state reset
simulation and the self-tests of the project's own checks, takes the flow
through global placement, checks the placed design (constraints that match
nothing, unconstrained endpoints, macro legality, supply pins), runs
`signoff run --early` on it, and holds it to its floorplan and scan targets.
It ends with `N passed, N failed` and takes about 50 minutes on 8 threads.

    make signoff

rebuilds the block from this checkout to GDS, builds and checks the hand-off
views, and runs the sign-off command and the project's own checks on it (scan
shift simulation, four-state reset simulation, SLVT share, utilization,
keep-out, feed points against the sign-off configuration, layers above M7,
track use on M5 to M7, scan chains). It runs outside CI. In run 09 the flow
took about 2.5 hours at 12 threads (72 minutes of it in detailed routing) and
the sign-off command 29 minutes at 13 threads. In run 10 the clock tree took
23 minutes and global routing 58 minutes at 10 and 14 threads, and detailed
routing takes about twice run 09's time. `make signoff SIGNOFF_ARGS=--record`
also renews `runs/signoff.csv`.

`make synth`, `floorplan`, `place`, `place-timing`, `cts`, `grt`, `route`,
`eco` and `final` stop at a stage, and each stage reruns when the content of
its inputs changes. The `eco` stage repairs slew, setup and hold on the
extracted routed block, routes the changed nets in fresh sessions and writes
`5_4_eco.rpt`. It fails on a router violation or a timing miss, so a block
that does not yet close is signed as it stands with `make signoff
ECO_ACCEPT_MISS=1`, which still reports the miss.

`make views` writes the hand-off views (GDS, LEF, Liberty and SDC for SS, TT
and FF, netlist, SPEF, the stack scripts and the M5 to M7 track table) into
`build/handoff/`, `make check-views` checks them, and `make views-update`
copies the small ones into `handoff/` for commit. The integration notes
(`doc/integration.rst`) describe each view.

`build/` holds every generated file and may be a link to a folder elsewhere.

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
record (only `SIGNOFF PASS` signs the block off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and
Python 3. The ASAP7 PDK comes from the OpenROAD-flow-scripts platform, and
`flow/platform/make_platform.py` derives the M1 to M7 stack from it at build
time. No file of the PDK is kept here.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file, and the macro wrappers |
| `models/` | behavioural models of the three SRAM macros |
| `model/` | the Python reference model and the case generator |
| `tb/`, `tests/` | the testbench, its cases, and the short checks |
| `flow/` | platform script, constraints, floorplan, power grid, scan and flow settings |
| `scripts/` | the project's own checks, the picture and the CI steps |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
