.. =====================================================================
.. r36_record_2_2.rst   Record run of release 2.2
.. =====================================================================

================================
r36: record run of release 2.2
================================

1. Result
=========

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
fb51d04 in 29 minutes. It synthesized the RTL with the registered reset,
built the layout to the ECO stage, ran the whole sign-off command and
then every own check of the project on the final netlist and the
hand-off views, ``make port-paths`` and ``make reset-edges`` among them.
The command wrote its figures to ``runs/signoff.csv`` under
``motion_search_1g1``. Every group of its verdict is quoted below::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  grid         7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  PASS  electrical   19 of 19 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        51 of 51 items passed
  PASS  corners      14 of 14 items passed
  PASS  crossings    6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  routing      6 of 6 items passed
  PASS  macros       19 of 19 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  26 of 26 items passed
  PASS  clocks       15 of 15 items passed
  PASS  sdc          29 of 29 items passed
  PASS  power        3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed
  N/A   faults       15 faults are planted only at a release
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_pair_interval=64 bench_pair_latency_max=162
           bench_bist_cycles=2564 synth_cells=33281 die_area_um2=40955
           power_mw=75.923 period_ns=0.909 setup_slack_ns=0.047510
           hold_slack_ns=0.018354
  SIGNOFF PASS motion_search_1g1: 28 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults, record

The project's checks printed::

  scan: 16 chains of 443 to 444 flops, 7093 of 7093 scan flops
  spares: 30 clusters, 420 cells, farthest register 25.05 um from a cluster
  check_targets: 7109 clock sinks, latest 282.7 ps, FIGURE clock_skew_ps 24.8
  FIGURE slvt_share_pct 5.3, macro setup margins 184.5 and 88.6 ps
  check_targets: 16 macro clock gate enables among the paths into the macros
  check_port_paths: func: 0 paths from 291 inputs to 84 outputs
  check_port_paths: bist: 0 paths from 291 inputs to 84 outputs
  check_port_paths: shift: 0 paths from 291 inputs to 84 outputs
  check_port_arcs: PASS 4 views, no arc from an input to an output
  compare motion_search_slow.lib: largest optimism +0.0 ps at scan_in[14]
  compare motion_search_slow.lib: largest pessimism 0.6 ps at res_data[58]
  reset-edges: pass (7 runs, both simulators)
  check_floorplan: passed, check_targets: passed, views-check: pass,
  port-paths: PASS, scan-collar: pass, reset-x: pass, lanes: pass,
  gatesim-bist: pass, scan-shift: pass

``make power-groups`` on the run gave 75.92 mW: macro views 18.26 mW,
the specification's macro figures 40.70 mW, registers 6.37 mW,
combinational cells 7.43 mW, tree 3.05 mW and clock gates 0.11 mW, so the
logic draws 16.96 mW, within the 17.32 mW of the check. The tree has 381
buffers.

.. image:: images/r36_eco.png
   :width: 640

2. The reset
============

``runs/reset_paths.tcl`` measured the reset on this run's database with
the sign-off command's extraction, as run r33 did on release 2.1's. The
table below compares the two.

==========================================  ======================  ======================
Figure                                      r29 (release 2.1)       r36 (release 2.2)
==========================================  ======================  ======================
``rst_n`` sinks                             187 gates of 255        ``pin_q`` and the gate
                                            registers               in front of ``open_q``
buffers on ``rst_n``                        19                      6 (port and hold)
farthest ``rst_n`` sink from the pin        255 um                  3.9 um
routed wire of ``rst_n``                    1,042 um                7.2 um
``rst_n`` setup at SS, hold at FF           +76.6, +78.8 ps         +221.1, +29.3 ps
reset stages                                none                    2 at the pin, 4 regions
reset latency to the logic                  0 cycles                2 cycles
paths from an input to an output            3 (19 in ``shift``)     0 in every mode
worst such path at SS, to ``src_ready``     203.5 ps                none
such arcs in the timing models              6 (38 in shift views)   0
==========================================  ======================  ======================

The reset registers reach the endpoints below, with the worst setup
slack at SS and hold slack at FF in ``func``. Each register's endpoints
include the scan input of the flop after it in its chain, and
``open_q``'s include the rate tables' pins behind the rate write.

