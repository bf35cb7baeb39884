Borax-TSE releases
==================

Release 1.1.3
-------------

Release 1.1.3 is release 1.1.2 with one more reset mend and with every pin
where release 1.1 has it. It replaces release 1.1 in the chip as a drop-in:
the outline, pins, keep-out and straps are release 1.1's exactly. What
changed against release 1.1.2 (run 29):

- A beat offered while ``s_axis_tready`` is low, on the two ``clk`` edges
  after ``rst_n`` falls, writes no table row and counts no drop. The table
  wrappers give each macro its write enable only while ``srst`` is low, and
  the drop-count word takes the cleared counts on a load edge where ``srst``
  is high (``eco/refused_beat.patch``; interface, Ordering rules).
- The layout is release 1.1.2's routed block of run 27 with that mend made in
  gates (38 cells) and the 288 ingress pins moved to release 1.1's places, by
  the flow's ``eco`` stage, which routes the whole block again.
- The flow's synthesis reads ``rtl/`` without ``eco/refused_beat.patch``, and
  ``make synth-mended`` synthesizes ``rtl/`` itself as the reference of
  sign-off's ``equiv`` check.

The clocks arrive as in release 1.1.2 within about a picosecond: the ``clk``
insertion is 28.8 ps later than release 1.1's at SS and the ``ring_clk``
insertion 392 ps later, so a chip balances to release 1.1.3's own views
(integration notes, Clocks).

Run 29 gave ``SIGNOFF PASS borax_tse: 29 passed`` at ``bfb4bc0``, with setup
+3.5 ps at SS and hold +5.9 ps at FF, 150.241 mW in the workload at SS and
75,055 placed cells (run record ``runs/r29_release_1_1_3.rst``). Release 1.1.3
is not signed off, because ``make signoff`` fails on the timing part of ``make
check-views`` and has not been run from a clean checkout. ``make signoff``
passed 17 of its 18 own and view checks. The one that fails is the timing part
of ``make check-views``: timed in a chip netlist, the views read up to 12.9 ps
more setup slack at SS than sign-off on 12 ``s_axis_tuser`` inputs, which keep
195 ps or more, against the check's 10 ps. ``signoff/pending`` lists it.

The block was built in one working build: run 27 from an empty ``build/`` to
the routed block, then run 29's ``eco`` stage, final stage, views and
sign-off at ``84d644f`` to ``bfb4bc0``. The synthesis with
``eco/refused_beat.patch`` taken out gave a ``1_synth.odb`` equal to run 27's
byte for byte, and the stamps of the stages from the floorplan to the route
were written for the new inputs without running them. A rebuild from an empty
``build/`` was not run.

The recipe, from a clean checkout with an empty ``build/``:

.. code-block:: text

   make signoff THREADS=12 FLOW_THREADS=14 PLACE_THREADS=10 VIEWS_THREADS=12 SIGNOFF_ARGS=--record

It runs every check, sign-off included, and exits with an error because the
timing part of ``make check-views`` fails, as above. Final database
``6_final.odb``: SHA-1 ``328b14ec101d5d077dcc4c77467d4d6a7d9d55c6``. Views of run 29
(``build/handoff/manifest.txt``), the small ones committed under
``handoff/``. The GDS and the SPEF carry their write date.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - View
     - Bytes
     - SHA-256
   * - ``borax_tse.gds``
     - 157,804,876
     - ``5af05a51f0589a5d918cf2bcf18a0f64653b633273813f29d5c7d108fd3e7311``
   * - ``borax_tse.v``
     - 10,632,459
     - ``a04a79667d62ae46ff11afedfddc54a91b1c43d361fcf97670e7685a36c23701``
   * - ``borax_tse_ss.spef`` (also ``_tt``, ``_ff``)
     - 197,872,489
     - ``f80dc8e95f5f038896bdc36e5b7cc33af3f1d8ae714e1f4a96e29f7afb76bfee``
   * - ``borax_tse.lef``
     - 74,243
     - ``1cfa6474b7239363f86520368d5125241a188827782f94674dd53eaaffae0084``
   * - ``borax_tse_func_ff_early.lib``
     - 259,609
     - ``0df0649f7ee0d22e7b44c6984c6e3dcf594c7b709459f649141b39ff920dde09``
   * - ``borax_tse_func_ff_late.lib``
     - 259,605
     - ``f113055e424e415241d2910298ad18b549bdd5983c5840d4bdc4160a064d3b84``
   * - ``borax_tse_func_ss_early.lib``
     - 259,849
     - ``4a6b6176aadfe6e014732e9b87f0db4580ed516dd92d955fc0dacc05acbb7bcf``
   * - ``borax_tse_func_ss_late.lib``
     - 259,846
     - ``6f153d0a77ccc12108a94aef57dd6314c734499d552edfb7d19374553f1bb435``
   * - ``borax_tse_func_tt_early.lib``
     - 259,724
     - ``4ded67214603a5eba2630b3e89b34e410278136fd96a5e289ed5fbf17d3d0de8``
   * - ``borax_tse_func_tt_late.lib``
     - 259,720
     - ``90a15265f82398956306b480b99bfc0469afb1ff9299d88a9ada39b301fcf5bf``
   * - ``borax_tse_shift_ff_early.lib``
     - 272,418
     - ``a0167fda11e48e445ef2bb1635e9b460a4e0e1f7f413ab0ceb716fdf85fdc7c0``
   * - ``borax_tse_shift_ff_late.lib``
     - 272,414
     - ``7841fb0e1640f99e28721752c36fbcf0fb54063fd339459fd1f2ea5e59037ae0``
   * - ``borax_tse_shift_ss_early.lib``
     - 272,692
     - ``da3d49e77e6e00e1b80d48e9c1bbcc65e825832d8ae77a9877e666a409e7534a``
   * - ``borax_tse_shift_ss_late.lib``
     - 272,698
     - ``032c96cb21a2dc8b15ae819bc89a40b953126667879a0c5529d2f6a563253dea``
   * - ``borax_tse_shift_tt_early.lib``
     - 272,556
     - ``05e3827009470cead61372f8c1b9fc3376b0f76f5b1ed6dddef9728d67f11138``
   * - ``borax_tse_shift_tt_late.lib``
     - 272,552
     - ``a57d0df7fc38424ab2f43d915ea80cead367c9aef216fa6fa2120a1e93f7073f``
   * - ``borax_tse_func_ff.sdc``
     - 6,176
     - ``94ca6526738db7236bb563fdf7c005aac704d4cfd0825c9ba106eebfca30d9a6``
   * - ``borax_tse_func_ss.sdc``
     - 6,183
     - ``9811e12ebe0966bc20b81ed119d6675d6fb9b402a1d53641fc68ea93664616cc``
   * - ``borax_tse_func_tt.sdc``
     - 6,178
     - ``ffa15b2d6f0783b0ccd4713114a500817dee8fb7dd44d1298b33c016954ed2bb``
   * - ``borax_tse_shift_ff.sdc``
     - 5,260
     - ``606ceeba5e668ccf54f4f82cdc873278b76ca3fdf2c25831014d591ad7714390``
   * - ``borax_tse_shift_ss.sdc``
     - 5,265
     - ``031c3ae40042a424c5d97a5d48ea7f5754dfef45b014e4f7c64e045da4d544e9``
   * - ``borax_tse_shift_tt.sdc``
     - 5,261
     - ``c71770e230006a859fe5589484439232aa398762fefb2dc29bf04840fbc777de``
   * - ``track_use.txt``
     - 553
     - ``74dbb9b0d0dd90d685f1e5f4233d6e4ccc99c01b698f6c75e5eaad5833d21d80``

