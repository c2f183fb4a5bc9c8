.. =====================================================================
.. r18_record_1_2.rst   Record run of release 1.2
.. =====================================================================

=====================================
r18: record run of release 1.2
=====================================

1. Result
=========

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
596bc60. It rebuilt release 1.1's routed database from release 1.1's RTL
and scripts, whose DEF equals that of r14 byte for byte, made the
metal-only change on it, synthesized the patched RTL, ran the whole
sign-off command on release 1.2's configuration and then every own check
of the project on the changed netlist and the hand-off views. The changed
DEF equals that of the last variant of r17. The run took 39 minutes. The
command wrote its figures to ``runs/signoff.csv`` under
``motion_search_eco`` and ended::

  PASS  frozen       13 of 13 items passed
  PASS  equiv        6 of 6 items passed
  PASS  goals        9 of 9 items passed
  figures: bench_pair_interval=64 bench_pair_latency_max=162
           bench_bist_cycles=2564 synth_cells=32763 die_area_um2=40955
           core_area_um2=39575 cell_area_um2=6352 power_mw=101.31
           setup_slack_ns=0.036656 hold_slack_ns=0.018432
  SIGNOFF PASS motion_search_eco: 29 passed; not applicable: antenna,
  rebuilt, levels, faults, record

The project's checks printed::

  spares: 26 used by the change
  scan: 16 chains of 442 to 444 flops, 7087 of 7087 scan flops
  spares: 30 clusters, 420 cells, farthest register 23.22 um from a cluster
  check_targets: 7102 clock sinks, latest 285.4 ps, FIGURE clock_skew_ps 45.5
  FIGURE slvt_share_pct 10.4, macro setup margins 207.4 and 156.2 ps
  compare motion_search_slow.lib: largest optimism +0.7 ps at res_data[43]
  compare motion_search_fast.lib: largest pessimism 3.5 ps at ref_word[7]
  check_floorplan: passed, check_targets: passed, views-check: pass,
  scan-collar: pass, reset-x: pass, lanes: pass, gatesim-bist: pass,
  scan-shift: pass

2. Before and after
===================

The table compares release 1.1 (record run r14) with this run. Port skew
is the largest over modes and corners, and in brackets that of ``func`` at
SS. The frozen figures are those of the sign-off command's frozen check
against release 1.1's routed DEF.

===================================  ==================  ==================
Figure                               r14 (release 1.1)   r18 (release 1.2)
===================================  ==================  ==================
setup slack at SS                    +36.7 ps            +36.7 ps
hold slack at FF                     +18.4 ps            +18.4 ps
shift setup slack at SS              +816.8 ps           +816.8 ps
port skew                            16.7 (14.3) ps      16.8 (14.3) ps
insertion delay, every sink          285.3 ps            285.4 ps
skew, every sink                     45.6 ps             45.5 ps
clock sinks of the targets check     7,102               7,102
IR drop, ``VDD``                     1.19%               1.19%
IR drop, ``VSS``                     1.40%               1.40%
power at SS, workload                101.3 mW            101.3 mW
cells synthesized                    32,730              32,763
cells placed                         42,516              42,516
spare cells used and left            0 and 420           26 and 394
scan chains                          442 to 443          442 to 444
cells added, removed, moved,         n/a                 0, 0, 0, 0
resized
nets routed again                    n/a                 58
layers changed                       n/a                 M1 to M5, V1 to V4
V5 and M6 to M9, base layers, ports  n/a                 no change
pins, pin order, outline             n/a                 no change
model optimism, largest              +0.7 ps             +0.7 ps
model pessimism, largest             3.5 ps              3.5 ps
===================================  ==================  ==================

The targets check still left every spare flop out of the clock sinks by
its name, the used one too. It now leaves out only spare flops whose
clock pin is on their cluster's tie, and on this layout it then counts
7,103 sinks with the same insertion delay and skew (285.4 and 45.5 ps).

The synthesized cell count is that of the patched RTL, which the
equivalence check compares with the changed netlist. The placed cells are
release 1.1's, since the change adds none. ``runs/abstract_diff.py``
compared release 1.1's abstract and DEF (r14) with release 1.2's (r18)::

  outline (abstract)                  286.2 x 143.1        286.2 x 143.1        yes
  die (DEF)                           0,0 to 286.2,143.1   0,0 to 286.2,143.1   yes
  signal pins, same layer and shape   376                  376                  yes
  VDD pin shapes                      24                   24                   yes
  VSS pin shapes                      25                   25                   yes
  macros, same place and orientation  16                   16                   yes

The two LEF files hold the same 378 pins and the same obstructions and
header. They differ only in the place of the ``VDD`` and ``VSS`` pins in
the file's order.

.. image:: images/r18_metal_eco.png
   :width: 640

3. Worst paths
==============

The worst setup, hold and shift paths are those of r14: the gradient
lanes' multipliers at +36.7 ps, scan stitch paths at +18.4 ps, and
``scan_en`` to ``scan_out[7]`` in shift. The change's own paths lie far
from them. With ideal clocks at SS the new register has 228 ps of setup
slack (from ``rst_n``) and 387 ps from the east group's fail flags, and
the port register of ``res_data[57]`` 301 ps.

4. Not applicable and not checked
=================================

No view is committed, so the check of rebuilt views had nothing to judge.
The kit has no antenna rules and the block has no hardened level below
it. The eleven planted faults run only at a release (r19). The record
check wrote the figures and compared none.
