.. =====================================================================
.. integration.rst   Integration notes for the SoC team
.. =====================================================================

============================================
Motion search unit: integration notes
============================================

1. The block
============

``motion_search`` is delivered as one hardened block, placed four times in
the encoder SoC without change. The die is 282.96 x 141.48 um (5,240
sites by 524 rows) with the long side east-west, and the core lies
1.62 um (six rows) in from every edge. The block has one clock, one
synchronous reset and no asynchronous input, and runs at 1.1 GHz. This
is release 2.3, release 2.2 with the flow arithmetic of ITU-T H.266,
Versatile Video Coding, clause 8.5.6.5 and the end of a test's lock that
the interface description gives in section 4.3, and its smaller netlist
is placed on a smaller die (section 15). Figures of release 2.3 come from
the run r52, and figures of earlier releases are named by their run.
Those that rest on the typical-only views of the SRAM macros are
estimates, as section 10 lists.

2. Hand-off views
=================

``make views`` writes the views below into ``build/motion_search/views``
from the routed database after the hold ECO, the one that signs off. The
``func`` and ``bist`` views are timed at 0.909 ns, the ``shift`` views at
5 ns.

===================================  =================================================
File                                 Contents
===================================  =================================================
``motion_search.gds``                merged layout, pins on the metal layers
``motion_search.lef``                abstract with pins and obstructions
``motion_search.v``                  routed netlist, scan stitched
``motion_search_slow.lib``           timing model at SS (0.63 V, 100 C), func and bist
``motion_search_typical.lib``        timing model at TT (0.70 V, 25 C), func and bist
``motion_search_fast.lib``           timing model at FF (0.77 V, 0 C), func and bist
``motion_search_shift_slow.lib``     timing model at SS, scan shift and capture
``motion_search_shift_typical.lib``  timing model at TT, scan shift and capture
``motion_search_shift_fast.lib``     timing model at FF, scan shift and capture
``motion_search_slow.spef``          parasitics of the routed block
``motion_search_typical.spef``       the same extraction (the kit has one RC set)
``motion_search_fast.spef``          the same extraction
``motion_search_func.sdc``           constraints of the ``func`` mode
``motion_search_bist.sdc``           constraints of the ``bist`` mode
``motion_search_shift.sdc``          constraints of the ``shift`` mode
``motion_search.stil``               scan description, section 7
===================================  =================================================

Releases up to 2.2 were delivered without the TT views. The layout is
built and repaired at SS and FF, where the specification's limits are
judged, and the TT models serve the SoC's typical runs.

Each timing model is written in a session with its corner alone, from
constraints without the driving cell of the ports, so that the model does
not count the port driver twice. The model writer applies the
constraints' 5% OCV derate to the setup and hold arcs but not to the
delay arcs, so the view script scales the clock-to-output, through and
clock tree delays by the late derate (1.05) and their early tables by the
early one (0.95). The SoC must therefore not derate the model instance
again. A Liberty pin has one capacitance, which lumps the wire from a pin
to its first cell at the pin. For early timing each data input carries
instead the capacitance at which a ``BUFx2_ASAP7_75t_R`` is as fast as on
the extracted wire. A weaker driver on the long ``scan_in`` and
``ref_word`` wires can make hold up to 3 ps optimistic. The functional model comes from the
``func`` constraints, which hold ``scan_en`` at 0, so it has no arc on
``scan_en`` or the scan outputs. The shift model comes from the ``shift``
constraints and carries them. ``test_mode`` is held in every mode and has
no arc in either model.

2.1 Clock insertion delay in the timing models
----------------------------------------------

The arcs of a timing model are referred to the ``clk`` pin, so they contain
the block's clock insertion delay. The model also gives the insertion
delay as its minimum and maximum clock tree path. The port budgets count
from the clock arrival at the block's registers, which is taken at the
register that the SDC views name as reference pin. The registers of the
SoC that drive and receive the block's ports must therefore see the clock
that much later than the block's ``clk`` pin, as listed below. Where the
SoC clocks them earlier, the difference comes out of the SoC's own share
of the cycle. The constraints take as reference the register whose
arrival lies nearest the mean, and the views are written with the
parasitics read first, so in release 2.3 they name
``u_tile_fetch.g_slot[2].segment[78]``, whose arrival midway between
early and late is within 1.7 ps of the extracted mean of section 5 at SS
and 3.2 ps at FF (views of run r52). The arrivals include the
``BUFx2_ASAP7_75t_R`` that drives ``clk``.

======  ==============================  ==============================
Corner  Reference arrival, early (ps)   Reference arrival, late (ps)
======  ==============================  ==============================
SS      223.8                           263.1
TT      176.0                           206.0
FF      151.2                           176.6
======  ==============================  ==============================

The model must be timed with a propagated clock. With an ideal clock the
timer takes the model's clock tree path off the arrival at the ``clk`` pin,
as if the SoC's tree ended at the block's registers, which moves every arc
by the insertion delay.

2.2 Check of the views
----------------------

``make views-check`` reads the views back in fresh sessions and fails on a
missing view, an item it cannot read or any mismatch. It holds them to the
items below. ``make signoff`` runs it with the project's other checks.

* The abstract is the size of the die of the ECO database. Every port of
  the netlist has exactly one pin, of the same direction, on its edge of
  section 3 and on M1 to M7, and the supplies have pins on M8 and M9 only.
* The GDS has ``motion_search`` as its only top cell, with the abstract's
  outline, and each pin of the abstract has its label on its pin shape.
* The netlist, the SPEF of each corner and the SDC of each mode are timed
  flat with the kit's libraries. Every net with a load has parasitics, and
  each mode has its period. The ports that a mode times are recorded.
* Each timing model has the ports of the netlist, and a setup and a hold
  arc from ``clk`` on every input, and a clock-to-output arc on every
  output, that a mode it serves times. Placed in a host netlist with a
  BUFx2 on every input and 10 fF on every output, and with the SoC's
  registers clocked as in section 2.1, every port meets its budget of
  section 5 with the specification's uncertainty, at every corner.
* In the same host, every port's setup and hold slack is timed once with
  each model and once with the netlist and SPEF, at each corner. A port
  whose slack with the model is more than 1 ps above the flat slack fails
  the check, and the largest optimism and pessimism of each model are
  printed.
* Every corner times the same ports in each mode, and the clock reaches
  the reference register of the SDC views later at each slower corner,
  early and late.

3. Pins and supplies
====================

The pins lie on the edges listed below, with their spans measured from the
die origin between pin centres in the abstract of run r52. Their edges and
order have not changed since release 1.0. The west and south groups keep
release 1.0's spans. The north and east groups keep their places against
the reference banks, which stand in the north-east corner, so on the
smaller die of release 2.3 the ``ref_`` group lies 34 tracks (3.264 um)
west and the ``res_`` group 17 tracks (1.632 um) south of its earlier
span. Signal pins are 84 nm stubs at the outline on a 0.096 um pitch, on
M4 on the west and east edges and on M5 on the north and south edges.
Signals use M1 to M7 inside the block.

==============================================  ======  =====  ========================
Pins                                            Edge    Layer  Span (um)
==============================================  ======  =====  ========================
``ref_`` (141)                                  north   M5     x 156.40 to 169.84
``src_`` (67)                                   west    M4     y 21.23 to 27.56
``cand_`` (66)                                  west    M4     y 76.24 to 82.48
``clk``, ``rst_n``, ``test_mode``, ``scan_en``  west    M4     y 9.32 to 9.61
``scan_in``, ``scan_out`` (32)                  south   M5     x 11.63 to 14.60
``res_`` (66)                                   east    M4     y 47.53 to 53.77
==============================================  ======  =====  ========================

3.1 Supply straps
-----------------

``VDD`` and ``VSS`` are pins on the M8 and M9 straps of the block's grid
and nowhere else. The straps are 1.6 um wide at a pitch of 17.28 um, with
1.0 um between the two straps of a pair, and they end at the core edge.
Their positions in the abstract of run r52, measured from the die origin,
are listed below. Every release since 1.0 has the same width, pitch and
offsets, and the die of release 2.3 holds one ``VSS`` strap fewer on M9
than the die of releases 1.0 to 2.2.

