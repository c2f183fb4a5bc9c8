.. =====================================================================
.. r50_clause_first_layouts.rst   First layouts of the clause's arithmetic
.. =====================================================================

==========================================================
r50 and r51: first layouts of the clause's flow arithmetic
==========================================================

1. Runs
=======

Clean checkouts of commit 09a161f ran ``make signoff
SIGNOFF_FLAGS=--record`` for the four-lane product (r50, 31 minutes) and
``make DESIGN=motion_search_x8 signoff SIGNOFF_FLAGS=--record`` for the
derivative (r51, 68 minutes), side by side, each in an empty build
folder. The commit holds the test lock that ends on the edge after the
BIST controller goes idle and the pass-1 terms, window sums, solve and
refinement of ITU-T H.266 clause 8.5.6.5 at both levels, in the released
outlines, floorplans and flow settings.

2. Verdict
==========

The sign-off command passed at both levels. Of the project's own
checks, the floorplan check failed at both, and every other one passed.
The four-lane run's verdict lines and own checks read as follows.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  grid         7 of 7 items passed, 38 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  lvs          7 of 7 items passed, 154 s
   PASS  crossings    6 of 6 items passed, 262 s
   PASS  power        3 of 3 items passed, 536 s
   PASS  rtl          7 of 7 items passed, 564 s
   PASS  electrical   19 of 19 items passed, 638 s
   PASS  parasitics   3 of 3 items passed, 639 s
   PASS  corners      14 of 14 items passed, 640 s
   PASS  slack        51 of 51 items passed, 640 s
   PASS  routing      6 of 6 items passed, 656 s
   PASS  coverage     3 of 3 items passed, 725 s
   PASS  bench        15 of 15 items passed, 786 s
   PASS  ir           2 of 2 items passed, 786 s
   PASS  macros       19 of 19 items passed, 1073 s
   PASS  exceptions   3 of 3 items passed, 1193 s
   PASS  constrained  26 of 26 items passed, 1193 s
   PASS  clocks       15 of 15 items passed, 1193 s
   PASS  sdc          29 of 29 items passed, 1194 s
   PASS  gatesim      24 of 24 items passed, 1247 s
   PASS  drc          3 of 3 items passed, 1511 s
   PASS  mutants      2 of 2 items passed, 1520 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       15 faults are planted only at a release; no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS motion_search_1g1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   power_groups: passed, logic 15.01 mW within 17.32
   check_floorplan: FAULT starting utilization 51.7% is not 53.0%
   check_targets: passed
   views-check: pass
   port-paths: PASS
   scan-collar: pass
   reset-x: pass
   lanes: pass
   gatesim-bist: pass
   scan-shift: pass
   reset-edges: pass
   flow-clause: pass

The derivative's run gave ``SIGNOFF PASS motion_search_x8: 28 passed``
with the same groups, and of its own checks only
``check_floorplan: FAULT starting utilization 51.3% is not 53.0%``
failed. Its fetch queue proof passed.

3. Diagnosis
============

The clause's pass-1 lanes need no multipliers, only absolute values,
conditional negations and adders, and the solver's product is 5 by 15
bits where it was 6 by 25. The synthesized netlists shrank accordingly,
and the released dies, sized for 53% of the old netlists with the
macros, now start lower than the specification's 53%.

==================================  ==============  ==============
Figure                              four lanes      eight lanes
==================================  ==============  ==============
synthesized cells, released RTL     33,281          58,613
synthesized cells, this RTL         29,304          49,584
cell area, synthesized              4,484 um2       7,432 um2
starting utilization, released die  51.7%           51.3%
==================================  ==============  ==============

Both layouts met every other target: setup +49.8 and +50.3 ps at SS,
hold +18.7 and +16.8 ps at FF, 73.96 and 122.93 mW on the workload,
0.45% and 1.02% of static drop, and no DRC error.

4. Fix
======

Both dies were sized again for the specification's 53% (commit
ff3e618). The four-lane die is 282.96 x 141.48 um (5,240 sites by 524
rows, 52.9%). The derivative's is 390.42 x 195.21 um (7,230 sites by 723
rows, 52.6%). A trial die three rows lower (388.8 x 194.4 um, 53.0%)
left 12.86 um between the rate tables and the first reference bank,
under the 14 um channel that the floorplan check holds, and the die two
rows lower would leave 13.4 um, so the smallest die that keeps the
channel was taken. The macros stand where
the floorplan scripts derive them from the core, the four-lane north and
east pin groups move by whole tracks with the reference banks, and both
routed layouts met setup and hold in the flow with no router violation.
The record runs r52 and r53 sign them off.
