.. =====================================================================
.. plan.rst   Specification of the motion search unit
.. =====================================================================

========================================
Motion search unit: design specification
========================================

1. The design
=============

``motion_search`` is the compound motion search unit of an AV2-class encoder.
For each 16x16 block it scores up to 16 full-pel vector pairs, one vector into
each of two references, and returns the cheapest pair. The score of a pair is
a masked sum of absolute differences between the source and the two-sided
prediction, refined by optical flow, plus lambda times the rate of the vector
differences. The encoder SoC carries four copies, one per pipeline. Each copy
sustains one pair per 64 cycles at 1.1 GHz (a period of 0.909 ns), which is
16 pairs per block at 4K120 luma with about 10% to spare.

The block is flat on ASAP7, with one clock, 16 SRAM macros and about
39,000 placed cells (run r52). Memory BIST (March C-) and 16 scan chains
are part of it from the first netlist. Ports, packets and buffer rules are
in the interface description.

2. Data path arithmetic
=======================

All arithmetic is on integers. ``>>`` on a signed value is an arithmetic
shift (rounding toward minus infinity), ``Clip3(a, b, x)`` limits x to the
range a to b, ``Floor(Log2(x))`` is the position of the leading one of a
positive x, and ``Sign(x)`` is 1, 0 or -1 for a positive, zero or negative
x. The gradients, the sums, the solve and the refinement are those of the
bi-directional optical flow process of ITU-T H.266, Versatile Video Coding,
clause 8.5.6.5, applied to full-pel samples of 10 bits. The clause works on
prediction samples scaled by 16, with shift1 = 6, shift2 = 4 and shift3 = 1
at that depth, and the forms below give the same values on the samples
themselves. The reference model and the RTL agree with this section bit for
bit.

2.1 Predictions and gradients
-----------------------------

For a pair with vectors (x0, y0) and (x1, y1), the prediction of reference r
at pixel (x, y) of the block is the window sample

``Pr(x, y) = Wr[25 + yr + y][28 + xr + x]``

for x and y in -1 to 16 (an 18x18 footprint). For the 256 pixels with x and y
in 0 to 15, the gradients of each reference are

| ``gHr = (Pr(x + 1, y) >> 2) - (Pr(x - 1, y) >> 2)``
| ``gVr = (Pr(x, y + 1) >> 2) - (Pr(x, y - 1) >> 2)``

each 9 bits signed, from -255 to 255. The terms of the sums are

| ``tempH = (gH0 + gH1) >> 1``
| ``tempV = (gV0 + gV1) >> 1``
| ``diff = P0(x, y) - P1(x, y)``

where tempH and tempV lie in -255 to 255 (9 bits signed) and diff in -1023
to 1023 (11 bits signed). Note that diff is reference 0 less reference 1.

2.2 Correlation sums
--------------------

Subblock (i, j), with i and j from 0 to 3, covers the pixels x = 4i to
4i + 3 and y = 4j to 4j + 3. Its sums run over the 36 positions of a 6x6
window, x = 4i - 1 to 4i + 4 and y = 4j - 1 to 4j + 4, in which a
coordinate of -1 is replaced by 0 and one of 16 by 15. At the edge of the
block the edge row or column therefore counts twice, and the windows of
neighbouring subblocks share two rows or columns. The sums are listed
below.

===========  ==========================  ====================  ===========
Sum          Term                        Range                 Bits
===========  ==========================  ====================  ===========
``sGx2``     ``|tempH|``                 0 to 9,180            14 unsigned
``sGy2``     ``|tempV|``                 0 to 9,180            14 unsigned
``sGxGy``    ``Sign(tempV) * tempH``     -9,180 to 9,180       15 signed
``sGxdI``    ``-Sign(tempH) * diff``     -36,828 to 36,828     17 signed
``sGydI``    ``-Sign(tempV) * diff``     -36,828 to 36,828     17 signed
===========  ==========================  ====================  ===========

2.3 Flow offset solve
---------------------

The flow offset (vx, vy) of a subblock is

| ``vx = sGx2 > 0 ? Clip3(-15, 15, (sGxdI << 2) >> Floor(Log2(sGx2))) : 0``
| ``vy = sGy2 > 0 ? Clip3(-15, 15, ((sGydI << 2) - ((vx * sGxGy) >> 1)) >> Floor(Log2(sGy2))) : 0``

``sGxdI << 2`` lies in -147,312 to 147,312 and ``vx * sGxGy`` in -137,700
to 137,700, 19 bits signed each. The subtraction in vy lies in -216,162 to
216,162, also 19 bits signed. ``Floor(Log2(x))`` of a sum of absolute
values is 0 to 13. Both offsets are 5 bits signed.

2.4 Refinement and distortion
-----------------------------

With (vx, vy) of the pixel's subblock, the refined two-sided average is

| ``b = vx * (gH0 - gH1) + vy * (gV0 - gV1)``
| ``R = Clip3(0, 1023, (((P0 + P1) << 4) + 16 + b) >> 5)``

where each gradient difference needs 10 bits signed, b lies in -15,300 to
15,300 (15 bits signed) and the sum before the shift in -15,284 to 48,052
(17 bits signed). With the source sample S and its weight m (0 to 63), the
block distortion is

``SAD = sum over the 256 pixels of m * |R - S|``

which fits in 24 bits unsigned.

2.5 Rate and cost
-----------------

The vector difference of reference r is ``(xr - pxr, yr - pyr)``, where
``(pxr, pyr)`` is the block's predictor for reference r. Each component's
magnitude, saturated at 63, addresses rate table r. The horizontal magnitude
takes bits 13:0 of its entry and the vertical magnitude bits 27:14 of its
entry, so that

``rate = h0 + v0 + h1 + v1``

which fits in 16 bits. With the pair's 16-bit lambda,

``cost = SAD + ((lambda * rate) >> 8)``

which is below 2^25. A pair out of range costs ``28'hFFFFFFF`` instead.
The argmin keeps the lowest cost of the block, and the earliest pair on a tie.

3. Throughput and pipeline
==========================

3.1 Rate
--------

4K120 luma is 3840 x 2160 x 120 = 995.3 million samples a second, or 3.888
million 16x16 blocks. Each of the four units takes a quarter, 972,000 blocks a
second, or one block every 1,028.8 ns. Sixteen pairs at one pair per 64
cycles take 1,024 cycles. At the specification's 1.0 GHz, the 4K120 rate
rounded up, that is 1,024 ns, so the unit keeps pace with 0.5% to spare.

The block is built for the 1.1 GHz grade, a period of 0.909 ns. It keeps 64
cycles a pair, so a block takes 1,024 x 0.909 = 930.8 ns of its 1,028.8 ns,
and each copy has about 10% headroom (1,131.8 cycles a block against
1,024).

3.2 Passes
----------

Pass 1 walks the block in two 8-pixel-wide strips from row -1 to row 16, so
each reference is read 36 times a pair. One read returns the two words that
hold an 11-sample segment of one window row, one from each bank. The segment
of strip s starts at window column ``27 + xr + 7 * s``, so strip 0 holds
block columns -1 to 9 and strip 1 block columns 6 to 16. The fetch keeps a
queue of at least six segments per reference, and the lanes take four pixels
a cycle from the three rows around the current one. The fetch has 28 idle
read slots a pair, so it stays ahead of the lanes, and pass 1 takes exactly
64 cycles. Read k of a pair (0 to 35) fetches row (k mod 18) - 1 of strip
k / 18. Counted from the first read, the reads are issued in cycles 0 to 9,
11 to 33 in steps of two, 34 to 37, and 39 to 57 in steps of two, whatever
pairs come before or after.

Each strip forms its terms from its own segments alone. Strip 0 forms the
terms of columns 0 to 8 and strip 1 those of columns 7 to 15. Beside its
eight pixels each strip thus forms one neighbour column, column 8 in strip
0, which is the extra column of the windows of subblocks (1, j), and column
7 in strip 1, the extra column of subblocks (2, j). Window rows -1 and 16
are rows 0 and 15 of the same strip. Every subblock therefore takes its
sums from one strip.

Each pass-1 cycle writes one 256-bit word of the gradient buffer, four pixels
of 64 bits. Word ``32 * s + 2 * y + g`` holds strip s, row y and group g,
and its pixel i (column ``8 * s + 4 * g + i``) takes bits ``64 * i + 63`` to
``64 * i``, so the fields of columns 8s to 8s + 7 come from strip s. The
fields of a pixel are listed below.

=========  ======  ================================================
Field      Bits    Contents
=========  ======  ================================================
``P0``     63:54   prediction sample of reference 0, 10 bits
``P1``     53:44   prediction sample of reference 1, 10 bits
``gH0``    43:33   gradient, 9 bits signed, sign-extended to 11
``gV0``    32:22   gradient, 9 bits signed, sign-extended to 11
``gH1``    21:11   gradient, 9 bits signed, sign-extended to 11
``gV1``    10:0    gradient, 9 bits signed, sign-extended to 11
=========  ======  ================================================

Pass 2 reads the low 9 bits of each gradient field (bits 41:33, 30:22, 19:11
and 8:0) as a 9-bit signed value. The top two bits of each gradient field
are written and never read. Pass 2 reads that buffer and one source word
each cycle in the same strip order, so the source address is mapped from
the strip order (beat k of strip s, row y and group g reads source word
``4 * y + 2 * s + g``). Pass 1 of pair n+1 and pass 2 of pair n run at the
same time in the two gradient buffers, which alternate by pair.

The sums of subblock (i, j) take the terms of window rows 4j - 1 to 4j + 4,
so they are complete once pass 1 has formed row 4j + 4 of the subblock's
strip, or row 15 for j = 3. Subblocks finish two at a time, (0, j) and
(1, j) together for j = 0 to 3 down the first strip, then (2, j) and (3, j)
down the second. Pass 2 first uses subblock (i, j) about 55 cycles after pass 1
finished it, so one pipelined solver that takes a subblock a cycle, with a
latency of 40 cycles or less, serves both strips.

3.3 Latency
-----------

