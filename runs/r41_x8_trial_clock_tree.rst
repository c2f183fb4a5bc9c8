.. =====================================================================
.. r41_x8_trial_clock_tree.rst   Trial clock trees on the first placement
.. =====================================================================

===================================================
r41: trial clock trees of the eight-lane derivative
===================================================

1. Run
======

Clock trees were built on the placement of run r40 with the clock tree
stage's scripts and no timing repair (``make DESIGN=motion_search_x8
clock-trial-tree``), and measured by the project's clock script at every
sink, macro clock gates and registers behind them included, at SS with
the placement's wire estimate (``make DESIGN=motion_search_x8
clock-trial``). The derivative has 11,818 clock sinks against about 7,100
in the four-lane unit. The script was seen to fail on the placement
without a tree (44 ns of insertion delay). Trees are compared with the
specification's 350 ps of insertion delay and 80 ps of skew, and with the
plan's bar of 330 ps for the trial (plan, section 13.10, and design
review X-3 and X-7).

2. Trees
========

Two trunk plans were built. The planned one runs from the pin at the
southwest corner up the middle of the core to a split, where a north
branch toward the reference banks and a south branch leave it, each
ending in a west and an east tap, so that four leaf trees of about a
quarter of the core each hang on the trunk. Every register is assigned to
a tap by count, a clock gate with the registers behind it. The other is
the four-lane unit's single trunk, three ``BUFx24_ASAP7_75t_SL`` buffers
from the pin to one root at the centre of the sinks, (193.8, 46.2) um,
with one leaf tree below it. Each was also built with the tree builder's
aim for the slew on its nets lowered from its default. The results are
below.

=====================================================  =========  ======  ========
Tree                                                   Insertion  Skew    Verdict
=====================================================  =========  ======  ========
planned, four taps, earlier tap assignments            439 - 476  115 -   miss
                                                                  141
planned, four taps                                     401.8      98.3    miss
planned, four taps, slew aim 45 ps                     419.4      73.8    miss
single trunk                                           439.5      94.0    miss
single trunk, slew aim 50 ps                           350.3      60.9    miss
single trunk, slew aim 55 ps                           350.1      38.2    miss
single trunk, slew aim 45 ps                           347.0      53.6    meets 350,
                                                                          misses 330
=====================================================  =========  ======  ========

The clock script's lines for the planned trunk and for the single trunk
with a slew aim of 45 ps read as follows.

.. code-block:: text

   check_targets: 11818 clock sinks at the slow corner, placement estimate
   check_targets: earliest 303.4 ps at u_correlation_accumulator.line_high\[5\]$_DFF_P_/CLK
   check_targets: latest 401.8 ps at u_cost_select.g_context\[0\].tag\[6\]$_DFF_P_/CLK
   check_targets: MISS clock_insertion_ps 401.8 over 350.0
   check_targets: MISS clock_skew_ps 98.3 over 80.0

   check_targets: earliest 293.5 ps
   check_targets: latest 347.0 ps
   FIGURE clock_insertion_ps 347.0
   FIGURE clock_skew_ps 53.6

3. Diagnosis
============

The taps of the planned trunk are reached at 210 to 220 ps, and the leaf
trees below them add 130 to 200 ps. The tree builder balances the sinks
of one tree, but not one tap's tree against another's, so the taps'
trees end up 100 ps apart, which the skew shows. Splitting the registers
between taps also leaves each leaf tree with its own clustering levels
and buffers, so a quarter of the sinks takes nearly the depth of the
whole. A single tree from one root, whose top levels the builder buffers
itself, reaches every sink sooner. A lower slew aim makes the builder
buffer long nets more often, and with an aim of 45 ps the latest sink
came from 439.5 to 347.0 ps. The tree's levels were not broken down
further in this run.

4. Decision
===========

The full pass builds the single trunk with a slew aim of 45 ps, which
meets the specification's limits at this placement with 3.0 ps of
insertion delay and 26.4 ps of skew in hand, and misses the plan's bar of
330 ps by 17.0 ps. The plan's trunk branches need a tree builder that
balances taps, or delay balanced by hand at each tap, and are left
until the measured tree of the full pass shows whether the margin holds.
The outline is not frozen on this result; that is done at the RTL freeze
with the full pass's tree.
