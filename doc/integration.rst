===========================
Borax-TSE integration notes
===========================

Borax-TSE is a hardened block of one flat level, ``borax_tse``, with a core of
316.8 x 264.0 um (estimate until the first floorplan run), 20 SRAM macros and
about 52,000 cells (estimate until the first synthesis). It uses M1 to M7 only.
You place it as one of the 32 tiles of the chip, feed its grid on its M7
straps, and leave a 35 x 35 um square in its northeast corner for the tile's
process and thermal monitor. The behaviour at the ports is given in the
Borax-TSE interface document.

Ports and budgets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 28 14 12 28

   * - Interface
     - Edge and span
     - Clock
     - Outside budget
     - Inside the block
   * - Ingress ``s_axis_*``
     - west, y 40 to 224
     - ``clk``
     - 400 ps in and out
     - ``s_axis_tready`` from a register, inputs into registers near the edge
   * - Egress ``score_*``
     - south, x 153.5 to 190
     - ``clk``
     - 450 ps in and out
     - ``score_data`` and ``score_valid`` from registers, ``score_ready``
       through one gate to the load enables
   * - Ring ``ring_*``
     - north, x 153.5 to 190
     - ``ring_clk``
     - 4.0 ns in and out, both modes
     - ``ring_out`` and ``ring_out_frame`` from registers
   * - Scan ``scan_*``
     - north, x 153.5 to 190
     - both
     - 4.0 ns in ``shift``
     - chains stitched after placement
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - north, x 153.5 to 190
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
27 ps of setup and 8 ps of hold uncertainty at the boundary. The Liberty view
gives the clock insertion delay to the port registers, and you balance the
chip's clock to it. ``ring_clk`` runs at 100 MHz and is asynchronous to
``clk``. No port is on a divided or generated clock. In ``shift`` both clocks
run at 100 MHz.

As measured on run 15's extracted block, the mean insertion delay from the
``clk`` port to the block's 12,654 registers (macros left out) is 486.5 ps at
SS, 371.7 ps at TT and 307.5 ps at FF, with the port's ``BUFx4_ASAP7_75t_R``
driver. The 1,101 registers on the stream and score port paths lie within
38.0 ps of that mean at SS, 36.8 ps at TT and 36.2 ps at FF, against the
specification's 5% of the period (45.45 ps); sign-off's clocks group judges
this at every corner. For ``ring_clk`` the 23 ring port registers lie within
1.0 ps of a mean of 67.6 ps at SS.

Reset sequencing
================

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active
low, assert asynchronously and may be released at any time, since each is
synchronized inside. Keep each clock running while its reset is low, and hold
each reset low for at least four edges of its own clock, because the logic is
cleared on the third edge.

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
delays of two corners. The figures in this section come from the views of
run 15 unless a figure names another run.

Rebuilding the views
--------------------

``make views`` brings the flow up to date through ``final`` and then writes
the views into ``build/handoff``. It runs its nine OpenROAD sessions three at
a time on one thread each (``VIEWS_THREADS``), which took 5 minutes 20
seconds for run 09 and about 10 minutes for run 13 beside the own checks. To build the views of another routed block, point ``VIEWS_RESULTS`` at its
results folder, which must hold ``6_final.odb``, ``6_final.spef`` and
``6_final.gds``. The flow is then not run::

    make views VIEWS_RESULTS=/path/to/results VIEWS_OUT=$PWD/build/handoff_test

``make views-update`` copies the small views (abstract, Liberty, SDC and the
track table) into ``handoff/``, where they are committed. Sign-off compares
the committed copies with the views that ``make views`` last built and fails
where they differ, so you run ``make views-update`` after every routed change
and commit the result. ``make check-views`` checks the views in ``build/handoff``, and
``make check-views-selftest`` shows each of those checks failing on a bad
input. The self-test needs no routed block and runs in ``make selftest``.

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
   * - ``borax_tse_ss.lib``, ``_tt``, ``_ff``
     - The timing model at each corner.
   * - ``borax_tse_func_ss.sdc`` and the other five
     - The constraints of each mode (``func``, ``shift``) at each corner.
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

The abstract is the block's outline of 320.004 x 267.03 um with its signal
pins, its supply pins and obstructions. M1 to M7 are obstructed over the whole
block, so your routes pass around it. The 35 x 35 um keep-out at the northeast
corner (x 285.004 to 320.004, y 232.03 to 267.03) is left open on M1 to M5 and
on the threshold-voltage layers, so the monitor and its wires can be placed
there. M6 and M7 stay obstructed over it, because the block's straps cross it.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Pins
     - Edge
     - Span in run 15 (um)
   * - ``s_axis_*``
     - west
     - y 102.3 to 163.0
   * - ``score_*``
     - south
     - x 154.8 to 161.1
   * - ``ring_*``, ``scan_*``, ``clk``, ``rst_n``
     - north, west of the keep-out
     - x 154.8 to 192.4

