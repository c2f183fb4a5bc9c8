.. =====================================================================
.. r46_x8_clock_margin.rst   Clock tree margin of the derivative
.. =====================================================================

=============================================
r46: clock tree margin of the eight-lane tree
=============================================

1. Run
======

The derivative's tree reached its latest sink at 340.8 ps on the routed
layout of run r42, 9.2 ps under the specification's 350 ps, and it had
moved by about 15 ps between placements. One attempt at more margin was
made on the frozen netlist and the placement of run r42, which were not
changed. The clock paths of the latest and the earliest sink were read
stage by stage with ``make DESIGN=motion_search_x8 clock-paths``, which
prints each driver on the path with its place, the arrival at the next
pin, the stage's delay, the net's routed length and the distance to the
next pin. The fixes that the paths call for were then built in one clock
tree stage and judged there, and the layout was routed and extracted to
see that setup, hold and slew held.

2. The r42 tree
===============

The paths on the extracted layout of run r42, at SS in the ``func``
mode, read as follows. Arrivals and delays are in ps, places and lengths
in um.

.. code-block:: text

   latest                             cell                   at_x   at_y  arrive  delay   wire  reach loads
   port clk                           -                       0.0    1.7    10.6   10.6    3.1    3.1     1
   clock_trunk_0                      BUFx24_ASAP7_75t_SL     4.0    2.0    49.4   38.8  118.1  117.8     1
   clock_trunk_1                      BUFx24_ASAP7_75t_SL    98.9   26.1    89.8   40.4  116.2  116.8     1
   clock_trunk_2                      BUFx24_ASAP7_75t_SL   192.7   50.1   128.7   39.0  172.1   56.1     2
   clkbuf_1_1__f_clock_trunk_net_2    BUFx16f_ASAP7_75t_SL  230.8   69.0   161.5   32.7  153.4   39.5     4
   clkbuf_leaf_3_clock_trunk_net_2    BUFx12f_ASAP7_75t_SL  251.8   49.8   190.3   28.8  190.7   12.9     6
   clkbuf_leaf_8_clock_trunk_net_2    BUFx16f_ASAP7_75t_SL  255.5   39.8   229.7   39.4  148.1   46.0     7
   clkbuf_4_2_0_clock_trunk_net_2     BUFx16f_ASAP7_75t_SL  244.1   73.6   265.6   35.9  106.9   26.6     4
   clkbuf_5_8__f_clock_trunk_net_2    BUFx12f_ASAP7_75t_SL  248.5   50.6   295.8   30.2   99.5   23.5    10
   clkbuf_leaf_132_clock_trunk_net_2  BUFx8_ASAP7_75t_SL    237.3   62.5   340.8   45.0   53.6   17.7    39
   ends at g_gradient[1].u_gradient_lane.term_u[3]/CLK, 340.8 ps

   earliest                           cell                   at_x   at_y  arrive  delay   wire  reach loads
   port clk ... clkbuf_1_1__f_clock_trunk_net_2 as above                   161.5
   clkbuf_leaf_3_clock_trunk_net_2    BUFx12f_ASAP7_75t_SL  251.8   49.8   226.0   64.5  190.7  165.1     6
   u_ref1_tile0_even_u_macro_clock_feed  BUFx12f_ASAP7_75t_SL  271.8  195.6  251.0  25.0   1.6    1.7     1
   u_ref1_tile0_even.u_macro_gate.u_icg  ICGx1_ASAP7_75t_SL    269.9  195.9  273.2  22.3   1.0    1.0     1
   u_ref1_tile0_even_u_macro_clock    BUFx12f_ASAP7_75t_SL  269.6  195.9   303.2   30.0    4.0    3.9     1
   ends at u_ref1_tile0_even.u_macro/clk, 303.2 ps

Two things stand out. First, each trunk buffer took 39 to 40 ps whether
it drove 56 um or 118 um of its 0.16 um wire, so the buffer, not the
wire, sets the trunk's 118 ps from the pin's buffer to the root. Second,
the latest sink lies 45 um from the root, and its path turns back on
itself through six tree stages within 40 um of each other. Its distance
does not limit it. Its branch, under ``clkbuf_leaf_3``, also drives the
clock feeds of four reference banks of the north band, 165 um away, and
the feed buffers stand at the banks, so that 190 um of wire hangs on a
level-three net of the register tree.

On the tree stage's database, with the placement's estimate, the 2,543
registers under ``clkbuf_leaf_3`` arrived at 344.9 ps on average against
328.8 to 340.0 ps under the other level-two branches. With every macro
clock gate taken off the tree the same registers arrived at 329.1 ps, and
the latest register at 340.1 ps against 352.0 ps. The tree builder had
balanced the registers within its 20 ps, and the gates hung on it after
it was built made one branch 16 ps late. Each gate's feed had been chosen
by its distance from the registers' median, with each picosecond added to
the latest sink counted twice. A feed buffer was put at the pin of its
net nearest to its gate, which for the north band was another gate or
feed buffer at the banks, so the long wire stayed on the tree's net.

