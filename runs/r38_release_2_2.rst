.. =====================================================================
.. r38_release_2_2.rst   Release run of release 2.2
.. =====================================================================

================================
r38: release run of release 2.2
================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
43e89b6 in 21 minutes. The final DEF equals that of the record run r36.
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
  PASS  lvs          7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        51 of 51 items passed
  PASS  corners      14 of 14 items passed
  PASS  crossings    6 of 6 items passed
  PASS  coverage     3 of 3 items passed
  PASS  rtl          7 of 7 items passed
  PASS  power        3 of 3 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  26 of 26 items passed
  PASS  clocks       15 of 15 items passed
  PASS  bench        15 of 15 items passed
  PASS  sdc          29 of 29 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  macros       19 of 19 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed
  PASS  faults       15 of 15 items passed
  PASS  record       17 of 17 items passed
  figures: bench_pair_interval=64 bench_pair_latency_max=162
           bench_bist_cycles=2564 synth_cells=33281 die_area_um2=40955
           power_mw=75.923 period_ns=0.909 setup_slack_ns=0.047510
           hold_slack_ns=0.018354
  SIGNOFF PASS motion_search_1g1: 30 passed; not applicable: frozen,
  antenna, rebuilt, levels

Each of the 15 planted faults failed its check with the text that its
entry names, among them the new faults of ``make port-paths`` (a
combinational ``res_ready`` to ``res_valid`` arc in the slow model) and
of ``make reset-edges`` (``cand_ready`` open one edge late), and the
views check's fault on the clock arc of ``ref_ready``. Every own check
of the project passed::

  power_groups: passed, logic 16.96 mW within 17.32
  check_floorplan: passed, check_targets: passed, views-check: pass,
  port-paths: PASS (check_port_arcs: PASS 4 views, no arc from an input
  to an output), scan-collar: pass, reset-x: pass, lanes: pass,
  gatesim-bist: pass, scan-shift: pass, reset-edges: pass (7 runs in both
  simulators)

The figures equal r36's, which its record lists with release 2.1's, and
the layout picture is r36's. CI passed in a clean clone of 43e89b6 in
9 minutes.