Release 1.1.2
-------------

Release 1.1.2 is release 1.1's function with four reset and crossing defects
mended, built from the start of the flow on release 1.0's outline, keep-out,
macro placement, feed points and grid (runs 27 and 28). Release 1.1.3
replaces it. What changed against release 1.1:

- ``rtl/`` holds release 1.1's load hold (``eco/load_hold.patch`` applied).
- Ring node: the request of the ``CONTROL`` handshake that crosses to the core
  (``cfg_req``) is cleared at once by the ring reset synchronizer, so a node
  in reset starts no copy (interface, Resets).
- Ingress and egress: ``s_axis_tready`` and ``score_valid`` drive their ports
  alone, and the logic behind them takes ``tready_core`` and ``valid_core``,
  which have no asynchronous clear.
- Status crossing: the core reset leaves the drop-count handshake alone, and
  the ring holds its acknowledge high while in reset.
- ``shift.sdc`` times hold between ``clk`` and ``ring_clk``, and the ECO puts
  a chain of buffers ahead of the ``ring_clk`` tree, so the ``ring_clk``
  insertion is later than release 1.1's.
- The ECO reads each SPEF before the SDC, repairs hold after the shift
  balance, routes the whole block again from the kept global routes, and
  swaps the drivers of slew misses left after routing to a faster flavour.
- Documents: the interface states the ring node's behaviour from the fall of
  ``ring_rst_n`` and ten clarifications of the ports.

Run 28 gave ``SIGNOFF PASS borax_tse: 29 passed`` at ``a6e4674`` (setup +7.0
ps at SS, hold +4.7 ps at FF). Release 1.1.2 is not signed off, because ``make
signoff`` failed on the drop-in check of its abstract and ran in the working
build of run 27, not from a clean checkout. It was no drop-in for release 1.1:
the pin placer of run 27 put 288 of the 291 ``s_axis_*`` pins on other tracks
of the west edge. A beat offered on the first edge after ``rst_n`` fell could
still be written or counted. Its views are those of commit ``14d85ee``.

Release 1.2 (deferred)
----------------------

The releases from here on were built at commit ``b8082a6`` or earlier, and
their recipes run at that commit.

Release 1.2 implements release 1.1's function again from the start of the
flow, as the flow variant ``r12`` and the sign-off level ``borax_tse_r12``,
to recover power and area (specification, Release 1.2 recovery; design
review R12-1 to R12-9). It keeps release 1.0's outline, pins, keep-out,
macro placement, feed points and grid, so that the chip can take it in place
of release 1.1. Its RTL is ``rtl/`` of commit ``b8082a6`` with
``eco/load_hold.patch`` and ``eco/tready_copy.patch``, and it builds at that
commit. It is not signed off, its work is deferred, and it does not carry
release 1.1.2's mends.

The measures, as built so far:

- 41 register clock gates from synthesis (``ICGx1_ASAP7_75t_L``, at least 16
  registers a gate, SE on ``scan_en``), 20 of them nested below the lane and
  engine gates, over 4,346 registers (run 21).
- 5,417 registers store their complement, proven equal to the netlist before
  the rewrite. The inverters on a flop's output fall from 7,194 to 1,302, and
  synthesis gives 52,320 cells against release 1.1's 63,893 (run 22).
- Two hold cells on each ``s_axis_tdata`` port ahead of its split, the kit's
  hold cells admitted for repair from the tree on, and no dummy loads in the
  tree (run 22).
