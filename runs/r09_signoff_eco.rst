.. =====================================================================
.. r09_signoff_eco.rst   Whole sign-off run of the ECO'd layout
.. =====================================================================

=======================================
r09: whole sign-off of the ECO'd layout
=======================================

1. Result
=========

``make signoff`` at commit 509f290 rebuilt the block through the hold ECO
of r08, ran the sign-off command with ``--record`` and then every own check
of the project on the routed netlist. The command ended::

  figures: bench_pair_interval=64 bench_pair_latency_max=162
           bench_bist_cycles=2564 synth_cells=32730 die_area_um2=41223
           core_area_um2=39462 cell_area_um2=6296.4 power_mw=100.74
           setup_slack_ns=0.019483 hold_slack_ns=0.018825
  SIGNOFF PASS motion_search: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

and the project's checks printed::

  FIGURE starting_utilization_pct 53.1
  FIGURE clock_insertion_ps 294.2
  FIGURE clock_skew_ps 44.0
  FIGURE slvt_share_pct 6.8
  FIGURE macro_setup_margin_in_ps 225.9
  FIGURE macro_setup_margin_out_ps 93.9
  FIGURE bist_cycles 2564
  scan-collar: pass, reset-x: pass, lanes: pass, gatesim-bist: pass,
  scan-shift: pass

2. Change from r07
==================

Only the hold figures and the 60 ECO buffers differ from r07. Hold at FF
rose from 2.4 to 18.8 ps in every mode, cell area from 6,292.0 to
6,296.4 um2 and placed cells from 42,153 to 42,213. Setup at SS (19.5 ps),
IR drop (2.74% and 2.75%), the clock figures and the macro margins are
unchanged. ``runs/signoff.csv`` holds this run's figures.

3. Estimates and what was not checked
=====================================

As in r07, every figure that involves the macros rests on their
typical-only views with a 10% derate and is an estimate, the macros are
black boxes in LVS, and the kit has no antenna rules.
