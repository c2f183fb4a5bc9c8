.. =====================================================================
.. r33_reset_2_1.rst   Reset net and port paths of release 2.1
.. =====================================================================

==========================================
r33: reset net and port paths, release 2.1
==========================================

1. Run
======

Release 2.1's record run r29 (clean checkout of bf072f0) was measured
before any change to the reset. ``runs/reset_paths.tcl`` reads the
sign-off command's database of that run with its extraction and each
mode's constraints, one corner at a time, and ``runs/reset_paths.py``
prints the tables. The new check ``make port-paths`` was pointed at the
same run's routed database and hand-off views. The layout is not
changed by this run.

2. Reset net
============

``rst_n`` enters at the southwest corner (0.0, 9.4 um) and reaches every
register with a reset through a buffer tree that repair built. Its
figures are listed below.

===================================  ==================================
Figure                               Release 2.1
===================================  ==================================
buffers and inverters                19, 6 levels below the pin
sink pins                            187, on 19 nets of 1 to 18 sinks
routed wire, all tree nets           1,042 um
farthest sink from the pin           255 um (``u_flow_solver``)
most wire from the pin to one sink   443 um (``u_tile_fetch``)
sink spread                          x 26.8 to 186.3, y 8.5 to 133.0 um
register endpoints                   255, and the three port readies
===================================  ==================================

The sinks are the reset terms of the registers' input logic (AND2 69,
AO32 and AO33 44, NOR2 19 and others). The registers with a reset lie
in the west two thirds of the die, so nothing east of x = 187 um takes
the reset. The lanes, the collars and the macro wrappers have no
register with a reset.

3. Reset paths by unit
======================

The endpoints of ``rst_n`` are grouped by unit below, with the worst
setup slack at SS and hold slack at FF in ``func``, the centre of the
unit's endpoints and the farthest one from the pin. ``bist`` and
``shift`` have the same endpoints.

=============================  ====  ======  ======  ============  ============  =========
Unit                           Ends  Setup   Hold    Centre, um    Farthest, um  Region
=============================  ====  ======  ======  ============  ============  =========
``u_bist_controller``          48    +213.3  +59.4   83.4, 51.7    196           control
``u_pass_sequencer``           47    +108.5  +40.8   89.6, 74.1    253           lanes
``u_tile_fetch``               41    +119.1  +63.1   119.4, 39.4   215           fetch
``u_packet_decoder``           38    +220.9  +63.0   37.7, 79.3    124           control
``u_cost_select``              25    +164.1  +52.8   56.3, 74.4    132           result
``u_source_loader``            18    +162.8  +77.0   52.2, 53.3    101           control
``u_tile_loader``              13    +180.0  +98.9   74.3, 54.6    127           fetch
``u_correlation_accumulator``  8     +179.2  +133.8  131.6, 96.6   233           lanes
``u_distortion_accumulator``   8     +283.7  +74.0   54.2, 90.9    138           result
``u_flow_solver``              5     +257.3  +130.2  132.8, 123.7  256           lanes
``u_rate_lookup``              4     +313.6  +108.6  27.7, 82.2    111           control
port readies                   3     +76.6   +78.8                 306
=============================  ====  ======  ======  ============  ============  =========

The region column is the grouping that release 2.2 takes (plan, section
12.1). A unit's reset registers gather by its data, not by the macro band
that the unit serves: the tile loader's and tile fetch's lie in the south
centre under the gradient buffers, and the cost and argmin's in the west
centre, near the decoder that feeds it.

4. Paths from inputs to outputs
===============================

Every path from an input port to an output port is listed below, with its
delay inside the block and its slack, in ps.

=============  ========  ===============  =======  ========  ========  =======
Modes          Start     End              SS late  FF early  SS setup  FF hold
=============  ========  ===============  =======  ========  ========  =======
all three      rst_n     ref_ready        152.4    86.8      76.6      78.8
all three      rst_n     cand_ready       202.1    94.0      126.9     86.0
all three      rst_n     src_ready        203.5    95.0      125.5     87.0
shift          scan_en   scan_out[0..15]  159-324  66-139    646-811   58-131
=============  ========  ===============  =======  ========  ========  =======

The paths from ``scan_en`` run through the gate that ends each chain,
which took ``scan_en`` so that ``scan_out`` stays low in functional
operation. ``shift`` leaves ``scan_en`` free, so these paths are timed
there. The hand-off views carry every path as a combinational arc: six
arcs in each functional view (three paths, early and late) and 38 in each
shift view. At the middle of the slow view's tables ``rst_n`` to
``ref_ready`` is 146.1 ps rising and 167.4 ps falling.

``make port-paths`` failed on this run, as it must::

  check_port_paths: FAIL func: rst_n -> ref_ready, 139.4 ps at the slow corner
  check_port_paths: func: 3 paths from 291 inputs to 84 outputs
  check_port_paths: shift: 19 paths from 291 inputs to 84 outputs
  check_port_arcs: motion_search_slow.lib: 376 pins, 6 arcs from an input to an output
  check_port_arcs: motion_search_shift_slow.lib: 376 pins, 38 arcs from an input to an output
  check_port_arcs: FAIL 88 arcs, 0 unreadable views
  port-paths: FAIL, see build/motion_search/port_paths

The check times the flow's extraction, which gives 139.4 ps where the
sign-off command's gives 152.4 ps for the same path.