=============  ====  ======  ======  ============  =============================================
Register       Ends  Setup   Hold    Farthest, um  Endpoints
=============  ====  ======  ======  ============  =============================================
``pin_q``      6     +543.1  +57.6   142.6         the four region registers, ``open_q``
``open_q``     23    +108.1  +102.5  328.5         the readies, ``res_valid``, the rate tables
``fetch_q``    55    +299.5  +58.0   111.6         tile fetch 41, tile loader 13
``lanes_q``    60    +266.2  +49.4   68.3          pass sequencer 47, correlation 8, solver 5
``control_q``  109   +308.7  +66.9   110.5         BIST 48, decoder 38, source loader 18, rate 4
``result_q``   34    +237.0  +33.9   84.0          cost and argmin 25, distortion 8
=============  ====  ======  ======  ============  =============================================

Release 2.1's worst reset path by region, for comparison, was +108.5 ps
(pass sequencer), +119.1 ps (tile fetch), +164.1 ps (cost and argmin) and
+162.8 ps (source loader), with hold between +40.8 and +133.8 ps (run
r33). The worst path of the reset registers is ``open_q`` to
``ref_ready``, 329 um, at +108.1 ps.

3. Before and after
===================

The table compares release 2.1 (record run r29) with release 2.2 (this
run). Figures that involve the macros rest on their typical views.

======================================  ==================  ==================
Figure                                  r29 (release 2.1)   r36 (release 2.2)
======================================  ==================  ==================
setup slack at SS                       +48.5 ps            +47.5 ps
hold slack at FF                        +19.0 ps            +18.4 ps
shift setup slack at SS                 +646.4 ps           +1,614.0 ps
port skew                               13.9 ps             13.7 ps
macro setup margin, in and out          154.9, 95.8 ps      184.5, 88.6 ps
insertion delay, every sink             283.2 ps            282.7 ps
skew, every sink                        33.5 ps             24.8 ps
mean clock arrival, SS and FF           250.0, 168.5 ps     249.5, 169.4 ps
clock tree buffers                      400                 381
SLVT share                              5.8%                5.3%
power at SS, workload                   75.87 mW            75.92 mW
logic                                   16.88 mW            16.96 mW
registers                               6.48 mW             6.37 mW
combinational cells                     7.48 mW             7.43 mW
clock tree and gates                    2.92 mW             3.16 mW
IR drop, ``VDD``                        0.40%               0.40%
IR drop, ``VSS``                        0.85%               0.42%
cells synthesized                       34,022              33,281
cells placed                            42,870              42,026
scan chains                             442 to 443          443 to 444
BIST                                    2,564 cycles        2,564 cycles
pair interval                           64 cycles           64 cycles
pair latency, largest                   162 cycles          162 cycles
die                                     286.2 x 143.1 um    286.2 x 143.1 um
wire length                             450,978 um          453,758 um
timing model optimism, largest          +0.1 ps             +0.1 ps
timing model pessimism, largest         0.7 ps              0.6 ps
======================================  ==================  ==================

The shift slack rose because its worst path in release 2.1, ``scan_en``
to a ``scan_out`` through the gate at the end of the chain, is gone
(DR-49). The worst path of each class on sign-off's extraction in
``func`` at SS (``runs/signoff_classes.tcl``) is given below. The macro
classes are timed without the layout's 40 ps margin here.

=====================  ===========  ===========
Class                  r29, ps      r36, ps
=====================  ===========  ===========
gradient products      +48.5        +47.5
correlation sums       +49.5        +52.0
flow solver            +60.8        +60.1
refinement             +50.6        +52.2
distortion             +62.1        +74.2
rate and argmin        +59.1        +54.6
tile fetch             +95.5        +63.6
decode and loaders     +67.9        +57.8
into macros            +189.1       +210.1
out of macros          +100.6       +92.9
input ports            +67.9        +57.8
output ports           +73.7        +87.6
=====================  ===========  ===========

``runs/abstract_diff.py`` compared release 2.1's abstract and final DEF
(r29) with this run's: the outline, the 376 signal pins with their
layers and shapes, the 24 ``VDD`` and 25 ``VSS`` pin shapes and the
places and orientations of the 16 macros are equal.

4. Notes
========

The mutant check caught 30 of 30 and 20 of 20, one mutant in each set
proved equivalent. The survivor of the earlier releases, the BIST
controller's ``marching`` stuck at 1 under reset, is caught by the
reset-edge testbench's ``bist`` run, which starts a test at R - 1 and
then runs a whole test after the reset. At a release only the design's
own testbench counts, which catches 19 of the 20 as before.

The views check's reference register is now
``u_tile_fetch.g_slot[5].segment[111]``, at 229.2 and 269.3 ps early and
late at SS and 155.8 and 180.7 ps at FF. The worst input port path is
``ref_valid`` into the tile loader's ready, +57.8 ps.