- 650 spare cells in 50 groups, placed after global placement and kept by
  the rest of the flow (run 22).
- The post-route ECO of release 1.0, with the scan flops free during its slew
  repair (run 23), and with the SPEF read before the SDC, so that its port
  budgets count from the register that sign-off takes as the mean clock
  arrival (run 25).

The SRAM read paths are not yet left out of hold repair before routing, so
the hold cells did not fall as the plan expects (5,431 against release 1.1's
5,989, run 25). The stages ran in ``/work/main`` at 8 threads up to the
placement repair and at 14 from the tree on (runs 22, 23 and 25, the flow at
``02d2556``).

Run 25 gave ``SIGNOFF OPEN`` for ``borax_tse_r12``, 28 checks passed. Both
goals are met: 140.93 mW at SS in the workload (goal at most 145.0 mW,
release 1.1 149.949 mW) and 63,313 placed cells besides the 650 spares (goal
at most 68,000, release 1.1 75,423). Setup at SS is +11.5 ps and hold at FF
+8.3 ps, IR drop 1.49% on VDD and 1.59% on VSS, and DRC, LVS, equivalence
with the synthesized netlist and the testbench on both netlists pass. Every
own and view check passes, and ``runs/signoff.csv`` holds the level's figures.

The ``rtl`` check is open. It pairs registers by name or by equal function,
and the 5,417 registers that store their complement hold the inverse of their
RTL registers, so they and what they feed differ. Neither ``[[retimed]]`` nor
renamed registers let it pair them (run 25). ``signoff/pending`` holds its
three items under ``tool:`` rows. The own check ``complement-rtl`` stands in:
the same check on a copy of the routed block with an inverter at D and at QN
of each complement register proves every output, register and macro input
equal to the RTL, and fails when one register is left complemented.

The abstract equals release 1.1's in its outline, pins and keep-out opening
(``make r12-check-views``), but the clock insertion of ``clk`` is 60.5 ps
later at SS, so a chip must use release 1.2's own timing views (integration
notes). The views are committed under ``handoff/r12/`` with the spare cell
list, and the layout picture is ``doc/layout_r12.png``. Run 26 rebuilt
release 1.2 alone from an empty ``build/`` at ``9b2ce06`` with ``make
r12-final FLOW_THREADS=14 R12_PLACE_THREADS=8`` and reproduced run 25's
figures stage by stage. The release run over all three levels was not made.

Views of run 25 (``build/handoff_r12/manifest.txt``, from the final database
with SHA-1 ``09307b0dd00e29e4d316face3faf8bdd1f84a32a``), the small ones
committed under ``handoff/r12/`` with the spare cell list. They come from the
working build, not from a rebuild, and the GDS and the SPEF carry their write
date. The abstract is byte for byte release 1.1's (``1cfa6474...``).

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - View
     - Bytes
     - SHA-256
   * - ``borax_tse.gds``
     - 149,922,068
     - ``0101304cd3a8062717de42bb09fe6d617595e5170b41c8f3a292c628fa829296``
   * - ``borax_tse.v``
     - 9,555,111
     - ``444c1c50ff5111abf14eaa07e25e2687bcb3592dd48583255df7378e33959bcf``
   * - ``borax_tse_ss.spef`` (also ``_tt``, ``_ff``)
     - 188,329,283
     - ``faafbea978ad898a411a57785987a8d990264a24512e0a923f4e7c10c4c826bd``
   * - ``borax_tse.lef``
     - 74,243
     - ``1cfa6474b7239363f86520368d5125241a188827782f94674dd53eaaffae0084``
   * - ``borax_tse_func_ff_early.lib``
     - 259,502
     - ``27adc6e233e43a888f9d7d6d14605b70f86c746f5dddbdb70ac0068aae8a3c2f``
   * - ``borax_tse_func_ff_late.lib``
     - 259,542
     - ``599862f26fdba196d6eaf20a6db3c51d82e21db2e156ee878d00fb7ac842e26a``
   * - ``borax_tse_func_ss_early.lib``
     - 259,826
     - ``67786935cbbb12cd8f1289165e6be2443dd4234771353b4c28d525f3fb152472``
   * - ``borax_tse_func_ss_late.lib``
     - 259,823
     - ``278ca8c6c826cda9536034f0cecc7c518ef47b4be20de2309d6b6d0135279b63``
   * - ``borax_tse_func_tt_early.lib``
     - 259,684
     - ``2993532b0d9c5cba590a8903798dabdff99c55bcae910339de3d623fad5ba299``
   * - ``borax_tse_func_tt_late.lib``
     - 259,680
     - ``d24526864bef0e398114c19bc9f6cc3708b9af6791bb2517c83413252b9f8a31``
   * - ``borax_tse_shift_ff_early.lib``
     - 272,301
     - ``cd8fdee2344df15f047f756b3d8a3201402a698815fd860d2cc401aad1f4806a``
   * - ``borax_tse_shift_ff_late.lib``
     - 272,347
     - ``76723a56d56ccaf30d6284ca3f2d9b8aa477478257b3edd860be8474e0a5f326``
   * - ``borax_tse_shift_ss_early.lib``
     - 272,667
     - ``00d2747886258f32c23ca197a0653762a9d0cc2792269fc08a5a61bcba63d938``
   * - ``borax_tse_shift_ss_late.lib``
     - 272,676
     - ``9d5c1904966289c49c4db24af0ebb6c07ad94fc5b45e715375c59fcd8895e6b7``
   * - ``borax_tse_shift_tt_early.lib``
     - 272,510
     - ``329ff64b8a6fb65816174773d0268623f8dc507ed28e9f938c0eefee3b062f12``
   * - ``borax_tse_shift_tt_late.lib``
     - 272,506
     - ``61f0fe4f85a0903248c3be4322b258a36b40570193dfbe4b283192b916332ba5``
   * - ``borax_tse_func_ff.sdc``
     - 5,969
     - ``d3e246af0e2df12a67408f026d48981a68c991ccb5d2335abd91b7421e5d7f58``
   * - ``borax_tse_func_ss.sdc``
     - 5,976
     - ``21265aa5f62c935a32d27ea259f3f240811e1926d46be8f9c764ed52044c794a``
   * - ``borax_tse_func_tt.sdc``
     - 5,971
     - ``6323de99b246b3d0cf895871e19bb2a4daef14f64674db13434ea791eed46a2d``
   * - ``borax_tse_shift_ff.sdc``
     - 5,646
     - ``4302c36805c0af2505f12dec447a8540c46f66e6bef3391e148fcce400d6a799``
   * - ``borax_tse_shift_ss.sdc``
     - 5,651
     - ``7656aaa2fc67951beee8e5997d825489f02a8b92d150b5e5063b6556bd90275e``
   * - ``borax_tse_shift_tt.sdc``
     - 5,647
     - ``96619bacb40c7ea54f09bab181d567845829f5ef6a9d06c16067bba1d04247ac``
   * - ``track_use.txt``
     - 553
     - ``5d85008c8cdba6defe66b5d5222e192347f7a1ffec6b8039935e73cf8adc7a5d``
   * - ``make_platform.py``
     - 6,518
     - ``db930d74fe2da913ca9e9526ac7c20e4812c7ebe67b8e0c19b7d7cd59784855b``
   * - ``check_platform.py``
     - 3,510
     - ``cdfa94f3dfc0a735735384edb5bda3cbc8de08f506519396917c0587688e2781``