=====  ==========  ================================  ================================  ==================
Layer  Direction   ``VSS`` centres (um)              ``VDD`` centres (um)              Extent (um)
=====  ==========  ================================  ================================  ==================
M9     vertical    x = 5.62 + 17.28 k, k = 0 to 15   x = 8.22 + 17.28 k, k = 0 to 15   y 1.61 to 139.87
M8     horizontal  y = 5.62 + 17.28 k, k = 0 to 7    y = 8.22 + 17.28 k, k = 0 to 7    x 1.62 to 281.34
=====  ==========  ================================  ================================  ==================

The SoC grid joins each copy on M8 and M9. Its straps must lie over the
block's, with the same width and the same positions from the copy's
origin, and be joined to them over their whole length. With the copies on
the grid of section 4.1 this is the SoC's M8 and M9 grid at the same pitch
carried across the copies, which bridges the 1.62 um between the block's
strap ends and its outline.

3.2 IR drop
-----------

The static IR drop limit of the specification, 3% of 0.63 V (18.9 mV) per
rail, holds from the SoC's supply to the block's cells. The drops of the
SoC grid and of the block add, so the limit is shared between them as
below (specification, section 7.3). The block's own drop is taken with
ideal supplies at its M9 pins and the load of section 3.3.

================================  ======  ========  ============================================
Level                             Share   Drop      Release 2.3, run r52
================================  ======  ========  ============================================
block, M9 pins to cells           2.0%    12.6 mV   ``VDD`` 0.43% (2.7 mV),
                                                    ``VSS`` 0.59% (3.7 mV)
SoC grid, supply to the M9 pins   1.0%    6.3 mV    left to the SoC
================================  ======  ========  ============================================

The SoC grid must hold its drop to the M9 pins of each copy within 6.3 mV
per rail with all four copies drawing the current of section 3.3. In run
r52 the largest ``VSS`` drop lies at the input buffers of the ``cand_``
pins, just above the rate tables, and the largest ``VDD`` drop at
``u_grad0``. The sign-off command takes the current of each macro as its
Liberty power and the specification's power scaled by the clock together
(0.55 mW for a rate table), so the figure is pessimistic at the small
macros, and it is reported as it stands. With the activity of
the testbench's BIST run, in which every macro clock runs through March
C-, release 2.1 drew 70.1 mW and dropped 0.70% (run r28).

3.3 Power
---------

At SS the block draws 73.97 mW in the testbench's sustained workload (the
run ``workload``, one pair per 64 cycles at 1.1 GHz in the ``func`` mode),
about 117 mA at 0.63 V, with activity annotated on every pin. The activity
comes from a simulation without cell delays, so glitch power is not
included. The macros' share, 58.92 mW, rests on their typical views
(18.22 mW, with each macro clocked only in the cycles of an access) and on
the specification's power per macro scaled by the clock (40.70 mW for the
16 macros at 1.1 GHz, added whatever the duty). The logic draws 15.05 mW
(run r52).

4. Placement of the copies
==========================

4.1 Grid and orientation
------------------------

Each copy is placed in orientation R0 (``N`` in DEF), with its origin on a
grid of 17.28 um in both directions. That is the pitch of the supply straps
of section 3.1, and it is a whole number of the kit's sites (320 of
0.054 um), rows (64 of 0.27 um) and routing tracks on every layer from M1
to M9. A copy anywhere on the grid therefore sits on the site, row and
track grids as the block was built, and its straps lie under the SoC's.

The specification fixes the edge of every pin group, and the floorplan
inside follows the data flow from those edges. Only R0 keeps every group
on its edge. A mirror about the vertical axis (MY) swaps the source and
candidate pins with the result pins, a mirror about the horizontal axis
(MX) puts the reference port on the south edge away from the cache, R180
does both, and a quarter turn puts the long side north-south. The straps
rule out the mirrors as well. Neither side of the die is a whole number of
strap pitches, so a mirrored copy has ``VDD`` west of or below ``VSS`` in
each pair and at other offsets, and the SoC's straps would not land on its
pins. The abstract declares no symmetry.

4.2 Spacing
-----------

Only the signal pins reach the outline. The block's cells, rails and
straps lie inside the core, and its other wires stay at least 0.86 um
inside the outline. The abstract obstructs M1 to M9 over the whole die
apart from the pins, so no SoC wire crosses a copy, and each pin is reached
from outside its edge. The block needs no halo of its own, and a pinless
stretch of an edge may meet a neighbour at the SoC's spacing rules.

Copies placed side by side east-west face the 66 result pins of one with
the 137 west-edge pins of the next. The copy pitch must be a whole number
of strap pitches, so the gap between copies is 17.28 n - 282.96 um. The
smallest gap is therefore 10.80 um (n = 17, a copy pitch of 293.76 um). It
holds 225 M5 and 168 M7 tracks, 393 in all, against the 203 nets of the
two facing edges where they leave the gap to the north or south. The next
step, 28.08 um (n = 18), leaves more room in the gap for repeaters and the
SoC's lower grid.

The reference port faces the cache above. Its pins are on M5, which runs
north-south, so the cache's pins for that port can be joined straight
across the gap when all 141 lie above them in the same order. Otherwise the
nets jog in the gap on M4 and M6, which needs 141 horizontal tracks and a
gap of at least 3.9 um.

5. Timing at the ports
======================

The port budgets keep the specification's external delays in ps, which are
500 ps on ``ref_``, 400 ps on ``src_`` and ``cand_`` and 450 ps on
``res_``. At 0.909 ns the block therefore has 409, 509 and 459 ps of each
port cycle, 91 ps less than at 1.0 GHz, and its paths have 379, 479 and
429 ps of them after the 30 ps setup uncertainty. The budgets count from
the mean clock arrival at the block's registers, which the run r52
measures at 245.1 ps after the clock pin at SS and 167.1 ps at FF. The SDC
views take them from the reference register of section 2.1. The reset and
the test pins have 400 ps outside the block in the ``func`` and ``bist``
modes and 2 ns in ``shift``. From release 2.2 the reset loads only two
registers beside its pin, and no input reaches an output in the same
cycle, so the timing models have no arc from an input to an output. Up to
release 2.1 the reset also closed the three readies in its own cycle,
across the die to ``ref_ready``, and had 150 ps (200 ps up to release
1.2).

6. Reset and test pins
======================

``rst_n`` is synchronous and active low. It must come from a register of
the SoC's reset synchronizer on the block's clock, within its budget of
section 5. A reset of one cycle resets the whole block. The block
registers the reset at its pin and resets its logic two edges after the
first edge that samples ``rst_n`` low (edge R), and the ports close at
R + 1. A transfer at R is taken and discarded, and the input ports
accept again from the third edge after the one that samples ``rst_n``
high (edge E + 3). The edges, and what a transfer around them does, are
given in the interface description (Motion search unit: interface
description, section 3).

The test pins are driven from registers near the southwest corner, within
their budget of section 5 (400 ps in the ``func`` and ``bist`` modes,
2,000 ps in scan shift).
Their levels in each mode are listed below.

=============  ==============  ===========  ====================================
Mode           ``test_mode``   ``scan_en``  ``scan_in`` and ``scan_out``
=============  ==============  ===========  ====================================
functional     0               0            ``scan_in`` ignored, ``scan_out`` 0
memory BIST    0               0            ``scan_in`` ignored, ``scan_out`` 0
scan shift     1               1            chains shift
scan capture   1               0            ``scan_out`` shows the chain's last flop
=============  ==============  ===========  ====================================

``test_mode`` is held by case analysis in every mode, so no path from it is
timed, and it may change only while the clock is stopped. It is set
before the first scan load, and a reset must follow when it returns to 0.
``scan_en`` is also the test enable of every clock gate, so it must be 0
outside scan.

7. Scan
=======

Scan is entered with ``test_mode`` = 1, which disables every macro and
returns the fold of its inputs in place of its read data. Shift runs at up
to 200 MHz with ``scan_en`` = 1, and a capture takes one cycle with
``scan_en`` = 0. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The
scan flops have an inverted output, so a chain of an odd number of flops
delivers the complement of what was shifted in. Each scan output is its
chain's last flop ANDed with ``test_mode``, so it is 0 in functional
operation and shows the last flop in the capture cycle. Up to release
2.1 the gate took ``scan_en``, which made a path from an input to an
output in shift.

The chains of the delivered layout are listed below.

