.. =====================================================================
.. r14_record_1_1.rst   Record run of release 1.1
.. =====================================================================

=====================================
r14: record run of release 1.1
=====================================

1. Result
=========

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
15e1ff1. It rebuilt the block from the RTL through the ECO stage, ran the
whole sign-off command and then every own check of the project on the
routed netlist and the hand-off views. The DEF equals that of the last
variant of r13, byte for byte. The command wrote its figures to
``runs/signoff.csv`` and ended::

  figures: bench_pair_interval=64 bench_pair_latency_max=162
           bench_bist_cycles=2564 synth_cells=32730 die_area_um2=40955
           core_area_um2=39575 cell_area_um2=6352.0 power_mw=101.31
           setup_slack_ns=0.036655 hold_slack_ns=0.018431
  SIGNOFF PASS motion_search: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

The project's checks printed::

  spares: 30 clusters, 420 cells (0.99% of 42516 logic cells, spares and
  tie cells counted), farthest register 23.22 um from a cluster
  scan: 16 chains of 442 to 443 flops, 7086 of 7086 scan flops
  check_targets: latest 285.3 ps at u_tile_fetch.capture_low[210]/CLK
  FIGURE clock_skew_ps 45.6, FIGURE slvt_share_pct 10.4
  compare motion_search_slow.lib: largest optimism +0.7 ps at res_data[43]
  compare motion_search_fast.lib: largest pessimism 3.5 ps at ref_word[7]
  check_floorplan: passed, check_targets: passed, views-check: pass,
  scan-collar: pass, reset-x: pass, lanes: pass, gatesim-bist: pass,
  scan-shift: pass

The sign-off command refused ``--release`` with ``--record`` in one run,
so the release run followed on the commit that holds this record (r15,
and r16 after a fix to one planted fault).

2. Before and after
===================

The table compares release 1.0 (release run r12) with this run. Port skew
is the largest over modes and corners, and in brackets that of ``func``
at SS. IR drop is per rail, ``VDD`` then ``VSS``. The model figures are
the views check's largest optimism and pessimism of a model against flat
timing, over both corners and both models.

===================================  ==================  ==================
Figure                               r12 (release 1.0)   r14 (release 1.1)
===================================  ==================  ==================
setup slack at SS                    +48.5 ps            +36.7 ps
hold slack at FF                     +19.2 ps            +18.4 ps
shift setup slack at SS              +838.0 ps           +816.8 ps
port skew                            26.9 (26.9) ps      16.7 (14.3) ps
insertion delay, every sink          290.0 ps            285.3 ps
skew, every sink                     47.9 ps             45.6 ps
IR drop                              2.74%, 2.75%        1.19%, 1.40%
power at SS, workload                100.8 mW            101.3 mW
cells synthesized                    32,730              32,730
cells placed                         41,475              42,516
spare and tie cells                  none                420 and 30
SLVT share (spares counted)          8.6%                10.4%
model optimism, largest              +28.5 ps            +0.7 ps
model pessimism, largest             2.9 ps              3.5 ps
===================================  ==================  ==================

The release 1.0 models were compared on the 1.0 layout when the
comparison was written, and failed it. ``runs/abstract_diff.py``
compared the abstracts and DEFs of r12 and r14::

  outline (abstract)                  286.2 x 143.1        286.2 x 143.1        yes
  die (DEF)                           0,0 to 286.2,143.1   0,0 to 286.2,143.1   yes
  signal pins, same layer and shape   376                  376                  yes
  VDD pin shapes                      24                   24                   yes
  VSS pin shapes                      25                   25                   yes
  macros, same place and orientation  16                   16                   yes

3. Worst paths
==============

The five worst setup paths at SS are the gradient lanes' multipliers of
r13. The worst shift path runs from ``scan_en`` to ``scan_out[7]``. The
worst hold paths at FF are scan stitch paths and pass sequencer inputs of
the refinement lanes, at 18.4 to 18.9 ps after the ECO's 20 ps. ::

  term_v[2] to prod_vw[20]    +36.7  launch 283.4  capture 232.7  877.0 (29)
  term_v[2] to prod_vw[19]    +39.0  launch 283.4  capture 232.7  876.6 (28)
  term_v[1] to prod_vw[20]    +40.5  launch 277.8  capture 236.3  882.7 (25)
  scan_en to scan_out[7]     +816.8  budgets 2000 in and out, 143.0 (7)

4. Not applicable and not checked
=================================

No view is committed, so the check of rebuilt views had nothing to judge.
The kit has no antenna rules, the block has no hardened level below it
and no frozen database. The planted faults run only at a release (r15
and r16).
The record check wrote the figures and compared none.
