.. =====================================================================
.. r26_release_2_0.rst   Release run of release 2.0
.. =====================================================================

=================================
r26: release run of release 2.0
=================================

1. Result
=========

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
2b055c7 in 32 minutes. It rebuilt the block from the RTL to the ECO
stage, whose DEF equals that of the record run r24, ran the sign-off
command with the release bars, the ten planted faults and the record,
and then every own check of the project. The command ended::

  PASS  lock         3 of 3 items passed
  PASS  slack        54 of 54 items passed
  PASS  clocks       15 of 15 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  goals        5 of 5 items passed
  PASS  faults       10 of 10 items passed
  PASS  record       17 of 17 items passed
  figures: bench_pair_interval=64 bench_pair_latency_max=162
           bench_bist_cycles=2564 synth_cells=33646 die_area_um2=40955
           cell_area_um2=6336.3 power_mw=110.8 period_ns=0.909
           setup_slack_ns=0.062001 hold_slack_ns=0.017522
  SIGNOFF PASS motion_search_1g1: 30 passed; not applicable: frozen,
  antenna, rebuilt, levels

The project's checks printed the figures of r24 again, and each passed::

  check_floorplan: passed, check_targets: passed, views-check: pass,
  scan-collar: pass, reset-x: pass, lanes: pass, gatesim-bist: pass,
  scan-shift: pass

2. Not applicable
=================

No view is committed, so the check of rebuilt views had nothing to judge,
the configuration freezes nothing, the kit has no antenna rules and the
block has no hardened level below it.
