.. =====================================================================
.. r32_release_2_1.rst   Release run of release 2.1
.. =====================================================================

================================
r32: release run of release 2.1
================================

1. Result
=========

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
c2f6433 in 33 minutes. The final DEF equals that of the record run r29.
Every group of the sign-off command's verdict is quoted below::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  grid         7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  equiv        6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  rtl          7 of 7 items passed
  PASS  crossings    6 of 6 items passed
  PASS  coverage     3 of 3 items passed
  PASS  bench        15 of 15 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        51 of 51 items passed
  PASS  corners      14 of 14 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  macros       19 of 19 items passed
  PASS  routing      6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  26 of 26 items passed
  PASS  clocks       15 of 15 items passed
  PASS  sdc          29 of 29 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed
  PASS  faults       13 of 13 items passed
  PASS  record       17 of 17 items passed
  figures: bench_pair_interval=64 bench_pair_latency_max=162
           bench_bist_cycles=2564 synth_cells=34022 die_area_um2=40955
           power_mw=75.874 period_ns=0.909 setup_slack_ns=0.048468
           hold_slack_ns=0.019026
  SIGNOFF PASS motion_search_1g1: 30 passed; not applicable: frozen,
  antenna, rebuilt, levels

Each of the 13 planted faults failed its check with the text that its
entry names, among them the two of the macro clock monitor and the one of
the logic power limit. Every own check of the project passed::

  power_groups: passed, logic 16.88 mW within 17.32
  check_floorplan: passed, check_targets: passed, views-check: pass,
  scan-collar: pass, reset-x: pass, lanes: pass, gatesim-bist: pass,
  scan-shift: pass

The figures equal r29's, which its record lists with release 2.0's, and
the layout picture is r29's. CI passed in a clean clone of c2f6433 in
10 minutes.