3. Fixes
========

Every fix that this reading calls for went into the one run.

* The trunk keeps two ``BUFx24_ASAP7_75t_SL``, at the pin and at the
  root, with the 236 um net between them on a 0.288 um wire of M6 and
  M7, the next width of the layers' width table
  (``CLOCK_TRUNK_SPAN = 250``, ``CLOCK_TRUNK_WIDTH = 0.288``). One buffer
  fewer saves a stage of 39 ps, and the wider wire halves the resistance
  that the longer net adds.
* A macro clock feed buffer stands at the register tree's own pin nearest
  to its gate, never at another macro's gate or feed, so that the long
  wire to the macro loads the feed buffer (``flow/post_cts.tcl``).
* A gate more than 30 um from every register tree pin of a net is fed
  through its buffer, never joined to the net directly
  (``MACRO_CLOCK_DIRECT_REACH = 30``). Joined directly, such a gate's
  wire slowed the branch below the net, though the branch was not always
  the latest when the gate was chosen.
* A picosecond added to the latest sink weighs ten times a picosecond of
  a macro's distance from the median (``MACRO_CLOCK_LATE_WEIGHT = 10``),
  since the insertion delay limits the tree, not a macro's place within
  the registers' spread.

The four-lane level sets none of these, and its flow is unchanged.

4. Judgement at the tree
========================

The tree stage's figures with the placement's estimate are below.

==================================================  =========  ======  ========================
Tree                                                Insertion  Skew    Latest register
==================================================  =========  ======  ========================
r42: three-buffer trunk, gates as before            352.0      34.6    352.0
feeds at the tree's pins, weight 10                 355.1      37.0    355.1
feeds as above, far gates always buffered           349.6      32.3    348.3
the same with the two-buffer trunk on 0.288 um      352.7      37.4    352.5
==================================================  =========  ======  ========================

With the tree's pins as taps and the heavier weight alone, gates were
still joined directly to far nets and the latest register came at
355.1 ps. With far gates always buffered, the feed rules took the latest
register from 352.0 to 348.3 ps. The estimate models
clock wires at M5's resistance for the minimum width and does not see the
trunk's non-default width, so it priced the 236 um trunk net at 76.5 ps,
where r42's extraction had given each 118 um stage of 0.16 um wire 39 to
40 ps with its buffer. The trunk was therefore judged on the extracted
layout, and the run went on to routing with all fixes, since the feed
rules gained at the tree and the trunk's gain could only be seen after
extraction.

5. Result after routing
=======================

The layout was routed and finished and went through the hold ECO with the
flow of this commit. The paths on the extracted ECO layout read as
follows.

.. code-block:: text

   latest                             cell                   at_x   at_y  arrive  delay   wire  reach loads
   port clk                           -                       0.0    1.7    10.6   10.6    3.1    3.1     1
   clock_trunk_0                      BUFx24_ASAP7_75t_SL     4.0    2.0    66.4   55.8  251.2  235.7     1
   clock_trunk_1                      BUFx24_ASAP7_75t_SL   192.7   50.1   113.7   47.4  161.4   56.1     2
   clkbuf_1_1__f_clock_trunk_net_1    BUFx16f_ASAP7_75t_SL  230.8   69.0   149.7   36.0  154.4   41.0     4
   clkbuf_leaf_3_clock_trunk_net_1    BUFx12f_ASAP7_75t_SL  253.0   49.5   176.8   27.1   40.6   17.8     5
   clkbuf_leaf_8_clock_trunk_net_1    BUFx16f_ASAP7_75t_SL  258.5   36.3   212.8   35.9  160.4   28.4     9
   clkbuf_leaf_14_clock_trunk_net_1   BUFx16f_ASAP7_75t_SL  255.7   11.5   243.9   31.1   72.0    7.2     5
   u_flow_solver.u_stage_4_gate.u_icg ICGx1_ASAP7_75t_SL    263.1   11.7   259.9   16.0    0.4    0.6     1
   clkbuf_0_u_flow_solver__0308_      BUFx8_ASAP7_75t_SL    263.8   12.0   291.9   32.1   57.0   15.7     7
   clkbuf_leaf_5_u_flow_solver__0308_ BUFx4_ASAP7_75t_SL    271.1    3.4   324.1   32.2    8.5    2.1     7
   ends at u_flow_solver.numerator_4[23]/CLK, 324.1 ps

   earliest                           cell                   at_x   at_y  arrive  delay   wire  reach loads
   port clk, clock_trunk_0 as above                                        66.4
   clock_trunk_1                      BUFx24_ASAP7_75t_SL   192.7   50.1   121.5   55.1  161.4  116.6     2
   clkbuf_1_0__f_clock_trunk_net_1    BUFx12f_ASAP7_75t_SL   98.7   72.0   152.4   30.9  151.5   14.9     3
   clkbuf_2_1_0_clock_trunk_net_1     BUFx8_ASAP7_75t_SL    109.4   67.4   182.5   30.0   24.5   24.5     1
   clkbuf_3_0__f_clock_trunk_net_1    BUFx12f_ASAP7_75t_SL   91.8   61.2   208.8   26.3   71.5    1.9     7
   u_source0_high_u_macro_clock_feed  BUFx12f_ASAP7_75t_SL   92.0   59.8   235.5   26.7   75.3   75.2     1
   u_source0_high.u_macro_gate.u_icg  ICGx1_ASAP7_75t_SL     53.1   23.1   258.8   23.3    1.0    1.0     1
   u_source0_high_u_macro_clock       BUFx12f_ASAP7_75t_SL   52.8   23.1   288.7   29.9    4.0    3.8     1
   ends at u_source0_high.u_macro/clk, 288.7 ps