===================================  ========  ===========
Chains                               Flops     Inverting
===================================  ========  ===========
0 to 15                              418       no
===================================  ========  ===========

The 16 chains of run r52 hold all 6,688 registers of the design,
``u_bist_controller.fault_flag`` and the six reset registers among them.
The 66 spare flops of section 9 are on no chain. The lengths follow from
stitching by placed location and change with any new layout, so ``make
scan-shift`` prints them for each netlist it checks.

7.1 Scan description
--------------------

``motion_search.stil`` describes the scan test in IEEE 1450 STIL for the
ATPG setup. It is written by ``flow/scan_description.py``, which traces
every chain in the routed netlist from ``scan_out[i]`` back to
``scan_in[i]`` through the repair buffers, the inverters and the
``test_mode`` gate. Each ``ScanChain`` gives ``ScanIn``, ``ScanOut``,
``ScanLength`` and ``ScanInversion``, and lists its ``ScanCells`` in shift
order from the scan input. A ``!`` ahead of a cell marks a cell whose state
is the inverse of the element before it. Every cell but the first of a
chain has one in the run r52, because each scan flop drives the next from
its inverted output. A cell behind an inverter that repair added would have
none.

The procedures hold the test pins as listed below. ``test_setup`` sets
``test_mode`` before the first load.

================  ==============  ===========  =============================================
Procedure         ``test_mode``   ``scan_en``  Clock and other inputs
================  ==============  ===========  =============================================
``test_setup``    1               0            no pulse, data inputs 0, ``rst_n`` 1
``load_unload``   1               1            one pulse a bit, data inputs 0, ``rst_n`` 1
``capture``       1               0            one pulse, all inputs but the test pins from
                                               the pattern, all outputs measured
================  ==============  ===========  =============================================

Both waveform tables, ``shift`` and ``capture``, have a period of 5 ns
(200 MHz). Inputs change at 0 ns, outputs are strobed at 1.25 ns and
``clk`` rises at 2.5 ns. ``make scan-shift`` reads the description, not the
netlist: it shifts through every chain as the description gives it, reads
the state of every listed cell after a load, and unloads one capture.

8. Memory BIST
==============

8.1 Operation
-------------

The test is March C- over all 16 macros in parallel, 10 operations on each
of 256 addresses with solid all-zero and all-one data, in 2,564 cycles at
1.1 GHz. It is run by BIST packets on ``cand_`` and read back by status
packets on ``res_``, in the formats of sections 4 and 5 of the interface
description (Motion search unit: interface description). Its section 4.3
gives the rules of the start and of the status requests.

1. Send a BIST packet with operation 0 (start) after the last pair of a
   block. The start waits at the port until the block is idle, and is
   taken at the earliest two edges after the first edge that samples it.
   A start taken while a block is open is accepted and discarded, and so
   is one taken during a test, at the edges S + 1 to S + 2,566 of a test
   whose start was taken at edge S.
2. Poll with BIST packets of operation 1 (status request). Each returns one
   status packet, after any block result already waiting. At the edges
   S + 1 to S + 2,566, ``ref_ready`` and ``src_ready`` are low and
   ``cand_ready`` is high only for BIST packets. A tile word, source beat
   or other packet can be taken from S + 2,567, and a new start from
   S + 2,568.
3. The test has ended when a status packet shows ``done`` = 1 and
   ``running`` = 0. Pass flag i is then 1 for each macro i that passed,
   and ``cycles`` is 2,564. ``fault seen`` (bit 57) is 1 if this or any
   earlier test since reset failed on any macro, so a boot sequence that
   runs the test at several supply settings can read the status once at
   the end.
4. Load the tile buffers, the source queue and the rate tables again.

Every word of a passing macro holds zero after the test, because March C-
ends by reading back the zeros of its last write. Both tile buffers and
the source queue are empty and the rate tables read zero. A block result
already waiting on ``res_`` is kept.

8.2 Pass flags and macros
-------------------------

Each pass flag, bit 32 + i of the status packet, belongs to one wrapper,
whose macro is its ``u_macro`` (``u_ref0_tile1_odd.u_macro`` in the
netlist and DEF). The places of the macros are listed below, with the
lower-left corner of each in um from the die origin, in the layout of run
r52. The source buffers and rate tables stand where every release since
1.0 placed them. The reference banks and gradient buffers stand against
the north-east corner, so on the smaller die of release 2.3 they lie
3.24 um west and 1.632 um south of their places in releases 1.0 to 2.2.

====  ==========  =======================  ==============================================  ====================  ===========
Flag  Status bit  Wrapper                  Place                                           Lower-left (um)       Orientation
====  ==========  =======================  ==============================================  ====================  ===========
0     32          ``u_ref0_tile0_even``    north edge, reference 0, bank 1 from the west   55.512, 55.824        MY
1     33          ``u_ref0_tile0_odd``     north edge, reference 0, bank 2                 86.232, 55.824        R0
2     34          ``u_ref0_tile1_even``    north edge, reference 0, bank 3                 102.952, 55.824       MY
3     35          ``u_ref0_tile1_odd``     north edge, reference 0, bank 4, west of        133.672, 55.824       R0
                                           the ``ref_`` pins
4     36          ``u_ref1_tile0_even``    north edge, reference 1, bank 1, east of        186.408, 55.824       MY
                                           the ``ref_`` pins
5     37          ``u_ref1_tile0_odd``     north edge, reference 1, bank 2                 217.128, 55.824       R0
6     38          ``u_ref1_tile1_even``    north edge, reference 1, bank 3                 233.848, 55.824       MY
7     39          ``u_ref1_tile1_odd``     north edge, reference 1, bank 4, at the east    264.568, 55.824       R0
                                           edge
8     40          ``u_grad0``              middle, under banks 2 and 3 of reference 0      86.327, 9.024         MY
9     41          ``u_grad1``              middle, under banks 2 and 3 of reference 1      217.223, 9.024        R0
10    42          ``u_source0``            southwest, west column, lower                   15.660, 1.632         R0
11    43          ``u_source1``            southwest, west column, upper                   15.660, 25.392        R0
12    44          ``u_source2``            southwest, east column, lower                   32.380, 1.632         MY
13    45          ``u_source3``            southwest, east column, upper                   32.380, 25.392        MY
14    46          ``u_rate0``              west edge below the ``cand_`` pins, lower       1.620, 61.008         MY
15    47          ``u_rate1``              west edge below the ``cand_`` pins, upper       1.620, 69.168         MY
====  ==========  =======================  ==============================================  ====================  ===========

8.3 A failing macro
-------------------

A failing macro shows at the ports only in its pass flag. The test still
runs its 2,564 cycles, ``done`` rises and the flags of the other macros
are 1. A flag is 1 only after a finished test that the macro passed, so
every flag reads 0 until the first test ends. The flags of a test stay in
the status packets until the next test ends, and while that test runs the
packets show ``running`` = 1 with the earlier flags. The collar's fail
flag is sticky within a test and cleared by the next start, and a failing
macro keeps its fault, so its words need not read zero after the test.
The block uses it in functional operation without any sign at the ports.

In the testbench run ``bist_fault`` a bit of word 150 of
``u_ref1_tile0_odd`` stuck at 1 gave pass flags ``16'hFFDF`` (flag 5
low). A second test, with that fault removed and a bit of word 127 of
``u_source2`` stuck at 0, showed ``16'hFFDF`` with ``running`` = 1 while
it ran and ended with ``16'hEFFF`` (flag 12 low), both tests in 2,564
cycles.

8.4 Gate-level run
------------------

The gate-level BIST run is the testbench's ``bist`` run in the simulator
on the routed netlist of the hand-off views, with the kit's cell models and
the project's macro models (``make gatesim-bist``). The start was taken
while a block result waited on ``res_``, and a second start sent 1,500
cycles into the test was discarded. The status packets read back on
release 1.2's netlist (run r18) are listed below, with the testbench cycle
in which each left the port.

==========  ========  ===========  ==============  ==========
Cycle       ``done``  ``running``  Pass flags      ``cycles``
==========  ========  ===========  ==============  ==========
2,098       0         0            ``16'h0000``    0
2,102       0         1            ``16'h0000``    0
4,477       1         0            ``16'hFFFF``    2,564
==========  ========  ===========  ==============  ==========

