Run 16: hand-off views of release 1.0.1
=======================================

Run 16 corrects the hand-off views of release 1.0 from the same routed block
and signs it off again. The layout, the scripts that build it and the checks
of the sign-off configuration are unchanged. It ran in run 15's checkout,
whose build held run 15's databases:

.. code-block:: text

   git pull                                  # 1ed60e2, release 1.0
   make final FLOW_THREADS=14                # the ECO again, now without ECO_ACCEPT_MISS
   git pull                                  # 24f12c1, release 1.0.1
   make signoff THREADS=10 FLOW_THREADS=14 SIGNOFF_ARGS=--record

The ECO's settings digest holds ``ECO_ACCEPT_MISS``, so dropping it from the
recipe ran the ECO again (62 minutes at 14 threads). It passed its own
verdict (setup +9.59 ps at slow, hold +2.57 ps at fast in its extraction)
and wrote a ``6_final.odb`` equal to runs 14 and 15 by SHA-256
(``3127687f4c00b319...``). Every stage through ``final`` was then up to date
at the second pull. The views were first built in the working tree from this
database (``make views VIEWS_RESULTS=...``, 8 minutes at ``VIEWS_THREADS=8``)
and committed with ``make views-update``.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` obstructs each layer over the
whole block, its own pins included. ``abstract.py`` now cuts every pin shape
and M7 strap out with 0.072 um around it, the kit's spacing to wide metal on
M4 to M7. OpenROAD's detailed router routed the test top to the release 1.0
abstract with 0 violations, because it accepts routes through an obstruction
that covers a pin of the same block, so ``abstract_top.tcl`` also counts the
routed shapes inside an obstruction:

.. code-block:: text

   release 1.0:  abstract_top: 397 nets, 0 violations, 436 routed shapes in an obstruction, 0 unrouted
                 check-abstract: FAIL
   release 1.0.1: abstract_top: 397 nets, 0 violations, 0 routed shapes in an obstruction, 0 unrouted, 32 s
                 abstract_top: PASS every signal pin of build/handoff/borax_tse.lef is reached

Reading the routed GDS for the strap cut-outs showed 55 M7 signal wires in
the 0.2 um gaps between the straps of six bundles, two of them within 0.5 um
of a feed row. The specification and the notes had the chip's landing span a
bundle, which would short them, so both now land on each strap.

Timing views
------------

``write_timing_model`` sets the derates aside while it builds a model and
writes only the latest clock to output. ``views.tcl`` now measures each mode
and corner under the sign-off derates, and ``timing_view.py`` writes an early
and a late view from the model's structure and those measures. The
independent check times the views in a one-instance netlist with the hand-off
SDC and compares every port with sign-off's slack. On the first views it
failed by about 32.5 ps on every core port:

.. code-block:: text

   FAIL timing: 0 view figures disagree with the routed block, 4386 with sign-off

The cause was the hand-off SDC, not the views. Sign-off counts a budget from
the reference register that ``at_mean_arrival`` chooses, whose clock arrives
late on setup paths and early on hold paths under the derates (519.0 and
453.7 ps at SS), while the SDC of release 1.0 counted from the mean
(486.5 ps). With each ``-max`` delay counted from the late arrival and each
``-min`` delay from the early one, every port agrees within 8.9 ps:

.. list-table:: Views in a chip netlist against sign-off, ``func`` (ps, worst difference)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``s_axis_*`` inputs
     - +8.6
     - +7.7
     - +4.5
     - +7.0
   * - ``s_axis_tready``
     - +4.2
     - -1.5
     - -0.1
     - +1.1
   * - ``score_ready``
     - +4.0
     - +0.4
     - +2.0
     - -0.8
   * - ``score_*`` outputs
     - +4.2
     - -1.5
     - -0.1
     - +1.1
   * - ``ring_*`` inputs
     - +1.6
     - +3.5
     - +1.0
     - +1.2
   * - ``ring_*`` outputs
     - +7.3
     - -4.3
     - +2.7
     - -1.5

The largest difference is 8.8 ps (ingress hold at TT). A flat timing of the
block with and without port drivers puts exact views up to 8.5 ps from
sign-off, from the driver's slew and the port net's resistance, so the check
allows 10 ps. On release 1.0's views the same check fails on every finding:
the area without its semicolon, an insertion of 283.3 and 536.9 ps against a
mean of 464.4 ps, the earliest clock to output of ``score_data[31]`` 33 ps
late, ingress setup +98.4 ps against +17.3 ps at SS, and no ``scan_en`` arc to
``ring_clk``.

Own checks
----------

``make check-views`` on run 16's views: ports, lef, timing, sdc, stack and
notes passed. ``make check-views-selftest``: every check passed its good case
and failed each bad one (31 cases of ``check_views.py``, 4 of
``check_notes.py``). ``feed_currents.py`` on run 15's drop analysis gave
239.83 mA a rail, equal to 151.093 mW at 0.63 V, and fails when given another
power.

Sign-off
--------

``make signoff`` at ``24f12c1`` (49 minutes beside a CI run) ended with
``SIGNOFF PASS`` for ``borax_tse``: 28 passed, with lock, frozen, antenna,
levels, faults and record not applicable, and an empty ``signoff/pending``.
``[[rebuilt]]`` compared the 20 committed small views with the rebuild and
passed 20 of 20, so the views built in the working tree and in the clean
checkout are equal. Every own check passed (15 of 15, with ``check-abstract``
and ``feed-currents`` new). The figures equal run 15's and
``runs/signoff.csv`` was renewed without a change:

.. code-block:: text

   SIGNOFF PASS borax_tse: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   figures: ... setup_slack_ns=0.009837 hold_slack_ns=0.002571 power_mw=151.09 die_area_um2=85451 ...
   PASS  rebuilt      20 of 20 items passed, 3 s
   signoff_all: missed: none
   15 passed, 0 failed

The lock check is not applicable in this checkout, which lies outside the
project's folder; it passed on the working tree (``signoff run --only
lock``). The release run, ``signoff run signoff/borax_tse.toml --release --out
build/signoff/release -j 5`` at ``1aa6f25`` in the same checkout, ended with
``SIGNOFF PASS borax_tse: 29 passed; not applicable: lock, frozen, antenna,
levels, faults``, with ``PASS record 19 of 19``. CI (``.ci/run``) on a clean
clone of ``1aa6f25``: 11 passed, 0 failed.

What was not run
----------------

The block was not rebuilt from an empty ``build/``: run 15 did that at the
same commits of the stages through routing. ``make check-abstract`` routes
only the signal pins; the strap cut-outs are checked by the ``lef`` check and
not by routing supply landings. The SPEF is not compared with sign-off's own
extraction.