The latency from the cycle a pair is accepted on ``cand_`` to the cycle its
cost enters the argmin is budgeted below, at four lanes.

==============================================================  ======
Step                                                            Cycles
==============================================================  ======
wait in the pending-pair register                               16
pass 1, 64 words, with fetch, gradient, product and write       72
pass 2, 64 words, with read, refine, SAD and accumulate         72
cost and argmin                                                 4
total, against the cap of 168                                   164
==============================================================  ======

The pending-pair register opens only in the last 16 cycles of the running
pair's 64-cycle interval, counted from that pair's start, and holds one
pair.
A pair is accepted only when its block's tile pair and source block
are complete, and the first pair of a block only when a result slot is free,
so once started a pair never stalls.

3.4 Lanes
---------

``LANES`` sets the number of pixels handled a cycle. Four is the planned
value, and 2 and 8 are accepted. The macro words carry exactly four pixels,
so at two lanes the buffers are written every other cycle and a pair takes
128 cycles. At eight lanes the four-lane memory set limits
``motion_search``. Only four lanes can be fed, the fetch still needs 36
reads a pair, and the interval stays at 64 cycles. The rule of one pair per
256/LANES cycles therefore holds in ``motion_search`` at two and four lanes.
The derivative ``motion_search_x8`` of section 13 meets it at eight lanes
with a wider memory set.

4. Memories
===========

All macros sit behind wrappers that contain the BIST collar and the scan
bypass. The instance names below are used by the floorplan scripts.

=========================================  ===================  ==============  =====================================
Instances                                  Macro                Size (um)       Use
=========================================  ===================  ==============  =====================================
``u_ref{0,1}_tile{0,1}_{even,odd}`` (8)    ``fakeram_256x128``  16.72 x 84.0    windows, 198 of 256 words a bank
``u_grad0``, ``u_grad1``                   ``fakeram7_64x256``  33.25 x 46.8    one pair's pass-1 data, 64 words
``u_source0`` to ``u_source3``             ``fakeram7_128x64``  16.72 x 21.6    one block's source, 64 of 128 words
``u_rate0``, ``u_rate1``                   ``fakeram7_64x28``   14.63 x 6.0     rate table of each reference
=========================================  ===================  ==============  =====================================

Every macro has an access time of 218 ps and setup and hold times of 50 ps,
with a typical view only. Sign-off derates it by 10%, and every figure that
depends on it is an estimate. The project writes the simulation model of
each macro.

The read of a reference bank, its even/odd and tile select and the capture
into a register take one cycle. The read data arrives 240 ps after the clock
with derate, which leaves 909 - 240 = 669 ps for one AND-OR select level,
the capture setup, the 30 ps uncertainty, the 40 ps margin that every macro
path keeps and the skew between the macro and the capture register. On the
write side, the collar mux is the only logic in front of a macro input, so a path into a macro has the 55 ps derated setup, the 40 ps
margin and the hold buffers to carry.

5. Test
=======

5.1 Memory BIST
---------------

Each wrapper contains a collar that puts a 2:1 mux, selected by the
registered ``bist_active``, on the macro's address, write data, write enable
and chip enable, and compares the read data with the expected March C- value
into a sticky fail flag. One ``bist_controller`` runs March C- on all 16
macros in parallel over one 256-step address sequence, and a collar ignores
steps past its macro's depth. March C- takes 10 operations a word, so the
test lasts 2,560 cycles plus a few cycles of start and drain, against the
limit of 40,000. The pass flags, the done bit and the cycle count return in a
status packet.

A start request is taken only when the block is idle, as the interface
description gives, and March C- leaves every macro at zero. The test
therefore invalidates both tile buffers, the source queue and the rate
tables.

5.2 Scan
--------

In test mode each wrapper disables its macro and returns its write data
folded with address, write enable and chip enable (XOR) in place of the read
data. The logic on both sides of every macro is then controllable and
observable by scan. Every collar's comparator sees the fold through a mux of
its own, while the functional read path of the reference banks has the bypass
merged into the even/odd and tile select, so it gains no gate level.

The fold is taken from the wrapper's inputs after the BIST select and before
the macro is disabled. For a macro with A address bits, bit i of the returned
word is bit i of the write data XOR bit (i mod (A + 2)) of the key
``{address, write enable, chip enable}``. The fold follows these inputs within
the cycle, and the logic takes a read's data in the cycle after the read, so
it takes the fold of the inputs in that later cycle.

Scan uses 16 chains of the kit's scan flops, swapped in after the floorplan
and stitched by placed location after the first global placement, with
lengths within 2% of each other. No scan flop of the kit has an asynchronous
reset, so every register uses the synchronous ``rst_n``. Clock gates use the
kit's ICG cell with ``scan_en`` on its test enable.

5.3 Test mode at the functional clock
-------------------------------------

With ``test_mode`` high, ``scan_en`` low and the clock at its functional
period, the unit runs its normal sequence on folded data. A pair's cost then
follows from what the macro inputs hold in each capture cycle. The table
below gives them at four lanes for a pair that runs alone: no other pair is
in the passes, and from its acceptance until its cost enters the argmin no
word or beat is taken on ``ref_`` or ``src_`` and no RATE packet is
accepted. Outside these conditions the folded values depend on the other
traffic and are not specified.

=========================  ======================  ==========================  =====  ============================
Capture of                 Write data              Address                     Write  Chip enable
=========================  ======================  ==========================  =====  ============================
reference read k,          last word taken on      each bank's address for     0      1 if read k + 1 is issued in
both banks                 ``ref_``, discarded     read k + 1, for read 18                that cycle, else 0
                           words included          after reads 17 and 35
gradient buffer,           the pair's pass-1       word k + 1, word 0 after    0      1, 0 after beat 63
pass-2 beat k              word 63                 beat 63
source buffer,             last beat taken on      source word of beat k + 1,  0      1, 0 after beat 63
pass-2 beat k              ``src_``                word 0 after beat 63
rate table r,              entry field of the      vertical magnitude of       0      1
horizontal rate            last RATE packet, to    reference r
                           either table
rate table r,              entry field of the      horizontal magnitude of     0      0
vertical rate              last RATE packet, to    reference r
                           either table
=========================  ======================  ==========================  =====  ============================

The ten-bit key of a reference bank lines up with the samples, so every
sample of a word is the same sample of the last ``ref_`` word XOR that
bank's key. The lanes of each strip take that strip's segments only, as
section 3.2 gives. Both strips read block columns 6 to 9, in different
reads, so in test mode the two strips see different samples there. The
terms of columns 0 to 8 and the gradient-buffer fields of columns 0 to 7
follow strip 0's footprint, the terms of columns 7 to 15 and the fields of
columns 8 to 15 follow strip 1's, and window rows -1 and 16 repeat rows 0
and 15 of the same strip. Every pass-2 beat sees the same pair's word 63
and the last source beat under a key that changes with the beat, and takes
the low 9 bits of each folded gradient field, so the window reaches the
distortion through word 63 and the 16 flow offsets.

6. Clocking and modes
=====================

There is one clock, ``clk``, with no asynchronous domain. The three sign-off
modes are set by case analysis, one SDC file each.

========  ========  ============================================  =============================================
Mode      Period    Held by case analysis                         Timed paths
========  ========  ============================================  =============================================
func      0.909 ns  ``test_mode`` = 0, ``scan_en`` = 0,           functional paths
                    ``bist_active`` = 0
bist      0.909 ns  ``test_mode`` = 0, ``scan_en`` = 0            functional, controller and collar paths, and
                                                                  the ``bist_active`` select to every collar
shift     5.000 ns  ``test_mode`` = 1                             shift and capture paths
========  ========  ============================================  =============================================

``bist_active`` is 0 in functional operation and changes only under the
start rule of section 5.1, which is the reason for its case analysis in
``func``. Its fan-out to the collar selects is timed at 1.1 GHz in ``bist``.

The constraints use 30 ps of setup and 8 ps of hold uncertainty, and 5% OCV
derates on cells and nets (10% on the macros). Input delays are 500 ps on
``ref_`` and 400 ps on ``src_`` and ``cand_``, and the output delay is 450 ps
on ``res_``, in all three modes. These are the specification's external
delays in ps, so at 0.909 ns the block's share of each port cycle is 91 ps
shorter than at 1.0 GHz (section 8). The ready outputs get their interface's
budget. The reset and the test pins (``rst_n``, ``test_mode``,
``scan_en``, ``scan_in`` and ``scan_out``) have 400 ps outside in ``func``
and ``bist`` and 2 ns in ``shift``, set by each mode's file. Up to release
2.1 the reset had 150 ps, because it closed ``ref_ready`` across the die in
the same cycle (section 12). Port budgets count from the mean clock arrival at the registers.
Every input, the clock included, is driven by a ``BUFx2_ASAP7_75t_R``, and
every output drives 10 fF.

The layout flow times what the ``bist`` mode times, with ``scan_en`` held
at 0, and carries the 40 ps macro margin as extra setup uncertainty at the
macro clock pins and extra delay on the macro outputs. Shift and capture
paths, the ``scan_en`` tree among them, and the paths through the macro
bypass are repaired in a separate pass under the ``shift`` constraints after
the clock tree, and the layout's constraints are then read again. No path is
therefore repaired at a period that no sign-off mode gives it. Up to release
1.2 the layout constraints left ``scan_en`` free, so the flow timed
``scan_en`` to ``scan_out`` at the functional period.

The clock enters at the southwest corner and must reach the reference banks
on the north edge and the result logic on the east edge with at most 350 ps
of insertion delay and 80 ps of skew at SS. A trunk of large clock buffers
on M6 and M7 carries the clock from the pin toward the centre of the die, and
the tree is built from there with a clock wire model on M5. The macros'
clock pins hang on the register tree, each through its clock gate and a
buffer of its own (section 11.2), fed from the net that brings the pin
nearest the registers' median arrival. Those gates and buffers join a
tree that was balanced without them. In release 1.0 six of
them loaded one level-two buffer to a 67 ps slew, which clocked its
registers 55 ps late. The clock script therefore lists every buffer of
the register tree that drives other buffers, with its load and slew at SS
once the macros are joined, and gives each one over 50 ps the trunk's
``BUFx24`` in its place. Splitting such a buffer in two was tried and
widened the skew over all sinks past 80 ps, because the two halves
arrived earlier than the branches that the tree builder had balanced
against it.