All 16 flags read 1 and the test took 2,564 cycles, against the
specification's limit of 40,000, and the run passed. The testbench also
checked ``fault seen`` at 0 in every packet. On release 2.1's netlist,
with every macro clocked through its gate, the run gave the same three
status packets (run r29). On release 2.2's netlist the three packets
left the port one cycle later (cycles 2,099, 2,103 and 4,478), since the
reset ends two cycles later, with the same contents (run r36). On
release 2.3's netlist the packets left the port in cycles 2,099, 2,103
and 4,477, with the same contents (run r52). The run ``bist_fault``,
whose planted macro faults must clear their pass flags, passed on that
netlist in the sign-off command's netlist runs of r52.

9. Spare cells
==============

The base layers hold 33 clusters of spare cells for metal-only changes,
one near the centre of each cell of a 9 by 4 grid over the core, moved off
the macros, and none in the three cells that the macros fill
(specification, section 7.4). Every register has a cluster within 30 um,
the farthest 24.1 um from one (run r52). Each cluster holds two ``INVx2``, two ``BUFx2``, two
``NAND2x1``, two ``NOR2x1``, one ``AOI21x1``, one ``OAI21x1``, one
``XOR2x1``, one ``AO22x1`` and two ``SDFHx1``, all of the RVT flavour, and
one ``TIELOx1`` that holds every input of the cluster low. The cells are
named ``spare_C_R_CELL_N`` by grid column and row, and the tie cell and
its net ``spare_C_R_tie`` and ``spare_C_R_low``.

A metal-only change takes a spare's inputs off the ``spare_C_R_low`` net
and joins its output to the new load. A spare flop's clock pin is joined
to a leaf net of the clock that the register needs, which adds one clock
pin to that net, its scan enable to a ``scan_en`` net, and it is spliced
into the nearest scan chain, so that the new register is scanned and the
STIL description lists it. The change is timed again in every mode before
it is released. Unused spares are on no chain and are not clock sinks.
Release 2.3 uses no spare, so all 462 are free. Release 1.2 used 26 of
its 420 for its metal-only change.

10. Estimates
=============

The macros have a typical view only, which sign-off derates by 10% at both
corners. The figures that rest on it are estimates: the setup and hold
slack of every path that starts or ends at a macro, the macro setup
margins, the arcs of the timing models on those paths, and the power and
static IR drop of section 3, which take the macros' power from those views
and from the specification's figures scaled by the clock.

11. Release 2.0
===============

Release 2.0 is a new implementation of release 1.2's function (commit
032d93a) for the 1.1 GHz grade. It is synthesized, placed and routed
afresh, with release 1.2's change built into the RTL (specification,
section 7.5). Release 1.0 (commit 8142c06), release 1.1 (commit bf828e9)
and release 1.2 are each rebuilt from their own commit.

The items that change for the SoC are listed below, with release 1.2's
figures from its record run r18, or from r14 where release 1.2 kept
release 1.1's layout.

==================================================  ==================================  =======================
Item                                                Release 2.0                         Release 1.2
==================================================  ==================================  =======================
clock, ``func`` and ``bist`` modes                  1.1 GHz (0.909 ns)                  1.0 GHz (1.000 ns)
block's share of the ``ref_`` port cycle            409 ps                              500 ps
block's share of the ``src_`` and ``cand_`` cycle   509 ps                              600 ps
block's share of the ``res_`` port cycle            459 ps                              550 ps
reset input budget, outside the block               150 ps                              200 ps
setup slack at SS                                   +62.0 ps                            +36.7 ps
hold slack at FF                                    +17.5 ps                            +18.4 ps
shift setup slack at SS                             +638.1 ps                           +816.8 ps
port skew                                           13.7 ps                             16.8 ps
mean clock arrival, SS and FF                       265.5, 181.3 ps                     251.8, 169.5 ps
power at SS, ``workload``                           110.8 mW                            101.3 mW
macro power, specification's figures                40.7 mW                             37 mW
IR drop, ``VDD``                                    1.30% (8.2 mV)                      1.19% (7.5 mV)
IR drop, ``VSS``                                    1.53% (9.6 mV)                      1.40% (8.8 mV)
scan chains                                         442 to 443 flops                    442 to 444 flops
spare cells used                                    0 of 420                            26 of 420
timing model optimism, largest                      +0.1 ps                             +0.7 ps
timing model pessimism, largest                     0.5 ps                              3.5 ps
==================================================  ==================================  =======================

The timing models are new, at 0.909 ns in ``func`` and ``bist`` and 5 ns
in ``shift``, at SS and FF, and the SoC must time the block with them at
its 1.1 GHz clock. The netlist, SPEF, GDS and STIL description are new as
well. The SoC grid must feed each copy the current of section 3.3.

The following items do not change, so the SoC's four sites take
release 2.0 in place of release 1.2:

* the outline, 286.2 x 143.1 um, and the abstract's obstructions
* the pins, their edges, order and spans (section 3), and the supply
  straps
* the macro places and orientations (section 8.2)
* the function, which is release 1.2's (interface description, sections 4
  and 5), with the out-of-range flag (bit 32) set only when no pair of the
  block is in range and the fault-seen flag in bit 57 of a status packet
* the port budgets' external delays, the reset and test pin budgets, and
  the pin levels of each mode
* 16 scan chains balanced within 2%, and BIST in 2,564 cycles

12. Release 2.1
===============

Release 2.1 (commit c2f6433) is release 2.0's function at the 1.1 GHz
grade with lower power. Each macro's clock passes a clock gate of its own, enabled by the
macro's chip enable, and three more register groups have clock gates
(specification, section 11). The layout is built afresh from the same
floorplan scripts. Release 2.0 (commit 2b055c7) and the earlier releases
are each rebuilt from their own commit.

The items that change for the SoC are listed below, with release 2.0's
figures from its record run r24.

==================================================  ==================================  =======================
Item                                                Release 2.1                         Release 2.0
==================================================  ==================================  =======================
power at SS, ``workload``                           75.9 mW                             110.8 mW
macro views' share of it                            18.3 mW                             50.9 mW
IR drop, ``VDD``                                    0.40% (2.5 mV)                      1.30% (8.2 mV)
IR drop, ``VSS``                                    0.85% (5.3 mV)                      1.53% (9.6 mV)
mean clock arrival, SS and FF                       250.0, 168.5 ps                     265.5, 181.3 ps
reference register of the SDC views                 ``u_tile_fetch.g_slot[2].``         ``u_tile_loader.``
                                                    ``segment[39]``                     ``write_data[33]``
setup slack at SS                                   +48.5 ps                            +62.0 ps
hold slack at FF                                    +19.0 ps                            +17.5 ps
shift setup slack at SS                             +646.4 ps                           +638.1 ps
port skew                                           13.9 ps                             13.7 ps
timing model optimism, largest                      +0.1 ps                             +0.1 ps
timing model pessimism, largest                     0.7 ps                              0.5 ps
==================================================  ==================================  =======================

The timing models, netlist, SPEF, GDS and STIL description are new, and
the SoC must time the block with the new models, whose clock tree paths
are about 15 ps shorter. The SoC grid feeds each copy about two thirds of
release 2.0's current. The ``clk`` pin still drives one trunk buffer, so
its load does not change.

The following items do not change, so the SoC's four sites take release
2.1 in place of release 2.0:

* the outline, 286.2 x 143.1 um, and the abstract's obstructions
* the pins, their edges, order and spans (section 3), and the supply
  straps
* the macro places and orientations (section 8.2)
* the function, and every port's behaviour, which are release 2.0's
* the period, the port budgets' external delays, the reset and test pin
  budgets, and the pin levels of each mode
* 16 scan chains balanced within 2%, and BIST in 2,564 cycles

13. Release 2.2
===============

Release 2.2 (commit 43e89b6) is release 2.1 with the reset registered at
its pin (specification, section 12). The function at the ports is
release 2.1's as the testbench checks it, and only the edges around a
reset change. Release 2.1 (commit c2f6433) and the earlier releases are
each rebuilt from their own commit.

The items that change for the SoC are listed below, with release 2.1's
figures from its record run r29 and release 2.2's from r36.

==================================================  ==================================  ==================================
Item                                                Release 2.2                         Release 2.1
==================================================  ==================================  ==================================
reset input budget, ``func`` and ``bist``           400 ps                              150 ps
reset input budget, ``shift``                       2,000 ps                            150 ps
``rst_n`` load inside the block                     two registers within 3.9 um of      255 registers across the die
                                                    the pin
