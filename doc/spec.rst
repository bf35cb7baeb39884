=======================
Borax-TSE specification
=======================

Borax-TSE scores documents against a forest of 128 gradient-boosted trees of
depth six. It is one of the 32 tiles of a ranking inference chip, is built in
the ASAP7 PDK with the metal stack cut at M7, and runs at 1.1 GHz. A document
arrives as two 256-bit AXI4-Stream beats that carry 32 unsigned 16-bit features
and a 32-bit tag. Two binner lanes turn the features into 32 codes of 8 bits,
eight tree engines walk the forest against those codes, and a balanced adder
tree sums the leaves that the walks select. The 32-bit score leaves with its
tag on a 64-bit valid/ready port. The block takes one document every 16 cycles
of ``clk`` and presents its score 51 cycles after the document's first beat.

The model tables are written through the same stream between documents. A
byte-wide register ring on its own clock (``ring_clk``) enables the block and
reads its drop counters. The bit-level behaviour at the ports is defined in the
Borax-TSE interface document, and this document refers to it where a rule is
given there.

Units
=====

The design is one flat level, ``borax_tse``.

.. list-table::
   :header-rows: 1
   :widths: 22 16 22 40

   * - Unit
     - Module
     - Instances
     - Contents
   * - Ingress
     - ``ingress``
     - ``u_ingress``
     - stream slave, framing, document buffer, tag hand-off, load register,
       drop counters, configuration copy
   * - Binner lane
     - ``bin_lane``
     - ``u_lane0``, ``u_lane1``
     - coarse and fine lookups, one feature a cycle
   * - Code buffer
     - ``code_buffer``
     - ``u_code_buffer``
     - assembly register and two document slots
   * - Load stage
     - ``load_stage``
     - ``gen_column[c].u_load_stage``
     - one register of the load bus for engines 2c and 2c+1
   * - Tree engine
     - ``tree_engine``
     - ``gen_engine[e].u_engine``
     - walks TPE trees a document, one a cycle, and accumulates the leaves
   * - Adder tree
     - ``score_sum``
     - ``u_score_sum``
     - balanced, registered sum of the engine totals
   * - Egress
     - ``egress``
     - ``u_egress``
     - tag and score queues, output register, credits
   * - Configuration ring
     - ``config_ring``
     - ``u_config_ring``
     - ring node, registers and both crossings
   * - Resets
     - ``reset_sync``, ``sync_2ff``
     - ``u_core_reset``, ``u_ring_reset``, ``u_core_srst``, ``u_ring_srst``
     - reset synchronizers and synchronous reset copies

Each SRAM, clock gate and synchronizer stands behind a wrapper
(``sram_64x256``, ``sram_256x128``, ``sram_256x256``, ``clock_gate``,
``sync_2ff``, ``reset_sync``). The parameters are in the package ``borax_pkg``.

Function
========

The score of a document is the sum of one leaf from each of the 128 trees. The
leaves are pre-scaled in training and the hardware only adds them, in a
balanced adder tree with a register at each level. Both follow
"Nanosecond hardware regression trees in FPGA at the LHC" (section 2, Method,
for the pre-divided tree scores, and appendix A, Adder details, for the
pipelined adder tree). The reference model uses the same integer arithmetic,
and the testbench checks each score for exact equality.

Binning
-------

Feature k (k = 0 to 31) is binned by lane k div 16 as lane feature
f = k mod 16. For a feature of value x:

1. Coarse row f of the lane's coarse table is read. The coarse index c is the
   number of boundaries j = 1 to 15 of that row with boundary j <= x.
2. Row 16f + c of the lane's fine table is read, and the fine index d is found
   from it by the same rule.
3. The code of feature k is 16c + d (c in bits 7:4, d in bits 3:0).

The comparisons are unsigned. Boundary 0 of a row is not compared, which keeps
c and d in 0 to 15 whatever the tables hold, sorted or not.

Tree walk
---------

Engine e holds trees n = e x TPE + t in its walk slots t = 0 to TPE - 1, where
TPE = ceil(128 / ENGINES) (16 at eight engines). A node compares the code of
its feature with its threshold, and the walk goes left when the code is less
than or equal to the threshold. A decision is 1 for right.

1. Levels 0 to 3 use row t of the engine's top table. The walk starts at node 0
   and goes from node i to node 2i + 1 (left) or 2i + 2 (right).
2. After four decisions, the path p (4 bits, level-0 decision in bit 3)
   selects row 16t + p of the engine's subtree table.
3. Level 4 uses that row's level-4 node and gives decision d4. Level 5 uses the
   left or the right level-5 node, as d4 says, and gives decision d5.
4. The tree's leaf is leaf {d4, d5} of the row (leaf 0 after left, left and
   leaf 3 after right, right).

A slot whose tree number n is 128 or more adds zero, whatever the tables hold.

Score
-----

The score is the two's-complement sum of the 128 leaves. It fits in 23 bits
(128 x 32767 = 4,194,176 and 128 x -32768 = -4,194,304) and cannot overflow.
It is sign-extended to 32 bits at the port. An engine accumulator has
ACC_W = 16 + clog2(TPE) bits (20 at eight engines, where 16 x 32767 = 524,272
is below 2^19).

Table formats
-------------

Reserved bits are ignored when read.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Row
     - Bits
     - Contents
   * - Coarse or fine row, 256 bits
     - [16j+15:16j]
     - boundary j, j = 0 to 15, unsigned
   * - Top row, 256 bits
     - [16i+15:16i]
     - node i, i = 0 to 14, breadth first
   * -
     - [255:240]
     - reserved
   * - Subtree row, 128 bits
     - [15:0]
     - level-4 node
   * -
     - [31:16]
     - left level-5 node
   * -
     - [47:32]
     - right level-5 node
   * -
     - [16m+63:16m+48]
     - leaf m, m = 0 to 3, two's complement
   * -
     - [127:112]
     - reserved
   * - Node, 16 bits
     - [4:0]
     - feature number k
   * -
     - [12:5]
     - threshold, compared with the 8-bit code
   * -
     - [15:13]
     - reserved

Framing and loads
-----------------

Documents and table loads share the input stream, and ``s_axis_tdest`` tells
them apart. A document is exactly two beats, with ``s_axis_tlast`` on the
second, and its tag is taken from the first. A load beat writes one row of one
table. Malformed documents and loads to a table or row that does not exist are
dropped and counted. The ingress orders loads against documents, and a
document is scored with the tables as they stood when it was admitted. The beat
formats, the table map, the framing state machine and the ordering rules are
given in the Borax-TSE interface document.

Pipeline and latency
====================

Edges are rising edges of ``clk``. S is the edge that accepts a document's
second beat, which admits the document and starts both lanes. When beat 0 is
accepted on edge 0 and beat 1 follows directly, S = 1. The table gives the
pipeline at eight engines (TPE = 16, L = 3 adder levels) for lane feature f and
walk slot t.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Edge
     - Event
   * - S + f
     - coarse macro samples row f
   * - S + 1 + f
     - coarse row registered
   * - S + 2 + f
     - fine wrapper's input register takes {f, c}. It serves as the coarse
       index register
   * - S + 3 + f
     - fine macro samples
   * - S + 4 + f
     - fine row registered
   * - S + 5 + f
     - code written into the assembly register (f < 15)
   * - S + 20
     - codes 15 and 31 bypass the assembly register, and the document enters
       the free slot
   * - S + 20 + t
     - top macro samples row t
   * - S + 21 + t
     - top row registered
   * - S + 22 + t to S + 25 + t
     - levels 0 to 3, one registered decision a cycle. Level 3 writes the
       subtree wrapper's address register {t, p}
   * - S + 26 + t
     - subtree macro samples
   * - S + 27 + t
     - subtree row registered
   * - S + 28 + t, S + 29 + t
     - levels 4 and 5
   * - S + 30 + t
     - leaf registered (0 when n >= 128)
   * - S + 31 + t
     - leaf added. For t = TPE - 1 the sum register takes the total and the
       accumulator restarts
   * - S + 47 to S + 49
     - adder levels, 8 to 4 to 2 to 1
   * - S + 50
     - score and tag in the egress output register, ``score_valid`` high

In general the score reaches the output register on edge S + 31 + TPE + L,
where L = clog2(ENGINES). The ingress takes beat 0 only when its beat 1 could
start the lanes on the next edge, with two exceptions. A lane table write lands
two edges after its load goes on the load bus, and no lane start may fall on
that edge. When a load to table 0 to 3 goes on the bus on edge A, a beat 0
accepted on edge A + 1 therefore has its beat 1 wait one edge, and the lanes
start on A + 3 at the earliest. While the egress credits are used up, a held
beat 0 waits for a score to be taken. Otherwise a held beat 0 waits for nothing
but its beat 1.

The latency from the edge that accepts beat 0 to the first edge with
``score_valid`` high is 51 cycles at eight engines when the beats come back to
back and ``score_ready`` is high, and 52 cycles when beat 0 falls on the edge
after a lane table load. The specification's bound is 56. The cycles left
cover the one cycle that a copy of the code slots in each engine column would
add, should placed timing show that the code bus must be pipelined.

Throughput
==========

Two lane starts are at least DOC_INTERVAL = max(16, TPE) edges apart. At eight
engines the lanes, the code buffer and the engines all spend 16 cycles on a
document. Back-to-back documents pass without a bubble, one in 16 cycles
(68.75 million documents a second at 1.1 GHz). An engine hands its total to the
sum register on the edge that adds its last tree and starts the next document
on the next edge. The rate falls only for gaps in the input stream, for
``score_ready`` held low once the egress credits run out, and for table loads,
each of which drains the pipeline first. The drain is given with the ordering
rules in the Borax-TSE interface document.