The register tree is balanced to 20 ps. Each gradient lane spreads over
several level-two branches, so the registers of one lane share little of
the clock, and unbounded the tree spread them over 47 ps (run r20). Port
buffers stand at the core edge beside their pins, so the net between a
port and its buffer is a stub, and every input meets the specification's
driver with a few femtofarads (run r22).

On the routed layout of run r52 the clock reaches its 6,704 sinks, macro
clock pins and clock gates included, from 236.6 ps (the clock pin of
``u_ref0_tile0_odd``) to 275.8 ps (a ``tile_loader`` register) at SS.
The insertion delay is therefore 275.8 ps against 350 ps, and the skew
39.2 ps against 80 ps.

7. Floorplan
============

7.1 Outline
-----------

The outline is a 2:1 rectangle with the long side east-west, drawn to the
die, since the SoC floorplan places four copies by their die outlines. Die
and core edges lie on the kit's placement grid of 0.054 um sites and
0.27 um rows. Starting utilization counts the synthesized cells and the
macros' outlines over the core. The netlist has 4,483.8 um2 of cells
after synthesis (run r52) and the macros have 15,968.2 um2, so 53% asks
for a core of 38,589 um2. With the core six rows (1.62 um) in from every
edge, a die of W x W/2 has a core of (W - 3.24) x (W/2 - 3.24) um, which
gives that area at W = 282.67 um. A 2:1 die on the grid has ten sites for
every row, and the smallest one at least that wide, 5,240 sites by 524
rows, has the sizes below. The die of 523 rows would start at 53.1%.

==================================  ===========================
Item                                Value
==================================  ===========================
die                                 282.96 x 141.48 um (2.000:1)
die area                            40,033 um2
core                                279.72 x 138.24 um
core area                           38,668 um2
starting utilization                52.9%
==================================  ===========================

The limits hold the die area to at most 41,224 um2. The core height must
hold the tallest macro column, a reference bank (84.0 um) over a
gradient buffer (46.8 um), which is 130.8 um of the 138.24 um.

7.2 Macro placement
-------------------

The macros are placed by a script from the data flow, which runs from the
north and west edges to the east edge. A hand-scripted placement was chosen
over an automatic one because the block has only 16 macros in four roles and
the data flow fixes their neighbours. The published comparison of human and
automatic macro placement found that a human placement reached smaller
wirelength with similar timing and power (MacroPlacement, "Circuit Training
Baseline Result on MemPool Group", Question 13: How does human macro
placement perform?).

The regions of the floorplan are listed below.

===========================  ==============================================================
Region                       Contents
===========================  ==============================================================
north band, 84 um            reference 1's banks flush with the east edge, reference 0's
                             36 um to the west, ``ref_`` pins and ``tile_loader`` in the gap
below each reference group   ``u_grad0`` and ``u_grad1`` abutted under the two middle banks,
                             pins facing the lanes between them
middle                       tile fetch capture and alignment at the foot of the channels,
                             gradient lanes, correlation sums and solver between the buffers
southwest                    ``u_source0`` to ``u_source3`` in two columns beside the ``src_``
                             pins, ``u_rate0`` and ``u_rate1`` beside the ``cand_`` pins
south, centre to east        refinement lanes, distortion sum, cost and argmin at the
                             ``res_`` pins
southwest corner             ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
                             ``scan_out``, and the root of the clock trunk
===========================  ==============================================================

Each reference is two facing pairs (the even and odd bank of one tile
buffer) with their pins toward a 14 um channel, and the pairs abut on their
pinless edges, so a reference group is 94.9 um wide. All macro pins are on M4
on one edge, so each macro is turned to face its logic. Macros abut, stand
flush with the core edge, or keep at least 14 um from each other and from the
edge in the row direction, because narrower rows get no taps. Every macro has
a 2 um halo and a soft blockage at the mouth of its pin channel.

The west and south pin groups keep the places that release 1.0 gave them
from the die origin. The north and east groups keep theirs against the
reference banks, which stand in the north-east corner, to the nearest
track, so on the die of section 7.1 the ``ref_`` group starts at
x = 156.396 um and the ``res_`` group at y = 47.532 um (integration notes,
section 3). The pin script places each group itself, from its first pin
in the listed order at the 0.096 um track pitch, and stops the floorplan
when a group leaves the region that the macros give its edge. Up to release 1.2 a pin placer chose each group's
place inside that region, which moved two groups by a netlist change alone
(run r21).

7.3 Power grid
--------------

The grid has M1 rails, M5 and M6 straps, M5 straps over every macro to its M4
supply pins, M7 straps, and M8 and M9 straps that are the block's supply pins
for the SoC. Signals route on M1 to M7. Static IR drop must stay within 3% of
0.63 V (18.9 mV) per rail. The specification's macro power (3.0, 1.5 and
0.5 mW) is given at 1.0 GHz and is scaled by the clock, so at 1.1 GHz the
macros draw 3.3 mW for each 256x128 and 64x256 macro, 1.65 mW for each
128x64 and 0.55 mW for each 64x28, which is 40.7 mW in all.

The 3% holds from the SoC's supply to the block's cells, and the drops of
the SoC grid and of the block add. The limit is therefore split as below.
The block's share is held as a goal of the sign-off configuration on the
drop with ideal supplies at the block's M9 pins. The SoC grid's share must
carry four copies of about 120 mA each (73.97 mW at 0.63 V, run r52) to
their M8 and M9 straps, which needs far more than the few tenths of a
percent that a block drop near the whole limit would leave it.

==================================  ==============  =========
Level                               Share           Drop
==================================  ==============  =========
block, M9 pins to cells             2.0% per rail   12.6 mV
SoC grid, supply to the M9 pins     1.0% per rail   6.3 mV
==================================  ==============  =========

The drop is largest at the small macros. A 64x28 rate table has the
current of a large macro (the sign-off command adds the power of its
Liberty view to the figure above) on 88 um2, fed through a few M6 straps
and long runs of the 0.096 um M4 pins. The rate tables and source buffers
therefore have a grid of their own with M5 straps at 1.08 um and M6 straps
at 2.16 um, and the core's M7 straps are at 4.32 um. The M8 and M9 straps
keep the pitch, width and positions that the integration notes give.

==========  =====================  ========  =========  ============
Layer       Grid                   Width     Pitch      Direction
==========  =====================  ========  =========  ============
M1, M2      rails                  0.018 um  0.54 um    horizontal
M5          core                   0.12 um   2.16 um    vertical
M5          large macros           0.12 um   2.16 um    vertical
M5          rate tables, sources   0.12 um   1.08 um    vertical
M6          core                   0.288 um  4.32 um    horizontal
M6          rate tables, sources   0.288 um  2.16 um    horizontal
M7          core                   0.544 um  4.32 um    vertical
M8          core, supply pins      1.6 um    17.28 um   horizontal
M9          core, supply pins      1.6 um    17.28 um   vertical
==========  =====================  ========  =========  ============

7.4 Spare cells
---------------

A fix after the base layers are made must be metal-only, so the base holds
spare cells. They are placed in clusters after global placement, on a grid
of 9 columns by 4 rows over the core (31.08 x 34.56 um cells), so that
every register has a cluster within 30 um. A grid point on a macro or its
halo moves to the nearest free point within half a cell, and a cell with
no free point gets no cluster, since it holds no registers. Each cluster holds the
cells below, 14 spare cells and one tie cell, with about 1% of the placed
cells in all clusters.
The kit has no two-input mux, so an AO22 with a spare inverter serves as
one.

=================  =====  ==================================
Cell               Count  Use
=================  =====  ==================================
``INVx2``          2      inversion, mux select
``BUFx2``          2      buffering, delay
``NAND2x1``        2      gates
``NOR2x1``         2      gates
``AOI21x1``        1      complex gate
``OAI21x1``        1      complex gate
``XOR2x1``         1      parity, compare
``AO22x1``         1      two-input mux with an inverter
``SDFHx1``         2      register, the block's flop
``TIELOx1``        1      holds the cluster's inputs low
=================  =====  ==================================

All inputs are tied low by the cluster's tie cell, the outputs are open,
and every spare is held against repair (dont_touch). The spare flops are
on no scan chain and their clock pin is tied low, so they are not clock
sinks. The layout uses none of the spares, so all of them are free.
A metal-only change that uses a spare flop must join its clock pin to a
leaf net of the clock that the register needs, take its scan enable from
a ``scan_en`` net and splice it into the nearest scan chain, so that the
new register is scanned. The layout check counts the clusters and fails
on a cluster missing from its place or incomplete, on a spare that is
used without a change that lists it, and on a register more than 30 um
from the nearest cluster.
The layout of run r52 has 33 clusters of 462 spare cells, 1.2% of the
placed cells, and its farthest register is 24.1 um from a cluster.
The starting utilization counts the synthesized cells and so leaves the
spares out. The placed utilization, the layout's cell count and the SLVT
share count the spare and tie cells.

7.5 Out-of-range flag and fault seen
------------------------------------

The out-of-range flag of a result and the fault-seen flag of a status
packet (interface description, section 5) are built in the RTL of
``cost_select`` and ``bist_controller``, synthesized and placed with the
rest of the block. The registers that carry them are listed below.

==================================  ==========================================
Register                            Function
==================================  ==========================================
``u_cost_select.outside_q``         out-of-range flag of the block so far
``u_cost_select.entry0[28]``        out-of-range bit of result queue entry 0
``u_cost_select.entry1[28]``        out-of-range bit of result queue entry 1
``u_cost_select.port_data[32]``     out-of-range flag of a result packet
``u_bist_controller.fault_flag``    sticky fault-seen flag
``u_cost_select.port_data[57]``     ``fault_flag`` in a status packet, 0 in
                                    a result packet
==================================  ==========================================