reset of the logic after ``rst_n`` is sampled       2 cycles, at the edges R + 2 to     0 cycles, at the edges R to
                                                    E + 1                               E - 1
input port readies low                              edges R + 1 to E + 2                edges R to E
transfer offered at edge R                          taken and discarded                 refused
first edge at which an input port accepts           E + 3                               E + 1
``res_valid`` low from                              the edge after R                    the edge after R
arcs from an input to an output, timing models      none                                ``rst_n`` to the three readies;
                                                                                        ``scan_en`` to every ``scan_out``
                                                                                        in the shift models
``scan_out`` in the capture cycle                   the chain's last flop               0
setup slack at SS                                   +47.5 ps                            +48.5 ps
hold slack at FF                                    +18.4 ps                            +19.0 ps
port skew                                           13.7 ps                             13.9 ps
mean clock arrival, SS and FF                       249.5, 169.4 ps                     250.0, 168.5 ps
reference register of the SDC views                 ``u_tile_fetch.g_slot[5].``         ``u_tile_fetch.g_slot[2].``
                                                    ``segment[111]``                    ``segment[39]``
IR drop, ``VDD`` and ``VSS``                        0.40%, 0.42%                        0.40%, 0.85%
scan chains                                         443 to 444 flops                    442 to 443 flops
timing model optimism, largest                      +0.1 ps                             +0.1 ps
timing model pessimism, largest                     0.6 ps                              0.7 ps
==================================================  ==================================  ==================================

R is the first edge that samples ``rst_n`` low and E the first that
samples it high again (interface description, section 3). A RATE packet
taken at R is not written and a BIST start taken at R writes no macro,
so a sender that runs into the reset leaves the rate tables as they
were. The timing models, netlist, SPEF, GDS and STIL description are new,
and the SoC must time the block with the new models and the new reset
budget. The SoC's reset synchronizer may stand farther from the corner
than before, within the 400 ps outside.

The following items do not change, so the SoC's four sites take release
2.2 in place of release 2.1:

* the outline, 286.2 x 143.1 um, and the abstract's obstructions
  (``runs/abstract_diff.py`` found them equal)
* the pins, their edges, order and spans (section 3), and the supply
  straps
* the macro places and orientations (section 8.2)
* the function as the testbench checks it, and every port's behaviour
  outside the edges of a reset
* the period, the data ports' and test pins' budgets, and the pin levels
  of each mode
* the power, 75.9 mW on the workload with 17.0 mW of logic
* 16 scan chains balanced within 2%, and BIST in 2,564 cycles

14. Eight-lane derivative
=========================

``motion_search_x8`` performs the function of ``motion_search`` at one
pair per 32 cycles at 1.0 GHz, so two copies in the SoC take the place of
the four copies of the four-lane unit (plan, section 13). It is handed
off as release 3.1, with the flow arithmetic of ITU-T H.266, Versatile
Video Coding, clause 8.5.6.5 (plan, section 2) and the end of a test's
lock of the interface description, section 4.3, on the die of
390.42 x 195.21 um (plan, section 13.8). Release 3.0 (commit d304cb6)
and the earlier releases are each rebuilt from their own commit.

The layout, slack, clock, power and drop figures of this section come
from run r55, the sign-off command's figure checks on the release
layout, and from the project's layout and clock checks on the same
build. The hand-off views of the release layout were not built in that
run, so the figures measured on views in sections 14.1 and 14.7 are
those of release 3.0's layout (run r46), as the tables state. DRC, LVS
and the gate-level simulations were not part of run r55. Every figure
that depends on a macro rests on the macros' typical-only views and is
an estimate (section 10).

The candidate and result packets apart from the status flags, the
readies, the reset's edges, the test pins' levels in each mode, the
number of scan chains and the BIST length are those of release 2.3.
Section 14.10 lists what changes from release 3.0, and section 14.11
what changes for an SoC that takes the derivative in place of release
2.2.

14.1 Hand-off views
-------------------

``make DESIGN=motion_search_x8 views`` writes the views below into
``build/motion_search_x8/views`` from the routed database after the hold
ECO. The ``func`` and ``bist`` views are timed at 1.000 ns and the
``shift`` views at 5 ns.

=======================================  ============================================================
File                                     Contents
=======================================  ============================================================
``motion_search_x8.gds``                 merged layout, pins on the metal layers
``motion_search_x8.lef``                 abstract with pins and obstructions (section 14.3)
``motion_search_x8.v``                   routed netlist, scan stitched
``motion_search_x8_slow.lib``            timing model at SS (0.63 V, 100 C), ``func`` and ``bist``
``motion_search_x8_typical.lib``         timing model at TT (0.70 V, 25 C), ``func`` and ``bist``
``motion_search_x8_fast.lib``            timing model at FF (0.77 V, 0 C), ``func`` and ``bist``
``motion_search_x8_shift_slow.lib``      timing model at SS, scan shift and capture
``motion_search_x8_shift_typical.lib``   timing model at TT, scan shift and capture
``motion_search_x8_shift_fast.lib``      timing model at FF, scan shift and capture
``motion_search_x8_slow.spef``           parasitics of the routed block
``motion_search_x8_typical.spef``        the same extraction (the kit has one RC set)
``motion_search_x8_fast.spef``           the same extraction
``motion_search_x8_func.sdc``            constraints of the ``func`` mode
``motion_search_x8_bist.sdc``            constraints of the ``bist`` mode
``motion_search_x8_shift.sdc``           constraints of the ``shift`` mode
``motion_search_x8.stil``                scan description (section 14.9)
=======================================  ============================================================

The kit's macros have no layout, so the GDS holds the four macro masters
(``fakeram7_256x256``, ``fakeram7_64x256``, ``fakeram7_128x64`` and
``fakeram7_64x28``) as empty cells of those names, placed as in section
14.5. The SoC's final merge must supply their layouts.

The timing models are written as section 2 describes, each in a session
with one corner's libraries alone and with the constraints' driving cell
held back, and with their delay arcs derated by the constraints' 5% OCV.
The SoC must not derate the model instance again. The functional models
come from the ``func`` constraints and have no arc on ``scan_en`` or the
scan outputs, and the shift models come from the ``shift`` constraints.
The models hold for the specification's SoC side, a
``BUFx2_ASAP7_75t_R`` on every input and on ``clk`` and 10 fF on every
output. Each data input's early capacitance is set for that driver on the
extracted wire, so a weaker driver makes hold of the inputs with long
wires optimistic (section 2). That effect was not measured on the
derivative. The layout was built and repaired at SS and FF, and the
specification's limits are judged there. The sign-off command also times
TT, where the layout of run r55 has +193.3 ps of setup and +30.8 ps of
hold, and TT's models serve the SoC's typical runs.

Each model states the minimum period of the block's own paths. The views
check times each functional model in a host netlist against that SoC
side in the ``func`` mode, with the SoC's registers clocked as in section
14.7, and compares every port's slack with the flat netlist and SPEF of
the same corner. Both are listed below for the views of run r46's
layout.

=========================================  =============================  =============================  =============================
Figure                                     SS                             TT                             FF
=========================================  =============================  =============================  =============================
minimum period, functional model           959.7 ps                       703.7 ps                       621.7 ps
minimum period, shift model                1,480.0 ps                     1,008.6 ps                     749.3 ps
worst port setup slack                     +30.0 ps (``res_data[57]``)    +174.4 ps (``res_data[11]``)   +243.2 ps (``ref_ready``)
worst port hold slack                      +81.8 ps (``cand_valid``)      +48.0 ps (``ref_data[118]``)   +25.8 ps (``ref_data[118]``)
model optimism against the flat netlist    +0.0 ps                        +0.0 ps                        +0.1 ps
model pessimism against the flat netlist   0.6 ps                         0.6 ps                         0.4 ps
=========================================  =============================  =============================  =============================

``make DESIGN=motion_search_x8 views-check`` reads the TT views back in
the same steps as the SS and FF ones (section 2.2). The netlist, SPEF and
SDC of each mode are timed flat at TT, each TT model must carry the arcs
that its modes time and meet every port budget in the host, and no port
may be more than 1 ps better with the model than flat. The check also
fails unless every corner times the same ports in each mode and the
clock reaches the reference register later at each slower corner, SS
after TT after FF. ``make DESIGN=motion_search_x8 port-paths`` reads the
TT models for arcs from an input to an output as well. Both passed on the
views above.

