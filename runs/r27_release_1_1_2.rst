Run 27: release 1.1.2, the reset and crossing mends built from the start of the flow
====================================================================================

Status: the RTL, tests and constraints are done and pass CI. The layout reached
a routed block with no violation, and its ECO stopped on the router's pin
access error (DRT-1231) after three route sessions, so nothing is signed off.

Release 1.1 (and release 1.0 before it) had four defects around the resets and
the clock crossings. Three are in the RTL and one in the shift mode's
constraints. They are mended in ``rtl/`` and ``flow/constraints/shift.sdc``,
and ``rtl/`` now carries release 1.1's load hold itself
(``eco/load_hold.patch`` applied). The block is built with release 1.0's flow
from synthesis on, on release 1.0's outline, pins, keep-out, macro placement,
feed points and grid.

Defects and mends
-----------------

Ring reset. The ring node's ``CONTROL`` request was cleared only by the
synchronous copy of ``ring_rst_n``, on the third ``ring_clk`` edge after the
fall. On the first two edges the node still took a write and raised or held
its request, so the core could apply the value of a cut write, or the ring's
old ``CONTROL`` when both resets fell together, and keep it through the reset.
The crossing request ``cfg_req`` is now a register of its own that the ring
reset synchronizer clears at once. The request that the node keeps
(``cfg_busy``) still gates ``cfg_hold``, so a copy that the core has already
seen keeps its word. A write whose byte 2 arrives after the fall moves only
node registers that take their reset values on the third edge, before anything
reads or sends them.

Core reset and table writes. ``s_axis_tready`` is cleared asynchronously, and
it was the enable of the 270 load registers and of beat 0, and the root of
``beat_taken``, ``load_valid`` and ``lane_arm``. A fall of ``rst_n`` close to
an edge could tear a load beat and write it at a torn address. The port
register now drives the port alone, and the logic takes ``tready_core``, the
same state cleared by ``srst`` only. ``score_valid`` in the egress had the same
structure (output register, queues and credit count) and takes
``valid_core`` the same way. From the fall of ``rst_n`` until ``srst`` acts the
logic may still take an offered beat. A load to a lane table offered on the
first edge after the fall is then written whole, and one to an engine table is
not written (simulation below).

Status snapshot. The core's ``srst`` cleared ``status_req`` without waiting for
the acknowledge, and ``status_hold`` reloaded the cleared counters while the
ring could be copying it. The request is now the inverse of the synchronized
acknowledge, with no reset, which is the same handshake, and the ring holds
its acknowledge high while it is in reset. The core reset leaves the handshake
alone, and the ring reset completes it before the word can change. The
crossing's reason in ``signoff/borax_tse.toml`` says so.

Shift mode. ``shift.sdc`` cut hold on the three paths from ``ring_clk`` to
``clk`` with the functional mode's reason, although the tester clocks both in
phase. The cut is gone, the one-period setup bound stays, and the ECO repairs
the paths for hold in the shift mode (``flow/eco/eco_shift_hold.tcl``). The
functional constraints also had to take ``cfg_req`` by name, since with its
asynchronous clear it is no scan flop and the ``SDFH`` filter left it out.

Tests
-----

Each check below fails on the RTL or constraints without the mend (its
``--selftest`` applies ``tests/cases/reset_unmended.patch`` or
``tests/cases/shift_hold_cut.patch`` to a copy) and passes on the mended ones.
``make reset-checks`` and ``make shift-hold`` run them, in CI and in
``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 16 17

   * - Check
     - Cases
     - Without the mend
     - Mended
   * - Ring reset alone, ENABLE 1 and a cut write of 0x00 (``run_reset_cases.sh``)
     - 16 delays from the last ``CONTROL`` write
     - 2 of 16 fail
     - 0 of 16
   * - Ring reset alone, ENABLE 0 and a cut write of 0x01
     - 16 delays
     - 3 of 16 fail
     - 0 of 16
   * - Both resets, ``ring_rst_n`` 0 to 10 ns first
     - 32 points against the request, 5 offsets
     - 117 of 160 fail
     - 0 of 160
   * - Status word changes while the ring copies it (monitor)
     - ``rst_n`` stepped by 1.25 ns over 90 ns
     - 29 of 72 fail
     - 0 of 72, 1,296 copies checked
   * - Asynchronously cleared registers reach unreset registers, macro pins or gate enables (``async_fanout.sh``)
     - every such register of the RTL
     - 170 paths from ``s_axis_tready`` and ``score_valid``
     - none
   * - Shift mode times hold from ``ring_clk`` to ``clk`` (``shift_hold.sh``)
     - three launch registers, two corners
     - 6 untimed
     - all timed