The argmin forms the flag of a block as the AND of its pairs' flags. For
each pair that enters it, the next flag is
``decide_outside & (first | outside_q)``, where ``decide_outside`` is the
pair's own flag and ``first`` marks pair 0 of the block. The result word
takes that value when the block's last pair is decided, and it travels
through the result queue to bit 32 of the port.

``fault_flag`` is written on the gated result clock of
``u_bist_controller.u_result_gate``, together with ``done``, the pass flags
and the cycle count, on the edge that ends a test and under reset. Its next
value is ``fault_flag | (|fail)``, where ``fail`` holds the sixteen collar
fail flags, and a reset clears it. The status word takes it as bit 57. It
is an ordinary scan flop, stitched into a chain with the other registers.

Release 1.2 (commit 032d93a) made the same change as a metal-only ECO on
the routed database of release 1.1 (commit bf828e9). It wired 26 spare
cells of section 7.4 and one AO21 of the base, routed 58 nets again on M2
to M5, and kept its RTL change as a patch applied to a copy. The spare
mapping of that change belongs to its commit. The block now builds the
same function from the RTL.

8. Sizes and budgets
====================

The netlist has 29,304 cells and 4,483.8 um2 after synthesis, before the
tree, repair and hold buffers, with 6,688 registers (run r52). The pass-1
lanes form their terms with absolute values, conditional negations and
adders and need no multiplier, and the solver's one product is 5 by 15
bits (section 2). The tile fetch is the largest unit, with 7,756 cells,
because its capture select takes eight 128-bit sources. The routed layout
holds 38,647 cells, the spare and tie cells included (run r52), against
the limits' ceiling of 100,000.

The timing budgets for the 1.1 GHz grade are summarised below. The
external delays of the ports are the specification's, so the block keeps
what is left of the 909 ps cycle less the 30 ps setup uncertainty. That is
909 - 500 - 30 = 379 ps on ``ref_``, 909 - 400 - 30 = 479 ps on ``src_``
and ``cand_``, and 909 - 450 - 30 = 429 ps on ``res_``, where 1.0 GHz left
470, 570 and 520 ps. Up to release 2.1 the reset closed the readies in the
same cycle, and its path from the southwest corner to ``ref_ready`` in the
middle of the north edge, about 300 um, took 155 ps at sign-off (run
r22). With the 200 ps of the 1.0 GHz grade outside it missed by 11 ps, so
release 2.0 gave the reset 150 ps. From release 2.2 the reset is
registered at its pin (section 12) and has 400 ps, as the west inputs.

==============================================  ========  =========================================
Item                                            Value     Derivation
==============================================  ========  =========================================
clock period                                    909 ps    the 1.1 GHz grade, 10% over the 4K120
                                                          rate
setup and hold uncertainty                      30, 8 ps  specification
macro read with 10% derate                      240 ps    218 ps access
macro setup with 10% derate                     55 ps     50 ps setup
setup margin on every macro path                40 ps     specification
clock insertion delay at SS                     350 ps    specification, all sinks
clock skew at SS                                80 ps     specification, all sinks
``ref_`` external delay                         500 ps    specification, block keeps 379 ps
``src_`` and ``cand_`` external delay           400 ps    specification, block keeps 479 ps
``res_`` external delay                         450 ps    specification, block keeps 429 ps
reset, ``func`` and ``bist``                    400 ps    as the west inputs, registered at its pin
reset, ``shift``                                2000 ps   as the test pins
test pins, ``func`` and ``bist``                400 ps    as the west interfaces
test pins, ``shift``                            2000 ps   of the 5 ns shift period
==============================================  ========  =========================================

9. Verification and sign-off
============================

The reference model (``model/``) is written from this specification, and
the self-checking top-level testbench (``tb/``) compares the block's result
and status packets with the model's, through vectors that the generator in
``tests/cases/`` writes. Its sustained workload of 16-pair blocks prints the
pair interval and the largest latency, and its BIST run prints the test
length. The sign-off command judges the single level ``motion_search`` in
the three modes at the SS and FF corners. The project's own checks cover the
scan shift through all 16 chains, the four-state reset check, the floorplan
and scan targets, and the targets that the command does not measure
(insertion delay and skew over every sink, SLVT share and macro path margin).

10. RTL freeze
==============

The RTL is frozen as it stands with the flow arithmetic of section 2,
which follows ITU-T H.266 clause 8.5.6.5, and with the end of a test's
lock that the interface description gives in section 4.3. The outline is
frozen with it as the die of section 7.1. The sizes are listed below (run
r52). The placed cells include 462 spare cells and their 33 tie cells.

==================================  ===========================
Item                                Value
==================================  ===========================
cells after synthesis               29,304
cell area after synthesis           4,483.8 um2
registers                           6,688
cells placed and routed             38,647
die                                 282.96 x 141.48 um
core                                279.72 x 138.24 um
starting utilization                52.9%
==================================  ===========================

A change to the RTL needs a reason from a report, a review or a failing
test.

11. Power
=========

11.1 Budget
-----------

Power is judged at SS on the testbench's sustained workload over its whole
length, at 0.909 ns. It is the power of the final netlist with extracted
parasitics, in which each macro counts with its Liberty view, plus the
specification's macro figure scaled by the clock for each macro instance
(40.7 mW in all, section 7.3). The macro group is both parts together, and
the logic is everything else: the registers, the combinational cells, the
clock tree and the clock gates. The block must draw at most 90.0 mW, and
the logic at most 17.32 mW, 10% under release 2.0's. The measured groups
of release 2.0, the budget and the groups of run r52 are given below.

=================================  ===============  ===========  ===============
Group                              2.0 (run r27)    Budget       Run r52
=================================  ===============  ===========  ===============
macro figures, specification       40.70 mW         40.70 mW     40.70 mW
macro views, Liberty               50.85 mW         31.98 mW     18.22 mW
registers                          7.53 mW                       5.70 mW
combinational cells                8.28 mW                       6.44 mW
clock tree and gates               3.42 mW                       2.91 mW
logic                              19.24 mW         17.32 mW     15.05 mW
total                              110.80 mW        90.00 mW     73.97 mW
=================================  ===============  ===========  ===============

The macro views' share follows from the gates of section 11.2 and the
duties below, about 16.2 mW of clock energy against 47.4 mW. The logic's
budget is 10% under release 2.0's, and sections 11.3 and 11.4 give its
parts.

The static drop is judged at the workload's power. In BIST the reference
banks are clocked in every cycle of March C-, the smaller macros in every
step within their depth, and the controller and the collars switch in
every cycle, so the drop is also computed with the activity of the
testbench's BIST run (run r28, 0.70% at 70.1 mW). At the workload's
power the worse rail of run r52 drops 0.59% (3.69 mV).

11.2 Macro clocks
-----------------

Each macro view charges its clock energy at every edge of its clock pin,
whether or not the macro is read or written, and most macros are idle most
cycles (section 3.2). Every macro therefore gets a clock gate of its own in
its wrapper, an ICG cell beside the macro's clock pin. The gate is enabled
by the macro's chip enable as the macro itself sees it, after the collar's
BIST select and the test-mode disable, so the macro clock runs at a rising
edge exactly when the macro samples an access at that edge. A macro has no
other clocked behaviour, so no access is lost and no idle edge is kept.
Macros are not paired on one gate, because every macro has accesses that
no other macro shares: a tile write goes to one bank, a source block to one
buffer, and pass 1 writes one gradient buffer while pass 2 reads the other.

The test enable of every macro gate is ``scan_en``, as for the register
gates. In scan shift the macro clocks therefore run, with every macro
disabled by ``test_mode``, and in capture they stop. The scan bypass of
section 5.2 is combinational from the macro inputs to the read-data path
and does not use the macro clock, so the logic on both sides stays
controllable and observable. The gate itself is not tested by scan. A gate
that never opens fails BIST, and one that never closes changes only the
power. In BIST the collar's select gives the controller's chip enable, so
the gate runs the clock for every step within the macro's depth and for
none beyond it.

