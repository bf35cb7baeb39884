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
25 minutes against 13, and the first start stood at 13 violations after 22
passes (about 95 minutes) when the session stopped. Most violations of the
first passes were end-of-line keep-out, spacing and shorts on M2 and M3, at
the pins, as in run 09, with few on M5 to M7. The route stage is now split
into ``grt`` and ``route``, and the ``grt`` stamp was written for run 10's
global route (``make grt FLOW_GRT_COMMAND=true``, same inputs).

The second start (``make route FLOW_THREADS=14`` from the saved
``5_1_grt.odb``) gave 67,551 / 30,549 / 29,307 / 5,494 / 1,846 / 735 violations
after passes 0 to 5, the same trail as the first start from pass 4 on, and
reached 0 after 33 passes in 95 minutes (``5_2_route``: 6,120 s, peak
17.2 GB). Wire length 1,038,117 um (M2 127,668, M3 304,048, M4 155,386, M5
211,888, M6 174,482, M7 64,643) and 1,079,440 vias.

ECO stage
---------

``make eco FLOW_THREADS=14 ECO_ACCEPT_MISS=1`` on the routed block (flow of
``46cdf5b``; report ``5_4_eco.rpt``):

.. code-block:: text

   cells: 13 new (0 of them hold buffers of our own), 685 resized, 472 moved
   legalization: 1 cells placed without padding, displacement 10 um
   nets: 330 renamed, 838 changed, 1202 routed again
   route sessions: 3, router violations: 0
   freed on DRT-1231: scan enable net net28782 (gen_engine\[2\].u_engine.u_subtree.wdata_q\[75\]$_DFF_P_/SE)
   freed on DRT-1231: signal net _000532_ (u_score_sum.gen_level\[1\].partial\[1\]\[11\]$_DFF_P_/D)
   time: 7.0 min repair, 62.4 min in all

   corner   check  figure             before       repaired         routed
   slow     setup  wns               -75.181         -7.255        -54.672
   slow     setup  tns             -9750.653        -62.155      -1707.225
   slow     setup  failing           392.000         21.000        150.000
   slow     hold   wns                12.629         12.629         12.610
   fast     setup  wns               151.805        173.396        178.619
   fast     hold   wns                 1.579          8.276          8.300
   all      max    slew                    1              0              0

   eco: FAIL (timing miss: setup at slow), database written because ECO_ACCEPT_MISS is 1

The stage converged for the first time on a full block: three route sessions,
each freeing the one net that DRT-1231 named, and 0 router violations
(session 3: 3,158 / 520 / 403 / 14 / 6 / 6 ... 0). Its first attempt stopped
in legalization: one hold buffer of 524 new and changed cells found no site
within 10 um with its two-site padding (DPL-0036). The stage now takes the
padding off the cells that the placer names and tries again (``46cdf5b``);
the second attempt placed all.

Setup after detailed routing. Extraction of the routed block read -75.2 ps on
392 endpoints at SS, against -8.70 ps on 2 endpoints estimated on the global
routes. None of them is a select path. All start at an input port: 128 into
``u_egress.tag_queue``, 65 each into ``u_ingress.load_data`` and
``beat0_data``, 72 into ``u_lane1.feature_queue``, 40 into the egress score
registers. The worst, ``s_axis_tdata[239]`` into
``u_lane1.feature_queue[14][15]``, runs through 13 hold buffers (about 420 ps
at SS), placed after the tree and after global routing, and keeps 102.9 ps of
hold slack at FF after extraction; ``s_axis_tdata[206]`` into
``u_ingress.beat0_data[206]`` keeps 133.1 ps. The hold repair in the flow thus
worked from clock arrivals that extraction does not confirm: at FF the lane 1
register reads 382 ps against 302 ps at the reference pin of the port budget
(``gen_engine[0]...wdata_q[104]``), and in the flow the reference was
``gen_engine[2].u_engine.write_pending``. The egress paths from
``s_axis_tvalid`` (eight cells, no hold buffer) miss because the egress
registers sit on the free tree, clocked about 130 ps before the reference at
SS once the early and late derates are counted.

Removal of surplus hold buffers. A step that removes a hold buffer on a
failing setup path while the hold slack through it stays 15 ps above the hold
margin took 447 buffers out on the extracted block and moved the estimate from
-75.2 ps on 392 endpoints to -46.3 ps on 184 (hold at FF -3.1 ps, left to the
hold repair). It did not land: ``remove_buffers`` inside the incremental
global route stops with GRT-0013 (the router cannot merge nets it has not
loaded); before it, the merged nets keep their old guides and the estimate
stops with RSZ-0074; with their guides cleared, EST-0005; a netlist edit in
odb leaves the estimator inconsistent (EST-0104). The ECO therefore ran with
sizing and pin swaps only, which reached -7.3 ps on the estimates of the
changed nets and -54.7 ps on 150 endpoints after routing and extraction.

Final stage and sign-off
------------------------

``make final FLOW_THREADS=14 ECO_ACCEPT_MISS=1`` wrote the GDS from the ECO's
database. The full sign-off run on it (``signoff run signoff/borax_tse.toml
-j 10 --record``) ended and renewed ``runs/signoff.csv``, but its report and
logs were on a machine that was shut down before they were read, so only the
figures of the record are known:

.. code-block:: text

   borax_tse,setup_slack_ns,-0.036137
   borax_tse,hold_slack_ns,0.0083
   borax_tse,power_mw,150.999
   borax_tse,cell_area_um2,11063.7
   borax_tse,wire_length_um,1.04009e+06
   borax_tse,timed_endpoints,72183

Setup at SS is -36.1 ps in sign-off's extraction against -54.7 ps in the
ECO's. Hold is met by 8.3 ps. Before the machine stopped, the run's log showed
lock, size, placement, structure, design, bench, coverage, grid, crossings,
equiv, macros and gatesim passing; the verdicts of ir, slack, clocks,
electrical, drc and the rest were not read. The block is rebuilt from the same
commits in run 11.

Not checked
-----------

- The sign-off verdicts of ir, clocks, electrical and drc on run 10's GDS,
  whose report was lost with the machine.
- The project's own checks and the hand-off views on run 10's routed block.
