===================
Borax-TSE interface
===================

Borax-TSE takes documents and table loads on one AXI4-Stream slave port and
presents scores on a valid/ready port, both on ``clk``. It is configured
through a byte-wide register ring on ``ring_clk``, which is asynchronous to
``clk``. This document gives everything seen at the ports and registers, and
you can write the testbench from it together with the function and the table
formats in the Borax-TSE specification. Edges are rising edges of the port's
own clock.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 13 15 38

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Reset value
   * - ``clk``
     - in
     - 1
     -
     - 0.909 ns period
     -
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     -
     - active low
   * - ``s_axis_tdata``
     - in
     - 256
     - ``clk``
     - 400 ps
     -
   * - ``s_axis_tuser``
     - in
     - 32
     - ``clk``
     - 400 ps
     -
   * - ``s_axis_tdest``
     - in
     - 1
     - ``clk``
     - 400 ps
     -
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - 400 ps
     -
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - 400 ps
     -
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - 400 ps
     - 0, at once when ``rst_n`` falls
   * - ``score_data``
     - out
     - 64
     - ``clk``
     - 450 ps
     - not defined while ``score_valid`` is low
   * - ``score_valid``
     - out
     - 1
     - ``clk``
     - 450 ps
     - 0, at once when ``rst_n`` falls
   * - ``score_ready``
     - in
     - 1
     - ``clk``
     - 450 ps
     -
   * - ``ring_clk``
     - in
     - 1
     -
     - 10 ns period
     -
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     -
     - active low
   * - ``ring_in``
     - in
     - 8
     - ``ring_clk``
     - 4.0 ns
     -
   * - ``ring_in_frame``
     - in
     - 1
     - ``ring_clk``
     - 4.0 ns
     -
   * - ``ring_out``
     - out
     - 8
     - ``ring_clk``
     - 4.0 ns
     - 0 from the third edge after ``ring_rst_n`` falls
   * - ``ring_out_frame``
     - out
     - 1
     - ``ring_clk``
     - 4.0 ns
     - 0, at once when ``ring_rst_n`` falls
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 8
     - ``clk``, bit 7 ``ring_clk``
     - 4.0 ns in ``shift``
     -
   * - ``scan_out``
     - out
     - 8
     - ``clk``, bit 7 ``ring_clk``
     - 4.0 ns in ``shift``
     - 0 in the RTL

The budget is the part of the period taken outside the block, as an input delay
or an output delay. Each port is driven by ``BUFx4_ASAP7_75t_R`` and loaded
with 10 fF. ``s_axis_tready``, ``score_valid``, ``score_data``, ``ring_out``
and ``ring_out_frame`` come straight from registers and depend on no input in
the same cycle. The ring ports have the same budget in both modes.

Stream input
============

A beat is transferred on an edge where ``s_axis_tvalid`` and ``s_axis_tready``
are both high. ``s_axis_tdest`` selects the kind of beat.

Document beats
--------------

A document is two beats with ``s_axis_tdest`` = 0. Features are unsigned.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Beat
     - Bits
     - Contents
   * - 0
     - ``s_axis_tdata[16i+15:16i]``
     - feature i, i = 0 to 15 (lane 0)
   * - 0
     - ``s_axis_tuser[31:0]``
     - tag
   * - 0
     - ``s_axis_tlast``
     - 0
   * - 1
     - ``s_axis_tdata[16j+15:16j]``
     - feature 16 + j, j = 0 to 15 (lane 1)
   * - 1
     - ``s_axis_tuser``
     - ignored
   * - 1
     - ``s_axis_tlast``
     - 1

Load beats
----------

A load beat (``s_axis_tdest`` = 1) writes one row of one table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Contents
   * - ``s_axis_tuser[13:9]``
     - table
   * - ``s_axis_tuser[8:0]``
     - row
   * - ``s_axis_tuser[31:14]``
     - ignored
   * - ``s_axis_tdata[255:0]``
     - the row of a 256-bit table
   * - ``s_axis_tdata[127:0]``
     - the row of a 128-bit table (bits 255:128 ignored)
   * - ``s_axis_tlast``
     - ignored