The supply pins are the block's M7 straps, in bundles of four, each 0.544 um
wide and running the height of the core. In run 09 the grid had one strap per
net every 40 um. From run 10 on, each net has a bundle every 40 um, and you
connect the chip's grid at the feed points that Grid connection gives.

Timing model
------------

Each Liberty file is written by OpenSTA's ``write_timing_model`` from the
routed block with that corner's libraries and the extracted parasitics. The
constraints it is written from are the functional ones with ``scan_en`` left
free, so that the scan ports get arcs too, and with no port delays, no driving
cells and no derates. The clock ports have no driving cell because the tool
counts a clock port's driver into every arc. Each model holds:

* a setup and a hold check from every data input to its clock, and a setup
  check (the one-period bound) from ``rst_n`` and ``ring_rst_n``,
* a clock-to-output table against load for every output, taken from the
  latest path,
* the earliest and latest clock insertion to the registers on ``clk`` and
  ``ring_clk``.

The model carries no on-chip variation. You apply your own derates to its
arcs, and the sign-off slack at the ports (below) is what the block meets with
5% derates and the ``BUFx4_ASAP7_75t_R`` port drivers. Because each output has
one clock-to-output value, the latest, you time hold at the outputs with the
earliest value from the table below. ``VDD`` and ``VSS`` appear in the model as
input pins without timing, and you tie them to the supplies.

.. list-table:: Port timing as the views state it, run 15 (ps; outputs at 10 fF)
   :header-rows: 1
   :widths: 24 12 12 12 14 14 12

   * - Interface
     - Corner
     - Setup
     - Hold
     - Clock to output, latest
     - Clock to output, earliest
     - Mean arrival
   * - Ingress ``s_axis_*`` (``clk``)
     - SS / TT / FF
     - -84.4 / -104.8 / -96.3
     - 352.0 / 278.8 / 239.2
     - 764.3 / 571.9 / 462.3
     - 721.0 / 539.6 / 434.3
     - 464.4 / 359.2 / 299.2
   * - Egress ``score_*`` (``clk``)
     - SS / TT / FF
     - -147.2 / -137.5 / -127.2
     - 331.9 / 269.4 / 234.7
     - 740.7 / 571.1 / 473.8
     - 579.1 / 439.0 / 359.3
     - 464.4 / 359.2 / 299.2
   * - Ring ``ring_*`` (``ring_clk``)
     - SS / TT / FF
     - 306.5 / 201.5 / 143.2
     - 3.9 / 6.5 / 10.6
     - 187.3 / 133.2 / 102.8
     - 158.4 / 113.1 / 86.6
     - 53.8 / 42.2 / 35.8
   * - Scan chains 0 to 6 (``clk``)
     - SS / TT / FF
     - -210.1 / -183.0 / -153.7
     - 330.3 / 265.7 / 229.9
     - 780.0 / 579.8 / 465.4
     - 665.0 / 495.1 / 398.1
     - 464.4 / 359.2 / 299.2
   * - Scan chain 7 (``ring_clk``)
     - SS / TT / FF
     - 61.0 / 35.4 / 21.4
     - -33.2 / -11.6 / -1.7
     - 188.9 / 133.9 / 103.1
     - 171.0 / 118.9 / 89.7
     - 53.8 / 42.2 / 35.8

The figures are the routed block's port timing under the model's constraints
(``build/handoff/timing/model_*.txt``), which the Liberty views match within
0.5 ps on checks and 5 ps on clock to output (``make check-views`` on run 15).

Setup and hold are the largest of the interface's ports, and both clock-to-output
columns are the worst of the interface in their direction. The mean arrival is the mean insertion to the
registers with no driver on the clock port, and the budgets count from it.

With the outside taking exactly its budget, the views leave the following
slack at the worst port of each interface in ``func``. Sign-off's slack of
the same port, with 5% derates and the port drivers, is given beside it.

