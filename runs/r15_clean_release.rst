Run 15: clean rebuild and release 1.0
=====================================

Run 15 rebuilds the block from a clean checkout with an empty ``build/``
folder, signs it off and makes the release run. The checkout was a clone of
``2028fb3`` outside the working tree:

.. code-block:: text

   make cts FLOW_THREADS=10                    # 2028fb3: platform to clock tree
   make route FLOW_THREADS=14                  # 2028fb3: global and detailed routing
   git pull                                    # to 30a810b: the ECO's port trim
   make final FLOW_THREADS=14 ECO_ACCEPT_MISS=1
   git pull                                    # to db07b16: run 14's views committed
   make signoff THREADS=10 FLOW_THREADS=14 ECO_ACCEPT_MISS=1 SIGNOFF_ARGS=--record
   signoff run signoff/borax_tse.toml --release --out build/signoff/release -j 5

Neither pull changed an input of the stages through routing; the second one
changed only the committed views, ``signoff/pending`` and documents, so no
stage ran again after it. The ECO passed its own verdict, so
``ECO_ACCEPT_MISS=1`` was given but not used; it is part of the ECO's settings
digest.

Reproduction
------------

Every stage through detailed routing wrote the same database as run 13, by
the checksums that the flow prints (``sha1sum .odb``), except the global
route database, whose checksum differs while the detailed route written from
it is equal:

.. code-block:: text

   stage          run 13                  run 15
   3_3_place_gp   2b9965e2aff53aa1dde1    2b9965e2aff53aa1dde1
   3_5_place_dp   b41bae388afd4da67977    b41bae388afd4da67977
   4_1_cts        480fe24504985d089470    480fe24504985d089470
   5_1_grt        225da6112dce04abe090    eaa13de51efff8435aa6
   5_2_route      43d8f5adbdd69a3fad48    43d8f5adbdd69a3fad48
   5_3_fillcell   77b59f498ba7552c087b    77b59f498ba7552c087b

The ECO at 14 threads wrote the same report, the same extracted parasitics
(but for the date line) and the same final database (``6_final.odb``, SHA-256
equal) as run 14's ECO at 4 threads, and the netlist, LEF, Liberty and SDC
views are equal to run 14's. The ``[[rebuilt]]`` check therefore compared the
views committed from run 14's build with run 15's rebuild.

Times
-----

