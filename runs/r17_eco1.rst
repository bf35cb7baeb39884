Run 17: ECO 1, the load path holds (release 1.1)
================================================

Run 17 makes the logic change of design review R09-6 as a functional ECO on
release 1.0's routed block. Beyond the ingress register, the load path now
moves only on load beats (specification, Load path hold). ``rtl/`` is
unchanged, and ``make eco1-signoff`` builds and signs off the patched block
from release 1.0's ``6_final.odb``:

.. code-block:: text

   make eco1-rtl         # rtl/ copied to build/eco1/rtl, eco/load_hold.patch applied
   make eco1-synth       # the patched copy synthesized, the equivalence reference
   make eco1             # the ECO on release 1.0's 6_final.odb (flow/eco1/eco1.tcl)
   make eco1-final       # final report and GDS of the patched block
   make eco1-signoff     # views, own checks and signoff run signoff/borax_tse_eco1.toml

The patch
---------

The first patch gave the column stages and the lanes' wrappers an enable and
left the engines' wrappers to follow the held column word. The load-hold test
(``tests/eco1/run_load_hold.sh``, which binds a monitor into the locked
testbench) failed on it: each engine's wrappers run behind the engine's clock
gate, so the first walk after a batch of loads to other engines copied the
column word on an edge with no load beat (6 misses in ``workload``, 14 in
``loads``). The engines' wrappers now take the column's ``out_valid`` as
their enable too. On the final patch the test passes, and on release 1.0's RTL
its hold check fails as it must:

.. code-block:: text

   PASS: load hold test, pass mode, on build/eco1/rtl
   PASS: load hold test, expect_fail mode, on rtl          (hold misses 6,141 and 10,948)
   PASS: load hold test, selftest mode, on build/eco1/rtl  (corrupted load word caught)

Toggles of the load path in the workload's document window (3,107 cycles,
2,590.4 to 5,414.7 ns), counted by the monitor:

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - Group
     - RTL bits
     - Release 1.0, toggles (per bit and cycle)
     - Release 1.1
   * - Ingress register
     - 270
     - 51,954 (0.0619)
     - 51,954 (0.0619)
   * - Column stages
     - 1,080
     - 208,352 (0.0621)
     - 0
   * - Lane wrappers
     - 1,024
     - 197,500 (0.0621)
     - 0
   * - Engine wrappers
     - 3,072
     - 588,954 (0.0617)
     - 402 (0.00004), all on load beats that land after the window opens, as the hold check shows

The sign-off power runs' own activity gives the netlist figure for the 2,829
held registers: 6.17% of the cycles in release 1.0 (``scripts/eco1_saving.tcl``).

How the ECO works
-----------------

``flow/eco1/eco1_map.py`` compares the two synthesized netlists register by
register. It evaluates every next-state cone on random values of its leaves
(register outputs and ports), takes the registers whose next state differs,
and proves for each, over every value of its leaves, that the new next state
is the old one when one enable register is high and the register's own
output when it is low. Registers that synthesis merged under another name in
one netlist are paired by the macro and register pins that they drive. The
mapper fails on anything else, and its self-test (``make eco1-map-selftest``)
shows it refusing a gated input and an unchanged netlist.

``flow/eco1/eco1.tcl`` then works on release 1.0's routed database in a
fresh session:

- It extracts the start in a session of its own and times it.
- It takes out the fill, and puts one hold cell ahead of each register's D:
  ``AO22x1_ASAP7_75t_R`` with the enable, the old D net, the inverted enable
  and the register's true output, the output of the inverter that release
  1.0 already has on its QN. Where QN has none, a new inverter beside the
  register makes it. Each enable gets its own inverter and buffer on the
  enable register's QN, so that the enable trees hang on new cells only.
- It repairs slew, capacitance, setup and hold with margins of 10%, 2 ps and
  2 ps, with the untouched nets on release 1.0's extraction and the rest
  estimated from placement. A start cell that repair resized keeps its size
  only where it fits at its place.