.. list-table:: Slack at the budgets in ``func``, run 15 (ps, views / sign-off)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Interface and check
     - SS
     - TT
     - FF
   * - Ingress setup
     - 102.0 / 16.0
     - 227.7 / 159.0
     - 279.1 / 214.6
   * - Ingress hold
     - 104.5 / 67.0
     - 72.4 / 38.1
     - 52.0 / 20.9
   * - Egress clock to output
     - 155.7 / 147.3
     - 219.9 / 214.5
     - 257.3 / 254.3
   * - Egress ``score_ready`` setup
     - 114.8 / 29.3
     - 210.4 / 147.6
     - 260.0 / 208.9
   * - Egress ``score_ready`` hold
     - 124.5 / 73.3
     - 81.8 / 39.6
     - 56.5 / 19.4
   * - Ring hold
     - 41.9 / 37.3
     - 27.7 / 23.3
     - 17.2 / 13.2

The views are up to 90 ps more optimistic than sign-off at a port, because
they hold no derates and no port drivers. In run 15 every port meets its
budget in both modes at every corner, in the views and in sign-off's timing of
the same ports; the closest is ingress setup at SS, +16.0 ps in sign-off.

Constraints
-----------

Each SDC is the project's constraints of one mode as sign-off reads them,
with ``scan_en`` held at 0 in ``func`` and timed as an input in ``shift``. Sign-off counts
the port budgets from the mean clock arrival at the registers of the routed
block. The hand-off SDC states them as numbers against the clock port, so
each input delay is its budget plus the mean arrival, and each output delay is
its budget less the mean arrival. The mean arrival differs by corner, so there
is one file for each mode and corner. These arrivals include the
``BUFx4_ASAP7_75t_R`` driver on the clock ports, as the SDC sets it.

.. list-table:: Mean clock arrival in the hand-off SDC, run 15 (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 486.5
     - 371.7
     - 307.5
   * - ``ring_clk``
     - 67.6
     - 50.8
     - 41.8

The SDC times the block alone, on the netlist and SPEF. Every exception keeps
its reason as a comment above it. With the Liberty views you take only the
clocks and the budgets from it, since its exceptions name the block's inner
cells.

Checks of the views
-------------------

``make check-views`` runs ``scripts/check_views.py`` on ``build/handoff`` and
the stack check of ``scripts/check_layout.py`` on the hand-off GDS. Every check
fails when a file or a report line is missing or cannot be read.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Pass condition
   * - ports
     - Every port bit of the RTL (read by Yosys) has its pin in the LEF with the
       same direction, and in each Liberty its pin with a setup and a hold arc
       to its clock (setup only for the resets), its clock-to-output arc, or
       its clock tree paths.
   * - lef
     - Pins lie on their edges, no layer above M7 is named, M1 to M7 are
       obstructed, the keep-out is open on M1 to M5 and obstructed on M6 and
       M7, and every feed point of the sign-off configuration lies on a
       supply pin of its net on M7.
   * - timing
     - At each corner, each Liberty check agrees with the routed block's own
       figure within 0.5 ps, and each clock-to-output within 5 ps at 10 fF,
       with the same constraints as the model. The 5 ps cover the output wire,
       whose resistance the model drops (3.2 ps on ``score_valid`` in run 09).
       The Liberty must leave no negative slack at any budget.
   * - sdc
     - No command of the sign-off tool or of the flow is left, every exception
       has a comment above it, every port delay is a number with its clock,
       the delay less the mean arrival equals the budget within 0.06 ps, and
       OpenSTA reads each file on the hand-off netlist without a warning.
   * - stack
     - The GDS has no shape on M8, M9, V7, V8 or V9.

The checks do not compare the SPEF with sign-off's own extraction, and they
do not time the Liberty views in a chip netlist.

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

At each feed point the chip's landing must span all four straps of the bundle,
which is how the block's drop was measured (one source on each strap). If the
chip's feed grid has another phase, the bundles move with the grid script
(``flow/pdn.tcl``) and the drop must be measured again.

The grid is sized for 170 mW at SS. Sign-off measured the block's power in the
sustained workload and its static drop from the feed points, and the README
gives both figures with their run. The limit is 3% of 0.63 V, 18.9 mV a rail.
In the chip the drops of the levels add: the chip's grid up to the feed points
and this block's grid share the 3%, so the chip must hold its own drop to what
the block's measured drop leaves.

Keep-out for the monitor
========================

The 35 x 35 um square at the northeast corner of the core (x 281.8 to 316.8,
y 229.0 to 264.0) holds no cells of the block and no routing on M1 to M5. The
block's M6 and M7 grid straps cross it. The monitor, its supply and its wires
are the chip's. Its wires can leave the square on M1 to M5 across the north
or east edge of the block, where the block has no pins.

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
The grid takes about 3% of the M7 tracks and 12.5% of the M6 tracks
(estimate), and the track-use table gives the routed figures. Because the
abstract obstructs M1 to M7 over the block, chip routes pass around it.