Clock tree 18 minutes at 10 threads; global route 31 and detailed route 85
minutes at 14 threads (run 14's ECO ran beside them at 4 threads); ECO 62
minutes at 14 threads (35.7 for the port trim, its route and the repair, 26.5 for the route);
final stage about 12 minutes; views, own checks and sign-off 37 minutes.

ECO
---

.. code-block:: text

   port balance: 8 buffers taken out (5_4_eco_ports.rpt), 0 leaf drivers stepped a flavour, target 40 ps
   port registers before repair: slow -25.6 to 38.1 ps, fast -14.9 to 36.4 ps from the mean
   port registers routed: slow -25.4 to 38.0 ps, fast -14.7 to 36.2 ps from the mean
   flavour swaps: 641 cells (499 RVT to LVT, 142 LVT to SLVT), 0 undone for hold, SLVT share 11.6%
   route sessions: 1, router violations: 0

   corner   check  figure             before       repaired         routed
   slow     setup  wns               -28.300         10.079          9.592
   slow     setup  failing           117.000          0.000          0.000
   fast     hold   wns                 3.511          8.008          2.571
   all      max    slew                    6              0              0

   eco: PASS

Sign-off
--------

``make signoff THREADS=10 FLOW_THREADS=14 ECO_ACCEPT_MISS=1
SIGNOFF_ARGS=--record`` at ``db07b16`` in the clean checkout: views, own
checks and sign-off in 37 minutes.

.. code-block:: text

   SIGNOFF PASS borax_tse: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   setup/func/SS pass 0.009837 ns (at least 0), u_code_buffer.slot[1][137]$_DFFE_PP_/QN to gen_engine[3].u_engine.level1_node[8]$_DFF_P_/D
   hold/func/FF pass 0.002571 ns (at least 0), u_lane1.fine_row_index[3]$_DFF_P_/QN to u_code_buffer.slot[0][255]$_DFFE_PP_/D
   hold/func/TT pass 0.018012 ns (at least 0)
   port_skew/func/SS/clk pass 0.037974 ns (at most 0.04545), u_ingress.beat0_data[92]$_DFFE_PP_/CLK at 0.5245, mean 0.4865; 0 of 1101 port registers over
   port_skew/func/TT/clk pass 0.036753 ns (at most 0.04545), u_ingress.load_data[28]$_DFFE_PP_/CLK at 0.4084, mean 0.3717; 0 of 1101 port registers over
   port_skew/func/FF/clk pass 0.036226 ns (at most 0.04545), u_ingress.load_data[28]$_DFFE_PP_/CLK at 0.3437, mean 0.3075; 0 of 1101 port registers over
   slew/func/TT pass 54.953 ps (at most 60), gen_column[3].u_load_stage.out_data[3]$_DFF_P_/CLK; 0 of 12704 pins over
   slew/func/SS pass 0 pins over; worst _060136_/A1 0.2874 ns (at most 0.32)
   drop/VDD pass 1.5365 % (at most 3), 9.68 mV at clkbuf_leaf_39_gen_engine[0].u_engine.gated_clk_regs (108.918, 219.51)
   drop/VSS pass 1.8287 % (at most 3), 11.5 mV at clkbuf_leaf_23_clk_regs (4.59, 148.5)
   total pass 151.1 mW on the run test=workload, mode func, corner SS
   rebuilt 11 of 11 items passed

   signoff_all: missed: none
   13 passed, 0 failed

Own checks: SLVT share 13.6% of 71,845 placed standard cells; starting
utilization 50.31%; keep-out empty; feed points match the M7 grid; nothing
above M7; track use M5 14.0%, M6 15.5%, M7 5.6% of the free tracks for
signals; 12,691 flops in the chains; every chain shifted in simulation of
the routed netlist; four-state reset simulation; ``make check-views``.
``runs/signoff.csv`` was renewed by this run.

.. list-table:: Run 13 against run 15 (sign-off)
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 15
   * - Verdict
     - FAIL (clocks)
     - PASS
   * - Port skew SS / TT / FF (ps)
     - 49.0 / 47.6 / 46.7
     - 38.0 / 36.8 / 36.2
   * - Setup at SS (ps)
     - +10.049
     - +9.837
   * - Hold at FF / TT (ps)
     - +2.715 / +18.444
     - +2.571 / +18.012
   * - Drop VDD / VSS (%)
     - 1.5365 / 1.8402
     - 1.5365 / 1.8287
   * - Power at SS (mW)
     - 151.126
     - 151.093
   * - Cell area (um2)
     - 10,967.4
     - 10,965.9

Sign-off read setup at SS 0.2 ps better than the ECO's own extraction
(+9.592 ps); hold at FF equals it.

Release run
-----------

``signoff run signoff/borax_tse.toml --release --out build/signoff/release -j 5``
in the same checkout, beside the sign-off (60 minutes, drc the longest at
3,599 s):

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  clocks       16 of 16 items passed, 1435 s
   PASS  mutants      2 of 2 items passed, 3270 s
   PASS  drc          3 of 3 items passed, 3599 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS borax_tse: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Its record check compared the figures with ``runs/signoff.csv`` as the
sign-off run had renewed it: 19 of 19 within the bar.

Not checked
-----------

- The lock check has nothing to compare in a checkout outside the project's
  folder (``N/A lock: there is no ../shared/lock``). It was run on the
  working tree at ``db07b16`` instead (``signoff run --only lock``): 2 of 2
  items passed.
- The GDS and SPEF views carry their write date, so their checksums are not
  compared between builds; sign-off's drc, lvs and parasitics checks read
  run 15's own.
