Run 03: placement and global route of the trial floorplan
=========================================================

Placement of the full design without scan flops, then placement timing repair
and a global route with ideal clocks, at commit ``5f4cf5b`` (flow) on the RTL
of ``d861388``. Folder ``build/flow``.

.. code-block:: text

        400 |   0.1041 |  7.567530e+05 |   +0.48% |  5.09e-05 |
        403 |   0.0992 |  7.576706e+05 |          |  5.94e-05 |
   worst slack max -0.0
   tns max -0.0
   report_place: 66023 standard cells, LVT 22885, RVT 33887, SLVT 9251 (14.0%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - Worst setup slack (SS, ideal clocks)
     - -148.1 ps
     - 0.0 ps
   * - Total negative slack
     - -3,996 ps
     - 0.0 ps
   * - Worst select path (code slot to engine level register)
     -
     - +16.3 ps
   * - Worst lane path
     -
     - +31.8 ps

The worst path before repair ran from ``s_axis_tuser[6]`` to the load-drop
counter, 400 ps of input budget and 466 ps of range check and increment.

Global route of the repaired placement, without the clock tree:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1421016        266113           18.73%             0 /  0 /  0
   M3             1786958        476048           26.64%             0 /  0 /  0
   M4             1378791        177543           12.88%             0 /  0 /  0
   M5             1664965        317949           19.10%             0 /  0 /  0
   M6             1482464        276501           18.65%             0 /  0 /  0
   M7             1530078         56394            3.69%             0 /  0 /  0
   Total          9264272       1570548           16.95%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1035736 um

The columns of macros with 20 to 25 um channels route without overflow (R10).
Repair added 2,559 hold buffers, mostly on SRAM write-data inputs, which is the
hold load that R9 predicts for macros clocked with their registers.