14.2 Pins
---------

The pins keep the edges and the order of release 2.2 on the larger die.
Signal pins are 84 nm stubs at the outline on a 0.096 um pitch, on M4 on
the west and east edges and on M5 on the north and south edges, and
signals use M1 to M7 inside the block. The spans below are measured
between pin centres in the layout of run r55.

===============================================  ======  =====  ================================
Pins                                             Edge    Layer  Span (um)
===============================================  ======  =====  ================================
``ref_`` (268)                                   north   M5     x 196.96 to 222.59
``cand_`` (66)                                   west    M4     y 123.80 to 130.04
``src_`` (67)                                    west    M4     y 49.93 to 56.27
``clk``, ``rst_n``, ``test_mode``, ``scan_en``   west    M4     y 1.74 to 2.03
``scan_in``, ``scan_out`` (32)                   south   M5     x 6.68 to 9.66
``res_`` (66)                                    east    M4     y 52.52 to 58.76
===============================================  ======  =====  ================================

14.3 Abstract, supplies and placement
-------------------------------------

The abstract is a ``BLOCK`` of 390.42 x 195.21 um with the 503 signal pins
of section 14.2 and the supply pins ``VDD`` and ``VSS``. It obstructs M1
to M9 and the threshold-voltage layers over the whole die, apart from the
pins, so no SoC wire crosses a copy and each pin is reached from outside
its edge.

``VDD`` and ``VSS`` are pins on the M8 and M9 straps of the block's grid
and nowhere else. The straps are 1.6 um wide at a pitch of 17.28 um, with
1.0 um between the two straps of a pair, and they end at the core edge.
Their positions in the abstract, measured from the die origin, are listed
below.

=====  ==========  ================================  ================================  ==================
Layer  Direction   ``VSS`` centres (um)              ``VDD`` centres (um)              Extent (um)
=====  ==========  ================================  ================================  ==================
M9     vertical    x = 5.62 + 17.28 k, k = 0 to 22   x = 8.22 + 17.28 k, k = 0 to 22   y 1.61 to 193.60
M8     horizontal  y = 5.62 + 17.28 k, k = 0 to 10   y = 8.22 + 17.28 k, k = 0 to 10   x 1.62 to 388.80
=====  ==========  ================================  ================================  ==================

The straps keep release 2.2's offsets and pitch, so the SoC's M8 and M9
grid joins each copy as section 3.1 describes. Each copy is placed in R0
with its origin on the 17.28 um grid of section 4.1, for the same
reasons. Copies side by side east-west face the 66 result pins of one with
the 137 west-edge pins of the next, and the gap between them is
17.28 n - 390.42 um. At n = 22 the copies would overlap, and at n = 23
the gap of 7.02 um holds 146 M5 and 109 M7 tracks, 255 in all, against
the 203 nets. The smallest copy pitch is therefore 397.44 um. The 268
``ref_`` pins can be joined straight across the gap to the cache's pins
above when all lie above them in the same order. Otherwise the nets jog on M4 and M6,
which needs 268 horizontal tracks and a gap of at least 7.4 um.

14.4 Reference port
-------------------

A reference window of 72 columns by 66 rows arrives as 198 words of 24
samples, and a tile pair as 396 words, 198 for each value of
``ref_side``. The fields of a word are listed below. The even and odd
banks, and the address of each word in them, are given in the interface
description (section 8.2).

=============================  ==================================================================
Field                          Contents
=============================  ==================================================================
``ref_data[10 i + 9:10 i]``    sample i (i = 0 to 23), column ``24 n + i`` of the word's row
``ref_data[255:240]``          ignored
``ref_word``                   ``3 * row + n``, 0 to 197, where n = 0 to 2 picks columns
                               ``24 n`` to ``24 n + 23`` of the row
``ref_word`` 198 to 255        accepted and discarded, and such a word that carries ``ref_last``
                               still completes the tile pair
``ref_side``                   0 for reference 0, 1 for reference 1
``ref_last``                   marks the word that completes the tile pair, in any word order
=============================  ==================================================================

The port takes a tile pair within the 512 cycles of a 16-pair block, and
``ref_ready`` is low while the buffer to be written is still in use, as in
release 2.2.

14.5 Status packet, pass flags and macros
-----------------------------------------

The STATUS packet carries 22 pass flags, one per macro. Its fields are
listed below, and bits 56:54 and the other unused bits are 0.

===========  =========  ==============================================================
Type         Code       Fields
===========  =========  ==============================================================
STATUS       ``4'h9``   done [59], running [58], fault seen [57], pass flags [53:32],
                        cycles [23:0]
===========  =========  ==============================================================

Pass flag i, bit 32 + i of the status packet, belongs to the wrapper
below, whose macro is its ``u_macro``. The places are the lower-left
corners in the layout of run r55, in um from the die origin.

====  ==========  =======================  ===============================================  ====================  ===========
Flag  Status bit  Wrapper                  Place                                            Lower-left (um)       Orientation
====  ==========  =======================  ===============================================  ====================  ===========
0     32          ``u_ref0_tile0_even``    north edge, reference 0, bank 1 from the west    30.726, 109.584       MY
1     33          ``u_ref0_tile0_odd``     north edge, reference 0, bank 2                  77.976, 109.584       R0
2     34          ``u_ref0_tile1_even``    north edge, reference 0, bank 3                  111.226, 109.584      MY
3     35          ``u_ref0_tile1_odd``     north edge, reference 0, bank 4                  158.476, 109.584      R0
4     36          ``u_ref1_tile0_even``    north edge, reference 1, bank 1                  227.772, 109.584      MY
5     37          ``u_ref1_tile0_odd``     north edge, reference 1, bank 2                  275.022, 109.584      R0
6     38          ``u_ref1_tile1_even``    north edge, reference 1, bank 3                  308.272, 109.584      MY
7     39          ``u_ref1_tile1_odd``     north edge, reference 1, bank 4, at the east     355.522, 109.584      R0
                                           edge
8     40          ``u_grad0_low``          under reference 0's bank 3                       111.226, 60.624       MY
9     41          ``u_grad0_high``         under ``u_grad0_low``, at the south edge         111.226, 1.632        MY
10    42          ``u_grad1_low``          under reference 1's bank 2                       275.022, 60.624       R0
11    43          ``u_grad1_high``         under ``u_grad1_low``, at the south edge         275.022, 1.632        R0
12    44          ``u_source0_low``        southwest, west column, first from the south     15.660, 1.632         R0
13    45          ``u_source0_high``       southwest, east column, first                    32.380, 1.632         MY
14    46          ``u_source1_low``        southwest, west column, second                   15.660, 25.392        R0
15    47          ``u_source1_high``       southwest, east column, second                   32.380, 25.392        MY
16    48          ``u_source2_low``        southwest, west column, third                    15.660, 49.152        R0
17    49          ``u_source2_high``       southwest, east column, third                    32.380, 49.152        MY
18    50          ``u_source3_low``        southwest, west column, fourth                   15.660, 72.912        R0
19    51          ``u_source3_high``       southwest, east column, fourth                   32.380, 72.912        MY
20    52          ``u_rate0``              west edge below the ``cand_`` pins, lower        1.620, 108.528        MY
21    53          ``u_rate1``              west edge below the ``cand_`` pins, upper        1.620, 116.688        MY
====  ==========  =======================  ===============================================  ====================  ===========

The 256x256 macros are ``fakeram7_256x256`` with a typical-only view,
like the others. The rules of the status requests and of a failing macro
are those of sections 8.1 and 8.3, over 22 flags.

14.6 Reset and test pins
------------------------

``rst_n`` is registered at its pin as in release 2.2. In the layout of
run r46 it reaches only the two registers of the first reset stage
(``u_reset_stages.pin_q`` and ``u_reset_stages.open_q``), whose data pins
lie within 3.6 um of it. It must come from a register of the SoC's reset
synchronizer on the block's clock, within 400 ps outside the block in the
``func`` and ``bist`` modes and 2 ns in ``shift``. The ports behave as
below around a reset, where R is the first edge that samples ``rst_n``
low and E the first that samples it high again (interface description,
section 3).

