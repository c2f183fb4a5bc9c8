.. =====================================================================
.. integration.rst   Integration notes for the SoC team
.. =====================================================================

============================================
Motion search unit: integration notes
============================================

1. The block
============

``motion_search`` is delivered as one hardened block, placed four times in
the encoder SoC without change. The die is 286.2 x 143.1 um (5,300 sites by
530 rows) with the long side east-west, and the core lies 1.62 um (six
rows) in from every edge. The block has one clock, one synchronous reset
and no asynchronous input, and runs at 1.1 GHz. This is release 2.2,
release 2.1's function and power at the 1.1 GHz grade with the reset
registered at its pin, and the outline, pins and macro places of the
earlier releases (sections 11 to 13). Figures of release 2.2 come
from the run r36, and figures
of earlier releases are named by their run. Those that rest on the
typical-only views of the SRAM macros are estimates, as section 10 lists.

2. Hand-off views
=================

``make views`` writes the views below into ``build/motion_search/views``
from the routed database after the hold ECO, the one that signs off. The
``func`` and ``bist`` views are timed at 0.909 ns, the ``shift`` views at
5 ns.

==================================  =================================================
File                                Contents
==================================  =================================================
``motion_search.gds``               merged layout, pins on the metal layers
``motion_search.lef``               abstract with pins and obstructions
``motion_search.v``                 routed netlist, scan stitched
``motion_search_slow.lib``          timing model at SS (0.63 V, 100 C), func and bist
``motion_search_fast.lib``          timing model at FF, func and bist
``motion_search_shift_slow.lib``    timing model at SS, scan shift and capture
``motion_search_shift_fast.lib``    timing model at FF, scan shift and capture
``motion_search_slow.spef``         parasitics of the routed block
``motion_search_fast.spef``         the same extraction (the kit has one RC set)
``motion_search_func.sdc``          constraints of the ``func`` mode
``motion_search_bist.sdc``          constraints of the ``bist`` mode
``motion_search_shift.sdc``         constraints of the ``shift`` mode
``motion_search.stil``              scan description, section 7
==================================  =================================================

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
arrival lies nearest the mean, and the views are
written with the parasitics read first, so in release 2.2 they name
``u_tile_fetch.g_slot[5].segment[111]``, whose arrival midway between
early and late is within 0.3 ps of the extracted mean of section 5 at SS
and 1.2 ps at FF.
The arrivals include the ``BUFx2_ASAP7_75t_R`` that drives ``clk``.

======  ==============================  ==============================
Corner  Reference arrival, early (ps)   Reference arrival, late (ps)
======  ==============================  ==============================
SS      229.2                           269.3
FF      155.8                           180.7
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
  section 5 with the specification's uncertainty, at both corners.
* In the same host, every port's setup and hold slack is timed once with
  each model and once with the netlist and SPEF, at SS and at FF. A port
  whose slack with the model is more than 1 ps above the flat slack fails
  the check, and the largest optimism and pessimism of each model are
  printed.

3. Pins and supplies
====================

The pins lie on the edges listed below, with their spans measured from the
die origin. Their edges, order and spans have not changed since
release 1.0. Signal pins are 84 nm stubs at the outline on a 0.096 um
pitch, on M4 on the west and east edges and on M5 on the north and south
edges.
Signals use M1 to M7 inside the block.

==============================================  ======  =====  ========================
Pins                                            Edge    Layer  Span (um)
==============================================  ======  =====  ========================
``ref_`` (141)                                  north   M5     x 159.66 to 173.10
``src_`` (67)                                   west    M4     y 21.23 to 27.56
``cand_`` (66)                                  west    M4     y 76.24 to 82.48
``clk``, ``rst_n``, ``test_mode``, ``scan_en``  west    M4     y 9.32 to 9.61
``scan_in``, ``scan_out`` (32)                  south   M5     x 11.63 to 14.60
``res_`` (66)                                   east    M4     y 49.16 to 55.40
==============================================  ======  =====  ========================

