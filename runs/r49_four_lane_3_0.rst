.. =====================================================================
.. r49_four_lane_3_0.rst   Four-lane product at release 3.0's commit
.. =====================================================================

==================================================
r49: the four-lane product at release 3.0's commit
==================================================

1. Run
======

A clean checkout of commit d304cb6, the commit of release 3.0's release
run r48, ran ``make signoff`` for the four-lane product, the 1.1 GHz grade
``motion_search_1g1``, in an empty build folder and beside run r48. It
built the product from its RTL to the hand-off ECO and GDS, ran the
sign-off command, whose record check compares the figures with release
2.2's rows of ``runs/signoff.csv``, and then the project's own checks,
``make release-equiv`` among them, in 49 minutes. Since release 2.2 the
commit has changed the testbench's ``reset`` run, the planted faults'
scripts, the views (a TT corner and a check of the corners against each
other) and the derivative's clock tree settings, which the four-lane
flow does not set.

2. Verdict
==========

The sign-off command passed with all 17 recorded figures within their
bounds, and every own check passed. The verdict lines and the own checks'
last lines read as follows.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 25 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  grid         7 of 7 items passed, 42 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  lvs          7 of 7 items passed, 159 s
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  crossings    6 of 6 items passed, 268 s
   PASS  rtl          7 of 7 items passed, 581 s
   PASS  parasitics   3 of 3 items passed, 674 s
   PASS  electrical   19 of 19 items passed, 674 s
   PASS  slack        51 of 51 items passed, 676 s
   PASS  corners      14 of 14 items passed, 676 s
   PASS  bench        15 of 15 items passed, 819 s
   PASS  power        3 of 3 items passed, 895 s
   PASS  coverage     3 of 3 items passed, 966 s
   PASS  ir           2 of 2 items passed, 1071 s
   PASS  routing      6 of 6 items passed, 1111 s
   PASS  macros       19 of 19 items passed, 1122 s
   PASS  exceptions   3 of 3 items passed, 1371 s
   PASS  clocks       15 of 15 items passed, 1371 s
   PASS  constrained  26 of 26 items passed, 1371 s
   PASS  sdc          29 of 29 items passed, 1372 s
   PASS  gatesim      24 of 24 items passed, 1525 s
   PASS  drc          3 of 3 items passed, 1770 s
   PASS  mutants      2 of 2 items passed, 1788 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       15 faults are planted only at a release; no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS motion_search_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   power_groups: passed, logic 16.96 mW within 17.32
   check_floorplan: passed
   check_targets: passed
   views-check: pass
   port-paths: PASS
   scan-collar: pass
   reset-x: pass
   lanes: pass
   gatesim-bist: pass
   scan-shift: pass
   reset-edges: pass
   release-equiv: pass

3. Figures
==========

The main figures equal release 2.2's record run r36: setup +47.5 ps at
SS, hold +18.4 ps at FF, 75.92 mW on the workload with 16.96 mW of
logic, a drop of 0.42% on the worse rail, 13.7 ps of port skew, 33,281
cells after synthesis and 6,287.0 um2 of cells. The views check passed
with the new TT models and the corners step on the four-lane views.

The mutant check, whose draw is the same as release 2.2's, caught 30 of
30 mutants and 20 of 20 in control logic, one further mutant in each set
proved equivalent. Release 2.2's testbench caught 19 of the 20, and the
``reset`` run's new case catches the ``marching`` mutant (verification
record, section 2). Sign-off's gate simulation ran the extended ``reset``
run on the synthesized and routed netlists from four start states each.
Coverage was 889 of 895 lines and 307 of 309 branches, the two branches
not reached being the fetch queue's second entry in ``pass_sequencer``,
as before.

4. What it does not cover
=========================

The run was not a release run, so the sign-off command did not plant
release 2.2's 15 faults in it. They were planted afterwards in the same
checkout and build, by a scratch copy of the configuration without the
``release`` keys, run with ``--only faults``, which the command allows
only outside a release: ``PASS faults 15 of 15 items passed, 277 s``. The
scratch copy was not kept. Every figure that depends on a macro rests on
the macros' typical-only views and is an estimate.
