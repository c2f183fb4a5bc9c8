.. =====================================================================
.. verification.rst   Testbench, checks and their cover
.. =====================================================================

=======================================
Motion search unit: verification record
=======================================

1. Testbench
============

The top-level testbench (``tb/motion_search_tb.sv``) is self-checking and
was written from the specification, apart from the RTL. Its expected
packets come from the reference model (``model/motion_search_model.py``)
through the case files that ``tests/cases/generate.py`` writes. The
generator also computes each run's results with deliberately wrong
variants of the model (lambda leaking into pairs in flight, a rate write
reaching the previous pair, a wrapped rate index, a vector range off by
one, ties to the latest pair, and others) and stops if a run cannot tell
them apart.

The runs are listed below. Each runs in Verilator and in the simulator,
and on the synthesized and routed netlists from three random starts and
from all ones (sign-off's gate simulation, runs r07 and r09).

================  ==================================================================
Run               What it checks
================  ==================================================================
``workload``      back-to-back 16-pair blocks, pair interval 64, largest latency
                  162, a lambda change between blocks with pairs in flight (DR-6)
``blocks``        1-pair and 16-pair blocks mixed, discarded headers and pairs
``ranges``        components at the range limits and beyond (DR-8), rate
                  differences (3, -5) and (-64, 0) each followed by a rate write
                  (DR-5), a refined value clipped at 1023
``backpressure``  random gaps on every port, ``res_ready`` low for about 3,000
                  cycles (DR-7), 257 status requests on a stalled port
``reset``         reset in mid-traffic and in mid-test, a transfer offered on every
                  port in the first cycle after reset
``bist``          March C- over all 16 macros, flags and 2,564 cycles read back by
                  packet, then a reload and a checked block (DR-4)
``bist_fault``    a stuck bit in one macro model, whose flag alone fails
``bist_race``     a start at tile word 300, and a start, tile word 0 and source beat
                  0 offered on one edge (DR-4, DR-14)
================  ==================================================================

Only the winning pair of each block is visible at the ports, so a wrong
cost of a losing pair goes unseen unless it beats the winner. About 30
winning pairs are checked, and their horizontal vectors step through all
24 alignments to the window words. The rules inside the block (offsets
valid when pass 2 uses them, no gap in a lane stream, no macro access in
the two cycles after ``bist_active`` changes) are RTL assertions, which the
testbench runs trigger.

2. Coverage and mutants
=======================

The runs reach 99.3% of the RTL's lines and 99.4% of its branches. The two
branches not reached fill the second entry of the fetch queue in
``pass_sequencer``, which pairs started 64 cycles apart never fill.

Of the 30 mutants drawn over all modules 28 are caught, and of the 20 in
control logic 19. The survivors are listed below.

=========================================  ===================================================
Survivor                                   Reason
=========================================  ===================================================
``sram_collar`` fold bit stuck at 1        the fold acts only in test mode, which the
                                           testbench does not run; ``make scan-collar`` and
                                           ``make scan-shift`` exercise it
``tile_fetch`` fold bit inverted at the    the same
capture
``bist_controller`` ``marching`` stuck at  the extra accesses fall where the collars ignore
1 under reset                              them or nothing is checked, so nothing changes at
                                           the ports
=========================================  ===================================================

3. Project checks
=================

The checks below are the project's own, for what the sign-off command does
not measure. Each was seen to fail on the bad input named.

========================  ==========================================  ==============================================
Check                     What passes                                 Bad input that failed
========================  ==========================================  ==============================================
``make scan-shift``       shift through all 16 chains and one         one chain cut, two chains swapped
                          capture, no wrong or unknown bit
``make reset-x``          readies, ``res_valid`` and ``scan_out``     ``res_valid`` without its reset
                          known after reset, four states
``make scan-collar``      every collar's fail flag known and right    comparator on the raw macro data (DR-13)
                          in test mode with the macro returning X
``make lanes``            interval 128 at two lanes, 64 at eight      a wrong beat count
                          (DR-12)
``make gatesim-bist``     flags read back by packet on a netlist      one open read-data bit
``make layout-check``     utilization, keep-outs, pin sides, macro    a moved and a turned macro, a pin off its edge
                          orientation, chains, routing layers
``make layout-targets``   insertion delay and skew over every sink,   the placed DEF (no tree), every RVT cell made
                          SLVT share, macro setup margins             SLVT, an older layout with 1.2 ps of margin
========================  ==========================================  ==============================================

The scan shift check found two faults that the other checks had passed. A
scan capture loaded unknowns into the tile fetch's capture registers,
because scan can set the macro select flops while the disabled macros
return X, and the four-state reset check found the scan outputs unknown in
functional mode, because the chains end on data registers without reset.
The macro select is now closed by ``test_mode``, and each scan output is
gated by ``scan_en``.