Code buffer and code bus
------------------------

The code buffer holds an assembly register and two slots of 32 codes. Codes 0
to 14 of each lane enter the assembly register as they arrive. On edge S + 20
codes 15 and 31 bypass it, and the whole document enters the free slot. The
next document's first codes can then enter the assembly register on the same
edge. A document parity bit travels with each tree and selects the slot at each
select point. The code bus is therefore 512 wires (slot p, code k at bits
256p + 8k + 7 to 256p + 8k) from the slots to the 48 select points, six in each
engine, one a level. It is not pipelined. A slot is read from edge S + 22
(level 0 of tree 0) to edge S + 28 + TPE (level 5 of the last tree) and is
reloaded on edge S + 20 + 2 x DOC_INTERVAL, 8 cycles after its last read at
eight engines.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 14 8 16 42

   * - Macro
     - Size (um)
     - Count
     - Wrapper
     - Contents
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 10
     - ``sram_64x256``
     - coarse rows of each lane (``u_laneN.u_coarse``, rows 0 to 15 used) and
       top rows of each engine (``u_engine.u_top``, rows 0 to TPE - 1 used)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8
     - ``sram_256x128``
     - subtree rows of each engine (``u_engine.u_subtree``), 16 a tree
   * - ``fakeram7_256x256``
     - 33.25 x 84.0
     - 2
     - ``sram_256x256``
     - fine rows of each lane (``u_laneN.u_fine``), 16 for each lane feature

The macro inside a wrapper is ``u_macro``. Below eight engines a subtree
table needs 512 rows, and its wrapper holds two macros (``u_macro_0``,
``u_macro_1``) and a registered bank select.

A wrapper holds the macro's input registers (address, write enable and write
data) and ties ``ce_in`` high. The macro reads on each edge on which it does
not write. The input registers have no asynchronous reset. The synchronous
reset copy clears the write enable and address registers, which
makes a write happen whole or not at all. Read data leave the wrapper
unregistered and are registered by the unit beside the macro's pins.

The kit ships typical-only Liberty for these macros (218 ps clock to output and
50 ps setup and hold on each input), and sign-off applies a 10% derate to it.
All SRAM timing figures in this document are therefore estimates. The kit has
no behavioural model for ``fakeram7_64x256``, and its other models OR a write
into the old word. The project therefore models all three macros itself, with
the kit's module and pin names. In these models a write (``ce_in`` and
``we_in`` high at a rising edge) replaces the word and leaves ``rd_out``
unchanged, a read (``ce_in`` high, ``we_in`` low) gives the addressed word on
``rd_out`` after the edge, and the contents start unknown.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Clock
     - ``func``
     - ``shift`` (shift and capture)
   * - ``clk``
     - 0.909 ns, setup uncertainty 27 ps, hold 8 ps
     - 10 ns
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns, in phase with ``clk``

In ``func`` the input ``scan_en`` is 0. Scan test runs both shift and capture
at the 10 ns test clock (slow capture), and the tester drives ``clk`` and
``ring_clk`` in phase from that clock. ``scan_en`` changes only between shift
and capture, with the test clock. The ``shift`` mode covers both: it leaves
``scan_en`` free and times it from ``clk`` with an input delay of 4 ns of the
10 ns period, the budget of the other scan ports, to every scan flop and clock
gate of both domains. Capture at the core clock is not supported. The flow's
functional constraints time ``scan_en`` as a core input with a setup
multicycle of ten core cycles (9.09 ns), which stands for the test period, and
sign-off's ``shift`` mode times the path at the test clock itself. No port is
on a divided or generated clock.

``rst_n`` resets the core (the ``clk`` domain) and ``ring_rst_n`` the ring node
(the ``ring_clk`` domain). Each passes a reset synchronizer that asserts at
once and releases on the second edge of its clock, followed by a two-flop
synchronizer that makes the synchronous reset copy (``srst``, ``ring_srst``).
Counting edges of the domain's own clock, the copy clears the logic on the
third edge after the reset input falls, and the logic runs again from the fifth
edge, where edge 1 is the first edge that samples the reset input high.

The synchronous copy clears the logic. Synchronizer stages and the macros'
write-data registers have no reset. The reset synchronizers clear four
registers at once, because no port may offer or accept a transfer while the
logic behind it is in reset, and a ring node in reset must not send the core a
request. These are the port registers ``s_axis_tready`` and ``score_valid`` in
the core, ``ring_out_frame`` in the ring node, and the ring's request to the
core (``cfg_req``). No other register outside the reset synchronizers has an
asynchronous clear. In particular the registers that feed a clock-gate enable
or a macro input must not have one, because an asynchronous edge close to the
clock can cut a gated clock pulse short or move a macro input inside its setup
window. Each core port register therefore drives its port alone, and the logic
behind it takes a copy that is cleared by ``srst`` only (``tready_core``,
``valid_core``), so that no register enable and no data of a table write
changes at a time unrelated to ``clk``. A port register and its copy differ
from the fall of ``rst_n`` until ``srst`` acts. A beat offered on the first
two edges of that window enters the ingress although ``s_axis_tready`` is low,
and reaches a macro, or the drop-count word, no earlier than the third edge,
where ``srst`` is high (the drop counter takes a drop on the second edge). The
table wrappers therefore give each macro its write enable only while ``srst``
is low, and the drop-count word crossing to the ring takes the cleared counts
on a load edge where ``srst`` is high. The beat then leaves nothing behind,
since ``srst`` clears the rest.

A core reset alone drops the documents and scores in flight, keeps the tables
and the ring registers, and clears the drop counters. A ring reset alone
returns the ring registers to their defaults while the core goes on scoring.
The outcome of each, and the first access after each, are given in the
Borax-TSE interface document.

Clock gating
------------

Each lane and each engine has its own gate (``u_clock_gate``), the kit's
``ICGx1_ASAP7_75t_L`` behind the ``clock_gate`` wrapper, with its test enable
on ``scan_en``. The unit's macros and their input registers run on the gated
clock. The enables come from registers on the free clock and open a gate one
edge ahead of its unit's work. The ingress, the code buffer, the load stages,
the adder tree, the egress and the ring run on free clocks.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Gate
     - Open while any of these holds
   * - Lane
     - ``srst`` (from its second cycle), beat 0 held (``lane_wake``), lane busy from S to its last fine
       read, the load bus addressing one of the lane's tables, a write pending
       in the lane's wrapper registers
   * - Engine
     - ``srst`` (from its second cycle), slot load on the next edge (``doc_start``), walk in progress,
       the column's load bus addressing one of the engine's tables, a write
       pending in the engine's wrapper registers

The gates are forced open while ``srst`` is asserted, to let the synchronous
reset clear the write enables and addresses behind them. Each unit takes
``srst`` into a register of its own for this, so the gate opens from the
second cycle of the reset. A clock gate is clocked about a tree's depth (300 ps)
ahead of its unit's registers, and the reset's own buffer tree would not fit in
what is left of the cycle. ``srst`` lasts at least two cycles, so every gated
register sees at least one edge with ``srst`` asserted. No table row is held
through an idle period and reused. A document after a load or a long gap reads
the macros afresh.

The tree builder balances the branches behind the gates against the free tree
only coarsely. In run 09's extracted tree the lane branches ran 45 and 53 ps
ahead of the free registers at SS, and the engine branches 9 to 21 ps. After
the tree the flow delays each gated branch by a chain of ``BUFx4`` buffers at
its gate's output, in front of the register subtrees only, so that the macro
subtrees keep their lead. Each branch is delayed until its mean arrival lags
that of the free registers by 12.5 ps in the estimate, which is the mean amount
by which the estimate read the ten gated branches late against extraction in
run 09 (5 to 25 ps). The engine branches lag by 20 ps more, as useful skew for
the select paths from the code slots, because the engines' own outputs into the
adder tree kept more than 80 ps of setup slack in run 09.

The port registers sit on the free tree, which leads the mean arrival that
the engines' lagging branches set, while sign-off holds each of them within
5% of the period (45.45 ps) of the mean at every corner. After the gate
balance the flow delays the port registers of each leaf that runs more than
10 ps ahead of the mean in the estimate by a buffer of their own, placed at
their centre (the port balance). The estimate times clock wires on M7, and the
balance's short nets route on the low layers, so extraction reads some
balanced leaves up to 35 ps later than the estimate: in run 13 the ingress
registers behind eight balance buffers stood 49.0 ps behind the mean at SS and
46.7 ps at FF. The post-route ECO therefore trims the balance on the extracted
block before its timing repair. It takes out the balance buffer of each leaf
whose port registers lie more than 40 ps behind the mean at the slow or the
fast corner, where the buffer's own delay, measured at each corner, brings
them back within 40 ps; it routes the joined nets and extracts the block
again, so that the repair times the new clock. A leaf still more than 40 ps
from the mean has its driver stepped by one threshold-voltage flavour, which
keeps the wires. The target of 40 ps leaves 5.45 ps of the bar for the typical
corner, which the ECO does not time and which lay between the other two in
runs 12 and 13.

Configuration ring
------------------

The ring node forwards ``ring_in`` to ``ring_out`` with one ``ring_clk`` of
latency and serves frames of three bytes (hop count, write bit and address,
data) addressed to it. It holds three registers, ``CONTROL`` (bit 0 ENABLE,
default 1), ``DOC_DROPS`` and ``LOAD_DROPS``. ``CONTROL`` crosses to the core
in a repeating four-phase handshake, and the core applies its copy only at a
document boundary. The drop counters come back the same way as snapshots. A
core reset clears the counters and leaves this handshake alone. The core's
request is the inverse of the synchronized acknowledge and has no reset, and
the ring holds its acknowledge high while it is in reset, so the held word
changes only while the ring cannot be copying it. Because the transfers repeat,
a ring reset's defaults reach the core within one round whatever came before.
The frame format, the register map and the timing of the crossing are given in
the Borax-TSE interface document.