==============  ===================================================================
Edges           Ports
==============  ===================================================================
up to R         as in normal operation, so a transfer can be made at R
R + 1 to E + 2  ``ref_ready``, ``src_ready`` and ``cand_ready`` low, no transfer
R + 1 on        ``res_valid`` low until a packet requested after the reset
E + 3           first edge at which ``ref_``, ``src_`` or ``cand_`` can accept
==============  ===================================================================

The logic holds its reset values at the edges R + 2 to E + 1, a transfer
taken at R is discarded, and every pass flag reads 0 after a reset. The
test pins keep the budgets and the levels by mode of section 6.

14.7 Clock and timing at the ports
----------------------------------

The clock enters at ``clk`` at the southwest corner and runs on a trunk of
three ``BUFx24_ASAP7_75t_SL`` buffers, at the pin, at the corner of an L
along the pin's row and at the root, on a 0.288 um wire of M6 and M7 to
the root of one tree (plan, section 13.10).
The port budgets count from the clock arrival at the block's registers,
taken at the register that the SDC views name as reference pin, as section
2.1 describes. The registers of the SoC that drive and receive the block's
ports must see the clock that much later than the block's ``clk`` pin. The
clock figures are listed below. The insertion delay and skew count every
sink, macros included, at SS. The reference arrivals include the
``BUFx2_ASAP7_75t_R`` that drives ``clk``, and the clock tree paths are
the models' rise values at a 0 ps transition on ``clk``.

==============================================  ================================  ==========================
Figure                                          Value                             Source
==============================================  ================================  ==========================
insertion delay, latest sink, SS                330.4 ps (limit 350 ps) at        run r55
                                                ``u_grad1_low``
earliest sink, SS                               287.7 ps at                       run r55
                                                ``u_ref1_tile1_odd``
skew over all 10,580 sinks, SS                  42.6 ps (limit 80 ps)             run r55
trunk from the pin to the root, SS              125.9 ps                          run r55
reference register of the SDC views             ``u_pass_sequencer.g_bank[0].``   views of run r46's layout
                                                ``g_entry[15].offsets[11]``
reference arrival, early and late, SS           267.8 ps, 312.8 ps                views of run r46's layout
reference arrival, early and late, TT           210.1 ps, 243.7 ps                views of run r46's layout
reference arrival, early and late, FF           179.4 ps, 207.2 ps                views of run r46's layout
model clock tree path, min and max, SS          237.1 ps, 307.6 ps                views of run r46's layout
model clock tree path, min and max, TT          186.6 ps, 243.5 ps                views of run r46's layout
model clock tree path, min and max, FF          160.3 ps, 212.3 ps                views of run r46's layout
==============================================  ================================  ==========================

The model must be timed with a propagated clock (section 2.1). The
limit leaves 19.6 ps of insertion delay in hand (run r55). The reference
arrivals and model paths above are those of release 3.0's tree, whose
latest sink was 324.1 ps, and the views of the release layout replace
them for balancing the SoC's clock.

The port budgets keep the specification's external delays, 500 ps on
``ref_``, 400 ps on ``src_`` and ``cand_`` and 450 ps on ``res_``, so at
1.000 ns the block has 500, 600 and 550 ps of each port cycle before the
30 ps of setup uncertainty. The sign-off figures at the ports are listed
below, from the sign-off command's checks on the layout of run r55.

===========================================  ======================  ==============================
Figure                                       Value                   Source
===========================================  ======================  ==============================
setup slack at SS, ``func`` and ``bist``     +50.0 ps                run r55
setup slack at SS, ``shift``                 +1,216.2 ps             run r55
hold slack at FF, every mode                 +17.7 ps                run r55
port skew at the port registers              16.8 ps (limit 45 ps)   run r55
===========================================  ======================  ==============================

The functional paths into and out of the macros keep 161.1 ps and
81.8 ps of setup margin against the specification's 40 ps (run r55).
No input reaches an output in the same cycle in any mode, and the
timing models have no arc from an input to an output at any corner
(``make DESIGN=motion_search_x8 port-paths`` on the views of section
14.1).

14.8 Power and IR drop
----------------------

A copy draws 122.84 mW at SS on the testbench's sustained workload (the
run ``workload``, one pair per 32 cycles at 1.0 GHz in the ``func``
mode), about 195 mA at 0.63 V (run r55). The parts are listed below, and
the macro figures are estimates.

=====================================================  ==========
Part                                                   Power
=====================================================  ==========
macros, the specification's figures (plan, 13.11)      73.00 mW
macros, their views' own Liberty power                 25.24 mW
logic, the total less the macro group                  24.60 mW
total                                                  122.84 mW
=====================================================  ==========

The logic's share holds 11.60 mW of combinational cells, 8.86 mW of
registers and 4.14 mW of clock. The static drop keeps the shares of
section 3.2, which are listed below with the derivative's drop.

================================  ======  ========  ============================================
Level                             Share   Drop      Derivative
================================  ======  ========  ============================================
block, M9 pins to cells           2.0%    12.6 mV   0.94% (5.92 mV) on the worse rail, run r55
SoC grid, supply to the M9 pins   1.0%    6.3 mV    left to the SoC
================================  ======  ========  ============================================

The SoC grid must hold its drop to the M9 pins of each copy within
6.3 mV per rail with both copies drawing about 195 mA each. The two
copies draw 245.7 mW together, against 303.7 mW for the four copies of
release 2.2.

14.9 Scan and BIST
------------------

Scan works as section 7 describes, with 16 chains from ``scan_in[i]`` to
``scan_out[i]``, ``test_mode`` = 1 and shift at up to 200 MHz. The 16
chains hold all 10,558 registers of the design, 659 or 660 flops each in
the layout of run r55. The STIL description gives each chain's length
and inversion.

``motion_search_x8.stil`` has the form, procedures and 5 ns waveform
tables of section 7.1. The spare cells of section 9 stand in 60 clusters
of the same 14 cells, 840 in all, every register within 22.5 um of one
(run r55), and their flops are on no chain.

