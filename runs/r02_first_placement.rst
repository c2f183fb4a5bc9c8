.. =====================================================================
.. r02_first_placement.rst   First placement on the designed floorplan
.. =====================================================================

========================================
r02: first placement of the full netlist
========================================

1. Floorplan
============

The r01 netlist was placed on a core of 280.85 x 140.13 um (die
284.9 x 144.5 um), which is 2.00:1 and gives a starting utilization of
53.1% (synthesized cells plus the macros' 15,968 um2 of outline). The
reference groups stand along the north edge with the ``ref_`` pins in the
36 um gap between them, and each gradient buffer abuts the two middle banks
of its group, so the tallest macro column is 130.8 um. After the scan swap
and repair the placed utilization is 56.0%. All 7,086 registers are scan
flops in 16 chains of 442 or 443 flops.

.. image:: images/r02_place.png
   :width: 100%

2. Timing
=========

Placed timing at SS with an ideal clock, scan flops, clock gates, OCV and
uncertainty, before any timing repair, is listed below.

======  =========  =========  ========
Mode    Setup WNS  Setup TNS  Hold WNS
======  =========  =========  ========
func    -45.4      -250.9     20.8
bist    -45.4      -257.8     20.8
shift   1918.6     0.0        4.9
======  =========  =========  ========

The worst paths are the offset products of the refinement lanes, which
synthesis built as ripple full-adder chains::

  Startpoint: g_refine[0].u_refine_lane.offset_y_1[1]$_DFF_P_
  Endpoint: g_refine[0].u_refine_lane.product_y_2[16]$_DFF_P_
                           -45.41   slack (VIOLATED)
  Startpoint: rst_n (input port clocked by clk)
  Endpoint: ref_ready (output port clocked by clk)
                           -29.58   slack (VIOLATED)

3. Decision
===========

The worst slack is within 5% of the period, as the placement goal asks, so
the RTL pipeline stays as it is and the remaining paths are left to timing
repair after the clock tree. The ``rst_n`` path to ``ref_ready`` crosses the
die from the southwest corner to the middle of the north edge through the
ready gate. Its input budget was cut from 250 to 200 ps for the next run.
The global router was tried once on an earlier netlist: 18.6% of the tracks
were used and 74 gcell edges stayed one track over, near the pin edges of the
gradient buffers. Routing is not part of this run.
