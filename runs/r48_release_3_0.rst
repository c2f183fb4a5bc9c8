.. =====================================================================
.. r48_release_3_0.rst   Release run of release 3.0
.. =====================================================================

==========================================================
r48: release run of release 3.0, the eight-lane derivative
==========================================================

1. Run
======

A clean checkout of commit d304cb6 ran ``make DESIGN=motion_search_x8
signoff SIGNOFF_FLAGS=--release`` in an empty build folder, beside the
four-lane run r49 of the same commit. The commit adds the figures of the
record run r47 to ``runs/signoff.csv`` and the planted faults of the
derivative's own checks to its configuration, and changes no file that
the layout is built from. The run built the derivative from its RTL to
the hand-off ECO and GDS, ran the sign-off command with the release bars,
which compare the record, plant every fault in a copy of the project and
allow nothing open, and then the project's own checks, in 76 minutes. Its
ECO DEF is byte-identical to those of runs r46 and r47.

2. Verdict
==========

The sign-off command passed, with the record compared and all 16 planted
faults caught, and every own check passed. Every verdict group line and
the own checks' last lines read as follows.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  grid         7 of 7 items passed, 81 s
   PASS  lvs          7 of 7 items passed, 312 s
   PASS  equiv        6 of 6 items passed, 444 s
   PASS  crossings    6 of 6 items passed, 552 s
   PASS  rtl          7 of 7 items passed, 966 s
   PASS  coverage     5 of 5 items passed, 1189 s
   PASS  parasitics   3 of 3 items passed, 1230 s
   PASS  electrical   19 of 19 items passed, 1230 s
   PASS  slack        51 of 51 items passed, 1233 s
   PASS  corners      14 of 14 items passed, 1233 s
   PASS  bench        15 of 15 items passed, 1350 s
   PASS  routing      6 of 6 items passed, 1471 s
   PASS  power        3 of 3 items passed, 1690 s
   PASS  macros       19 of 19 items passed, 2106 s
   PASS  ir           2 of 2 items passed, 2218 s
   PASS  gatesim      24 of 24 items passed, 2245 s
   PASS  exceptions   3 of 3 items passed, 2582 s
   PASS  constrained  26 of 26 items passed, 2583 s
   PASS  clocks       15 of 15 items passed, 2584 s
   PASS  sdc          29 of 29 items passed, 2584 s
   PASS  mutants      2 of 2 items passed, 3008 s
   PASS  drc          3 of 3 items passed, 3365 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       16 of 16 items passed, 407 s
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
   fetch-queue-proof: pass

3. Planted faults
=================

Each fault's command exited with a failure and printed its text, as the
sign-off command reports them below.

.. code-block:: text

   turned_macro          exited with 2, 'ref0.0.even pins face west, not east'
   moved_spare_cluster   exited with 2, "from its cluster's place"
   slvt_everywhere       exited with 2, 'MISS slvt_share_pct'
   collar_raw_compare    exited with 2, 'comparator unknown'
   res_valid_unreset     exited with 2, 'res_valid x'
   lanes_interval        exited with 2, 'lanes 8: FAIL, interval 33 against the specified 32'
   open_read_bit         exited with 2, 'BIST pass flags 3ffXff'
   dropped_inversion     exited with 2, 'cells FAIL'
   pair_cost_off         exited with 2, 'pair cost: tag 1000 pair 3 of 16'
   macro_gate_always_on  exited with 2, 'clock pin rose with chip enable 0 and scan_en 0'
   macro_gate_never_on   exited with 2, 'clock pin did not rise with chip enable 1 and scan_en 0'
   views_port_arc        exited with 2, 'res_ready -> res_valid, combinational'
   unlisted_macro        exited with 1, 'no figure in signoff/motion_search_x8.limits.toml for the macros fakeram_256x128'
   reset_port_late       exited with 2, 'reset edges: cand_ready high at R+1'
   views_short_arc       exited with 2, 'optimistic against the flat netlist'
   pairs_taken_early     exited with 2, 'failed assertion fetch_queue_check'

Every figure of the record equalled the record run r47's, among them
setup +47.2 ps, hold +18.5 ps, 128.19 mW, 11,017 um2 of cells and 90,554
timed endpoints. The mutant check caught 30 of 30 mutants and 20 of 20 in
control logic by the design's own testbench, the goals held the die at
78,123 um2 against 78,124 and the drop at 0.92% against the block's
2.0%, and coverage was 866 of 866 lines and 315 of 315 branches.

.. figure:: images/r46_x8_eco.png
   :width: 100%

   The layout of release 3.0, built by runs r46, r47 and r48 alike.

4. Decision
===========

Commit d304cb6 is release 3.0, the eight-lane derivative at 1.0 GHz.
The four-lane product at the same commit gave SIGNOFF PASS with release
2.2's recorded figures and every own check passing (run r49), so release
2.2 stays its release. The testbench and ``tests/cases`` are locked as
of this commit.

5. What it does not cover
=========================

Every figure that depends on a macro rests on the macros' typical-only
views and is an estimate, and LVS treats the macros as black boxes. The
derivative's configuration has no fault for ``make release-equiv``, which
runs at the four-lane level alone, nor for a logic power limit, which the
derivative does not have.