The memory BIST runs March C- over all 22 macros in parallel in 2,564
cycles, 2.564 us at 1.0 GHz, with the packets and steps of section 8.1.
After a passing test the status packet shows all 22 flags at 1
(``22'h3FFFFF`` in bits 53:32) and ``cycles`` at 2,564 (run r55). The
testbench's ``bist`` run passed on the routed netlist of run r46's layout in the
simulator, with the flags read back by packet
(``make DESIGN=motion_search_x8 gatesim-bist``, record run r47), and
scan shift passed through all 16 chains of the STIL description on the
same netlist.

14.10 Changes from release 3.0
------------------------------

The items that change for the SoC are listed below, with release 3.0's
figures from runs r46 and r47 and release 3.1's from run r55.

==================================================  ==================================  ==================================
Item                                                Release 3.1                         Release 3.0
==================================================  ==================================  ==================================
flow arithmetic                                     ITU-T H.266, clause 8.5.6.5         release 2.2's
first edge after a start at S that takes a tile     S + 2,567                           S + 2,568
word, source beat or other packet
outline                                             390.42 x 195.21 um (7,230 sites     395.28 x 197.64 um
                                                    by 723 rows)
``ref_`` pins                                       x 196.96 to 222.59                  x 201.80 to 227.44
``res_`` pins                                       y 52.52 to 58.76                    y 53.72 to 59.96
supply straps on M8, ``VSS`` and ``VDD``            11 and 11                           12 and 11
reference banks and gradient buffers                section 14.5                        4.86 um east of release 3.1's
                                                                                        places, and all but the ``_high``
                                                                                        macros 2.40 um north
smallest copy pitch east-west                       397.44 um                           414.72 um
clock trunk                                         three ``BUFx24_ASAP7_75t_SL``,      two ``BUFx24_ASAP7_75t_SL``,
                                                    an L                                one net
cells after synthesis, placed                       49,584, 65,696                      58,613, 74,307
setup slack at SS                                   +50.0 ps                            +47.2 ps
hold slack at FF                                    +17.7 ps                            +18.5 ps
shift setup slack at SS                             +1,216.2 ps                         +885.4 ps
port skew                                           16.8 ps                             12.9 ps
clock insertion and skew, every sink, SS            330.4 ps, 42.6 ps                   324.1 ps, 35.4 ps
power at SS, ``workload``                           122.84 mW, 24.60 mW of logic        128.19 mW, 29.63 mW of logic
current at 0.63 V                                   about 195 mA                        about 203 mA
IR drop, worse rail                                 0.94%                               0.92%
registers, scan chains                              10,558, 659 to 660 flops            11,796, 737 to 738 flops
spare cells                                         840 in 60 clusters                  896 in 64 clusters
==================================================  ==================================  ==================================

A pair's cost follows the clause, so a block can return another pair
than release 3.0 for the same inputs. The interval of 32 cycles and the
largest latency of 90 cycles are unchanged. The outline, the spans of the
north and east pin groups and the macro places change, so release 3.1
does not drop into release 3.0's sites. The SoC takes the new abstract at
each site, joins the ``ref_`` and ``res_`` nets at their new spans, and
keeps its M8 and M9 grid, which meets the straps at the same offsets from
each copy's origin. The timing models, netlist, SPEF, GDS and STIL
description are new, and the SoC must time the block with the new models.

The pins' edges, order, layers and pitch, the spans of the west and south
groups, the ports and packets apart from the costs and the end of a
test's lock, the period, the port budgets and the pin levels of each mode
do not change, nor do the 16 scan chains and BIST in 2,564 cycles.

14.11 Changes from release 2.2
------------------------------

The items that change for the SoC are listed below, with release 2.2's
figures from its record run r36 and the derivative's from the runs and
views named in the sections given.

==================================================  ==================================  ==================================
Item                                                Release 2.2                         Release 3.1
==================================================  ==================================  ==================================
copies for 4K120                                    four                                two
pair interval, latency                              64 cycles, 162 cycles               32 cycles, 90 cycles
clock, ``func`` and ``bist``                        1.1 GHz (0.909 ns)                  1.0 GHz (1.000 ns)
block's share of the port cycle (``ref_``,          409, 509 and 459 ps                 500, 600 and 550 ps
``src_`` and ``cand_``, ``res_``)
``ref_data``                                        128 bits, 12 samples                256 bits, 24 samples (14.4)
``ref_word``                                        9 bits, 0 to 395                    8 bits, 0 to 197
words a tile pair                                   792                                 396
STATUS pass flags                                   16, bits 47:32                      22, bits 53:32 (14.5)
outline                                             286.2 x 143.1 um                    390.42 x 195.21 um
``ref_`` pins                                       141, x 159.66 to 173.10             268, x 196.96 to 222.59
other pin spans                                     section 3                           section 14.2
supply straps on M9, ``VSS`` and ``VDD``            17 and 16                           23 and 23
supply straps on M8, ``VSS`` and ``VDD``            8 and 8                             11 and 11
smallest copy pitch east-west                       293.76 um                           397.44 um
macros                                              16                                  22
timing model corners                                SS, FF                              SS, TT, FF
clock insertion, skew and reference arrivals        282.7 ps, 24.8 ps, section 2.1      section 14.7
setup slack at SS                                   +47.5 ps                            +50.0 ps
hold slack at FF                                    +18.4 ps                            +17.7 ps
port skew                                           13.7 ps                             16.8 ps (run r55)
power at SS, ``workload``, one copy                 75.9 mW                             122.84 mW (run r55)
current at 0.63 V, one copy                         about 120 mA                        about 195 mA (run r55)
IR drop, worse rail                                 0.42%                               0.94% (run r55)
registers, scan chains                              7,093, 443 to 444 flops             10,558, 659 to 660 flops
spare cells                                         420 in 30 clusters                  840 in 60 clusters
BIST                                                2,564 cycles at 1.1 GHz             2,564 cycles at 1.0 GHz
==================================================  ==================================  ==================================

The following items do not change:

* the pins' edges and order, their layers and pitch, and the supply
  straps' width, pitch and offsets
* the orientation R0 and the 17.28 um placement grid
* the candidate packets, the RESULT packet and every port's behaviour
  apart from the wider reference word and the status flags
* the reset's edges and its budget, the test pins' budgets and levels,
  and the port budgets' external delays
* 16 scan chains balanced within 2%, the STIL form, and BIST in 2,564
  cycles
* the SoC side that the timing models assume, a ``BUFx2_ASAP7_75t_R`` on
  every input and 10 fF on every output

15. Release 2.3
===============

Release 2.3 is release 2.2 with the flow arithmetic of ITU-T H.266,
Versatile Video Coding, clause 8.5.6.5 (plan, section 2) and the end of a
test's lock that the interface description gives in section 4.3. The
pass-1 lanes of that arithmetic need no multiplier, so the netlist fell
from 33,281 to 29,304 cells, and the die was drawn again for the
specification's 53% starting utilization (plan, section 7.1). Release 2.2
(commit 43e89b6) and the earlier releases are each rebuilt from their own
commit.

A pair's cost follows the clause, so it can differ from release 2.2's
cost for the same pair, and a block can return another pair. The
interval of 64 cycles and the largest latency of 162 cycles are
unchanged. For a test whose start was taken at edge S, the ports take a
tile word, a source beat or another packet from S + 2,567, one edge
earlier than in release 2.2 (section 8.1).

The items that change for the SoC are listed below, with release 2.2's
figures from its record run r36 and release 2.3's from r52.

==================================================  ==================================  ==================================
Item                                                Release 2.3                         Release 2.2
==================================================  ==================================  ==================================
first edge after a start at S that takes a tile     S + 2,567                           S + 2,568
word, source beat or other packet
outline                                             282.96 x 141.48 um (5,240 sites     286.2 x 143.1 um (5,300 sites by
                                                    by 524 rows)                        530 rows)
``ref_`` pins                                       x 156.40 to 169.84                  x 159.66 to 173.10
``res_`` pins                                       y 47.53 to 53.77                    y 49.16 to 55.40
supply straps on M9, ``VSS`` and ``VDD``            16 and 16                           17 and 16
reference banks and gradient buffers                section 8.2                         3.24 um east and 1.632 um north
                                                                                        of release 2.3's places
smallest gap between copies east-west               10.80 um                            7.56 um
timing model corners                                SS, TT, FF                          SS, FF
cells after synthesis, placed                       29,304, 38,647                      33,281, 42,026
setup slack at SS                                   +48.1 ps                            +47.5 ps
hold slack at FF                                    +18.0 ps                            +18.4 ps
shift setup slack at SS                             +1,306.9 ps                         +1,614.0 ps
port skew                                           12.1 ps                             13.7 ps
clock insertion and skew, every sink, SS            275.8 ps, 39.2 ps                   282.7 ps, 24.8 ps
mean clock arrival, SS and FF                       245.1, 167.1 ps                     249.5, 169.4 ps
reference register of the SDC views                 ``u_tile_fetch.g_slot[2].``         ``u_tile_fetch.g_slot[5].``
                                                    ``segment[78]``                     ``segment[111]``
power at SS, ``workload``                           73.97 mW, 15.05 mW of logic         75.9 mW, 17.0 mW of logic
IR drop, ``VDD`` and ``VSS``                        0.43%, 0.59%                        0.40%, 0.42%
registers, scan chains                              6,688, 418 flops                    7,093, 443 to 444 flops
spare cells                                         462 in 33 clusters                  420 in 30 clusters
timing model optimism, largest                      +0.1 ps                             +0.1 ps
timing model pessimism, largest                     0.6 ps                              0.6 ps
==================================================  ==================================  ==================================

The outline, the spans of the north and east pin groups, the number of
M9 straps and the places of the reference banks and gradient buffers
change, so release 2.3 does not drop into release 2.2's sites. The SoC
takes the new abstract at each of its four sites, joins the ``ref_`` and
``res_`` nets at their new spans, and keeps its M8 and M9 grid, which
meets the straps at the same offsets from each copy's origin. The timing
models, netlist, SPEF, GDS and STIL description are new as well, and the
SoC must time the block with the new models.

The following items do not change:

* the pins' edges, order, layers and pitch, and the spans of the west and
  south groups
* the supply straps' width, pitch and offsets from the copy's origin, the
  orientation R0, the 17.28 um placement grid and the smallest copy pitch
  of 293.76 um
* the ports, packets and readies apart from the costs and the end of a
  test's lock, and every port's behaviour around a reset
* the period, the port budgets' external delays, the reset and test pin
  budgets, and the pin levels of each mode
* 16 scan chains balanced within 2%, and BIST in 2,564 cycles
