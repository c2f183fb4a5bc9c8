.. =====================================================================
.. r52_clause_records.rst   Record runs of the resized dies
.. =====================================================================

=========================================
r52 and r53: record runs of the new dies
=========================================

1. Runs
=======

Clean checkouts of commit ff3e618, which draws both dies again for 53%
starting utilization (run r50), ran ``make signoff
SIGNOFF_FLAGS=--record`` for the four-lane product (r52, 28 minutes) and
``make DESIGN=motion_search_x8 signoff SIGNOFF_FLAGS=--record`` for the
derivative (r53, 55 minutes), side by side, each in an empty build
folder.

2. Verdict
==========

The four-lane run gave SIGNOFF PASS with its figures written to
``runs/signoff.csv``, and every own check of ``make signoff`` passed.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 20 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  grid         7 of 7 items passed, 33 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  crossings    6 of 6 items passed, 109 s
   PASS  lvs          7 of 7 items passed, 131 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  electrical   19 of 19 items passed, 432 s
   PASS  parasitics   3 of 3 items passed, 434 s
   PASS  slack        51 of 51 items passed, 435 s
   PASS  corners      14 of 14 items passed, 435 s
   PASS  rtl          7 of 7 items passed, 514 s
   PASS  routing      6 of 6 items passed, 668 s
   PASS  power        3 of 3 items passed, 693 s
   PASS  bench        15 of 15 items passed, 717 s
   PASS  ir           2 of 2 items passed, 822 s
   PASS  coverage     3 of 3 items passed, 844 s
   PASS  macros       19 of 19 items passed, 866 s
   PASS  exceptions   3 of 3 items passed, 969 s
   PASS  constrained  26 of 26 items passed, 969 s
   PASS  clocks       15 of 15 items passed, 969 s
   PASS  sdc          29 of 29 items passed, 969 s
   PASS  gatesim      24 of 24 items passed, 1076 s
   PASS  drc          3 of 3 items passed, 1386 s
   PASS  mutants      2 of 2 items passed, 1389 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       15 faults are planted only at a release; no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS motion_search_1g1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   power_groups: passed, logic 15.05 mW within 17.32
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
   flow-clause: pass

The derivative's run gave ``SIGNOFF PASS motion_search_x8: 28 passed``,
and every own check passed but the targets check.

.. code-block:: text

   check_targets: earliest 322.2 ps at u_ref1_tile1_odd.u_macro/clk
   check_targets: latest 362.1 ps at u_source_loader.write_address\[1\]$_DFF_P_/CLK
   check_targets: MISS clock_insertion_ps 362.1 over 350.0

3. Four-lane figures
====================

The four-lane figures against those of release 2.2's record run r36 are
below.

==================================  ==============  ==============
Figure                              r36             r52
==================================  ==============  ==============
die                                 286.2 x 143.1   282.96 x 141.48
                                    um              um
synthesized cells                   33,281          29,304
placed cells, standard-cell area    42,026,         38,647,
                                    6,287.0 um2     5,790.3 um2
setup slack, SS, every mode         +47.5 ps        +48.1 ps
hold slack, FF, every mode          +18.4 ps        +18.0 ps
port skew at the port registers     13.7 ps         12.1 ps
clock insertion delay, every sink   282.7 ps        275.8 ps
clock skew, every sink              24.8 ps         39.2 ps
power at SS, workload               75.92 mW        73.97 mW
logic, total less macro group       16.96 mW        15.05 mW
static IR drop, worst rail          0.42%           0.59%
wire length                         453,758 um      443,259 um
DRC errors, LVS                     0, pass         0, pass
==================================  ==============  ==============

The skew over every sink grew because the macros' clock gates are fed
earlier against the register tree (earliest sink 236.6 ps at a
reference bank, latest 275.8 ps at a tile loader register). It stays
within the specification's 80 ps, and hold into the macros passes at
FF. The worst static drop rose from 0.42% to 0.59%, within the block's
2.0% share, and its cause was not looked into.

4. Derivative's clock
=====================

The derivative's clock path, read stage by stage with ``make
DESIGN=motion_search_x8 clock-paths`` on the same layout rebuilt in a
working copy, showed the trunk's first buffer at 91.3 ps for 221 um of
wire, where run r51 in the old die had 51.4 ps for 223 um. The routed
net ran 48 um up the west edge on M5 at minimum width and 16 um on M4
before it reached the wide M6 and M7 wires, where r51's route had gone
east along the south edge on M6 first. Each trial below was routed to
the ECO layout and read the same way.

==========================================================  ===========  ========
Trunk                                                       Latest sink  Skew
==========================================================  ===========  ========
two buffers, 0.288 um wire on M6 and M7 (r53)               362.1 ps     39.8 ps
two buffers, the wide rule also on M5                       362.4 ps     40.3 ps
three buffers on the diagonal                               351.3 ps     42.9 ps
two buffers, BUFx16f macro clock feeds                      357.8 ps     46.7 ps
three buffers on the diagonal, BUFx16f feeds                356.4 ps     46.0 ps
three buffers, the middle one at the corner of an L         330.4 ps     42.6 ps
==========================================================  ===========  ========

With the middle buffer at the corner of an L that runs east along the
pin's row and then north to the root, each trunk net is one straight
wire, and the root is reached in 125.9 ps against 160.1 ps. The
derivative takes that trunk (commit 6a1d594), and its setup (+40.0 ps)
and hold (+17.9 ps) in the flow and its routing (no violation) held.
Run r53's figures were therefore not kept in ``runs/signoff.csv``.
