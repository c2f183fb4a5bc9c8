.. =====================================================================
.. r39_x8_first_synthesis.rst   First synthesis of the eight-lane derivative
.. =====================================================================

=================================================
r39: first synthesis of the eight-lane derivative
=================================================

1. Result
=========

The RTL of ``motion_search_x8`` at commit 046d190 was synthesized at the
SS corner against its ``func`` constraints at 1.000 ns, with the settings
of the four-lane unit (registers kept, scan-twin flops only, every Vt
offered). It gave 58,613 standard cells (8,768.7 um2), 11,796 registers
and 22 macros. SLVT cells are 3,529, or 6.0% of the cells, against the
specification's 35%. The synthesis estimate of the layout meets the clock
by 1.4 ps, on a path in ``cost_select``. The summary reads as follows.

.. code-block:: text

   standard cells           58613
   standard cell area       8768.7 um2
   SLVT cells               3529 (6.0%)
   macros                   22, 30987.1 um2
   setup slack, estimate    1.4 ps

The macro area in the summary is that of the macros' Liberty views. The
floorplan uses their LEF outlines, 31,633.2 um2.

2. Count by unit
================

The count by unit is compared below with the plan's estimate (plan,
section 13.7). The wrappers' collar and bypass logic is merged across unit
borders by synthesis and is counted with the top level.

====================================================  ========  ========  =========
Part                                                  Cells     Plan      Area um2
====================================================  ========  ========  =========
gradient lanes (eight) and correlation sums           14,817    14,600    2,268.3
flow solver                                           1,688     1,800     244.6
tile fetch and alignment                              14,544    15,100    2,474.6
refinement lanes (eight) and distortion               7,664     7,800     1,127.3
packet decode, loaders, rate and argmin               3,460     4,300     618.9
pass sequencer                                        3,761     2,300     692.8
BIST controller, wrappers, reset and top level        12,679    14,000    1,342.6
total                                                 58,613    59,900    8,769.1
====================================================  ========  ========  =========

3. Decision
===========

The total is 2% under the plan's 59,900 cells and the area 8% under its
9,500 um2, so the planned size stands and the outline is set from this
netlist at 53% (run r40). The pass sequencer is 1,461 cells over its
estimate. It looks up two offsets for each pass-2 beat, one for each
subblock of the half row, where the four-lane sequencer looks up one, and
its count was not broken down further. ``LANES`` stays
at eight, which defines the derivative.