Release 1.1.1
-------------

Release 1.1.1 corrects how release 1.1 is checked, bounded and handed over,
after a review of release 1.1 (design review R19-1 to R19-8). No database
changes: the ``6_final.odb`` of release 1.0 (SHA-256 ``3127687f4c00b319...``,
run 15) and of release 1.1 (SHA-1 ``5bfaa7ae9ef125f6f9bd6e28533233f73cc3690f``,
run 19) are those of run 20.

What changed against 1.1:

- ``make signoff`` builds every released level to GDS and signs each off with
  its own checks, side by side, with one verdict line a level. The stages up
  to the tree take ``PLACE_THREADS`` and ECO 1's synthesis
  ``ECO1_SYNTH_THREADS``, so one command line carries the whole recipe. CI
  runs the early check on ECO 1's synthesized netlist too.
- The frozen check's goals are the logic bound derived before the first ECO
  run: at most 7,580 cells added, none removed or moved, at most 5,660
  resized.
- The integration notes give the clock insertion, the reference arrivals and
  the port slack of each release, and ``make check-views`` holds each
  release's tables against its own views. Between 1.0.1 and 1.1 the insertion
  of ``clk`` rose by 2.4 ps at SS (464.94 to 467.36 ps), 2.1 ps at TT
  (359.56 to 361.64 ps) and 1.9 ps at FF (299.54 to 301.48 ps), the late
  reference arrival of the hand-off SDC by 5.0 ps at SS (519.0 to 524.0 ps),
  and the ``-max`` port delays by 5.0 ps at SS, 0.7 ps at TT and 2.0 ps at
  FF. The worst ingress setup slack at SS fell from 16.0 to 10.0 ps. A chip
  must balance to the insertion of the release that it places.
- The load-hold test also runs on ECO 1's routed netlist, and a hold cell
  tied to "take" must make it fail.
- The specification states release 1.1's power floor (at least 1.0 mW below
  release 1.0, at most 150.093 mW) as a requirement of its own, and what the
  corrected derivation leaves out. The power goal of 149.983 mW stays.
- The ECO 1 mapper ends on a FAIL line for an enable from a port, and its
  self-test covers an active-low enable and a merged register pair. Its plan
  on the real design is byte-identical, and the ECO 1 stage, which reran on
  it in run 20, wrote run 19's database.
- Run 19's record names both rails' IR drop and gives the worst paths of
  release 1.1 at SS and FF with their cause.

Run 20 (record ``runs/r20_release_1_1_1.rst``) ran the release recipe at
``7554881`` in a clean checkout whose ``build/`` held the databases of
runs 18 and 19::

    make signoff THREADS=6 FLOW_THREADS=14 PLACE_THREADS=10 ECO1_SYNTH_THREADS=4 VIEWS_THREADS=4

It gave ``SIGNOFF PASS`` for ``borax_tse`` (29 passed, own and view checks
15 of 15) and for ``borax_tse_eco1`` (30 passed, own and view checks 18 of
18), with ``signoff/pending`` holding only the ``tool:`` row of CI's early run
on ECO 1's synthesized netlist, which no full run reads. The ECO 1 stage ran
again on the changed mapper and wrote run 19's database; every other stage
was up to date. Every figure equals run 15's and run 19's.

Rebuilding every level from a checkout with an empty ``build/`` is the same
command. The views of release 1.0.1 and 1.1 are unchanged, and their
checksums stand in the sections below.

Release 1.1
-----------

