Run 29: release 1.1.3, the refused-beat mend and release 1.1's ingress pins in one ECO
======================================================================================

Status: ``SIGNOFF PASS borax_tse: 29 passed`` on the routed block
of release 1.1.3. ``make signoff`` passed 17 of its 18 own and view checks.
The timing part of ``make check-views`` fails: 12 ``s_axis_tuser`` inputs
read 10.6 to 12.9 ps more setup slack at SS in a chip netlist than at
sign-off, against the check's 10 ps. The drop-in check passes.

Run 29 makes two changes in one ECO on run 27's routed block, in the same
``build/`` (``/var/cache``) as runs 27 and 28: the mend of a beat that the
core took while ``s_axis_tready`` was low, and the ingress pins at release
1.1's places. The result is release 1.1.3.

The refused beat
----------------

The ingress takes beats on ``tready_core``, the copy of ``tready_next`` that
only ``srst`` clears, while the port register ``s_axis_tready`` falls as
``rst_n`` falls. ``srst`` acts on the third edge after the fall, so on the
first two the core took a beat that the port had refused. A load to a lane
table went on the load bus on E1, the wrapper registered the write on E2 and
the macro wrote the row on E3, where ``srst`` clears the write register too
late. A drop was counted on E2, and ``status_hold`` could load the count on
E3 before ``srst`` cleared the counter, so the ring read it for a round. Beats
first sampled on E2 reach neither, because ``srst`` clears their write and
drop registers on E3.

The mend keeps the beat from being seen rather than from entering. Both
effects land no earlier than E3, where ``srst`` is high:

- The table wrappers give each macro ``we_q & ~srst``. ``srst`` is the
  second stage of a plain two-flop synchronizer, so no write enable takes an
  asynchronous clear.
- ``status_hold`` takes zeros on a load edge where ``srst`` is high, the
  cleared counts, and still changes only on the edge its request rises.

Taking ``beat_taken`` from the port register as well would bring back the
asynchronous enable that release 1.1.2 removed.

Tests (``a16a8f9``)
-------------------

``refused_row`` and ``refused_drop`` in ``tests/reset/`` (``make
reset-checks``), on ``rtl/`` and, in the self-test, on ``rtl/`` with
``eco/refused_beat.patch`` reversed:

.. code-block:: text

   case           phases   release 1.1.2 RTL        rtl/
   refused_row        64   32 fail (every E1 phase)  pass
   refused_drop      256   23 fail                   pass

The counts are the same at 6, 8 and 10 engines. The 23 failing resets are
exactly those where E3 is the load edge of ``status_hold``. The E2 phases
cannot fail on either RTL. Engine tables are not driven by the case, and the
drop beat is offered on E1 only. The cases are zero-delay RTL simulations.

How the layout takes the change
-------------------------------

