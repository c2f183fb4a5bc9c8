.. =====================================================================
.. r16_release_1_1.rst   Release sign-off run of release 1.1
.. =====================================================================

=======================================
r16: release sign-off run, release 1.1
=======================================

1. Result
=========

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
bf828e9, the commit of release 1.1. It rebuilt the block from the RTL
through the ECO stage, ran the sign-off command's release run and then
every own check of the project on the routed netlist and the hand-off
views, in 42 minutes on 15 cores. The DEF equals that of r14, byte for
byte, and nothing stood in a pending list. The command ended::

  figures: bench_pair_interval=64 bench_pair_latency_max=162
           bench_bist_cycles=2564 synth_cells=32730 die_area_um2=40955
           core_area_um2=39575 cell_area_um2=6352 power_mw=101.31
           setup_slack_ns=0.036655 hold_slack_ns=0.018431
  PASS  faults       10 of 10 items passed, 280 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS motion_search: 30 passed; not applicable: frozen, antenna,
  rebuilt, levels

Each planted fault failed its check with the text that its entry names,
among them ``cells FAIL`` for the dropped STIL inversion that r15 could
not plant and ``optimistic against the flat netlist`` for the shortened
model arc. The record check passed with every figure within 2% of
``runs/signoff.csv`` as r14 wrote it. The project's checks printed the
figures of r14::

  spares: 30 clusters, 420 cells (0.99% of 42516 logic cells, spares and
  tie cells counted), farthest register 23.22 um from a cluster
  FIGURE clock_insertion_ps 285.3, FIGURE clock_skew_ps 45.6,
  FIGURE slvt_share_pct 10.4
  compare motion_search_slow.lib: largest optimism +0.7 ps at res_data[43]
  check_floorplan: passed, check_targets: passed, views-check: pass,
  scan-collar: pass, reset-x: pass, lanes: pass, gatesim-bist: pass,
  scan-shift: pass

The before-and-after table against release 1.0 is in the record of r14,
whose figures this run repeated.

2. Not applicable and not checked
=================================

No view is committed, so the check of rebuilt views had nothing to judge.
The kit has no antenna rules, and the block has no hardened level below
it and no frozen database. A release run does not count the extra
testbench with the pair monitor toward mutants, and the main testbench
caught 30 of 30 and 19 of 20.
