.. =====================================================================
.. interface.rst   Ports, packets and buffer rules of motion_search
.. =====================================================================

=========================================
Motion search unit: interface description
=========================================

1. Overview
===========

``motion_search`` scores full-pel vector pairs for one 16x16 block at a time
and returns the cheapest pair of each block. The host loads a reference tile
pair on the ``ref_`` port, the source block with its weights on the ``src_``
port, and sends a block header and its pairs on the ``cand_`` port. One result
packet per block leaves on the ``res_`` port. Configuration and memory BIST
use the ``cand_`` port as well, and the BIST status returns on ``res_``.

All data ports are valid/ready. A transfer happens on a rising edge of ``clk``
where valid and ready are both high. A sender must hold valid and its data
stable until the transfer. Ready may change in any cycle and never depends on
valid or data in the same cycle.

2. Ports
========

The ports of the block are listed below. Widths are in bits.

=================  =====  =====  ==========  ==============================================
Port               Dir    Width  Edge        Description
=================  =====  =====  ==========  ==============================================
``clk``            in     1      southwest   clock, 1.1 GHz (200 MHz in scan shift)
``rst_n``          in     1      southwest   synchronous reset, active low
``test_mode``      in     1      southwest   scan test, macros disabled and bypassed
``scan_en``        in     1      southwest   scan shift enable, clock gate test enable
``scan_in``        in     16     southwest   scan chain inputs, one per chain
``scan_out``       out    16     southwest   scan chain outputs, one per chain
``ref_valid``      in     1      north       reference word valid
``ref_ready``      out    1      north       reference word accepted
``ref_data``       in     128    north       12 samples of 10 bits in bits 119:0
``ref_word``       in     9      north       word index in the window, 0 to 395
``ref_side``       in     1      north       0 for reference 0, 1 for reference 1
``ref_last``       in     1      north       last word of the tile pair
``src_valid``      in     1      west        source beat valid
``src_ready``      out    1      west        source beat accepted
``src_data``       in     64     west        4 pixels of {weight[5:0], sample[9:0]}
``src_last``       in     1      west        last beat of the block
``cand_valid``     in     1      west        packet valid
``cand_ready``     out    1      west        packet accepted
``cand_data``      in     64     west        packet, section 4
``res_valid``      out    1      east        result packet valid
``res_ready``      in     1      east        result packet accepted
``res_data``       out    64     east        result packet, section 5
=================  =====  =====  ==========  ==============================================

3. Reset
========

``rst_n`` is a synchronous reset, active low, sampled on the rising edge of
``clk``. The block registers it at its pin and resets its logic two cycles
later, all of it on the same edges. Below, edge R is the first rising edge
that samples ``rst_n`` low and edge E the first one that samples it high
again, so a reset of one cycle has E = R + 1.

The ports behave as follows.

==============  ===================================================================
Edges           Ports
==============  ===================================================================
up to R         as in normal operation, so a transfer can be made at R
R + 1 to E + 2  ``ref_ready``, ``src_ready`` and ``cand_ready`` low, no transfer
R + 1 on        ``res_valid`` low until a packet requested after the reset
E + 3           first edge at which ``ref_``, ``src_`` or ``cand_`` can accept
==============  ===================================================================

The logic holds its reset values at the edges R + 2 to E + 1. A port whose
valid is high at edge E + 2 accepts at E + 3, unless a rule of section 4.3
or 6 makes the transfer wait, as it does for a BIST start. A port first
offered later accepts as after any idle cycle. With ``res_`` idle, a status
request taken at E + 3 is on ``res_`` after edge E + 5. A reset of one
cycle therefore closes the input ports from R + 1 to R + 3 and resets the
logic at R + 2. A second reset whose edge R comes before the first one's
E + 3 keeps the ports closed without a gap, and its edges count from its
own R and E.