The row formats are given in the table formats of the Borax-TSE specification.

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 10 30

   * - Table
     - Contents
     - Rows
     - Width
     - Rows read by scoring
   * - 0
     - lane 0 coarse
     - 64
     - 256
     - 0 to 15 (row f)
   * - 1
     - lane 0 fine
     - 256
     - 256
     - all (row 16f + c)
   * - 2
     - lane 1 coarse
     - 64
     - 256
     - 0 to 15
   * - 3
     - lane 1 fine
     - 256
     - 256
     - all
   * - 4 + 2e
     - engine e top
     - 64
     - 256
     - 0 to TPE - 1 (row t)
   * - 5 + 2e
     - engine e subtree
     - SUBTREE_ROWS
     - 128
     - 0 to 16 x TPE - 1 (row 16t + p)
   * - 4 + 2 x ENGINES to 31
     - none
     -
     -
     -

SUBTREE_ROWS is 256 at 8 to 10 engines and 512 at 6 and 7. At eight engines
tables 20 to 31 do not exist, and a whole model is 2,720 load beats (32 coarse,
512 fine, 128 top and 2,048 subtree rows). A row that exists but is not read by
scoring can be written and has no effect. A load to a table that does not exist,
or to a row at or above the table's number of rows, is dropped and counted in
``LOAD_DROPS``. The macros start with unknown contents, and you must load all
tables before the first document. A core reset keeps the tables.

Framing
=======

The ingress frames the stream with three states. A core reset puts it in
EXPECT_BEAT0.

.. list-table::
   :header-rows: 1
   :widths: 16 20 34 16 14

   * - State
     - Beat
     - Outcome
     - Next state
     - Count
   * - EXPECT_BEAT0
     - document, ``tlast`` 0
     - held as beat 0
     - EXPECT_BEAT1
     -
   * - EXPECT_BEAT0
     - document, ``tlast`` 1
     - one-beat document dropped
     - EXPECT_BEAT0
     - doc
   * - EXPECT_BEAT1
     - document, ``tlast`` 1
     - document admitted
     - EXPECT_BEAT0
     -
   * - EXPECT_BEAT1
     - document, ``tlast`` 0
     - held beat 0 and this beat dropped
     - DISCARD
     - doc
   * - DISCARD
     - document, ``tlast`` 1
     - beat dropped, discard ends
     - EXPECT_BEAT0
     -
   * - DISCARD
     - document, ``tlast`` 0
     - beat dropped
     - DISCARD
     -
   * - EXPECT_BEAT0
     - load
     - load written, or dropped if out of range
     - EXPECT_BEAT0
     - load if dropped
   * - EXPECT_BEAT1
     - load
     - held beat 0 dropped, then the load as above
     - EXPECT_BEAT0
     - doc, and load if dropped
   * - DISCARD
     - load
     - discard ends, then the load as above
     - EXPECT_BEAT0
     - load if dropped

The counts are ``DOC_DROPS`` and ``LOAD_DROPS``. Each is 8 bits, wraps from 255
to 0 and is cleared by a core reset. A count rises on the edge that accepts the
beat that causes it, and a beat that causes both raises each by one. A document
is admitted on the edge that accepts its beat 1, and each admitted document
gives one score. Dropped beats give none. The table below works the
usual malformed cases through the state machine.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Outcome
   * - One-beat document
     - dropped, ``DOC_DROPS`` + 1
   * - Three or more beats, ``tlast`` on the last
     - dropped whole, ``DOC_DROPS`` + 1 once. The beat after the one with
       ``tlast`` starts a new document
   * - ``tlast`` missing for many beats
     - everything up to the next ``tlast`` is dropped, counted once
   * - Beat 0, then a load
     - document dropped, ``DOC_DROPS`` + 1, load processed
   * - Discard, then a load
     - discard ends with no further count, load processed, and the next
       document beat is a beat 0
   * - Load to a missing table or row
     - nothing written, ``LOAD_DROPS`` + 1
   * - Beat 0, then an out-of-range load
     - ``DOC_DROPS`` + 1 and ``LOAD_DROPS`` + 1
   * - Core reset in any state
     - held beat 0 and discard abandoned, counters cleared, framing restarts in
       EXPECT_BEAT0

