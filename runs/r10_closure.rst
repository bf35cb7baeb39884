Run 10: grid of M7 bundles, balanced gated branches, margins and the ECO on extraction
======================================================================================

The frozen RTL of ``c5cbbdc`` was taken from synthesis through detailed
routing in folder ``build/flow`` with the flow of ``1f61a73``, at 10 threads
through the clock tree and 14 from global routing on. The ECO stage is that of
``2c2162d``. Run 10 answers the review of run 09 (design review, "Review of
run 09") and the open sign-off items of run 09: static drop, setup, hold, slew
and the port skew.

Probes that chose the changes
-----------------------------

Grid. Run 09's routed block was taken with its grid rebuilt by each candidate
grid script, and the sign-off command's ir check was run on it with run 09's
power (150.3 mW at SS) and the candidate's feed points
(``signoff run ... --only ir`` in ``build/pdn_probe``). The specification's
Power grid section tables the candidates. Run 09's grid dropped 7.92% on VDD.
Four M7 straps per net at each feed column took the average drop from 16.8 mV
to 3.1 mV, but left 17.7 mV at two clock buffers beside a macro edge, fed
through 5 um of rail to the first M5 via stack. With M5 every 2.7 um, M6
0.288 um every 5.4 um and the feed columns at 5 and 25 um the drop was 1.62%
on VDD and 1.85% on VSS.

.. code-block:: text

   drop/VDD pass 1.6179 % (at most 3), 10.2 mV at clkbuf_2_2_0_gen_engine[1].u_engine.gated_clk_regs (118.584, 220.59)
   drop/VSS pass 1.8451 % (at most 3), 11.6 mV at clkbuf_4_7_0_clk_regs (5.508, 153.36)

A first try with 0.072 um gaps between the straps of a bundle kept only two of
four straps, without a message: the grid tool drops straps of one net closer
than about 0.2 um. The bundles use a 0.744 um pitch.

Correlation. Run 09's final database was timed at SS with the flow's
estimates and with its extracted SPEF (``build/corr``, ``build/gbtest``). Over
810 endpoints within 80 ps of failing, extraction was 17 ps worse than the
global-route estimate on the engines' select endpoints and 67 ps better on the
code buffer's. The clock explains most of it:

.. list-table:: Mean register clock arrival at SS in run 09 (ps)
   :header-rows: 1

   * - Branch
     - Extracted
     - Estimated, clock wires on M5
     - Estimated, clock wires on M7
   * - Free registers of ``clk``
     - 504.9
     - 532.9
     - 502.9
   * - Lanes, ahead of the free registers
     - 52.6, 44.7
     - 6.3, 3.0
     - 27.8, 29.3
   * - Engines, ahead of the free registers
     - 8.8 to 20.8
     - -7.5 to 5.4
     - 2.4 to 10.2

The flow now times the built tree with M7's wire resistance and capacitance,
and the new hook ``flow/hooks/gate_balance.tcl`` delays each gated branch in
front of its register subtrees until it lags the free registers by 12.5 ps in
the estimate (32.5 ps for the engines, which take 20 ps of useful skew for the
select paths).

Other changes in the run: scan flops and clock gates may be sized from the
repair after the tree on (R09-1), setup and hold margins of 15 ps and a slew
margin of 15% (R09-2), leaf clusters of at most 35 um and 18 sinks, and the
crossing exceptions scoped to the handshake registers (R09-5).

Three starts failed before this run. Sizing scan flops in global placement
made the placer estimate the whole 12,700-pin scan enable net again after
every resize, and the placement stalled for 20 minutes in its first repair, so
scan flops are freed only after the tree. The scan swap replaces the flops by
new instances, which left the scoped crossing exceptions with an empty start
list in the floorplan's constraints, so they are now set on the scan flops.
And the scoping exposed the flow's hold check from ``scan_en`` into the ring's
scan flops, which the nine-cycle hold multicycle in ``clk`` periods turned into
-81 ns against ``ring_clk``. That check is left to the shift mode.

Clock tree
----------

.. code-block:: text

   macro_clock: 20 macros, 10 delay chains taken out, 34 delay buffers removed
   gate_balance: 2258 free registers at 496.8 ps
   gate_balance: u_lane0.u_clock_gate.u_icg, 1084 registers, 2 buffers, 5.2 ps ahead of the target
   gate_balance: u_lane1.u_clock_gate.u_icg, 1084 registers, 2 buffers, -6.6 ps ahead of the target
   gate_balance: 23 buffers added
   Scan reorder: 330 hop buffers added, 8 buffers of the old order removed
   [INFO RSZ-0094] Found 457 endpoints with setup violations.
       final |       0 |     248 |        1 |      0 |     3 |    +0.0% |   15.054 |        0.0 |        0.0 |      0 | u_code_buffer.slot\[1\]\[251\]$_DFFE_PP_/D
   [INFO RSZ-0046] Found 2834 endpoints with hold violations.
       final |       0 |    4171 |            0 |    +0.7% |  15.000 |   0.000 | gen_engine[1].u_engine.top_nodes[0][43]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 4171 hold buffers.

After the tree setup met its 15 ps margin, against a 5% repair in run 09 that
left +0.024 ps. Hold took 4,171 buffers against 43 in run 09: with the lanes
and engines delayed, the paths from the free registers into them (the lane
queues and the wrappers' write data) lost the lead that the early branches
gave them, and the hold margin grew from 10 to 15 ps.

Global route
------------

.. code-block:: text

   M5             1536747        355953           23.16%             0 /  0 /  0
   M6             1392935        289242           20.76%             0 /  0 /  0
   M7             1381278        103210            7.47%             0 /  0 /  0
   Total          8742464       1755670           20.08%             0 /  0 /  0
   [INFO RSZ-0094] Found 439 endpoints with setup violations.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -117.124 |    -2895.2 |   -10360.0 |    439 | u_code_buffer.slot\[1\]\[251\]$_DFFE_PP_/D
    final |       0 |     423 |       14 |      0 |    11 |    +0.0% |   15.045 |        0.0 |        0.0 |      0 | gen_engine\[2\].u_engine.level3_node\[8\]$_DFF_P_/D
   [INFO RSZ-0046] Found 2438 endpoints with hold violations.

The grid took 6 to 10% of the M5 to M7 routing resource, and global routing
ended without overflow after 10 extra iterations (3 in run 09).
.. code-block:: text

   final |       0 |    1649 |            0 |    +0.5% |  15.000 |   0.000 | u_lane1.coarse_feature[14]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 1649 hold buffers.
   global route report_wns
   wns max -8.70
   global route report_tns
   tns max -17.04

Hold repair on the global routes took 1,649 more buffers and 40 minutes,
because setup and hold were both tight on the lane paths, and it ended at its
15 ps margin. The incremental reroute after it left setup at -8.70 ps on two
endpoints and hold at +3.07 ps (estimated wires). Detailed routing started
from there.

.. list-table:: Before and after, estimated wires
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 10
   * - Setup after the tree
     - +0.024 ps (5% of endpoints repaired)
     - +15.05 ps
   * - Hold buffers after the tree
     - 43
     - 4,171
   * - Setup after global routing
     - +0.056 ps
     - -8.70 ps, 2 endpoints
   * - Hold after global routing
     - +10.0 ps
     - +3.07 ps
   * - Hold buffers after global routing
     - not counted apart
     - 1,649
   * - Standard cells after global routing, taps included
     - 82,155 after routing
     - 84,877
   * - Global-route overflow
     - 0
     - 0

Detailed routing
----------------

Detailed routing started at 01:30 at 14 threads from the global route.

.. list-table:: Router violations after each pass
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Run 09 (12 threads)
     - 46,943
     - 21,239
     - 21,811
     - 2,446
     - 650
     - 147
     - 67
     - 43
     - 41
     - 41
     - 27
   * - Run 10 (14 threads)
     - 58,656
     - 30,024
     - 29,019
     - 5,476
     - 1,846
     - 735
     - 397
     - 221
     - 168
     - 133
     - 103

Run 09 reached 0 in its 13th pass after 72 minutes. Run 10's first pass took
25 minutes against 13. After 80 minutes it stood at 103 violations, and the
later passes gave 85, 48, 36, 29, 26, 26, 26, 14, 14, 13 and 13, after about
95 minutes in all. It had not ended when the session
stopped, and it stops with the session. Most violations of the first passes
were end-of-line keep-out, spacing and shorts on M2 and M3, at the pins, as in
run 09, with few on M5 to M7. The route stage is now split into ``grt`` and
``route``, and the ``grt`` stamp was written for run 10's global route
(``make grt FLOW_GRT_COMMAND=true``, same inputs), so ``make route`` starts
again from the saved ``5_1_grt.odb``.

ECO stage on run 09's database
------------------------------

The rewritten ECO stage was run on run 09's routed database in
``build/eco_dev`` at 6 threads, with the constraints of ``0c052e3``.

.. code-block:: text

   eco: repaired: setup at slow: WNS 10.1 ps, TNS 0.0 ps, 0 failing endpoints
   eco: repaired: hold at fast: WNS 3.2 ps, TNS 0.0 ps, 0 failing endpoints
   eco: repaired: 0 max slew and 0 max capacitance violations
   eco: 383 cells to legalize, 69978 locked
   [ERROR DRT-1231] Pin gen_engine\[3\].u_engine.top_nodes\[0\]\[78\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin gen_engine\[5\].u_engine.u_top.wdata_q\[193\]$_DFF_P_/SE does not have access point
   eco: freed 2 nets, saved 5_4_eco_retry_1.odb for the next route session
       Completing 100% with 10667 violations.
       Completing 100% with 1809 violations.
       Completing 100% with 1285 violations.

.. list-table:: ECO on run 09's routed block
   :header-rows: 1

   * - Figure
     - Before (extracted)
     - After repair (changed nets estimated)
   * - Setup at SS
     - -36.4 ps, 159 endpoints, -1,779 ps
     - +10.1 ps
   * - Hold at FF
     - -21.0 ps, 94 endpoints, -449.7 ps
     - +3.2 ps
   * - Slew violations
     - 9
     - 0

The repair resized 178 cells, swapped pins on 16, moved 35 scan flops that
launch failing paths to the SLVT flavour of the same size, and added 7 slew
and 67 hold buffers. DRT-1231 stopped the first route session on the same two
scan enable pins as in run 09, although the new cells were other ones and
padded, so the cause lies in the base database. The stage freed those two leaf
nets only and routed again in a fresh session, which went from 10,667 to
1,285 violations in three passes. The session then ended in its fourth pass
without an error in its log and without a record of the cause, so the routed
result, its extraction and its timing are not known. The ECO is not yet shown
to converge.

Drop before detailed routing
----------------------------

The sign-off command's ir check was also tried on run 10's globally routed
database (``build/probe10``), as a measure of the drop before detailed
routing. It needs extracted wires and stopped:

.. code-block:: text

   ERROR ir           0 of 1 items passed, 370 s
           error run: extraction found no routed net

So the drop of run 10's grid is known only from the probe on run 09's routed
block with the grid rebuilt.

Not checked
-----------

- Detailed routing, the ECO, the final stage and the full sign-off of run 10.
- The project's own checks on run 10's routed block.
- Hold at FF and the clock checks after extraction, which decide whether the
  4,171 + 1,649 hold buffers and the branch balance closed run 09's misses.