- It legalizes the new and resized cells with every start cell locked, frees
  the wires of the nets whose pins changed, routes them globally and in
  detail in a session of its own (global route at full track capacity),
  puts back every start filler that no new
  cell covers under its own name and fills the rest, and extracts and times
  the result. It fails on a router violation, a timing miss or a moved start
  cell, and its settings are in its digest.

Frozen bounds
-------------

The bounds of the frozen check's figures in ``signoff/borax_tse_eco1.toml``
were derived before the sign-off run from the mapper's plan:

- Hold cells 2,829. Inverters at most one for each register and enable,
  2,831. Buffers on the four enable nets (781 and 2,048 loads each) at most
  one for every four loads, 1,420, and hold buffers at most 500. New logic
  cells are therefore at most 7,580.
- Fill: a new cell of at most 10 sites covers at most three start fillers,
  so at most 22,740 start fillers are removed, and the gaps that they leave
  take at most two new fillers each. The bound on removed cells is 23,000,
  and on added cells (new logic and new fill) 7,580 + 45,480, or 54,000.
- Moved start cells 0, since every start cell is locked during legalization.
- Rerouted nets: each hold cell changes its output net, its old D net and its
  register's output net, 8,487 in all, and each buffer or inverter adds one
  more, so at most 12,000.

Attempts
--------

Every attempt ran ``make eco1 FLOW_THREADS=14`` in run 15's clean checkout,
from release 1.0's ``6_final.odb`` (SHA-256 ``3127687f4c00b319...``).

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Attempt
     - Stopped on
     - Change
   * - 1
     - ``EST-0005``: the edits came before ``global_route
       -start_incremental``, which then had no routes to estimate from
     - the incremental route starts before the edits
   * - 2
     - ``EST-0104``: database edits outside the estimator left its
       parasitics marked invalid
     - placement estimates after the edits, with release 1.0's extraction
       read back for untouched nets
   * - 3
     - ``FLW-0754``: repair resized 4 start cells, and legalization moved
       3 of them
     - start cells made dont-touch during repair
   * - 4
     - ``RSZ-3006``: repair may not move a dont-touch cell's pin to a new
       buffer, so it could not buffer the enables
     - no dont-touch. The enables get new drivers, every hold cell is AO22
       with a local inverter where QN has none, and a resized start cell
       keeps its size only where it fits at its place
   * - 5
     - routed with 0 violations after two sessions (``DRT-1231`` on the scan
       enable pin of ``gen_engine[2].u_engine.top_read_tree[3]``, net freed),
       but setup -897.3 ps at slow, 1,097 slew and 1 capacitance misses
     - see below

In attempt 5 the incremental global route ended congested (``GRT-0115``),
and the rerouted load bus nets came out far longer than release 1.0's. The
worst path ran from ``u_ingress.load_data[188]`` through ``place25493``,
whose net carried 22.4 fF in release 1.0 and 99.7 fF after the ECO, into a
hold cell whose output then took 1,448 ps:

.. code-block:: text

     3  100.82  381.20   90.29  751.80 ^ place25493/Y (BUFx2_ASAP7_75t_L)
     1    0.98  109.31 1447.75 2199.55 ^ eco1_hold_97/Y (AO22x1_ASAP7_75t_R)
                                -897.28   slack (VIOLATED)

The untouched nets' guides hold more room than their wires, and with the
platform's 25% layer adjustment on top the 7,109 rerouted nets (the load
bus bits, the registers' outputs and the enable trees) found little room.
Attempt 6 gives the ECO's global route the full track capacity
(``ECO1_LAYER_ADJUSTMENT``, default 0.0, in the digest) and leaves the
judgement to the detailed router.

Attempt 6
---------

With the full track capacity the global route still ended congested
(``GRT-0115``), but the detours shrank. Detailed routing again stopped once on
``DRT-1231`` at the same scan enable pin and then reached 0 violations in the
second session (77 minutes in all at 14 threads). The block does not yet
close, so the stage failed and wrote no ``5_route.odb``:

