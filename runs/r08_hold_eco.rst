.. =====================================================================
.. r08_hold_eco.rst   Hold ECO on the routed block
.. =====================================================================

==================================
r08: hold ECO on the routed block
==================================

1. Cause
========

The layout of r07 passed sign-off with 2.4 ps of hold at FF, on the scan
input path from ``scan_in[0]`` to
``g_refine[0].u_refine_lane.offset_x_1[4]$_DFF_P_/SI``, in every mode.
Flat timing at the SoC reads hold inside a block 4 to 6 ps worse than the
block alone, so that end would fail there. The flow's repair after the
tree keeps 20 ps in hand, but detailed routing used most of it, and the
flow's extraction reads the end 3.8 ps better than sign-off's, which gives
the vias their resistance.

2. Fix
======

A stage ``make eco`` now follows ``make final``. It reads the final
database and its extraction at both corners, removes the filler cells and
locks every placed cell. Hold is then repaired at a margin of 20 ps
(``ECO_HOLD_MARGIN``) in each sign-off mode under that mode's own
constraints, from ``shift`` to ``func``. The layout's extra constraints
were left out, because they leave ``scan_en`` free under the 1 ns clock
and read hold misses at ``scan_out`` that no mode has. By default the
router's repair also pads every end that meets hold narrowly, so the
option that turns this off is set with the router's other commands in
``tools/``. Trials with the extra constraints, and with the padding, put
1,641 and about 4,000 buffers into the block.

Only the new buffers are legalized. The stage stops if any other cell
has moved, and this check was seen to fail on a database with one cell
shifted by a site. The wires of every net on a new or resized cell are
removed, and the incremental global route and the detailed route wire
them again. Filler cells, the supply connections and the route checks of
the routing stage follow. The stock report then writes the database, DEF
and netlist ahead of the extraction, and the GDS is merged and given its
pin shapes as in the final stage.

The DEF, GDS, netlist and SPEF of ``build/motion_search/eco`` are now
those that ``make views``, ``make layout-targets``, the project's checks
and the sign-off command read.

3. Result
=========

The repair added 60 buffers (59 BUFx2 and one BUFx4, 4.4 um2), all in the
``shift`` pass, and 119 nets were routed again. The router ended with no
violation::

  [INFO RSZ-0046] Found 55 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 60 hold buffers.
  eco: 60 cells added, 119 nets to route again
  [INFO DRT-0199]   Number of violations = 0.
  route_checks: 0 unrouted signal nets, 0 above M7
  route_checks: 0 antenna violations, 0 rule violations

The stage took 37 s with 8 threads. ``signoff run --only
slack,electrical,routing,parasitics`` on its DEF and GDS took 7 minutes
14 seconds with 8 jobs and printed::

  PASS  electrical   19 of 19 items passed, 321 s
  PASS  parasitics   3 of 3 items passed, 323 s
  PASS  slack        54 of 54 items passed, 324 s
  PASS  routing      6 of 6 items passed, 432 s
  figures: wire_length_um=4.6363e+05 period_ns=1 setup_slack_ns=0.019483 hold_slack_ns=0.018825

The table below compares the sign-off figures of r07 with those of the
ECO. Slacks are worst over the three modes.

======================================  ============  ============  =========
Figure                                  r07           r08           Target
======================================  ============  ============  =========
hold slack, FF                          2.4 ps        18.8 ps       10 ps
setup slack, SS                         19.5 ps       19.5 ps       15 ps
output hold slack, func, FF             53.2 ps       53.2 ps       0
worst slew, SS                          255.9 ps      255.9 ps      320 ps
signal nets open                        0 of 46,601   0 of 46,661   0
router and rule markers                 0             0             0
wire length                             463,598 um    463,632 um    n/a
cell area without fill and taps         6,292.0 um2   6,296.4 um2   n/a
======================================  ============  ============  =========

Hold is now worst on the same end, at 18.8 ps in every mode. The repair
had estimated 20.1 ps.

4. Whole sign-off
=================

The whole sign-off command then ran on the same DEF and GDS, with 4 jobs,
in about 35 minutes. It passed every check (29, with frozen, antenna,
rebuilt, levels and faults not applicable), with 27.3 ps of port skew,
2.74% and 2.75% of IR drop on VDD and VSS, 42,213 cells and 100.7 mW.
``make layout-check`` and ``make layout-targets`` passed on the ECO's
DEF and extraction, with 294.2 ps of insertion delay, 44.0 ps of skew,
6.8% SLVT cells and macro margins of 225.9 and 93.9 ps, as in r07.
The project's own checks (scan collar, reset, lanes, BIST on gates and
scan shift through the 16 chains) passed on the ECO's netlist.

The flow's own final report on the ECO's layout, in the layout's extra
constraints, reads -4.8 ps of setup from ``scan_en`` to ``scan_out[5]``,
a path that a hold buffer of the ``shift`` pass lengthened. No sign-off
mode times it at 1 ns, and ``shift`` passes it with 837 ps.