3.1 Supply straps
-----------------

``VDD`` and ``VSS`` are pins on the M8 and M9 straps of the block's grid
and nowhere else. The straps are 1.6 um wide at a pitch of 17.28 um, with
1.0 um between the two straps of a pair, and they end at the core edge.
Their positions, measured from the die origin in the special nets of the
routed layout of run r14 (release 1.1), are listed below. They are those
of release 1.0, and release 2.0 builds its grid with the same script.

=====  ==========  ================================  ================================  ==================
Layer  Direction   ``VSS`` centres (um)              ``VDD`` centres (um)              Extent (um)
=====  ==========  ================================  ================================  ==================
M9     vertical    x = 5.62 + 17.28 k, k = 0 to 16   x = 8.22 + 17.28 k, k = 0 to 15   y 1.61 to 141.49
M8     horizontal  y = 5.62 + 17.28 k, k = 0 to 7    y = 8.22 + 17.28 k, k = 0 to 7    x 1.62 to 284.58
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
Level                             Share   Drop      Release 2.2
================================  ======  ========  ============================================
block, M9 pins to cells           2.0%    12.6 mV   ``VDD`` 0.40% (2.5 mV),
                                                    ``VSS`` 0.42% (2.6 mV)
SoC grid, supply to the M9 pins   1.0%    6.3 mV    left to the SoC
================================  ======  ========  ============================================

The SoC grid must hold its drop to the M9 pins of each copy within 6.3 mV
per rail with all four copies drawing the current of section 3.3. The
block's largest drop is at the rate tables, whose current the sign-off
command takes as their Liberty power and the specification's power scaled
by the clock (0.55 mW) together. The figure is therefore pessimistic at
the small macros, and it is reported as it stands. With the activity of
the testbench's BIST run, in which every macro clock runs through March
C-, release 2.1 drew 70.1 mW and dropped 0.70% (run r28).

3.3 Power
---------

At SS the block draws 75.9 mW in the testbench's sustained workload (the
run ``workload``, one pair per 64 cycles at 1.1 GHz in the ``func`` mode),
with activity annotated on every pin. The activity comes from a
simulation without cell delays, so glitch power is not included. The
macros' share, 59.0 mW, rests on their typical views (18.3 mW, with each
macro clocked only in the cycles of an access) and on the specification's
power per macro scaled by the clock (40.7 mW for the 16 macros at 1.1 GHz,
added whatever the duty). The logic draws 17.0 mW (run r36).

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
of strap pitches, so the gap between copies is 17.28 n - 286.2 um. The
smallest gap is therefore 7.56 um (n = 17, a copy pitch of 293.76 um). It
holds 157 M5 and 118 M7 tracks, 275 in all, against the 203 nets of the
two facing edges where they leave the gap to the north or south. The next
step, 24.84 um (n = 18), leaves room in the gap for repeaters and the
SoC's lower grid.

The reference port faces the cache above. Its pins are on M5, which runs
north-south, so the cache's pins for that port can be joined straight
across the gap when all 141 lie above them in the same order. Otherwise the
nets jog in the gap on M4 and M6, which needs 141 horizontal tracks and a
gap of at least 3.9 um.

5. Timing at the ports
======================

The port budgets keep the specification's external delays in ps, which
are 500 ps on ``ref_``, 400 ps on ``src_`` and ``cand_`` and 450 ps on
``res_``. At
0.909 ns the block therefore has 409, 509 and 459 ps of each port cycle,
91 ps less than at 1.0 GHz. The budgets count from the mean clock arrival
at the block's registers, which the run r36 measures at
249.5 ps after the clock pin at SS and
169.4 ps at FF. The SDC views take them from the
reference register of section 2.1. The reset and the test pins have
400 ps outside the block in the ``func`` and ``bist`` modes and 2 ns in
``shift``. From release 2.2 the reset loads only two registers beside its
pin, and no input reaches an output in the same cycle, so the timing
models have no arc from an input to an output. Up to release 2.1 the
reset also closed the three readies in its own cycle, across the die to
``ref_ready``, and had 150 ps (200 ps up to release 1.2).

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
0 to 2, 4, 5, 7, 8, 10, 11, 13, 14   443       yes
3, 6, 9, 12, 15                      444       no
===================================  ========  ===========

