.. =====================================================================
.. r03_clock_tree.rst   Clock trunk, gated branches and macro clock pins
.. =====================================================================

===============================================
r03: clock trunk, gated branches and macro pins
===============================================

1. Tree
=======

The clock enters at the southwest corner (4.1, 9.8 um) and a trunk of
``BUFx24`` buffers on M6 and M7 carries it to the centre of the 4,109 sinks
of ``clk`` (138.4, 56.8 um), where the tree starts. The 59 clock gates of
the RTL drive another 2,993 registers. The 16 macro clock pins are taken
off the net before the tree is built and hung on the register tree after
it. Figures below are the flow's own, at SS with placement estimates and
the M5 clock wire model, on the r02 netlist.

2. Trials
=========

The three trials of the tree are compared below.

=====================================  ===========  ======  ============  ==========
Tree                                   Insertion    Skew    Hold buffers  Hold WNS
=====================================  ===========  ======  ============  ==========
trunk every 80 um, root and gated      554 ps       291 ps  8,962 (cap)   -132 ps
nets given as a list, LVT
built from the port, trunk kept, LVT,  381 ps       64 ps   1,893         10 ps
80 um
built from the port, trunk kept,       304 ps       34 ps   1,426         10 ps
SLVT, 120 um
=====================================  ===========  ======  ============  ==========

With the root and the gated nets given as a list, each net got a tree of
its own and no gated branch was balanced against the rest. The report of
the first trial reads::

   553.68 source latency u_cost_select.port_data[32]$_DFF_P_/CLK ^
  -271.66 target latency u_correlation_accumulator.lanes_vv_1[1]$_DFF_P_/CLK ^
   291.23 setup skew

Hold repair then stopped at its buffer limit. Built from the clock port,
the tree builder kept the trunk, which is ``dont_touch``, grew the tree
below its root and balanced the gated branches, but LVT buffers left the
latest register at 381 ps. SLVT buffers in the trunk and the tree, with
one trunk buffer fewer, brought it to 304 ps.

3. Macro clock pins
===================

Hung on the nearest register leaf, the reference banks' clock pins, at the
top of their channels up to 107 um from that leaf, came 424 ps after the
clock edge, against 252 ps for ``u_source1``. Each macro pin now gets a
``BUFx12f`` of its own beside the pin, fed from the level above the
nearest leaf that brings the pin closest to the registers' median
arrival. All 16 pins then lie within 10 ps of the median.

4. Decision
===========

The flow builds the tree from the port with the trunk held, SLVT clock
buffers and a trunk buffer every 120 um, and hangs the macro clock pins
by arrival. The figures of the routed block are in r05.
