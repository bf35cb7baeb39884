Run 14: port register trim in the ECO, on run 13's routed block
================================================================

Run 14 reruns the ECO and the final stage of run 13 with the port register
trim of ``30a810b`` (design review R10-2), from run 13's routed block
(``5_route_base.odb``, unchanged). Thread count: 4 for the ECO and the final
stage (``make eco FLOW_THREADS=4 ECO_ACCEPT_MISS=1``, then ``make final
FLOW_THREADS=4 ECO_ACCEPT_MISS=1``). It served to try the new ECO steps before
the clean rebuild of run 15, and decided that the trim closes the port skew in
the ECO's extraction, which equalled sign-off's in run 13.

Cause
-----

Run 13's sign-off read 72 of 1,101 port registers up to 49.0 ps behind the
mean clock arrival at SS (46.7 ps at FF) against 45.45 ps. A probe on run 13's
routed block, with the ECO's extraction and sign-off's way of taking the
latency (mean of the earliest and latest arrival of the active edge, macros
left out), gave the same figures: mean 487.0 ps at slow, latest port register
+49.0 ps at slow and +46.7 ps at fast. Every leaf net that holds port
registers is driven by a port balance buffer. The late ones are ingress and
lane leaves whose balance buffer (``BUFx8``, 25 to 32 ps at slow, 15 to 18 ps
at fast) hangs on a leaf buffer that drives only it; the estimate had placed
them within 17 ps of the mean.

A Vt flavour step of the balance buffers alone (LVT to SLVT on the 13 leaves
beyond 36 ps, tried in the probe) moved them only 5 ps at slow and 1.5 ps at
fast: 44.2 ps and 45.0 ps after it, too close to the bar.

Fix
---

The ECO's first step (``flow/eco/eco_ports.tcl`` with
``flow/eco/port_trim.tcl``) takes out the balance buffer of each leaf whose
port registers lie more than 40 ps behind the mean at slow or fast, where the
buffer's delay, measured at each corner, brings them back within 40 ps. The
leaf buffer then drives the registers directly; the joined nets are routed in
a route session of their own, and the ECO proper starts from that block and
extracts it again, so that its repair times the new clock. A leaf still
beyond 40 ps afterwards would get its driver stepped one flavour (none did).

Results (ECO report ``5_4_eco.rpt`` and ``5_4_eco_ports.rpt``)
--------------------------------------------------------------

.. code-block:: text

   port_balance_2529047: 18 port registers up to 48.8 ps behind the mean; without the buffer slow 16.7 to 17.5 ps (buffer 31.3 ps), fast 27.5 to 28.4 ps (buffer 18.2 ps)
   buffers taken out: 8
   port balance: 8 buffers taken out (5_4_eco_ports.rpt), 0 leaf drivers stepped a flavour, target 40 ps
   port registers before repair: slow -25.6 to 38.1 ps, fast -14.9 to 36.4 ps from the mean
   port registers routed: slow -25.4 to 38.0 ps, fast -14.7 to 36.2 ps from the mean
   flavour swaps: 641 cells (499 RVT to LVT, 142 LVT to SLVT), 0 undone for hold, SLVT share 11.6%
   route sessions: 1, router violations: 0
   time: 75.1 min repair, 153.8 min in all
   eco: PASS

.. list-table:: Before and after, ECO's extraction (ps)
   :header-rows: 1

   * - Figure
     - Run 13 ECO
     - Run 14 ECO
   * - Latest port register behind the mean, slow
     - +49.0
     - +38.0
   * - Latest port register behind the mean, fast
     - +46.7
     - +36.2
   * - Earliest port register, slow / fast
     - -25.8 / -15.0
     - -25.4 / -14.7
   * - Setup at slow, routed
     - +10.049
     - +9.592
   * - Hold at fast, routed
     - +2.715
     - +2.571
   * - Hold at fast before the ECO's repair
     - (not recorded)
     - +3.511

Taking the buffers out made the ingress registers launch 15 to 18 ps earlier
at fast; the worst hold at fast before the repair was +3.5 ps, and the repair
held it at its 8 ps margin until routing (+2.6 ps routed), without a hold
buffer of its own.

Time: the port step and its route took 62 minutes at 4 threads (while run 15's
detailed route ran beside it at 14), the ECO proper 92 minutes.

Sign-off's clocks group
-----------------------

``signoff run signoff/borax_tse.toml --only clocks --out
build/signoff/r14_clocks -j 3`` on the final block (25 minutes): every port
skew and clock slew item passed, and the three port skew rows of
``signoff/pending`` failed only because nothing failed under them any more,
so they were removed.

.. code-block:: text

   port_skew/func/SS/clk pass 0.037974 ns (at most 0.04545), u_ingress.beat0_data[92]$_DFFE_PP_/CLK at 0.5245, mean 0.4865; 0 of 1101 port registers over
   port_skew/func/TT/clk pass 0.036753 ns (at most 0.04545), u_ingress.load_data[28]$_DFFE_PP_/CLK at 0.4084, mean 0.3717; 0 of 1101 port registers over
   port_skew/func/FF/clk pass 0.036226 ns (at most 0.04545), u_ingress.load_data[28]$_DFFE_PP_/CLK at 0.3437, mean 0.3075; 0 of 1101 port registers over
   slew/func/TT pass 54.953 ps (at most 60), gen_column[3].u_load_stage.out_data[3]$_DFF_P_/CLK; 0 of 12704 pins over

Not checked
-----------

- Only the clocks group of sign-off was run on run 14's block; run 15
  rebuilds the same route from a clean checkout and is signed off in full.
  The TT corner is not timed by the ECO.
- The balance's estimate of its own nets is not corrected; the trim takes
  out what the estimate misplaced.