Floorplan
=========

Outline
-------

Utilization is counted as sign-off counts it, as synthesized standard cells,
taps and macros over the whole core, keep-out included. It starts at 50%.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Area (um2)
     - Basis
   * - Standard cells
     - 9,000
     - estimate, 52,000 cells of the size table at about 0.17 um2
   * - Taps and end caps
     - 400
     - estimate, about 14 cells of 0.029 um2 in each of 977 rows
   * - Ten ``fakeram7_64x256``
     - 15,561
     - the kit's LEF
   * - Eight ``fakeram_256x128``
     - 11,236
     - the kit's LEF
   * - Two ``fakeram7_256x256``
     - 5,586
     - the kit's LEF
   * - Total
     - 41,783
     -

At 50% the core needs 83,566 um2, which is 316.7 x 263.9 um at 1.2:1 with the
long side east-west. The macros stand in north-south columns, because their
pins lie on one vertical edge and a row along the north or south edge leaves no
room for the 20 to 25 um channels that the pins need. A column holds four
macros, 261.6 um tall (46.8 + 84.0 + 84.0 + 46.8), and the columns alone ask
for a core at least 264 um tall, with 1.2 um above and below them. Both
bounds give about the same outline, 316.8 x 264.0 um, at a utilization of
49.96% (estimate). The floorplan script takes the larger of the two bounds from
the synthesized netlist, places the macros by query from the data flow and
reports the utilization. On the netlist of run 08 the macro columns set the
width, and the core is 317.8 x 264.9 um inside a 320.0 x 267.0 um die, at
49.1% utilization.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Region
     - x (um)
     - Contents
   * - Front end
     - 0 to 25
     - ingress and both lanes' logic, ingress pins on the west edge
   * - Binner column
     - 25 to 58.25
     - tables of both lanes, pins west
   * - Engine pair 1
     - 62 to 153.5
     - column of engines 0 (north) and 2 (south), pins east, from 62 to 95.25.
       Channel from 95.25 to 120.25 with the logic of engines 0 to 3 and load
       stages 0 and 1. Column of engines 1 and 3, pins west, from 120.25 to
       153.5
   * - Centre
     - 153.5 to 190
     - code buffer, adder tree, egress, ring node, resets. Egress pins on the
       south edge, clock, reset, ring and scan pins on the north edge
   * - Engine pair 2
     - 190 to 281.5
     - engines 4 to 7 and load stages 2 and 3, arranged as pair 1
   * - East strip
     - 281.5 to 316.8
     - no macros. The keep-out lies at its north end

Each engine's logic lies in the channel beside its two tables, about 60 um of
bus from the code slots. The lane logic lies in the front end beside the
binner column's pins.

Macro placement and orientation
-------------------------------

In the kit's LEF each macro has its pins on the west edge in R0, with the read
data at the south end and the address, write enable and clock at the north end.
Each macro is oriented with its read-data pins toward the middle of its lane or
engine, where the unit's two tables meet. A column with its pins east uses MY
and R180 in place of R0 and MX.

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - Macro, north to south
     - y (um)
     - Pins west
     - Pins east
   * - Lane 0 fine
     - 178.8 to 262.8
     - R0
     -
   * - Lane 0 coarse
     - 132.0 to 178.8
     - MX
     -
   * - Lane 1 coarse
     - 85.2 to 132.0
     - R0
     -
   * - Lane 1 fine
     - 1.2 to 85.2
     - MX
     -
   * - North engine top
     - 216.0 to 262.8
     - R0
     - MY
   * - North engine subtree
     - 132.0 to 216.0
     - MX
     - R180
   * - South engine subtree
     - 48.0 to 132.0
     - R0
     - MY
   * - South engine top
     - 1.2 to 48.0
     - MX
     - R180

The macros block M1 to M4 only. The code path from the lanes, the code bus,
the load bus and the port wires cross them on M5 to M7. The registers that
drive a macro's inputs and take its read data are placed at its pin edge.

Keep-out
--------

The tile's process and thermal monitor takes a 35 x 35 um square in the
northeast corner of the die (x 285.0 to 320.0, y 232.0 to 267.0 in run 08). It is a
placement blockage and a routing blockage on M1 to M5. The grid straps on M6
and M7 may cross it. Because the east strip holds no macros, the keep-out does
not push any macro inward.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Interface
     - Edge
     - Span
   * - Ingress
     - west
     - y 40 to 224
   * - Egress
     - south
     - the centre region, x 153.5 to 190
   * - Clock, resets, ring, scan
     - north
     - the centre region, west of the keep-out

The east edge has no pins. No pin or shape lies above M7.

Power grid
==========

The grid is sized for 170 mW, which is the 150.3 mW that sign-off measured on
run 09 in the sustained workload at SS with about 13% of margin. The macros
take 101.6 mW of that figure. Sign-off takes each macro's internal power from
the kit's memory view (62.6 mW for the 20 macros in the workload) and adds the
estimate of the limits to each instance (2 x 4 mW + 8 x 2 mW + 10 x 1.5 mW =
39 mW), so the macro share is counted twice in effect and the grid carries
both. At the SS supply of 0.63 V, 170 mW is 270 mA a rail, or 3.2 uA/um2 on
average over the core of 84,187 um2. The static drop limit is 3% of 0.63 V,
18.9 mV a rail, measured from the M7 feed points, and the grid aims at 2.5% so
that routing and the ECO leave room.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 26 14 22

   * - Layer
     - Direction
     - Width (um)
     - Pitch for each net (um)
     - Metal share
     - Drop (mV, estimate)
   * - M1, M2
     - rows
     - 0.018
     - 0.54, cell rails
     -
     - 1 to 4, at a macro edge
   * - M5
     - vertical
     - 0.12
     - 2.7
     - 8.9%
     - with M7
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - 10.7%
     - 4.5, 7 at the west edge
   * - M7
     - vertical
     - 4 x 0.544 at 0.744
     - 40, one bundle
     - 10.9%
     - 2.7
   * - Vias V2 to V6
     -
     -
     -
     -
     - 1

VDD and VSS straps alternate on M5 and M6. On M7 each net has a bundle of four
straps at each feed column, because the kit's width table stops an M7 strap at
0.544 um. The VDD bundles are centred at x = 5 + 40k um and the VSS bundles at
x = 25 + 40k um (k = 0 to 7), so both nets have a feed column within 25 um of
the west edge, where the ingress and the lanes draw the densest current. The
feed rows are at y = 13.515 + 40k um (k = 0 to 6) along each bundle, and each
net is fed on a 40 x 40 um grid. The kit has no bump cell for ASAP7. The
chip lands on each strap of the bundle at each feed row, with one landing no
wider than the strap, because the block routes M7 signals in the 0.2 um gaps
between the straps of a bundle. Sign-off takes one source on the centre line
of each strap of the bundle at each feed row (``power.sources``). ``scripts/check_layout.py feedpoints --write`` prints them
from the floorplan, and the same check fails when the sign-off configuration
differs from the grid.

The drops are estimated with a uniform current density of 3.2 uA/um2 and the
kit's layer resistances (0.40 ohm/sq on M7, 0.38 on M6, 0.46 on M5). Between
two feed rows a bundle and the M5 straps beside it carry the current of a
40 x 40 um cell, 5.1 mA, over 4.3 ohm fed from both ends, which drops
5.1 mA x 4.3 ohm / 8 = 2.7 mV. M6 (7.1 ohm/sq as a sheet) carries the current
of 20 um on either side of a column to it, J x L^2 x R / 2 = 4.5 mV, and 7 mV
in the 25 um band west of the first VSS column. The local figure on the rails is
set by the distance to the nearest via stack: in run 09, with M5 every 5.4 um,
two clock buffers at a macro's edge drew 100 uA through 5 um of rail and
dropped 17.7 mV there alone. With M5 every 2.7 um the distance halves.

The grid was chosen on run 09's routed block with its grid rebuilt by the flow's
script and sign-off's ir check at run 09's power (150.3 mW), as follows.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Grid
     - VDD
     - VSS
   * - Run 09: one M7 strap per net every 40 um, M5 5.4 um, M6 0.288 um at 10.8 um
     - 7.92%
     - 5.34%
   * - Bundles of four, M5 5.4 um, M6 0.544 um at 5.4 um, columns at 10 and 30 um
     - 2.82%
     - 2.34%
   * - Bundles of four, M5 2.7 um, M6 0.288 um at 5.4 um, columns at 10 and 30 um
     - 1.71%
     - 2.46%
   * - Bundles of four, M5 2.7 um, M6 0.288 um at 5.4 um, columns at 5 and 25 um (the grid)
     - 1.62%
     - 1.85%

At 170 mW the chosen grid scales to about 1.8% and 2.1%. Wider M6 straps drop
less (1.49% and 1.61% at 0.416 um) but the kit's via rule then gives arrays of
small cuts in place of one V5 bar of the strap's width, which run 09 has not
shown to pass the design rules. The grid takes about a tenth of the metal on
each of M5, M6 and M7, and the long signal routes keep the rest. The global
route of run 10 used 23% of the M5, 21% of the M6 and 7% of the M7 routing
resource left by the grid, without overflow. The drop and the track table of
the routed block are measured by the sign-off run and the own checks of
``make signoff``.

Power in run 09
---------------