A macro's read data is held, not refreshed, over the cycles in which its
clock stops. Every reader takes the read data only in the cycle after its
own access (the fetch's capture, pass 2's operand registers, the rate
lookup and the collar's compare), so the held value is never used.

The duties below are the share of the workload's cycles in which each
macro is accessed, and so its clock runs, from the netlist simulation of
run r28, whose clock pins toggled in exactly those cycles.

=========================  ================  ======  ===========  ===========
Instances                  Macro             Duty    2.0 (r27)    2.1 (r28)
=========================  ================  ======  ===========  ===========
``u_ref*_tile*_*`` (8)     fakeram_256x128   0.317   3.15-3.25    1.09-1.14
``u_grad0``, ``u_grad1``   fakeram7_64x256   0.837   3.33, 3.37   2.79, 2.97
``u_source0``, ``1``       fakeram7_128x64   0.297   3.10         1.02
``u_source2``, ``3``       fakeram7_128x64   0.148   3.09         0.57
``u_rate0``, ``u_rate1``   fakeram7_64x28    0.035   3.09         0.23
=========================  ================  ======  ===========  ===========

The last two columns give each view's Liberty power in mW. Run r52 gives
each view within 0.2 mW of run r28's figure, 18.22 mW for all 16.

The enable path ends at the gate's latch, which closes at the rising edge
of the gate's clock pin, a gate and a buffer ahead of the macro pin. It
keeps the 40 ps margin of every macro path: the layout constraints add the
margin as setup uncertainty at the 16 gates' clock pins, and the margin
check counts the gates' enable pins among the paths into the macros. The
gate's clock pin hangs on the register tree in place of the buffer of
section 6, fed from the tree net that brings the macro's clock pin, after
the gate and the buffer, nearest the registers' median arrival. The macro
clock buffer is kept between the gate and the 25 fF macro pin. The branch
rule of section 6 counts a clock gate as a load like a buffer, so a tree
buffer that drives gates alone is also listed and enlarged over 50 ps.

11.3 Register clock gates
-------------------------

Register clock gates stand on the row queue, the pass-2 operand and
offset tables, the correlation sums, the loaders, the packet decoder, the
result queue, the BIST controller and the groups below. In run r52 the
74 register gates cover 4,172 of the 6,688 registers (62.4%). The
registers below were clocked in every cycle in release 2.0 and hold their
value, or carry no valid data, in most cycles of the workload. Each group gets a gate on the enable that qualifies its data.

==========================  ============================  ==============================  ======
Unit                        Registers                     Enable                          Gates
==========================  ============================  ==============================  ======
cost and argmin             lambda, rate products,        the stage's own load enable     6
                            penalty, cost, decision and
                            best pair
flow solver                 data of each of four stages   valid of the stage's input      4
tile fetch                  capture and alignment select  read issued the cycle before    1
==========================  ============================  ==============================  ======

None of these registers has a reset. The cost and argmin registers
already had load enables, so their gates change no register's value. The
solver and capture registers used to load in every cycle and now hold
their last value in the cycles without valid data. Every reader of them
qualifies them with the valid bit that travels beside them, and the valid
bits themselves stay on the free-running clock, so no reader sees a held
value in a cycle that it uses. The capture registers are loaded only in
the cycle after a read, which is the only cycle whose capture the row
queue takes. A subblock enters the solver once every four cycles at four
lanes, so its stages are clocked about a fifth of the time in the
workload. All new gates take ``scan_en`` on their test enable, as the
existing ones do.

The gradient and refinement lanes, the window and the read offset were
also gated in a first layout and are not. The lanes carry a beat in
every cycle of a sustained pass, so their gates saved little, and each
gate split its registers from the clusters of the tree around them: the
tree grew from 431 to 627 buffers and drew 0.4 mW more (run r28).

11.4 Threshold voltages and the tree
------------------------------------

Every clock gate takes the SLVT cell of its size before the tree is
built, since the tree is made of SLVT buffers and the RTL's wrapper gives
an RVT gate. A gate of another flavour than the buffers around it moves
its branch against the rest of the tree from SS to FF, where hold is
repaired. With RVT gates and the lane gates, the tree stage found 4,194
ends short of hold and the layout took 6,114 hold buffers (0.92 mW).
With SLVT gates and without the lane gates, 2,749 ends and about 4,020
buffers (0.41 mW), against 2,916 ends and 4,286 buffers in release 2.0
(runs r27 and r28). The gates' own power rose from 0.02 to 0.11 mW.

The ECO stage gives every cell with 100 ps of setup slack in every mode
the next higher threshold voltage (SLVT to LVT, LVT to RVT). The
flavours of a cell share its footprint and pins, so no wire changes. Each
mode is then timed again with the layout's macro margins, and the cells
on any path under the 40 ps repair margin go back, until no path is
under it. In run r28 10,807 cells stayed one step up (1,691 SLVT to LVT
and 9,116 LVT to RVT), which took 0.26 mW off the logic, 0.08 mW of it
leakage. Leakage at SS is small in this block (0.37 mW of logic in
release 2.0), and the larger part of the gain is the lower internal
energy of the higher threshold cells. Clock tree cells keep their
flavour.

The tree stays on SLVT buffers, bounded to 20 ps of skew (section 6).
LVT buffers at the leaves, two thirds of the tree, were tried. The
builder needed 480 buffers for the same slew in place of 400, the
insertion delay rose 17 ps, and the tree drew 0.07 mW more (run r28).
The tree of release 2.1 has 400 buffers and draws 2.81 mW against 3.40 mW
in release 2.0, because the gated groups leave the tree's clusters idle
in most cycles and the insertion delay fell from about 300 to 265 ps. In
run r52 the tree draws 2.80 mW and the clock gates 0.11 mW.

12. Reset
=========

12.1 Stages
-----------

``rst_n`` comes from a register of the SoC's reset synchronizer beside the
southwest corner. Up to release 2.1 it reached every register with a reset
straight from its pin within one cycle, and it also closed the three port
readies in the cycle in which it fell, which made a combinational path from
an input to an output (run r33). From release 2.2 the block registers the
reset at its pin and takes it to the logic through one register for each
region of the floorplan. Every data port output is then driven by a
register, or by an AND of two registers. Each ``scan_out`` is its chain's
last register ANDed with ``test_mode``, which every mode holds constant.
Up to release 2.1 that gate took ``scan_en``, which made a path from an
input to an output in ``shift`` too.

The reset registers are listed below. They are ordinary scan flops, so
they stand in the chains like any other register, and they are held to the
flow's 40 ps repair margin like any other register path. Ends are the
registers with a reset that each region register reaches (run r33), and
for the first stage its loads. The longest wire is the distance from the
register to its farthest endpoint in release 2.2's layout, with the worst
setup slack at SS of its paths (run r36).

================  =====  =======================  =========================================  ====  =======  =======
Register          Stage  Place                    Drives                                     Ends  Longest  Setup
================  =====  =======================  =========================================  ====  =======  =======
``pin_q``         1      beside the ``rst_n``     the four region registers                  4     143 um   +543 ps
                         pin
``open_q``        1      beside the ``rst_n``     the three port readies, ``res_valid`` and  5     329 um   +108 ps
                         pin                      the rate write
``fetch_q``       2      south centre, under      tile fetch and tile loader                 54    112 um   +300 ps
                         the gradient buffers
``lanes_q``       2      centre, from the         pass sequencer, correlation sums and       60    68 um    +266 ps
                         channel to the decoder   solver
``control_q``     2      west centre              packet decoder, source loader, rate        108   111 um   +309 ps
                                                  lookup and BIST controller
``result_q``      2      west centre, by the      distortion sum, cost and argmin, result    33    84 um    +237 ps
                         decoder                  queue and port
================  =====  =======================  =========================================  ====  =======  =======

The regions follow the units' reset registers in release 2.1's layout
(run r33), which lie in the west two thirds of the die: the lanes, the
collars and the macro wrappers have no register with a reset. The tile
loader's and tile fetch's reset registers gather under the gradient
buffers, and the cost and argmin's near the decoder that feeds it, so the
regions are named by their units rather than by a macro band. Release
2.1's reset reached its farthest register 255 um from the pin through 19
buffers. In release 2.2 ``rst_n`` reaches only ``pin_q`` and the gate in
front of ``open_q``, 3.9 um from the pin, through five hold buffers (run
r36).

Each reset register drives one net across its region or the die, and
the placer weighs such a net little against the two-pin net into the
register, so it drew all of them to the pin in a first layout of release
2.2. A placement script therefore fixes them once the placer has run: the
two stage 1 registers and the gates of their inputs in the row beside
the ``rst_n`` pin, and each region register at the centre of its loads.
Fixed before global placement, they moved the other cells enough that
the tree builder took 486 to 604 clock buffers in place of about 400 (run
r34). Without the input gates the gate in front of ``open_q`` stood 92 um
from the pin (run r35).

All four region registers load from ``pin_q`` on the same edge, so every
register with a reset is reset on the same edges, as it was when ``rst_n``
reached them directly. No unit can leave its reset while a unit that it
hands data to is still in reset, so no handshake between the regions is
needed. Stages of different depth by region would have needed one.

12.2 Latency and the ports
--------------------------

Edge R is the first rising edge that samples ``rst_n`` low, and edge E the
first one that samples it high again. ``pin_q`` is low after the edges R
to E - 1, and the region registers after R + 1 to E, so the logic holds its
reset values at the edges R + 2 to E + 1. The reset therefore reaches the
logic two cycles after ``rst_n``, in every region.

``open_q`` loads ``rst_n & pin_q``. It is low after every edge from R to
E, which covers the logic's last reset edge, E + 1. Each port's ready and
``res_valid`` are ANDed with it. A unit's own ready register is reset at
E + 1 and can rise at E + 2, so the first transfer after a reset is at
E + 3. The edges are given in the interface description, section 3.

The ports are open at edge R, because no register has sampled the reset
yet, so a transfer can be made there. At R + 1 a unit whose ready register
is still high takes a word internally while its port shows ready low.
Every effect of either transfer lies in registers that the logic's reset
clears at R + 2, or in tile and source buffers that count as empty after
the reset, with one exception. A RATE packet taken at R writes its table
at R + 1, before the reset, and the tables keep their contents across a
reset. The packet decoder's rate write is therefore ANDed with
``open_q``. A BIST start taken at R runs the controller for the one
cycle R + 1, and the reset clears its chip enable register before that
register first enables a macro, so the start needs no gate (design review
DR-51).

12.3 Timing
-----------

The reset gets 400 ps outside the block in ``func`` and ``bist``, the
budget of the ``src_`` and ``cand_`` inputs beside it, and 2 ns in
``shift``, as the test pins. Inside, its only path is to the two stage 1
registers beside the pin. The paths from ``pin_q`` to the region registers
and from a region register to its loads are register paths of one cycle.
``open_q`` reaches ``ref_ready`` in the middle of the north edge and
``res_valid`` on the east edge within those ports' output budgets, 909 -
500 - 30 = 379 ps and 909 - 450 - 30 = 429 ps from the mean clock arrival,
for its clock-to-output and about 300 um of wire. Release 2.1's path from
``rst_n`` to ``ref_ready`` took 155 ps at sign-off over the same distance
(section 8). In release 2.2 ``open_q`` to ``ref_ready``, 329 um, is the
worst path of the reset registers at +108 ps, and ``rst_n`` meets its
400 ps with +221 ps of setup and +29 ps of hold slack behind five hold
buffers (run r36).

12.4 Clock gates, test and scan
-------------------------------

The gated registers of section 11.3 have no reset, and the valid bits
that qualify them stay on the free-running clock and are reset, so after
the reset no reader uses a held value (design review DR-44). A gate
whose enable includes the reset, such as the BIST controller's sequence
and result gates, takes its region's reset, so it opens at the same edges
R + 2 to E + 1 as the reset of the registers behind it. Every macro clock
gate closes once its collar's chip enable is reset.

``test_mode`` changes nothing in the reset. In scan shift the reset
registers shift like every other flop, and the synchronous resets that
they drive act only on the functional input of each scan flop, so shift
is not disturbed. In capture the logic's reset is what the chains loaded
into the region registers, so the reset logic is controllable and
observable like any other.

13. Eight-lane derivative
=========================

13.1 Purpose and names
----------------------

``motion_search_x8`` performs the function of sections 2 and 3 at one pair
per 32 cycles at the specification's 1.0 GHz, so the rule of one pair per
256/LANES cycles holds at ``LANES`` = 8. Shared by two copies, 4K120 luma
gives each copy 1.944 million blocks a second, or one block every 514.4 ns
(section 3.1). Sixteen pairs at 32 cycles take 512 cycles, 512 ns at
1.0 GHz, so two copies keep pace with 0.5% to spare where four copies of
``motion_search`` are needed.

The derivative is built from the same source tree as ``motion_search``,
with the arithmetic of section 2, the registered reset of section 12, the
clock gates of section 11 and the port buffers. ``LANES`` = 8 selects the
wider memory set of section 13.6, and at ``LANES`` = 4 the source tree
builds ``motion_search``. The names of the derivative are listed below.

==============================  ==============================================================
Item                            Name
==============================  ==============================================================
level and top module            ``motion_search_x8`` (``rtl/motion_search_x8.sv``)
design description              ``designs/motion_search_x8.json``
sign-off configuration          ``signoff/motion_search_x8.toml``, with the locked limits
                                ``signoff/motion_search_x8.limits.toml``
clock and reset                 ``clk``, and ``rst_n`` registered at its pin as in section 12
modes                           ``func`` and ``bist`` at 1.000 ns, ``shift`` at 5.000 ns
corners                         SS (0.63 V, 100 C), TT, FF
ports                           those of ``motion_search``, with ``ref_data`` of 256 bits and
                                ``ref_word`` of 8 bits (interface description, section 8)
sizing parameter                ``LANES`` = 8
==============================  ==============================================================

The targets are the specification's at 1.0 GHz. The block therefore keeps
1,000 - 500 - 30 = 470 ps of the ``ref_`` cycle, 570 ps on ``src_`` and
``cand_`` and 520 ps on ``res_``. The reset and the test pins keep the
budgets of section 6 (400 ps in ``func`` and ``bist``, 2 ns in ``shift``).
Everything in sections 2 to 12 holds for the derivative except where this
section says otherwise.

13.2 Pass 1 and the fetch
-------------------------

Pass 1 walks the block as one 16-pixel strip from row -1 to row 16, and
each reference is read 18 times a pair. The eight lanes take eight pixels a
cycle, and row y of the block takes two cycles, half h = 0 (pixels 0 to 7)
and half h = 1 (pixels 8 to 15). Lane cycle ``c = 2 * y + h`` of a pair
therefore covers rows 0 to 15 in 32 cycles. Beat ``2 * y + h`` also forms
the terms of one neighbour column, column 8 for h = 0 and column 7 for
h = 1, which are the extra columns of the windows of subblocks (1, j) and
(2, j) (section 3.2). Each beat thus forms the terms of nine columns from
11 columns of the footprint, ``7 * h - 1`` to ``7 * h + 9``, of rows y - 1
to y + 1, and the neighbour column comes from the same footprint as the
beat's pixels in both modes.

A read of row y of reference r returns one word of each bank, 48 samples in
all. The segment that the lanes need is 18 samples wide (16 pixels and one
border sample on each side) and starts at window column ``s = 27 + xr``,
which lies from 0 to 54 over the legal range of ``xr``. The fetch reads the
words ``3 * row + n`` and ``3 * row + n + 1`` of window row
``row = 25 + yr + y``, with ``n = min(s / 24, 1)``. The two indices are
consecutive, so one word is even and one is odd, and words n and n + 1 hold
columns ``24 * n`` to ``24 * n + 47``. For s up to 47 the segment ends at
column ``24 * n + 40`` at most, and for s from 48 to 54 it lies in columns 48
to 71. The pair of words therefore always holds it. The even word is read
from the even bank and the odd word from the odd bank, each at address
index / 2, in one cycle, and the read, the bank and tile select and the
capture keep the one-cycle path of section 4.

Eighteen reads in 32 cycles leave 14 idle read slots a pair. The fetch
issues a read whenever its row queue has a free segment, and the queue
keeps six segments per reference, as in ``motion_search``, each now 18
samples wide. Lane cycle ``2 * y + h`` takes row y from the three
segments of rows y - 1 to y + 1. As in section 3.2, a segment's slot is
handed back to the read issue three cycles before the lanes last use it,
the time a read takes to reach the queue, so the first ten reads of a pair
go back to back and the rest follow one every two cycles. Counted from the
first read, the reads of a pair are issued in cycles 0 to 9 and 11 to 25
in steps of two, whatever pairs come before or after. The fetch therefore
runs ahead of the lanes by the queue's depth, and at the change of pair
the queue already holds rows -1 to 1 of the next pair beside the rows of
the running pair that the lanes still use. The lanes go from row 15 of one
pair to row 0 of the next without a gap, and pass 1 takes exactly 32
cycles. A pair that starts with the unit idle reads rows -1 to 1 in its
first cycles, and its lanes start once the third of them is aligned.

13.3 Buffers and the tile loader
--------------------------------

Each slot of the gradient buffer, which alternates by pair as in section
3.2, is a pair of 64x256 macros, ``u_grad{0,1}_low`` and
``u_grad{0,1}_high``. Lane cycle ``2 * y + h`` writes word ``2 * y + h`` of
both macros of its slot, and a pair fills 32 of the 64 words. Pixel i of a
macro word takes bits ``64 * i + 63`` to ``64 * i`` with the fields of
section 3.2, and pass 2 reads the low 9 bits of each gradient field. The
columns that each macro holds are given below.

==================  ==============================  ==================================
Macro               Pixels of the half row          Column of pixel i (0 to 3)
==================  ==============================  ==================================
``u_grad*_low``     0 to 3                          ``8 * h + i``
``u_grad*_high``    4 to 7                          ``8 * h + 4 + i``
==================  ==============================  ==================================

Each of the four source queue entries is a pair of 128x64 macros,
``u_source{0..3}_low`` and ``u_source{0..3}_high``. Beat b of a block (64
beats in raster order, four pixels a beat) holds row ``b / 4`` and the
quarter ``q = b mod 4`` of that row, columns ``4 * q`` to ``4 * q + 3``.
It writes one macro, at address ``2 * (b / 4) + q / 2``, as below. A block
fills 32 of the 128 words of each macro.

=======  ===============  ==================  =======================
Quarter  Columns          Macro               Address
=======  ===============  ==================  =======================
0        0 to 3           ``_low``            ``2 * (b / 4)``
1        4 to 7           ``_high``           ``2 * (b / 4)``
2        8 to 11          ``_low``            ``2 * (b / 4) + 1``
3        12 to 15         ``_high``           ``2 * (b / 4) + 1``
=======  ===============  ==================  =======================

Word k of ``u_source*_low`` then holds the same pixels as word k of
``u_grad*_low``, and likewise for the high macros. Cycle k of pass 2 reads gradient
word k of both macros of the pair's slot and source word k of both macros
of the block's entry, which is pass 1's order. The strip mapping of section
3.2 is not needed.

A reference window is 66 rows of three 256-bit words. Each word holds 24
samples of one row, sample i in bits ``10 * i + 9`` to ``10 * i``, and bits
255 to 240 are not used. Word ``3 * row + n`` holds columns ``24 * n`` to
``24 * n + 23``. Even words go to the even bank and odd words to the odd
bank, at address index / 2. A bank holds 99 words (addresses 0 to 98)
of its 256, and a reference 198 words. A tile pair is 396 words, which the
port takes within the 512 cycles of a 16-pair block. A block of 12 pairs or
fewer spends 384 cycles or less in the passes, so a stream of such blocks
runs at the rate of the ``ref_`` port, as in ``motion_search`` (792 words
against 12 x 64 = 768 cycles).

The ``ref_`` bus fans out from the middle of the north edge to banks about
150 um away on either side, and up to 84 um along their pin channels. The
port's inputs are therefore registered beside the pins, and
``tile_loader`` writes the word taken at one edge into its bank at the next
edge, in a cycle of its own. That path keeps 1,000 - 30 - 55 - 40 = 875 ps,
less the register's clock-to-output, for about 230 um of buffered wire.

13.4 Solver and pass 2
----------------------

Cycles in this section are counted from the cycle in which pass 1 of
pair n writes its first gradient word. Pass 1 of pair n writes word k in
cycle k, pass 2 of pair n
reads it in cycle 32 + k, and pass 1 of pair n + 2, which shares the slot,
writes it in cycle 64 + k.

A subblock (i, j) covers columns ``4 * i`` to ``4 * i + 3`` of rows
``4 * j`` to ``4 * j + 3``, and its pixels lie in half ``h = i / 2``. Its
window of section 2.2 takes terms of half h alone, the neighbour column
included, and of rows up to 4j + 4, so its last terms are formed in cycle
``8 * j + 8 + i / 2`` for j from 0 to 2 and ``30 + i / 2`` for j = 3.
Subblocks (0, j) and (1, j) are therefore finished in one cycle and (2, j)
and (3, j) in the next, four every eight cycles for j from 0 to 2 and the
last four six cycles after those of j = 2. Pass 2 first uses subblock
(i, j) in cycle ``32 + 8 * j + i / 2``, 24 cycles after its last terms
are formed, or 26 for j = 3. The product and accumulate pipeline takes
about three of them, so the sums are complete about 21 cycles before pass
2 first uses the offset. In ``motion_search`` the same figure is about 52
cycles.

The sums arrive in bursts of two in one cycle, and a short queue in front of
the one pipelined solver holds a burst. The solver accepts a subblock each
cycle, so the queue holds at most two subblocks and the fourth of a subblock
row waits two cycles. From the cycle in which a subblock's sums are complete
to the cycle in which its offset is valid, queue wait included, the solver's
latency is budgeted at 20 cycles or less, which leaves one cycle of the 21.
The offsets are kept in two tables that alternate by pair, as in
``motion_search``.

Pass 2 of pair n is timed by its own pass 1 alone. It reads word k in
cycle 32 + k, two cycles after its last lane beat, whether or not another
pair follows, and ends before pass 1 of pair n + 2 begins (design review
X-1 and X-6). In a sustained stream that is the cycle in which pass 1 of
pair n + 1 writes its first word. Pairs n and n + 2 share a gradient slot
and an offset table. The last read of pass 2 of pair n is in cycle 63 and
the first write of pair n + 2 in cycle 64 at the earliest, and the first
sums of pair n + 2 are complete about cycle 75, after pass 2 of pair n has
used and cleared the offset table. A pass 2 that started d cycles late
would read word ``32 - d`` in cycle 64 while word 0 is written, and a
single-port macro takes one access a cycle. Its clear of the offsets at
the end would also wipe offsets of pair n + 2. A pass 2 that waited for
pair n + 1 would never start for the last pair before a BIST start, whose
request waits for empty passes, and a pair that followed 150 cycles late
would hold pair n over the 168-cycle cap. RTL assertions check that every offset that pass 2 uses is
valid and that no gradient macro is read and written in one cycle.

13.5 Latency
------------

The latency from the cycle a pair is accepted on ``cand_`` to the cycle its
cost enters the argmin is budgeted below, at eight lanes. The pending-pair
register opens only in the last eight cycles of the running pair's
32-cycle interval, counted from that pair's start, and holds one pair.

==============================================================  ======
Step                                                            Cycles
==============================================================  ======
wait in the pending-pair register                               8
pass 1, 32 words, with fetch, gradient, product and write       40
pass 2, 32 words, with read, refine, SAD and accumulate         40
cost and argmin                                                 4
total, against the cap of 168                                   92
==============================================================  ======

The acceptance rules of section 3.3 hold unchanged, so once started a pair
never stalls.

13.6 Memories
-------------

The derivative has 22 macros, each behind a wrapper with its collar and
scan bypass as in section 4. The instance names below are used by the
floorplan scripts and the flag table of the interface description.

=============================================  ====================  ==============  ===========  ==============================================
Instances                                      Macro                 Size (um)       Area (um2)   Use
=============================================  ====================  ==============  ===========  ==============================================
``u_ref{0,1}_tile{0,1}_{even,odd}`` (8)        ``fakeram7_256x256``  33.25 x 84.0    22,344.0     windows, 3 words a row, 99 of 256 words a bank
``u_grad{0,1}_{low,high}`` (4)                 ``fakeram7_64x256``   33.25 x 46.8    6,224.4      pixels 0 to 3 and 4 to 7 of a half row,
                                                                                                  32 words a pair
``u_source{0..3}_{low,high}`` (8)              ``fakeram7_128x64``   16.72 x 21.6    2,889.2      pixels 0 to 3 and 4 to 7 of a half row,
                                                                                                  32 of 128 words
``u_rate0``, ``u_rate1``                       ``fakeram7_64x28``    14.63 x 6.0     175.6        rate table of each reference, unchanged
total (22)                                                                           31,633.2
=============================================  ====================  ==============  ===========  ==============================================

The macros take 31,633.2 um2 against the 15,968.2 um2 of ``motion_search``.
The 256x256 macro has the 218 ps access time, the 50 ps setup and hold and
the typical-only view of the other macros. The read path of section 4
keeps its budget at 1,000 ps, with 91 ps more than at 0.909 ns, and every
figure that depends on a macro is an estimate.

13.7 Sizes
----------

The derivative's netlist has 49,584 cells and 7,431.5 um2 after
synthesis, with 10,558 registers and 3.4% SLVT cells (run r53), against
29,304 cells, 4,483.8 um2 and 6,688 registers of ``motion_search`` (run
r52). Units that work on every pixel of a cycle double, and the BIST
collars and bypass scale with the macro data bits (3,640 against 1,848).
The counts by unit are compared below, before the tree, repair and hold
buffers. The wrappers' collar logic is merged with the top level by
synthesis, so the last row holds the BIST controller, the wrappers, the
reset stages and the top level.

=====================================================  ===========  ===========  ==========================================
Part                                                   Run r52      Run r53      Scaling
=====================================================  ===========  ===========  ==========================================
gradient lanes and correlation sums                    4,689        6,907        nine term lanes against five, two
                                                                                 subblocks a cycle
flow solver                                            895          1,011        one solver and its queue
tile fetch and alignment                               7,756        14,276       256-bit captures, 18-sample segments
refinement lanes and distortion                        3,444        6,545        eight lanes
packet decode, loaders, rate and argmin                3,391        3,532        256-bit port and write registers
pass sequencer                                         2,205        3,485        32-word addresses, two offsets a beat
BIST controller, wrappers, reset stages and top level  6,924        13,828       data bits of the macros
total after synthesis                                  29,304       49,584
=====================================================  ===========  ===========  ==========================================

The pass sequencer grows by more than its addresses because it looks up
two offsets for each pass-2 beat. The count stays far within the limits'
ceiling of 100,000 cells.

The routed layout of run r55 has 65,696 placed cells of 9,584.7 um2,
with the tree, repair, hold, spare and tie cells, of which 2.2% are SLVT
cells, and 980,867 um of wire.

13.8 Outline
------------

The outline is a 2:1 rectangle with the long side east-west, at 53%
starting utilization, with the core six rows (1.62 um) in from every edge
as in section 7.1. A die of W x W/2 has a core of
(W - 3.24) x (W/2 - 3.24) um, which must be (A + 31,633.2) / 0.53 um2 for
a cell area A. The netlist's 7,431.5 um2 (run r53) gives a core of
73,707 um2 and W = 388.81 um. The smallest 2:1 die on the kit's grid at
least that wide, 7,210 sites by 721 rows, would start at 52.9%.

That die is not taken because of the west strip. The floorplan of section
13.9 stands the reference groups against the east edge and the rate
tables against the west edge, at the same height as the first reference
bank. On the die of 721 rows that bank would stand 13.4 um east of the
rate tables, under the 14 um channel of section 7.2. Each row that the
die gains, with its ten sites, moves the banks 0.54 um east, so the die
of 722 rows leaves 13.9 um and the die of 723 rows 14.5 um. The die is
therefore 7,230 sites of 0.054 um by 723 rows of 0.27 um, the smallest
2:1 die that keeps the channel, listed below.

==================================  ===========================================
Item                                Value
==================================  ===========================================
die                                 390.42 x 195.21 um (7,230 sites by 723 rows)
die area                            76,214 um2
core                                387.18 x 191.97 um
core area                           74,327 um2
starting utilization                52.6%
==================================  ===========================================

The limits hold the die area to at most 78,124 um2. The floorplan check
measures the same die and 52.6% on the layout of run r55.

13.9 Floorplan
--------------

The regions follow section 7.2, with the pin sides of ``motion_search``.
They are listed below.

===========================  ==============================================================
Region                       Contents
===========================  ==============================================================
north band, 84 um            each reference's four banks as two facing pairs with a 14 um
                             channel each, pairs abutted on their pinless edges, 161.0 um a
                             group, reference 1 flush with the east edge and reference 0
                             36 um to the west, ``tile_loader`` and the ``ref_`` pins in
                             the gap
under each reference group   its gradient buffer's ``_low`` and ``_high`` macros stacked in
                             one column under the group's inner middle bank, pins toward
                             the lanes
middle                       fetch capture and alignment at the foot of the two inner
                             channels, the eight gradient lanes, sums and solver between
                             the two columns
southwest                    the eight source macros as two columns of four beside the
                             ``src_`` pins, the rate tables beside the ``cand_`` pins
south, centre to east        refinement lanes, distortion sum, cost and argmin at the
                             ``res_`` pins
southwest corner             ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
                             ``scan_out``, and the first buffer of the clock trunk
===========================  ==============================================================

A 64x256 macro has all its 523 pins on one 46.8 um edge. Two of them side
by side under the middle banks would face opposite ways, and one of them
would send its 512 data nets around the other (design review X-2). Each
buffer's two macros are therefore stacked under one bank, whose width they
share (33.25 um). In reference 0's group the inner middle bank is the third
from the west, and in reference 1's group the second. Both columns then
face the lanes between them. The sizes of the north band and the columns,
as the floorplan script places them in the core of section 13.8, are
checked below.

==========================================  ==========================================
Item                                        Value
==========================================  ==========================================
reference group, 4 x 33.25 + 2 x 14         161.0 um
two groups and the gap                      358.0 um of the 387.18 um core width
strip west of reference 0                   29.11 um, more than 14 um
``ref_`` pins, 268 at 0.096 um              25.7 um, within the 36 um gap
lanes between the two columns               130.5 um
column, bank over ``_low`` over ``_high``   from the core's south edge to its north
                                            edge, 191.97 um, with gaps of 12.2 and
                                            2.16 um
source columns, 4 x 21.6 + 3 x 2.16         92.9 um tall, 33.44 um wide
==========================================  ==========================================

The 14 um rule of section 7.2 applies in the row direction, and
``motion_search`` leaves 7.4 um under its gradient buffers. Every macro has
its lowest pin 48 nm above its lower edge, on its pin edge. The bank above
each column faces the same way as the column, so the ``_low`` macro stands
2.16 um under the bank. Abutted, the wire into the bank's ``rd_out[0]``
broke the M4 spacing rule against the ``_low`` macro's obstruction (run
r42). A ``_high`` macro 2.16 um under the ``_low`` one would leave 10.0 um
to the core's south edge, less than a channel, so it stands flush with
that edge, 12.2 um under the ``_low`` macro. The rate tables stand on the
west edge one channel above the source columns, from 106.9 to 121.1 um
above the core's south edge, in the strip west of reference 0's banks,
14.5 um west of its first bank.