Flow control
============

``s_axis_tready`` is low in these cases:

* while the core is in reset (it falls at once when ``rst_n`` falls),
* after a core reset, until the first configuration copy has been applied,
* while the applied ENABLE bit is 0, apart from the edge after the boundary
  at which it is applied and the beat 1 of a document begun on that edge
  (Ordering rules).

Otherwise the ingress lowers ``s_axis_tready`` when the lanes, the egress
credits or a load drain require it, and the testbench must not depend on when
it does. With ENABLE 1 applied and ``score_ready`` high, every offered beat is
accepted within TPE + 26 cycles (42 at eight engines).

Two rules are fixed, because the throughput and latency bounds rest on them.
With no loads and ``score_ready`` high, back-to-back documents are accepted one
in DOC_INTERVAL cycles (16 at eight engines). Beat 0 is accepted only when
beat 1 could start the lanes on the next edge, with two exceptions. When a load
to table 0 to 3 goes on the load bus on edge A, a beat 0 accepted on edge A + 1
has its beat 1 wait one edge, until A + 3. While the egress credits are used
up, a beat 0 can still be accepted, and its beat 1 waits until a score is
taken. The score then follows as Score output rule 3 gives.

Ordering rules
==============

Requests that meet on one table, register or port resolve as follows. Where a
rule says the order is free, the testbench must accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A load beat and documents in flight
     - Documents admitted before the load beat in stream order are scored
       with the old contents, and documents admitted after it with the new.
   * - Two loads to the same row
     - The later in stream order wins. Documents admitted between them are
       scored with the first.
   * - A document right after a load
     - Scored with the new contents, also when its beat 0 directly follows the
       load beat.
   * - A ring write of ``CONTROL`` during traffic
     - Applied at the next document boundary, an edge on which no beat 0 is
       held. Documents already admitted are not affected and are scored.
       When the copy sets ENABLE to 0, a beat 0 may still be accepted on the
       edge after that boundary, and its document then completes.
       Whether a document offered while the write crosses is accepted before
       or after the change is free.
   * - ENABLE written 0 and a waiting load beat
     - A load beat that the ingress has accepted is written. One that has not
       been accepted waits until ENABLE is 1 again.
   * - A drop and a ring read of its counter
     - The read returns a snapshot at most two handshake rounds old. Which side
       of a drop it falls on is free.
   * - A core reset and a load in flight
     - A load beat accepted before ``rst_n`` fell is written whole or not at
       all, and a row that is not written keeps its old contents. A beat
       offered while ``s_axis_tready`` is low, also on the edges right after
       ``rst_n`` falls, is not accepted and writes no row. No other row
       changes. A load is certain to be written
       only when it was accepted on an edge at least TPE + 26 ``clk`` periods
       (42 at eight engines) before ``rst_n`` fell, because a load may wait
       that long for a document to drain. Which of the later loads are written
       is free, and you reload them after such a reset.

The ingress enforces the load rules by delaying the load with
``s_axis_tready``. For information, since the testbench checks only the
outcomes, the timing is as follows. A load is put on the load bus on an edge
A >= S_last + TPE + 23, where S_last is the edge that started the last admitted
document. At eight engines, with that document's beats on edges 0 and 1, this
is edge 40. The engines then write from edge 43, one edge after the document's
last subtree read on edge 42. Further load beats go one a cycle, and the next
lane start is at least 3 edges after the last load. A batch of B load beats
right after a document thus moves the next lane start to S_last + TPE + 25 + B
at the earliest (S_last + 41 + B at eight engines).

Score output
============

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - No.
     - Rule
   * - 1
     - A score is taken on an edge where ``score_valid`` and ``score_ready``
       are both high.
   * - 2
     - Once ``score_valid`` is high, it stays high and ``score_data`` stays
       unchanged until the score is taken.
   * - 3
     - A score is in the output register on edge S + 31 + TPE + L, where S is
       the edge that accepts its document's beat 1 and L = clog2(ENGINES)
       (S + 50 at eight engines), or on the edge that takes the score before
       it if that is later. Scores can leave on consecutive edges.
   * - 4
     - Each admitted document gives one score, taken once, and scores leave
       in the order in which their documents were admitted.
   * - 5
     - ``score_data[63:32]`` is the document's tag and ``score_data[31:0]``
       its score, sign-extended from 23 bits.
   * - 6
     - ``score_ready`` may be low for any time. The ingress stops admitting
       documents when the egress credits run out, and no score is lost.
   * - 7
     - ``score_ready`` is ignored while ``score_valid`` is low.

