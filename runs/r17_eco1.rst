Run 17: ECO 1, the load path holds (release 1.1)
================================================

Run 17 makes the logic change of design review R09-6 as a functional ECO on
release 1.0's routed block. Beyond the ingress register, the load path now
moves only on load beats (specification, Load path hold). ``rtl/`` is
unchanged, and ``make eco1-signoff`` builds and signs off the patched block
from release 1.0's ``6_final.odb``:

.. code-block:: text

   make eco1-rtl         # rtl/ copied to build/eco1/rtl, eco/load_hold.patch applied
   make eco1-synth       # the patched copy synthesized, the equivalence reference
   make eco1             # the ECO on release 1.0's 6_final.odb (flow/eco1/eco1.tcl)
   make eco1-final       # final report and GDS of the patched block
   make eco1-signoff     # views, own checks and signoff run signoff/borax_tse_eco1.toml

How the ECO works
-----------------

``flow/eco1/eco1_map.py`` compares the two synthesized netlists register by
register. It evaluates every next-state cone on random values of its leaves
(register outputs and ports), takes the registers whose next state differs,
and proves for each, over every value of its leaves, that the new next state
is the old one when one enable register is high and the register's own
output when it is low. Registers that synthesis merged under another name in
one netlist are paired by the macro and register pins that they drive. The
mapper fails on anything else, and its self-test (``make eco1-map-selftest``)
shows it refusing a gated input and an unchanged netlist.

``flow/eco1/eco1.tcl`` then works on release 1.0's routed database in a
fresh session:

- It extracts the start in a session of its own and times it.
- It takes out the fill, and puts one hold cell ahead of each register's D:
  ``AO22x1_ASAP7_75t_R`` with the enable, the old D net, the inverted enable
  and the register's true output (the inverter output that release 1.0
  already has on its QN). Where QN has no inverter, ``AOI22x1_ASAP7_75t_R``
  takes QN and the input of the inverter that drives the old D net instead.
  Only where neither exists is an inverter added.
- It repairs slew, capacitance, setup and hold with margins of 10%, 2 ps and
  2 ps, with the untouched nets on release 1.0's extraction.
- It legalizes the new and resized cells with every start cell locked, frees
  the wires of the nets whose pins changed, routes them globally and in
  detail in a session of its own, puts back every start filler that no new
  cell covers under its own name and fills the rest, and extracts and times
  the result. It fails on a router violation, a timing miss or a moved start
  cell, and its settings are in its digest.

Frozen bounds
-------------

The bounds of the frozen check's figures in ``signoff/borax_tse_eco1.toml``
were derived before the sign-off run from the mapper's plan:

- Hold cells 2,829. Inverters at most one for each register and enable,
  2,831. Buffers on the four enable nets (781 and 2,048 loads each) at most
  one for every four loads, 1,420, and hold buffers at most 500. New logic
  cells are therefore at most 7,580.
- Fill: a new cell of at most 10 sites covers at most three start fillers,
  so at most 22,740 start fillers are removed, and the gaps that they leave
  take at most two new fillers each. The bound on removed cells is 23,000,
  and on added cells (new logic and new fill) 7,580 + 45,480, or 54,000.
- Moved start cells 0, since every start cell is locked during legalization.
- Rerouted nets: each hold cell changes its output net, its old D net and its
  register's output net, 8,487 in all, and each buffer or inverter adds one
  more, so at most 12,000.

Results
-------

To be completed from the run.
