Borax-TSE release 1.0
=====================

Release 1.0 is the Borax-TSE tile as a hard macro for chip integration: the
routed block on ASAP7 with the stack cut at M7, its hand-off views and the
notes that go with them (Borax-TSE integration notes). Its figures come from
run 15, a rebuild of the whole block from a clean checkout (record
``runs/r15_clean_release.rst``).

Commits
-------

- RTL: frozen at ``c5cbbdc``.
- Flow and constraints of the release block: ``30a810b`` (the ECO's port
  register trim); the committed views come from ``db07b16``. Run 15 was built
  through detailed routing at ``2028fb3`` and from the ECO on at ``db07b16``;
  no input of the stages through routing differs between the two commits.
- The sign-off command: ``signoff 1.6d``.

Sign-off
--------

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
-----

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
----------

Nothing stands in ``signoff/pending``. Open outside the sign-off:

- Design review R09-6: the load bus toggles on every document beat (about
  1.9 mW). It is an RTL change after the freeze and is left for a later
  release.
- The clock tree's port balance still estimates its own short nets with M7's
  resistance; the ECO's trim takes out the buffers that the estimate
  misplaced (8 in runs 14 and 15).
- The lock check compares the project with the specification's locked files
  only inside the project's folder; run 15's checkout lay outside it, and the
  check was run on the working tree instead (2 of 2 passed).

Rebuilding
----------

From a checkout of the release commit, with an empty ``build/``::

    make cts FLOW_THREADS=10
    make route FLOW_THREADS=14
    make signoff THREADS=10 FLOW_THREADS=14 ECO_ACCEPT_MISS=1 SIGNOFF_ARGS=--record

The thread counts are part of the result: at these counts run 15 rebuilt
run 13's databases bit for bit through detailed routing. The ECO's port trim,
setup and hold repair gave the same block at 4 threads (run 14) and at 14
(run 15).
