Run 26: release 1.2 rebuilt from an empty build folder
======================================================

Run 26 rebuilds release 1.2 alone from a fresh clone of ``9b2ce06`` whose
``build/`` was an empty folder, in an empty environment:

.. code-block:: text

   env -i PATH=... PDK_ROOT=/opt/pdk PYTHON_EXE=/opt/eda/bin/python3 FLOW_HOME=/opt/orfs/flow HOME=(empty) \
       make r12-final FLOW_THREADS=14 R12_PLACE_THREADS=8

It ran beside CI and the hand runs of run 25, on the same 15 cores. It shows
whether the committed files rebuild run 25's block at the recipe's thread
counts. It is not the release run, which is ``make signoff`` over all three
levels from an empty ``build/``.

Every stage up to detailed routing gave the same figures as runs 22, 23 and
25 in ``/work/main``. The synthesized netlist differs only in its ``src``
attributes, which carry the checkout's path. The metrics of placement, the
tree, global routing and detailed routing agree in every key but run time and
memory:

.. code-block:: text

   1_2_yosys.v                  equal but for src attributes (complement: 5417 registers, proof passed, 86043 pairs)
   3_3_place_gp                 36 metrics equal, 67,487 instances
   4_1_cts                      58 metrics equal, 69,460 instances
   5_1_grt                      63 metrics equal, wire length 1,139,126 um, 719 hold buffers
   5_2_route                    47 metrics equal, 0 violations after 15 passes, wire length 999,078 um

.. list-table:: Stage times of the rebuild (min:s)
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time
     - Threads
   * - Synthesis with the complement proof
     - 2:37
     - 8
   * - Floorplan, macros, taps and grid
     - 1:41
     - 8
   * - Global placement, scan stitch and spares
     - 4:36
     - 8
   * - Placement repair and detailed placement
     - 4:37
     - 8
   * - Tree and its repair
     - 25:32
     - 14
   * - Global route and its repair
     - 22:49
     - 14
   * - Detailed route and fill
     - 56:05
     - 14
   * - ECO
     - 40:00
     - 14

ECO
---

The ECO, with the SPEF read before the SDC, took 40.0 min and wrote a report
equal to run 25's in every line but its input path and run time:

.. code-block:: text

   cells: 38 new (0 of them hold buffers of our own), 194 resized, 1 moved
   eco: routed: setup at slow: WNS 11.5 ps, TNS 0.0 ps, 0 failing endpoints
   eco: routed: hold at fast: WNS 8.1 ps, TNS 0.0 ps, 0 failing endpoints
   eco: routed: port registers slow -17.8 to 19.9 ps, fast -18.1 to 21.1 ps from the mean
   eco: PASS

The final stage took about 7 min. Its 77 report metrics equal run 25's, and
the two ``6_final.odb`` hold the same 237,200 instances (name, master, place
and orientation) and the same 67,775 nets with the same pins, compared by an
OpenDB script. The whole rebuild took 166 min.

.. code-block:: text

   finish__design__instance__count   75984     75984
   finish__timing__setup__ws         11.4613   11.4613
   finish__timing__hold__ws          6.95674   6.95674
   finish__power__total              0.177113  0.177113

Not run or open
---------------

- The views and sign-off were not run on the rebuilt block.
- Releases 1.0 and 1.1 were not rebuilt, so ``make signoff`` from an empty
  ``build/`` over the three levels, the release run, is still to be made.
