Run 06: testbench against the mutant draw
=========================================

The bench, coverage and mutant checks were run on the RTL of ``ff1966c``, first
with the bench as committed and then with the stronger ``core_reset`` and
``ring_reset`` runs. Folders ``build/signoff/mutants_v2`` (before),
``build/signoff/mutants_v3`` (after), ``build/signoff/mutants_seed2`` (after,
second draw) and ``build/signoff/coverage_v2``.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 43 s
   PASS  mutants      2 of 2 items passed, 262 s
   PASS  coverage     3 of 3 items passed, 76 s
   lines 100 % (at least 90), 490 of 490 covered
   branches 100 % (at least 90), 207 of 207 covered

Cause and fix
-------------

Two survivors of the first draw changed what the ports show. With the
synchronous clear of a fine table's write enable lost, a load that reaches the
load bus on the edge where the core reset takes effect is written into row 0
of that table, because the address register is still cleared. The
``core_reset`` run now resets the core 0 to 4 cycles after an idle load to
lane 0's coarse row 0 and to engine 3's top row 0, and at 14 to 31 cycles
after a load that waits for a document to drain, for lane 0 and lane 1 fine
rows and for an engine top and subtree row. It does not reload. Every later
document must be scored with the row either written or not, the same for all
of them, and one of them reads row 0 of the same table. Of the 82 loads cut
short, 44 are written and 38 are not. A lane row is written when the reset
comes 23 or more cycles after its load beat, and an engine row at 24 or more.

With the configuration copy always enabled, the core takes the held copy of
``CONTROL`` without the handshake, so ENABLE returns to 1 while the ring node
is still in reset. The ``ring_reset`` run now holds the ring node in reset for
40 ring cycles after ENABLE was written 0, and no beat may be accepted until
it is released. The ``core_reset`` run also resets the core while the ring
node is held in reset, with a document offered throughout, and
``s_axis_tready`` must stay low until the ring is released.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - All modules (at least 26 of 30)
     - 26 of 30
     - 28 of 30
   * - Control logic (at least 14 of 20)
     - 17 of 20
     - 17 of 20
   * - Second draw, all modules and control logic
     -
     - 26 of 30, 17 of 20
   * - Simulation time of the 11 runs together
     - 1.31 s
     - 1.49 s

Survivors that the ports cannot show
------------------------------------

* Test enable stuck at 1 on a lane gate: the gate stays open, and every
  register behind it holds its value or is reloaded before it is used.
* Bit of the index in ``subtree_live[i - 1]`` inverted: at eight engines every
  walk slot is live and every stage of the flag is 1. The flag matters only at
  6, 7, 9 and 10 engines, which ``tests/run_engines.sh`` runs.
* ``fine_hit`` inverted in a lane's ``write_pending``: the gate closes for one
  cycle after a fine write and the write lands one edge later, still at least
  two edges before the next lane start can read the table.
* ``coarse_hit | fine_hit`` stuck at 1 in a lane's ``write_pending``: the gate
  only stays open longer.
* ``status_ack`` stuck at 0 in ``status_copy``: the ring copies the snapshot on
  every cycle of the request instead of the first, and the snapshot is held
  stable while the request is high.
* ``top_hit`` stuck at 1 in an engine's ``write_pending`` (earlier draw): the
  gate only stays open longer.
* Second draw: the reset value of an engine's ``write_pending`` inverted, a
  lane gate enable stuck at 1, and an engine gate enable or its ``walk_valid``
  term stuck at 1 only keep a gate open.
* Second draw: ``cfg_ack`` set instead of cleared by the core reset makes the
  ring start a fresh round, and the first copy after the reset arrives a few
  ring cycles later, within the round that the interface allows.
* Second draw: ``walk_valid`` not cleared by the core reset in engine 5 lets a
  stale walk finish into that engine's sum register, which the next document
  overwrites before the adder tree reads it. The adder tree follows engine 0's
  ``sum_valid``, and the next document cannot start within 11 cycles of the
  reset, because it waits for a configuration copy.
* Second draw: lane 1's ``coarse_row_valid`` stuck at 1 keeps its gate open and
  its fine address unparked, and the code buffer reads only lane 0's
  ``code_valid``.

Not checked
-----------

The offsets of the drain sweep are counted from the load beat and were chosen
for eight engines. At 6 and 10 engines the ``core_reset`` run passes, but it
was not checked that the sweep still spans the write edge there. No gate-level
run was made.