The trunk now reaches the root's output at 113.7 ps against 128.7 ps.
The tree below the root takes 210.4 ps to the latest sink against
212.1 ps, and the registers' spread narrowed. The figures on the
extracted ECO layout, each measured the same way on both layouts, are
below.

==========================================  ============  ============
Figure                                      r42           r46
==========================================  ============  ============
insertion delay, every sink (ps)            340.8         324.1
skew, every sink (ps)                       37.6          35.4
registers, earliest to latest (ps)          308.8-340.8   295.7-324.1
registers, median and 99th percentile (ps)  324.2, 338.7  312.0, 320.3
macro clock pins (ps)                       303.2-333.1   288.7-321.1
trunk to the root's output (ps)             128.7         113.7
clock buffers                               687           694
setup, sign-off, SS (ps)                    +41.9         +47.2
hold, sign-off, FF (ps)                     +13.6         +18.5
macro margins in and out (ps)               105.7, 114.7  123.6, 123.5
SLVT share of cells                         4.2%          4.0%
tracks taken from the global route reserve  220           206
detailed route violations, antennas         0, 0          0, 0
hold ECO cells added                        289           112
==========================================  ============  ============

The setup and hold figures are the sign-off command's ``slack`` check
(``--only slack,electrical``) on each layout, at SS and FF over every
mode. Its ``electrical`` check passed on the new layout, so slew and
capacitance held. The clock script, ``make layout-targets``, passed with
the lines below, and ``make layout-check`` passed.

.. code-block:: text

   check_targets: 11818 clock sinks at the slow corner, extracted
   check_targets: earliest 288.7 ps at u_source0_high.u_macro/clk
   check_targets: latest 324.1 ps at u_flow_solver.numerator_4\[23\]$_DFF_P_/CLK
   FIGURE clock_insertion_ps 324.1
   FIGURE clock_skew_ps 35.4
   FIGURE slvt_share_pct 4.0
   FIGURE macro_setup_margin_in_ps 123.6
   FIGURE macro_setup_margin_out_ps 123.5
   check_targets: passed

   PASS  electrical   19 of 19 items passed, 589 s
   PASS  slack        51 of 51 items passed, 591 s
   figures: period_ns=1 setup_slack_ns=0.047174 hold_slack_ns=0.018527

.. figure:: images/r46_x8_eco.png
   :width: 100%

   The ECO layout of run r46.

6. Decision
===========

The tree gains 16.7 ps of insertion delay, with skew, setup, hold and
slew held after routing, against the 10 ps that a change of tree must
gain. It is kept, and the derivative's flow builds it from this run on.
Nearly all of the gain is the trunk's (15.0 ps). The feed rules moved the
latest sink by 1.7 ps after routing, and moved the 99th percentile of
the registers by about 3 ps more than the trunk alone explains.

What now limits the insertion delay is the trunk's 113.7 ps to the root,
two buffers and 236 um of wire, and the six stages below the root. The
latest sink is a register behind a clock gate of the flow solver, 80 um
from the root, whose branch the tree builder balanced against the
ungated registers. A further stage could come off only with a builder
that balances fewer, larger levels, and the plan's taps balanced in
delay were not tried. The estimate at the tree stage reads the trunk
about 35 ps slow, since it does not see the trunk's width, so the tree
stage's figure is no longer a bound on the routed one, which the flow
must keep in mind when it judges a tree before routing.

7. Not covered
==============

The run changed the clock tree alone, on the placement of run r42. The
whole sign-off run and the own checks on this layout are those of the
record run that follows it. The power, IR drop and DRC of this layout
were not measured in this run.