The 16 chains hold all 7,093 registers of the design,
``u_bist_controller.fault_flag`` and the six reset registers among them.
The 60 spare flops of
section 9 are on no chain. The lengths follow from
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
chain has one in the run r36, because each scan flop drives the next from its
inverted output. A cell behind an inverter that repair added would have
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
   block. The start waits at the port until the block is idle. A start
   during a test, or while a block is open, is accepted and discarded.
2. Poll with BIST packets of operation 1 (status request). Each returns one
   status packet, after any block result already waiting. From the start
   until two cycles after the end, ``ref_ready`` and ``src_ready`` are low
   and ``cand_ready`` is high only for BIST packets.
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
lower-left corner of each in um from the die origin. They are those of
every release since 1.0.

====  ==========  =======================  ==============================================  ====================  ===========
Flag  Status bit  Wrapper                  Place                                           Lower-left (um)       Orientation
====  ==========  =======================  ==============================================  ====================  ===========
0     32          ``u_ref0_tile0_even``    north edge, reference 0, bank 1 from the west   58.752, 57.456        MY
1     33          ``u_ref0_tile0_odd``     north edge, reference 0, bank 2                 89.472, 57.456        R0
2     34          ``u_ref0_tile1_even``    north edge, reference 0, bank 3                 106.192, 57.456       MY
3     35          ``u_ref0_tile1_odd``     north edge, reference 0, bank 4, west of        136.912, 57.456       R0
                                           the ``ref_`` pins
4     36          ``u_ref1_tile0_even``    north edge, reference 1, bank 1, east of        189.648, 57.456       MY
                                           the ``ref_`` pins
5     37          ``u_ref1_tile0_odd``     north edge, reference 1, bank 2                 220.368, 57.456       R0
6     38          ``u_ref1_tile1_even``    north edge, reference 1, bank 3                 237.088, 57.456       MY
7     39          ``u_ref1_tile1_odd``     north edge, reference 1, bank 4, at the east    267.808, 57.456       R0
                                           edge
8     40          ``u_grad0``              middle, under banks 2 and 3 of reference 0      89.567, 10.656        MY
9     41          ``u_grad1``              middle, under banks 2 and 3 of reference 1      220.463, 10.656       R0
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
reset ends two cycles later, with the same contents (run r36). The run
``bist_fault``, whose planted macro faults must clear their pass flags,
passed on the same netlist in the sign-off command's netlist runs of r36.

9. Spare cells
==============

The base layers hold 30 clusters of spare cells for metal-only changes,
one near the centre of each cell of a 9 by 4 grid over the core, moved off
the macros (specification, section 7.4). Every register has a cluster
within 30 um. Each cluster holds two ``INVx2``, two ``BUFx2``, two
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
Release 2.0 uses no spare, so all 420 are free. Release 1.2 used 26 of
them for its metal-only change.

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
the four copies of the four-lane unit (plan, section 13). It is in work
and has no release yet. The figures of this section are those of its
first routed layout (run r42, of commit d6df0b1), which the record run
r44 rebuilt and the sign-off command passed. What changes for an SoC
that takes it in place of release 2.2 is listed below.

=========================  ==================================  ==================================
Item                       Release 2.2                         Derivative
=========================  ==================================  ==================================
copies for 4K120           four                                two
clock                      1.1 GHz (0.909 ns)                  1.0 GHz (1.000 ns)
``ref_data``               128 bits, 12 samples a word         256 bits, 24 samples in bits
                                                               239:0 (interface, section 8.1)
