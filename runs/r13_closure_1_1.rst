.. =====================================================================
.. r13_closure_1_1.rst   Drop share, spare cells and clock branch runs
.. =====================================================================

=============================================================
r13: drop share, spare cells and the loaded clock branch
=============================================================

1. Result
=========

Run r13 rebuilt the layout of release 1.0 from the floorplan, with the
outline, pins and macro places unchanged, in five variants on the working
tree of commits f99ea12 to ac77352. Each was routed, repaired by the ECO
stage and timed by the sign-off command (``--only slack,clocks``, and
``power,ir`` on the last), with the target check on every sink. The last
variant is the layout of release 1.1 (commit ac77352). Its whole sign-off
is run r14.

.. image:: images/r13_eco.png
   :width: 600

The table gives the sign-off command's figures (setup at SS, hold at FF,
port skew in ``func``) and the target check's insertion and skew over
every sink, all in ps.

=====================================  ======  ====  =========  =========  ====  ===========
Variant                                Setup   Hold  Port skew  Insertion  Skew  IR VDD, VSS
=====================================  ======  ====  =========  =========  ====  ===========
r12, release 1.0                       +48.5   19.2  26.9       290.0      47.9  2.74, 2.75%
new grid and spares, ten level-four    +25.4   18.8  not run    not run    n/a   1.19, 1.40%
buffers split before the macros
new grid and spares, register-tree     +28.0   18.9  25.2       301.5      80.3  not run
buffers over 50 ps split after them
the same, tree as built                +25.9   18.4  15.1       282.0      42.9  not run
the same, buffers over 50 ps upsized   +36.7   18.4  14.3       285.3      45.6  1.19, 1.40%
(release 1.1)
=====================================  ======  ====  =========  =========  ====  ===========

All five kept hold at 20 ps in the flow and passed every slack and clock
item of the command. The split of the third row missed the skew target
over every sink by 0.3 ps and was dropped.

2. Static drop
==============

The drop of release 1.0 was 17.3 mV on each rail, at the two 64x28 rate
tables by the west edge, where the worst standard cell dropped 4 mV. The
command counts each rate table's Liberty power (2.8 mW) and the
specification's 0.5 mW, 5.3 mA on 88 um2. ``runs/ir_steps.tcl`` solved the
drop again with the sign-off command's layout, power and layer
resistances, once with each step of the grid made ideal in turn. It gave
17.2 mV on ``VDD`` as the command did, and the falls below.

=============================================  ===============  ===============
Step made ideal                                r12, fall (mV)   r13, fall (mV)
=============================================  ===============  ===============
none (worst drop)                              17.2             7.5
M1 and M2 rails with their vias                0.5              0.0
vias M2 to M5 with M3 and M4                   6.6              2.8
M4 alone (the macros' pins)                    5.1              2.1
M5 to M7 with their vias                       13.9             5.7
M5 alone                                       2.4              0.7
M6 alone                                       10.3             0.6
M7 alone                                       6.7              4.6
M8 and M9 with their vias                      1.9              1.1
=============================================  ===============  ===============

The current of a rate table ran along one M6 strap across the macro to
the M7 straps, 8.64 um apart, and down 3 to 8 um of M7 from the nearest
M8 strap, and along the 0.096 um M4 pins between the vias of M5 straps
2.16 um apart. The rate tables and source buffers got a grid of their own
with M5 at 1.08 um and M6 at 2.16 um, and the core's M7 pitch went from
8.64 to 4.32 um. Judged at placement, the small macros' grid alone (with
M6 at 1.44 um) gave 11.8 mV, and with the core's M7 pitch halved as well
(M6 at 2.16 um) 8.8 mV. The M8 and M9 straps are unchanged. M7's routing
resources fell from 636,878 to 527,161 with 13% used, and global routing
kept 0 edges short of tracks. A variant with M7 back at 8.64 um timed at
+21.9 ps, within the spread of the rows above, so the M7 straps did not
cost the setup margin. The maps below
show the drop of r12 and r13 at one scale, red at 17.5 mV.

.. image:: images/r12_ir_vss.png
   :width: 430

.. image:: images/r13_ir_vss.png
   :width: 430

The command gave 1.19% (7.5 mV) on ``VDD`` and 1.40% (8.8 mV) on ``VSS``
against the block's share of 2.0%, still at the rate tables. M7 is now the
largest step.

3. Spare cells
==============

30 clusters of 14 spares and a tie cell went onto the 9 by 4 grid after
global placement. Six grid points fell on the reference banks and
gradient buffers with no free point within half a cell. The layout check
on the routed layout read::

  spares: 30 clusters, 420 cells (0.99% of 42358 logic cells, spares and
  tie cells counted), farthest register 23.22 um from a cluster
  scan: 16 chains of 442 to 443 flops, 7086 of 7086 scan flops

The check failed on a cluster moved 60 um east. The placed netlist with
its spares was proved equal to the RTL, and the sign-off command's
structure check passed with no entry for them.

4. Loaded clock branch
======================

Before the macros are joined, the level-two buffer ``clkbuf_2_0_0`` drove
seven buffers at a 39 ps slew. The macro clock buffers of four reference
banks then joined its net, and sign-off read eleven loads and 62 ps, the
case of release 1.0. A fanout rule that split ten level-four buffers
before the macros were joined did not touch it. Splitting every
register-tree buffer over 50 ps after the macros (``clkbuf_2_0_0``,
``clkbuf_4_1`` with 17 loads and ``clkbuf_leaf_4``) moved the macros on
the split halves earlier, to 221.2 ps, while the latest register, in the
tile fetch, came at 301.5 ps, so the skew over every sink rose to 80.3 ps.
Keeping the macro buffers off nets over 50 ps put the macros' clock up to
66 ps from the registers' median, and that run was stopped after the tree.
Upsizing the three buffers to ``BUFx24`` took their slews to 46.7, 38.4 and
47.1 ps without moving a load. Against the tree as built it gave 10.8 ps
of setup and 0.8 ps less port skew.

The worst setup paths are still the gradient lanes' multipliers::

  term_v[2] to prod_vw[20], +36.7 ps: launch clock 283.4, capture 232.7,
  logic 877.0 ps in 29 levels

The launch registers hang on other level-four buffers and leaves than
the product registers, below the same level-two buffer, and reach the
clock 51 ps later in the report. That spread is below the loaded buffer, so the upsizing does not
reach it. The setup margin of release 1.0 (+48.5 ps) came from another
placement of the same lanes.

5. Timing models
================

On the release 1.1 layout the views check compared every port of the
four models with flat timing::

  motion_search_slow.lib: largest optimism +0.7 ps at res_data[43]
  motion_search_slow.lib: largest pessimism 3.2 ps at scan_in[1]
  motion_search_fast.lib: largest optimism +0.1 ps at res_data[53]
  motion_search_fast.lib: largest pessimism 3.5 ps at ref_word[7]

The shift models gave the same. The SDC views name
``u_flow_solver.sum_uv_1[3]`` as reference, at 250.7 ps at SS (midway
between early and late) against the command's mean of 251.8 ps.

6. Not run
==========

The second row was not timed for port skew, and its sign-off run was
stopped when its build was replaced. The variant that kept the macro
buffers off loaded nets was not routed. The whole sign-off, the project's
checks and the planted faults ran on the last variant only, in run r14.