Release 1.1 is release 1.0's routed block with ECO 1: beyond the ingress
register, the load path moves only on load beats (specification, Load path
hold; design review R09-6). The RTL of release 1.0 stays in ``rtl/``, and the
change is the patch ``eco/load_hold.patch``, which make applies to a copy in
``build/eco1/rtl``. The ECO maps the patched synthesis onto release 1.0's
``6_final.odb`` as 2,829 hold cells, with the two enables built as buffer
trees, places them without moving a start cell, routes only the changed nets,
and repairs at both corners on the global routes and on its own extraction
(records ``runs/r17_eco1.rst``, ``runs/r18_eco1_trees.rst`` and
``runs/r19_eco1_power_derivation.rst``). Its sign-off configuration is
``signoff/borax_tse_eco1.toml`` (level ``borax_tse_eco1``), which includes the
locked limits of release 1.0.

Run 19 built it from release 1.0's block as rebuilt in run 18 (flow and
configuration at ``68088e6``) and signed it off with ``SIGNOFF PASS`` for
``borax_tse_eco1``, 29 checks passed and ``signoff/pending`` empty; the 16
own checks and view checks of ``make eco1-signoff`` passed too. Figures of
that sign-off:

- Power at SS in the workload 149.949 mW, 1.144 mW below release 1.0's
  151.093 mW, against the goal of at most 149.983 mW that the
  specification's derived saving (1.110 mW) sets. The goal was corrected
  after run 18 had failed the first one (1.539 mW), whose derivation kept
  release 1.0's state probabilities on the held registers' pins, while a
  held register's D always equals its Q. The corrected figure is an
  estimate: it charges the hold cells 0.013 mW where sign-off gives every
  cell of the ECO 0.024 mW, and it keeps the gates behind the quiet pins at
  release 1.0's activity. The floor of 1.0 mW (at most 150.093 mW), which
  the release plan set before the ECO, is met by 0.144 mW (specification,
  Power floor).
- Setup at SS +5.713 ps, hold at FF +4.970 ps, IR drop 1.53% on VDD and 1.80% on VSS, DRC and LVS
  pass, equivalence with the patched synthesis.
- Frozen check: 3,549 cells added, 0 removed, 2 resized, 0 moved, 8,909 nets
  rerouted, against release 1.0's routed block.
- The 20 small views below equal the committed ones (``[[rebuilt]]``).

Commits: ``c5cbbdc`` (RTL), ``eco/load_hold.patch``, flow and sign-off
configuration ``68088e6``; the ECO's final database has SHA-1
``5bfaa7ae9ef125f6f9bd6e28533233f73cc3690f`` in runs 18 and 19.

Views of run 19 (``build/handoff_eco1/manifest.txt``), the small ones
committed under ``handoff/eco1/``. The GDS and the SPEF carry their write
date, so their checksums change from build to build; run 18's were
``ab48a016...`` and ``82c28d80...``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - View
     - Bytes
     - SHA-256
   * - ``borax_tse.gds``
     - 161,891,564
     - ``03a36602fdd9ee53ecdf6d6ac514e976ea625d79a134199edcb755b9a42af2bc``
   * - ``borax_tse.v``
     - 11,016,396
     - ``4633247630e82b742f0ca540651bab047c469df7ab5d0eb232a6cdf538e09f5b``
   * - ``borax_tse_ss.spef`` (also ``_tt``, ``_ff``)
     - 203,292,470
     - ``6bef51c3ad60d0b32cbe2c7e2b01488e5281798a94020752fdeb338d5436d9c4``
   * - ``borax_tse.lef``
     - 74,243
     - ``1cfa6474b7239363f86520368d5125241a188827782f94674dd53eaaffae0084``
   * - ``borax_tse_func_ff_early.lib``
     - 259,485
     - ``1f1436244543bf25490e072aa98320628e654347049098157fe5d9539e4b7e23``
   * - ``borax_tse_func_ff_late.lib``
     - 259,522
     - ``3831558ac1bea599e820e9a3315c4e7ba4faf736103b4d29b2aa9764877208d9``
   * - ``borax_tse_func_ss_early.lib``
     - 259,627
     - ``db7d2c1f28b7f7683e3d25eb03c94ce9d92844acba171399bb72ed5f29173037``
   * - ``borax_tse_func_ss_late.lib``
     - 259,623
     - ``1edf3ea7fa77094a22bf3e8dd0ec4caca6e00ca1041516b2eb43ddb335b5c47a``
   * - ``borax_tse_func_tt_early.lib``
     - 259,646
     - ``45239bdd95019396bfc7c00394aca16afd1491342b617e00d0b984bdc42d3f63``
   * - ``borax_tse_func_tt_late.lib``
     - 259,642
     - ``1b29b1abd877178e18df00374e462b82fd046a05c921c047091015e24e53d1b1``
   * - ``borax_tse_shift_ff_early.lib``
     - 272,280
     - ``630b782826dc31bbd179fe8e2b6bc08d5a5721a75e1e0b07ce2673b0786e7fde``
   * - ``borax_tse_shift_ff_late.lib``
     - 272,322
     - ``6ca2c73f6b156c869d1fe7b31508543431233a34106bf9de77139e950dc8b8ec``
   * - ``borax_tse_shift_ss_early.lib``
     - 272,466
     - ``0e52b560e4ddc5c9d74e1ef6f842d9a90f29896b313d69375fba4e3c9d077e6d``
   * - ``borax_tse_shift_ss_late.lib``
     - 272,470
     - ``52362ba47471d9b98381082f65b39dcd6dac335e0dd1272801a883518e115b8d``
   * - ``borax_tse_shift_tt_early.lib``
     - 272,476
     - ``82ec0b357737256a9867a9820ac1e6783387b004c55479973359de87ae62c9fe``
   * - ``borax_tse_shift_tt_late.lib``
     - 272,472
     - ``59e1a99686bb8d836b12a7b15519c231ebe920e37dd44849a427cbd595879f89``
   * - ``borax_tse_func_ff.sdc``
     - 5,970
     - ``6f4f2fb7cbb9a310cc9d027a90e59f8231aa33e5e41764dceb1a6f8aa80c6b47``
   * - ``borax_tse_func_ss.sdc``
     - 5,974
     - ``61825fd646d2d023c8d3fbf093ed110a6080bb32d5b5d06343bb91fc20280639``
   * - ``borax_tse_func_tt.sdc``
     - 5,967
     - ``14e370422cec4e0f89fec3c88cc6185906a17c9d5560a5b1c9b8ef250b491949``
   * - ``borax_tse_shift_ff.sdc``
     - 5,647
     - ``581964c02827f6feadada4644cec81d10a304080f1ecfa773c6d5a6280f69676``
   * - ``borax_tse_shift_ss.sdc``
     - 5,649
     - ``722443c3451206810d7c5bf40a7f21ce2bfe7c6183d94e1650eecec4b9faf94d``
   * - ``borax_tse_shift_tt.sdc``
     - 5,645
     - ``7f80e634e181bcc3347c5170587f0208b77c1f3a1360e54a6c73d5adcf094872``
   * - ``track_use.txt``
     - 553
     - ``44d5ff9f23602654d286f988d8670cc22b44e62e23a05cbc27fe8b3ef862ce0d``
   * - ``make_platform.py``
     - 6,518
     - ``db930d74fe2da913ca9e9526ac7c20e4812c7ebe67b8e0c19b7d7cd59784855b``
   * - ``check_platform.py``
     - 3,510
     - ``cdfa94f3dfc0a735735384edb5bda3cbc8de08f506519396917c0587688e2781``

