Run 24: release 1.2's final stage, views, own checks and sign-off
=================================================================

Run 24 finishes run 23's block of release 1.2 and judges it, in
``/work/main``: ``make r12-final FLOW_THREADS=14 R12_PLACE_THREADS=8`` (7 min
29 s), ``make r12-views VIEWS_THREADS=10`` (6 min) and ``make
r12-views-update``, then the parts of ``make r12-signoff`` one by one:
``signoff run signoff/borax_tse_r12.toml -j 10``, the own checks of
``scripts/signoff_all.sh`` for level ``r12``, ``make r12-check-views`` and
``make check-abstract`` on ``build/handoff_r12``. ``make r12-signoff`` itself
was not run, since it builds the views again.

Sign-off
--------

.. code-block:: text

   FAIL  slack        46 of 48 items passed, 252 s
         fail hold/func/FF: -0.008598 ns (at least 0), s_axis_tuser[10] to u_ingress.load_table[1]$_DFFE_PP_/D; 2 of 29690 endpoints miss, by 0.01583 ns in all
         fail hold/shift/FF: -0.008598 ns (at least 0), s_axis_tuser[10] to u_ingress.load_table[1]$_DFFE_PP_/D; 2 of 42441 endpoints miss, by 0.01583 ns in all
   FAIL  rtl          3 of 6 items passed, 875 s
         fail registers: 8538 of 10550 registers' next states differ from the RTL: gen_column[3].u_load_stage.out_data[0], ...
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL borax_tse_r12 (not signed off): 27 passed; failed: rtl, slack, record; not applicable: frozen, antenna, levels, faults

Every other check passed, DRC, LVS, equivalence with the synthesized netlist,
the testbench on both netlists, IR drop, clocks, electrical, routing and the
20 rebuilt views among them.

Two inputs of the ingress miss hold at FF. ``s_axis_tuser[10]`` and
``s_axis_tuser[5]`` reach ``u_ingress.load_table`` through their input buffer
with repair's hold cells at the endpoint, which the flow's FF estimate read
as met (+8.3 ps) and sign-off reads 8.6 ps short. The same two ports, and
``scan_in[4]`` by 1.6 ps, miss hold at the hand-off budgets in ``make
r12-check-views``. The plan keeps the control inputs on endpoint repair
(specification, Repair, hold and dummy-load buffers), so these two paths got
no shared delay. The fix is a hold cell on each, in an ECO round on the routed
block, which this run did not make.

Sign-off's ``rtl`` check pairs each register of the final netlist with the
RTL register of the same name and compares their next states. The 5,417
registers that store their complement (run 22) hold the inverse of their RTL
register, and every register and output behind them then differs too.
Synthesis proves the rewrite on the whole netlist, and sign-off's ``equiv``
proves the final netlist against that synthesized one, but no check of the
project compares the final netlist with the RTL. Whether the command can pair
a register with an inverted partner was not established, so no pending row
was written.

``record`` fails because ``runs/signoff.csv`` has no row for the level, which
only ``--record`` on a passing run writes.

Own checks
----------

.. code-block:: text

   cell_goal: PASS, 63,309 cells besides 650 spares
   SLVT share 14.9% of 63880 placed standard cells, limit 25%
   Starting utilization 49.60% (41756 of 84187 um2), target 50 +/- 1%
   spare_cells: PASS, 650 cells in 50 whole groups, the logic dont_touch, every data input tied low
   PASS dropin
   abstract_top: PASS every signal pin of /work/main/build/handoff_r12/borax_tse.lef is reached
   FAIL timing: 0 view figures disagree with the routed block, 5 with sign-off

The utilization, keep-out, feed points, stack, track use, chains, scan shift,
four-state reset, load-hold on the patched RTL, feed current and abstract
checks passed. ``check-views`` fails on the hold misses above, and its notes
check passes against the release 1.2 tables of the integration notes.

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (sign-off)
     - Release 1.1 (run 19)
     - Release 1.2 (run 24)
     - Goal of 1.2
   * - Power at SS in the workload
     - 149.949 mW
     - 140.932 mW
     - at most 145.0 mW
   * - Placed cells, spare cells aside
     - 75,423
     - 63,309
     - at most 68,000
   * - Spare cells
     - 0
     - 650
     -
   * - Synthesized cells
     - 63,893
     - 52,300
     -
   * - Setup at SS
     - +5.7 ps
     - +11.5 ps
     - at least 0
   * - Hold at FF
     - +5.0 ps
     - -8.6 ps (2 endpoints)
     - at least 0
   * - Clock pin slew
     - -
     - 50.2 ps
     - at most 60 ps
   * - ``clk`` insertion at SS (port registers' mean)
     - 467.4 ps
     - 527.9 ps
     -
   * - IR drop VDD and VSS
     - 1.53% and 1.80%
     - 1.49% and 1.59%
     - at most 3%
   * - SLVT share
     - -
     - 14.9%
     - at most 25%
   * - Wire length
     - -
     - 999,260 um
     -
   * - Starting utilization
     - 50.31%
     - 49.60%
     - 50 +/- 1%

Sign-off splits the 140.932 mW into 101.247 mW in the macros, 13.188 mW in
the clock network, 16.225 mW in the flops and 10.272 mW in the logic, with
3.974 mW of leakage. The power table by group of the specification was not
made again for release 1.2.

Run times at 14 threads: tree 24 min, global route 19 min, detailed route
55 min, ECO 44 min, final 7 min, views 6 min, sign-off 22 min.

Not run or open
---------------

- The hold misses of ``s_axis_tuser[10]`` and ``s_axis_tuser[5]`` at FF.
- The ``rtl`` check on the complement registers.
- ``runs/signoff.csv`` has no row for ``borax_tse_r12``.
- ``make signoff`` from a clean checkout with an empty ``build/`` was not run
  for any level in this session.