The macros block M1 to M4, so M6 is the only horizontal signal layer over
the north band and the gradient columns, and it carries the read and
write nets of the banks. Cells placed among the bank pins of a channel
send their own nets over the next bank on M6 and take the channel's lower
layers from the read nets. Each reference channel is therefore kept free
of cells over the band of its read-data pins by a hard placement
blockage, and the placer aims at routability with a target of 0.9, which
took the global route from 798 to 220 tracks in the router's reserve
with no edge short of tracks (run r42).

13.10 Clock
-----------

The farthest clock sinks are about 600 um (Manhattan) from the southwest
pin, against about 430 um in the ``motion_search`` die, whose tree reached
its latest sink at 282.7 ps (run r36). Scaled by distance that is about
390 ps, over the specification's 350 ps, and the four-lane tree already has
its trunk of ``BUFx24`` buffers on M6 and M7. The four-lane tree's delay is
therefore split into the trunk, about 180 um from the pin to the root, and
the leaf tree below the root, which spans about 215 um to its farthest
sink (design review X-3).

With leaf trees of 215 um, the farthest sinks need at least
598 - 215 = 383 um of trunk, 203 um more than in ``motion_search``, and
the trunk's ``BUFx24_ASAP7_75t_SL`` buffers on M7 carry the clock at about
0.37 to 0.41 ps/um at SS, or 0.39 to 0.43 ps/um with the 5% derate. A
root 385 um from the pin with a 200 um leaf tree then arrives at about
350 ps, with no margin (design review X-7). The derivative therefore
shortens the leaf trees and carries the rest of the distance on a trunk
spine. The spine runs east-west at mid-height of the core from the
trunk's end, with a branch along the north band, and feeds leaf roots
about 100 um apart, so that each leaf tree covers a tile of about 100 x
200 um or less and spans about 160 um or less. The branches from the pin
to the leaf roots are balanced in delay, and each leaf tree keeps the
20 ps bound of section 6. The trunk's delay per micron and each leaf
root's span and delay are measured at the trial tree.