A new layout from the floorplan would take about six hours at these thread
counts (run 27 took 3.4 to the routed block, run 28's ECO two). The change is
therefore made in gates by the ECO stage on run 27's routed block:

- The synthesis reads a copy of ``rtl/`` with ``eco/refused_beat.patch``
  reversed, so the base layout stays run 27's. Its ``1_synth.odb`` came out
  byte for byte equal to run 27's, and ``1_synth.sdc`` differed only in the
  order of two derate lines. The stamps of the floorplan to route stages were
  then written for the new inputs without running them (``FLOW_*_COMMAND=true``),
  since their inputs were unchanged apart from the synthesis's RTL path.
- ``flow/eco/eco_mend.tcl``, right after the incremental global route
  starts: an ``AND2x2`` of each of the 20 macro write enables with the
  inverted ``srst`` (the QN net of the synchronizer flop or a buffer of its
  tree, whichever driver is nearest), and an ``AND2x2`` ahead of each of the
  16 ``status_hold`` D pins with ``NAND2(~status_req, ~status_ack_sync) OR
  ~srst``, 38 cells.
- ``synth-mended`` synthesizes ``rtl/`` itself (flow variant ``mended``,
  64,845 cells against 65,061), the sign-off's ``files.synth``, so ``equiv``
  proves the final netlist against it. On run 27's block with the mend made
  and nothing placed, ``signoff run --only equiv`` passed 6 of 6 items in
  126 s before the ECO was started.

Release 1.1's ingress pins
--------------------------

The same script moves every signal pin whose shape differs from release 1.1's
abstract (``handoff/eco1/borax_tse.lef``) to that shape: 288 ``s_axis_*``
pins on the west edge, M4. A second pass over the result moved none. Each
moved pin's net is taken for changed by the incremental global route, and the
route scope ``all`` routes the whole block again.

The ECO
-------

The ECO ran at 14 threads (``make eco FLOW_THREADS=14 PLACE_THREADS=10`` at
``84d644f``). Its first attempt made the mend inside its own session after the
incremental global route had started, and ``repair_design`` stopped on
EST-0104 (inconsistent parasitics state). A second incremental global route in
the same session broke the routes of untouched nets (RSZ-0074 in a trial),
and a mend without any global route left the new nets without guides
(EST-0005). The mend therefore runs in a session of its own
(``flow/eco/eco_mend_session.tcl``) that starts an incremental global route,
makes the edits, legalizes the 38 new cells, frees the wires of the 332
changed nets and ends the global route, so that every net has a guide. The
ECO then starts from that block.

.. code-block:: text

   eco_mend: 20 write enables gated, 16 status bits, 288 pins moved, 38 cells added, 332 wires freed
   eco: before: setup at slow: WNS -30.0 ps, TNS -408.0 ps, 37 failing endpoints
   eco: before: hold at fast: WNS -17.2 ps, TNS -212.5 ps, 28 failing endpoints
   eco: 208 cells swapped to a faster flavour (72 RVT to LVT, 136 LVT to SLVT), 0 swaps undone for hold
   eco: repaired: setup at slow: WNS 10.1 ps, TNS 0.0 ps, 0 failing endpoints
   eco: repaired: hold at fast: WNS 8.0 ps, TNS 0.0 ps, 0 failing endpoints
   eco: 106 new, 208 resized and 0 moved cells, 162 nets changed, 0 wires freed
   eco: route scope all, 78063 more wires freed

The hold misses before the repair lie on nets that the mend freed, which
have no parasitics in the first SPEF. The detailed route took one session of
92 minutes and 22 passes, with no DRT-1231. Its violations went 71,392,
32,174, 32,490, 6,257, 2,329, 979 and down to 5, 5 and 0. The slew step
swapped the one driver that run 28 swapped (``place26041``, ``BUFx10`` LVT to
SLVT), and the stage passed after 124 minutes in all.

.. code-block:: text

   corner   check  figure             before       repaired         routed
   slow     setup  wns               -30.026         10.095          3.526
   slow     hold   wns                 6.013         15.089         14.263
   fast     setup  wns               219.674        211.137        213.932
   fast     hold   wns               -17.243          8.010          4.412
   all      max    slew                    5              0              0

Shift-mode hold on the routed block keeps 27.95 ps at FF from ``ring_clk``
into ``clk`` and 19.93 ps at SS from ``clk`` into ``ring_clk`` (flow's
extraction). The port registers lie within -16.0 to 18.8 ps of their mean at
SS and -6.8 to 15.6 ps at FF.

Final stage, views and sign-off
-------------------------------

The final stage took 20 minutes at 14 threads (``6_final.odb`` SHA-1
``328b14ec101d5d077dcc4c77467d4d6a7d9d55c6``) and ``make views
VIEWS_THREADS=12`` 10 minutes. ``make views-update`` committed the small
views, the integration notes' tables of release 1.1.3 were filled from them,
and ``scripts/check_notes.py --release 1.1.3`` passes. The abstract matches
release 1.1's in SIZE, ORIGIN, every pin shape and the keep-out opening
(``check_views.py dropin``).

``make signoff THREADS=12 FLOW_THREADS=14 PLACE_THREADS=10 VIEWS_THREADS=12
SIGNOFF_ARGS=--record`` at ``bfb4bc0`` took 52 minutes, beside CI on a clean
clone of ``bfb4bc0`` (14 passed, 43 minutes). A first attempt stopped on
``SIGNOFF ERROR``, because ``signoff/pending`` named the own check under the
configuration's name, which the command reads as one of its own checks. The
row now has a key of its own.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 716 s
   PASS  rtl          6 of 6 items passed, 1856 s
   PASS  slack        48 of 48 items passed, 846 s
   PASS  rebuilt      20 of 20 items passed, 4 s
   SIGNOFF PASS borax_tse: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Run 28, release 1.1.2
     - Run 29, release 1.1.3
   * - Setup at SS, hold at FF, hold at TT
     - +7.0, +4.7, +16.7 ps
     - +3.5, +5.9, +16.0 ps
   * - Power in the workload at SS
     - 150.241 mW
     - 150.241 mW
   * - Placed cells, cell area
     - 75,008, 11,376.6 um2
     - 75,055, 11,381.0 um2
   * - Wire length
     - 1,024,935 um
     - 1,026,315 um
   * - IR drop, VDD and VSS
     - 1.55%, 1.71%
     - 1.55%, 1.71%
   * - Clock pin slew at TT
     - 42.8 ps
     - 39.7 ps
   * - ``clk`` port registers from the mean, SS / TT / FF
     - 19.6 / 18.1 / 16.2 ps
     - 18.8 / 17.3 / 15.6 ps
   * - Synthesized cells (``files.synth``)
     - 65,061 (``rtl/`` of release 1.1.2)
     - 64,845 (``rtl/`` itself)

The worst setup path at SS is 3.5 ps from its limit, as the ECO's own
extraction gave, against 7.0 ps in run 28.

The views check
---------------

``check_views.py all`` fails on the views in a chip netlist against
sign-off's port slack:

.. code-block:: text

   func ss s_axis_tuser[31] setup slack: 212.63 ps with the views in a chip netlist, 202.01 ps at sign-off
   func ss s_axis_tuser[22] setup slack: 230.56 ps with the views in a chip netlist, 217.61 ps at sign-off
   FAIL timing: 0 view figures disagree with the routed block, 24 with sign-off

The same 12 ports fail in ``func`` and in ``shift`` at SS. The model is
measured with the ports driven ideally, which leaves out the slew of the
chip's driver inside the block. In a session on the routed block at SS,
``s_axis_tuser[31]`` reaches its register at 167.7 ps with an ideal input,
173.5 ps with a 15 ps input transition and 192.4 ps driven by
``BUFx4_ASAP7_75t_R``, whose own delay is 14.7 ps (slew 33.7 ps at the
port). The views thus miss about 10 ps of this port's path. The check
allows 10 ps, from 8.5 ps on ``s_axis_tuser[12]`` in run 15, and the ingress
pins that moved to release 1.1's places lengthened these port nets. A mend
measures the input checks with the drivers in place, less the driver's delay
at the port, and holds the check against the routed block to the same
measure. It was not made in this run, and ``signoff/pending`` lists the miss.

What was not run
----------------

- No rebuild from an empty ``build/``. The stamps of the floorplan to route
  stages were written without running them, on the evidence above.
- The views' timing mend (above).
- The refused-beat cases drive lane tables only, offer the drop beat on the
  first edge only and are zero-delay RTL simulations. The gate-level change
  rests on sign-off's ``equiv`` and ``rtl`` proofs.
- The gate-level load-hold test is not run on release 1.1.3.
