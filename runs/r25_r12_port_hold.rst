Run 25: release 1.2's ECO with the port budgets of sign-off, and its sign-off
============================================================================

Run 25 repeats the ECO of release 1.2 on run 23's routed block, in
``/work/main`` at ``02d2556``: ``make r12-final FLOW_THREADS=14
R12_PLACE_THREADS=8`` (ECO 39.2 min, final 7 min), ``make r12-views
VIEWS_THREADS=10`` and ``make r12-views-update``, then ``scripts/signoff_all.sh``
for level ``r12`` with ``THREADS=10`` and ``SIGNOFF_ARGS=--record``, which
builds the views again at 6 threads and runs the own checks, the view checks
and ``signoff run signoff/borax_tse_r12.toml -j 10 --record``.

Port hold
---------

Run 24's ECO passed ``s_axis_tuser[10]`` and ``s_axis_tuser[5]`` at +8.3 ps
of hold at FF, and sign-off read -8.6 and -7.2 ps on the same block. The
input budgets count from the register nearest the mean clock arrival, which
``at_mean_arrival`` picks when the SDC is sourced. The ECO sourced the SDC
before it read the SPEF, so the pick was made on unextracted wires and fell
on ``gen_engine[3].u_engine.level3_path[2]``, whose early arrival at FF is
350.3 ps. Sign-off picks ``u_lane1.feature_queue[6][13]`` at 325.3 ps. A
session on run 24's block with the SPEF read first gives exactly sign-off's
figures:

.. code-block:: text

   SDC before SPEF, FF alone:    s_axis_tuser[10] hold 16.3989 ps, s_axis_tuser[5] 17.7616 ps
   SPEF before SDC, FF alone:    s_axis_tuser[10] hold -8.5982 ps, s_axis_tuser[5] -7.2355 ps
   SPEF before SDC, SS and FF:   s_axis_tuser[10] hold -7.8517 ps, s_axis_tuser[5] -6.4891 ps
   sign-off, run 24:             s_axis_tuser[10] hold -8.598 ps,  s_axis_tuser[5] -7.236 ps

``flow/r12/eco.tcl`` and its route session ``flow/r12/eco_route.tcl`` now read
the SPEF before the SDC. Release 1.0's ECO scripts keep the old order, so
releases 1.0 and 1.1 are unchanged. With two corners loaded the fast view still
reads 0.75 ps better than FF alone, which the 8 ps hold margin covers.

.. code-block:: text

   eco: before: hold at fast: WNS -5.1 ps, TNS -5.1 ps, 1 failing endpoints
   eco: 38 new, 194 resized and 1 moved cells, 66 nets changed, 0 wires freed
   eco: routed: setup at slow: WNS 11.5 ps, TNS 0.0 ps, 0 failing endpoints
   eco: routed: hold at fast: WNS 8.1 ps, TNS 0.0 ps, 0 failing endpoints
   eco: PASS

The ECO added four cells more than run 23's, on the ingress ports. At the
hand-off budgets the ingress data inputs now keep 12.7 ps of setup at SS
(51.5 ps in run 24) and 9.3 ps of hold at FF (-8.6 ps), and ``scan_in`` keeps
19.5 ps of hold at FF (0.1 ps).

Sign-off
--------

