.. =====================================================================
.. r24_record_2_0.rst   Record run of release 2.0
.. =====================================================================

================================
r24: record run of release 2.0
================================

1. Result
=========

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
dcf7a48 in 35 minutes. It synthesized the RTL at 0.909 ns, built the
layout to the ECO stage, whose DEF equals that of r23's last variant,
ran the whole sign-off command and then every own check of the project
on the final netlist and the hand-off views. The command wrote its
figures to ``runs/signoff.csv`` under ``motion_search_1g1`` and ended::

  PASS  lock         3 of 3 items passed
  PASS  slack        54 of 54 items passed
  PASS  clocks       15 of 15 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  goals        5 of 5 items passed
  figures: bench_pair_interval=64 bench_pair_latency_max=162
           bench_bist_cycles=2564 synth_cells=33646 die_area_um2=40955
           power_mw=110.80 period_ns=0.909 setup_slack_ns=0.062001
           hold_slack_ns=0.017522
  SIGNOFF PASS motion_search_1g1: 28 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults, record

The project's checks printed::

  scan: 16 chains of 442 to 443 flops, 7087 of 7087 scan flops
  spares: 30 clusters, 420 cells, farthest register 24.53 um from a cluster
  check_targets: 7103 clock sinks, latest 299.7 ps, FIGURE clock_skew_ps 27.3
  FIGURE slvt_share_pct 8.4, macro setup margins 204.1 and 149.4 ps
  compare motion_search_slow.lib: largest optimism +0.1 ps at res_data[41]
  compare motion_search_slow.lib: largest pessimism 0.5 ps at res_data[53]
  check_floorplan: passed, check_targets: passed, views-check: pass,
  scan-collar: pass, reset-x: pass, lanes: pass, gatesim-bist: pass,
  scan-shift: pass

.. image:: images/r24_eco.png
   :width: 640

2. Before and after
===================

The table compares release 1.2 (record run r18, at 1.0 GHz) with release
2.0 (this run, at 1.1 GHz). Port skew is the largest over modes and
corners. Figures that involve the macros rest on their typical views.

===================================  ==================  ==================
Figure                               r18 (release 1.2)   r24 (release 2.0)
===================================  ==================  ==================
period, ``func`` and ``bist``        1.000 ns            0.909 ns
setup slack at SS                    +36.7 ps            +62.0 ps
hold slack at FF                     +18.4 ps            +17.5 ps
shift setup slack at SS              +816.8 ps           +638.1 ps
port skew                            16.8 ps             13.7 ps
macro setup margin, in and out       207.4, 156.2 ps     204.1, 149.4 ps
insertion delay, every sink          285.4 ps            299.7 ps
skew, every sink                     45.5 ps             27.3 ps
SLVT share                           10.4%               8.4%
IR drop, ``VDD``                     1.19%               1.30%
IR drop, ``VSS``                     1.40%               1.53%
power at SS, workload                101.3 mW            110.8 mW
cells synthesized                    32,763              33,646
cells placed                         42,516              42,586
scan chains                          442 to 444          442 to 443
BIST                                 2,564 cycles        2,564 cycles
pair interval                        64 cycles           64 cycles
pair latency, largest                162 cycles          162 cycles
die                                  286.2 x 143.1 um    286.2 x 143.1 um
wire length                          470,609 um          452,588 um
===================================  ==================  ==================

The drop of both releases peaks at the rate tables, where the command
charges each macro its Liberty power as well as the specification's
figure, which the clock scales to 0.55 mW in release 2.0.
``runs/abstract_diff.py`` compared release 1.2's abstract and DEF (run
r19) with those of this run::

  outline (abstract)                  286.2 x 143.1   286.2 x 143.1   yes
  die (DEF)                           0,0 to 286.2,143.1              yes
  signal pins, same layer and shape   376             376             yes
  VDD pin shapes                      24              24              yes
  VSS pin shapes                      25              25              yes
  macros, same place and orientation  16              16              yes

3. Worst paths by class
=======================

The table gives the worst setup path of each class in ``func`` at SS, in
ps, from the flow's own reports at placement (ideal clocks), after the
tree, at global route and on the final layout, and on the sign-off
command's extraction (``runs/signoff_classes.tcl``).

===================  =========  ======  ======  ======  ========
Class                Placement  Tree    Global  Final   Sign-off
===================  =========  ======  ======  ======  ========
gradient lanes       -46.0      +42.5   +69.8   +70.5   +77.9
gradient products    -21.4      +42.5   +69.8   +70.5   +77.9
correlation sums     -21.9      +52.5   +63.7   +67.1   +79.6
flow solver          +39.7      +56.9   +63.0   +69.6   +75.5
refinement           +7.3       +50.2   +68.4   +71.2   +75.1
distortion           +34.8      +66.0   +60.2   +62.8   +66.5
rate and argmin      +29.0      +31.3   +40.2   +66.1   +64.6
tile fetch           +70.7      +105.8  +123.1  +112.0  +143.3
decode and loaders   +4.3       +69.9   +86.8   +98.9   +97.9
collars and BIST     +57.5      +97.2   +117.2  +109.4  +158.5
into macros          +200.4     +81.2   +139.6  +143.8  +220.6
out of macros        +57.5      +97.2   +117.2  +109.4  +158.5
input ports          -36.4      -29.4   -0.1    +23.6   +62.0
output ports         -36.4      -29.4   -0.1    +23.6   +62.0
===================  =========  ======  ======  ======  ========

The worst path of the block is ``rst_n`` to ``ref_ready`` across the die.
The gradient lanes' worst product path now has the later clock at its
capture register::

  g_gradient[3].u_gradient_lane.term_u[0] to prod_uu[18], +77.9 ps
  launch 287.2 ps, capture 294.1 ps (both late)

The reference read, bank select and capture keep 143.3 ps (tile fetch),
and every path into and out of a macro keeps more than its 40 ps margin.

4. Not applicable and not checked
=================================

No view is committed, so the check of rebuilt views had nothing to judge.
The kit has no antenna rules and the block has no hardened level below
it. The ten planted faults run only at a release (r25). The record check
wrote the figures and compared none.