Each document admitted and not yet taken uses one egress credit. There are at
least ceil(latency / DOC_INTERVAL) credits (4 at eight engines). A
stream with ``score_ready`` held high does not wait on credits. The testbench
must not depend on the exact number.

Configuration ring
==================

The ring node passes ``ring_in`` and ``ring_in_frame`` to ``ring_out`` and
``ring_out_frame`` with one ``ring_clk`` of latency. While ``ring_out_frame``
is low the value of ``ring_out`` has no meaning.

Frames
------

A frame is a run of consecutive bytes with ``ring_in_frame`` high. A frame
starts on an edge where ``ring_in_frame`` is high after an edge where it was
low. Two frames must therefore be separated by at least one cycle with
``ring_in_frame`` low.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Byte
     - Bits
     - Contents
   * - 0
     - [7:0]
     - hop count. The frame is for this node when it arrives as 0
   * - 1
     - [7]
     - 1 for a write, 0 for a read
   * - 1
     - [6:0]
     - register address
   * - 2
     - [7:0]
     - write data, or the slot for read data

The node forwards byte 0 decremented by 1 (modulo 256) in each frame. For a
frame addressed to it, a write stores byte 2 in the register and forwards it
unchanged, and a read forwards the register's value in place of byte 2. Byte 1
and any bytes after byte 2 pass unchanged. Frames for other nodes pass with
only byte 0 changed. A frame shorter than three bytes changes nothing but
byte 0.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - In
     - Out
     - Effect
   * - 00 00 xx
     - FF 00 01
     - read ``CONTROL`` after a ring reset
   * - 00 80 00
     - FF 80 00
     - ``CONTROL`` = 0x00, ENABLE cleared
   * - 00 01 xx
     - FF 01 nn
     - read ``DOC_DROPS`` (nn)
   * - 00 81 55
     - FF 81 55
     - none, ``DOC_DROPS`` is read-only
   * - 00 7F xx
     - FF 7F 00
     - read of an unused address
   * - 03 80 00
     - 02 80 00
     - none, the frame is for a node further on
   * - 00 80
     - FF 80
     - none, the frame is too short
   * - 00 80 01 AA BB
     - FF 80 01 AA BB
     - ``CONTROL`` = 0x01, the extra bytes pass

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 12 50

   * - Address
     - Name
     - Access
     - Default
     - Contents
   * - 0x00
     - ``CONTROL``
     - RW
     - 0x01
     - bit 0 ENABLE, 1 lets the ingress accept beats. Bits 7:1 read 0 and
       ignore writes
   * - 0x01
     - ``DOC_DROPS``
     - RO
     - 0x00
     - dropped documents, from the core
   * - 0x02
     - ``LOAD_DROPS``
     - RO
     - 0x00
     - dropped load beats, from the core
   * - others
     -
     - RO
     - 0x00
     - read 0, writes ignored

``CONTROL`` crosses to the core in a repeating four-phase handshake. The ring
side holds a copy of ``CONTROL`` stable while it raises its request, and the
core copies it on the edge that first sees the synchronized request and
acknowledges. The core applies its copy at a document boundary. The drop
counters come back in the same way, as snapshots that overwrite ``DOC_DROPS``
and ``LOAD_DROPS``. A round takes about 8 ``ring_clk`` cycles (estimate, from
two synchronizer stages and one register on each side in each direction). A
``CONTROL`` write therefore reaches the core within two rounds, and a status
read lags the core's counter by at most two rounds. The testbench allows 20
``ring_clk`` cycles for either, and for a ``CONTROL`` write also the wait for a
document boundary. The cycles are counted from the edge that samples byte 2 of
the frame, over cycles in which neither domain is in reset.

Resets
======

