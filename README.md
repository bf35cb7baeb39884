# Borax-TSE

Borax-TSE is the tree scorer tile of a 32-tile ranking inference chip. It bins
the 32 features of each document, walks a forest of 128 gradient-boosted trees
of depth six through eight tree engines and 20 SRAMs, and returns a 32-bit
score with the document's tag. It takes one document every 16 cycles of its
1.1 GHz clock and is built in the ASAP7 PDK with the metal stack cut at M7.

![Borax-TSE after routing](doc/layout.png)

The picture (from `make picture PICTURE_DB=build/flow/results/asap7/borax_tse/base/6_final.odb`, run 29 after routing and its ECO, release 1.1.3, with the grid of four-strap M7 bundles at each feed column) shows the standard cells and fill in green, the SRAM columns in black, the M6 wires and straps in red, the M7 wires and straps in yellow, and the monitor keep-out at the north-east corner.

## Status

**Release 1.1.3** (run 29, `SIGNOFF PASS` for `borax_tse`) is not signed off,
because `make signoff` fails on the timing part of `make check-views` and has
not been run from a clean checkout. It has release 1.1's function with five
reset and crossing mends, and every pin where release 1.1 has it (run records
`runs/r27_release_1_1_2.rst`, `runs/r28_release_1_1_2_eco.rst` and
`runs/r29_release_1_1_3.rst`):

- A ring reset no longer lets the core take a copy of `CONTROL` on the first
  two `ring_clk` edges after `ring_rst_n` falls.
- No enable or data of a table write comes from a register that `rst_n`
  clears asynchronously, so a core reset cannot tear a load beat.
- A core reset no longer changes the drop-count word while the ring copies it.
- A beat offered while `s_axis_tready` is low, on the two edges after `rst_n`
  falls, writes no table row and counts no drop. The macros take no write
  while `srst` is high, and the drop-count word takes the cleared counts then.
- The `shift` mode times hold between `ring_clk` and `clk`, and the ECO
  repairs it by a chain of 16 buffers ahead of the `ring_clk` tree and 31
  delay buffers ahead of three endpoints.

Release 1.1.2 (run 28) had the first four mends, in a new layout from the
start of the flow whose ingress pins lay in another order. Release 1.1.3 is
that layout with the fifth mend made in gates and the 288 ingress pins moved
to release 1.1's places, by the flow's `eco` stage on run 27's routed block.
The flow's synthesis therefore reads `rtl/` without `eco/refused_beat.patch`,
and sign-off proves the final netlist against the synthesis of `rtl/` itself
(`equiv`) and against `rtl/` (`rtl`). Release 1.1.3 replaces release 1.1 in
the chip, with the outline, pins, keep-out and straps of release 1.1.

Its figures below come from run 29 at commit `bfb4bc0`, in the working build
of runs 27 and 28, not from a rebuild of an empty `build/`. `make signoff` gave
`SIGNOFF PASS borax_tse: 29 passed` and 17 of the 18 own and view
checks. The one that fails is the timing part of `make check-views` (open
items), which `signoff/pending` lists.

Earlier releases, built at commit `b8082a6` with the scripts and patches that
this tree keeps outside its build and CI:

- **Release 1.0** (RTL `c5cbbdc`, run 15) and **1.0.1** (run 16, corrected
  views): `SIGNOFF PASS` for `borax_tse`. Both have the four defects.
- **Release 1.1** (run 19): ECO 1 on release 1.0's routed block
  (`eco/load_hold.patch`, `flow/eco1/`), `SIGNOFF PASS` for `borax_tse_eco1`.
  Its views are in `handoff/eco1/`. **Release 1.1.1** (run 20) corrected how
  it is checked and handed over. Both have the four defects.
- **Release 1.2** (runs 21 to 26, not signed off): a new implementation of
  release 1.1 for power and area (`flow/r12/`, `eco/tready_copy.patch`), with
  `SIGNOFF OPEN` on `tool:` rows of the `rtl` check in run 25. Its work is
  deferred. It does not carry the mends of releases 1.1.2 and 1.1.3, and its views in
  `handoff/r12/` are of run 25.

To rebuild one of them, check out `b8082a6` and follow `doc/release.rst` of
that commit. At this commit `make` no longer includes `flow/eco1/eco1.mk` or
`flow/r12/*.mk`, and their patches do not apply to `rtl/`.