Sign-off's power run (run 09, ``func`` at SS with extracted parasitics and the
activity of the ``workload`` test from 2,590.4 ns to 5,414.7 ns) gives the
following figures. The first three columns come from the Liberty models, and
the macros' stated figure is added without a split.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Figure
     - mW
   * - Internal
     - 91.8
   * - Switching
     - 15.7
   * - Leakage
     - 3.9
   * - Stated macro figure, added by sign-off
     - 39.0
   * - Total
     - 150.3
   * - Clock network
     - 17.0
   * - Sequential
     - 20.7
   * - Combinational
     - 11.0
   * - Macros (62.6 from Liberty and 39.0 stated)
     - 101.6

The table below splits the same figure by group of cells. Flop output
inverters are inverters whose input is an ``SDFH`` flop's QN, directly or
through buffers. Repair and placement buffers are the buffers and inverters
that the flow names ``place``, ``hold``, ``rebuffer``, ``wire`` or ``split``.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Group
     - Cells
     - mW
     - Sign-off group
   * - Macros, Liberty power
     - 20
     - 62.65
     - macro
   * - Macros, stated figure
     - 20
     - 39.00
     - macro
   * - Flops (12,691 ``SDFHx1``, 13 others)
     - 12,704
     - 20.65
     - sequential
   * - Clock buffers (858), dummy loads (656), delay buffers (14)
     - 1,528
     - 16.97
     - clock
   * - Clock gates
     - 10
     - 0.05
     - clock
   * - Synthesized logic
     - 35,292
     - 6.00
     - combinational
   * - Repair and placement buffers (8,251 ``place``, 3,763 ``hold``, 121
       ``rebuffer``, 25 ``wire``)
     - 12,160
     - 3.44
     - combinational
   * - Flop output inverters
     - 7,357
     - 1.31
     - combinational
   * - Port, scan hop and other buffers
     - 1,083
     - 0.25
     - combinational
   * - Taps and fill
     - 184,025
     - 0
     -
   * - Total
     -
     - 150.32
     -

The ten clock gates are those of the two lanes and the eight engines, as in
"Clock gating". The adder tree, like the ingress, the code buffer, the load
stages and the egress, runs on the free clock. In the workload a document
arrives every 16 cycles, so every gated unit has work on almost every edge.
The lane gates are open on 99.0% of the cycles and the engine gates on 99.2%.
The 10,416 flops behind the gates take 18.05 mW and their trees 13.38 mW, and
the 2,238 flops on the free ``clk`` take 2.60 mW and their tree 3.59 mW. The
gates save power only while a unit is idle, and the workload figure is that of
an ungated block.

The logic and the clock network take 48.7 mW for 70,154 standard cells, about
0.69 uW a cell against the 0.46 uW estimated before the workload run. The flops
and the clock network (37.7 mW) make up most of it, because every flop is
clocked on every edge. The repair and placement buffers take 3.44 mW and the
flop output inverters 1.31 mW, together 4.75 mW, or 3.2% of the total.

Two shares are not explained by the design:

- The macros' Liberty power (62.6 mW) is counted in addition to their stated
  figure (39 mW). It is the largest share of the total, and it comes from the
  kit's placeholder models, not from the design.
- The load path takes 4.9 mW although loads arrive only between documents.
  ``load_data`` samples ``s_axis_tdata`` on every accepted beat, and the load
  stages and the wrappers' write data registers (``wdata_q``) follow, so these
  3,086 registers toggle on 6.2% of the cycles in the workload. Their
  toggling, in the registers' data power and in 6,728 output inverters and
  fan-out buffers, costs about 1.9 mW (design review R09-6).

The 656 dummy loads that the tree builder adds for balance take 0.99 mW, and
the 3,763 hold buffers 0.33 mW.

Timing budget
=============

At SS, 0.63 V and 100 C the period is 909 ps. Less 27 ps of setup uncertainty
it is 882 ps, and with data paths derated late by 5% a path may take
882 / 1.05 = 840 ps at its nominal delay. LVT is the primary flavour (flops,
clock tree and logic). RVT serves paths with slack, and SLVT serves repair
only, at most 25% of the cells. All delays below are estimates for LVT at SS.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step
     - Select (ps)
     - Coarse index (ps)
     - Code (ps)
   * - Register clock to output
     - 90
     - 90
     - 90
   * - Code bus wire and repeaters, 40 to 70 um to the first select gate
     - 100 to 225
     -
     -
   * - 64-to-1 byte select
     - 210
     -
     -
   * - 8-bit compare, then child choice
     - 190
     -
     -
   * - 15 compares of 16 bits
     -
     - 170
     - 170
   * - 15-input count
     -
     - 200
     - 200
   * - Wire to the next register (about 150 um for the code)
     -
     - 60
     - 150
   * - Scan mux and setup
     - 60
     - 60
     - 60
   * - Total, against 840
     - 650 to 775
     - 580
     - 670

The select path runs from a code slot to a level register of an engine, the
coarse index path from the coarse row register to the fine wrapper's input
register, and the code path from the fine row register to the code buffer's
assembly register. The code bus figure is run 09's: the five worst select
paths, all in engines 1 and 5, ran 40 to 70 um from the slot to the first gate
of its select, 81 to 90 um through one to three repeaters, and took 101 to
224 ps on the bus, 790 to 821 ps in all with the derate from the launching
edge. The select path keeps 65 to 190 ps of margin for the clock skew after the
tree. In run 09 the engines' level registers were clocked 85 to 96 ps before
the code slots on those paths, which gave the slack of -29 to -36 ps. In RVT the same path would take about 878 ps (estimate), and
SLVT cannot repair it because the select points are about 40% of the cells
(8 x 2,600 of 52,000). If placed timing shows the path short of time, the code
slots are copied into each engine column for one more cycle of latency.

Estimates and margins
---------------------

The flow repairs timing on estimated wires, and sign-off times extracted ones.
In run 09 the estimate on the global routes gave +0.056 ps of setup slack and
extraction -36.4 ps. Over the 810 endpoints within 80 ps of failing, the
extracted slack was 1.6 ps better than the estimate on average, but 17 ps worse
on the engines' select endpoints and 67 ps better on the code buffer's. Most of
that spread is the clock: the estimate after the tree, with clock wires on M5,
read the free tree 28 ps late and the gated branches 5 to 25 ps later still,
so it saw the engines' capture later than it was and the lanes' launch
later too. After the tree the flow now times the clock wires on M7, which read
the free tree's extracted latency within 2 ps, and balances the gated branches
to extraction (Clock gating). The data wires keep the kit's layer resistance
and capacitance.

The margins for the rest are taken from the same run. Setup repair after the
tree and after global routing works to 15 ps, which is about the gap left on
the select endpoints once the clock's share is taken out. Hold repair works to
15 ps: the estimate read +10.0 ps at the fast corner and sign-off -13.4 ps,
and the worst of those paths ran from a lane branch 80 ps ahead of the free
tree. Electrical repair keeps 15% of the slew limit and 10% of the capacitance
limit, because run 09 missed the 320 ps slew limit by up to 11% on the nets of
code slot outputs, whose x1 scan flops repair could not size (design review
R09-1). The ECO on the routed block repairs on extracted wires with smaller
margins, given in its stage.

An SRAM read takes 240 ps with the derate and goes straight into a register
beside the pins (about 310 ps with wire and setup). The plan clocks each macro
ahead of the registers that drive its inputs. The lead must be at least 25 ps,
which is the 50 ps input hold with its 10% derate, plus 8 ps of hold
uncertainty, less the fastest clock-to-output of those registers at the fast
corner (about 38 ps with the load of a macro pin, estimate). The paths into the
macro have several hundred picoseconds of setup slack and can give up the lead,
and it saves hold buffers on 4,276 macro inputs.

The tree builder gives the macros a tree of their own and pads it with delay
buffers to the mean register arrival, which clocked each macro about 55 ps
after its input registers (run 08). After the tree is built, the flow takes
those delay buffers out, so that each macro hangs directly on its clock gate.
In run 09 this clocks the macros 25 to 67 ps ahead of the mean arrival of their
wrapper registers at the fast corner, the read paths keep at least 92 ps of
hold slack and the write paths at least 372 ps of setup slack, with estimated
wires.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Port group
     - Outside
     - Left inside (nominal)
   * - ``s_axis_*`` in and out
     - 400 ps
     - 459 ps
   * - ``score_*`` in and out
     - 450 ps
     - 411 ps
   * - ``ring_*``
     - 4.0 ns
     - 5.7 ns
   * - ``scan_*`` (``shift``)
     - 4.0 ns
     - 5.7 ns

The inside share is the period less the outside budget and the setup
uncertainty, divided by 1.05 for OCV. An input path loses a further 40 ps of
setup from it. ``score_ready`` is left about 370 ps to drive one gate and the
load enables of the output register and the queue pop.

Size
====

The estimates come from the widths of the registers and from the select points
(about 2,600 cells each engine). The first synthesis column maps each module
alone to the LVT library at the 909 ps target (run 01 in ``runs/``). The flow's
flat synthesis of the whole block gives 60,670 cells, 55,007 of them without
buffers, because its script maps for delay over three threshold flavours.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Unit
     - Cells (estimate)
     - First synthesis
   * - Ingress, load register and four load stages
     - 5,000
     - 3,459
   * - Binner, two lanes
     - 5,000
     - 6,820
   * - Code buffer and bus repeaters
     - 3,500
     - 2,782
   * - Tree engines, eight
     - 36,000
     - 35,560
   * - Adder tree, egress, ring
     - 2,500
     - 2,308
   * - Synthesized total
     - 52,000
     - 50,929
   * - Clock tree, hold and repair buffers after placement
     - 4,000 to 8,000
     - see the run records

``ENGINES`` is 8. Six or seven engines would miss the interval of 16 cycles and
need 22 or 23 SRAMs, and nine or ten would move the count further from 50,000.