Rebuilding, from a checkout with an empty ``build/``, is the recipe of
release 1.1.1, which builds and signs off release 1.0 as well::

    make signoff THREADS=6 FLOW_THREADS=14 PLACE_THREADS=10 ECO1_SYNTH_THREADS=4 VIEWS_THREADS=4

Release 1.0.1
-------------

Release 1.0.1 is release 1.0's routed block with corrected hand-off views and
integration notes. The layout, the scripts that build it and the RTL are
those of release 1.0, and its figures stand (run 15). Run 16 rebuilt the views
and signed the block off again (record ``runs/r16_handoff_views.rst``).

What changed against 1.0:

- The abstract cuts every pin and M7 strap out of its obstructions, and its
  clock pins are ``USE CLOCK``. A test top routes every pin from it
  (``make check-abstract``).
- Each mode and corner has an early and a late timing view, measured under
  the sign-off derates, with the port registers' mean arrival as the
  insertion, the footprint as area, and ``scan_en`` checked against both
  clocks in shift. They replace ``borax_tse_ss.lib``, ``_tt`` and ``_ff``.
- The hand-off SDC counts each budget from the reference register's early or
  late derated arrival, as sign-off does.
- The integration notes give every place in die coordinates from the
  abstract, the insertion to balance to, the drop limit as the block's own
  with each feed column's current, and a landing on each strap.

Commits: the views and generators at ``e3f9b1d`` and ``389bb50``, the notes
at ``24f12c1``, on the flow and RTL of release 1.0. ``make signoff THREADS=10
FLOW_THREADS=14 SIGNOFF_ARGS=--record`` at ``24f12c1`` in run 15's checkout
(run 16) ended with ``SIGNOFF PASS`` (28 passed; lock, frozen, antenna,
levels, faults and record not applicable), an empty ``signoff/pending``,
``[[rebuilt]]`` 20 of 20, and every own check passed (15 of 15). Before it,
the ECO ran again in that checkout without ``ECO_ACCEPT_MISS`` and wrote the
same ``6_final.odb`` as runs 14 and 15. The block's figures are those of
release 1.0 below, and ``runs/signoff.csv`` is unchanged. The release run,
``signoff run signoff/borax_tse.toml --release``, at ``1aa6f25`` in the same
checkout ended with ``SIGNOFF PASS`` (29 passed, its record check 19 of 19).

