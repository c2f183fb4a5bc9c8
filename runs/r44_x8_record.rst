.. =====================================================================
.. r44_x8_record.rst   Record run of the derivative from a clean checkout
.. =====================================================================

=======================================================
r44: record run of the derivative from a clean checkout
=======================================================

1. Run
======

A clean checkout of commit f525519, the commit that freezes the
derivative's RTL, ran ``make DESIGN=motion_search_x8 signoff
SIGNOFF_FLAGS=--record``. It built the derivative from its RTL to the
hand-off ECO and GDS, ran the sign-off command with its figures written to
``runs/signoff.csv``, and then the project's own checks, in 56 minutes.
The synthesized netlist and the final DEF are byte-identical to those of
runs r42 and r43, so the layout and its figures are theirs.

2. Verdict
==========

The sign-off command passed, and every own check of ``make signoff``
passed. Its last line and those of the own checks read as follows.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2703 s
   PASS  goals        4 of 4 items passed, 0 s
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

The figures written to the record are those of run r43: 58,613 cells
after synthesis, a die of 78,123.1 um2, 10,977.7 um2 of cells, setup
+41.9 ps, hold +13.6 ps, 127.96 mW, an interval of 32 cycles, a latency
of 90 cycles and BIST in 2,564 cycles.

3. What it does not cover
=========================

The run was not a release run (``--release``). The derivative's
configuration lists no planted fault, so the ``faults`` check had nothing
to judge, and the record was written, not compared. The four-lane
product was not signed off again at this commit. Its flow scripts changed
only where settings guard the change, and its floorplan, placement and
clock tree were byte-identical to release 2.2's flow on the same netlist,
but its routed stages were not rebuilt here. Every figure that depends on
a macro rests on the macros' typical-only views and is an estimate.
