.. =====================================================================
.. integration.rst   Integration notes for the SoC team
.. =====================================================================

============================================
Motion search unit: integration notes
============================================

1. The block
============

``motion_search`` is delivered as one hardened block, placed four times in
the encoder SoC without change. The die is 285.142 x 144.571 um with the
long side east-west. It has one clock, one synchronous reset and no
asynchronous input. Figures in these notes come from the sign-off run r09.
Every figure that involves the SRAM macros rests on their typical-only
abstract views with a 10% derate, and is an estimate.

2. Hand-off views
=================

``make views`` writes the views below into ``build/motion_search/views``
from the routed database.

==============================  =================================================
File                            Contents
==============================  =================================================
``motion_search.gds``           merged layout, pins on the metal layers
``motion_search.lef``           abstract with pins and obstructions
``motion_search.v``             routed netlist, scan stitched
``motion_search_slow.lib``      timing model at SS (0.63 V, 100 C)
``motion_search_fast.lib``      timing model at FF
``motion_search_slow.spef``     parasitics of the routed block
``motion_search_fast.spef``     the same extraction (the kit has one RC set)
``motion_search_func.sdc``      constraints of the ``func`` mode
``motion_search_bist.sdc``      constraints of the ``bist`` mode
``motion_search_shift.sdc``     constraints of the ``shift`` mode
==============================  =================================================

Each timing model is written in a session with its corner alone, from
constraints without the driving cell of the ports, so that the model does
not count the port driver twice.

3. Pins and supplies
====================

The pins lie on the edges listed below. Signals use M1 to M7 inside the
block. The supplies ``VDD`` and ``VSS`` are pins on M8 and M9 straps, which
the SoC grid must join over their length.

==============================================  =========================
Pins                                            Edge
==============================================  =========================
``ref_``                                        north, middle
``src_``, ``cand_``                             west
``res_``                                        east
``clk``, ``rst_n``, ``test_mode``, ``scan_``    southwest corner
==============================================  =========================

The static IR drop inside the block is 2.75% of 0.63 V on each rail with
the block fed at its M9 pins, against the specification's 3%. The drop of
the SoC grid up to those pins adds to it, so the SoC's share must be
budgeted with this figure.

4. Timing at the ports
======================

The port budgets are those of the specification, counted from the mean
clock arrival at the block's registers (247.6 ps after the clock pin at
SS). The reset input must arrive within 200 ps of that point, because the
reset also closes the three readies through one gate in the same cycle.
The test pins take 40% of the period in each mode.

5. Scan
=======

Scan is entered with ``test_mode`` = 1, which disables every macro and
returns the fold of its inputs in place of its read data. Shift runs at up
to 200 MHz with ``scan_en`` = 1, and a capture takes one cycle with
``scan_en`` = 0. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The
scan flops have an inverted output, so a chain of an odd number of flops
delivers the complement of what was shifted in. Each scan output is gated
by ``scan_en``, so it is 0 in functional operation and in the capture
cycle.

The chains of the delivered layout are listed below.

=================  ========  ===========
Chains             Flops     Inverting
=================  ========  ===========
0 and 8            442       no
1 to 7, 9 to 15    443       yes
=================  ========  ===========

The 16 chains hold all 7,086 registers. The lengths follow from stitching
by placed location and change with any new layout, so ``make scan-shift``
prints them for each netlist it checks.

6. Memory BIST
==============

The test is run through packets on ``cand_`` and read back on ``res_``,
with the packet formats of the interface description.

1. Send a BIST packet with operation 0 (start) after the last pair of a
   block. The start waits at the port until the block is idle.
2. Send BIST packets with operation 1 (status request) to poll. The status
   packet shows ``running`` while the test runs.
3. When ``done`` is 1, pass flag i is 1 for each macro i that passed, and
   ``cycles`` gives the length of the test, 2,564 cycles.
4. Load the tile buffers, the source queue and the rate tables again,
   because the test leaves every macro at zero.

The test is March C- over all 16 macros in parallel, 10 operations on each
of 256 addresses, with solid all-zero and all-one data.
