Run 23: release 1.2's global and detailed routing and its ECO
=============================================================

Run 23 routes run 22's tree database of release 1.2 and closes it with the
post-route ECO, in ``/work/main`` at 14 threads (``make r12-grt``,
``r12-route`` and ``r12-eco FLOW_THREADS=14 R12_PLACE_THREADS=8``).

Global route
------------

The global route took 19 min 24 s with no overflow. Its repair brought setup
from -38.9 ps (``u_egress.score_queue[1][21]``) to the 15 ps margin with 254
resized cells, and hold repair added 719 hold cells, again mostly on the
engines' SRAM read paths, which the estimate reads at +6.8 ps.

.. code-block:: text

   M3             1711657        486157           28.40%             0 /  0 /  0
   M5             1536747        360198           23.44%             0 /  0 /  0
   Total          8741690       1698126           19.43%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1135340 um

Detailed route
--------------

The detailed route took 54 min 57 s and ended with 0 violations (73,227
after the first pass, 1,375 after the fifth, 201 after the eighth).

ECO
---

Release 1.0's ECO stopped in its slew repair with RSZ-3006 on its first run.
The register ``u_ingress.load_data[121]`` stores its complement, so its QN
drives the column stage 60 um away and both lanes' write data registers with
no inverter between, and every load is a scan flop, which release 1.0's ECO
holds with ``dont_touch`` during the whole repair. ``flow/r12/eco.tcl`` holds
the scan enable nets and their buffers during the slew repair and the flops
and gates only from the setup repair on. Its second run passed in 43 min 56 s.

.. code-block:: text

   eco: before: setup at slow: WNS -25.5 ps, TNS -472.2 ps, 50 failing endpoints
   eco: before: hold at fast: WNS 5.1 ps, TNS 0.0 ps, 0 failing endpoints
   eco: before: 11 max slew and 0 max capacitance violations
   eco: 234 cells swapped to a faster flavour (100 RVT to LVT, 135 LVT to SLVT), 0 swaps undone for hold
   eco: 34 new, 235 resized and 1 moved cells, 59 nets changed, 0 wires freed
   eco: routed: setup at slow: WNS 10.8 ps, TNS 0.0 ps, 0 failing endpoints
   eco: routed: hold at fast: WNS 8.3 ps, TNS 0.0 ps, 0 failing endpoints
   eco: routed: 0 max slew and 0 max capacitance violations
   eco: routed: port registers slow -18.0 to 19.8 ps, fast -18.1 to 20.9 ps from the mean
   eco: PASS

The ECO's detailed route stopped once on DRT-1231 and routed clean in its
second session. These are the flow's figures on its own extraction. The
sign-off figures are in the release note once sign-off has run.

Not run or open
---------------

- The SRAM read paths were still repaired for hold before routing (see run
  22), which added 719 more hold cells at global route.
