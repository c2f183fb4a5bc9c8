.. =====================================================================
.. r29_record_2_1.rst   Record run of release 2.1
.. =====================================================================

================================
r29: record run of release 2.1
================================

1. Result
=========

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
bf072f0 in 36 minutes. It synthesized the RTL with the clock gates, built
the layout to the ECO stage, whose DEF equals that of r28's variant v4,
ran the whole sign-off command and then every own check of the project
on the final netlist and the hand-off views. The command wrote its
figures to ``runs/signoff.csv`` under ``motion_search_1g1``. Every group
of its verdict is quoted below::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed
  PASS  size         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  structure    7 of 7 items passed
  PASS  grid         7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  bench        15 of 15 items passed
  PASS  crossings    6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        51 of 51 items passed
  PASS  corners      14 of 14 items passed
  PASS  coverage     3 of 3 items passed
  PASS  rtl          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  macros       19 of 19 items passed
  PASS  power        3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       15 of 15 items passed
  PASS  constrained  26 of 26 items passed
  PASS  sdc          29 of 29 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed
  N/A   faults       10 faults are planted only at a release
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_pair_interval=64 bench_pair_latency_max=162
           bench_bist_cycles=2564 synth_cells=34022 die_area_um2=40955
           power_mw=75.874 period_ns=0.909 setup_slack_ns=0.048468
           hold_slack_ns=0.019026
  SIGNOFF PASS motion_search_1g1: 28 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults, record

The project's checks printed::

  scan: 16 chains of 442 to 443 flops, 7087 of 7087 scan flops
  spares: 30 clusters, 420 cells, farthest register 24.42 um from a cluster
  check_targets: 7103 clock sinks, latest 283.2 ps, FIGURE clock_skew_ps 33.5
  FIGURE slvt_share_pct 5.8, macro setup margins 154.9 and 95.8 ps
  check_targets: 16 macro clock gate enables among the paths into the macros
  compare motion_search_slow.lib: largest optimism +0.1 ps at res_data[52]
  compare motion_search_slow.lib: largest pessimism 0.7 ps at src_valid
  check_floorplan: passed, check_targets: passed, views-check: pass,
  scan-collar: pass, reset-x: pass, lanes: pass, gatesim-bist: pass,
  scan-shift: pass

``make power-groups`` on the run gave 75.87 mW: macro views 18.30 mW,
the specification's macro figures 40.70 mW, registers 6.48 mW,
combinational cells 7.48 mW, tree 2.81 mW and clock gates 0.11 mW, so the
logic draws 16.88 mW. 4,040 of the 7,087 registers (57.0%) stand behind a
clock gate.

.. image:: images/r29_eco.png
   :width: 640

2. Before and after
===================

The table compares release 2.0 (record run r24, groups from r27) with
release 2.1 (this run). Port skew is the largest over modes and corners.
Figures that involve the macros rest on their typical views.

======================================  ==================  ==================
Figure                                  r24 (release 2.0)   r29 (release 2.1)
======================================  ==================  ==================
power at SS, workload                   110.80 mW           75.87 mW
macro views, Liberty                    50.85 mW            18.30 mW
macro figures of the specification      40.70 mW            40.70 mW
logic                                   19.24 mW            16.88 mW
registers                               7.53 mW             6.48 mW
combinational cells                     8.28 mW             7.48 mW
clock tree and gates                    3.42 mW             2.92 mW
leakage, logic                          0.37 mW             0.33 mW
registers behind a clock gate           43.1%               57.0%
clock gates                             59                  87
duty, reference banks                   0.317, clock 1      0.317
duty, gradient buffers                  0.839, clock 1      0.839
duty, source buffers                    0.297, 0.149        0.297, 0.149
duty, rate tables                       0.035, clock 1      0.035
setup slack at SS                       +62.0 ps            +48.5 ps
hold slack at FF                        +17.5 ps            +19.0 ps
shift setup slack at SS                 +638.1 ps           +646.4 ps
port skew                               13.7 ps             13.9 ps
macro setup margin, in and out          204.1, 149.4 ps     154.9, 95.8 ps
insertion delay, every sink             299.7 ps            283.2 ps
skew, every sink                        27.3 ps             33.5 ps
mean clock arrival, SS and FF           265.5, 181.3 ps     250.0, 168.5 ps
SLVT share                              8.4%                5.8%
IR drop, ``VDD``                        1.30%               0.40%
IR drop, ``VSS``                        1.53%               0.85%
cells synthesized                       33,646              34,022
cells placed                            42,586              42,870
scan chains                             442 to 443          442 to 443
BIST                                    2,564 cycles        2,564 cycles
pair interval                           64 cycles           64 cycles
pair latency, largest                   162 cycles          162 cycles
die                                     286.2 x 143.1 um    286.2 x 143.1 um
wire length                             452,588 um          450,978 um
======================================  ==================  ==================

The duty of a macro is the share of the workload's cycles in which it is
accessed. In release 2.0 its clock ran in every cycle whatever the duty,
and in release 2.1 it runs in exactly the accessed cycles. The macro
figures of the specification are added whatever the duty.

3. Notes
========

The worst setup path is now a gradient lane's product, +48.5 ps, where
release 2.0's was the reset to ``ref_ready`` at +62.0 ps. Every path from
an input port has at least +67.9 ps and every path to an output port
+73.7 ps at sign-off (``runs/signoff_classes.tcl``). The lanes' products
were +77.9 ps in release 2.0. They spread over several branches of the tree as
before (DR-30), and the threshold voltage pass of the ECO stage takes
every path with slack above the repair margin towards it (+45.9 ps in the
flow before the pass, +40.1 ps after it).

The worst setup path of each class on sign-off's extraction in ``func``
at SS (``runs/signoff_classes.tcl``) is given below for both releases.
The macro classes are timed without the layout's 40 ps margin here.

=====================  ===========  ===========
Class                  r24, ps      r29, ps
=====================  ===========  ===========
gradient products      +77.9        +48.5
correlation sums       +79.6        +49.5
flow solver            +75.5        +60.8
refinement             +75.1        +50.6
distortion             +66.5        +62.1
rate and argmin        +64.6        +59.1
tile fetch             +143.3       +95.5
decode and loaders     +97.9        +67.9
into macros            +220.6       +189.1
out of macros          +158.5       +100.6
input ports            +62.0        +67.9
output ports           +62.0        +73.7
=====================  ===========  ===========

The worst path into a macro now ends at a macro clock gate's enable
(``u_grad1``), which the margin check counts with the layout's 40 ps. The
margin out of the macros fell from 149.4 to 95.8 ps because the macro
pins are clocked at the registers' median arrival through a gate and a
buffer, and its worst path is a collar's compare in BIST.

``runs/abstract_diff.py`` compared release 2.0's abstract and final DEF
(r27's rebuild of r24's layout) with this run's::

  outline (abstract)                  286.2 x 143.1        286.2 x 143.1        yes
  signal pins, same layer and shape   376                  376                  yes
  VDD pin shapes                      24                   24                   yes
  VSS pin shapes                      25                   25                   yes
  macros, same place and orientation  16                   16                   yes

The drop fell with the power, and peaks on ``VSS`` at 5.3 mV. With the
activity of the BIST run it was 0.70% (run r28). The views check's worst
setup slack on the SS functional model is +32.0 ps (``res_data[43]``),
against +22.1 ps (``ref_ready``) in release 2.0, and ``ref_ready`` reads
+42.9 ps. The record run's commit has ten planted faults, and the
release commit adds the two of the macro clock monitor.
