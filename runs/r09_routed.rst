Run 09: macro clock lead, scan order after the tree, routing and sign-off
=========================================================================

The frozen RTL of ``c5cbbdc`` was taken from synthesis to GDS in folder
``build/flow`` at 12 threads (10 for the ECO and the final stage) with the flow
of ``8ebaf90``, whose ECO stage only renames nets. The stage digests in
``build/flow/stamps`` equal those of a checkout of ``8ebaf90`` for every stage
from the platform to the final one. The stages through detailed routing had
the same inputs at ``605e9a4``. The sign-off configuration is that of
``8ebaf90`` (the constraint digests in the sign-off report match it), and the pending list and the project's own checks are those of
``045c26d``. Two changes after the tree answer the findings of run 08.

Cause and fix
-------------

Run 08 left hold at -48.8 ps after 751 buffers. Two causes were read from its
paths. The tree builder gives the macros a tree of their own and pads it with
delay buffers to the mean register arrival, so that each macro was clocked
about 55 ps after the registers that drive its inputs, against the 50 ps input
hold of the macro. And the chains, stitched by location before the tree
existed, ran hops from flops on early leaves to flops on late leaves, which
needed up to 115 ps of delay each.

The hook after the tree now takes the delay buffers out of each macro tree, so
that each macro hangs directly on its clock gate (design review R9), and
reorders each chain. The flops of a chain are grouped by the leaf net of the
tree that clocks them, the groups are taken from late to early arrival in bands
of 15 ps, and the walk of the stitch orders the groups in a band and the flops
in a group. A hop longer than 15 um starts with a buffer beside its flop. A
trial on the database of run 08 without those buffers put -94.7 ps on a select
path, whose first flop then drove a distant scan input.

.. code-block:: text

   macro_clock: 20 macros, 10 delay chains taken out, 32 delay buffers removed
   Scan reorder: chain 0, 1806 flops on 131 leaves in 6 bands, 5029 um between flops
   Scan reorder: chain 6, 1807 flops on 89 leaves in 3 bands, 4485 um between flops
   Scan reorder: 359 hop buffers added, 7 buffers of the old order removed

The macros are now clocked 25 to 67 ps ahead of the mean arrival of their
wrapper registers at the fast corner. Their read paths keep at least 92 ps of
hold slack and their write paths at least 372 ps of setup slack (estimated
wires, after the tree). The chains grew from 25.5 mm to 39.4 mm of wire
between flops, about 3% of the routed wire length.

Clock tree and global route
---------------------------

.. code-block:: text

   [INFO RSZ-0046] Found 1863 endpoints with hold violations.
       final |       0 |      43 |            0 |    +0.6% |   5.153 |   0.000 | gen_engine[1].u_engine.level5_node[12]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 43 hold buffers.

.. list-table::
   :header-rows: 1

   * - After the tree (estimated wires)
     - Run 08
     - Run 09
   * - Setup WNS
     - +0.011 ps
     - +0.024 ps
   * - Hold WNS at FF
     - -48.8 ps
     - +5.2 ps
   * - Hold buffers
     - 751
     - 43
   * - Hold endpoints failing before repair
     - 7,033
     - 1,863

Global routing had no overflow (18.7% of the resources, 1,147,738 um of wire,
against 1,180,435 um in run 08). Its repair left setup at +0.056 ps and hold at
+10.0 ps with two more hold buffers, and did not stall.

Detailed route and ECO
----------------------

Detailed routing took 72 minutes at 12 threads and ended with no violation
after 14 iterations (55,459 violations after the first). No antenna violation
was found.

The ECO stage renamed the 359 nets of the hop buffers, which carried their
buffers' names (the final report of the first attempt could not annotate them,
STA-1652). A first ECO session with timing repair, run 09b, repaired the
extracted block but stalled in its reroute and was stopped, and its database
was not kept. The ECO stage of ``8ebaf90`` renames only and runs its repair
with ``ECO_REPAIR=1``, so the final stage and sign-off below take the block as
routed.

Sign-off
--------

``make signoff`` (sign-off command 1.6d, 13 threads, with ``--record``)
took 29 minutes for the sign-off command, most of it in DRC, and then ran the
project's own checks.