.. list-table:: Views of release 1.0.1 (run 16, ``build/handoff/manifest.txt``)
   :header-rows: 1
   :widths: 30 14 56

   * - View
     - Bytes
     - SHA-256
   * - ``borax_tse.gds``
     - 153,396,158
     - ``cc8047b16a6a2f81dd5fcb85d90db4de8bebc03668a22f4478d0e946cbd36746``
   * - ``borax_tse.v``
     - 10,316,442
     - ``7ab9b61ed93f1e7116bb3d5c553552a68bcad531e53bd47702eb7a121194757b``
   * - ``borax_tse_ss.spef`` (also ``_tt``, ``_ff``)
     - 191,385,767
     - ``c88b77549ae18f12088c73a54fd8d5563633e712eae4f0313350340226c2d4ae``
   * - ``borax_tse.lef``
     - 74,243
     - ``1cfa6474b7239363f86520368d5125241a188827782f94674dd53eaaffae0084``
   * - ``borax_tse_func_ff_early.lib``
     - 259,475
     - ``7fb12f9f9b268406c8c46eb0a0907c4d18befbbc56ee12fa338a137eecd5df15``
   * - ``borax_tse_func_ff_late.lib``
     - 259,512
     - ``7f4f59b1bdf672ac82bf8b380c5636f55b552f29c79e95e0bec58b55b2198df9``
   * - ``borax_tse_func_ss_early.lib``
     - 259,601
     - ``89ff929eccb0b9e072521adc1bd78a9668f6366e32f70d2304080cd653fc6112``
   * - ``borax_tse_func_ss_late.lib``
     - 259,598
     - ``a6879a6ce24f1c2f8c9a3710834f4ee8295d9ab2482a7bf8f29e5d6c9fbb6382``
   * - ``borax_tse_func_tt_early.lib``
     - 259,646
     - ``0ba28b5f920294cb33c08c42b5703f7c8226fcb4f612b81a1ca2028fa38202ca``
   * - ``borax_tse_func_tt_late.lib``
     - 259,642
     - ``49fee97cf28f5b9b6d3342f1ac3f9fc27b405a7dfc41f33f735fc18f5de1acf5``
   * - ``borax_tse_shift_ff_early.lib``
     - 272,270
     - ``3e3e78922c3d552ed3ef2827be4403a837f2378ea1f83a4b95aeb03f47ab7652``
   * - ``borax_tse_shift_ff_late.lib``
     - 272,311
     - ``2bae843f8ff116630a4c54dc9ba00ec084f912e433c8713e0d4cb3780e96d297``
   * - ``borax_tse_shift_ss_early.lib``
     - 272,440
     - ``d89d8d8d200a2fa7064b6d8f63c608ca3e7ed92d5dff676110f4ebba3034828f``
   * - ``borax_tse_shift_ss_late.lib``
     - 272,445
     - ``0e23c550162bcc989e30b9e7b33a31defae453c5075125b00927da6d9519e5b6``
   * - ``borax_tse_shift_tt_early.lib``
     - 272,476
     - ``67fa9a43906082c296ae19bfd97644c72ab6bd3b24b25537b11fe6f5e4f1f578``
   * - ``borax_tse_shift_tt_late.lib``
     - 272,472
     - ``fc12fea2fe80ab4201fceeeb9192d6f95d1a11c3a3b4c842c5654799ac15a16a``
   * - ``borax_tse_func_ff.sdc``
     - 5,970
     - ``83384653863c044cb3dff4b3e3b907ee3fbb592a25fa3f63c008f9c72cf20a8e``
   * - ``borax_tse_func_ss.sdc``
     - 5,974
     - ``15dd5cfc93dc73a259fe8b6f16d3fde4e907df89e0d2748fd5e4690a2bd688d3``
   * - ``borax_tse_func_tt.sdc``
     - 5,967
     - ``56041e1d38ed0f260bd92f61048133b642ecdf35ce88de10693b2a48bfc3ef9a``
   * - ``borax_tse_shift_ff.sdc``
     - 5,647
     - ``95d15913f150d5ba23a29949e38d9bb4fdc4ceb5c44ae337d95ec1bcb0efffc6``
   * - ``borax_tse_shift_ss.sdc``
     - 5,649
     - ``343b145d9871dba93575c32138ce95541ddf49abd2a7bc572bda970a98df6937``
   * - ``borax_tse_shift_tt.sdc``
     - 5,645
     - ``e36c91519d3fb1a891b63bdd74f2232297dd3d81b67a561a1dbc53cf00a16587``
   * - ``track_use.txt``
     - 553
     - ``9a216474d9fb61375cdc184951a03a3a90422456917fda08285e1f0c2b68f6d4``
   * - ``make_platform.py``
     - 6,518
     - ``db930d74fe2da913ca9e9526ac7c20e4812c7ebe67b8e0c19b7d7cd59784855b``
   * - ``check_platform.py``
     - 3,510
     - ``cdfa94f3dfc0a735735384edb5bda3cbc8de08f506519396917c0587688e2781``

The GDS and the SPEF carry the date they were written, so their checksums
differ from release 1.0's while the databases are equal.

Release 1.0
-----------

Release 1.0 is the Borax-TSE tile as a hard macro for chip integration: the
routed block on ASAP7 with the stack cut at M7, its hand-off views and the
notes that go with them (Borax-TSE integration notes). Its figures come from
run 15, a rebuild of the whole block from a clean checkout (record
``runs/r15_clean_release.rst``).

Commits
~~~~~~~

- RTL: frozen at ``c5cbbdc``.
- Flow and constraints of the release block: ``30a810b`` (the ECO's port
  register trim); the committed views come from ``db07b16``. Run 15 was built
  through detailed routing at ``2028fb3`` and from the ECO on at ``db07b16``;
  no input of the stages through routing differs between the two commits.
- The sign-off command: ``signoff 1.6d``.

Sign-off
~~~~~~~~

``make signoff`` in run 15's clean checkout ended with ``SIGNOFF PASS`` for
``borax_tse`` (28 checks passed; lock, frozen, antenna, levels, faults and
record not applicable) with an empty ``signoff/pending``, and every own check
passed (13 of 13, with the views and ``make check-views``). The figures match
``runs/signoff.csv``, which that run renewed, and the README.

.. list-table:: Release figures (run 15, sign-off)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Result
     - Bar
   * - Setup at SS, ``func``
     - +9.837 ps
     - at least 0 at 0.909 ns
   * - Hold at FF / TT
     - +2.571 / +18.012 ps
     - at least 0
   * - Port skew on ``clk``, SS / TT / FF
     - 38.0 / 36.8 / 36.2 ps
     - at most 45.45 ps
   * - Clock pin slew at TT
     - 54.95 ps
     - at most 60 ps
   * - Static IR drop, VDD / VSS
     - 1.54% / 1.83%
     - at most 3%
   * - Power, workload at SS
     - 151.1 mW
     -
   * - Die area
     - 85,450.7 um2
     - at most 86,000 um2
   * - SLVT share
     - 13.6%
     - at most 25%