``ref_word``               9 bits, 0 to 395                    8 bits, 0 to 197
beats a tile pair          792                                 396
STATUS pass flags          16, bits 47:32                      22, bits 53:32 (interface,
                                                               section 8.4)
outline                    286.2 x 143.1 um                    395.28 x 197.64 um, to be fixed
                                                               at the RTL freeze
macros                     16                                  22
=========================  ==================================  ==================================

The packets, the reset's edges, the readies, the test pins' levels in
each mode, the scan chains' number and the BIST length are those of
release 2.2, and the port budgets are the specification's at 1.0 GHz.

14.1 Pins
---------

The pins keep the edges and the order of release 2.2, on the larger die.
Their spans in the first routed layout are listed below.

===============================================  ======  =====  ================================
Pins                                             Edge    Layer  Span (um)
===============================================  ======  =====  ================================
``ref_`` (268)                                   north   M5     x 201.80 to 227.44
``cand_`` (66)                                   west    M4     y 123.80 to 130.04
``src_`` (67)                                    west    M4     y 49.93 to 56.27
``clk``, ``rst_n``, ``test_mode``, ``scan_en``   west    M4     y 1.74 to 2.03
``scan_in``, ``scan_out`` (32)                   south   M5     x 6.68 to 9.66
``res_`` (66)                                    east    M4     y 53.72 to 59.96
===============================================  ======  =====  ================================

14.2 Macros and pass flags
--------------------------

Pass flag i, bit 32 + i of the status packet, belongs to the wrapper
below, whose macro is its ``u_macro``. The places are the lower-left
corners in the first routed layout, in um from the die origin.

====  ==========  =======================  ===============================================  ====================  ===========
Flag  Status bit  Wrapper                  Place                                            Lower-left (um)       Orientation
====  ==========  =======================  ===============================================  ====================  ===========
0     32          ``u_ref0_tile0_even``    north edge, reference 0, bank 1 from the west    35.586, 111.984       MY
1     33          ``u_ref0_tile0_odd``     north edge, reference 0, bank 2                  82.836, 111.984       R0
2     34          ``u_ref0_tile1_even``    north edge, reference 0, bank 3                  116.086, 111.984      MY
3     35          ``u_ref0_tile1_odd``     north edge, reference 0, bank 4                  163.336, 111.984      R0
4     36          ``u_ref1_tile0_even``    north edge, reference 1, bank 1                  232.632, 111.984      MY
5     37          ``u_ref1_tile0_odd``     north edge, reference 1, bank 2                  279.882, 111.984      R0
6     38          ``u_ref1_tile1_even``    north edge, reference 1, bank 3                  313.132, 111.984      MY
7     39          ``u_ref1_tile1_odd``     north edge, reference 1, bank 4, at the east     360.382, 111.984      R0
                                           edge
8     40          ``u_grad0_low``          under reference 0's bank 3                       116.086, 63.024       MY
9     41          ``u_grad0_high``         under ``u_grad0_low``, at the south edge         116.086, 1.632        MY
10    42          ``u_grad1_low``          under reference 1's bank 2                       279.882, 63.024       R0
11    43          ``u_grad1_high``         under ``u_grad1_low``, at the south edge         279.882, 1.632        R0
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

The 256x256 macros are ``fakeram7_256x256`` with a typical-only view, like
the others, so every figure that depends on a macro is an estimate.

14.3 Power
----------

A copy draws 127.96 mW at SS on the testbench's sustained workload, about
203 mA at 0.63 V: 73.0 mW of the specification's macro figures, 25.51 mW
of the macro views' own Liberty power and 29.45 mW of logic (run r43).
The SoC grid's share of the drop, 1.0% per rail, must carry two such
copies. The block's own static drop is 1.49% per rail against its share
of 2.0%. The macro figures rest on typical-only views and are estimates.
