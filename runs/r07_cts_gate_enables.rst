Run 07: placement on the new ingress, and the clock tree against the gates
==========================================================================

The RTL of ``ff1966c`` (ingress enables off the input paths) was taken through
synthesis, floorplan, placement with scan and placement timing repair
(folder ``build/flow``), then through the clock tree.

.. code-block:: text

   report_place: 754 code buffer, 8393 engine and 2219 lane registers
   worst slack max -1.8
   tns max -4.9
   report_place: 65626 standard cells, LVT 22892, RVT 32974, SLVT 9760 (14.9%)

.. list-table:: Placed timing at SS, ideal clocks, with scan
   :header-rows: 1

   * - Figure
     - Run 04 (``d861388``)
     - Run 07 (``ff1966c``)
   * - Worst setup slack
     - -4.3 ps
     - -1.8 ps
   * - Total negative slack
     - -146 ps
     - -4.9 ps
   * - Worst select path (R7)
     - +10.7 ps
     - +13.5 ps
   * - Worst lane path (R8), coarse index to fine address
     - -4.0 ps
     - +22.5 ps

After the tree the repair started from -307.6 ps:

.. code-block:: text

      0* | ... | -307.611 |   -26679.5 |   -30654.7 |    544 | gen_engine\[4\].u_engine.u_clock_gate.u_icg/ENA
    380* | ... |  -57.584 |   -13505.4 |   -16100.3 |    544 | gen_engine\[1\].u_engine.level3_node\[9\]$_DFF_P_/D

Two causes were found with probe runs of the tree alone
(``build/cts_probe``).

The clock gates' enables. A gate is clocked about 300 ps ahead of its
registers (the gate's clock pin at 238 ps, its registers at 520 ps), and its
enable came from the synchronous reset copy through that signal's buffer tree
(775 ps to the enable of engine 4). The RTL now opens each gate from a
registered copy of the reset (commit ``c5cbbdc``). The copy lies next to the
gate, so the enable path is a register and an OR gate.

The spread inside each gated branch. Averaged over its 1,031 registers, each
engine's branch arrives within 20 ps of the code buffer's slots (502 to 535 ps
against 512 ps), but its earliest registers arrive up to 140 ps sooner. The
select paths into those registers missed by up to 150 ps. Estimating the clock
wires on M5 (19 ohm/um) in place of the platform's 51 ohm/um, and balancing the
levels behind the gates, brought this down:

.. list-table:: Tree alone, before repair, SS
   :header-rows: 1

   * - Setting
     - Worst slack
     - Total negative slack
     - Worst select path
   * - Stock tree
     - -302.6 ps
     - -26.9 ns
     - -150.2 ps
   * - M5 clock wires, balanced levels
     - -272.1 ps
     - -11.6 ns
     - -78.1 ps

The worst slack in both rows is still the gate enable, which the RTL change
removes. A delay ahead of each gate, sized to bring the mean of its branch to
the slots', was also tried: it moved each mean by less than 20 ps and left the
spread as it was, so it is not used.

Setup repair after the tree spent about a minute for each picosecond on the
select paths. It now stops at the worst 5% of the failing endpoints, and the
rest is left to the router's timing and a later ECO.
