Run 09b: timing ECO on the routed block of run 09, stopped in the reroute
===========================================================================

The ECO stage of ``2040664`` was run once on the routed database of run 09
(``5_route_base.odb``, the flow of ``8ebaf90`` through detailed routing) at 10
threads. At that commit the stage always repaired timing. From ``8ebaf90`` on,
the same repair runs only with ``ECO_REPAIR=1``. The session was stopped in
its second detailed route, and its database was not kept. Every figure
below comes from that session's log, kept as
``build/logs/5_4_eco_attempt1.log``, so nothing here can be checked against a
saved database or a second extraction.

Repair
------

The stage renamed the 359 nets that carried an instance's name, extracted the
block with OpenRCX and timed it at the slow and fast corners.

.. code-block:: text

   eco: renamed 359 nets that carried an instance's name
   [INFO RCX-0045] Extract 73888 nets, 902883 rsegs, 902883 caps, 1579730 ccs
   eco: before: setup (slow) WNS -36.4 ps, TNS -1779.1 ps, 159 failing; hold (fast) WNS -21.0 ps, TNS -449.7 ps, 94 failing
   eco: removed 172024 fillers
   eco: repairing setup, margin 0 ps
       final |       0 |     233 |        0 |      0 |    17 |    +0.0% |    0.027 |        0.0 |        0.0 |      0 | gen_engine\[5\].u_engine.level2_node\[10\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 233 instances: 209 up, 0 up match, 0 down, 24 VT
   [INFO RSZ-0043] Swapped pins on 17 instances.
   eco: repairing hold, margin 5 ps
       final |       0 |      15 |            0 |    +0.0% |   5.027 |   0.000 | u_ingress.doc_tag[27]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 15 hold buffers.
   eco: 151 new and 148 resized or moved cells, 622 nets changed, 0 wires freed here
   eco: 623 nets to route, listed in 5_eco_nets.rpt; 73136 nets had wires before the edits

The setup and hold figures after repair are the session's own timing, with
the extracted parasitics of the block before the edits and estimated wires on
the changed nets. They were never confirmed on routed wires.

Reroute
-------

The first detailed route of the 623 open nets stopped on DRT-1231 at the scan
enable pins of two flops beside new or moved cells, with 6,000 violations in
the first pass.

.. code-block:: text

   [ERROR DRT-1231] Pin gen_engine\[3\].u_engine.top_nodes\[0\]\[78\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin gen_engine\[5\].u_engine.u_top.wdata_q\[193\]$_DFF_P_/SE does not have access point
   eco: freeing net28697 for gen_engine\[3\].u_engine.top_nodes\[0\]\[78\]$_DFF_P_/SE
   eco: freeing net28841 for gen_engine\[5\].u_engine.u_top.wdata_q\[193\]$_DFF_P_/SE
   eco: detailed route, attempt 2

The script then destroyed the whole wire of each named net, which are scan
enable nets that reach many flops, and routed again in the same session. That
route started from the 6,000 violations left by the first one and stalled.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13179.
   [INFO DRT-0199]   Number of violations = 7083.
   [INFO DRT-0199]   Number of violations = 6053.
   [INFO DRT-0199]   Number of violations = 6004.
   [INFO DRT-0199]   Number of violations = 6004.
   make: *** [flow/flow.mk:91: eco] Terminated

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (extracted)
     - After repair (session's own timing)
     - After reroute
   * - Setup WNS at SS
     - -36.4 ps
     - +0.027 ps
     - not reached
   * - Setup TNS at SS
     - -1,779.1 ps
     - 0
     - not reached
   * - Setup endpoints failing
     - 159
     - 0
     - not reached
   * - Hold WNS at FF
     - -21.0 ps
     - +5.0 ps
     - not reached
   * - Hold TNS at FF
     - -449.7 ps
     - 0
     - not reached
   * - Router violations
     - 0
     -
     - 6,004 after 10 iterations, stopped

Cause and fix
-------------

The repair works. The reroute does not, for three reasons. The new and moved
cells took the pin access of their neighbours' scan enable pins. Freeing a net
on DRT-1231 removes the whole scan enable net and not just the blocked
connection. A second route in the same session inherits the first one's
violations. The ECO stage was made rename only in ``8ebaf90``, so run 09
was signed off as routed. The ECO stage is being rewritten (design review
R09-3).

The ECO times the block with the flow's constraints, in which ``scan_en`` is
free, so its worst hold endpoint before repair was a scan input
(``gen_engine[1].u_engine.walk_valid[0]``, pin SI, -21.0 ps). Sign-off holds
``scan_en`` low in ``func`` and found -13.4 ps on 32 endpoints there, and
-11.7 ps on that scan input in ``shift``. The setup
figures agree with sign-off (-36.4 ps), apart from one endpoint (159 against
160).

Not kept or not checked: the repaired database, its extraction, and any
sign-off of it.