A reset in the middle of traffic discards everything in flight. A
transfer made at edge R is taken and discarded on every port, with no
effect after the reset. A RATE packet taken at R is not written and a
BIST start taken at R writes no macro. A transfer made before R is
handled as in normal operation until the logic is reset, so a RATE packet
taken at R - 1 or earlier is written, and a BIST start taken at R - 1 or
earlier starts a test that the reset then stops (section 5). A result or
status packet on ``res_`` before R can be taken at R, and one not taken
by R is lost. With ``res_`` idle, a status request taken at R - 3 or
earlier is on ``res_`` before R, and one taken at R - 2, R - 1 or R gets
no packet. The state of the block after the reset is given below.

=============================  ============================================
State                          After reset
=============================  ============================================
tile buffers                   both empty, the next tile pair goes to buffer 0
source queue                   empty, the next block goes to ``u_source0``
open block, pending pair       none, the next ``cand_`` packet is decoded afresh
passes and results             idle, no result packet is sent for a lost block
lambda                         0
rate tables                    kept, undefined after power-up or a reset during a test
BIST status                    ``done``, ``running``, ``fault seen``, pass flags and ``cycles`` 0
=============================  ============================================

``test_mode`` does not change the reset. No data port output depends on an
input in the same cycle. A ``scan_out`` pin is 0 while ``test_mode`` is 0
and shows its chain's last register while it is 1. Releases up to 2.1
closed the readies at edge R itself, reset the logic at the edges R to E -
1 and accepted from E + 1.

4. Candidate packets
====================

Bits 63:60 of ``cand_data`` give the packet type. Other type codes are
accepted and discarded. Unused bits are ignored.

===========  =========  ==============================================================
Type         Code       Fields
===========  =========  ==============================================================
HEADER       ``4'h1``   tag [59:44], pairs minus one [43:40], predictors [27:0]
PAIR         ``4'h2``   vectors [27:0]
LAMBDA       ``4'h3``   lambda [15:0], unsigned
RATE         ``4'h4``   table [40], address [37:32], entry [27:0]
BIST         ``4'h5``   operation [0]: 0 starts the test, 1 requests the status
===========  =========  ==============================================================

The predictors of a header and the vectors of a pair share one layout of four
7-bit two's complement components.

==========  =============================
Bits        Component
==========  =============================
27:21       reference 0, horizontal (x0)
20:14       reference 0, vertical (y0)
13:7        reference 1, horizontal (x1)
6:0         reference 1, vertical (y1)
==========  =============================

4.1 Blocks and pairs
--------------------

A header opens a block of 1 to 16 pairs, and exactly that many PAIR packets
must follow. Pairs are numbered from 0 in the order they arrive. A header that
arrives while a block is still open, and a PAIR packet with no open block, are
accepted and discarded. LAMBDA, RATE and BIST status packets may be sent
between the pairs of a block.

Block k, counted from reset or from the last BIST start that began a test,
uses the k-th tile pair and the k-th source block loaded after it. A pair is
taken from the port only when its block's tile pair and source block are
complete. The first pair of a block is taken only when a result slot is free
for the block (two slots, each held from the block's first pair until its
RESULT packet is taken on ``res_``), so a stalled ``res_`` port holds
``cand_`` and never a pass. ``cand_ready`` is low in the cycle after a PAIR
packet is accepted.

4.2 Lambda and rate tables
--------------------------

Lambda and the rate-table entries that a pair uses are the values in force
when the pair is accepted. A LAMBDA or RATE packet accepted after a pair never
changes that pair's cost, and every pair accepted after it sees the new value.

A rate-table entry holds the horizontal rate in bits 13:0 and the vertical
rate in bits 27:14, both unsigned. Table r serves reference r and is addressed
by the magnitude of one component of the vector difference.

4.3 BIST packets
----------------

A status request is accepted whenever ``cand_ready`` is high and queues one
status packet. While ``res_`` is stalled, up to 256 requests are taken: 255
wait, and one more is loaded onto the port if the port held no block result.
A further one then waits at the ``cand_`` port.

A start request waits at the port until the block is idle: no open block,
no pair pending or in either pass, no configuration write in progress, and no
tile pair or source block partly written. A start request whose valid is
first sampled at edge F holds ``ref_ready`` and ``src_ready`` low from edge
F + 1 while it waits, except that a tile pair or source block already begun
may be completed. It is taken at F + 2 at the earliest, and only if both
loaders are idle with their readies low at F + 1, so a first tile word or
source beat is never taken on the edge of the start.