Engine count
============

``ENGINES`` is the top parameter, 6 to 10, planned at 8 and set from the cell
count of the first synthesis. The forest always has 128 trees.

.. list-table::
   :header-rows: 1
   :widths: 10 8 12 10 10 12 18 10 10

   * - ENGINES
     - TPE
     - Interval
     - ACC_W
     - L
     - Latency
     - Subtree rows (macros)
     - Empty slots
     - SRAMs
   * - 6
     - 22
     - 22
     - 21
     - 3
     - 57
     - 512 (2)
     - 4
     - 22
   * - 7
     - 19
     - 19
     - 21
     - 3
     - 54
     - 512 (2)
     - 5
     - 25
   * - 8
     - 16
     - 16
     - 20
     - 3
     - 51
     - 256 (1)
     - 0
     - 20
   * - 9
     - 15
     - 16
     - 20
     - 4
     - 51
     - 256 (1)
     - 7
     - 22
   * - 10
     - 13
     - 16
     - 20
     - 4
     - 49
     - 256 (1)
     - 2
     - 24

The interval is max(16, TPE), the latency 32 + TPE + L for back-to-back beats,
and the empty slots ENGINES x TPE - 128. The subtree table has 256 rows when
TPE x 16 <= 256 and 512 rows otherwise. The latency bound of 56 applies at
eight engines. The floorplan above is drawn for eight. At other counts the
floorplan script derives the outline from the columns it places, and below
eight a column holds one engine (46.8 + 84.0 + 84.0 um of macros), since each
subtree table is two macros.

Load path hold (release 1.1)
============================

In release 1.0 the load path follows every accepted beat, although the tables
are written only between documents. ``load_data`` samples ``s_axis_tdata`` on
every beat that may be taken, and the column load stages and the wrappers'
write data registers copy it on every edge. Every register beyond
``load_data``, ``load_table`` and ``load_row`` now moves only on a load beat.
Release 1.1 made this change as a functional ECO on release 1.0's routed block
(``eco/load_hold.patch``, built at commit ``b8082a6``). The change is part of
``rtl/``, and releases 1.1.2 and 1.1.3 are built with it from the start of the flow.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Registers
     - RTL bits
     - Netlist registers
     - Takes its input when
   * - ``u_ingress.load_data``, ``load_table``, ``load_row``
     - 270
     - 269
     - any beat may be taken (``s_axis_tready``), as in release 1.0
   * - ``gen_column[c].u_load_stage.out_data``, ``out_table``, ``out_row``
     - 1,080
     - 269
     - ``in_valid`` (``u_ingress.load_valid``) is high
   * - ``u_laneN.u_coarse.wdata_q``, ``u_laneN.u_fine.wdata_q``
     - 1,024
     - 512
     - ``wdata_en`` (``u_ingress.load_valid``) is high
   * - ``gen_engine[e].u_engine.u_top.wdata_q``, ``u_subtree.wdata_q``
     - 3,072
     - 2,048
     - ``wdata_en`` (the column's ``out_valid``) is high

Synthesis merges registers that take the same input on the same clock: the
four column stages into one, and in each lane and engine the two wrappers'
common bits. The netlist column therefore counts the registers that hold,
2,829 in all. Each enable comes straight from a register (``load_valid`` or
the column's ``out_valid``), so the ingress input path keeps its budget and
the enables add no logic ahead of the registers beyond one selection.

No output changes. A wrapper's write data reach the macro only on an edge on
which its registered write enable is high, and that enable is set by the same
load beat (``load_valid`` for a lane, the column's ``out_valid`` for an
engine) that now loads the write data register. The column stage's
``out_table`` and ``out_row`` are read only while its ``out_valid`` is high,
which is the edge after they were loaded. Between loads the held registers
keep the last load, where release 1.0 held the last document beat. Their
values then reach only a macro's ``wd_in`` while ``we_in`` is low, and the
address selection of an engine's top table, which takes ``load_row`` only on
a hit.

The engines' wrappers take the enable too, although their input already
holds. Each engine's wrappers run behind its clock gate, which opens for the
engine's own loads and walks, so without the enable the first walk after a
batch of loads to other engines would copy the column word on an edge with no
load beat.

Power saving
------------

The saving is derived from release 1.0's sign-off power inputs (run 15,
``func`` at SS, the ``workload`` activity; run 19 read the same inputs from
run 18's power-only sign-off of the rebuilt block) by quieting the registers that now hold:
their D and QN pins, every inverter and buffer behind QN and the pins that
these drive, with every other pin keeping its simulated activity. Their 2,829
registers toggle on 6.2% of the cycles in the workload.

A quiet pin does not only stop toggling: it stays at one level, and the
kit's Liberty prices a register's clock pin by the state of its D, SI and QN
pins. A held register's D equals its Q, and it keeps the value of the last
load, which depends on the model. Each quiet pin is therefore set to the level
that its register's held value gives it (D at Q, QN at its complement, each
inverter flipping), and the power after the ECO is bounded by taking, for the
instances of each register, the larger power of its two held values, and for
an instance with pins of 2 to 8 held registers (2,580 instances), the
largest power over every combination of their values. The 20 macros, whose
write data come from up to 256 held registers, take the same power in every
combination, since their Liberty has no state on those pins; the script
checks this and fails otherwise. ``scripts/eco1_saving.tcl`` gives (run 19):

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Figure
     - mW
   * - Power of release 1.0 in the workload, Liberty part
     - 112.093
   * - The same with the held registers and their output inverters and
       buffers quiet (24,344 pins on 9,051 instances), every held register at
       0
     - 110.867
   * - The same, every held register at 1
     - 110.951
   * - Bound: the larger power over the held values, by register and by
       shared instance
     - 110.970
   * - Gross saving
     - 1.123
   * - Bound on the hold cells' own cost: the largest input energy of
       ``AO22x1_ASAP7_75t_R`` and its input capacitance at 0.63 V on every
       toggle of an old D net that still toggles, and the largest leakage
     - 0.013
   * - Derived saving
     - 1.110

The stated macro figure (39 mW) is the same in both releases, so release 1.1
must give at most 151.093 - 1.110 = 149.983 mW at SS in the workload. The
figure is a goal of its sign-off, and the saving lies above the floor of
1.0 mW that the release plan sets.

The first derivation (1.539 mW, goal 149.554 mW) set the quiet pins' toggle
rates to zero but kept release 1.0's state probabilities, under which a held
register's D and QN are independent, so that D differs from Q in about half of the
states by which the Liberty weighs the clock pin's energy. A held register's D
always equals its Q. That derivation priced the held registers' own power
0.24 mW below release 1.0, where run 18's sign-off measured it 0.09 mW above.
Run 18 failed the first goal by 0.39 mW, and the comparison in run 19's record
found the cause; the derivation was corrected as above after that run, and
the goal follows the corrected derivation. The goal will not be moved again.

The corrected figure is an estimate, not a strict bound, in two respects.
It charges the hold cells 0.013 mW, while sign-off gives every cell that ECO 1
adds (hold cells, their inverters, the enable trees and the repair buffers)
0.024 mW. It also keeps the gates behind the quiet pins at release 1.0's
activity, so a gate whose other inputs now see fewer glitches is priced as
before.

Power floor
-----------

Release 1.1 must take at least 1.0 mW less than release 1.0 at SS in the
workload, that is at most 151.093 - 1.0 = 150.093 mW. This floor was set with
the release plan, before the ECO and before either derivation, and it does not
depend on them. The sign-off goal of 149.983 mW is tighter, so a sign-off that
meets the goal meets the floor. Release 1.1 takes 149.949 mW (run 19), 1.144 mW
below release 1.0.

Release 1.2 recovery
====================

Release 1.2 implements the function of release 1.1 again from the start of the
flow, as its own flow variant and sign-off level, ``borax_tse_r12``, built at
commit ``b8082a6``. It does not carry the reset and crossing mends of release
1.1.2. Its RTL is release 1.1's, that is ``rtl/`` of that commit with
``eco/load_hold.patch`` applied, with one change in the ingress,
``eco/tready_copy.patch``, which gives the clock-gate
enables a copy of ``s_axis_tready`` without an asynchronous clear (see "Reset
and loads" below). It drops into the chip in place of release 1.0. The outline,
the pins (names, layers, shapes and places), the keep-out, the macro placement,
the feed points and the power grid stay exactly as they are in release 1.0, and
its limits are release 1.0's. What changes is how the netlist is made and
built: register-level clock gates, fewer flop output inverters, fewer repair
and hold buffers, and spare cells.

.. list-table::
   :header-rows: 1
   :widths: 40 20 16 24

   * - Figure
     - Release 1.1 (run 19)
     - Goal
     - Plan (estimate)
   * - Power at SS in the ``workload`` run
     - 149.949 mW
     - 145.0 mW
     - 140.2 mW
   * - Placed cells, sign-off's count, spare cells aside
     - 75,423
     - 68,000
     - 60,570
   * - Spare cells
     - 0
     - about 1%
     - 650

The power goal is release 1.1's figure less the 4.9 mW that the load path took
in run 09. Both goals are bars that the plan must meet, and neither is eased
after a run. The figures of the plan come from release 1.1's sign-off inputs
and are estimates until a release 1.2 run measures them.

Inputs of the derivation
------------------------

Every figure below is taken from the following inputs, all of run 19 unless
noted.

- Sign-off's power table by instance (``power/instances.tsv`` of the
  ``borax_tse_eco1`` sign-off), joined with the routed netlist of release 1.1
  (``eco1/6_final.v``) and grouped by ``scripts/power_groups.py``.
- The ``workload`` run on the patched RTL, from 2,590.4 ns to 5,414.7 ns
  (3,107 edges of ``clk``), which is the window of sign-off's power run.
  ``scripts/enable_duty.sh`` counts the edges on which each enable is high.
  It fails when the window it counted differs from the one that the bench
  reports, or holds no edge.
- A synthesis of the patched RTL with Yosys (``read_slang``, then
  ``synth -flatten -noabc``), which gives 4,608 ``$_DFFE_PP_`` registers, the
  same as the flow's synthesis of release 1.1, and ``clockgate`` on it.
- Sign-off's extracted database (``layout/final.odb`` with the SS and FF
  SPEF), timed again with OpenSTA under sign-off's constraints, for the setup
  of the ingress paths and the gate enables at SS and the hold of the gated
  registers at FF.