.. code-block:: text

   cells: 3089 new (2829 hold cells, 109 inverters, 2 enable buffers, the rest repair buffers), 1 resized (0 more took their old size back), 0 moved
   fillers: 171899 removed, 167628 put back, 4668 new
   nets: 0 renamed, 7109 changed, 7109 routed again
   route sessions: 2, router violations: 0

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (ECO's own extraction)
     - Release 1.0
     - Attempt 5
     - Attempt 6
   * - Setup at slow (ps), failing endpoints
     - +9.6, 0
     - -897.3, 1,083
     - -104.4, 282
   * - Hold at fast (ps)
     - +2.6
     - +6.9
     - +5.1
   * - Setup at fast (ps)
     - +209.4
     - -469.0
     - +208.4
   * - Max slew and capacitance misses
     - 0, 0
     - 1,097, 1
     - 242, 0
   * - New cells, start cells moved
     -
     - 3,089, 0
     - 3,089, 0
   * - Nets routed again, router violations
     -
     - 7,109, 0
     - 7,109, 0

Two causes remain, both visible in the worst paths:

- The enable of the engines' 2,048 hold cells comes from one register,
  because synthesis merged the four column stages. ``repair_design`` buffered
  its net from placement estimates as a chain of nine ``BUFx16f`` stages
  rather than a tree, and after routing the path takes 847 ps from the enable
  register's output to the hold cell (worst path, -104.4 ps into
  ``gen_engine[4].u_engine.u_top.wdata_q[197]``).
- The rerouted load bus bits are still longer than release 1.0's, and 242 pins
  miss the 320 ps slew limit at slow, up to 690.8 ps at the A2 input of
  ``eco1_hold_2684``.

A probe on attempt 6's routed block (not part of the stage) read it with the
ECO's extraction and repaired it once more, without legalizing or routing:
``repair_design`` found 184 slew misses, inserted 128 buffers and resized 21
cells, and ``repair_timing -setup`` then needed only 4 flavour swaps.

.. code-block:: text

   eco: probe_routed: setup at slow: WNS -104.4 ps, TNS -13107.4 ps, 282 failing endpoints
   eco: probe_routed: 242 max slew and 0 max capacitance violations
   eco: probe_after_design: 76 max slew and 0 max capacitance violations
   eco: probe_after_setup: setup at slow: WNS 5.7 ps, TNS 0.0 ps, 0 failing endpoints
   eco: probe_after_setup: hold at fast: WNS 5.1 ps, TNS 0.0 ps, 0 failing endpoints

These figures estimate the repaired nets from placement, and 76 slew misses
remain. The fix is not made in this run. The next attempt must build the two
enable nets as balanced trees (buffers at the centres of clusters of hold
cells) and add a second round to the stage that repairs on its own
extraction, legalizes and routes the changed nets again, as release 1.0's
timing ECO does.

What went unchecked
-------------------

Since the stage failed, ECO 1 has no final database, GDS, views or sign-off
run: the frozen check's figures, the equivalence of the routed netlist, the
gate simulations of the synthesized and routed netlists, the power goal and
the toggle rate after the ECO in sign-off's own activity are all not
measured. The patched RTL passed sign-off's function group (``make
eco1-function``: lock, design, bench 15 of 15, coverage, mutants; 5 passed)
and the load-hold test, and the four-state reset simulation passed on it.

The frozen check's ``except`` list in ``signoff/borax_tse_eco1.toml`` is
still empty. ``flow/eco1/fill_taken.tcl`` is to write it from the start and
the patched block (attempt 6 took 4,271 start fillers and added 4,668), and
it has not been run on a final block yet.

Release 1.0 after these changes
-------------------------------

The sign-off wrapper now runs by level, so release 1.0 was signed off again
in the same checkout at ``5daa82a``: ``make signoff THREADS=7
FLOW_THREADS=14`` found every stage up to date and ended with ``SIGNOFF PASS
borax_tse: 29 passed; not applicable: lock, frozen, antenna, levels, faults``
(the record check among the 29), with every own check passed (15 of 15). CI
(``.ci/run`` with an empty environment) on a clone of ``1e4470b`` gave 16
passed, 0 failed, the five ECO 1 steps among them. The later commits change
only the sign-off wrapper and the documents.
