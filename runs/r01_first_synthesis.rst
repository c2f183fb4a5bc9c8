.. =====================================================================
.. r01_first_synthesis.rst   First synthesis of the full design
.. =====================================================================

===============================
r01: first synthesis, full size
===============================

1. Result
=========

The whole RTL at four lanes was synthesized at the SS corner against the
``func`` constraints, with registers kept and flops limited to the kit's
DFFHQN cells that have scan twins. It gave 32,931 standard cells
(4,969.5 um2), 7,086 registers and 16 macros. SLVT cells are 1,574, or 4.8%
of the cells, against the limit of 35%. The synthesis estimate of the layout
misses the clock by 12.4 ps on the path from ``rst_n`` through the ready
gate to ``ref_ready``. Its ideal-wire report (-188.6 ps) counts unbuffered
fan-out and is not used for decisions.

2. Count by unit
================

The count by unit is compared below with the plan's budget table. The
wrappers' collar and bypass logic is merged across unit borders by
synthesis and is counted in the top-level row.

====================================================  ========  ========
Part                                                  Cells     Plan
====================================================  ========  ========
gradient lanes (four) and correlation sums            7,324     11,500
flow solver                                           1,364     8,000
tile fetch and alignment                              7,573     4,500
refinement lanes (four) and distortion                3,889     2,700
packet decode, loaders, rate and argmin               3,565     4,000
pass sequencer                                        2,296     n/a
BIST controller, wrappers and top-level collar logic  6,920     7,500
total                                                 32,931    38,200
====================================================  ========  ========

3. Decision
===========

The solver came out far below its budget because it is one fully pipelined
copy with a latency of 7 cycles, and the lanes because synthesis maps the
products to full-adder arrays. The tile fetch is above budget, because its
capture select takes eight sources of 128 bits and its queue holds six
segments per reference. The total is 14% under the plan's 38,200 before the
tree, repair and hold buffers. Four lanes are needed for the pair interval of
64 cycles, so the lane count stays at four, and the planned size in the
specification is corrected to about 33,000 cells after synthesis and about
45,000 after layout. The outline is sized from this netlist.
