# Borax-TSE

Borax-TSE is the tree scorer tile of a 32-tile ranking inference chip. It bins
the 32 features of each document, walks a forest of 128 gradient-boosted trees
of depth six through eight tree engines and 20 SRAMs, and returns a 32-bit
score with the document's tag. It takes one document every 16 cycles of its
1.1 GHz clock and is built in the ASAP7 PDK with the metal stack cut at M7.

![Borax-TSE after placement](doc/layout.png)

The picture (from `make picture`, run 08 after placement) shows the standard-cell rows in green, the SRAM columns in black, the M6 and M7 straps in red and yellow, and the monitor keep-out at the north-east corner.

## Status

The block is **not signed off**. The RTL, the testbench, the reference model and
the flow through placement are complete at full size, and CI holds them to the
specification's function, floorplan and constraint targets. The clock tree,
routing and the full sign-off run are the open work.

What is closed:

- Function at the ports. The testbench's eleven runs pass on the RTL, with
  100% of lines and branches covered and 28 of 30 and 17 of 20 mutants caught
  (commit `c5cbbdc`). The design also runs at 6 and 10 engines.
- The trial netlist. Placement with scan flops, clock gates, 5% OCV and the
  specification's uncertainty is within 5 ps of the 909 ps clock at the slow
  corner (run 08), and the floorplan routes globally without overflow.
- CI holds the placed design to its constraints, floorplan and scan targets.

What is open:

- Hold after the tree, on the scan inputs of flops whose chain neighbour sits
  on another clock branch (run 08).
- Detailed routing, the full sign-off run and the project's own checks on the
  routed block. Run 08 reached global routing, where hold repair on the scan
  inputs stalled, and detailed routing has not been run. No setup, hold,
  IR-drop, DRC or LVS figure has been signed off, so `signoff/pending` holds
  no rows yet.
- The macros' early clock, planned against SRAM input hold, is not built.
  Hold buffers stand in for it.

RTL freeze: the RTL is frozen at commit `c5cbbdc`. A later change to `rtl/`
needs a reason from a report, a review or a failing test, recorded in `runs/`.

## Targets and results

Figures come from the run records in `runs/` (run and commit named), or from
the testbench on commit `c5cbbdc`. Timing is at SS, 0.63 V, 100 C with 5% OCV
and the specification's uncertainty, with estimated parasitics until the
sign-off run extracts them.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup | 0.909 ns | +0.055 ps after global route, estimated wires | run 08 |
| Hold | no violation at FF | -19.8 ps on scan inputs after global route | run 08 |
| Document interval | at most 16 cycles | 16.0 cycles | bench `workload` |
| Latency, beat 0 to score | at most 56 cycles | 51 cycles | bench `workload` |
| Cells | about 50,000 placed | 66,718 standard cells and 12,001 taps, over the estimate: the kit's scan flops give only QN (about 7,700 inverters) and the SRAM inputs take hold buffers | run 08, placement |
| SRAMs | 20 | 20 | floorplan |
| SLVT share | at most 25% of cells | 13.6% | run 08, placement |
| Starting utilization | 50% | 49.1% | run 08, floorplan |
| Outline | 1.2:1, long side east-west | 320.0 x 267.0 um die | run 08, floorplan |
| Keep-out, pin sides, macro orientation | as the floorplan states | pass | CI, `scripts/check_floorplan.py` |
| Scan | 8 chains, 0 to 6 on `clk`, 7 on `ring_clk` | 7 x 1,806 to 1,807 flops and 44 | run 08, CI |
| Global route | no overflow | 0 | run 08 |
| Static IR drop | at most 3% per rail | not measured yet | open |
| Stack | nothing above M7 | derived platform passes its check, GDS not checked yet | CI, open |
| DRC, LVS | kit deck, no marker | not run yet | open |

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
simulation, SLVT share, keep-out, feed-point pitch, layers above M7, track use
on M5 to M7, scan chains). It takes several hours and runs outside CI.
`make synth`, `floorplan`, `place`, `place-timing`, `cts`, `route` and `final`
stop at a stage, and each stage reruns when the content of its inputs changes.
`make views` writes the hand-off views (GDS, LEF, Liberty for the slow and fast
corners, netlist, SPEF, the SDC of each mode, the stack script and the M5 to M7
track table) into `build/handoff/`. It has not been run yet, because no routed
block exists at the commit of this README.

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
