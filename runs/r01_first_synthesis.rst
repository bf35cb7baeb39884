Run 01: first synthesis at full size
====================================

The full RTL (eight engines, two lanes, 20 macros) was synthesized with the
flow settings of ``flow/config.mk`` at commit ``d861388``. The flow maps flat,
so the count by unit comes from a second Yosys run that maps each module alone
to the LVT library at a 909 ps target.

.. code-block:: text

   60670 standard cells, 55007 without buffers
   12701 DFFHQNx1_ASAP7_75t_L, 10 ICGx1_ASAP7_75t_L, 5663 buffers
   cell area 8610 um2, macros 32383 um2, SLVT 21.5% of cells

.. list-table:: Cells by unit (module mapped alone, LVT)
   :header-rows: 1

   * - Unit
     - Instances
     - Cells each
     - Flops each
     - Cells
   * - ``tree_engine``
     - 8
     - 4,445
     - 1,048
     - 35,560
   * - ``bin_lane``
     - 2
     - 3,410
     - 1,114
     - 6,820
   * - ``code_buffer``
     - 1
     - 2,782
     - 754
     - 2,782
   * - ``ingress``
     - 1
     - 2,367
     - 585
     - 2,367
   * - ``egress``
     - 1
     - 1,204
     - 269
     - 1,204
   * - ``load_stage``
     - 4
     - 273
     - 271
     - 1,092
   * - ``score_sum``
     - 1
     - 838
     - 154
     - 838
   * - ``config_ring``
     - 1
     - 266
     - 70
     - 266
   * - Total
     -
     -
     -
     - 50,929

The engines are 70% of the logic, as planned, and each engine's six select
points and macro input registers make up most of it. The flow's own count is
higher because its ABC script maps for delay over three threshold flavours
and keeps the buffers that it inserts.

Engine count
------------

``ENGINES`` stays at 8. At 6 or 7 engines the document interval rises to 22
or 19 cycles, which misses the specification's 16, and each subtree table
needs two macros (22 or 23 SRAMs in place of 20). At 9 or 10 engines the count
moves further from 50,000 (about 55,000 and 59,000 by the table above). Eight
is the count nearest 50,000 that keeps the interval and the macro count.
