.. =====================================================================
.. r47_x8_record.rst   Record run of the derivative's new clock tree
.. =====================================================================

==========================================================
r47: record run of the derivative with its new clock tree
==========================================================

1. Run
======

A clean checkout of commit 8ac76e7 ran ``make DESIGN=motion_search_x8
signoff SIGNOFF_FLAGS=--record`` in an empty build folder. The commit
holds the clock tree of run r46 and the extended ``reset`` run of the
testbench. The run built the derivative from its RTL to the hand-off ECO
and GDS, ran the sign-off command with its figures written to
``runs/signoff.csv``, and then the project's own checks, in 67 minutes
beside a CI run of the same commit. Its synthesized netlist and ECO DEF
are byte-identical to run r46's, so this is the layout of run r46, and
the layout that release 3.0 hands off.

2. Verdict
==========

The sign-off command passed, and every own check of ``make signoff``
passed. Its verdict lines and the own checks' last lines read as follows.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  grid         7 of 7 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 135 s
   PASS  crossings    6 of 6 items passed, 179 s
   PASS  lvs          7 of 7 items passed, 291 s
   PASS  rtl          7 of 7 items passed, 731 s
   PASS  power        3 of 3 items passed, 736 s
   PASS  ir           2 of 2 items passed, 938 s
   PASS  bench        15 of 15 items passed, 938 s
   PASS  coverage     5 of 5 items passed, 1106 s
   PASS  routing      6 of 6 items passed, 1285 s
   PASS  macros       19 of 19 items passed, 1425 s
   PASS  parasitics   3 of 3 items passed, 1453 s
   PASS  electrical   19 of 19 items passed, 1453 s
   PASS  slack        51 of 51 items passed, 1457 s
   PASS  corners      14 of 14 items passed, 1457 s
   PASS  gatesim      24 of 24 items passed, 2001 s
   PASS  exceptions   3 of 3 items passed, 2460 s
   PASS  constrained  26 of 26 items passed, 2461 s
   PASS  clocks       15 of 15 items passed, 2461 s
   PASS  sdc          29 of 29 items passed, 2462 s
   PASS  mutants      2 of 2 items passed, 2820 s
   PASS  drc          3 of 3 items passed, 2911 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS motion_search_x8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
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

The ``gatesim`` check ran the extended ``reset`` run with the other
eleven on the synthesized and the routed netlist, from four start states
each. The mutant check caught 30 of 30 mutants and 20 of 20 in control
logic, one further control mutant proved equivalent, and coverage was 866
of 866 lines and 315 of 315 branches. The goals read ``die_area_um2
78123 (at most 78124)`` and ``ir_drop_pct 0.92127 (at most 2)``.

3. Figures
==========

The figures of the record against those of run r43 on the layout of run
r42 are below.

==================================  ==============  ==============
Figure                              r43 (r42)       r47 (r46)
==================================  ==============  ==============
setup slack, SS, every mode         +41.9 ps        +47.2 ps
hold slack, FF, every mode          +13.6 ps        +18.5 ps
port skew at the port registers     14.3 ps         12.9 ps
clock insertion delay, every sink   340.8 ps        324.1 ps
clock skew, every sink              37.6 ps         35.4 ps
static IR drop, worst rail          1.49%           0.92%
power at SS, workload               127.96 mW       128.19 mW
clock tree power                    4.58 mW         4.55 mW
logic, total less macro group       29.45 mW        29.63 mW
cells, standard-cell area           74,087,         74,307,
                                    10,977.7 um2    11,017.1 um2
wire length                         1,033,100 um    1,035,469 um
DRC errors, LVS                     0, pass         0, pass
==================================  ==============  ==============

The power by group is that of ``make power-groups``. The logic draws
0.18 mW more, in its combinational cells (14.04 mW against 13.85 mW),
and the tree's 694 buffers draw 4.55 mW against 4.58 mW for r42's 687.
The cell area grew by 39.4 um2 although the ECO added 112 cells against
289. The
worst static drop was 9.41 mV on VSS at ``clkbuf_leaf_23``, at (134.9,
61.0) um, among the clock and repair buffers that r42's tree gathered
there. On this layout it is 5.80 mV on VSS at a gradient lane register
at (297.1, 61.0) um, and 4.71 mV on VDD, both with the supply fed at the
23 M9 pin shapes of each rail. The DRC deck left 227,965 markers of the
kit's stock rules, which the sign-off command does not count as errors,
against 231,574 on r42's layout.

4. What it does not cover
=========================

The run was not a release run. The commit carried no planted fault of
the derivative's own checks, so the ``faults`` check had nothing to
judge, and the record was written, not compared. The four-lane product
was not signed off at this commit. Every figure that depends on a macro
rests on the macros' typical-only views and is an estimate.
