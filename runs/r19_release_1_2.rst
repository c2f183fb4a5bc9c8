.. =====================================================================
.. r19_release_1_2.rst   Release run of release 1.2
.. =====================================================================

=====================================
r19: release run of release 1.2
=====================================

1. Result
=========

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
032d93a, which holds the record of r18 and its rows in
``runs/signoff.csv``. It rebuilt release 1.1's routed database (DEF equal
to r14's), made the metal-only change (DEF equal to r18's), and ran the
sign-off command with the release bars on release 1.2's configuration,
then every own check on the changed netlist and the hand-off views. The
run took 39 minutes and ended::

  PASS  faults       11 of 11 items passed
  PASS  record       17 of 17 items passed
  figures: bench_pair_interval=64 bench_pair_latency_max=162
           bench_bist_cycles=2564 synth_cells=32763 die_area_um2=40955
           core_area_um2=39575 cell_area_um2=6352 power_mw=101.31
           setup_slack_ns=0.036656 hold_slack_ns=0.018432
  SIGNOFF PASS motion_search_eco: 31 passed; not applicable: antenna,
  rebuilt, levels

Each planted fault failed its check with the text that its entry names:
a used spare left off the change's list, a turned reference bank, a
moved spare cluster (layout check), every RVT cell made SLVT (layout
targets), ``res_valid``'s register fed from itself (reset check), the
collar comparing raw macro data (scan collar), a beat count from the lane
count (lane counts), an open read-data bit (gate-level BIST), a dropped
inversion mark in the STIL (scan shift), one pair's cost raised by one
(pair monitor) and the slow model's ``rst_n`` arc cut by a sixth (views
check).

The project's checks printed::

  spares: 26 used by the change
  scan: 16 chains of 442 to 444 flops, 7087 of 7087 scan flops
  check_targets: 7103 clock sinks, FIGURE clock_insertion_ps 285.4,
  FIGURE clock_skew_ps 45.5
  compare motion_search_slow.lib: largest optimism +0.7 ps at res_data[43]
  check_floorplan: passed, check_targets: passed, views-check: pass,
  scan-collar: pass, reset-x: pass, lanes: pass, gatesim-bist: pass,
  scan-shift: pass

The figures are those of r18. The targets check now counts the spare flop
that the change clocks (7,103 sinks against 7,102 in r18), with the same
insertion delay and skew.

2. Not applicable
=================

No view is committed, the kit has no antenna rules, and the block has no
hardened level below it.