For a start taken at edge S, ``ref_ready`` and ``src_ready`` are low and
``cand_ready`` is high only for BIST packets at the edges S + 1 to
S + 2,566. A tile word, source beat or other packet held at its port is
taken at S + 2,567 at the earliest. A start request taken from edge S + 1 to
S + 2,566 is accepted and discarded, and one whose valid is first sampled at
S + 2,566 or later waits as any start does, so it is taken at S + 2,568 at
the earliest and starts a test of its own. A start request that arrives
while a block is open is also accepted and discarded, because the block's
remaining pairs could never pass it on the port. The host sends a start
after a block's last pair.

The test writes zeros into every macro as its last step, so it empties both
tile buffers and the source queue, and leaves the rate tables at zero. The host
must load them again. A block result already waiting on ``res_`` is kept.

5. Result packets
=================

Bits 63:60 of ``res_data`` give the packet type.

===========  =========  ==============================================================
Type         Code       Fields
===========  =========  ==============================================================
RESULT       ``4'h8``   tag [59:44], best pair [43:40], pairs minus one [39:36],
                        out-of-range flag [32], cost [27:0]
STATUS       ``4'h9``   done [59], running [58], fault seen [57], pass flags [47:32],
                        cycles [23:0]
===========  =========  ==============================================================

Unused bits are 0. Block results leave in block order. A status packet waits
until no block result is waiting, and then goes next.

The best pair is the one with the lowest cost. Of pairs with equal cost the
earliest wins. The out-of-range flag is 1 only when every pair of the block
is out of range (section 6.3). The result then gives pair 0 at cost
``28'hFFFFFFF`` and must not be used. A block with at least one pair in range
returns a pair in range with the flag at 0. Note that releases 1.0 and 1.1
set the flag when any pair of the block was out of range.

In a status packet, ``done`` is 1 once a test has finished since reset and
``running`` is 1 while a test runs. Pass flag i is 1 if macro i passed the
last finished test (table below). ``fault seen`` is 1 once any test that
finished since reset has failed on any macro, and only a reset clears it, so a
passing test after a failing one sets every pass flag to 1 and leaves
``fault seen`` at 1. ``cycles`` is the length of the last finished test in
clock cycles, from the edge that accepts the start request to the edge where
``done``, the pass flags and ``fault seen`` are updated. Releases 1.0 and
1.1 had no ``fault seen`` and returned bit 57 as 0.

These three fields are written on the same edge, so the first status packet
whose pass flags show a failed macro also has ``fault seen`` at 1. Every test
takes 2,564 cycles, so a test accepted at edge S ends at edge S + 2,564,
where ``done`` and the flags are written. ``running`` is 1 in the state
after edges S + 1 to S + 2,563.

A status packet carries the state after the edge before the one that loads
it onto ``res_``, and a packet held on a stalled port is not updated. With
``res_`` idle, no block result waiting and none decided in the next two
cycles, a status request taken on ``cand_`` at edge E is loaded at edge
E + 2 and carries the state after edge E + 1. A request taken on the edge
that ends a test, or on the edge before it, therefore returns that test's
flags with ``done`` at 1 and ``running`` at 0. One taken two edges before the
end returns ``running`` at 1 and the flags of the test before. A block result
decided within two cycles of the request goes first (section 7).

A reset during a test stops it. After the reset, ``running``, ``done``, every
pass flag, ``fault seen`` and ``cycles`` are 0, and the interrupted test
leaves no record. The test has already written the macros, so the contents
of every macro, the rate tables included, are undefined and the host must
load the rate tables again.

=======  ============================  =======  ============================
Flag     Macro                         Flag     Macro
=======  ============================  =======  ============================
0        ``u_ref0_tile0_even``         8        ``u_grad0``
1        ``u_ref0_tile0_odd``          9        ``u_grad1``
2        ``u_ref0_tile1_even``         10       ``u_source0``
3        ``u_ref0_tile1_odd``          11       ``u_source1``
4        ``u_ref1_tile0_even``         12       ``u_source2``
5        ``u_ref1_tile0_odd``          13       ``u_source3``
6        ``u_ref1_tile1_even``         14       ``u_rate0``
7        ``u_ref1_tile1_odd``          15       ``u_rate1``
=======  ============================  =======  ============================

