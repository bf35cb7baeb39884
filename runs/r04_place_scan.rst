Run 04: placement with scan flops
=================================

The same netlist as run 03, with every plain flop swapped for its scan twin
after the floorplan and the eight chains stitched by location after global
placement (flow at ``5f4cf5b`` with the scan hooks wired, RTL of ``d861388``).

.. code-block:: text

   Scan swap: 12688 flops now scan flops
   Scan swap: 7 flops with asynchronous set or reset kept plain
   Scan swap: 6 synchronizer first stages kept plain
   Scan stitch: chain 0 on clk, 1806 flops, 2526 um between flops
   Scan stitch: chain 7 on ring_clk, 44 flops, 95 um between flops
   worst slack max -4.3
   tns max -146.1
   report_place: 66435 standard cells, LVT 23475, RVT 33659, SLVT 9301 (14.0%)

.. list-table:: Placed timing at SS after repair, ideal clocks
   :header-rows: 1

   * - Figure
     - Run 03, no scan
     - Run 04, scan
   * - Worst setup slack
     - 0.0 ps
     - -4.3 ps
   * - Total negative slack
     - 0.0 ps
     - -146 ps
   * - Worst select path (R7)
     - +16.3 ps
     - +10.7 ps
   * - Worst lane path (R8)
     - +31.8 ps
     - -4.0 ps
   * - Standard cells
     - 66,023
     - 66,435
   * - SLVT share
     - 14.0%
     - 14.0%

Scan costs about 6 ps on the select path and 36 ps on the lane path, where the
lane's feature registers load straight from the stream. The worst slack is
within 1% of the period, well inside the 5% that the trial netlist allows.
