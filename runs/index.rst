Runs
====

Each run that decided something has a record beside this table. Slack is at
the SS corner with 5% derates and the specification's uncertainty, and hold at
the FF corner. "Ideal" means before the clock tree. Cells are standard cells
without fill, taps included. Area is the design area that the flow reports
(standard cells without fill, taps and macros), where it was kept.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 01 first synthesis
     - ``d861388``
     - synthesis
     -
     -
     -
     -
     -
     - 60,670
     -
   * - 02 routability placement
     - ``d861388``
     - global placement, stopped
     -
     -
     -
     - 0.46 (placer)
     -
     -
     -
   * - 03 placement, no scan
     - ``d861388``
     - global route
     - 0.0 (ideal)
     - 0.0
     - -0.7 (ideal)
     - 0
     -
     - 66,023
     -
   * - 04 placement with scan
     - ``d861388``
     - placement
     - -4.3 (ideal)
     - -146
     - -0.2 (ideal)
     -
     -
     - 66,435
     -
   * - 05 first clock tree
     - ``d861388``
     - clock tree, stopped in repair
     - -73.9
     - -6,721
     -
     -
     -
     -
     -
   * - 06 bench and mutants
     - ``ff1966c``
     - RTL
     -
     -
     -
     -
     -
     -
     -
   * - 07 gate enables
     - ``ff1966c``
     - clock tree, stopped in repair
     - -57.6
     - -13,505
     -
     -
     -
     - 65,626
     -
   * - 08 frozen RTL, full pass
     - ``c5cbbdc``
     - global route, stopped in hold repair
     - +0.055 (estimated wires)
     - 0
     - -19.8
     - 0
     -
     - 66,718 placed
     - 43,000 (placed)
   * - 09 macro clock lead, scan order, routed
     - ``c5cbbdc``
     - GDS, sign-off
     - -36.4 (extracted)
     - -1,779
     - -13.4 (extracted)
     - 0
     - 0 (router), DRC deck pass
     - 70,154 and 12,001 taps
     - 43,561
   * - 09b timing ECO on run 09, stopped
     - ``c5cbbdc``
     - ECO, stopped in the reroute
     - +0.027 (ECO session, before reroute)
     - 0
     - +5.0 (ECO session, before reroute)
     -
     - 6,004 (router, stopped)
     -
     -
   * - 10 grid of M7 bundles, balanced gated branches, margins
     - ``c5cbbdc``
     - global route; detailed route stopped with the session
     - -8.70 (estimated wires)
     - -17.0
     - +3.07 (estimated wires)
     - 0
     -
     - 84,877 (global route)
     - 43,764 (global route)
   * - 11 run 10 rebuilt, full sign-off
     - ``c5cbbdc``
     - sign-off
     - -36.1
     -
     - +8.3
     - 0
     - 0
     -
     - 11,063.7
   * - 12 ECO with flavour swaps
     - ``c5cbbdc``
     - sign-off groups slack, clocks, electrical, ir
     - +2.8
     - 0
     - +8.3
     - 0
     - 0 (router)
     -
     -
   * - 13 clock repeaters and port balance
     - ``c5cbbdc``
     - sign-off
     - +10.0
     - 0
     - +2.7
     - 0
     - 0
     - 71,884
     - 10,967.4
   * - 14 ECO port trim on run 13's route
     - ``c5cbbdc``
     - ECO, final; sign-off clocks group
     - +9.6 (ECO)
     - 0
     - +2.6 (ECO)
     - 0
     - 0 (router)
     -
     -
   * - 15 clean rebuild, release 1.0
     - ``c5cbbdc``
     - sign-off, SIGNOFF PASS
     - +9.8
     - 0
     - +2.6
     - 0
     - 0
     - 71,874
     - 10,965.9
   * - 16 hand-off views, release 1.0.1
     - ``c5cbbdc``
     - sign-off, SIGNOFF PASS
     - +9.8
     - 0
     - +2.6
     - 0
     - 0
     - 71,874
     - 10,965.9
   * - 17 ECO 1 on release 1.0's block (attempt 6)
     - ``c5cbbdc`` and ``eco/load_hold.patch``
     - ECO routed, timing missed
     - -104.4 (ECO)
     - -13,107.4 (ECO)
     - +5.1 (ECO)
     -
     - 0 (router)
     - 74,963 (ECO's count)
     -
   * - 18 release 1.0 rebuilt, ECO 1 with enable trees (attempt 9)
     - ``c5cbbdc`` and ``eco/load_hold.patch``
     - ECO 1 sign-off, SIGNOFF FAIL (power goal)
     - +5.7
     - 0
     - +5.0
     - 0
     - 0
     - 75,423
     - 11,434.7
   * - 19 ECO 1's power derivation corrected, stage run again (attempt 11)
     - ``c5cbbdc`` and ``eco/load_hold.patch``
     - ECO 1 sign-off, SIGNOFF PASS
     - +5.7
     - 0
     - +5.0
     - 0
     - 0
     - 75,423
     - 11,434.7
   * - 20 release 1.1.1: ``make signoff`` over both levels
     - ``c5cbbdc`` and ``eco/load_hold.patch``
     - both levels signed off, SIGNOFF PASS
     - +9.8 and +5.7
     - 0
     - +2.6 and +5.0
     - 0
     - 0
     - 71,874 and 75,423
     - 10,966 and 11,434.7
   * - 21 release 1.2: RTL patch and synthesis with register clock gates
     - ``c5cbbdc``, ``eco/load_hold.patch``, ``eco/tready_copy.patch``
     - synthesis
     -
     -
     -
     -
     -
     - 57,667
     - 40,025
   * - 22 release 1.2: complement registers, floorplan, placement with spares, tree
     - ``c5cbbdc``, ``eco/load_hold.patch``, ``eco/tready_copy.patch``
     - clock tree
     - +15.0 (estimate, margin met)
     -
     - +10.3 (estimate)
     -
     -
     - 62,755 and 650 spares
     -
   * - 23 release 1.2: global and detailed route, ECO
     - ``c5cbbdc``, ``eco/load_hold.patch``, ``eco/tready_copy.patch``
     - routed, ECO passed
     - +10.8 (flow's extraction)
     - 0
     - +8.3 (flow's extraction)
     - 0
     - 0
     -
     -
   * - 24 release 1.2: final, views, own checks, sign-off
     - ``c5cbbdc``, ``eco/load_hold.patch``, ``eco/tready_copy.patch``
     - SIGNOFF FAIL (slack, rtl, record)
     - +11.5
     - 0
     - -8.6
     - 0
     - 0
     - 63,959 with 650 spares
     - 10,730.5
   * - 25 release 1.2: ECO on sign-off's port budgets, sign-off
     - ``c5cbbdc``, ``eco/load_hold.patch``, ``eco/tready_copy.patch``
     - SIGNOFF OPEN (rtl, ``tool:`` rows)
     - +11.5
     - 0
     - +8.3
     - 0
     - 0
     - 63,963 with 650 spares
     - 10,731
   * - 26 release 1.2 rebuilt from an empty ``build/``
     - ``c5cbbdc``, ``eco/load_hold.patch``, ``eco/tready_copy.patch``
     - final, equal to run 25 (views and sign-off not run)
     - +11.5 (flow's extraction)
     - 0
     - +8.1 (flow's extraction)
     - 0
     - 0
     - 63,963 with 650 spares
     -
   * - 27 release 1.1.2: reset and crossing mends from the start of the flow
     - ``2e3516f`` (``rtl/`` with the load hold and the mends)
     - detailed route, 0 violations; ECO stopped on DRT-1231
     - +15.0 (global route, estimated)
     - 0
     -
     - 0
     - 0
     - 74,911 (global route)
     -
   * - 28 release 1.1.2: ECO with a full detailed route, views, sign-off
     - ``2e3516f`` (``rtl/`` with the load hold and the mends)
     - SIGNOFF PASS (own check ``check-views`` fails on the drop-in)
     - +7.0
     - 0
     - +4.7
     - 0
     - 0
     - 75,008
     - 11,377
   * - 29 release 1.1.3: refused-beat mend in gates and release 1.1's pins, ECO on run 27's block, views, sign-off
     - ``b56cdf3`` (``rtl/`` with the refused-beat mend)
     - SIGNOFF PASS (own check ``check-views`` fails on 12 view timings)
     - +3.5
     - 0
     - +5.9
     - 0
     - 0
     - 75,055
     - 11,381