6. Buffers
==========

6.1 Reference tiles
-------------------

Each reference has a window of 72 columns by 66 rows of 10-bit samples,
stored as 396 words of 12 samples. Word ``row * 6 + n`` holds columns
``12 * n`` to ``12 * n + 11`` of that row, sample i of the word in bits
``10 * i + 9`` to ``10 * i``. Even words go to the even bank and odd words to
the odd bank, at address ``row * 3 + n / 2``.

There are two tile buffers per reference. A tile pair (both references) is
written into one buffer index, in any word order, and becomes complete with
the word that carries ``ref_last``. A word that is not sent keeps the
buffer's earlier contents, and a word sent twice keeps its later data. The
loader then moves to the other index. A buffer is released after the last
pass-1 read of the last pair of its block. ``ref_ready`` is low while the
buffer to be written is still in use. Word indices above 395 are accepted
and discarded, and such a word that carries ``ref_last`` still completes the
tile pair.

6.2 Source blocks
-----------------

A source block is 64 beats in raster order. Beat b holds row ``b / 4``,
columns ``4 * (b % 4)`` to ``4 * (b % 4) + 3``, pixel i in bits ``16 * i + 15``
to ``16 * i``, with the weight in the upper 6 bits and the sample in the lower
10. The beat with ``src_last`` completes the block, and must be the 64th. The
source queue holds four blocks in ``u_source0`` to ``u_source3``, used in
turn. ``src_ready`` is low while the next buffer is still in use by pass 2.

6.3 Vector ranges
-----------------

The block is anchored at column 28 and row 25 of each window. A pair is in
range when every horizontal component lies in -27 to +27 and every vertical
one in -24 to +24, so that its 18x18 footprint lies inside both windows. A
pair out of range is not fetched. It takes its place in the passes like any
other pair and is scored at the largest cost, ``28'hFFFFFFF``. Predictors may
take any value.

7. Requests that meet
=====================

The outcome where two requests meet on one buffer or resource is given
below.

==========================================  ===========================================================
Case                                        Outcome
==========================================  ===========================================================
tile word for a buffer in use by the fetch  not accepted until the buffer is released
source beat for a buffer in use by pass 2   not accepted until the buffer is released
RATE write and a rate read of an earlier    the read comes first, the pair sees the old entry
pair
LAMBDA write and a pair in flight           the pair keeps the lambda of its acceptance
pass 1 of pair n+1 and pass 2 of pair n     run together in the two gradient buffers
BIST start and a first tile word or beat    the word or beat waits, the start is taken first
BIST start and an open block                the start is accepted and discarded
BIST start and pairs still in the passes    the start waits until the passes are empty
status request and a waiting block result   the block result is sent first
status request and a result decided next    the block result is sent first, then the status packet
two status requests                         two status packets, each with the state at its load
==========================================  ===========================================================

8. Eight-lane derivative
========================

``motion_search_x8`` is the eight-lane derivative of the block (plan,
section 13). It scores one pair per 32 cycles at 1.0 GHz and has the
ports, packets and rules of sections 1 to 7 except as given in this
section.

8.1 Ports
---------

The ports that change are listed below. All other ports keep the width,
edge and meaning of section 2.

=================  =====  =====  ==========  ==============================================
Port               Dir    Width  Edge        Description
=================  =====  =====  ==========  ==============================================
``clk``            in     1      southwest   clock, 1.0 GHz (200 MHz in scan shift)
``ref_data``       in     256    north       24 samples of 10 bits in bits 239:0, bits
                                             255:240 ignored
``ref_word``       in     8      north       word index in the window, 0 to 197
=================  =====  =====  ==========  ==============================================

8.2 Reference tiles
-------------------

Each reference window of 72 columns by 66 rows is stored as 198 words of 24
samples. Word ``row * 3 + n`` (n from 0 to 2) holds columns ``24 * n`` to
``24 * n + 23`` of that row, sample i of the word (column ``24 * n + i``) in
bits ``10 * i + 9`` to ``10 * i``. Even words go to the even bank and odd
words to the odd bank, at address ``(row * 3 + n) / 2``, which runs from 0
to 98. The first two rows are laid out as below, and every later pair of
rows repeats the pattern with the addresses three higher.