.. code-block:: text

   SIGNOFF FAIL borax_tse (not signed off): 24 passed; failed: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail drop/VDD: 7.9168 % (at most 3), 49.9 mV at clkbuf_leaf_10_u_lane0.gated_clk_regs (4.806, 139.05)
   fail drop/VSS: 5.3365 % (at most 3), 33.6 mV at clkbuf_2_3_0_gen_engine[1].u_engine.gated_clk_regs (118.584, 219.24)
   fail setup/func/SS: -0.036405 ns (at least 0), u_code_buffer.slot[0][11]$_DFFE_PP_/QN to gen_engine[1].u_engine.level5_node[0]$_DFF_P_/D; 160 of 29651 endpoints miss, by 1.78 ns in all
   fail hold/func/FF: -0.013414 ns (at least 0), u_lane0.fine_row_index[3]$_DFF_P_/QN to u_code_buffer.slot[1][127]$_DFFE_PP_/D; 32 of 29647 endpoints miss, by 0.1342 ns in all
   fail port_skew/func/SS/clk: 0.047513 ns (at most 0.04545), u_lane1.u_coarse.addr_q[0]$_SDFF_PP0_/CLK at 0.4044, mean 0.4519; 6 of 1101 port registers over
   fail slew/func/TT: 67.562 ps (at most 60), u_score_sum.gen_level[1].partial[2][11]$_DFF_P_/CLK; 1 of 12704 pins over
   fail slew/func/SS: 9 pins over; worst place28348/A 0.3554 ns (at most 0.32), place28350/A 0.3548 ns (at most 0.32)

The run had no pending list, so its verdict is FAIL. Every failing item now
stands in ``signoff/pending`` with its figure. A second run of the sign-off
command on the same GDS with that list (6 threads, 52 minutes) ended with:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN borax_tse (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Passed: lock, size, placement,
structure, design, coverage, bench, grid, crossings, equivalence, macros,
parasitics, corners, gate-level simulation, mutants, LVS, power (150.3 mW at
SS, an estimate, because 101.6 mW of it is the macros' fakeram Liberty power
of 62.6 mW with their stated 39 mW added on top), the
constraint checks (constrained, exceptions, sdc), RTL match, routing, DRC and
goals. DRC ran the kit's deck on 179 of the die's 891 windows, which the
sign-off command draws, and found nothing beyond the 17 rules that stock blocks
also break. The macros are black boxes in DRC and LVS, and LVS traced metal
and vias to the cells' pins, because the kit has no LVS deck.

The extracted setup figure equals that of the ECO session of run 09b before
its repair (-36.4 ps). Its hold figure differs, because the ECO times the scan
inputs with ``scan_en`` free (run 09b). Against the estimates at global route, setup lost
36 ps once the wires were extracted.

The project's own checks on the routed block:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share
     - 13.7% of 70,105 standard cells, pass
   * - Starting utilization (floorplan)
     - 50.3%, pass
   * - Utilization after routing
     - 51.7% with the 14,441 cells that the flow added, reported only
   * - Keep-out
     - pass after the fix below
   * - Feed points
     - 7 VDD and 8 VSS straps at 40.00 um, pass
   * - Stack
     - no shape on M8, M9, V7, V8 or V9 in 232 cells, pass
   * - Track use
     - M5 6.1% grid and 12.7% signal, M6 7.1% and 14.2%, M7 3.0% and 3.7%
   * - Scan chains
     - 8 chains, 12,691 flops, pass
   * - Scan shift simulation
     - 1,999 shift cycles with ``scan_en`` at 1 through the routed netlist, 193 or 194 bits checked at each ``clk`` chain's output and 1,956 at the ring chain's, pass
   * - Four-state reset simulation
     - no unknown control output in 400 cycles after reset, pass

``make signoff`` ended with 9 passed and 2 failed (the sign-off command and
the keep-out). The keep-out check first failed on three grid vias between the M6 and M7
straps, which the specification allows to cross the keep-out, because it
counted every cell of the GDS. It now passes such via cells only when all their
shapes lie on M6, V6 and M7, and passes on this GDS.

Three of these checks were tightened after the run (design review R09-7,
R09-9 and R09-10) and rerun on the same databases. The feed-point check now
derives the sources from the M7 straps and compares them with the sign-off
configuration, and all 49 VDD and 56 VSS sources match. The starting
utilization is 50.31% against 50 +/- 1%, and the keep-out check passes on the
GDS with its new bad cases.

Not run: the hand-off views (``make views``), and the ECO's timing repair
through to a routed block.
