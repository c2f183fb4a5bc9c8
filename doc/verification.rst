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
model's gradients, window sums, offset solve and refinement are those of
ITU-T H.266, Versatile Video Coding, clause 8.5.6.5, in the form that the
plan gives in section 2. The generator also computes each run's results
with deliberately wrong variants of the model (lambda leaking into pairs
in flight, a rate write reaching the previous pair, a wrapped rate index,
a vector range off by one, ties to the latest pair, and others) and stops
if a run cannot tell them apart. Besides the packets, the case files hold
the cost, distortion, rate and out-of-range flag of every pair as it
enters the argmin.

The testbench, the case generators, the power tables and the case files
of the three runs without pairs (``bist_fault``, ``fault_seen`` and
``status_timing``) are locked as of release 3.0's commit, d304cb6. The
other case files are not locked, because the locked generators write
them from the model. The stimulus follows the model too, not only the
expected values. The generator orders each block's pairs by the model's
costs, so that the cheapest pair sits at the block's chosen index, and it
searches with the model for the pair of ``ranges`` block ``3009`` whose
refined average passes 1023. Against release 3.0's cases, the order of
the candidate packets therefore differs in ``backpressure``, ``blocks``,
``ranges``, ``reset``, ``workload`` and the eight-lane ``blocks``, and
block ``3009`` of ``ranges`` has a tile, a source block and a pair of its
own.

The testbench has twelve runs, listed below, and it reads their case files
from ``tests/cases`` (the ``CASES_DIR`` define of ``design.json``). Each
runs in Verilator and in the simulator, and on the synthesized and routed
netlists from three random starts and from all ones (sign-off's gate
simulation). In the netlists ``test_mode`` is a port that the testbench
drives, since only inputs that the RTL lacks are held by the
configuration. Every run checks bit 57 of every status packet. ``make
gatesim-runs`` runs all twelve in the simulator on one netlist with the
kit's cell models. On release 2.2's routed netlist (run r36) all twelve
passed, in 54 s together, and on the same netlist with an open read-data
bit of ``u_grad0`` the ``workload`` run failed on an unknown result.

=================  ==================================================================
Run                What it checks
=================  ==================================================================
``workload``       back-to-back 16-pair blocks, pair interval and largest latency
                   measured, a lambda change between blocks with pairs in flight
                   (DR-6)
``blocks``         1-pair and 16-pair blocks mixed, discarded headers and pairs
``ranges``         components at the range limits and beyond (DR-8), rate
                   differences (3, -5) and (-64, 0) each followed by a rate write
                   (DR-5), a refined value clipped at 1023
``backpressure``   random gaps on every port, ``res_ready`` low for about 3,000
                   cycles (DR-7), 257 status requests on a stalled port
``reset``          reset in mid-traffic and in mid-test, a transfer offered on every
                   port in the first cycle after reset, a BIST start taken at the
                   edge of a one-cycle reset, then two one-pair blocks that read
                   word 0 of each rate table (section 2)
``bist``           March C- over all 16 macros, flags and test length read back by
                   packet, then a reload and a checked block (DR-4)
``bist_fault``     a stuck bit in one macro model, whose flag alone fails
``bist_race``      a start at tile word 300, and a start, tile word 0 and source beat
                   0 offered on one edge (DR-4, DR-14)
``test_mode``      eight single-pair blocks with ``test_mode`` high at the functional
                   clock, each alone in the unit, so every macro read returns the
                   fold of the plan's section 5.3 (DR-13)
