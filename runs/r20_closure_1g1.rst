.. =====================================================================
.. r20_closure_1g1.rst   Closure of the 1.1 GHz grade in eight variants
.. =====================================================================

===================================================
r20: closure of the 1.1 GHz grade in eight variants
===================================================

1. Result
=========

Run r20 took release 1.2's function, folded into the sources, from
synthesis at 0.909 ns to the routed and repaired block in eight variants,
on the working tree of commits a3ce067 to d7a29a6. Every variant started
from the same netlist (33,138 cells, 5,031 um2, estimated setup slack
-12.2 ps) and the same outline, pins and macro places as release 1.2.
Each was timed by the sign-off command with ``--only slack,clocks`` on
its own extraction, the second also with ``power`` and ``ir``. The last
variant is the layout of commit d7a29a6, which the record run r21
rebuilt byte for byte.

The picture shows the placement of the last variant. The logic fills the
band between the two gradient buffers and the gap between the two
reference groups, and the east of the die below ``u_ref1_tile1_odd``
stays almost empty.

.. image:: images/r20_place.png
   :width: 600

The table gives the sign-off command's figures: setup at SS in ``func``
(``bist`` was equal in every variant) and ``shift``, hold at FF, and the
skew among registers and among port registers, all in ps.

=====  ==================================================  ======  ======  ====  =====  =========
Run    Change against the row above                        Setup   Shift   Hold  Skew   Port skew
=====  ==================================================  ======  ======  ====  =====  =========
v1     release 1.2's flow at 0.909 ns, ``scan_en`` free    +21.7   -454.0  18.0  47.4   30.1
       in the layout constraints with five cycles
v2     ``scan_en`` at 0 in the layout constraints, shift   +34.3   +653.0  18.6  46.5   29.2
       paths repaired in a pass of their own
v3     that pass's setup repair only where a shift path    +35.6   +93.2   18.6  29.7   21.4
       misses, and the tree's skew bounded to 20 ps
v4     v3 without the bound                                +46.4   -89.8   18.6  48.0   30.5
v5     v4 with the ``scan_out`` gates on the port buffer   +42.1   +508.9  18.7  47.4   29.9
v6     v5 with the bound (commit 14d2334)                  +20.9   +641.4  18.5  31.4   21.9
v7     v6 with the bound passed from the tool layer        +20.9   +641.4  18.5  31.4   21.9
v8     v7 with repair to 40 ps of setup (commit d7a29a6)   +21.1   +456.6  18.1  22.6   13.9
=====  ==================================================  ======  ======  ====  =====  =========

v7 wrote the same DEF as v6, and the layout of d7a29a6 the same DEF as
v8, so those rows repeat. v2 drew 112.0 mW at SS in the workload, with
an IR drop of 1.53% on the worse rail. Every variant passed every slack
item of ``func`` and ``bist`` and every clock item.

2. Scan enable at the functional period
=======================================

Release 1.2's layout constraints left ``scan_en`` free under the
functional budgets, so repair worked on ``scan_en`` to ``scan_out`` at
1.0 ns, a path that no sign-off mode has at that period. v1 gave that
path five functional cycles instead, and repair then built the
``scan_en`` tree of slow cells, nine levels deep at the ``scan_out``
gates, which missed shift by 454 ps::

  fail output_setup/shift/SS: -0.45401 ns (at least 0), scan_en to
  scan_out[11]; 4 of 84 endpoints miss, by 1.642 ns in all

From v2 on the layout constraints hold ``scan_en`` at 0 as the ``bist``
mode does, and after the tree the shift and bypass paths are repaired
under the shift constraints. In v2 that pass repaired setup unasked, and
with 5 ns of period it resized 6,994 cells for area, which took the
functional slack after the tree from -77 to -745 ps before global routing
won it back. From v3 on the pass repairs setup only where a shift path
misses, and then by larger cells and added buffers alone. v4 still missed
by 90 ps, since the ``scan_out`` gates took ``scan_en`` from deep in its
tree (1.06 ns from the port against 0.97 ns between the 2 ns budgets).
From v5 on the gates take ``scan_en`` from its port buffer's net, and the
path kept 457 to 641 ps.