The limits of 350 ps insertion delay and 80 ps skew at SS hold at every
sink, macro clock pins and clock gates included, as the project's clock
script measures them. A trial tree on the first placement was to show
every sink within 330 ps, 20 ps under the limit, before the outline is
frozen.

The trial trees of run r41 did not meet that bar. The tree builder
balances the sinks of one tree but not one tap's tree against another's,
so the planned trunk with a north and a south branch and four taps
reached its sinks from 303.4 to 401.8 ps. The four-lane unit's single
trunk to one root at the centre of the sinks, with the builder's slew aim
lowered to 45 ps, reached them from 293.5 to 347.0 ps, within the
specification's limits by 3.0 ps and 26.4 ps.

The derivative was first built with that tree, a trunk of three
``BUFx24_ASAP7_75t_SL`` buffers on a 0.16 um wire of M6 and M7, and
reached every sink of the routed layout of run r42 within 340.8 ps. Each
of those buffers took 39 to 40 ps whatever the length of wire it drove,
and the macro clock gates, hung on the register tree after it was built
with their long wires on its nets, made one level-three branch 16 ps
later than the rest (run r46). The derivative is now built as follows.

* The trunk has three ``BUFx24_ASAP7_75t_SL`` buffers, at the pin, at
  the corner of an L and at the root, on a 0.288 um wire of M6 and M7.
  The first net runs about 172 um east along the pin's row and the
  second about 49 um north to the root, each as one straight wire
  (``CLOCK_TRUNK_CORNER`` = 1).