- The placement of the routed block (``eco1/6_final.def``), for the distance
  from each spare group to the registers on ``clk``.
- The kit's Liberty at SS for ``ICGx1_ASAP7_75t_L``, ``ICGx1_ASAP7_75t_R``,
  ``SDFHx1`` and the spare cells, and at FF for the hold cells.
- The hold repair log of release 1.0's tree stage (``4_1_cts.log``) and
  sign-off's FF timing table of run 19 (``timing/func/FF/sta.tsv``).
- The macro placement that ``flow/floorplan.py`` writes for release 1.0.

Register clock gates
--------------------

In release 1.1 every register is clocked on every edge of its branch, and a
register that loads under a condition holds its value through a multiplexer
in front of D (a hold cell of ECO 1 on the load path, a synthesized AO21 or
AOI21 elsewhere). Release 1.2 gives each such group of registers a clock gate
of its own, so that the group is clocked only on the edges on which it loads.
Synthesis inserts the gates with Yosys ``clockgate``, using
``ICGx1_ASAP7_75t_L`` (pins ENA, CLK and GCLK), the cell of the unit gates,
and connects each gate's SE to ``scan_en``. The gates replace ECO 1's hold
cells and, outside the egress, synthesis's enable multiplexers. A gate whose
registers sit behind a lane or engine gate is clocked by that gate's output,
so it is nested below it.

.. list-table::
   :header-rows: 1
   :widths: 34 10 26 8 10 12

   * - Registers
     - Count
     - Load when
     - Gates
     - Clock
     - Duty in the workload
   * - Ingress load register (``load_data``, ``load_table``, ``load_row``)
     - 269
     - ``tready_copy``
     - 1
     - ``clk``
     - 13.49%
   * - Beat 0 register (``beat0_data``, ``beat0_tag``)
     - 288
     - beat 0 may be taken (with ``tready_copy``)
     - 1
     - ``clk``
     - 7.34%
   * - Column load stage (``out_data``, ``out_table``, ``out_row``)
     - 269
     - ``load_valid``
     - 1
     - ``clk``
     - 0
   * - Lane write data (``wdata_q``)
     - 512
     - ``load_valid``
     - 2
     - lane gate
     - 0
   * - Engine write data (``wdata_q``)
     - 2,048
     - the column's ``out_valid``
     - 8
     - engine gate
     - 0
   * - Code slots
     - 512
     - slot load to that slot
     - 2
     - ``clk``
     - 3.09% each
   * - Assembly registers, 16 bits an entry
     - 240
     - ``assemble`` at that index
     - 15
     - ``clk``
     - 6.18% each
   * - Engine sums (``sum``)
     - 160
     - last leaf added
     - 8
     - engine gate
     - 6.18%
   * - Top entry of the feature queue
     - 32
     - ``lane_arm`` (with ``tready_copy``)
     - 2
     - lane gate
     - 6.15%
   * - Status snapshot (``status_hold``)
     - 16
     - handshake idle
     - 1
     - ``clk``
     - 1.51%
   * - Total
     - 4,346
     -
     - 41
     -
     -

The counts are those of the synthesized netlist, in which synthesis has merged
the four column stages into one and, in each lane and engine, the common bits
of the two wrappers' write data registers. The lane and engine gates are open
on 98.97% and 99.23% of the edges in the workload, so the nested gates stop
their registers on almost every edge.

The egress keeps the multiplexers of the tag queue (128 registers, loaded on
``doc_admit``), the score queue (69, on ``push_score``) and the output register
(55, on ``pop``), which are left out of the selection that ``clockgate`` works
on. Their enables are decoded in the same cycle from ports (``s_axis_tvalid``,
``s_axis_tlast``, ``s_axis_tdest`` and ``score_ready``) and from
``s_axis_tready`` or ``score_valid``, which have asynchronous clears. Behind a
gate, entry 0 of the tag queue would keep about 45 ps of setup at SS and entry
0 of the score queue about -55 ps (run 19, with the gate of "Enable timing"),
against 43.0 ps and 34.8 ps with their multiplexers. The output register would
keep about 100 ps, but ``pop`` follows ``score_valid``. The three give up about
0.48 mW of saving.

Smallest group
~~~~~~~~~~~~~~

A gate pays for itself when the clock power that it saves exceeds its own. A
held ``SDFHx1`` takes 1.16 uW on its clock pin at full rate (median of the
engines' held write data registers in run 19), and its share of the leaf
buffers is 0.91 uW (11.555 mW of ``clkbuf_leaf`` over 12,704 registers). The
gate's latch takes about 0.5 uW while closed and 1.2 uW while open (Liberty,
and the ten unit gates of run 19), and its 2.14 fF clock pin on the tree above
costs 0.93 uW. For a group of N registers with enable duty d, the gate pays
when N(1 - d)(1.16 + 0.91) > 0.5(1 - d) + 1.2d + 0.93, which holds for one
register at every duty of the table and for two at a duty of 0.5.

At SS ``ICGx1_ASAP7_75t_L`` drives 2.9 fF with a 38 ps rise and 5.8 fF with
71 ps, so it cannot drive a leaf of registers (0.45 fF a clock pin and the
wire) and stands one level above the leaves, in place of a tree buffer. The
leaf buffer below a gate serves that gate's registers alone and switches only
while the gate is open. A leaf buffer takes 15.87 uW at full rate (the mean of
run 19's 728), and the saving counts 0.91 uW a register for it. A group of 16
registers, two short of the tree builder's leaf of 18 sinks, therefore costs
(15.87 - 16 x 0.91)d = 1.31d uW more than counted, 0.08 uW at the largest duty
of the small groups (6.18%). The size of a leaf sets no bar.

Synthesis uses ``clockgate -min_net_size 16``, the smallest group of the
table. Outside the 41 groups and the egress, every enable of the patched
RTL loads a single register (the eight ``walk_parity``, ``cfg_hold``,
``cfg_enable`` and ``score_valid``), and ``clockgate`` leaves alone the 62
registers with a synchronous reset (drop counters, queue pointers and the ring
decode, at most eight to an enable). Any bar from 2 to 16 therefore gives the
same 41 gates, and these 73 registers keep their enable multiplexers. The 18
gates of exactly 16 registers (15 assembly entries, the two feature queue top
entries and the status snapshot) save 0.53 mW of the total below.

Enable timing
~~~~~~~~~~~~~

A gate is clocked ahead of its registers by its own delay and that of the
leaf buffer below it. At SS ``ICGx1_ASAP7_75t_L`` takes about 46 ps into
5.8 fF and a leaf ``BUFx24`` 35 to 40 ps, about 85 ps in all, and its ENA
setup is 45 to 60 ps, against 18 to 44 ps for the D pin of an ``SDFHx1``. An
enable is therefore due about 100 ps before the D pin whose multiplexer it
replaces. With ``ICGx1_ASAP7_75t_R`` it would be due about 135 ps before
(60 ps of gate delay and 60 to 80 ps of setup). The LVT gate is used because
LVT is the flavour of the clock tree and it gives every enable about 30 ps
more. It leaks 26 nW more than the RVT gate (30.5 nW against 4.5 nW, Liberty
at SS), 1.1 uW for the 41 gates.

Every enable of the 41 gates comes from registers through a short decode. An
enable decoded from a port in the same cycle does not fit. The score queue's
entry 0 takes ``push_score`` from ``score_ready`` at 1,255.2 ps at SS in run
19 and would need it by about 1,362.4 - 85 - 27 - 50 = 1,200 ps.

Clock tree, ports and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder treats each new gate as a tree cell of the branch it sits in
and builds the subtree below its output. The gate balance works on the ten
unit gates as before, and the nested gates lie inside their branches. Three
groups are port registers: the ingress load register, the beat 0 register and
the top entry of lane 1's feature queue. Their gate adds its delay to their
leaves, so the port balance places their balance buffer on the gate's clock
input rather than at the registers. Their arrival,
the gate included, must stay within 45.45 ps of the mean arrival at every
corner, as for every other port register.

Each gate's SE is driven by ``scan_en``, as the unit gates' are, so every gated
register is clocked in shift and shifts through its chain. In capture the
gates follow their functional enables.

Reset and loads
~~~~~~~~~~~~~~~

None of the 4,346 gated registers has a reset, and none is read without a valid
flag that the reset clears. Every enable comes from registers without an
asynchronous clear, as "Clocks, resets and modes" requires, which is one reason
why the egress keeps its multiplexers. In release 1.1 three groups load on
``s_axis_tready``, which is cleared asynchronously: the ingress load register,
the beat 0 register and the feature queue top entries (through ``lane_arm``),
589 registers in all. Release 1.2 adds ``tready_copy`` to the ingress, a
register that takes ``tready_next`` as ``s_axis_tready`` does and is cleared by
``srst`` alone, and these three enables take it in place of ``s_axis_tready``.
The two registers differ only from the fall of ``rst_n`` until ``srst`` clears
them, at most two edges. On those edges ``s_axis_tready`` is low and the
ingress takes no beat, so the three groups load as they would in release 1.1
with ``s_axis_tvalid`` low. The ``core_reset`` run covers this window on the
RTL and on the netlist.

The new gates close after the first edge of ``srst`` and stay closed until
traffic resumes, even though the unit gates above them are forced open from
the reset's second cycle. Apart from the three groups on those first edges, a
gated register keeps its value through a core reset, as it does in release
1.1, where its enable is low during the reset. The status snapshot is the one
exception: its enable follows the ring handshake, and it takes the cleared
drop counters as the RTL does.

A load beat waits in the ingress load register, whose gate is closed while
``tready_copy`` is low, until the latest document has made its last table
read. On the edge that puts it on the load bus the column stage's gate and the
lanes' write data gates open once, and on the next edge the engines' write
data gates open. An engine that is still walking the tail of a document then
has its unit gate open and takes the column word into its write data register,
as the RTL does, while its macro's write enable stays low, so nothing is
written.

Saving
~~~~~~

The register share of each group is the internal power of its registers in
run 19 (``instances.tsv``), scaled by (c0 - c1)/c0, where c0 is the fraction
of edges that clock the group in release 1.1 (1 on ``clk``, the unit gate's
duty behind a unit gate) and c1 the duty of its enable. Their leakage and the
switching of their outputs stay. The leaf share is N(c0 - c1) x 0.91 uW. The
saving is the sum of both, less the gates' own power, plus the power of the
multiplexers that go in run 19.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Group
     - Registers (mW)
     - Leaves (mW)
     - Gates (mW)
     - Multiplexers (mW)
     - Saving (mW)
   * - Ingress load register
     - 0.259
     - 0.212
     - 0.002
     - 0.006
     - 0.475
   * - Beat 0 register
     - 0.286
     - 0.243
     - 0.001
     - 0.002
     - 0.529
   * - Column load stage
     - 0.309
     - 0.245
     - 0.001
     - 0
     - 0.552
   * - Lane write data
     - 0.580
     - 0.461
     - 0.003
     - 0.001
     - 1.039
   * - Engine write data
     - 2.327
     - 1.849
     - 0.011
     - 0.003
     - 4.168
   * - Code slots
     - 0.526
     - 0.452
     - 0.003
     - 0.005
     - 0.979
   * - Assembly registers
     - 0.241
     - 0.205
     - 0.022
     - 0.012
     - 0.436
   * - Engine sums, feature queue, status snapshot
     - 0.213
     - 0.176
     - 0.016
     - 0.005
     - 0.379
   * - Total
     - 4.741
     - 3.843
     - 0.060
     - 0.034
     - 8.558

The register share is the surer part. The leaf share assumes that each gate's
leaves carry its own registers only, which the tree builder gives when it
builds the subtree below the gate. Without it the saving is 4.72 mW.
``tready_copy`` costs 0.002 mW (its clock pin and leaf share). In cells the
gates remove ECO 1's 3,430 cells (2,829 hold cells, 109 inverters, 410 enable
tree buffers and 82 repeaters) and 1,313 synthesized multiplexers, and add 41
gates, one buffer below each as an allowance, and ``tready_copy``.