The release run, ``signoff run signoff/borax_tse.toml --release``, in the
same checkout ended with ``SIGNOFF PASS`` (29 passed, its record check among
them: 19 of 19 figures equal to ``runs/signoff.csv`` within the bar).

Views
~~~~~

``make views`` builds every view into ``build/handoff/``; the small ones are
committed under ``handoff/`` and sign-off compares them with each rebuild
(``[[rebuilt]]``, 11 of 11 in run 15). The GDS and the SPEF carry the date
they were written, so their checksums differ from build to build; the
netlist, LEF, Liberty and SDC views are equal between runs 14 and 15.

.. list-table:: Views of run 15 (``build/handoff/manifest.txt``)
   :header-rows: 1
   :widths: 30 14 56

   * - View
     - Bytes
     - SHA-256
   * - ``borax_tse.gds``
     - 153,396,158
     - ``4cafa956fcd08ba3001dfe5a3f00cc59a213290391db06040763cd9bd6d41d06``
   * - ``borax_tse.v``
     - 10,316,442
     - ``7ab9b61ed93f1e7116bb3d5c553552a68bcad531e53bd47702eb7a121194757b``
   * - ``borax_tse_ss.spef`` (also ``_tt``, ``_ff``)
     - 191,385,767
     - ``239e7f447934a8a100e6984fbf958cc3482b8d0541316b45ac1660529d7d5a8f``
   * - ``borax_tse.lef``
     - 67,170
     - ``7c509fb0b89742338ec1a3256a4344299c80f3bc3fc941a018ad78061d6d8799``
   * - ``borax_tse_ss.lib``
     - 271,934
     - ``691022e6080ed65f0686eff8aa483f0e967c007f3a3584c91631633e2258338c``
   * - ``borax_tse_tt.lib``
     - 271,824
     - ``11ec26468e77d9d9bbd92e991a61a8d60ca04f9b5ab615e04fc9988373c15b85``
   * - ``borax_tse_ff.lib``
     - 271,599
     - ``2743efc2c0690ee8938607f0e1cb63944d8a65e75d52172a5b632645a380448a``
   * - ``borax_tse_func_ss.sdc``
     - 5,705
     - ``497d6feb9d2b189f47b23f06ec9326499bd0c23be9ef3c7f103554dd01d2dfbc``
   * - ``borax_tse_func_tt.sdc``
     - 5,702
     - ``91bf6d9ded213cd90920812fb57a6ab88563d866692be998bc9148d4fdfb6f76``
   * - ``borax_tse_func_ff.sdc``
     - 5,703
     - ``d623646a8028ab4ec7902780bfa87e3743cf5e5af7a1955e73f0fdbab627b020``
   * - ``borax_tse_shift_ss.sdc``
     - 5,256
     - ``0a957730cceb6b6fbc222a238d4ecf7977a4653b68f0fecbc42e60c39fef938b``
   * - ``borax_tse_shift_tt.sdc``
     - 5,254
     - ``5e204f7f5baef8abbf4b8653b01d3556c3935fce7b240234e3223a80af293016``
   * - ``borax_tse_shift_ff.sdc``
     - 5,255
     - ``6d49f5fb6c6e6408dcd070b0f5a39865395ff7e533fdbb27129e8ccc6079841c``
   * - ``track_use.txt``
     - 553
     - ``9a216474d9fb61375cdc184951a03a3a90422456917fda08285e1f0c2b68f6d4``
   * - ``make_platform.py``
     - 6,518
     - ``db930d74fe2da913ca9e9526ac7c20e4812c7ebe67b8e0c19b7d7cd59784855b``
   * - ``check_platform.py``
     - 3,510
     - ``cdfa94f3dfc0a735735384edb5bda3cbc8de08f506519396917c0587688e2781``

Open items
~~~~~~~~~~

Nothing stands in ``signoff/pending``. Open outside the sign-off:

- Design review R09-6: the load bus toggles on every document beat (about
  1.9 mW). It is an RTL change after the freeze and is left for a later
  release (made in release 1.1 as ECO 1).
- The clock tree's port balance still estimates its own short nets with M7's
  resistance; the ECO's trim takes out the buffers that the estimate
  misplaced (8 in runs 14 and 15).
- The lock check compares the project with the specification's locked files
  only inside the project's folder; run 15's checkout lay outside it, and the
  check was run on the working tree instead (2 of 2 passed).

Rebuilding
~~~~~~~~~~

From a checkout of the release commit, with an empty ``build/``::

    make cts FLOW_THREADS=10
    make route FLOW_THREADS=14
    make signoff THREADS=10 FLOW_THREADS=14 SIGNOFF_ARGS=--record

The thread counts are part of the result, and a stage that must run refuses
to start without one on the command line. Run 15 ran these stages in a clean
checkout at these counts (staged over three commits, with
``ECO_ACCEPT_MISS=1`` given to the ECO, which passed and so did not use it),
and every database through detailed routing had the same checksum as run
13's except the global route database, whose detailed route was again equal.
Run 16 ran the ECO again without ``ECO_ACCEPT_MISS`` and wrote the same
``6_final.odb``. The ECO gave the same block at 4 threads (run 14) and at 14.
