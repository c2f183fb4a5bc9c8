.. =====================================================================
.. runs.rst   Table of layout runs of the motion search unit
.. =====================================================================

=====================================
Motion search unit: table of the runs
=====================================

1. Runs
=======

Every run that decided something has a record of its own in this folder.
Slacks are in ps at SS, from the flow's own timing (ideal clock before the
tree), in the ``func`` mode unless the record says otherwise. Area is the
standard-cell area without fill, taps or macros.

=====  =======  ===========  ========  ========  ======  ========  =====  =========  ==========================
Run    Commit   Stage        WNS       TNS       Hold    Overflow  DRC    Area um2   Record
=====  =======  ===========  ========  ========  ======  ========  =====  =========  ==========================
r01    62b3114  synthesis    -188.6    -4074.5   n/a     n/a       n/a    4969.5     r01_first_synthesis.rst
r02    62b3114  placement    -45.4     -250.9    20.8    0.100     n/a    5793.6     r02_first_placement.rst
r03    0b091f5  clock tree   0.0       0.0       10.0    n/a       n/a    n/a        r03_clock_tree.rst
r04    0b091f5  route        32.0      0.0       2.6     0         5, 0   n/a        r04_first_route.rst
r05    308e7a2  final        32.8      0.0       5.6     0         0      6250.7     r05_first_gds.rst
r06    5b9615c  sign-off     19.5      0.0       2.4     0         0      6292.0     r06_first_signoff.rst
r07    3cdd5f8  sign-off     19.5      0.0       2.4     0         0      6292.0     r07_signoff_pass.rst
r08    509f290  hold ECO     19.5      0.0       18.8    0         0      6296.4     r08_hold_eco.rst
r09    509f290  sign-off     19.5      0.0       18.8    0         0      6296.4     r09_signoff_eco.rst
r10    856011c  sign-off     48.5      0.0       19.2    0         0      6225.7     r10_outline_2to1.rst
r11    0481008  sign-off     48.5      0.0       19.2    0         0      6225.7     r11_signoff_2to1.rst
r12    8142c06  release      48.5      0.0       19.2    0         0      6225.7     r12_release_1_0.rst
r13    ac77352  sign-off     36.7      0.0       18.4    0         n/a    6352.0     r13_closure_1_1.rst
r14    15e1ff1  sign-off     36.7      0.0       18.4    0         0      6352.0     r14_record_1_1.rst
r15    289344d  release      36.7      0.0       18.4    0         0      6352.0     r15_release_fault_build.rst
r16    bf828e9  release      36.7      0.0       18.4    0         0      6352.0     r16_release_1_1.rst
r17    596bc60  metal ECO    36.7      0.0       18.4    0         0      6352.0     r17_metal_change_1_2.rst
r18    596bc60  sign-off     36.7      0.0       18.4    0         0      6352.0     r18_record_1_2.rst
r19    032d93a  release      36.7      0.0       18.4    0         0      6352.0     r19_release_1_2.rst
r20    d7a29a6  sign-off     21.1      0.0       18.1    0         n/a    n/a        r20_closure_1g1.rst
r21    d7a29a6  sign-off     21.1      0.0       18.1    0         0      6386.9     r21_record_moved_pins.rst
r22    767ca3a  sign-off     24.4      0.0       18.3    0         n/a    n/a        r22_pins_held.rst
r23    767ca3a  sign-off     24.4      0.0       18.3    0         0      6333.6     r23_record_views_miss.rst
r24    dcf7a48  sign-off     62.0      0.0       17.5    0         0      6336.3     r24_record_2_0.rst
r25    a90bcfb  release      62.0      0.0       17.5    0         0      6336.3     r25_release_faults_rebuilt.rst
r26    2b055c7  release      62.0      0.0       17.5    0         0      6336.3     r26_release_2_0.rst
r27    1637db7  sign-off     62.0      0.0       17.5    0         0      6336.3     r27_power_2_0.rst
r28    3ad7d4b  sign-off     48.5      0.0       19.0    0         0      6335.8     r28_power_variants.rst
r29    bf072f0  sign-off     48.5      0.0       19.0    0         0      6335.8     r29_record_2_1.rst
r30    b61d394  release      48.5      0.0       19.0    0         0      6335.8     r30_release_fault_clean.rst
r31    7332b14  release      48.5      0.0       19.0    0         0      6335.8     r30_release_fault_clean.rst
r32    c2f6433  release      48.5      0.0       19.0    0         0      6335.8     r32_release_2_1.rst
r33    bf072f0  sign-off     48.5      0.0       19.0    0         0      6335.8     r33_reset_2_1.rst
r34    4de4808  sign-off     45.9      0.0       17.8    0         0      6357.4     r34_reset_layouts.rst
r35    518d43f  sign-off     45.5      0.0       18.5    0         0      6352.8     r35_record_first_2_2.rst
r36    fb51d04  sign-off     47.5      0.0       18.4    0         0      6287.0     r36_record_2_2.rst
r37    78b6a52  release      47.5      0.0       18.4    0         0      6287.0     r37_release_fault_text.rst
r38    43e89b6  release      47.5      0.0       18.4    0         0      6287.0     r38_release_2_2.rst
r39    046d190  synthesis    -331.4    -16198.1  n/a     n/a       n/a    8768.7     r39_x8_first_synthesis.rst
r40    69eba3e  placement    -33.1     -453.6    7.8     0.099     n/a    10251.2    r40_x8_first_placement.rst
r41    69eba3e  trial tree   n/a       n/a       n/a     n/a       n/a    n/a        r41_x8_trial_clock_tree.rst
r42    d6df0b1  hold ECO     39.5      0.0       17.9    220       0      10977.7    r42_x8_first_route.rst
r43    d6df0b1  sign-off     41.9      0.0       13.6    0         0      10977.7    r43_x8_first_signoff.rst
r44    f525519  sign-off     41.9      0.0       13.6    0         0      10977.7    r44_x8_record.rst
r45    9772dc1  sign-off     47.5      0.0       18.4    0         0      6287.0     r45_four_lane_check.rst
r46    a0aebe3  hold ECO     40.3      0.0       19.2    206       0      n/a        r46_x8_clock_margin.rst
r47    8ac76e7  sign-off     47.2      0.0       18.5    0         0      11017.1    r47_x8_record.rst
r48    d304cb6  release      47.2      0.0       18.5    0         0      11017.1    r48_release_3_0.rst
r49    d304cb6  sign-off     47.5      0.0       18.4    0         0      6287.0     r49_four_lane_3_0.rst
r50    09a161f  sign-off     49.8      0.0       18.7    0         0      5760.5     r50_clause_first_layouts.rst
r51    09a161f  sign-off     50.3      0.0       16.8    0         0      9528.2     r50_clause_first_layouts.rst
r52    ff3e618  sign-off     48.1      0.0       18.0    0         0      5790.3     r52_clause_records.rst
r53    ff3e618  sign-off     50.7      0.0       17.4    0         0      9548.3     r52_clause_records.rst
r54    1aabfcd  release      48.1      0.0       18.0    0         0      5790.3     r54_clause_releases.rst
r55    6a1d594  sign-off     50.0      0.0       17.7    0         n/a    9584.7     r54_clause_releases.rst
r56    6a8276c  release      48.1      0.0       18.0    0         0      5790.3     r54_clause_releases.rst
r57    6a8276c  release      50.0      0.0       17.7    0         0      9584.7     r54_clause_releases.rst
=====  =======  ===========  ========  ========  ======  ========  =====  =========  ==========================