=====  ====  ==============  ============  =====  =======
Row    n     Columns         ``ref_word``  Bank   Address
=====  ====  ==============  ============  =====  =======
0      0     0 to 23         0             even   0
0      1     24 to 47        1             odd    0
0      2     48 to 71        2             even   1
1      0     0 to 23         3             odd    1
1      1     24 to 47        4             even   2
1      2     48 to 71        5             odd    2
=====  ====  ==============  ============  =====  =======

A tile pair is 396 words, 198 for each value of ``ref_side``. Word indices
198 to 255 are accepted and discarded, and such a word that carries
``ref_last`` still completes the tile pair. The rules of section 6.1 hold
otherwise: two tile buffers per reference, a tile pair written into one
buffer index in any word order and complete with the word that carries
``ref_last``, a word not sent keeping the buffer's earlier contents and a
word sent twice its later data, a buffer released after the last pass-1 read
of the last pair of its block, and ``ref_ready`` low while the buffer to be
written is still in use. The block registers each word at its pins and
writes it into its bank one cycle later, which the port does not show.

8.3 Source blocks
-----------------

The ``src_`` port is unchanged. A source block is 64 beats in raster order,
laid out as in section 6.2, and the beat with ``src_last`` completes it and
must be the 64th. Each of the four queue entries is a pair of macros
(``u_source0_low`` and ``u_source0_high`` to ``u_source3_low`` and
``u_source3_high``), and each beat writes one of them (plan, section 13.3),
which the port does not show. The entries are used in turn, and
``src_ready`` is low while the next entry is still in use by pass 2. After
a reset the next block goes to entry 0.

8.4 BIST status
---------------

The STATUS packet carries 22 pass flags, one per macro of the derivative.

===========  =========  ==============================================================
Type         Code       Fields
===========  =========  ==============================================================
STATUS       ``4'h9``   done [59], running [58], fault seen [57], pass flags [53:32],
                        cycles [23:0]
===========  =========  ==============================================================

Unused bits, 56:54 among them, are 0. Pass flag i, bit 32 + i, is 1 if
macro i passed the last finished test, as in the table below. ``fault
seen`` is 1 once any test that finished since reset has failed on any of
the 22 macros. Every test takes 2,564 cycles, and the other rules of
section 5 and section 4.3 hold unchanged. After a reset every pass flag is
0.

=======  ============================  =======  ============================
Flag     Macro                         Flag     Macro
=======  ============================  =======  ============================
0        ``u_ref0_tile0_even``         11       ``u_grad1_high``
1        ``u_ref0_tile0_odd``          12       ``u_source0_low``
2        ``u_ref0_tile1_even``         13       ``u_source0_high``
3        ``u_ref0_tile1_odd``          14       ``u_source1_low``
4        ``u_ref1_tile0_even``         15       ``u_source1_high``
5        ``u_ref1_tile0_odd``          16       ``u_source2_low``
6        ``u_ref1_tile1_even``         17       ``u_source2_high``
7        ``u_ref1_tile1_odd``          18       ``u_source3_low``
8        ``u_grad0_low``               19       ``u_source3_high``
9        ``u_grad0_high``              20       ``u_rate0``
10       ``u_grad1_low``               21       ``u_rate1``
=======  ============================  =======  ============================

8.5 Unchanged rules
-------------------

The reset keeps the rules of section 3. The ports close from edge R + 1 to
E + 2, the logic holds its reset values at the edges R + 2 to E + 1, the
first transfer after a reset is at E + 3, and the state after a reset is
that of section 3, with the source queue's next block in entry 0 and every
pass flag at 0. The candidate packets of section 4, the RESULT packet of
section 5, the vector ranges of section 6.3 and the outcomes of section 7
are unchanged. Pass 1 of pair n + 1 and pass 2 of pair n run together in
the two gradient buffers, and pass 2 of pair n ends before pass 1 of pair
n + 2 starts in the buffer that they share.