### Checks and what they ran on

| Check | Ran on | Result |
|---|---|---|
| Locked testbench, coverage, mutants (sign-off `bench`, `coverage`, `mutants`) | RTL `rtl/` | pass |
| Testbench at 6 and 10 engines | RTL | pass |
| Four-state reset simulation, and its deliberate bug | RTL | pass, bug caught |
| Load-hold test, and its corrupted expected word | RTL | pass, corruption caught |
| Reset cases (ring reset alone, both resets, status snapshot monitor, load cut) | RTL at 6, 8 and 10 engines (CI: 8) | pass; the RTL without its first mends fails 2, 3, 117 and 29 of 16, 16, 160 and 72 phases |
| Reset cases of a refused beat (`refused_row`, `refused_drop`) | RTL at 6, 8 and 10 engines (CI: 8) | pass; release 1.1.2's RTL fails 32 of 64 and 23 of 256 |
| Fan-out of the asynchronously cleared registers | RTL | pass; the unmended RTL gives 170 paths |
| Shift mode times hold between the clocks | synthesized netlist with `shift.sdc` | pass; the cut constraints leave 6 paths untimed |
| Placed design, `signoff run --early`, floorplan, chains | CI's placed database (clean clones of `a16a8f9` and `bfb4bc0`) | pass |
| Sign-off (`signoff run signoff/borax_tse.toml`) | routed block of run 29 | `SIGNOFF PASS`, 29 passed |
| Hand-off views: ports, LEF, SDC | views of run 29 | pass |
| Hand-off views timed in a chip netlist against sign-off | views of run 29 | **fail**: 12 `s_axis_tuser` inputs read 10.6 to 12.9 ps more setup slack at SS than sign-off, against 10 ps allowed |
| Drop-in of the abstract against release 1.1's, stack, integration notes (`check_notes.py --release 1.1.3`) | views of run 29 | pass (run by hand, since `make check-views` stops at the timing check) |
| Abstract's test top, scan shift simulation, x-propagation, SLVT share, utilization, keep-out, feed points, stack, tracks, chains, feed currents | routed block of run 29 | pass |
| Shift-mode hold from `ring_clk` to `clk` | routed block of run 29, flow's extraction and sign-off | +28.0 ps at FF (flow), and sign-off's `shift` hold +5.9 ps at FF over all paths |

What is open:

- The hand-off views read up to 12.9 ps more setup slack at SS in a chip
  netlist than sign-off gives, on 12 `s_axis_tuser` inputs that keep 195 ps
  or more (run 29), where `scripts/check_views.py` allows 10 ps. The model is
  measured with the ports driven ideally, so it leaves out the slew of the
  port driver inside the block (8.5 ps in run 15). Moving the ingress pins to
  release 1.1's places lengthened these port nets. `make check-views`, and
  with it `make signoff`, fails, and `signoff/pending` lists it. The views err
  on the optimistic side only for these setup checks. Measuring the input
  checks with the drivers in place, less their delay at the port, is the
  planned mend, and it needs the check against the routed block to do the same.
- No rebuild from an empty `build/` was run. Run 27 built the routed block,
  and run 29's `eco` stage started from it, after the synthesis with
  `eco/refused_beat.patch` taken out gave a byte-equal `1_synth.odb` and the
  stamps of the stages from the floorplan to the route were written for the
  new inputs without running them (run 29).
- The refused-beat cases drive lane tables only, offer the drop beat on the
  first edge only, and are zero-delay. No phase that offers a beat first on
  the second edge can fail on either RTL.
- The reset cases are zero-delay: they show the status word changing while
  the ring may copy it, not torn bits. The fan-out check reads the RTL, not the
  netlist.
- The functional constraints' crossing exceptions take `cfg_req` by name, and
  the name also matches the tie cell of its set pin, which starts no path.
- The gate-level load-hold test (`tests/eco1/load_hold_gates.py`) finds ECO
  1's hold cells by name and is not run on release 1.1.3.
- Release 1.2 is deferred and does not carry the mends. It stays open on
  `tool:` rows of the `rtl` check at `b8082a6`.
- The lock check has nothing to compare in a checkout outside the project's
  folder; it passed on the working tree.

RTL freeze: the RTL was frozen at commit `c5cbbdc`. A later change to `rtl/`
needs a reason from a report, a review or a failing test, recorded in `runs/`.
Release 1.1.2's changes are recorded in run 27, and release 1.1.3's in run 29.

