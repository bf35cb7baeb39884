Run 02: global placement with routability mode, stopped
=======================================================

The first global placement ran with ``GPL_ROUTABILITY_DRIVEN = 1`` and timing
mode on, at 60% target density, on the floorplan of ``flow/floorplan.py``
(core 317.8 x 264.9 um, 49.1% utilization).

.. code-block:: text

   [INFO GPL-0101]    Iter: 259, overflow: 0.632, keep resizer changes at: 1, HPWL: 548248873
   [INFO GPL-0101]    Iter: 356, overflow: 0.193, keep resizer changes at: 1, HPWL: 730224223
        2190 |   0.4609 |  1.754626e+07 |   -5.33% |  4.99e-02 |
        2200 |   0.4638 |  1.760069e+07 |   +0.31% |  5.24e-02 |

After the second timing pass the routability loop inflated cells again and
again. Overflow swung between 0.39 and 0.54 for over 1,000 iterations while the
wirelength grew from 7.98e5 to 1.75e7 um, so the run was stopped.

The macros leave 20 to 25 um channels and the logic fills only a fifth of the
free rows, so routability inflation has no real congestion to answer.
Routability mode was turned off (``GPL_ROUTABILITY_DRIVEN = 0``). Run 03 then
converged in 403 iterations and global routing showed no overflow, which
confirms that the inflation was not needed.