* Each macro's clock gate is fed from the register tree through a buffer
  of its own placed at the tree's pin nearest to the gate, so that the
  wire to the macro loads that buffer. Only a gate within 30 um of the
  tree's pins may join a net directly. Each feed is chosen with all the
  gates in place, and a picosecond added to the latest sink weighs ten
  times a picosecond of the macro's distance from the registers' median.

A trunk of two buffers with one net from the pin to the root was routed
48 um up the west edge on M5 at minimum width before it reached the wide
layers, and in the die of section 13.8 its latest sink came at 362.1 ps
(run r53).

On the routed layout of run r55 every sink, macros included, is reached
within 330.4 ps (the clock pin of ``u_grad1_low``), 19.6 ps under the
limit, and the earliest at 287.7 ps (``u_ref1_tile1_odd``), a skew of
42.6 ps. The trunk reaches the root in 125.9 ps. The tree stage's
estimate does not see the trunk's width and read it about 35 ps slow on
the layout of run r46, so the routed layout, not the tree stage, shows
the margin. Taps balanced in delay by the trunk script were not built.

13.11 Power and IR drop
-----------------------

The derivative runs at 1.0 GHz, where the specification gives its macro
powers, and they are not scaled by the clock. The specification gives no
figure for the 256x256 macro. The plan takes 6.0 mW, the figure of two
256x128 macros, as an estimate. That is the power density of the 256x128
macro (about 2.1 mW per 1,000 um2), so the grid over the large macros
keeps the pitch of section 7.3. The IR analysis takes the macro powers
below.

=====================================  =====  ============  ==========
Macro                                  Count  Each          Total
=====================================  =====  ============  ==========
``fakeram7_256x256``                   8      6.0 mW        48.0 mW
``fakeram7_64x256``                    4      3.0 mW        12.0 mW
``fakeram7_128x64``                    8      1.5 mW        12.0 mW
``fakeram7_64x28``                     2      0.5 mW        1.0 mW
total                                  22                   73.0 mW
=====================================  =====  ============  ==========

A copy's draw has three parts, as in section 11: the specification's
macro figures above, the power of the macro views' own Liberty, and the
logic. Release 2.1's macro views drew 18.30 mW (run r29). With twice the
data pins and four gradient macros accessed in nearly every cycle they
are about 30 mW at eight lanes (design review X-8). Release 2.2's logic
drew 16.96 mW at 1.1 GHz (run r36), which scaled by the cell count and the
clock is about 28 mW. A copy then draws about 131 mW, or about 208 mA at
0.63 V, an estimate to be set from the workload on the first layout. The
static drop keeps the shares of section 7.3. The block's share, from its
M9 pins to its cells with ideal supplies at the pins, is 2.0% per rail
(12.6 mV), and the SoC grid's share is 1.0% (6.3 mV), which must now carry
two copies of about 210 mA. On the layout of run r55 a copy draws
122.84 mW on the workload at SS, 98.24 mW of it in the macro group and
24.60 mW in the logic, 4.14 mW of which is the clock, about 195 mA. The
block's static drop is 0.94% on the worse rail (run r55). The integration
notes give the SoC grid these figures.

13.12 Test
----------

One ``bist_controller`` runs March C- on all 22 macros in parallel over the
256-step address sequence of section 5.1, and each collar ignores the steps
past its macro's depth (64 words for the gradient buffers and rate tables,
128 for the source macros, 256 for the reference banks). The test lasts
10 x 256 = 2,560 cycles plus the four of start and drain, 2,564 cycles,
against the limit of 40,000. The 22 pass flags return in bits 53 to 32 of
the status packet, and the fault-seen bit ORs the failures of all 22
(interface description, section 8.4, and design review X-4).

Every wrapper keeps the test-mode behaviour of section 5.2. The key of a
reference bank is now ``{address[7:0], write enable, chip enable}``, ten
bits, which still lines up with the 10-bit samples. Every macro has a clock
gate of its own in its wrapper, enabled by its chip enable as the macro
sees it, with ``scan_en`` on the gate's test enable, as in section 11.2.
There are 22 macro clock gates.

Scan uses 16 chains, balanced within 2%, stitched by placed location as in
section 5.2. The netlist has 10,558 registers (run r53), so a chain holds
659 or 660 flops.

With ``test_mode`` high at the functional clock, a pair that runs alone, as
section 5.3 defines it, sees the macro inputs below in each capture cycle.

=========================  ======================  ==========================  =====  ============================
Capture of                 Write data              Address                     Write  Chip enable
=========================  ======================  ==========================  =====  ============================
reference read k,          last word taken on      each bank's address for     0      1 if read k + 1 is issued in
both banks                 ``ref_``, discarded     read k + 1, after read 17              that cycle, else 0
                           words included          that of a read of row 17
gradient macros,           the pair's pass-1       word k + 1, word 0 after    0      1, 0 after beat 31
pass-2 beat k              word 31 of that macro   beat 31
source macros,             last beat taken on      word k + 1, word 0 after    0      1, 0 after beat 31
pass-2 beat k              ``src_``, both macros   beat 31
rate tables                as section 5.3          as section 5.3              0      as section 5.3
=========================  ======================  ==========================  =====  ============================

A read of row 17 would use the words three indices above those of read
17. A pair that runs alone issues its reads in the cycles of section 13.2,
so reads 0 to 8 are followed by a read in the next cycle and reads 9 to 17
are not. The reference banks' chip enable in the capture of read k is
therefore 1 for k from 0 to 8 and 0 for k from 9 to 17. The lanes take the
single strip's segments, and each beat forms the terms of its neighbour
column from the same footprint as its pixels (section 13.2). Every pass-2
beat sees the same pair's word 31 of each gradient macro and the last
source beat under a key that changes with the beat, and takes the low 9
bits of each folded gradient field.

13.13 Verification
------------------

The testbench drives the 256-bit reference port at ``LANES`` = 8, and its
interval rule is one pair per 256/LANES cycles at every accepted lane
count. Its other runs keep their meaning, and the four-lane runs pass
unchanged on ``motion_search``. The sustained workload prints
``FIGURE pair_interval``, exactly 32 at eight lanes, and
``FIGURE pair_latency_max``, at most 168. The BIST run prints
``FIGURE bist_cycles`` over the 22 macros and reads every flag back by
packet, and the BIST fault run plants one fault per macro type.

13.14 RTL freeze
----------------

The derivative's RTL is frozen with that of ``motion_search`` (section
10), as of the flow arithmetic of section 2. Its coverage of lines and
branches is 100% with one exclusion, which a property proof supports
(``make fetch-queue-proof``, run r53). A change to the derivative's RTL
needs a reason from a report, a review or a failing test.

The outline is frozen with it as the die of section 13.8, on which the
derivative is handed off as release 3.1 (integration notes, section 14).
Its sizes are listed below.

==================================  ===========================================
Item                                Value
==================================  ===========================================
die                                 390.42 x 195.21 um (7,230 sites by 723 rows)
die area                            76,214 um2
core                                387.18 x 191.97 um
starting utilization                52.6%
cells after synthesis               49,584 (runs r53 and r55)
placed cells                        65,696, 9,584.7 um2 (run r55)
==================================  ===========================================