``range_flag``     16 pairs all out of range (pair 0, cost ``28'hFFFFFFF``, flag 1),
                   twice in a row, only pair 15 in range, only pair 0 in range,
                   one-pair blocks in and out of range, and a mixed block
``fault_seen``     status 0 after reset, a failing test then a passing one with reads
                   between and after (flags ``fdff`` then ``ffff``, fault seen 1 in
                   both), a reset 1,000 cycles into a failing test (all 0, also
                   after the test would have ended), then a passing test with fault
                   seen 0
``status_timing``  status requests taken at E - 2, E - 1, E and E + 1 around the edge
                   E that ends a test, each loaded at its edge + 2, with the flags of
                   the interface description, and every test 2,564 cycles long
=================  ==================================================================

At the 0.909 ns clock the runs give the figures below, all in cycles,
in the function checks on commit b69e972 (sign-off's ``lock``,
``design``, ``bench``, ``coverage`` and ``mutants`` checks).

===============================  ========  ===============
Figure                           Value     Limit
===============================  ========  ===============
pair interval, ``workload``      64        64
largest latency, ``workload``    162       168
BIST length, ``bist``            2,564     40,000
===============================  ========  ===============

``make lanes`` on commit 09a161f ran the workload at two lanes with 128
cycles a pair, as specified, and a largest latency of 290 cycles, which
has no limit at that lane count. On the derivative it gave 32 and 90
cycles.

In ``test_mode`` the model replaces every macro read by the fold of the
inputs in the capture cycle. Pass 2 then reads the same gradient word in
every beat, so the window reaches the cost through the four pixels of the
last pass-1 word and through the 16 flow offsets. The horizontal
components are chosen so that those pixels take samples from each bank of
each reference and tile buffer, as low and as high word. Window samples
that feed only the offsets are seen far less surely.

Only the winning pair of each block is visible at the ports, and 43
winning pairs are checked there. Their horizontal vectors step through all
24 alignments to the window words. A monitor (``tb/cost_monitor.sv``) is
bound into ``cost_select`` and compares the cost, distortion, rate and
flags of every pair, losing pairs included, as the argmin takes them. The
distortion and rate of a pair out of range are not specified and are not
compared. Each run prints the number of pairs compared, and fails on a
difference, on an expected pair that never arrives, or on none compared
where pairs were expected. The pairs of the block that ``reset`` cuts short
are compared up to the reset and dropped after it.

The bind reaches inside the design, which sign-off's design check refuses
in the bench of ``design.json``. That bench therefore stays portable and
prints that it has no monitor, and a copy of it with the monitor is the
extra bench of the sign-off configuration. Sign-off's coverage check runs
that copy on the RTL and fails on any of its runs failing, and ``make
bench`` runs it in both simulators with ``BENCH_FILES`` set to its files.
In the flat netlists of the mutant and gate runs ``cost_select`` does not exist, so the
bind drops out without an error. The monitor failed as expected on a cost
one too high for pair 3 of every block, which never wins, on an expected
distortion one off and on an expected pair that never came. The pairs
compared in each run of the function checks on commit b69e972 are listed
below.

=================  ===========================  =================================================
Run                Pairs compared               Note
=================  ===========================  =================================================
``workload``       96
``blocks``         43                           3 pairs out of range, by cost and flag only
``ranges``         79                           28 pairs out of range
``backpressure``   38
``reset``          28                           3 of the 16 pairs of the block cut short
``bist``           7
``bist_fault``     0                            no pairs
``bist_race``      5
``test_mode``      8
``range_flag``     72
``fault_seen``     0                            no pairs
``status_timing``  0                            no pairs
=================  ===========================  =================================================

Every macro's clock is gated on its chip enable (plan, section 11.2),
which no port shows. A second monitor of the same copy of the
testbench (``tests/macro_clock_monitor.sv``) is bound into the four macro
models, which stay whole in the flat netlists too. In every cycle after
reset it checks that each macro's clock pin rises once when the macro is
accessed, or ``scan_en`` is high, and not at all otherwise, that the pin is
low in the low phase of ``clk``, and that the chip enable is known. At the
end of a run it fails if a probe is missing or doubled, if ``clk`` never
rose or if no cycle was checked, and it prints each macro's share of
cycles with an access. The ``workload`` run of the function checks on
commit b69e972 gives the duties below over 7,327 cycles from reset.

=========================  ==========  ======
Macros                     Accesses    Duty
=========================  ==========  ======
each reference bank (8)    2,322       0.317
``u_grad0``, ``u_grad1``   6,144       0.839
``u_source0``, ``1``       2,176       0.297
``u_source2``, ``3``       1,088       0.148
``u_rate0``, ``u_rate1``   256         0.035
=========================  ==========  ======

On release 2.0's RTL, whose macro clocks run in every cycle, the monitor
failed at the first edge after reset (``u_grad0 at cycle 11: clock pin
rose with chip enable 0 and scan_en 0``). Its checks of two rises in one
cycle and of an unknown chip enable have not been seen to fail, since no
input made either happen.

The same copy runs ``bist`` and ``backpressure`` a second time with the
cases of ``tests/cases/status_queue`` (written by ``status_queue.py``
there, with the case generator). Both hold a block result on the stalled
result port while status requests are offered: ``bist`` stalls the port
through its first section, so 255 requests must be taken and the 256th
must wait, or the run hangs into its watchdog, and ``backpressure`` takes
its pair inside the stall, so the 256th request waits until the stall
ends (DR-29). Whether the port refuses exactly the 256th request was seen
in a probe run by hand, not checked by the testbench, and the margin of
the ``backpressure`` case rests on its random stall start (about 500
cycles in both simulators).

The rules inside the block (offsets valid when pass 2 uses them, no gap in
a lane stream, no macro access in the two cycles after ``bist_active``
changes) are RTL assertions, which the testbench runs trigger.

The locked testbench counts no transfer while ``rst_n`` is low and holds
every ready and ``res_valid`` low after the edge that samples it, so it
does not see the edges of the registered reset. A testbench of
the project's own (``tests/reset_edges_tb.sv``, ``make reset-edges``)
checks them against the interface description, section 3, in both
simulators. It drives the ports at the falling edge, samples them a
quarter period before the rising edge, and keeps a log of every edge, so
each check names its edge counted from R or E. The readies at R - 1 and R
are compared with the same stimulus run without the reset. The rate
tables, tile buffer 0 and ``u_source0`` are read from the macro models.
Its runs are listed below. The sign-off configuration lists it as a
further bench, so it counts for coverage and mutants.

==============  ==================================================================
Run             Cases
==============  ==================================================================
``ports``       each input port, valid first offered at R - 4 to R, resets of one
                to three cycles, every edge from R - 1 to E + 3 (60 resets)
``res``         a packet on ``res_`` at R with ``res_ready`` high and low, status
                requests at R - 3 to R, a request at E + 3 and its packet after
                E + 5
``rate``        RATE packets at R (not written) and at R - 1 to R - 3 (written),
                both tables compared whole after each reset
``bist``        a start at R (no macro written, status 0) and at R - 1 (stopped,
                status 0), then a whole test of 2,564 cycles
``pulse``       one-cycle resets on every port, and resets with one, two and three
                high edges between
``first``       a tile word, a source beat, a RATE packet and a status request
                each taken exactly at E + 3 and handled normally
``traffic``     three resets in mid-traffic on every port with a block in the
                passes
``restart``     the end of a test whose start is taken at S: a second start first
                offered at S + 2,566 (taken at S + 2,568, running 40 cycles later,
                done and not running in a request taken 2,563 cycles after it),
                one first offered at S + 2,565 (taken at S + 2,566 and
                discarded), a tile word, source beat and RATE packet held across
                the end (readies low until all three are taken at S + 2,567),
                and a start at S + 2,566 ahead of a waiting word and beat (the
                start taken at S + 2,568, the word and beat 2,567 edges after it)
==============  ==================================================================

The ``restart`` run checks the interface description, section 4.3, rather
than section 3. All eight runs passed at both levels in both simulators
on commit 09a161f (``make reset-edges``), each in under 0.1 s in
Verilator.

On release 2.1's RTL (commit c2f6433) every run up to ``traffic`` failed
in both simulators. The readies were low at R, high at E + 1 and E + 2,
the ports accepted before E + 3, and a RATE packet or BIST start offered
at R was taken after the reset. A planted fault that keeps ``cand_ready``
open one edge late (``tests/faults/reset_port_late.patch``) failed
``ports`` and ``pulse`` (``reset edges: cand_ready high at R+1``). With
the packet decoder of commit 58cdbd8, which holds the test lock one edge
longer, ``restart`` fails at both levels in both simulators (``reset
edges: status 9800ffff00000a04 40 cycles after the second start, expected
9c00ffff00000a04``, and ``983fffff00000a04`` against ``9c3fffff00000a04``
at eight lanes). The second start is then taken at S + 2,567 and
discarded, and the held ports are taken at S + 2,568.

1.1 Check blocks of the flow solve
----------------------------------

Two one-pair blocks at lambda 0 hold the arithmetic of ITU-T H.266,
clause 8.5.6.5, to values worked out from the clause itself. At lambda 0
a one-pair block's cost is its weighted SAD. Row and column count within
the reference window, and x and y within the block. The blocks and their
costs are listed below.

=====  =================================================  ==================================
Block  Windows, vectors and source                        Expected
=====  =================================================  ==================================
A      ``W0 = 8 * column``, ``W1 = 4 * column``, vectors  cost 54,272 (``28'h000D400``),
       and predictors 0, every source sample 0 at         vx = -15 in subblock (0, 0),
       weight 1                                           R = 167 at pixel (0, 0)
B      ``W0 = (37 row^2 + 11 column^2 + 5 row column)     cost 1,036,920 (``28'h00FD278``)
       mod 1024``, ``W1 = (13 row^2 + 29 column^2 + 3
       row column + 100) mod 1024``, vectors (3, -2, -5,
       4), predictors 0, source sample ``(3 (16 y + x))
       mod 1024`` at weight ``(x + y) mod 64``
=====  =================================================  ==================================

``tests/test_model.py`` checks the model against both blocks at two, four
and eight lanes, against hand cases of the solve and the refinement, and
against a scalar restatement of the arithmetic. It also checks the
test-mode segments of 11 samples, the 9-bit reads of the gradient fields
and the test-mode sums of each strip. All 22 checks passed on commit
09a161f. The block checks failed on a copy of the model whose solve
shifts sGxdI by three (block B 1,054,387) and on one that takes diff as
P1 - P0 (block A 54,784). The strip checks failed on the segment start
27 + x + 8 * strip, on an 11-bit gradient read and on sums formed from
the fields of both strips.

``tests/cases/flow_clause/flow_clause.py`` packs the two windows into tile
words with the model's word layout, for four lanes and for the 256-bit
words of eight lanes (``x8``), and stops unless the model gives both
costs. The design's testbench builds every tile from a texture
descriptor, which cannot give these windows, so a testbench of the
project's own (``tests/flow_clause_tb.sv``) sends the case file's words,
beats and packets and compares each result packet. ``make flow-clause``
runs it in both simulators, at both levels in ``make checks`` and in CI.
Both sign-off configurations list it as a further bench, so it counts for
coverage and mutants.

Both blocks gave their costs at both levels in the function checks on
commit b69e972, and in both simulators with ``make flow-clause`` on
commit 09a161f. On the RTL of release 3.0 (commit d304cb6), whose
arithmetic is not the clause's, the bench fails at both levels in both
simulators (``block 000a: cost 0x000d100, expected 0x000d400`` and
``block 000b: cost 0x011e774, expected 0x00fd278``). There it passes
against the results of release 3.0's model (53,504 and 1,173,364), which
shows that the words and beats reach the unit as the model takes them.

2. Coverage and mutants
=======================

The function checks on commit b69e972 (``signoff run`` with ``--only
lock,design,bench,coverage,mutants`` on ``signoff/motion_search_1g1.toml``
and ``signoff/motion_search_x8.toml``) ran the design's testbench, the copy
with the pair and macro clock monitors, the reset-edge testbench and the
check blocks' testbench on the RTL. Their reset-edge testbench was release
3.0's, which has no ``restart`` run, so that run counts in neither figure.
The figures are listed below.

==================================  ==================  ==================
Figure                              Four lanes          Eight lanes
==================================  ==================  ==================
lines                               918 of 924, 99.4%   893 of 893, 100%
branches                            341 of 343, 99.4%   342 of 342, 100%
points excluded                     none                4 (section 5.4)
mutants caught, all modules         30 of 30            30 of 30
mutants caught, control logic       20 of 20            20 of 20
proved equivalent, all modules      1                   0
proved equivalent, control logic    1                   1
time, coverage check                94 s                172 s
time, mutant check                  198 s               233 s
==================================  ==================  ==================

The design's own testbench alone reaches the same coverage and catches
every mutant at both levels, which is what a release counts. The two
branches not reached at four lanes fill and pop the second entry of the
fetch queue in ``pass_sequencer`` (lines 143 and 151, with the four lines
under them), which pairs started 64 cycles apart never fill. The
four-lane configuration has no exclusion. The control mutant proved
equivalent at both levels loads the fetch's ``read_buffer`` in every
cycle. The other, at four lanes, holds bit 2 of a partial sum of the
tile fetch's word index (``word_of``) at 1.

Further draws (``--seed 2`` and ``3``) were last run on the RTL and
testbenches of commit 518d43f, with release 2.2's arithmetic. They gave 26
and 28 of 30 and 19 and 16 of 20, and passed the bars. One survivor of
both draws touches the reset, the BIST controller's sequence gate enable
``launch | active | ~rst_n`` with ``~rst_n`` inverted. The gate then
opens outside a reset instead of during it, so the sequence registers keep
their values through a reset, but every one of them is loaded at the next
launch before a collar uses it, so no output changes.

The ``marching`` mutant loads the chip enable register of the test
(``step_ce`` in ``bist_controller``) with 1 in place of ``marching``
outside a reset. A BIST start taken at edge R reaches the controller at
R + 1, one edge before the logic's reset at R + 2, so the test is active
for one cycle. With the mutant the chip enable is high in that cycle, with
the write of element 0 at word 0, and every macro writes zero to word 0
at R + 2. The rate tables keep their contents through a reset, so a later
pair that reads word 0 of either table gets a lower rate. The interface
description, section 3, says that such a start writes no macro. The
``reset`` run ends with the case below, at both lane counts.

=====================  ==============================================================
Step                   Check
=====================  ==============================================================
RATE packets           word 0 of table 0 and of table 1 written with known entries
BIST start at R        offered on ``cand_``, with ``rst_n`` low for exactly the edge
                       that takes it (a one-cycle reset)
status request         the status packet after the reset is 0, no test done or running
block ``5005``         lambda 2,900, one pair that reads word 0 of rate table 0 alone
block ``5006``         one pair that reads word 0 of rate table 1 alone
=====================  ==============================================================

The case generator stops unless the two results differ from those of a
model whose start at R clears word 0 of both tables. On a copy of the RTL
with the mutant and with release 3.0's cases, ``reset`` failed in both
simulators at four lanes on block ``5005`` (``result 3 is
850050000000730e, expected 850050000000eef5``), and the simulator, which
goes on after an error, on block ``5006`` as well. At eight lanes the
macro access check failed first, at word 0 of every macro
(``u_ref0_tile0_even written at 0 with no word waiting``), and then both
results. The other eleven runs passed with the mutant. The reset-edge
testbench's ``bist`` run catches the mutant as well.

3. Project checks
=================

The checks below are the project's own, for what the sign-off command does
not measure. Each was seen to fail on the bad input named.

========================  ==========================================  ==============================================
Check                     What passes                                 Bad input that failed
========================  ==========================================  ==============================================
``make scan-shift``       shift through all 16 chains of the STIL     one chain cut, two chains swapped; in the
                          description, every cell in its described    description two cells of chain 3 swapped, one
                          place, one capture, no wrong or unknown     inversion mark of chain 9 dropped with its
                          bit                                         ``ScanInversion``
``make reset-x``          readies, ``res_valid`` and ``scan_out``     ``res_valid`` without its reset
                          known after reset, four states, through
                          the two reset stages
``make reset-edges``      port edges around a reset and at the end    ``cand_ready`` open one edge late; release 2.1's
                          of a test (section 1)                       RTL; the packet decoder of commit 58cdbd8
``make flow-clause``      the check blocks of the flow solve          release 3.0's RTL
                          (section 1.1)
``make port-paths``       no path from an input port to an output     release 2.1's layout and views (run r33); a
                          port in the routed block's timing in any    combinational ``res_ready`` to ``res_valid`` arc
                          mode, and no such arc in any hand-off       added to the slow model; an empty SPEF, a
                          timing model                                missing view, a view with an unparsed line
``make scan-collar``      every collar's fail flag known and right    comparator on the raw macro data (DR-13)
                          in test mode with the macro returning X
``make lanes``            interval 256/LANES: 128 at two lanes, and   a beat count fixed at 64; the four-lane top at
                          32 at eight lanes, which only the           eight lanes (64 cycles)
                          derivative meets (section 5)
``make gatesim-bist``     flags read back by packet on a netlist      one open read-data bit
``make gatesim-runs``     the twelve testbench runs on a netlist in   one open read-data bit
                          the simulator
``make layout-check``     utilization, keep-outs, pin sides, macro    a moved and a turned macro, a pin off its edge,
                          orientation, chains, routing layers, spare  a spare cluster moved 60 um east
                          clusters complete at their places and
                          within 30 um of every register
``make layout-targets``   insertion delay and skew over every sink,   the placed DEF (no tree), every RVT cell made
                          SLVT share, macro setup margins with the    SLVT, an older layout with 1.2 ps of margin
                          macro gates' enables
``make power-groups``     the logic's power on the sign-off run's     a table of 20 mW of logic, in place of the
                          workload at most 17.32 mW, 10% under        small case table that ``make power-limit``
                          release 2.0's                               reads with the same limit
``make views-check``      abstract, pins, GDS labels, flat timing of  a pin moved 5 um off the east edge, a setup arc
                          the views, arcs and port budgets of every   removed, a clock-to-output 400 ps late, a
                          timing model, every port's slack in each    missing SPEF, the functional model in place of
                          model within 1 ps above its flat slack      the shift model, the release 1.0 models, the
                                                                      clock to ``ref_ready`` arc of the slow model cut
                                                                      by a sixth (the ``rst_n`` arc up to 2.1)
========================  ==========================================  ==============================================

``make release-equiv`` proves the four-lane RTL equal to release 2.2's in
both directions. It holds up to commit 58cdbd8 and is not part of ``make
checks``, because the end of the test lock and the flow arithmetic change
the four-lane logic after that commit. It has no planted fault.

The scan shift check found two faults that the other checks had passed. A
scan capture loaded unknowns into the tile fetch's capture registers,
because scan can set the macro select flops while the disabled macros
return X, and the four-state reset check found the scan outputs unknown in
functional mode, because the chains end on data registers without reset.
The macro select is now closed by ``test_mode``, and each scan output is
gated, by ``scan_en`` up to release 2.1 and by ``test_mode`` from release
2.2, since ``shift`` leaves ``scan_en`` free and the gate then made a
path from an input to an output (DR-49).

The views check found that the views of run r09 held one timing model per
corner, written from the ``func`` constraints. Those hold ``scan_en`` at 0,
so the model had no arc on ``scan_en`` or on the 16 scan outputs, which the
``shift`` mode times. The views now include a shift model per corner,
written from the ``shift`` constraints.

The check was run on the views of r09 and on views written again from the
r09 database with the shift models and the scan description. The first
failed on the missing shift models alone, the second passed. In the
sign-off run r11 it passed on the views of the 2:1 layout. On the views of
release 2.1 at 0.909 ns (run r29) it gave the worst port slacks of the
models against the budgets listed below. Release 2.0's SS functional model
read 22.1 ps on ``ref_ready`` (run r24).

======================  =====  ==============================  ==============================
Model                   Mode   Worst setup slack (ps)          Worst hold slack (ps)
======================  =====  ==============================  ==============================
SS, functional          func   32.0 (``res_data[43]``)         50.1 (``ref_word[3]``)
FF, functional          func   105.9 (``ref_ready``)           16.6 (``scan_in[5]``)
SS, shift               shift  600.4 (``scan_en``)             50.1 (``ref_word[3]``)
FF, shift               shift  770.8 (``scan_en``)             16.8 (``ref_word[0]``)
======================  =====  ==============================  ==============================

The ``bist`` mode gives the figures of ``func``. On the r09 views, flat
timing gave 35.5 ps on ``rst_n`` to ``ref_ready`` at SS where the model
gave 42.7 ps. The model-against-flat step was added for that. It times
every port's setup and hold slack once with the model and once with the
netlist and SPEF in the same host, at SS and at FF, and fails on a port
whose model slack is more than 1 ps above the flat slack. On the release
1.0 models it failed on 69 ports in setup and up to 98 in hold, by up to
28.5 ps, because the model writer applies the constraints' OCV derates
to the setup and hold arcs but writes the delay arcs nominal. The views now
carry the derates in those arcs, and each data input has, for early
timing, the capacitance at which the specified driver is as fast as on
the extracted wire (a lumped pin capacitance made the long ``scan_in``
and ``ref_word`` wires 3 ps slow for hold).

No arc is checked on ``test_mode``, which every mode holds, or on ``cand_data`` bits 28 to 31, 38 and 39,
which nothing reads. The description's syntax was also read by an
independent STIL parser, which does not check the widths of ``#`` data
against the signal groups.

3.1 Planted faults
------------------

Each check above, and the per-pair cost monitor of section 1, has a
planted fault in the sign-off configuration (``[[fault]]``, with
``release = true``), so that every release run shows each check failing
on it: a turned reference bank and a moved spare cluster (layout check),
every RVT cell made SLVT (layout targets), a dropped inversion mark in
the hand-off STIL (scan shift), ``res_valid``'s register fed from its own
output (reset check), the collar comparing the raw macro data (scan
collar), a beat count fixed at 64 (lane counts, at two lanes), an open
read-data bit of ``u_grad0`` (gate-level BIST), one pair's expected cost
raised by one (pair monitor), the gate of every reference bank held open
and the gate of every source buffer held shut (macro clock monitor), an
instance table with 20 mW of logic (power groups), the clock to
``ref_ready`` arc of the slow model cut by a sixth (views check), a
combinational ``res_ready`` to ``res_valid`` arc in the slow model (port
paths), and ``cand_ready`` open one edge late after the reset (reset
edges). The faults edit built files or sources in the
command's copy of the project and start no layout stage.

In the release run r16 each of the ten faults failed its check with the
text that its entry names. In the release run before it (r15) the fault
in the STIL description could not be planted, because the command plants
its faults before ``make signoff`` writes the views. That fault now writes
the views first. The sign-off configuration of the 1.1 GHz grade carries
the same ten faults and, from release 2.1, the two of the macro clock
monitor, which fail ``make bench-pairs`` with ``clock pin rose with chip
enable 0 and scan_en 0`` and ``clock pin did not rise with chip enable 1
and scan_en 0``, and the one of the logic's power. The sign-off command does not copy its
own run's instance table into a fault's copy, so that fault raises the
small table of ``tests/cases/power`` over the limit and fails ``make
power-limit``, which applies the limit of ``make power-groups`` to that
table, with ``MISS logic_power_mw``. Held open, a gate changes nothing that the design's own
testbench sees. Release 2.2 adds the faults of the port paths and reset
edges checks, which fail with ``res_ready -> res_valid, combinational``
and ``reset edges: cand_ready high at R+1``, and moves the views check's
fault to the clock arc of ``ref_ready``, since the ``rst_n`` arc is gone.
The release run r37 refused the reset-edge fault, whose patch did not
open with a line naming it a deliberate test bug, and the release run
r38 planted all 15.

The derivative's configuration plants one fault for each own check that
``make DESIGN=motion_search_x8 signoff`` runs and for each monitor of its
pair bench, 16 in all. The fault scripts take the level from ``DESIGN``
and default to the four-lane product, and a fault whose RTL differs at
eight lanes has a patch of its own. The derivative's power groups hold no logic
limit, so the four-lane fault of ``make power-limit`` has no counterpart.
The groups still fail on a macro that the limits give no power figure,
and the small table of ``tests/cases/power_x8`` stands in for the sign-off
run's instance table, which the command does not copy. The faults are
listed below.

=========================  ========================  ================================  =======================================
Fault                      Check                     Planted                           Printed
=========================  ========================  ================================  =======================================
``turned_macro``           ``make layout-check``     ``u_ref0_tile0_even`` turned in   ``ref0.0.even pins face west, not
                                                     the final DEF                     east``
``moved_spare_cluster``    ``make layout-check``     the first spare cluster moved     ``from its cluster's place``
                                                     60 um east
``slvt_everywhere``        ``make layout-targets``   every RVT cell of the final DEF   ``MISS slvt_share_pct``
                                                     made SLVT
``dropped_inversion``      ``make scan-shift``       one inversion mark of chain 9     ``cells FAIL``
                                                     dropped in the hand-off STIL
``res_valid_unreset``      ``make reset-x``          ``res_valid``'s register fed      ``res_valid x``
                                                     from its own output
``collar_raw_compare``     ``make scan-collar``      the collar comparing the raw      ``comparator unknown``
                                                     macro data
``lanes_interval``         ``make lanes``            pairs started 33 cycles apart     ``lanes 8: FAIL, interval 33 against
                                                                                       the specified 32``
``open_read_bit``          ``make gatesim-bist``     read-data bit 0 of                ``BIST pass flags 3ffXff``
                                                     ``u_grad0_low`` left open
``pair_cost_off``          pair monitor              the expected cost of pair 3       ``pair cost: tag 1000 pair 3 of 16``
                                                     raised by one
``macro_gate_always_on``   macro clock monitor       the gate of every 256x256 bank    ``clock pin rose with chip enable 0
                                                     held open                         and scan_en 0``
``macro_gate_never_on``    macro clock monitor       the gate of every source macro    ``clock pin did not rise with chip
                                                     held shut                         enable 1 and scan_en 0``
``views_short_arc``        ``make views-check``      the clock to ``ref_ready`` arc    ``optimistic against the flat
                                                     of the slow model cut by a sixth  netlist``
``views_port_arc``         ``make port-paths``       a combinational ``res_ready`` to  ``res_ready -> res_valid,
                                                     ``res_valid`` arc in the slow     combinational``
                                                     model
``reset_port_late``        ``make reset-edges``      ``cand_ready`` open one edge      ``reset edges: cand_ready high at
                                                     late after the reset              R+1``
``pairs_taken_early``      ``make                    pairs taken 24 cycles apart       ``failed assertion
                           fetch-queue-proof``                                         fetch_queue_check``
``unlisted_macro``         power groups              the table's reference bank made   ``no figure in
                                                     the four-lane 256x128 macro       signoff/motion_search_x8.limits.toml
                                                                                       for the macros fakeram_256x128``
=========================  ========================  ================================  =======================================

The monitors run in ``make DESIGN=motion_search_x8 bench-pairs``, and the
power groups' fault runs ``runs/power_groups.py`` on that table with the
derivative's limits and no logic limit, as ``make power-groups`` does at
this level. With the configuration of commit f1af8b8, each fault was
planted by hand in a scratch copy of the project and of the routed layout
of run r42, with its views written again, and each command exited with 2
(1 for the power groups) and printed the text listed, while every command
passed on the copy without a fault. The sign-off command then planted the
16 faults itself from the build folder, in 7 minutes 16 s at four
threads, and all 16 failed their checks with the listed text. A release
run takes no ``--only``, so that run used a copy of the configuration
without ``release = true``. No release run of the derivative was made.

The four-lane faults whose scripts now take the level were run with
``DESIGN`` unset on inputs made from the derivative's final DEF, netlist,
STIL and slow model with the four-lane names, and wrote byte for byte
what the scripts of commit 5fe2a48 wrote. The pair cost fault failed the
four-lane ``make bench-pairs`` with its text. The four-lane faults that
read the four-lane layout were not planted again, because that layout
was not built.

4. Out-of-range and fault-seen flags
====================================

The out-of-range flag and the fault-seen flag in bit 57 have the form of
release 1.2 (commit 032d93a). The runs ``range_flag``, ``fault_seen`` and
``status_timing`` and the check of bit 57 in every run hold them.
Release 1.1's RTL, whose flags differ, is their bad input. The testbench
and model of release 1.2 were run on it. There, ``workload``, ``backpressure``, ``reset``, ``bist``,
``bist_race`` and ``test_mode`` passed, and the other six failed at the
changed checks only, as listed below.

=================  ================================================================
Run                Checks that fail on release 1.1's RTL
=================  ================================================================
``blocks``         results 2 and 3 (blocks ``2003`` and ``2004``), flag bit only
``ranges``         results 0 and 1 (blocks ``3001`` and ``3002``), flag bit only
``range_flag``     blocks with only pair 15 in range, only pair 0 in range, and the
                   mixed block (the all-out and one-pair blocks pass, as they must)
``bist_fault``     a status with a failed macro and no fault seen, fault seen 0 after
                   a test with flags ``ffdf`` and ``efff``, fault seen 0 during the
                   next test
``fault_seen``     the same, between and after the failing and the passing test
                   (the reset checks pass, as they must)
``status_timing``  fault seen 0 in the requests at E - 1, E and E + 1 (the request
                   at E - 2 passes, as it must)
=================  ================================================================

Sign-off's mutant draws did not fall on the flags' lines, so eight
mutants of them were run by hand in Verilator against release 1.2's
testbench. Each was caught by the runs listed below.

======================================================  ====================================
Mutant                                                  Runs that fail
======================================================  ====================================
``outside`` back to the OR of release 1.1               ``blocks``, ``ranges``, ``range_flag``
``first_q`` dropped from ``outside``                    ``ranges``, ``range_flag``
``first_q | outside_q`` made an AND                     ``ranges``, ``range_flag``
``fault_flag`` not sticky (the last test only)          ``fault_seen``
``fault_flag`` never set                                ``bist_fault``, ``fault_seen``,
                                                        ``status_timing``
``fault_flag`` not cleared by reset                     ``fault_seen``, ``status_timing``
``fault_flag`` set only when every macro fails          ``bist_fault``, ``fault_seen``,
                                                        ``status_timing``
bit 57 taken from ``done``                              ``bist``, ``reset``, ``fault_seen``,
                                                        ``status_timing``
======================================================  ====================================

5. Eight-lane derivative
========================

5.1 Testbench
-------------

``motion_search_x8`` is verified by the same testbench file as the
four-lane unit. The define ``EIGHT_LANES``, set in the bench entry of
``designs/motion_search_x8.json``, makes the derivative the device under
test and selects its port widths, memory map and pass flags. Without the
define the testbench is release 2.2's with the case that ends ``reset``
(section 2), and its twelve runs pass on ``motion_search``. The changes
against release 2.2's testbench are listed below with their reasons.
Each adds checks and none removes one. The lock of section 1 holds
them, so that later speed, power or area work cannot change what they
check.

=====================================  ======================================================  ==============================================
Item                                   Change                                                  Reason
=====================================  ======================================================  ==============================================
device under test                      ``motion_search_x8`` under ``EIGHT_LANES``, with        the derivative's ports (interface description,
                                       ``ref_data`` of 256 bits and ``ref_word`` of 8 bits     section 8.1)
tile words                             24 samples a word, word ``row * 3 + n``, 198 words a    interface description, section 8.2
                                       reference and 396 a tile pair, a tag in bits 255:240,
                                       and discarded words at indices 198 to 255
case folder                            ``CASES_DIR`` defaults to ``tests/cases`` under the     one define in the design description, since
                                       define, and a run reads ``x8/NAME.hex`` first           the Makefile passes the defines as one word
pair interval                          256/LANES at two, four and eight lanes, 32 for the      requirement 1 and plan section 13.1, where the
                                       derivative, and the eight-lane build refuses another    four-lane top was held to 64 at eight lanes
                                       ``+lanes``                                              (DR-12)
latency cap                            168 cycles at four and eight lanes, reported only at    plan section 13.5
                                       two
status packet                          22 pass flags in bits 53:32, bits 56:54 zero, fault     interface description, section 8.4 (X-4)
                                       seen against all 22 flags, flags named by the table
``bist_fault``                         four tests, one stuck bit in each macro type at its     X-4: one planted fault per macro type, each
                                       last word (``u_ref1_tile0_odd``, ``u_grad0_high``,      flag read back by packet
                                       ``u_source2_high``, ``u_rate1``)
``fault_seen``, ``status_timing``      stuck bits in ``u_grad1_high`` and ``u_source3_low``    the four-lane macros are split in two
macro accesses                         the macro models record every access, and the           X-1 and plan sections 13.2 to 13.4, seen at the
                                       testbench holds them to the memory map each cycle       macro pins since the bench may not reach
                                       (table below)                                           inside the design
``blocks``                             a further 16-pair block with 150 idle cycles before     design review R-1: pass 2 of a pair runs by its
                                       pair 5                                                  own pass 1 when no pair follows
``bist_race``                          a third part: a one-pair block with a BIST start right  R-1: the start waits for a pass 2 that no pair
                                       behind it, then its result and the status               follows
``test_mode``                          pairs chosen for the single strip, the fold of plan     plan section 13.12
                                       section 13.12 in the model
``reset``                              at both lane counts, a BIST start taken at the edge     interface description, section 3 (a start taken
                                       of a one-cycle reset, a status request, and two         at R writes no macro), and the ``marching``
                                       one-pair blocks that read word 0 of each rate table     mutant of section 2, which writes word 0
=====================================  ======================================================  ==============================================

The macro models (``tb/sram``, with the new model of the 256x256 macro)
record each access at their pins in ``sram_fault``. From the first tile
word, source beat or pair after reset, the testbench checks them each
cycle as listed below. A BIST start stops the checks, and the next
transfer starts them again, since the ports stay closed until two cycles
after the test. ``test_mode`` disables the macros and has no checks.

==============================  ================================================================
Macros                          Checked
==============================  ================================================================
reference banks, writes         every word taken with an index below 198 is written in order to
                                the bank of its parity at index / 2, a tile pair into one tile
                                buffer, the first after reset into buffer 0, then alternating
reference banks, reads          each in-range pair reads, per reference and in order, 18 rows
                                from row 24 + y, each as one even and one odd word of the row,
                                consecutive, holding the 18-sample segment, from the tile buffer
                                of its block, both banks in one cycle
source macros, writes           beat b to ``_low`` for an even quarter and ``_high`` for an odd
                                one, at 2 * (b / 4) + quarter / 2, one entry a block, entries in
                                turn, ``u_source0_low`` and ``_high`` first after reset
gradient macros                 ``_low`` and ``_high`` of a slot accessed together, pass 1
                                writing words 0 to 31 in consecutive cycles, and pass 2 reading
                                word k 32 + k cycles after its own pass 1 wrote word 0, whether
                                or not a pair follows. No word is written again before pass 2
                                has read it, and none is read before pass 1 wrote it
source macros, reads            each pass-2 gradient read comes with a read of both macros of one
                                entry at the same word, and no source read comes without one
end of a run                    every word, beat and row taken has reached its macro, and every
                                gradient word written has been read
==============================  ================================================================

The offsets that pass 2 uses are not visible at the pins, and the RTL
assertions that check them are not evaluated in Verilator. They are
checked through the costs. The workload's results differ from those of a
model whose pass 2 takes every offset as zero and from one whose pass 2
takes the offsets of the pair two before in the same slot, and the
generator stops if a run cannot tell them apart. The monitor copy of the
testbench compares every pair's distortion with the model's.

5.2 Reference model and cases
-----------------------------

The model (``model/motion_search_model.py``) takes the lane count. At
eight lanes it packs and unpacks the 256-bit words, gives each window word
its bank and address, each source beat and block pixel its macro and word,
the order of pass 1 and pass 2, the 22 pass flags, and the test-mode
distortion with the derivative's read cycles (0 to 9 and 11 to 25 in steps
of two), gradient words 31 and 32 beats a pair. Costs do not depend on the
lane count, which ``tests/test_model.py`` checks on windows loaded through
both word layouts and on the check blocks of section 1.1.

``tests/cases/generate.py --lanes 8`` writes the cases whose stimulus or
results differ at eight lanes (``blocks``, ``bist_race`` and
``test_mode``) to ``tests/cases/x8``. It builds the other nine runs through
the 256-bit word layout as well and stops unless they equal the four-lane
files, which the eight-lane testbench then reads. The cases of
``tests/cases/status_queue`` hold at both lane counts, and
``tests/cases/flow_clause/x8`` holds the check blocks in 256-bit words.

5.3 Results
-----------

The function checks on commit b69e972 ran the twelve runs of the
derivative on its RTL at 1.000 ns, and all passed. ``make
DESIGN=motion_search_x8 bench-pairs`` on commit 09a161f ran them and the
two of the status queue with the pair and macro clock monitors in
Verilator and in the simulator, and all passed. The figures of the
function checks are below, in cycles.

=====================================  ========  ===============
Figure                                 Value     Limit
=====================================  ========  ===============
pair interval, ``workload``            32        32
largest latency, ``workload``          90        168
BIST length over 22 macros, ``bist``   2,564     40,000
=====================================  ========  ===============

In the function checks the macro checks covered the accesses listed
below in each run.

=================  ==========  ===========  ============  ============
Run                Tile words  Fetch reads  Source beats  Pass-2 words
=================  ==========  ===========  ============  ============
``workload``       2,376       3,456        384           3,072
``blocks``         2,376       2,016        384           1,888
``ranges``         3,564       1,836        576           2,528
``backpressure``   3,168       1,368        512           1,216
``reset``          2,542       1,106        414           937
``bist``           1,188       252          192           224
``bist_race``      1,584       216          255           192
``range_flag``     2,772       216          448           2,304
=================  ==========  ===========  ============  ============

The other four runs have no macro checks (``test_mode``) or no pairs.
The copy with the monitors compared 399 pair costs at eight lanes, with
59 in ``blocks``, 6 in ``bist_race`` and 29 in ``reset`` and the other
runs as at four lanes. The sign-off command's bench check passed with 15
of 15 items in 89 s. The reset-edge testbench passed its eight runs in
both simulators on commit 09a161f, and ``make reset-x`` and ``make
scan-collar`` passed at this level on the same commit. The status monitor
of the gate-level BIST run also works at eight lanes with the define.

Each new check was seen to fail on a copy of the RTL with one planted
fault, listed below, and the interval check failed on the four-lane top at
``+lanes=8``.

=====================================  ==================================================================================
Planted fault                          First failure
=====================================  ==================================================================================
source write address, bit 0 inverted   ``macro access: source beat 0 written to u_source0_low at 1``
tile write address plus one            ``macro access: word 0 of reference 0 written to u_ref0_tile0_even at 1``
fetch read address, bit 0 inverted     ``macro access: reference 0 read words 104 and 107 for row 35, columns 30 to 47``
pass 2 one cycle late                  ``macro access: pass 2 did not begin in gradient slot 0 32 cycles after its
                                       pass 1`` (``workload`` and ``bist_race``)
flags 18 and 19 swapped                ``status_timing``: pass flags ``3bffff`` expected, flag 19 shown failing
flags 8 and 9 swapped                  ``bist_fault``: ``BIST pass flags 3ffeff, expected 3ffdff``
four-lane top, ``+lanes=8``            ``sustained pairs every 64 cycles, widest gap 64, against 32 at 8 lanes``
source write address, reset edges      ``reset edges: source beats from E+3 not at beats 0 and 1 of u_source0``
=====================================  ==================================================================================

On the derivative, ``make lanes`` runs its eight-lane case on the
derivative's own top, and ``make DESIGN=motion_search_x8 checks`` runs the
collar, four-state reset, scan shift, gate-level BIST, reset-edge,
check-block and lane checks and the fetch queue's property proof (``make
fetch-queue-proof``). Each of them failed once on a planted fault in a
scratch copy (the collar check on a 256x256 wrapper returning the raw
macro data, the reset check on a source loader register left out of the
reset, the scan shift on a dropped inversion mark and on a chain cut to
717 cells, the gate-level BIST on an open read bit of
``u_ref1_tile0_odd``, the reset edges on ``cand_ready`` opening an edge
late, the proof on an expected last read moved to 25 cycles), and the
check blocks failed on release 3.0's RTL (section 1.1). The planted
faults of the derivative's configuration are listed in section 3.1. On
the routed layout of run r42, of release 3.0, these checks except the
check blocks, the layout check and targets, the paths from inputs to outputs, the views check and
the power groups passed (run r43), and ``make gatesim-runs`` passed all
twelve runs on its routed netlist in the simulator.