.. code-block:: text

   PASS  slack        48 of 48 items passed, 204 s
   OPEN  rtl          3 of 6 items passed, 760 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN borax_tse_r12 (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record

Every other check passed. ``record`` wrote the level's first rows to
``runs/signoff.csv``, and later runs are compared with them.

The rtl check
-------------

Sign-off's ``rtl`` check pairs a register of the final netlist with the RTL
register of the same name or of equal function. Release 1.2's 5,417
complement registers hold the inverse of their RTL registers, and the check
has no inverted pairing. Two settings were tried on run 24's block with
``--only rtl``, and neither is committed:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Trial
     - Next states that differ
     - Outputs that differ
   * - As built (run 24)
     - 8,538 of 10,550
     - 72 of 75
   * - The 4,473 complement registers that the RTL read names, under
       ``[[retimed]]``
     - 5,358 of 8,271
     - 9 of 75
   * - Every complement register and its output net renamed in a copy of
       the block
     - 2,967 of 8,253
     - 9 of 75

Renamed registers found no partner at all, so the check does not match a
register to the inverse of another. ``signoff/pending`` lists the three
failing items with a ``tool:`` reason.

The own check ``complement-rtl`` stands in. ``scripts/decomplement.py``
writes a copy of the routed block in which each complement register gets an
inverter at D and one at QN, so that it holds its RTL value again and its
loads see what they saw before, and ``scripts/complement_rtl.sh`` runs the same
``rtl`` check on that copy (``signoff run signoff/borax_tse_r12.toml --only
rtl -D final=build/r12/decomplemented.odb``):

.. code-block:: text

   decomplement: PASS 5417 registers turned back, 0 left, wrote build/r12/decomplemented.odb
   outputs pass 75 of 75 outputs proved equal to the RTL
   registers pass 13750 of 13750 registers' next states proved equal to the RTL
   clocks pass 13740 of 13740 registers' clocks and edges proved equal to the RTL
   resets pass 13740 of 13740 registers' resets and sets proved equal to the RTL
   macros pass 4296 of 4296 macro inputs proved equal to the RTL

Every output, register and macro input is proved, so the routed netlist
equals the RTL up to the stored polarity of the 5,417 listed registers. Its
fault run ``complement-rtl-fault`` leaves one register complemented, and the
check must then fail on it. With ``gen_column[3].u_load_stage.out_data[0]``
it does (4 of 6 items, 163 s). The first choice, ``u_ingress.load_valid``,
passed: the check proved all 13,878 next states with that register left
complemented, which shows that it can pair some single inverted registers,
though not the 5,417 together. The own check ``complement-proof`` also reads
synthesis's whole-netlist proof of the rewrite (86,043 pairs proven, 0
unproven). Both checks were run by hand after the sign-off below, with the
commands that ``scripts/signoff_all.sh`` now gives them.

Own checks
----------

.. code-block:: text

   cell_goal: PASS, 63,313 cells besides 650 spares
   signoff_all: complement-proof passed
   PASS timing
   PASS dropin
   check_notes: PASS

All 19 own and view checks of level ``r12`` passed. ``check-views`` first
failed in ``scripts/signoff_all.sh`` on the integration notes, whose release
1.2 tables still gave run 24's figures. Its timing part passed. The tables
were filled from the new views, and ``make r12-check-views`` then passed.

Power and cells by group
------------------------

``scripts/power_groups.py`` splits sign-off's power table by group of cells,
on the routed block of each release. It now knows the spare cells and the
ingress delay cells.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group
     - Cells, 1.1 (run 19)
     - Cells, 1.2 (run 25)
     - mW, 1.1
     - mW, 1.2
   * - Macros, Liberty power and stated figure
     - 20
     - 20
     - 101.523
     - 101.247
   * - Flops (1.2: 100 spare flops among them)
     - 12,704
     - 12,805
     - 20.834
     - 16.225
   * - Clock gates
     - 10
     - 51
     - 0.031
     - 0.054
   * - Clock buffers
     - 1,057
     - 1,160
     - 16.418
     - 11.104
   * - Dummy loads
     - 107
     - 0
     - 0.251
     - 0
   * - Delay buffers
     - 14
     - 147
     - 0.208
     - 2.030
   * - Synthesized logic
     - 35,606
     - 32,478
     - 6.121
     - 6.008
   * - Repair and placement buffers (hold cells among them)
     - 14,388 (5,989)
     - 13,948 (5,431)
     - 3.434
     - 3.558
   * - Flop output inverters
     - 7,344
     - 1,519
     - 0.948
     - 0.512
   * - Port, scan hop, ingress delay and other buffers
     - 763
     - 1,305
     - 0.166
     - 0.191
   * - ECO 1 cells
     - 3,430
     - 0
     - 0.014
     - 0
   * - Spare gates and ties
     - 0
     - 550
     - 0
     - 0.001
   * - Total
     - 75,443
     - 63,983
     - 149.949
     - 140.931

