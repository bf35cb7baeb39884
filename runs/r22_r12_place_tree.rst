Run 22: release 1.2's complement registers, floorplan, placement and tree
=========================================================================

Run 22 takes release 1.2 from synthesis through the clock tree in
``/work/main``: synthesis, floorplan, placement and the placement repair at 8
threads, the tree stage at 14 (``make r12-cts FLOW_THREADS=14
R12_PLACE_THREADS=8``). It adds the flop output inverter rewrite to run 21's
synthesis, the spare cells to placement, and the tree hooks that the new clock
gates need.

Complement registers
--------------------

``flow/r12/complement.tcl`` runs in synthesis after the clock gates and before
flop mapping. ``complement_select.py`` picks each register whose complement
removes an inverter on its output, and the register is rewritten as an
inverter pair around a register of its complement, with its reset value
inverted. ABC then folds the inverters into the logic on either side. The
proof of the whole netlist against the one from before the rewrite stops
synthesis when it fails.

.. code-block:: text

   complement: 5417 registers store their complement
   Found 86043 $equiv cells in complement_equiv:
     Of those cells 86043 are proven and 0 are unproven.
   complement: proof passed, 86043 pairs equal

``make r12-complement-selftest`` plants one register with its reset value left
uninverted (``u_ingress.drain_count[0]``) and the proof fails on it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Synthesized netlist
     - Run 21
     - Run 22
     - Release 1.1
   * - Cells (``synth_stat``)
     - 57,667
     - 52,320
     - 63,893
   * - Inverters on a flop's QN
     - 7,194
     - 1,302
     - 6,445
   * - Buffers
     - 5,331
     - 5,545
     -

The rewrite is applied ahead of the scan swap, so a complement register
captures the inverted value in scan capture. Shift is unchanged, since the
chains are stitched from QN to SI after placement as before.

Floorplan and placement
-----------------------

The floorplan takes release 1.0's outline, pins, keep-out, macro placement
and grid from release 1.0's abstract (``handoff/borax_tse.lef``) and its own
floorplan script. The pin placer is skipped because the pins are fixed.
Global placement stitches the chains and then places 650 spare cells in 50
groups (``flow/r12/spares.tcl``).

.. code-block:: text

   check_floorplan: PASS utilization: 50.2% of the core (42261 of 84187 um2, cells, taps and macros)
   check_floorplan: PASS keep-out cells: 0 instances in the 35 x 35 um corner
   12692 flops in chains, 100 spare flops outside them, 12792 scan flops in the database
   PASS chains
   SIGNOFF PARTIAL borax_tse_r12 (not signed off): 5 passed

The starting utilization as the specification measures it is 49.60%. The
early check (``make r12-early``) passes all five of its groups on the placed
database. The placement repair inserted 133 buffers on 90 nets for slew.

Tree stage
----------

The first attempt stopped in release 1.0's macro clock hook (FLW-0923). With
the nested gates the tree builder puts delay chains in the lane and engine
branches, shares their upper buffers between a macro and a small gated
group, and in places drives a macro straight from its chain. Taking out the
whole chain, as release 1.0's hook does, left the feature queue and engine
sum gates without a clock (arrival -INF) and the gate balance then chained
five buffers on each. ``flow/r12/macro_clock.tcl`` now keeps a chain's last
buffer as the macro's own and takes out only the unbroken run of delay
buffers that clock the macro alone: 63 of them, against 110 in the first
attempt.

``flow/r12/gate_balance.tcl`` no longer counts a clock gate's CLK pin as a
register and balances the branches from the top down, so that each nested
gate is measured after the buffers of its unit gate are in.

.. code-block:: text

   gate_balance: 51 clock gates, 31 at the top, the deepest 1 below another
   gate_balance: 679 free registers at 550.8 ps
   gate_balance: gen_engine[0].u_engine.u_top.wdata_q_clock_gate, 256 registers, 4 buffers, -0.6 ps ahead of the target
   gate_balance: u_lane0.feature_queue[15]_clock_gate, 16 registers, 5 buffers, -14.1 ps ahead of the target
   gate_balance: 107 buffers added
   port_balance: round 2, mean 544.4 ps at slow, port registers from -9.5 to 16.2 ps, 0 edits
   port_balance: 55 buffers added
   ingress_delay: 512 hold cells on 256 data ports

The nested gates need three to five buffers each to reach their unit gate's
registers. Those buffers switch only while their gate is open. The tree was
built without dummy loads.

The repair after the tree starts at -158.6 ps of setup at the engine 4 gate's
enable and ends at the 15 ps margin. Hold repair found 4,460 endpoints below
its margin and ended at +10.3 ps worst with RSZ-0064. It inserted about 4,240
hold cells, most on the engines' SRAM read paths (``top_nodes``,
``top_read_tree``), which started at -68.9 ps in the estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Cells after the tree stage
     - Release 1.0 (run 15)
     - Release 1.2 (run 22)
   * - Flops
     - 12,704
     - 12,705
   * - Clock gates
     - 10
     - 51
   * - Clock tree buffers
     - 1,185
     - 1,305
   * - Hold cells and hold buffers
     - 4,539
     - 4,755
   * - Other buffers
     - 8,975
     - 9,242
   * - Inverters
     - 7,687
     - 1,772
   * - Other logic
     - 35,292
     - 32,255
   * - Macros
     - 20
     - 20
   * - Total, taps and spares aside
     - 70,412
     - 62,755
   * - Spare cells
     -
     - 650

Run time: the tree stage took 23 min 48 s, 15 min of it in the gate balance,
whose every buffer estimates the parasitics again.

Not run or open
---------------

- The specification plans to leave the SRAM read paths out of hold repair
  before routing and repair them on extracted wires in the ECO. That was not
  made, so the hold cells did not fall as planned (4,755 against about 1,560
  planned after the fixes).
- With a single load pin ``insert_buffer`` ignores ``-net`` and the names it
  is given, so the gate balance and the ingress delay log STA-0361 and
  STA-0363 warnings. The buffers are still inserted at the load pin, one after
  another.
- The placement repair does not size the scan flops. They are freed at the
  repair after the tree instead.
