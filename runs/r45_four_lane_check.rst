.. =====================================================================
.. r45_four_lane_check.rst   Four-lane product rebuilt with the derivative's flow
.. =====================================================================

=============================================================
r45: the four-lane product rebuilt with the derivative's flow
=============================================================

1. Run
======

The derivative changed shared flow scripts (the clock tree hook, the
trunk, the spare plan, the ECO, the floorplan check, the views check and
the make files), each change guarded by a setting that the four-lane
product does not set. To show that the four-lane product still signs off,
a clean checkout of commit 9772dc1 ran ``make signoff`` for the 1.1 GHz
grade, from its RTL to the hand-off ECO and GDS, the sign-off command and
every own check, in 37 minutes.

2. Verdict
==========

The sign-off command passed with the record of release 2.2's figures
(17 of 17), and every own check passed, the logic power check and
``make release-equiv`` among them.

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS motion_search_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   power_groups: passed, logic 16.96 mW within 17.32
   check_floorplan: passed
   check_targets: passed
   views-check: pass
   port-paths: PASS
   release-equiv: pass

Its figures are those of release 2.2's record run r36: setup +47.5 ps,
hold +18.4 ps, 75.92 mW, a drop of 0.42%, 33,281 cells after synthesis
and 42,026 placed. The planted faults of the release configuration were
not run, since this was not a release run.
