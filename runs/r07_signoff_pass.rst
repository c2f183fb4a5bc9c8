.. =====================================================================
.. r07_signoff_pass.rst   Whole sign-off run that passes
.. =====================================================================

=================================
r07: whole sign-off run, PASS
=================================

1. Result
=========

``make signoff`` at commit 3cdd5f8 rebuilt the block and ran the sign-off
command with ``--record`` and then the project's own checks. The command
ended::

  PASS  slack        54 of 54 items passed, 276 s
  PASS  clocks       15 of 15 items passed, 679 s
  PASS  drc          3 of 3 items passed, 848 s
  PASS  ir           2 of 2 items passed, 986 s
  figures: bench_pair_interval=64 bench_pair_latency_max=162
           bench_bist_cycles=2564 synth_cells=32730 die_area_um2=41223
           core_area_um2=39462 cell_area_um2=6292 power_mw=100.73
           setup_slack_ns=0.019483 hold_slack_ns=0.002355
  SIGNOFF PASS motion_search: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

Antennas are not applicable because the kit has no antenna rules, and
record because this run wrote ``runs/signoff.csv``. Every own check
passed on the routed netlist.

.. image:: images/r06_final.png
   :width: 100%

2. Figures
==========

The main figures of the run are listed below. Slacks are the command's,
on the extracted layout, worst over the three modes.

======================================  ===========  ===================
Figure                                  Value        Limit
======================================  ===========  ===================
setup slack, SS                         19.5 ps      0
hold slack, FF                          2.4 ps       0
setup slack, shift mode, SS             844.7 ps     0
clock latency at registers (command)    247.6 ps     n/a
clock slew at registers, TT             35.4 ps      60 ps
port skew                               27.3 ps      30 ps
insertion delay, every sink, SS         294.2 ps     350 ps
skew, every sink, SS                    44.0 ps      80 ps
setup margin into the macros            225.9 ps     40 ps
setup margin out of the macros          93.9 ps      40 ps
SLVT share of cells                     6.8%         35%
static IR drop, VDD and VSS             2.74, 2.75%  3%
power, workload at SS                   100.7 mW     n/a
placed cells                            42,153       n/a
placed utilization                      56.9%        n/a
starting utilization                    53.1%        53%
scan chains                             442 to 443   within 2%
router and DRC markers                  0            0
======================================  ===========  ===================

3. Estimates and what was not checked
=====================================

Every figure that involves the macros rests on their typical-only
abstract views with a 10% derate, and is an estimate. The macros are
black boxes in LVS, and the kit has no LVS deck of its own, so LVS traced
the metal and vias to the cells' pins and extracted no device. The kit has
no antenna rules. Hold at FF has 2.4 ps to spare, which is thin; it rests
on the flow's hold margin of 20 ps, of which detailed routing used most.