The simulations run at 6, 8 and 10 engines with the same counts. The reset
cases are zero-delay, so they show the first defect directly and the third
only as the monitor's invariant: the word changing between the edge at which
the ring's first synchronizer stage samples the request and the edge of the
copy. They cannot show torn bits. The second defect is structural, and the
fan-out check follows every path from an asynchronously cleared register
through logic and through registers cleared by the same reset's synchronous
copy, and fails on a register without reset, a macro pin or a clock-gate
enable. It reads the RTL, not the netlist. The shift constraint check shows
that the paths are timed, and sign-off's timing on the routed block gives the
slack.

A load beat held at the port while ``rst_n`` falls 50 ps before edge E1 is
written whole when it goes to a lane table and is offered from E1, and is not
written when it goes to an engine table or is offered from E2.

Layout run
----------

Run 27 started from an empty ``build/`` in ``/work/main``, on the working tree
whose flow inputs through routing are those of ``7d18362`` and every later
commit:

.. code-block:: text

   make route FLOW_THREADS=14 PLACE_THREADS=10
   make final FLOW_THREADS=14 PLACE_THREADS=10

The first start was stopped in the floorplan, when the functional constraints
were found to leave ``cfg_req`` out of the crossing exceptions, and the run
started again from synthesis with them mended.

.. code-block:: text

   stage                       time      figures
   synthesis                   3.4 min   40,796.9 um2 of cells (Yosys)
   floorplan                   3.0 min
   global placement            11.5 min
   placement repair, detailed  7.5 min
   clock tree                  19.2 min  WNS -405 ps before the global route's repair
   global route and repair     29.1 min  overflow 0 on every layer, WNS +15.0 ps (estimated), 74,911 cells
   detailed route              117 min   0 violations after 22 passes

The detailed route ran beside CI's run on a clean clone (``nice``, 8 threads)
for its first 60 minutes. The violations went 69,177, 32,378, 31,593, 6,197
and down to 99, which held for two passes, then 21, 9, 2, 1 and 0.