## Targets and results

The figures below are release 1.1.3's, from run 29's sign-off at `bfb4bc0`
unless a row names another run. Figures come from the run records in `runs/`
(run and commit named), or from the testbench on commit `c5cbbdc`. Timing is
extracted, at SS, 0.63 V, 100 C for setup and FF for hold, with 5% OCV and
the specification's uncertainty.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup | 0.909 ns | +3.5 ps at SS | run 29, sign-off |
| Hold | no violation at FF | +5.9 ps at FF, +16.0 ps at TT | run 29, sign-off |
| Document interval | at most 16 cycles | 16.0 cycles | bench `workload`, sign-off goals |
| Latency, beat 0 to score | at most 56 cycles | 51 cycles | bench `workload`, sign-off goals |
| Cells | about 50,000 placed | 75,055 placed cells in sign-off's count, over the estimate: the kit's scan flops give only QN (about 7,700 inverters) and repair adds about 12,500 buffers (run 09's breakdown) | run 29, sign-off |
| SRAMs | 20 | 20 | floorplan |
| SLVT share | at most 25% of cells | 13.7% of 75,025 placed standard cells | run 29, own check |
| Starting utilization | 50% | 50.81%, within 50 +/- 1% | run 27's floorplan, own check in run 29 |
| Die area | at most 86,000 um2 | 85,450.7 um2 | runs 09 and 10, floorplan |
| Outline | 1.2:1, long side east-west | 320.0 x 267.0 um die | run 09, floorplan |
| Keep-out, pin sides, macro orientation | as the floorplan states | pass | CI, `scripts/check_floorplan.py`; own check on the GDS |
| Scan | 8 chains, 0 to 6 on `clk`, 7 on `ring_clk` | 7 x 1,807 flops and 44, shifted through every chain in simulation of the routed netlist | run 29, own checks |
| Routing | no overflow, no violation | 0 overflow; the ECO's full detailed route 0 violations after 22 passes, 92 min at 14 threads | run 29 |
| Static IR drop | at most 3% per rail | 1.55% VDD, 1.71% VSS at 150.2 mW | run 29, sign-off |
| Stack | nothing above M7 | no shape on M8, M9, V7, V8 or V9 in the GDS | run 09, own check |
| DRC, LVS | kit deck, no marker | DRC pass, LVS pass | run 29, sign-off |
| Clock pin slew | at most 60 ps at TT | 39.7 ps | run 29, sign-off |
| Port skew | within 45.45 ps of the mean arrival | 18.8 ps at SS, 17.3 ps at TT, 15.6 ps at FF | run 29, sign-off |

Release 1.1.3 (run 29, this tree) beside the three levels built at `b8082a6`, from sign-off (own checks where named):

| Figure | Release 1.1.3 (`borax_tse`, run 29) | Release 1.0 (`borax_tse`, run 15) | Release 1.1 (`borax_tse_eco1`, run 19) | Release 1.2 (`borax_tse_r12`, run 25) |
|---|---|---|---|---|
| Verdict | `SIGNOFF PASS` (own check `check-views` fails) | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF OPEN`: `rtl` on `tool:` rows, own check `complement-rtl` passes |
| Setup at SS, hold at FF | +3.5 ps, +5.9 ps | +9.8 ps, +2.6 ps | +5.7 ps, +5.0 ps | +11.5 ps, +8.3 ps |
| Power at SS in the workload | 150.241 mW | 151.093 mW | 149.949 mW | 140.931 mW (goal at most 145.0) |
| Placed cells | 75,055 | 71,874 | 75,423 | 63,963, of them 650 spares (goal at most 68,000 besides the spares) |
| Cell area, wire length | 11,381.0 um2, 1,026,315 um | 10,965.9 um2, 1,035,690 um | 11,434.7 um2, 1,080,180 um | 10,730.9 um2, 999,312 um |
| IR drop, VDD and VSS | 1.55%, 1.71% | 1.54%, 1.83% | 1.53%, 1.80% | 1.49%, 1.59% |
| Clock pin slew at TT | 39.7 ps | 55.0 ps | 53.7 ps | 50.2 ps |
| Port registers from the mean, worst corner | 18.8 ps | 38.0 ps | 37.4 ps | 21.1 ps |
| SLVT share (own check) | 13.7% | 13.6% | 13.0% | 14.9% |

## Using the repository

The test command, which CI runs, is

    make test

It runs the reference model's own tests, checks that the generated cases match
their generator, runs the testbench, coverage and mutants through the sign-off
command, simulates the design at 6 and 10 engines, runs the four-state reset
simulation, the load-hold test, the reset checks (the ring and core reset
cases in simulation and the fan-out of the asynchronously cleared registers)
and the self-tests of the project's own checks, takes the flow through global
placement, checks that the `shift` mode times hold between the clocks, checks
the placed design (constraints that match nothing, unconstrained endpoints,
macro legality, supply pins), runs `signoff run --early` on it, and holds the
placed design to its floorplan and scan targets. It ends with `N passed, N
failed` and took 43 minutes on 8 threads on a clean clone of `bfb4bc0`.

    make signoff THREADS=12 FLOW_THREADS=14 PLACE_THREADS=10 VIEWS_THREADS=12

rebuilds the block from this checkout to GDS, synthesizes `rtl/` itself as
the reference of sign-off's `equiv` check (`make synth-mended`), and signs
the block off with
`signoff/borax_tse.toml`, its hand-off views and their checks, and the
project's own checks (scan shift simulation, four-state reset simulation, the
load-hold test, the reset checks and the shift-mode constraint check, SLVT
share, utilization, keep-out, feed points, layers above M7, track use, scan
chains, the abstract's test top and the current of each feed column). It
prints the verdict last and fails when any check fails. It runs outside CI.
The thread counts are those of the release recipe and are part of the result:
the stages up to the tree run at `PLACE_THREADS` and the rest of the flow at
`FLOW_THREADS`. A stage that must run refuses to start unless `FLOW_THREADS`
is on the command line, and records the count it ran at. `THREADS` is the
sign-off command's, and `VIEWS_THREADS` the view sessions'. Run 27 took
3.4 hours from an empty `build/` to the routed block (detailed route 117
minutes, beside CI for an hour), run 29's ECO 2 hours (its full detailed
route 92 minutes), the final stage 20 minutes, the views 10 minutes and
`make signoff` 52 minutes at `THREADS=12`. Give `FLOW_THREADS` with every
`make signoff`: the ECO's settings record it, and at another count the ECO
runs again. `make signoff
SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

`make synth`, `floorplan`, `place`, `place-timing`, `cts`, `grt`, `route`,
`eco` and `final` stop at a stage, and each stage reruns when the content of
its inputs changes. The `eco` stage repairs slew, setup and hold on the
extracted routed block, balances `ring_clk` against `clk` for hold in the
`shift` mode (a chain of buffers ahead of the `ring_clk` tree and delay
buffers ahead of the endpoints that still miss), repairs hold after that,
routes the whole block again from the kept global routes
(`ECO_ROUTE_SCOPE=all`; `changed` routes only the changed nets), swaps the
drivers of slew misses left after routing to a faster flavour, and writes
`5_4_eco.rpt`. Ahead of the repair it trims the
port register balance: balance buffers of leaves more than 40 ps behind the
mean clock arrival are taken out and their nets routed
(`5_4_eco_ports.rpt`), and then, in a session of its own, makes the
refused-beat mend in gates and moves every pin to its place in release 1.1's
abstract (`flow/eco/eco_mend_session.tcl`). It fails on a router violation or a timing miss, in
either mode, so a block that does not yet close can be signed as it stands
with `make signoff ECO_ACCEPT_MISS=1`, which still reports the miss and is
never part of a release recipe.

`make views` writes the hand-off views (GDS, LEF, early and late Liberty for
each mode at SS, TT and FF, SDC for each mode and corner, netlist, SPEF, the
stack scripts and the M5 to M7 track table) into `build/handoff/`, `make
check-views` and `make check-abstract` check them, and `make views-update`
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
| `flow/` | platform script, constraints, floorplan, power grid, scan and flow settings; `flow/eco1/` and `flow/r12/` run at `b8082a6` |
| `eco/` | the refused-beat patch, which the flow's synthesis takes out of `rtl/`, and the patches of ECO 1 and release 1.2, which run at `b8082a6` |
| `scripts/` | the project's own checks, the picture and the CI steps |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, design review, integration notes and release note |
| `runs/` | the table of runs and a record of each run that decided something |
