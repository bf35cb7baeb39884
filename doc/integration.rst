===========================
Borax-TSE integration notes
===========================

Borax-TSE is a hardened block of one flat level, ``borax_tse``. You place it
as one of the 32 tiles of the chip, feed its grid on its M7 straps, and leave
the monitor keep-out in its northeast corner free for the tile's process and
thermal monitor. It uses M1 to M7 only. Its die, pins and keep-out are given
once, in die coordinates, in the Abstract section. It holds 20 SRAM macros and
75,055 placed cells in release 1.1.3 (run 29, sign-off's count) and 75,423 in
release 1.1 (run 19). The behaviour at the ports is
given in the Borax-TSE interface document.

Ports and budgets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 28 14 12 28

   * - Interface
     - Edge
     - Clock
     - Outside budget
     - Inside the block
   * - Ingress ``s_axis_*``
     - west
     - ``clk``
     - 400 ps in and out
     - ``s_axis_tready`` from a register, inputs into registers near the edge
   * - Egress ``score_*``
     - south
     - ``clk``
     - 450 ps in and out
     - ``score_data`` and ``score_valid`` from registers, ``score_ready``
       through one gate to the load enables
   * - Ring ``ring_*``
     - north
     - ``ring_clk``
     - 4.0 ns in and out, both modes
     - ``ring_out`` and ``ring_out_frame`` from registers
   * - Scan ``scan_*``
     - north
     - both
     - 4.0 ns in ``shift``
     - chains stitched after placement
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - north
     -
     -
     - resets synchronized inside

The budget is the part of the period that the chip takes outside the block. The
block is timed with each port driven by ``BUFx4_ASAP7_75t_R`` and loaded with
10 fF. Your drivers must be at least as strong and your loads no heavier.
The east edge has no pins, and no pin lies on the edges of the keep-out.

Clocks
======

``clk`` runs at 1.1 GHz and is shared with the neighbouring tiles, and the
stream and score ports are synchronous to them. The block's timing assumes
27 ps of setup and 8 ps of hold uncertainty at the boundary. ``ring_clk`` runs
at 100 MHz and is asynchronous to ``clk``. No port is on a divided or
generated clock. In ``shift`` the tester drives both clocks in phase from one
100 MHz test clock.

You balance the chip's clock to the insertion delay of the block's port
registers, the mean clock arrival at the registers of the port paths with no
driver on the clock port. The Liberty views give it as both clock tree paths
of each clock pin. Each release has its own insertion, and you balance to the
figures of the release that you place. The earliest and latest register clock
paths are given for reference only, since the budgets count from the mean.

.. list-table:: Clock insertion of release 1.1.3, run 29 (ps, under the sign-off derates)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk`` insertion (port registers' mean)
     - 496.2
     - 383.6
     - 319.5
   * - ``clk`` earliest and latest register
     - 273.2 and 578.0
     - 219.6 and 452.5
     - 189.0 and 382.1
   * - ``ring_clk`` insertion (port registers' mean)
     - 446.2
     - 309.1
     - 229.9
   * - ``ring_clk`` earliest and latest register
     - 413.8 and 479.3
     - 287.0 and 332.0
     - 213.6 and 246.9

.. list-table:: Clock insertion of release 1.1, run 19 (ps, under the sign-off derates)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk`` insertion (port registers' mean)
     - 467.4
     - 361.6
     - 301.5
   * - ``clk`` earliest and latest register
     - 268.9 and 563.7
     - 214.8 and 431.0
     - 184.0 and 358.1
   * - ``ring_clk`` insertion (port registers' mean)
     - 53.9
     - 42.2
     - 35.8
   * - ``ring_clk`` earliest and latest register
     - 49.0 and 58.9
     - 38.0 and 46.4
     - 32.0 and 39.6

.. list-table:: Clock insertion of release 1.2, run 25 (ps, under the sign-off derates)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk`` insertion (port registers' mean)
     - 527.9
     - 409.7
     - 342.2
   * - ``ring_clk`` insertion (port registers' mean)
     - 58.7
     - 47.0
     - 40.5

Release 1.2 keeps release 1.1's abstract, pins and keep-out exactly
(``make r12-check-views`` compares them), but not its timing. Its register
clock gates and the delay that balances them put ``clk``'s insertion 60.5 ps
later at SS (467.4 to 527.9 ps), 48.1 ps at TT and 40.7 ps at FF, and the
late reference arrival of the hand-off SDC moves from 524.0 to 588.5 ps at
SS. A chip that takes release 1.2 must balance to its own views. The hold
cells that the ECO puts on the ingress data inputs leave them 12.7 ps of
setup at SS and 9.3 ps of hold at FF at the budgets (run 25).

Release 1.1.3 is a new layout of release 1.1's function, not an ECO on its
routed block, and its clocks arrive later. The insertion of ``clk`` is 28.8 ps
later than release 1.1's at SS (467.4 to 496.2 ps), 22.0 ps at TT and 18.0 ps
at FF. ``ring_clk`` arrives some 390 ps later at SS (53.9 to 446.2 ps), 266.9
ps at TT and 194.1 ps at FF, because a chain of 16 buffers ahead of its tree
puts it in phase with ``clk`` for the ``shift`` mode, where the tester drives
both clocks from one test clock. The late reference arrival of the hand-off
SDC moves from 524.0 to 552.4 ps at SS for ``clk`` and from 73.2 to 487.3 ps
for ``ring_clk``. A chip that balances release 1.1.3 to release 1.1's figures
is off by these amounts. You must therefore balance to the insertion of the
release that you place, and time it with that release's own views and SDC.

In sign-off's clocks group the port registers lie within the following
distances of their mean, against the specification's 5% of the period
(45.45 ps) for ``clk``. Sign-off takes the mean with the port's
``BUFx4_ASAP7_75t_R`` driver, so its mean lies above the Liberty insertion.

.. list-table:: Port registers around their mean in sign-off, ``func`` (ps)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1.3 (run 29)
     - Release 1.1 (run 19)
   * - ``clk``, largest distance of the stream and score port registers
       (1,103 in release 1.1.3, 1,101 in release 1.1; SS / TT / FF)
     - 18.8 / 17.3 / 15.6
     - 37.4 / 35.5 / 34.2
   * - ``clk``, mean with the driver (SS / TT / FF)
     - 517.6 / 395.6 / 327.3
     - 488.8 / 373.7 / 309.4
   * - ``ring_clk``, largest distance of the 23 ring port registers (SS)
     - 1.4
     - 0.9

Reset sequencing
================

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active
low, assert asynchronously and may be released at any time, since each is
synchronized inside. Keep each clock running while its reset is low, and hold
each reset low for at least four edges of its own clock, because the logic is
cleared on the third edge. A reset may be asserted again at any time after its
release, with the outcome given in the Resets section of the Borax-TSE
interface document.

At power-up you assert both resets and release them in either order. The
ingress accepts beats once both domains are out of reset and the first
configuration copy has crossed from the ring, about 8 ``ring_clk`` cycles later
(estimate). The tables start unknown, and you load the whole model before the
first document (2,720 load beats at eight engines). Later, either reset can be
applied alone. A core reset drops the documents and scores in flight and keeps
the tables and the ring registers. A ring reset returns the ring registers to
their defaults while scoring goes on. The core takes no beat while the ring is
held in reset after a core reset, because it waits for a configuration copy.

Hand-off views
==============

The block goes to chip integration as a hard macro for one of the 32 tile
slots. Every view is written from the routed database by ``make views``, in
OpenROAD sessions that each hold exactly one corner, so that no view mixes the
delays of two corners. Release 1.1 is ECO 1 on release 1.0's routed block,
and at commit ``b8082a6`` ``make eco1-views`` wrote its views with the same
scripts. The figures in this section come from the views of run 29 (release
1.1.3) unless a figure or table names another release or run. Run 19 built
the views of release 1.1.

Rebuilding the views
--------------------

``make views`` brings the flow up to date through ``final`` and then writes
the views into ``build/handoff``. It runs its 18 OpenROAD sessions (six port
timing and twelve model sessions) on one thread each, ``VIEWS_THREADS`` at a
time, which took 10 minutes at 12 in run 29. To build the views of another
routed block, point ``VIEWS_RESULTS`` at its results folder, which must hold
``6_final.odb``, ``6_final.spef`` and ``6_final.gds``. The flow is then not
run::

    make views VIEWS_RESULTS=/path/to/results VIEWS_OUT=$PWD/build/handoff_test

``make views-update`` copies the small views (abstract, Liberty, SDC and the
track table) into ``handoff/``, where they are committed. Sign-off compares
the committed copies with the views that ``make views`` last built and fails
where they differ, so you run ``make views-update`` after every routed change
and commit the result. ``make check-views`` and ``make check-abstract`` check
the views in ``build/handoff``, and ``make check-views-selftest`` shows each
check of ``make check-views`` failing on a bad input. The self-test needs no
routed block and runs in ``make selftest``. For release 1.1 the views are in
``build/handoff_eco1``, committed in ``handoff/eco1/``, and the targets are
``make eco1-views``, ``make eco1-views-update`` and ``make eco1-check-views``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``borax_tse.gds``
     - The routed block merged with the standard cells. The PDK has no layout
       for the fakeram macros, so they stand as empty cells of their LEF size.
       Nothing is drawn on M8, M9 or the vias above M7.
   * - ``borax_tse.v``
     - The netlist of the routed block with the eight scan chains stitched,
       without fill, tap and decap cells.
   * - ``borax_tse_ss.spef``, ``_tt``, ``_ff``
     - The parasitics of the routed block (see Corners).
   * - ``borax_tse.lef``
     - The abstract.
   * - ``borax_tse_func_ss_early.lib``, ``borax_tse_func_ss_late.lib`` and
       the other ten
     - The timing views of each mode (``func``, ``shift``) at each corner,
       early and late.
   * - ``borax_tse_func_ss.sdc`` and the other five
     - The constraints of each mode at each corner.
   * - ``track_use.txt``
     - Grid and signal use of the M5, M6 and M7 tracks in the routed block.
   * - ``make_platform.py``, ``check_platform.py``
     - The stack scripts, which derive the M1 to M7 stack from the installed
       PDK and refuse a stack with M8 or M9.
   * - ``manifest.txt``
     - The size and SHA-256 of every file above.

Corners
-------

.. list-table::
   :header-rows: 1
   :widths: 12 28 14 16 30

   * - Corner
     - Cell libraries
     - Supply
     - Temperature
     - Parasitics
   * - SS
     - PDK NLDM, SS
     - 0.63 V
     - 100 C
     - one extraction
   * - TT
     - PDK NLDM, TT
     - 0.70 V
     - 25 C
     - one extraction
   * - FF
     - PDK NLDM, FF
     - 0.77 V
     - 0 C
     - one extraction

The PDK's extraction rules hold a single process corner, so OpenRCX gives one
set of parasitics. The three SPEF files are that extraction under three names,
and the manifest shows the same checksum for each. Sign-off reads the same
rules at every corner, so the corners differ only in their cell libraries. The
SRAM macros have a typical view only, and every arc through a macro is an
estimate at each corner.

Abstract
--------

The abstract is the block's outline with its signal pins, its supply pins and
its obstructions on M1 to M7. Every signal pin is a 0.024 x 0.084 um shape on
the block's edge: ``s_axis_*`` on M4, the others on M5. ``clk`` and
``ring_clk`` are ``USE CLOCK``. Each pin shape is cut out of the obstruction on
its layer with 0.072 um around it, the kit's spacing to wide metal on M4 to
M7. Along each row of pins the cut-outs join into one opening 0.156 um deep,
so you reach every pin straight from outside the block on its own layer.
``VDD`` and ``VSS`` are the 64 M7 straps, each cut out of the M7 obstruction
with the same 0.072 um. The obstruction stays between the straps of a bundle,
because the block routes M7 signals in those gaps. M1 to M3 and M6 are
obstructed over the whole block except the keep-out, so your routes pass
around the block on those layers.

.. list-table:: Block geometry (die coordinates in um, origin at the southwest corner)
   :header-rows: 1
   :widths: 44 56

   * - Feature
     - Place
   * - Outline
     - x 0 to 320.004, y 0 to 267.03 (85,450.7 um2)
   * - Monitor keep-out
     - x 285.004 to 320.004, y 232.03 to 267.03
   * - Ingress pins ``s_axis_*``
     - west edge, y 102.336 to 163.032
   * - Egress pins ``score_*``
     - south edge, x 154.848 to 161.112
   * - North pins ``ring_*``, ``scan_*``, ``clk``, ``rst_n``
     - north edge, west of the keep-out, x 154.848 to 192.408

The keep-out is open on M1 to M5 and on the threshold-voltage layers, so the
monitor and its wires can be placed there. M6 and M7 stay obstructed over it,
apart from the strap cut-outs on M7, because the block's straps cross it. The
east edge has no pins, and no pin lies on the edges of the keep-out.
``make check-views`` compares this table with the abstract and fails where
they differ.

Every pin of release 1.1.3 has the name, layer, shape and place that it has
in release 1.1, and ``make check-views`` compares the abstract with release
1.1's. Release 1.1.2 had 288 of its ingress pins on other tracks of the same
edge and is replaced by release 1.1.3.

``make check-abstract`` shows from the abstract alone that a chip router can
reach every pin. It places the block as a fixed macro in a small test top,
drives each of its 314 inputs from a tie cell and loads each of its 83
outputs with a buffer placed outside the block, and routes the 397 nets with
OpenROAD on M2 to M7. It fails on any violation of the detailed router, on a
routed shape that overlaps an obstruction of the block, and on a net left
open. The router itself accepts routes through an obstruction that covers a
pin of the same block, so the check counts those shapes on its own. The
release 1.0 abstract, whose obstructions covered every pin, gave 436 such
shapes on 397 nets and failed. The corrected abstract routed with 0 violations
and 0 such shapes in 28 seconds (record ``runs/r16_handoff_views.rst``).

Timing model
------------

Each mode and corner has two Liberty views, an early and a late one, which
you load as the min and max libraries of that corner (in OpenSTA,
``read_liberty -min`` with the early view and ``read_liberty -max`` with the
late one; in other timers, the early and late library sets of the corner). The
views are measured on the routed block with the corner's libraries, the
extracted parasitics and the sign-off derates (5% on cells and nets, 10% on
the SRAM macros), so they already hold the block's on-chip variation. Set the
derates of the block instance to 1.0, because a chip derate on the instance
would count them twice and still not reach the setup and hold values of the
paths inside. The views have no driver on any port, because your timer adds
the delay of your own driver and load. Each view holds:

* a setup and a hold check from every data input to its clock, the same in
  both views, taken from the late data and early clock path for setup and the
  early data and late clock path for hold, without clock uncertainty, which
  you apply,
* a clock-to-output table against load for every output, from the earliest
  path in the early view and from the latest path in the late view,
* the insertion of ``clk`` and ``ring_clk`` (Clocks) as both clock tree paths,
* an area equal to the footprint, 85,450.7 um2.

The ``func`` views hold ``scan_en`` at 0, so they have no arcs from
``scan_en`` and none on the scan chains, whose ports carry data only in
shift. The ``shift`` views time ``scan_en`` against both ``clk`` and
``ring_clk``, and every chain at the 10 ns test clock. ``rst_n`` and
``ring_rst_n`` have a setup check that folds in the clock insertion, while
the block bounds them with a one-period maximum delay that ignores it, so
their setup arcs read about 450 ps more pessimistic at SS than sign-off and
are not a budget. ``VDD`` and ``VSS`` appear as input pins without timing,
and you tie them to the supplies.

With the outside taking exactly its budget, sign-off leaves the following
slack at the worst port of each group, as the port timing reports of each
release's views give it (run 29 for release 1.1.3, run 19 for release 1.1). In ``shift`` the core ports are timed at the 10 ns test
clock. The scan ports carry data only in ``shift``, and ``func`` holds
``scan_en`` at 0. The resets have no hold check. Timing the views in a chip
netlist with the hand-off SDC reproduces every port's slack within the
check's 10 ps in release 1.1 (``make eco1-check-views``, run 19). In release
1.1.3 it does so for every port but 12 ``s_axis_tuser`` inputs, whose setup
slack the views read up to 12.9 ps higher at SS than sign-off (run 29). The
views are measured with the ports driven ideally, so they leave out the slew
of your driver inside the block, and these ports' nets run longer since the
pins moved to release 1.1's places. The ports keep 195 ps or more at SS, so
allow 13 ps on their setup when you time the views.

.. list-table:: Port slack of release 1.1.3 at the budgets, run 29 (ps, SS / TT / FF)
   :header-rows: 1
   :widths: 34 10 28 28

   * - Ports
     - Check
     - ``func``
     - ``shift``
   * - Ingress ``s_axis_*`` inputs
     - setup
     - 15.0 / 144.9 / 215.1
     - 9106.0 / 9235.9 / 9306.1
   * - Ingress ``s_axis_*`` inputs
     - hold
     - 49.6 / 25.9 / 10.5
     - 49.6 / 25.9 / 10.5
   * - Ingress ``s_axis_tready``
     - setup
     - 265.3 / 333.4 / 369.6
     - 9356.3 / 9424.4 / 9460.6
   * - Ingress ``s_axis_tready``
     - hold
     - 174.0 / 123.9 / 93.8
     - 174.0 / 123.9 / 93.8
   * - Egress ``score_*`` outputs
     - setup
     - 169.3 / 236.0 / 270.8
     - 9260.3 / 9327.0 / 9361.8
   * - Egress ``score_*`` outputs
     - hold
     - 125.8 / 93.8 / 73.6
     - 125.8 / 93.8 / 73.6
   * - Egress ``score_ready``
     - setup
     - 58.4 / 157.2 / 211.8
     - 9149.4 / 9248.2 / 9302.8
   * - Egress ``score_ready``
     - hold
     - 42.3 / 18.0 / 6.0
     - 42.3 / 18.0 / 6.0
   * - Ring ``ring_in``, ``ring_in_frame``
     - setup
     - 5498.9 / 5655.8 / 5741.2
     - 5498.9 / 5655.8 / 5741.2
   * - Ring ``ring_in``, ``ring_in_frame``
     - hold
     - 31.1 / 17.9 / 8.1
     - 31.1 / 17.9 / 8.1
   * - Ring ``ring_out``, ``ring_out_frame``
     - setup
     - 5826.4 / 5873.5 / 5900.2
     - 5826.4 / 5873.5 / 5900.2
   * - Ring ``ring_out``, ``ring_out_frame``
     - hold
     - 101.2 / 68.8 / 50.3
     - 101.2 / 68.8 / 50.3
   * - Reset ``rst_n``
     - setup
     - 343.8 / 478.0 / 553.3
     - 9434.8 / 9569.0 / 9644.3
   * - Reset ``ring_rst_n``
     - setup
     - 9506.6 / 9660.1 / 9748.5
     - 9506.6 / 9660.1 / 9748.5
   * - Scan ``scan_in``
     - setup
     - not timed
     - 5666.8 / 5749.0 / 5792.1
   * - Scan ``scan_in``
     - hold
     - not timed
     - 39.4 / 20.5 / 9.6
   * - Scan ``scan_out``
     - setup
     - not timed
     - 5661.7 / 5753.6 / 5801.4
   * - Scan ``scan_out``
     - hold
     - not timed
     - 129.5 / 85.6 / 59.7
   * - Scan ``scan_en``
     - setup
     - held at 0
     - 4588.0 / 4960.0 / 5151.9
   * - Scan ``scan_en``
     - hold
     - held at 0
     - 29.9 / 18.7 / 10.3

.. list-table:: Port slack of release 1.1 at the budgets, run 19 (ps, SS / TT / FF)
   :header-rows: 1
   :widths: 34 10 28 28

   * - Ports
     - Check
     - ``func``
     - ``shift``
   * - Ingress ``s_axis_*`` inputs
     - setup
     - 10.0 / 159.1 / 222.0
     - 9101.0 / 9250.1 / 9313.0
   * - Ingress ``s_axis_*`` inputs
     - hold
     - 59.1 / 34.6 / 17.0
     - 59.1 / 34.6 / 17.0
   * - Ingress ``s_axis_tready``
     - setup
     - 211.9 / 286.2 / 333.5
     - 9302.9 / 9377.2 / 9424.5
   * - Ingress ``s_axis_tready``
     - hold
     - 225.9 / 158.1 / 120.8
     - 225.9 / 158.1 / 120.8
   * - Egress ``score_*`` outputs
     - setup
     - 149.0 / 212.3 / 253.1
     - 9240.0 / 9303.3 / 9344.1
   * - Egress ``score_*`` outputs
     - hold
     - 139.4 / 100.4 / 77.9
     - 139.4 / 100.4 / 77.9
   * - Egress ``score_ready``
     - setup
     - 25.1 / 146.4 / 206.6
     - 9116.1 / 9237.4 / 9297.6
   * - Egress ``score_ready``
     - hold
     - 72.9 / 42.4 / 20.8
     - 72.9 / 42.4 / 20.8
   * - Ring ``ring_in``, ``ring_in_frame``
     - setup
     - 5580.0 / 5706.9 / 5777.5
     - 5580.0 / 5706.9 / 5777.5
   * - Ring ``ring_in``, ``ring_in_frame``
     - hold
     - 37.0 / 23.2 / 13.0
     - 37.0 / 23.2 / 13.0
   * - Ring ``ring_out``, ``ring_out_frame``
     - setup
     - 5826.8 / 5873.1 / 5899.3
     - 5826.8 / 5873.1 / 5899.3
   * - Ring ``ring_out``, ``ring_out_frame``
     - hold
     - 101.5 / 69.1 / 50.4
     - 101.5 / 69.1 / 50.4
   * - Reset ``rst_n``
     - setup
     - 379.4 / 507.5 / 574.9
     - 9470.4 / 9598.5 / 9665.9
   * - Reset ``ring_rst_n``
     - setup
     - 9921.7 / 9942.5 / 9953.3
     - 9921.7 / 9942.5 / 9953.3
   * - Scan ``scan_in``
     - setup
     - not timed
     - 5633.8 / 5733.4 / 5773.6
   * - Scan ``scan_in``
     - hold
     - not timed
     - 70.8 / 39.5 / 24.3
   * - Scan ``scan_out``
     - setup
     - not timed
     - 5651.4 / 5746.8 / 5805.2
   * - Scan ``scan_out``
     - hold
     - not timed
     - 115.1 / 75.5 / 53.3
   * - Scan ``scan_en``
     - setup
     - held at 0
     - 4618.8 / 4980.3 / 5166.5
   * - Scan ``scan_en``
     - hold
     - held at 0
     - 94.4 / 58.1 / 34.0

.. list-table:: Port slack of release 1.2 at the budgets, run 25 (ps, SS / TT / FF)
   :header-rows: 1
   :widths: 34 10 28 28

   * - Ports
     - Check
     - ``func``
     - ``shift``
   * - Ingress ``s_axis_*`` inputs
     - setup
     - 12.7 / 161.4 / 221.9
     - 9103.7 / 9252.4 / 9312.9
   * - Ingress ``s_axis_*`` inputs
     - hold
     - 53.7 / 32.8 / 9.3
     - 53.7 / 32.8 / 9.3
   * - Ingress ``s_axis_tready``
     - setup
     - 282.0 / 347.1 / 381.7
     - 9373.0 / 9438.1 / 9472.7
   * - Ingress ``s_axis_tready``
     - hold
     - 164.9 / 112.9 / 82.7
     - 164.9 / 112.9 / 82.7
   * - Egress ``score_*`` outputs
     - setup
     - 201.7 / 274.9 / 313.2
     - 9292.7 / 9365.9 / 9404.2
   * - Egress ``score_*`` outputs
     - hold
     - 128.2 / 87.6 / 65.5
     - 128.2 / 87.6 / 65.5
   * - Egress ``score_ready``
     - setup
     - 33.3 / 141.3 / 185.9
     - 9124.3 / 9232.3 / 9276.9
   * - Egress ``score_ready``
     - hold
     - 40.1 / 20.8 / 10.5
     - 40.1 / 20.8 / 10.5
   * - Ring ``ring_in``, ``ring_in_frame``
     - setup
     - 5505.9 / 5662.9 / 5748.8
     - 5505.9 / 5662.9 / 5748.8
   * - Ring ``ring_in``, ``ring_in_frame``
     - hold
     - 56.6 / 35.3 / 21.0
     - 56.6 / 35.3 / 21.0
   * - Ring ``ring_out``, ``ring_out_frame``
     - setup
     - 5842.6 / 5883.4 / 5906.1
     - 5842.6 / 5883.4 / 5906.1
   * - Ring ``ring_out``, ``ring_out_frame``
     - hold
     - 92.4 / 62.3 / 45.2
     - 92.4 / 62.3 / 45.2
   * - Reset ``rst_n``
     - setup
     - 301.0 / 445.0 / 525.6
     - 9392.0 / 9536.0 / 9616.6
   * - Reset ``ring_rst_n``
     - setup
     - 9911.5 / 9934.7 / 9946.6
     - 9911.5 / 9934.7 / 9946.6
   * - Scan ``scan_in``
     - setup
     - not timed
     - 5560.2 / 5698.0 / 5772.0
   * - Scan ``scan_in``
     - hold
     - not timed
     - 40.6 / 29.3 / 19.5
   * - Scan ``scan_out``
     - setup
     - not timed
     - 5669.5 / 5763.8 / 5817.0
   * - Scan ``scan_out``
     - hold
     - not timed
     - 109.8 / 72.2 / 51.0
   * - Scan ``scan_en``
     - setup
     - held at 0
     - 4558.7 / 4927.1 / 5120.7
   * - Scan ``scan_en``
     - hold
     - held at 0
     - 41.1 / 22.5 / 8.3

Constraints
-----------

Each SDC is the project's constraints of one mode as sign-off reads them,
with ``scan_en`` held at 0 in ``func`` and timed as an input in ``shift``. It
times the block alone, on the netlist and SPEF, and every exception keeps its
reason as a comment above it. With the Liberty views you take only the clocks,
drivers, loads and budgets from it, since its exceptions name the block's
inner cells.

Sign-off counts the port budgets from the clock arrival at the register
nearest the mean, and under the derates that register's clock arrives early
on hold paths and late on setup paths. The hand-off SDC states the budgets as
numbers against the clock port, so each ``-max`` delay counts from the late
arrival and each ``-min`` delay from the early one, added to input delays and
taken from output delays. These arrivals include the ``BUFx4_ASAP7_75t_R``
driver on the clock ports, as the SDC sets it, and differ by corner, so there
is one file for each mode and corner.

.. list-table:: Reference arrivals of release 1.1.3 in the hand-off SDC, run 29 (ps, early and late)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 482.6 and 552.4
     - 367.8 and 423.3
     - 304.5 and 350.1
   * - ``ring_clk``
     - 423.0 and 487.3
     - 293.3 and 336.6
     - 218.2 and 249.3

.. list-table:: Reference arrivals of release 1.1 in the hand-off SDC, run 19 (ps, early and late)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 453.6 and 524.0
     - 348.7 and 398.6
     - 286.7 and 332.2
   * - ``ring_clk``
     - 62.1 and 73.2
     - 46.7 and 54.9
     - 38.5 and 45.0

.. list-table:: Reference arrivals of release 1.2 in the hand-off SDC, run 25 (ps, early and late)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 510.4 and 588.5
     - 392.3 and 451.2
     - 326.2 and 374.1
   * - ``ring_clk``
     - 70.9 and 83.3
     - 53.5 and 62.7
     - 44.1 and 51.7

Release 1.0's SDC counted from the mean arrival (486.5 ps at SS), which read
inputs about 32 ps better and outputs about 32 ps worse than sign-off.

Spare cells of release 1.2
--------------------------

Release 1.2 carries 650 spare cells for a metal-only ECO, in 50 groups of 13
spread over the standard-cell area (specification, Spare cells). Each group
holds two ``INVx2``, two ``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, one
``AO22x1``, one ``OA22x2`` and two ``SDFHx1`` (all ``_ASAP7_75t_R``), with a
``TIELOx1`` that ties every data input low. The logic cells are
``dont_touch``. The two flops of a group are clocked by the leaf net listed
below and are in no scan chain, so an ECO can take one without changing the
chains. Their clock pin joins a branch behind a lane or engine gate or on the
free ``clk``, so a flop that an ECO uses is clocked only while that branch is.
Every cell with its master, place and orientation is in
``handoff/r12/spare_cells.txt``, which ``make r12-views-update`` writes from
the routed block. In run 24, 99.3% of the standard-cell area lies within
40 um of a group, and the farthest point is 62.5 um from one.

.. list-table:: Spare cell groups of release 1.2, run 25 (um, lower left corners of the group's cells)
   :header-rows: 1
   :widths: 14 26 14 46

   * - Group
     - x
     - y
     - Clock net of its two flops
   * - ``spare_0_0``
     - 10.962 to 15.768
     - 20.520
     - ``clknet_leaf_46_u_lane1.gated_clk_regs``
   * - ``spare_0_1``
     - 11.124 to 14.310
     - 60.750 and 61.020 and 61.290
     - ``clknet_leaf_2_u_lane1.gated_clk_regs``
   * - ``spare_0_2``
     - 11.016 to 14.040
     - 100.710 and 100.980
     - ``clknet_leaf_24_u_lane1.gated_clk_regs``
   * - ``spare_0_3``
     - 10.584 to 14.850
     - 140.940 and 141.210 and 141.480
     - ``clknet_leaf_6_u_lane0.gated_clk_regs``
   * - ``spare_0_4``
     - 10.530 to 15.336
     - 180.630 and 180.900 and 181.170 and 181.440 and 181.980
     - ``clknet_leaf_16_u_lane0.gated_clk_regs``
   * - ``spare_0_5``
     - 10.530 to 15.336
     - 220.860
     - ``clknet_leaf_40_u_lane0.gated_clk_regs``
   * - ``spare_0_6``
     - 11.124 to 15.930
     - 253.800
     - ``clknet_leaf_40_u_lane0.gated_clk_regs``
   * - ``spare_1_1``
     - 66.150 to 70.956
     - 63.990
     - ``clknet_leaf_42_clk_regs``
   * - ``spare_1_2``
     - 66.474 to 71.280
     - 100.980
     - ``clknet_leaf_4_clk_regs``
   * - ``spare_1_3``
     - 66.474 to 71.280
     - 140.940
     - ``clknet_leaf_43_u_lane0.gated_clk_regs``
   * - ``spare_1_4``
     - 66.474 to 71.280
     - 180.900
     - ``clknet_leaf_46_gen_engine[0].u_engine.gated_clk_regs``
   * - ``spare_1_5``
     - 64.800 to 69.606
     - 213.570
     - ``clknet_leaf_8_gen_engine[0].u_engine.gated_clk_regs``
   * - ``spare_2_0``
     - 105.678 to 109.350
     - 19.980 and 20.250 and 20.520 and 20.790 and 21.060
     - ``clknet_leaf_40_clk_regs``
   * - ``spare_2_1``
     - 105.732 to 110.538
     - 61.020
     - ``clknet_leaf_25_gen_engine[2].u_engine.gated_clk_regs``
   * - ``spare_2_2``
     - 105.786 to 110.592
     - 100.980
     - ``clknet_leaf_36_gen_engine[2].u_engine.gated_clk_regs``
   * - ``spare_2_3``
     - 105.732 to 110.538
     - 140.940
     - ``clknet_leaf_38_gen_engine[0].u_engine.gated_clk_regs``
   * - ``spare_2_4``
     - 105.948 to 109.890
     - 180.900 and 181.170
     - ``clknet_leaf_2_gen_engine[1].u_engine.gated_clk_regs``
   * - ``spare_2_5``
     - 105.678 to 109.296
     - 219.510 and 219.780 and 220.050 and 220.590 and 220.860 and 221.130 and 221.400 and 221.670
     - ``clknet_leaf_18_gen_engine[1].u_engine.gated_clk_regs``
   * - ``spare_2_6``
     - 105.192 to 109.998
     - 253.800
     - ``clknet_leaf_30_gen_engine[1].u_engine.gated_clk_regs``
   * - ``spare_3_1``
     - 146.664 to 150.822
     - 62.910 and 63.180 and 63.450 and 63.720 and 63.990
     - ``clknet_leaf_32_gen_engine[3].u_engine.gated_clk_regs, clknet_leaf_33_gen_engine[3].u_engine.gated_clk_regs``
   * - ``spare_3_2``
     - 146.556 to 150.606
     - 100.710 and 100.980 and 101.250
     - ``clknet_leaf_39_gen_engine[2].u_engine.gated_clk_regs``
   * - ``spare_3_3``
     - 146.340 to 149.796
     - 140.130 and 140.400 and 140.940 and 141.210
     - ``clknet_leaf_14_clk_regs``
   * - ``spare_3_4``
     - 145.638 to 150.876
     - 180.630 and 180.900 and 181.170
     - ``clknet_leaf_41_gen_engine[1].u_engine.gated_clk_regs``
   * - ``spare_3_5``
     - 148.068 to 152.496
     - 215.190 and 215.460
     - ``clknet_leaf_33_gen_engine[1].u_engine.gated_clk_regs``
   * - ``spare_4_0``
     - 173.880 to 178.686
     - 20.520 and 20.790
     - ``clknet_leaf_39_gen_engine[3].u_engine.gated_clk_regs``
   * - ``spare_4_1``
     - 177.282 to 182.088
     - 61.560
     - ``clknet_leaf_36_clk_regs``
   * - ``spare_4_2``
     - 178.416 to 181.818
     - 100.710 and 100.980 and 101.250
     - ``clknet_leaf_42_gen_engine[6].u_engine.gated_clk_regs``
   * - ``spare_4_3``
     - 178.794 to 182.844
     - 140.400 and 140.670 and 140.940 and 141.210
     - ``clknet_leaf_3_gen_engine[7].u_engine.gated_clk_regs``
   * - ``spare_4_4``
     - 178.524 to 182.034
     - 180.630 and 180.900 and 181.170
     - ``clknet_leaf_42_gen_engine[4].u_engine.gated_clk_regs``
   * - ``spare_4_5``
     - 175.608 to 180.414
     - 219.780
     - ``clknet_leaf_34_gen_engine[1].u_engine.gated_clk_regs``
   * - ``spare_4_6``
     - 173.934 to 178.740
     - 253.530
     - ``clknet_leaf_19_clk_regs``
   * - ``spare_5_0``
     - 229.986 to 233.550
     - 19.170 and 19.440 and 19.980 and 20.250 and 20.790 and 21.060
     - ``clknet_leaf_40_gen_engine[6].u_engine.gated_clk_regs``
   * - ``spare_5_1``
     - 227.988 to 232.632
     - 62.100 and 62.370
     - ``clknet_leaf_19_gen_engine[6].u_engine.gated_clk_regs, clknet_leaf_21_gen_engine[6].u_engine.gated_clk_regs``
   * - ``spare_5_2``
     - 228.042 to 231.552
     - 100.710 and 100.980 and 101.250
     - ``clknet_leaf_23_clk_regs``
   * - ``spare_5_3``
     - 227.988 to 232.146
     - 140.670 and 140.940
     - ``clknet_leaf_40_gen_engine[4].u_engine.gated_clk_regs``
   * - ``spare_5_4``
     - 228.366 to 231.660
     - 180.630 and 180.900 and 181.170 and 181.440
     - ``clknet_leaf_37_gen_engine[4].u_engine.gated_clk_regs``
   * - ``spare_5_5``
     - 227.826 to 232.200
     - 218.160 and 218.430 and 218.700 and 218.970 and 219.240 and 219.510 and 219.780 and 220.050 and 220.320
     - ``clknet_leaf_4_gen_engine[4].u_engine.gated_clk_regs``
   * - ``spare_5_6``
     - 228.852 to 233.658
     - 254.340
     - ``clknet_leaf_0_gen_engine[4].u_engine.gated_clk_regs, clknet_leaf_17_gen_engine[5].u_engine.gated_clk_regs``
   * - ``spare_6_0``
     - 242.730 to 247.158
     - 18.090 and 18.360 and 18.630 and 18.900 and 19.170 and 19.440
     - ``clknet_leaf_19_gen_engine[7].u_engine.gated_clk_regs``
   * - ``spare_6_1``
     - 269.514 to 274.320
     - 63.180
     - ``clknet_leaf_17_gen_engine[7].u_engine.gated_clk_regs``
   * - ``spare_6_2``
     - 269.514 to 274.320
     - 100.980
     - ``clknet_leaf_13_gen_engine[7].u_engine.gated_clk_regs``
   * - ``spare_6_3``
     - 269.514 to 274.320
     - 140.940
     - ``clknet_leaf_38_gen_engine[5].u_engine.gated_clk_regs``
   * - ``spare_6_4``
     - 269.514 to 274.320
     - 180.900
     - ``clknet_leaf_37_gen_engine[5].u_engine.gated_clk_regs``
   * - ``spare_6_5``
     - 242.244 to 245.808
     - 215.730 and 216.000 and 216.270 and 216.540 and 216.810
     - ``clknet_leaf_31_gen_engine[5].u_engine.gated_clk_regs``
   * - ``spare_7_0``
     - 298.296 to 303.102
     - 20.790
     - ``clknet_leaf_18_gen_engine[7].u_engine.gated_clk_regs``
   * - ``spare_7_1``
     - 297.216 to 302.022
     - 61.290
     - ``clknet_leaf_17_gen_engine[7].u_engine.gated_clk_regs``
   * - ``spare_7_2``
     - 296.946 to 301.752
     - 100.980
     - ``clknet_leaf_13_gen_engine[7].u_engine.gated_clk_regs``
   * - ``spare_7_3``
     - 296.946 to 301.752
     - 140.940
     - ``clknet_leaf_38_gen_engine[5].u_engine.gated_clk_regs``
   * - ``spare_7_4``
     - 296.946 to 301.752
     - 180.900
     - ``clknet_leaf_37_gen_engine[5].u_engine.gated_clk_regs``
   * - ``spare_7_5``
     - 297.432 to 302.238
     - 216.270
     - ``clknet_leaf_36_gen_engine[5].u_engine.gated_clk_regs``


Checks of the views
-------------------

``make check-views`` runs ``scripts/check_views.py`` on ``build/handoff``, the
stack check of ``scripts/check_layout.py`` on the hand-off GDS and
``scripts/check_notes.py`` on these notes, and holds the abstract to release
1.1's (``handoff/eco1/borax_tse.lef``) as a drop-in. ``VIEWS_RELEASE`` names
the release whose tables the notes check reads (1.1.3 by default). At commit
``b8082a6`` ``make eco1-check-views`` ran the same checks on
``build/handoff_eco1`` with ``VIEWS_RELEASE=1.1``. Every check fails when a
file, a table of the release or a report line is missing or cannot be read.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Pass condition
   * - ports
     - Every port bit of the RTL (read by Yosys) has its pin in the LEF with
       the same direction, and in each of the twelve Liberty views its pin
       with its arcs. Each view is read by a strict parser, names its file,
       has one cell whose area is the LEF's footprint, and the shift views
       check ``scan_en`` against both clocks.
   * - lef
     - Pins lie on their edges, no pin shape lies under an obstruction or
       within 0.072 um of one on its layer, the clocks are ``USE CLOCK``, no
       layer above M7 is named, the keep-out is open on M1 to M5, and every
       feed point of the sign-off configuration lies on a supply pin of its
       net on M7.
   * - timing
     - Both clock tree paths equal the port registers' mean arrival within
       0.5 ps, each check of both views agrees with the routed block within
       0.5 ps and each clock to output within 5 ps at 10 fF, and the views
       timed in a one-instance netlist with the hand-off SDC give every
       port's setup and hold slack within 10 ps of sign-off's. The 10 ps cover
       the driver's slew and the port net's resistance, which a chip timer
       computes outside the view (8.5 ps at most in a flat timing of the
       block).
   * - sdc
     - No command of the sign-off tool or of the flow is left, every
       exception has a comment above it, every input has the
       ``BUFx4_ASAP7_75t_R`` driver and every output 10 fF, every port delay
       less its reference arrival equals the budget within 0.06 ps, and
       OpenSTA reads each file on the hand-off netlist without a warning.
   * - stack
     - The GDS has no shape on M8, M9, V7, V8 or V9.
   * - notes
     - The Block geometry table of these notes equals the abstract's outline,
       keep-out and pin spans. In the release's tables, each insertion equals
       both clock tree paths of its clock in all four Liberty views of the
       corner, each reference arrival equals the ``-min`` and ``-max`` delay
       of the clock's reset port (which has no budget) in both SDC files of
       the corner, and each port slack equals the worst of its group in the
       port timing report of the mode and corner. "Not timed" must read INF
       at every port of the group and "held at 0" a slack of 0, and every
       finite slack of the report must fall in a row. Figures agree when the view's figure rounds to the
       notes' one decimal (within 0.05 ps). The earliest and latest register
       arrivals are not compared.

``make check-abstract`` routes a test top to every pin (Abstract). The checks
do not compare the SPEF with sign-off's own extraction.

Grid connection
===============

The block's supply pins are its M7 straps, vertical and 0.544 um wide, in
bundles of four at a pitch of 0.744 um (2.78 um across a bundle). Each net has
one bundle every 40 um. The block assumes that the chip's feed grid has this
phase against the block's origin (its southwest corner):

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Net
     - Feed columns (bundle centres)
     - Feed rows along each bundle
   * - VDD
     - x = 5 + 40k um, k = 0 to 7
     - y = 13.515 + 40k um, k = 0 to 6
   * - VSS
     - x = 25 + 40k um, k = 0 to 7
     - y = 13.515 + 40k um, k = 0 to 6

At each feed point you land on each of the four straps of the bundle, with
one landing no wider than its strap (0.544 um). A single landing across the
bundle would short the block's M7 signal wires, which run in the 0.2 um gaps
between the straps of six bundles. Sign-off measured the drop with one source
on each strap at each feed point. If the chip's feed grid has another phase,
the bundles move with the grid script (``flow/pdn.tcl``) and the drop must be
measured again.

The static drop limit is 3% per rail, 18.9 mV at 0.63 V, measured from the
feed points, and it is the block's own limit. The drop of the chip's grid up
to the feed points is not part of it. In the sustained workload at SS, run 29's
sign-off measured 150.2 mW, a drop of 1.55% on VDD and 1.71% on VSS, and
238.5 mA a rail. The chip's grid must deliver this current at the feed
columns as follows (``scripts/feed_currents.py`` on run 29's drop analysis,
which ``make signoff`` runs after the sign-off command):

.. list-table:: Current of each feed column in the workload at SS, run 29 (mA)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - VDD column (x um)
     - Current
     - VSS column (x um)
     - Current
     - Largest feed point, VDD / VSS
   * - 5
     - 14.91
     - 25
     - 36.59
     - 1.05 / 1.92
   * - 45
     - 40.29
     - 65
     - 37.19
     - 1.84 / 1.55
   * - 85
     - 39.62
     - 105
     - 37.39
     - 1.69 / 1.80
   * - 125
     - 38.24
     - 145
     - 33.39
     - 1.72 / 1.44
   * - 165
     - 19.51
     - 185
     - 18.21
     - 0.98 / 0.85
   * - 205
     - 31.90
     - 225
     - 38.29
     - 1.53 / 1.76
   * - 245
     - 36.73
     - 265
     - 33.66
     - 1.77 / 1.54
   * - 285
     - 17.28
     - 305
     - 3.77
     - 1.07 / 0.23

Each column has seven feed points of four straps each (28 sources), and the
largest feed point is the sum of its four straps. The grid was sized for
170 mW at SS, about 270 mA a rail.

Keep-out for the monitor
========================

The monitor keep-out (Block geometry, in the Abstract section) holds no cells
of the block and no routing on M1 to M5. The block's M6 and M7 grid straps
cross it. The monitor, its supply and its wires are the chip's. Its wires can
leave the square on M1 to M5 across the north or east edge of the block,
where the block has no pins.

Scan
====

The block has eight scan chains, each from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``ring_clk``. In ``shift``
you hold ``scan_en`` at 1 and ``rst_n`` and ``ring_rst_n`` high, and run both
clocks at 100 MHz. In ``func`` ``scan_en`` must be 0. The reset synchronizer
flops and the first stage of each synchronizer are left out of the chains.
The stitched netlist gives the chain lengths.

The chains are stitched by location after placement and put in their final
order after the clock tree. Each chain then takes its flops leaf by leaf of the
tree, from late clock arrival to early, so that shift hold needs few buffers.
The chain report of the routed block (``scan_chains_cts.txt`` among the flow's
reports) lists every chain in shift order, with its length and its inversion
parity, because each ``SDFHx1`` stage inverts.

Reduced stack
=============

The chip has no M8, M9 or vias above M7, and the block holds no geometry on
them. The stack scripts derive the reduced stack from the installed kit at
build time. They only remove layers, and the kit's rule decks still apply. The
grid and the signals share M1 to M7, with M7 the top routing and supply layer.
In the routed block the grid takes 12.9% of the M7 tracks, 14.0% of the M6
tracks and 13.1% of the M5 tracks, and signal wires take 5.1%, 15.2% and
13.9% of the tracks left free (``track_use.txt``, run 29). Chip routes pass
around the block on M1 to M3 and M6, and reach its pins through the openings
in the abstract.