The first ECO stopped in the slew and capacitance repair on RSZ-3006 ("Load
pin u_code_buffer.slot[1][125]$_DFFE_PP_/SI is dont_touch"): release 1.0's
ECO holds every flop and gate on the scan enable there, and a code buffer
register here drives other registers' scan inputs alone. Release 1.2's ECO had
met the same stop and holds only the scan enable nets and their buffers during
that repair, and ``e594949`` does the same here. The ECO then ran again from
the routed block.

The second ECO reached the shift-mode balance. Its first timing gave, with
the functional repairs in and before any shift buffer:

.. code-block:: text

   eco: shift round 1 at slow: ring_clk to clk 430.4 ps short, clk to ring_clk 430.0 ps of room
   eco: shift round 1 at fast: ring_clk to clk 298.9 ps short, clk to ring_clk 272.7 ps of room

So the window that a ring_clk delay alone leaves is shut at both corners, by
0.4 ps at SS and 26 ps at FF, and the endpoints need delay buffers of their
own besides the chain. Twenty buffers went ahead of the ring_clk tree at an
assumed 20 ps each at SS; they gave 21.4 ps each, which left the paths from
clk into ring_clk 64 ps short of their hold margin at SS. Taking a buffer out
of the clock net stopped the incremental global route on GRT-0013, so
``27a44dd`` lets the chain only grow, from a first count on 25 and 13 ps a
buffer at SS and FF. The ECO then ran again from the routed block.

The third ECO (``27a44dd``) ran its functional repair and the shift-mode
balance, and stopped in routing:

.. code-block:: text

   eco: before: setup at slow: WNS -30.0 ps, TNS -408.0 ps, 37 failing endpoints
   eco: before: hold at fast: WNS -6.0 ps, TNS -11.8 ps, 3 failing endpoints
   eco: 208 cells swapped to a faster flavour (72 RVT to LVT, 136 LVT to SLVT), 0 swaps undone for hold
   eco: shift round 1 at slow: ring_clk to clk 430.4 ps short, clk to ring_clk 430.0 ps of room, 25.0 ps a buffer
   eco: shift round 1 at fast: ring_clk to clk 298.9 ps short, clk to ring_clk 272.7 ps of room, 13.0 ps a buffer
   eco: shift round 2 at slow: ring_clk to clk 86.1 ps short, clk to ring_clk 32.6 ps of room, 21.5 ps a buffer
   eco: shift round 2 at fast: ring_clk to clk 125.5 ps short, clk to ring_clk 74.8 ps of room, 10.8 ps a buffer
   eco: shift round 2, 12 buffers before u_config_ring.u_status_ack_sync.stage$_DFF_P_/D, functional setup slack 473.5 ps
   eco: shift round 2, 12 buffers before u_config_ring.u_cfg_req_sync.stage$_DFF_P_/D, functional setup slack 443.6 ps
   eco: shift round 2, 7 buffers before u_config_ring.cfg_enable$_DFFE_PP_/D, functional setup slack 487.4 ps
   eco: shift round 3 at slow: ring_clk to clk -172.2 ps short, clk to ring_clk 32.6 ps of room
   eco: shift round 3 at fast: ring_clk to clk -9.0 ps short, clk to ring_clk 74.8 ps of room
   eco: 16 buffers ahead of the ring_clk tree, 31 ahead of ring_clk to clk endpoints
   eco: repaired: setup at slow: WNS 10.1 ps, TNS 0.0 ps, 0 failing endpoints
   eco: repaired: hold at fast: WNS -8.0 ps, TNS -69.8 ps, 16 failing endpoints
   eco: 81 new, 208 resized and 0 moved cells, 113 nets changed, 0 wires freed
   [ERROR DRT-1231] Pin u_lane1.fine_boundaries\[1\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin gen_engine\[4\].u_engine.u_top.wdata_q\[169\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin gen_engine\[7\].u_engine.u_top.wdata_q\[203\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin gen_engine\[5\].u_engine.top_nodes\[1\]\[14\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin gen_engine\[1\].u_engine.u_top.wdata_q\[77\]$_DFFE_PP_/SI does not have access point
   [ERROR FLW-0704] Detailed routing still stops on DRT-1231 after three sessions.

The shift-mode balance did what it was meant to on the estimated wires: with
the chain of 16 buffers and 31 buffers ahead of the three endpoints, hold from
``ring_clk`` to ``clk`` has 9 ps over the 8 ps margin at FF and the paths from
``clk`` into ``ring_clk`` keep 32.6 ps of room at SS, with 443 ps or more of
the functional bound left on the three endpoints. The routed figures were not
reached.

Each route session stopped on DRT-1231 at scan enable or scan input pins of
flops in the lanes and engines, and the ECO freed their
nets for the next session, as it does. A new pin came up in each of the three
sessions, so the stage failed. The estimated hold at FF after the repair
(-8.0 ps, 16 endpoints) was not judged, since the routed timing decides.

A fourth session, run by hand from the third ECO's last database with the
same script, passed pin access this time, routed down to 485 violations and
stopped on DRT-1231 at the D pin of ``gen_engine[6].u_engine.top_nodes[1][14]``.
A fifth had not ended when the session closed. More sessions alone therefore
do not look like the fix.

What was not reached in this run: the routed ECO figures, the final stage,
the hand-off views, ``make signoff`` and every layout-level own check.
Next, the ECO's route sessions must get past DRT-1231 on the scan pins (the
cause is not yet read from the router's reports: which neighbours block the
access points, and whether the 208 flavour swaps or the new cells' legalization
moved anything near them).