Without its multiplexer a gated register's D path is shorter, and the gate in
place of a tree buffer clocks it about 10 ps later at FF. In run 19, 425 of the
1,779 synthesized enable registers kept less than 30 ps of hold slack at FF
with the multiplexer still in the path (``u_code_buffer.slot[0][255]`` kept
5.0 ps with a 16.1 ps ``AOI21x1`` in it). Outside the egress (tag queue 118,
score queue 68 and ``score_data`` 27) these are 212 registers: code slots 144,
``status_hold`` 16 and 52 others. Each is counted with one hold cell, at the
mean power of run 19's functional hold buffers (0.166 mW over 1,066), 212
cells and 0.03 mW in all.

Flop output inverters
---------------------

The kit's ``SDFHx1`` has only QN, so synthesis adds an inverter where the
logic needs Q (7,344 cells, 0.948 mW in run 19). Release 1.2 stores the
complement in a register where that removes its inverter: the register's D
takes the inverted input and its QN then gives Q, with a reset value inverted
with it. Synthesis does this before flop mapping by rewriting the register as
an inverter pair around a register of the complement, which ABC then folds into
the logic on either side.

The synthesis proves the rewrite on the whole netlist and stops when the proof
fails. It keeps the netlist from before the rewrite and runs ``equiv_make``,
``equiv_simple`` and ``equiv_induct`` against it, then ``equiv_status
-assert``. A flipped register keeps its instance name, and the name of its
true value moves to the inverter at its output, so the proof pairs every
register's true value across the rewrite. The self-test of this step, in
``make selftest``, rewrites the ingress alone with one register with a
synchronous reset (``u_ingress.drain_count[0]``) flipped and its reset value
left uninverted, and the proof must fail on that register. Sign-off's
``equiv`` compares the final netlist with the synthesized one, which already
holds the rewrite and the gates, so it covers the later stages only.

On a chain of registers the polarity alternates, so each register that takes
another's output directly stores the complement of the one before. On the load
path after gating, the ingress load register stores its input as it is, the
column stage and the lanes' write data registers store the complement, and one
inverter for each of the 256 bits between the column stage and the engines'
write data registers lets those registers store the complement too, so that
every macro's ``wd_in`` is driven straight from a QN.

.. list-table::
   :header-rows: 1
   :widths: 42 12 12 34

   * - Inverters in run 19, by the register behind them
     - Cells
     - mW
     - Release 1.2
   * - Load path registers
     - 3,039
     - 0.015
     - 256 left, as above
   * - Registers whose QN feeds only other registers' D
       (``top_nodes`` to ``level1_lower``, ``subtree_leaves`` to
       ``level5_leaves``, tree numbers, slot flags, lane feature pipeline)
     - 1,756
     - 0.192
     - removed, a quarter counted back where a flipped register's own QN
       feeds logic that needs the other polarity
   * - Macro address and write enable registers whose D is a gate
     - 104
     - 0.049
     - removed, D takes the gate's complement
   * - Other registers whose D is a single-fanout gate with a complement
       (AND and NAND, AO and AOI, XOR and XNOR and so on)
     - 556
     - 0.099
     - removed, as above
   * - Registers whose QN also feeds logic directly, or whose D comes from a
       macro or a port
     - 1,521
     - 0.488
     - kept
   * - Inverters behind buffers
     - 368
     - 0.105
     - kept

The plan removes 4,760 inverters and 0.31 mW, and 2,584 remain.

Repair, hold and dummy-load buffers
-----------------------------------

Each group of buffers was traced to its cause in run 19, and each fix works on
that cause. No limit, uncertainty or derate changes.

