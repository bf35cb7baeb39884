# Borax-TSE

Borax-TSE is the tree scorer tile of a 32-tile ranking inference chip. It bins
the 32 features of each document, walks a forest of 128 gradient-boosted trees
of depth six through eight tree engines and 20 SRAMs, and returns a 32-bit
score with the document's tag. It takes one document every 16 cycles of its
1.1 GHz clock and is built in the ASAP7 PDK with the metal stack cut at M7.

![Borax-TSE after routing](doc/layout.png)

The picture (from `make picture PICTURE_DB=build/flow/results/asap7/borax_tse/base/6_final.odb`, run 09 after routing) shows the standard cells and fill in green, the SRAM columns in black, the M6 wires and straps in red, the M7 wires and straps in yellow, and the monitor keep-out at the north-east corner. The dense M7 block in the middle is the code bus between the code buffer and the engine columns.

## Status

The block is **not signed off**. It is routed at full size to GDS on the M1 to
M7 stack (run 09), and the full sign-off run of that GDS ends with
`SIGNOFF OPEN`: 25 checks pass, and ir, slack, clocks and electrical are open.
Every item that fails is listed in `signoff/pending` with its figure. The
figures below come from run 09, with the RTL of `c5cbbdc`, the flow of
`8ebaf90`, and the pending list and own checks of `045c26d`. They are recorded
in `runs/r09_routed.rst` and `runs/signoff.csv`.

What is closed:

- Function at the ports. The testbench's eleven runs pass on the RTL, on the
  synthesized netlist and on the routed netlist (gate-level simulation), with
  100% of lines and branches covered and the mutant bars met.
- Logic. The routed netlist is proved equal to the synthesized one and matches
  the RTL, the crossings have the structures that the sign-off configuration
  lists, and the netlist has no latch, loop or badly driven net.
- Layout. Placement, macros, the supply grid's connectivity, routing (no open,
  short or rule violation in the router's view, no antenna violation) and LVS
  pass. The kit's DRC deck finds nothing on the 179 windows that the sign-off command draws, beyond the rules that stock blocks also break.
- Constraints. Both modes are timed at SS, TT and FF with extracted parasitics,
  every endpoint is constrained and every exception matches real paths with a
  written reason.
- The project's own checks on the routed block. SLVT share, starting utilization, keep-out, feed-point pitch, the absence of M8, M9 and vias above M7, the scan chains and the M5 to M7 track table pass or are reported (see below).

What is open (each item stands in `signoff/pending`):

- Setup at SS: -36.4 ps on 160 endpoints (select paths from the code slots into
  the engines). The ECO stage repaired them by sizing (+0.027 ps) and hold with
  15 buffers (+5.0 ps), but its reroute of the repaired nets did not converge,
  so the routed block is signed as routed. The ECO stage now only renames nets
  until its reroute is mended.
- Hold at FF: -13.4 ps on 32 endpoints in `func` and 36 in `shift`, and -0.5 ps
  on one endpoint at TT.
- Slew: 9 pins up to 355 ps against the 320 ps limit at SS, and one clock pin at
  67.6 ps against 60 ps at TT. Port registers: 6 of 1,101 lie up to 47.5 ps from
  the mean clock arrival, against 45.5 ps.
- Static IR drop: 7.9% on VDD and 5.3% on VSS with the chip's feed points every
  40 um on M7, against 3%. The grid is too thin for the feed-point pitch.

RTL freeze: the RTL is frozen at commit `c5cbbdc`. A later change to `rtl/`
needs a reason from a report, a review or a failing test, recorded in `runs/`.

## Targets and results

Figures come from the run records in `runs/` (run and commit named), or from
the testbench on commit `c5cbbdc`. Timing is extracted, at SS, 0.63 V, 100 C
for setup and FF for hold, with 5% OCV and the specification's uncertainty.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup | 0.909 ns | -36.4 ps at SS, 160 endpoints | run 09, sign-off |
| Hold | no violation at FF | -13.4 ps, 32 endpoints (`func`) | run 09, sign-off |
| Document interval | at most 16 cycles | 16.0 cycles | bench `workload`, sign-off goals |
| Latency, beat 0 to score | at most 56 cycles | 51 cycles | bench `workload`, sign-off goals |
| Cells | about 50,000 placed | 70,154 standard cells and 12,001 taps after routing, over the estimate: the kit's scan flops give only QN (about 7,700 inverters) and repair adds about 12,500 buffers | run 09, final report |
| SRAMs | 20 | 20 | floorplan |
| SLVT share | at most 25% of cells | 13.7% of 70,105 | run 09, own check |
| Starting utilization | 50% | 50.3% | run 09, own check |
| Outline | 1.2:1, long side east-west | 320.0 x 267.0 um die | run 09, floorplan |
| Keep-out, pin sides, macro orientation | as the floorplan states | pass | CI, `scripts/check_floorplan.py`; own check on the GDS |
| Scan | 8 chains, 0 to 6 on `clk`, 7 on `ring_clk` | 7 x 1,806 to 1,807 flops and 44, shifted through every chain in simulation of the routed netlist | run 09, own checks |
| Routing | no overflow, no violation | 0 overflow, 0 violations after 14 iterations | run 09 |
| Static IR drop | at most 3% per rail | 7.9% VDD, 5.3% VSS | run 09, sign-off |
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

rebuilds the block from this checkout to GDS and runs the sign-off command and
the project's own checks on it (scan shift simulation, four-state reset
simulation, SLVT share, utilization, keep-out, feed-point pitch, layers above
M7, track use on M5 to M7, scan chains). It runs outside CI. In run 09 the flow
took about 2.5 hours at 12 threads (72 minutes of it in detailed routing) and
the sign-off command 29 minutes at 13 threads. `make signoff
SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`.
`make synth`, `floorplan`, `place`, `place-timing`, `cts`, `route`, `eco` and
`final` stop at a stage, and each stage reruns when the content of its inputs
changes. The `eco` stage renames nets that carry an instance's name, and with
`ECO_REPAIR=1` (with its stamp in `build/flow/stamps` removed) it also
repairs timing on the extracted block and reroutes the
nets it touched, which did not converge in run 09.
`make views` writes the hand-off views (GDS, LEF, Liberty for the slow and fast
corners, netlist, SPEF, the SDC of each mode, the stack script and the M5 to M7
track table) into `build/handoff/`. It has not been run on the routed block
yet.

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
