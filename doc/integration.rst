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

The Makefile builds the views from a clean checkout and the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - The routed block on M1 to M7. The kit has no layout for the fakeram
       macros, and they stand as empty cells of their LEF size.
   * - LEF abstract
     - Outline, signal pins, the M7 supply straps as ``VDD`` and ``VSS`` pins,
       and obstructions on M1 to M7. The keep-out is free of obstruction on M1
       to M5.
   * - Liberty timing view
     - The block's timing model at the slow and fast corners, from the routed
       block with extracted parasitics. Arcs through a macro rest on the kit's
       typical-only macro Liberty with a 10% derate and are estimates.
   * - Netlist
     - The final netlist with the scan chains stitched.
   * - SPEF
     - Parasitics extracted from the routed block, for flat timing of the
       chip.
   * - SDC
     - One file for each mode, ``func`` and ``shift``.
   * - Stack scripts
     - Scripts that derive the reduced stack from the installed kit at build
       time.
   * - Track-use table
     - Grid and signal use of the M5, M6 and M7 tracks, from the routed block.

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
