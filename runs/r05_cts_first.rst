Run 05: first clock tree, stopped
=================================

The clock tree was built on the placement of run 04, with timing repair in the
hook after the tree (``flow/hooks/post_cts.tcl``) and the SDC read again so that
the port budgets count from the built tree.

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 53 delay buffers
      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
       380* |       3 |     113 |       12 |      7 |     8 |    +0.0% | -233.580 |    -8333.3 |   -47296.3 |   1173 | u_config_ring.ring_out\[4\]$_SDFF_PP0_/SE

The worst endpoint was the scan enable of a ring flop. The flow times
``scan_en`` against ``clk``, so the bound on the ``clk`` to ``ring_clk``
crossing (one core period) held it at the 53 ring flops. The shift mode times
that pin against ``ring_clk`` on its own, so the flow's SDC now leaves its
setup there to the shift mode. The repair was stopped and the tree built again.

.. code-block:: text

        100* |       4 |      82 |       12 |      0 |     5 |    +0.0% |  -74.179 |    -7723.7 |   -38015.5 |   1129 | u_ingress.load_drops\[7\]$_SDFFE_PP0P_/D
       1040* |       2 |     427 |       66 |     13 |    33 |    +0.0% |  -73.905 |    -6721.4 |   -11988.8 |   1129 | u_ingress.load_drops\[7\]$_SDFFE_PP0P_/D

With the scan enable out of the way, 1,129 endpoints still missed by up to
74 ps after 1,040 repair iterations. They were the lanes' feature registers and
the drop counters, all fed by ``s_axis_tvalid`` through the beat decode: the
input budget leaves 482 ps, and the decode fanned out to about 800 load
enables. Repair cannot shorten a fanout that the RTL asks for, so the run was
stopped and the RTL changed (commit ``ff1966c``, see run 06): the lanes load their
features on every cycle in which beat 1 may arrive, beat 0 and the load
register sample every beat that may be taken, and the drop counters count one
edge after the beat. The bench passes with the same interval and latency.