The column totals count every instance that is not a tap or a filler, the
macros included. Release 1.2's flops lose 4.6 mW and the clock network 3.7 mW
(16.908 to 13.188 mW in sign-off's clock group), since the gated registers
are clocked only when they load. The delay that balances the nested gates
(133 more delay buffers, 1.8 mW) is the largest new cost. The flop output
inverters fall by 5,825 cells and 0.44 mW. The hold cells fall by only 558,
since the SRAM read paths are still repaired before routing (2,580 of the
5,431 hold cells lie between an SRAM output and a flop).

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (sign-off)
     - Release 1.1 (run 19)
     - Release 1.2 (run 25)
     - Goal of 1.2
   * - Power at SS in the workload
     - 149.949 mW
     - 140.93 mW
     - at most 145.0 mW
   * - Placed cells, spare cells aside
     - 75,423
     - 63,313
     - at most 68,000
   * - Setup at SS
     - +5.7 ps
     - +11.5 ps
     - at least 0
   * - Hold at FF
     - +5.0 ps
     - +8.3 ps
     - at least 0
   * - Ingress inputs at the budgets, setup at SS and hold at FF
     - 10.0 ps and 17.0 ps
     - 12.7 ps and 9.3 ps
     - at least 0
   * - Wire length
     - 1,080,180 um
     - 999,310 um
     -
   * - Cell area
     - 11,434.7 um2
     - 10,731 um2
     -

Slack by mode and corner
------------------------

Sign-off's worst slack of each check, release 1.1 (run 19) against release 1.2
(run 25), in ps, with release 1.2's worst path.

.. list-table::
   :header-rows: 1
   :widths: 10 10 8 12 12 48

   * - Check
     - Mode
     - Corner
     - 1.1
     - 1.2
     - Worst path of 1.2
   * - setup
     - func
     - SS
     - +5.7
     - +11.5
     - ``u_code_buffer.slot[1][216]`` to ``gen_engine[1]...addr_q[0]``
   * - hold
     - func
     - SS
     - +13.0
     - +10.2
     - ``u_lane1.u_fine.u_macro/rd_out[135]`` to ``u_lane1.fine_boundaries[119]``
   * - setup
     - func
     - TT
     - +146.5
     - +141.3
     - ``score_ready`` to ``u_egress.score_data[59]``
   * - hold
     - func
     - TT
     - +17.6
     - +17.5
     - ``gen_column[3].u_load_stage.out_data[146]`` to ``gen_engine[0]...wdata_q[146]``
   * - setup
     - func
     - FF
     - +206.6
     - +185.9
     - ``score_ready`` to ``u_egress.score_data[59]``
   * - hold
     - func
     - FF
     - +5.0
     - +8.4
     - ``gen_engine[3].u_engine.sum[8]`` to ``u_score_sum...partial[1][8]``
   * - setup
     - shift
     - SS
     - +4,618.8
     - +4,558.7
     - ``scan_en`` to ``u_code_buffer.slot[0][226]/SE``
   * - hold
     - shift
     - SS
     - +13.0
     - +10.2
     - as in ``func``
   * - setup
     - shift
     - TT
     - +4,980.3
     - +4,927.1
     - ``scan_en`` to ``u_code_buffer.slot[0][226]/SE``
   * - hold
     - shift
     - TT
     - +17.6
     - +17.5
     - as in ``func``
   * - setup
     - shift
     - FF
     - +5,166.5
     - +5,120.7
     - ``scan_en`` to ``u_code_buffer.slot[1][226]/SE``
   * - hold
     - shift
     - FF
     - +5.0
     - +8.3
     - ``scan_en`` to ``gen_engine[4].u_engine.u_top.we_q/SE``

In run 25 the clock pin slew is 50.2 ps at TT (release 1.1: 53.7 ps), the
port registers of ``clk`` lie within 19.9, 20.8 and 21.1 ps of the mean at SS,
TT and FF (37.4, 35.5 and 34.2 ps), IR drop is 1.49% on VDD and 1.59% on VSS
(1.53% and 1.80%), and the SLVT share is 14.9% (13.0%). The views give
``clk`` an insertion of 527.9 ps at SS (467.4 ps), and the starting
utilization is 49.60% (50.31%). The layout picture ``doc/layout_r12.png`` is
drawn from this block.

Run times at 14 threads: ECO 39.2 min, final 7 min, views 6 min at 10
threads, sign-off 14 min at ``-j 10``, and each ``--only rtl`` run of
``complement-rtl`` about 3 min.

Not run or open
---------------

- The ``rtl`` check on the routed block stays open under its ``tool:`` rows,
  with ``complement-rtl`` standing in.
- The SRAM read paths are still repaired for hold before routing.
- Release 1.0's ECO scripts, which releases 1.0 and 1.1 use, keep the old
  order. Both levels pass sign-off's hold, and changing them would rebuild
  release 1.0.
- ``make signoff`` from a clean checkout with an empty ``build/`` was not run.
