.. =====================================================================
.. r04_first_route.rst   First detailed route and the stacked macros
.. =====================================================================

======================================
r04: first detailed route of the block
======================================

1. Result
=========

The r03 tree went through global and detailed routing on M2 to M7. The
global route left no gcell edge short of tracks, and 48 edges used one
track of the platform's reserve of a quarter. Setup was 24.8 ps and hold
11.3 ps at global route. The router's checker then found five markers,
all on M4 where two macros of one column abut::

  violation type: Metal Spacing
        srcs: net:_03044_ inst:u_source0.u_macro
        bbox = (16.0920, 23.7600) - (16.1160, 23.8080) on Layer M4
  violation type: Short
        srcs: net:_02440_ inst:u_rate1.u_macro
        bbox = (16.6450, 65.4240) - (16.6820, 65.4480) on Layer M4

2. Cause and fix
================

``rd_out[0]`` of the 128x64 and 64x28 macros lies 48 nm above the bottom
edge. In a column of two abutted macros it sits next to the obstruction of
the lower one, closer than M4 spacing allows, so no route into it can be
clean. The floorplan now leaves ``MACRO_STACK_GAP`` (2.16 um, a multiple
of the M4 pitch and of the row height) between the two source macros of
each column and between the two rate tables. The gap lies inside the
halos, so no cell goes there and no row is cut.

The table below compares the route before and after the gap.

=======================  ==========  ==========
Figure                   Abutted     With gap
=======================  ==========  ==========
router markers           5           0
antenna violations       0           0
unrouted nets            0           0
setup WNS, final (ps)    n/a         32.0
hold WNS, final (ps)     n/a         2.6
=======================  ==========  ==========

Setting the clock nets above the leaves to M6 and M7 took the gcell edges
into the reserve from 59 to 48. Cutting the reserve to a fifth would have
left 12, and was not kept, because the detailed route is what decides.
