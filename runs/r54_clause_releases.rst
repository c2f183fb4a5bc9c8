.. =====================================================================
.. r54_clause_releases.rst   Release runs of releases 2.3 and 3.1
.. =====================================================================

===============================================
r54 to r57: the figure run and release runs
===============================================

1. Runs
=======

r54 was the first release run of the four-lane product, from a clean
checkout of commit 1aabfcd with the figures of run r52. r55 ran the
sign-off command's figure checks (``--only bench,size,placement,
routing,power,slack,exceptions,constrained,sdc,clocks,electrical,
parasitics,corners,ir,macros,goals --record``) on the derivative's layout
with the L clock trunk, built in a working copy of commit 6a1d594, in 25
minutes. r56 and r57 are the release runs of commit 6a8276c, ``make
signoff SIGNOFF_FLAGS=--release`` and ``make DESIGN=motion_search_x8
signoff SIGNOFF_FLAGS=--release``, side by side in clean checkouts with
empty build folders, beside a CI run of the same commit.

2. r54: a planted fault's build
================================

Every check of r54 passed but the planted faults, of which one failed
to plant:

.. code-block:: text

   ERROR faults       15 of 16 items passed, 269 s
           error dropped_inversion: the fault's build failed, which is no catch

The fault drops an inversion mark of scan chain 9 in the STIL
description and flips the chain's ``ScanInversion`` from 1 to 0. In the
new layout chain 9 is stitched with an even number of inversions, so its
``ScanInversion`` is 0 and the script found nothing to change. The script
now flips the value either way and drops the chain's first mark. In a
scratch copy of run r52's views it made ``make scan-shift`` fail with
``cells FAIL: 417 of 6688 cells not in the described place`` (commit
6a8276c).

3. r55: the derivative's figures
================================

r55 passed all 16 checks that it ran and wrote the derivative's 15
figures to ``runs/signoff.csv``: setup +50.0 ps, hold +17.7 ps, 122.84
mW, 49,584 synthesized cells, cell area 9,584.7 um2, wire length 980,867
um. ``make DESIGN=motion_search_x8 layout-targets`` on the same layout
read 330.4 ps of insertion delay and 42.6 ps of skew at every sink.
The run left DRC, LVS, the gate-level runs, coverage, mutants and the
planted faults to the release run.

4. r56: release 2.3
===================

The four-lane release run gave SIGNOFF PASS with the record of r52
compared, all 16 planted faults caught, and every own check passing.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 25 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  lvs          7 of 7 items passed, 135 s
   PASS  crossings    6 of 6 items passed, 196 s
   PASS  equiv        6 of 6 items passed, 224 s
   PASS  routing      6 of 6 items passed, 410 s
   PASS  electrical   19 of 19 items passed, 420 s
   PASS  parasitics   3 of 3 items passed, 421 s
   PASS  slack        51 of 51 items passed, 423 s
   PASS  corners      14 of 14 items passed, 423 s
   PASS  rtl          7 of 7 items passed, 470 s
   PASS  bench        15 of 15 items passed, 545 s
   PASS  macros       19 of 19 items passed, 761 s
   PASS  coverage     3 of 3 items passed, 785 s
   PASS  power        3 of 3 items passed, 948 s
   PASS  exceptions   3 of 3 items passed, 961 s
   PASS  clocks       15 of 15 items passed, 962 s
   PASS  constrained  26 of 26 items passed, 962 s
   PASS  sdc          29 of 29 items passed, 962 s
   PASS  ir           2 of 2 items passed, 1032 s
   PASS  gatesim      24 of 24 items passed, 1060 s
   PASS  mutants      2 of 2 items passed, 1364 s
   PASS  drc          3 of 3 items passed, 1370 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       16 of 16 items passed, 251 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS motion_search_1g1: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   power_groups: passed, logic 15.05 mW within 17.32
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
   flow-clause: pass

The run took 32 minutes. Its ECO DEF is byte for byte that of r52.

5. r57: release 3.1
===================

The derivative's release run gave SIGNOFF PASS with the figures of r55
compared, all 17 planted faults caught, and every own check passing, in
59 minutes. Its ECO DEF is byte for byte the layout on which r55 ran.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 33 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  crossings    6 of 6 items passed, 126 s
   PASS  lvs          7 of 7 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 378 s
   PASS  bench        15 of 15 items passed, 909 s
   PASS  macros       19 of 19 items passed, 947 s
   PASS  parasitics   3 of 3 items passed, 947 s
   PASS  electrical   19 of 19 items passed, 948 s
   PASS  slack        51 of 51 items passed, 949 s
   PASS  corners      14 of 14 items passed, 949 s
   PASS  power        3 of 3 items passed, 988 s
   PASS  coverage     5 of 5 items passed, 1047 s
   PASS  rtl          7 of 7 items passed, 1130 s
   PASS  routing      6 of 6 items passed, 1309 s
   PASS  ir           2 of 2 items passed, 1395 s
   PASS  gatesim      24 of 24 items passed, 1662 s
   PASS  exceptions   3 of 3 items passed, 1927 s
   PASS  constrained  26 of 26 items passed, 1928 s
   PASS  clocks       15 of 15 items passed, 1928 s
   PASS  sdc          29 of 29 items passed, 1929 s
   PASS  mutants      2 of 2 items passed, 2328 s
   PASS  drc          3 of 3 items passed, 2493 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       17 of 17 items passed, 408 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS motion_search_x8: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   power_groups: reported, no logic power limit given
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
   flow-clause: pass
   fetch-queue-proof: pass

The targets check read the latest sink at 330.4 ps (``u_grad1_low``'s
clock pin) and the earliest at 287.7 ps. ``make gatesim-runs`` passed
all twelve runs on the routed netlists of both levels. A CI run of
commit 6a8276c in a clean clone with an empty home passed in 19
minutes.