.. list-table::
   :header-rows: 1
   :widths: 20 9 8 35 28

   * - Buffers (run 19)
     - Cells
     - mW
     - Cause
     - Fix in release 1.2
   * - Hold, ingress ports to their registers
     - 2,103
     - 0.111
     - The ports' minimum input delay is 0 at the mean arrival, so each path
       needs about 50 ps at FF, and about 65 ps once the gated registers lose
       their multiplexers. Repair added it at each of the three registers that
       a data bit feeds, with ``BUFx2``, because the kit's hold cells
       (``HB1xp67`` to ``HB4xp67``) fall under the ``*xp*`` pattern of the
       cells kept out.
     - Two ``HB4xp67`` (about 40 ps each at FF) for each bit of
       ``s_axis_tdata`` at its input buffer, ahead of the split: 512 cells.
       ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tdest`` and
       ``s_axis_tuser`` keep repair at each endpoint (87 cells in run 19):
       599 cells
   * - Hold, SRAM read data to registers
     - 1,607
     - 0.597
     - Repair after the tree read these paths up to 45.7 ps short with its
       15 ps margin (``top_nodes``, release 1.0's tree stage), where sign-off
       finds at least 77.5 ps of slack with the buffers in, so the estimate
       misjudges them by more than 100 ps.
     - Hold repair before routing leaves the macro read paths out (a false
       path for hold in the flow's own session, for this reason, never in
       sign-off's constraints), and the post-route ECO repairs them on
       extracted wires at both corners: none expected
   * - Hold, scan QN to SI and ``scan_in``
     - 1,213
     - 0.213
     - Needed: the least slack is 5.0 ps.
     - The hold cells in place of pairs of ``BUFx2``: about 900 cells
   * - Hold, functional paths
     - 1,066
     - 0.166
     - Needed, mostly register to register within a branch.
     - The hold cells: about 750 cells
   * - Placement, code slots
     - 3,029
     - 0.304
     - Each slot bit drives 48 select points over up to 200 um from an
       ``SDFHx1``, which placement repair may not size, because sizing a scan
       flop before the scan enable's tree existed stalled global placement.
     - The scan stitch builds the scan enable's buffer tree, and placement
       repair may size ``SDFH`` flops from then on: about 2,000 cells
   * - Placement, write data registers
     - 1,541
     - 0.034
     - A merged register drives the ``wd_in`` pins (5 fF each) of both of its
       unit's macros, up to 100 um apart, through an x1 inverter.
     - The inverter goes and the register may be sized: about 770 cells
   * - Placement, column stage, ``scan_en`` and logic
     - 3,610
     - 1.965
     - One register drives the engines of all four columns over 220 um,
       ``scan_en`` has 12,701 loads, and the rest is timing repair.
     - Kept
   * - Dummy loads
     - 107
     - 0.251
     - The tree builder adds them to even out leaf loads. The gate and port
       balance steps set the arrivals that sign-off checks.
     - Tree built with ``-dont_use_dummy_load``: none
   * - Delay buffers in the free trunk
     - 14
     - 0.208
     - The free registers, which carry the port registers, are padded to the
       gated branches' latency.
     - Kept

The shared delay goes on ``s_axis_tdata`` alone because the control inputs
have no setup slack to give. Two ``HB4xp67`` add about 220 ps at SS. In run 19
``s_axis_tvalid`` to ``u_egress.tag_queue[0][24]`` kept 50.0 ps with no hold
buffer, ``s_axis_tdest`` to ``u_egress.held_count[1]`` 35.7 ps with 32.5 ps
of ``BUFx2``, and ``s_axis_tuser[6]`` to ``u_ingress.load_drop_event``
28.6 ps with 62.1 ps, so the shared delay would leave them 129 to 170 ps
short. Some tag bits of ``s_axis_tuser`` would also go up to 11 ps short. The
data paths kept at least 10.0 ps (``beat0_data[29]``, ``load_data[14]``) with
287 to 318 ps of ``BUFx2`` in them, and keep at least 45.6 ps (lane 1's
feature queue) after the swap.

The flow keeps ``*xp*_ASAP7*`` out at every stage, which also keeps out the
kit's hold cells. From the tree stage on, release 1.2 replaces that pattern by
the kit's ``*xp*`` cells listed by name, less ``HB1xp67`` to ``HB4xp67``,
with the reason beside the setting, and inserts the ingress delay by name
after the tree, ahead of hold repair. Synthesis and placement keep the whole
pattern. The change admits four cells and eases no limit, uncertainty or
derate. Their pin access is checked by the detailed route and by sign-off's
DRC on the first routed run.

The buffer fixes remove about 5,650 cells and 1.13 mW (hold 3,740 cells and
0.78 mW, placement 1,800 cells and 0.10 mW, dummy loads 107 cells and
0.25 mW). The power of the hold cells that stay is each row's power in run 19
scaled by its cell count. The hold figures after the fix are estimates from
the cells' delays. The SRAM read paths keep at least 46.6 ps at FF without
their buffers on run 19's figures.

Spare cells
-----------

The standard-cell area of the floorplan is 50,654 um2 (the core of 84,187 um2
less the 20 macros and the keep-out). On a 40 um grid from the core's
southwest corner, which is the feed pitch of the grid, 50 squares hold at least
400 um2 of standard-cell area. Each of them gets one group, placed at the free
rows nearest the middle of its standard-cell area. Then 99.0% of the
standard-cell area lies within 40 um (Manhattan) of a group, and all of it
within 67 um. The farthest point, (61.1, 1.1) um at the south end of the gap
between the binner column and engine pair 1, is 66.5 um from a group. That
length of M2 is about 12.3 fF, which the weakest outputs of a group
(``SDFHx1`` QN, ``NAND2x1``, ``AO22x1`` and ``NOR2x1``) drive with 177 to
186 ps of slew at SS against the limit of 320 ps, so a spare reaches any cell
without a repeater.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Cell
     - In a group
     - Use
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - inversion, polarity fixes
   * - ``BUFx2_ASAP7_75t_R``
     - 2
     - repeaters, hold
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
     - gating and decode changes
   * - ``AO22x1_ASAP7_75t_R``, ``OA22x2_ASAP7_75t_R``
     - 1 each
     - a two-way select
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - a register on the clock branch around the group
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - ties every data input of the group

A group has 13 cells, is 6.16 um wide (1.66 um2) and leaks about 18 nW, so the
50 groups take 650 cells and 83 um2, about 1% of the cells. The flow places
them after global placement and the scan stitch, under names that begin with
``spare_``. The logic cells are ``dont_touch``, so that repair and buffer
removal leave them. The flops are not, because a ``dont_touch`` flop stops the
tree builder. Their D, SI and SE are tied low, and before the tree each flop's
clock pin joins the clock net of the nearest register that is on ``clk`` or
directly behind a lane or engine gate, so that the tree builder adds the pair
to a leaf of the branch around it. In run 19, 33 of the 50 groups had no
register on the free ``clk`` within 17.5 um, half a leaf's span, and the
farthest had none within 129 um, so on ``clk`` alone each of them would need a
leaf and trunk wire of its own. A spare flop is a clock sink with a constant D
and lies on no timing path, so ``check_setup`` stays clean, where a flop with
its clock tied low is reported as an unclocked register. The 100 flops take
about 0.21 mW (1.16 uW on the clock pin of a held register and 0.91 uW of leaf
share each) and about six leaf buffers (18 sinks to a leaf). No step of the
flow removes a register.

The spare flops are not stitched into the chains, so that an ECO can take one
without cutting a chain and changing the patterns. The chain check of
``scripts/check_layout.py`` passes an ``SDFH`` outside every chain only when
its name begins with ``spare_`` and its D, SI and SE are tied low, and fails
on any other. Its self-test gains a spare flop whose SI is connected, which
must fail. The cell goal applies to sign-off's count less the cells whose names
begin with ``spare_``.

Totals
------

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 24

   * - Step
     - Cells
     - Power (mW)
     - After
   * - Release 1.1 (run 19)
     - 75,423
     - 149.949
     -
   * - Register clock gates and ``tready_copy``
     - -4,660
     - -8.56
     - 70,763 cells
   * - Hold cells for gated registers
     - +212
     - +0.03
     - 70,975 cells
   * - Flop output inverters
     - -4,760
     - -0.31
     - 66,215 cells
   * - Repair, hold and dummy-load buffers
     - -5,647
     - -1.13
     - 60,568 cells
   * - Buffers below the new gates, as an allowance
     - included above
     - +0.02
     -
   * - Spare flops on the clock tree, with their leaf buffers
     - +6
     - +0.21
     - 60,574 cells
   * - Release 1.2, spare cells aside
     - 60,574
     - 140.21
     -
   * - Spare cells
     - +650
     - +0.001
     - 61,224 cells in all

The plan meets the power goal by 4.8 mW and the cell goal by 7,426 cells. With
only the register share of the clock gates the power is 144.1 mW, 0.9 mW
inside the goal.

Hazards
-------

- A gate's enable is due about 100 ps before the D pin that it replaces
  (Enable timing). The gating checks on every ``ICG*/ENA`` at SS are reported
  from the first placed run.
- The shared ingress delay leaves the ``s_axis_tdata`` paths at least 45.6 ps
  of setup at SS in the estimate. Setup from each ``s_axis_*`` port is
  reported after the tree in the first placed run, and hold at FF on every
  gated D pin.
- The 41 new tree cells and the tree without dummy loads change the skew
  inside each branch. The three gated port groups must stay within 45.45 ps of
  the mean arrival, and the tree builder's latency balance may add delay
  buffers for the nested gates.
- Sign-off proves clock gates as enables in its ``rtl`` check, and the
  synthesis proves the complemented registers. The ``rtl`` check pairs a
  register only with an RTL register of its name or of equal function, so it
  fails on every complemented register and on what it feeds (runs 24 and 25).
  Those items stay open under ``tool:`` rows of ``signoff/pending``. The own
  check ``complement-rtl`` runs the same check on a copy of the routed block
  with an inverter at D and at QN of each complemented register, which holds
  the RTL value again, and that copy must prove equal to the RTL.
- Storing the complement does not change the shift path (SI to QN), but it
  inverts what those registers capture, which the scan patterns must follow.
  The scan shift simulation runs through every chain with the gates held open
  by ``scan_en``.
- The spare cells drive nothing and their data inputs are tied, which
  sign-off's logic check may list. Any such item is allowed by name with its
  reason.

Verification
============

The reference model and the self-checking testbench are written from this
document and the Borax-TSE interface document. The bench compares each score
and each ring read with the model. Its runs are selected with
``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Contents
   * - ``workload``
     - loads a model, then sends back-to-back documents with no loads and
       ``score_ready`` high. It measures the rate and latency and gives the
       activity for power
   * - ``ready``
     - ``score_ready`` always high, toggling every cycle, random, and held low
       for 100 cycles. Each score is taken exactly once and in order
   * - ``loads``
     - loads the whole model while idle, scores a document after a long idle
       gap and right after a load to each of the 20 tables, updates a table
       straight after a document (which keeps the old contents), loads one row
       twice, and alternates documents and loads
   * - ``malformed``
     - one-beat, three-beat and interrupted documents, a four-beat packet with
       ``tlast`` only on its last beat, and loads to missing tables and rows.
       Every good document around them is scored and the drop counters match
   * - ``gaps``
     - random idle cycles between beats and between documents, with
       ``score_ready`` random (run twice, with two seeds)
   * - ``random``
     - documents, loads, malformed packets and out-of-range loads mixed at
       random, with random gaps and ``score_ready``
   * - ``extremes``
     - all leaves 32767 (score 4,194,176) and all -32768 (score -4,194,304),
       extreme boundaries and thresholds
   * - ``ring``
     - reads and writes of each register, other nodes' frames and short
       frames, and ENABLE written 0 and 1 during traffic
   * - ``ring_reset``
     - a ring reset alone in mid-traffic and in mid-frame, after ENABLE was
       written 0 and held for 40 ring cycles, and a frame on the first edge
       after it
   * - ``core_reset``
     - a core reset alone in mid-traffic, loads cut short by a core reset at
       every offset up to their write edge (each later document must match the
       old or the new row, consistently), a core reset while the ring is held
       in reset, and a beat offered in the first cycle after it

The ``workload`` run prints ``FIGURE doc_interval_cycles`` (mean cycles between
accepted documents) and ``FIGURE latency_cycles`` (the largest latency from
beat 0 to the first edge with ``score_valid`` high). The specification bounds
them at 16 and 56. ``tests/run_engines.sh`` elaborates the design and runs a
short simulation at 6 and 10 engines.