The overflow of a placement run is the global placer's final density
overflow. Routing runs give the global router's overflow there instead,
as gcell edges short of tracks. From r03 on, slacks are the flow's own
with the built tree, over both corners, in the flow's constraints. r04
counts the router's markers before and after the stacked macro gap.
r06 to r09 give the sign-off command's slacks on the extracted layout:
setup at SS and hold at FF, worst over the three modes. r08 ran on
the working tree that was then committed as 509f290. r10 is the first
layout on the 2:1 die, signed off without the testbench checks. r11 is
the whole sign-off of that layout from a clean checkout, and r12 the
release run of release 1.0. r13 rebuilt the layout with the new grid,
the spare cells and the clock branch rule in five variants, and gives the
last, the layout of release 1.1. r14 is its record run from a clean
checkout. r15, a release run, failed when one planted fault could not be
built, and r16 is the release run of release 1.1. r17 made release 1.2's
metal-only change on release 1.1's routed database in five variants and
gives the sign-off command's slacks of the last. r18 is release 1.2's
record run from a clean checkout, and r19 its release run. From r20 on
the block runs at 0.909 ns, the 1.1 GHz grade. r20 closed it in eight
variants and gives the sign-off command's slacks of the last. r21, its
record run, passed, but two pin groups had moved from release 1.2's
places, so its release run was stopped. r22 held the pins and gives the
last of four variants. r23, its record run, passed the sign-off command
but not the views check, and gives three variants after it. r24 is
release 2.0's record run from a clean checkout. Its release run r25 failed
when three planted faults were overwritten in their copies, and r26 is
the release run of the fix. r27 measured release 2.0's power by group on
its layout rebuilt from a clean checkout. r28 built five layouts of
release 2.1's clock gating and gives the sign-off command's slacks of the
one kept, v4, which the working tree later committed as 3ad7d4b builds. r29 is release 2.1's record run from a clean checkout. The release runs
r30 and r31 failed only on the planted fault of the new logic power
check, which could not run in the command's copy without the fault. r32
is the release run of release 2.1. r33 measured release 2.1's reset net and
its paths from inputs to outputs on r29's database. r34 built the
first layouts of release 2.2's registered reset in a working copy with
the RTL of 4de4808 and earlier versions of its placement hook, and its row
gives the one signed off there, with the reset registers fixed before
global placement. r35 is the first record run of release 2.2, r36 its
record run after the first stage's input gates were placed beside the
pin. The release run r37 failed only on the planted fault of the
reset-edge testbench, whose patch did not say that it is a deliberate
test bug, and r38 is the release run of release 2.2.