3. Gradient lanes and the clock tree
====================================

The worst path of release 1.1 and 1.2 ran from a gradient lane's operand
register to its product register, with the launch clock 283 ps against a
capture clock of 233 ps. On v1 the same path read::

  g_gradient[2].u_gradient_lane.term_v[2] to prod_uv[19], +23.2 ps
  launch 279.0 ps (late), capture 235.8 ps (early), pessimism removed 23.7 ps
  common clock path to clkbuf_2_2_0 (176.7 ps), then clkbuf_3_5_0,
  clkbuf_4_9 (12 leaves, 26.7 fF) and a leaf of 19.4 fF against
  clkbuf_3_6_0, clkbuf_4_11 (9 leaves, 15.7 fF) and a leaf of 15.9 fF

Of the 43.2 ps between the two edges in the report, 5.2 ps is the
heavier branch (both ends read with late delays), 23.7 ps is given back
as common-path pessimism, and the other 14.3 ps is the derates and early
delays on the 100 ps of clock that the two registers do not share.
Unbounded, the tree builder spread the registers over 47 ps. The bound of 20 ps (v3, v6 to v8) held the spread to 22.6 to
31.4 ps and the port registers to 13.9 to 21.9 ps, but the lanes' setup
moved by as much between variants with the same settings (v3 against v6)
as with the bound. Each lane's 1,450 cells spread over up to 67 x 90 um,
between the two references' tile fetch, the gradient buffers and the
correlation sums, so operand and product registers still hang on
different level-two buffers.

The last variant therefore also repairs to 40 ps of setup in every
stage, from the floorplan on. The lanes then keep 36 ps at sign-off, with
the clock later at the product register than at the operand register::

  g_gradient[1].u_gradient_lane.term_u[1] to prod_uw[16], +35.8 ps
  launch 285.4 ps, capture 293.5 ps (both late)

4. Worst paths by class
=======================

Each stage of the flow now writes the worst setup path of each unit and
interface with the clock at both ends, and ``runs/signoff_classes.tcl``
writes the same on sign-off's extraction. The table gives the layout of
d7a29a6 in ``func`` at SS, in ps: at placement (ideal clocks, placement
estimates), after the tree (propagated clocks, placement estimates), and
on the sign-off command's extraction, with v1 beside it.

===================  =========  ======  ===========  ============
Class                Placement  Tree    Sign-off v8  Sign-off v1
===================  =========  ======  ===========  ============
gradient lanes       -60.5      +74.8   +35.8        +23.2
gradient products    -57.7      +76.6   +35.8        +23.2
correlation sums     -69.0      +73.5   +38.4        +27.0
flow solver          -5.8       +112.4  +46.0        +32.0
refinement           -44.4      +94.4   +49.3        +21.7
distortion           -27.5      +111.1  +43.4        +29.9
rate and argmin      -48.7      +0.3    +21.1        +30.7
tile fetch           +39.9      +108.1  +135.6       +71.5
decode and loaders   +11.0      +56.9   +51.5        +70.8
collars and BIST     +66.2      +115.1  +151.1       +86.0
into macros          +119.3     +142.6  +245.8       +227.7
out of macros        +120.3     +115.1  +151.7       +86.0
input ports          -105.5     -115.3  +21.1        +47.5
output ports         -105.5     -115.3  +41.8        +47.5
===================  =========  ======  ===========  ============

The ports' worst path after the tree is ``rst_n`` to ``ref_ready``, which
crosses the die from the southwest corner to the middle of the north
edge. Its 200 ps and 500 ps budgets leave it 209 ps of the cycle, 179 ps
after uncertainty. Global routing's repair closes it. At sign-off the
worst path of the block is ``res_ready`` to the enable of the result port
register's clock gate, whose clock pin sits 141 ps before the registers'
mean arrival, so the gate's enable loses that much of the 450 ps budget.
The reference read, bank select and capture stay in one cycle with
135.6 ps to spare (tile fetch), and every path into and out of a macro
keeps more than the 40 ps margin.

5. Not run
==========

The variants were not run through DRC, LVS, the testbench on netlists or
the project's checks. The record run r21 ran all of them on the last
variant. v3 to v8 were not timed for power and IR drop.