5.4 Coverage and mutants
------------------------

The derivative's coverage and mutant figures are those of section 2. Its
configuration excludes the two branches that fill and pop the second
entry of the fetch queue in ``wide_pass_sequencer`` (lines 138 and 146,
with the four lines under them). The fetch issues a pair's last tile read
26 cycles after the sequencer takes the pair, and pairs are taken at least
32 cycles apart, so no input fills that entry. The property proof
``tb/formal/fetch_queue.sby`` of the sequencer and the fetch together,
with every input free after a reset, shows that no pair is taken while
another pair's reads are owed, that no pop comes with two pairs owed, and
that every last read comes 26 cycles after its take. ``make
fetch-queue-proof`` passed on commit b69e972 in 7 minutes 8 s, and it
fails a proof that runs past 20 minutes. The cover task of the same file
reaches a last read and two takes 32 cycles apart. The three properties
failed on a copy of the sequencer that takes pairs 26 cycles apart, and
the timing property failed on a copy of the fetch with a four-slot row
queue. Both branches are excluded in the sign-off configuration with this
reason. The exclusion takes the two arms of each branch, so the two else
arms, which were reached, drop out of the count as well.

6. Not run
==========

The present RTL was laid out and signed off at both levels in the
release runs r56 and r57 of commit 6a8276c, with the sign-off command's
gate-level runs, equivalence, coverage and mutants and every own check
(the scan shift and gate-level BIST checks, the layout check and targets,
the paths from inputs to outputs, the views check and the power groups
among them), and with every planted fault of section 3.1 caught. Both
configurations plant a further fault for the check blocks' testbench:
block A's expected cost raised by one, which ``make flow-clause`` fails
with ``block 000a: cost 0x000d400, expected 0x000d401``, and the scan
fault flips chain 9's ``ScanInversion`` either way, since chain 9 of the
new four-lane layout has even parity. ``make gatesim-runs`` passed all
twelve runs on the routed netlist of each level (r56's four-lane
netlist, and the derivative's of commit 6a1d594). The figures of this record that name runs r29 to r49
belong to the netlists and layouts of releases 2.1 to 3.0.

The coverage and mutant figures of the record runs r52 and r53 count
the ``restart`` run, which the sign-off configurations list in the
reset-edge testbench. Coverage and mutants of the
extra benches, the one with the pair and macro clock monitors, the
reset-edge testbench and the check blocks' testbench, are not counted at
a release, and the monitors drop out of the release's own bench. No run
checks the scan capture of the macro clock gates themselves (DR-42).

The figures of the views check's port slack table above rest on the
layout of release 2.1 and are those of the run r29. On release 2.2 (run
r36) the views check passed with the model at most 0.1 ps optimistic and
0.6 ps pessimistic against the flat netlist. ``make gatesim-runs`` is not
part of ``make signoff``. It was run on the four-lane routed netlist of
r36, and on the derivative's routed netlist of r46, where all twelve runs
passed with the case that ends ``reset`` (section 2) and release 3.0's
cases. Sign-off's gate simulation ran that case on the derivative's
synthesized and routed netlists in the record run r47 and the release run
r48, and on the four-lane product's in run r49, all of release 3.0.

The reset-edge testbench does not read the rate tables through a pair's
cost and does not check lambda after a reset. The RTL assertions on
offsets and gradient accesses are evaluated in the simulator only, not in
Verilator, and the testbenches check their effects at the pins and
through the costs.