Runs r39 to r41 are of the eight-lane derivative ``motion_search_x8`` at
1.0 GHz, in its own build folder. r39 is its first synthesis, whose
slacks are the synthesis report's ideal clocks and wires. r40 is its
first placement, with the worst setup slack over the ``func`` and
``bist`` modes before any timing repair, the hold slack of the ``shift``
mode, and the movable cells' area. r41 built trial clock trees on r40's
placement, whose insertion delay and skew the record gives. r42 took
the derivative through the clock tree, routing and the hold ECO, and its
row gives the flow's slacks on the kept layout and, as overflow, the
tracks that its global route took from the router's reserve, none of its
gcell edges being short of tracks. r43 is the sign-off command's first
whole run on r42's layout, with its slacks at SS and FF over every mode.
r44 is the derivative's record run from a clean checkout of the commit
that froze its RTL, which built the same layout and gave SIGNOFF PASS.
r45 rebuilt the four-lane product from a clean checkout with the flow
that the derivative had changed, and signed it off with release 2.2's
figures. r46 rebuilt the derivative's clock tree on r42's placement and
routed it, and its row gives the flow's slacks on the ECO layout and the
tracks that its global route took from the reserve. r47 is the record
run of that layout from a clean checkout. r48 is the release run of
release 3.0, and r49 signed off the four-lane product at the same commit
with release 2.2's figures.

Runs r50 to r57 carry the flow arithmetic of ITU-T H.266 clause 8.5.6.5
and the test lock's new end, and their slacks are the sign-off
command's, at SS for setup and FF for hold over every mode. r50 and r51
are the first layouts of that RTL in the released outlines, which
started below 53% utilization. r52 and r53 are the record runs of the
resized dies, and r53's clock missed its insertion delay. r54 is the
first release run of the four-lane product, which failed on a planted
fault's build alone. r55 ran the sign-off command's figure checks with
``--record`` on the derivative's layout with the L trunk, in a working
copy, and so has no DRC figure. r56 and r57 are the release runs of
releases 2.3 and 3.1.

