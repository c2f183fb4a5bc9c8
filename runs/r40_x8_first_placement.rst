.. =====================================================================
.. r40_x8_first_placement.rst   First placement of the eight-lane derivative
.. =====================================================================

=================================================
r40: first placement of the eight-lane derivative
=================================================

1. Run
======

The netlist of run r39 was placed with the derivative's flow at commit
69eba3e (``make DESIGN=motion_search_x8 place``): the floorplan of the 22
macros found by their wrapper names, pins placed by script, the power
grid, scan flops swapped in after the floorplan, 16 chains stitched by
location after the first global placement, and the reset registers placed
beside the pin and among their loads. The outline comes from r39's cell
area at 53% starting utilization on the 2:1 shape, as the plan's section
13.8 derives it.

==================================  ===========================================
Item                                Value
==================================  ===========================================
die                                 395.28 x 197.64 um (7,320 sites by 732 rows)
core                                392.04 x 194.40 um, six rows in from each edge
cells and macros over the core      8,768.7 + 31,633.2 um2, 53.0%
gap between the reference groups    196.6 to 232.6 um, under the ``ref_`` pins
scan chains                         16, of 737 to 738 flops
==================================  ===========================================

.. image:: images/r40_x8_place.png
   :width: 600

2. Timing
=========

The placed design was timed at SS with scan flops and clock gates in, 5%
OCV, 30 ps setup uncertainty and ideal clocks. The placement checks
printed the lines below.

.. code-block:: text

   place_checks: func   setup WNS    -25.2 TNS     -401.0   hold WNS     17.0 TNS        0.0
   place_checks: bist   setup WNS    -33.1 TNS     -453.6   hold WNS     17.0 TNS        0.0
   place_checks: shift  setup WNS   1418.6 TNS        0.0   hold WNS      7.8 TNS        0.0

The worst setup path of each class in ``func`` is listed below.

=================  =======  ============================================================
Class              Slack    Path
=================  =======  ============================================================
gradient products  -25.2    lane 1 ``term_u[4]`` to ``prod_uv[20]``
correlation sums   -24.3    lane 6 ``prod_vw[0]`` to the accumulator's ``lanes_1[134]``
refinement         -21.4    lane 7 ``weight_4[3]`` to ``weighted_difference[15]``
rate and argmin    -7.4     ``lambda_q[8]`` to ``product_low_q[23]``
output ports       -5.8     ``open_q`` to ``ref_ready``
distortion         +0.6     lane 2 ``weighted_difference[9]`` to ``lanes_sum_1[17]``
collars and BIST   +3.7     loader write enable to a collar's fail flag
flow solver        +42.8    ``offset_x_2[4]`` to ``partial_high_3[23]``
out of macros      +62.4    ``u_source1_low`` read data to its collar
tile fetch         +97.3    ``row_slot[2]`` to ``window[219]``
into macros        +123.5   loader write address to ``u_ref1_tile1_odd``
=================  =======  ============================================================

The worst path, -33.1 ps in ``bist``, is within the goal of 5% of the
1.000 ns period (-50 ps) before any timing repair. The lanes' products
and sums are the four-lane unit's structures, whose paths the four-lane
flow's repair closes, so no RTL change was made for them. The
path from ``open_q`` to ``ref_ready`` crosses about 400 um from the reset
pin to the middle of the north edge, which the plan's review expected
(about 317 ps against the port's 470 ps).

3. Congestion
=============

A global route of the placed design without a clock tree, with 30
congestion iterations, ended at 636 overflowing tracks on 626 gcell
edges, 0.2% of the die over capacity, where the same estimate gives the
four-lane die 24. M6 carries 398 of them. The tightest area is at
(163.0, 118.6) um, at the foot of reference 0's inner pin channel, where
the capture registers of the fetch take the banks' 256-bit read data.

.. code-block:: text

   M6             1159036        446400           38.51%             2 /  0 / 398
   Total          7622216       1756606           23.05%             5 /  5 / 636
   [INFO GRT-9011] Tightest area (163.0, 118.6) (165.3, 120.8) um: 112% of what detailed routing can fill; 0.2% of the die is above 100%.

The design review of the derivative expected about 770 of some 1,190 M6
tracks over the middle reference banks to be used. The overflow must be
removed before a detailed route, by the global route's own iterations or
by spreading the capture registers along the channel's foot.

4. Checks
=========

The placement checks passed in every mode (no illegal macro, no
unconnected supply pin, no constraint that matches nothing, no
unconstrained endpoint). The floorplan and scan target script passed
(utilization, keep-outs, pin sides, macro orientation of all 22 macros,
chains, routing layers). The equivalence checker proved the placed
netlist, with its chains stitched, equal to the RTL in 19 s, and the
sign-off command's early run on the placed DEF gave SIGNOFF PARTIAL with
every judged check passing.

5. Not run
==========

No clock tree with repair, no route and no sign-off run were made at this
stage. The trial clock tree is run r41.