Each reset asserts at once and is released through a synchronizer. Counting
edges of the domain's clock, the logic is cleared on the third edge after the
reset input falls and runs again from the fifth edge, where edge 1 is the first
edge that samples the reset input high. The clock must run
during reset. No port accepts a transfer while the logic behind it is in reset.
A reset may be asserted again at any time after its release. The logic then
runs from the fifth edge after the release until the new reset acts.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Core reset alone (``rst_n``)
     - Ring reset alone (``ring_rst_n``)
   * - ``s_axis_tready``
     - low at once. Rises only once a fresh configuration copy has been
       applied after the reset
     - unaffected, apart from the ENABLE default as below
   * - Documents in flight
     - dropped, including a held beat 0
     - scored as normal
   * - Scores not yet taken
     - dropped, ``score_valid`` low at once
     - delivered as normal
   * - Tables
     - kept
     - kept
   * - Framing
     - restarts in EXPECT_BEAT0
     - unaffected
   * - Drop counters in the core
     - cleared
     - kept
   * - ``CONTROL``
     - kept
     - 0x01 from the third edge
   * - Applied configuration in the core
     - replaced by the next copy
     - the last copy stays while the ring is in reset. The default (ENABLE 1)
       is applied within one round of the release, at a document boundary
   * - ``DOC_DROPS``, ``LOAD_DROPS``
     - old values until the next snapshot, then the cleared counts
     - 0 until the next snapshot, which arrives at most 20 ``ring_clk``
       cycles after the fifth edge of the release. Then the core's counts
   * - ``ring_in``
     - served as normal
     - ignored. Frames in progress are lost
   * - ``ring_out_frame``, ``ring_out``
     - as normal
     - ``ring_out_frame`` low at once, ``ring_out`` 0 from the third edge

From the fall of ``ring_rst_n`` the node forwards no frame and starts no copy
of ``CONTROL`` to the core, because ``ring_out_frame`` and the request of its
``CONTROL`` handshake to the core are cleared at once. A frame in progress is
lost, a ``CONTROL`` write among them. A copy whose request the core had already
seen before the fall still completes with the value held before the fall.
The core keeps its last copy until the default arrives after the release. The
node's registers take their reset values on the third edge after the fall.

Because the core only starts once a configuration copy has arrived,
``s_axis_tready`` stays low after a core reset for as long as the ring is held
in reset, and rises within one round after the ring is released. At power-up
both resets are applied, the tables are unknown, and you load the model before
the first document.

First access after a reset
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Port
     - First access
   * - Core
     - stream
     - A beat may be offered from the first cycle after ``rst_n`` rises. It
       is accepted once ``s_axis_tready`` rises, within about one round after
       the fifth edge, and is taken as beat 0 or as a load. A beat may also be
       offered while ``rst_n`` is low. It is not accepted before
       ``s_axis_tready`` rises.
   * - Core
     - score
     - ``score_ready`` may be high throughout. ``score_valid`` stays low until
       the first document after the reset is scored.
   * - Core
     - ring
     - Frames are served as normal, during and after the core reset.
   * - Ring
     - ring
     - A frame whose byte 0 is sampled on the fifth edge or later is served,
       provided ``ring_in_frame`` was low on the edge before. A frame already
       in progress on the fourth edge is ignored to its end and not forwarded.
   * - Ring
     - stream, score
     - Served as normal, during and after the ring reset.

Scan
====

There are eight scan chains, each from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 6 are on ``clk`` and chain 7 on ``ring_clk``. The chains are
stitched after placement. In the RTL ``scan_in`` is unused and ``scan_out`` is
tied to 0. The reset synchronizer flops, the first stage of every
synchronizer and the four registers with an asynchronous clear
(``s_axis_tready``, ``score_valid``, ``ring_out_frame`` and the ring's request
to the core) are left out of the chains. ``scan_en`` drives the test enable of
each clock gate, and the gated clocks run while it is 1. In ``func`` it must be
held at 0. In ``shift`` it is 1, both clocks run at 10 ns, and ``rst_n`` and
``ring_rst_n`` must be held high. Shift clocks the macros and their input
registers with the gates held open, so a shift session leaves the tables and
all registers unknown. You apply both resets and load the model after it.
