.. =====================================================================
.. design_review.rst   Review findings of the plan and their cover
.. =====================================================================

===============================
Motion search unit: plan review
===============================

1. Findings
===========

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below gives the failing case, its severity, the fix
now in the specification (or the reason for none) and the test or run that
covers it. Bench runs are named by their ``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - DR-1
     - Pass 2 read the gradient buffer in raster order while pass 1 wrote two
       8-wide strips. Subblocks (0,2) and (0,3) finish at cycles 46 and 47
       and are needed at 74 and 75, so a 40-cycle solver stalls pass 2 by
       about 15 cycles (interval 79, latency 179).
     - high
     - Pass 2 reads in pass 1's strip order, the source address is mapped to
       it, and the solver is budgeted at 40 cycles or less.
     - ``workload``: ``FIGURE pair_interval`` is 64, and an RTL assertion in
       ``pass_sequencer`` that every offset is valid when pass 2 first uses
       it.
   * - DR-2
     - With a three-row window only, the three new rows at every strip and
       pair start arrive one a cycle, so the lanes idle 2 cycles a strip
       start (68 cycles a pair).
     - high
     - A row queue of at least six segments per reference, filled in the
       fetch's 28 idle read slots a pair.
     - ``workload``: ``FIGURE pair_interval`` is 64, and an RTL assertion in
       ``tile_fetch`` that a pair's window stream has no gap.
   * - DR-3
     - A reference bank (84 um) over a 14 um strip over a gradient buffer
       (46.8 um) is a 144.8 um column, taller than the 139 um core that 53%
       gives.
     - high
     - Each gradient buffer abuts the pinless lower edges of its group's two
       middle banks (130.8 um column). The outline is sized from the
       synthesized area.
     - Floorplan at 53% and 2:1 from the first netlist, the placement check
       and the CI floorplan check.
   * - DR-4
     - A BIST start while a tile pair streams lets the loader write through
       the ``bist_active`` select a cycle later, and March C- leaves zeros in
       a tile that is later marked complete.
     - high
     - A start is taken only with both passes, both loaders and all
       configuration writes idle and nothing partly written. Readies stay low
       until two cycles after the test, which invalidates all buffers. The
       ``bist`` mode leaves ``bist_active`` free, so its fan-out is timed at
       the functional clock.
     - ``bist_race`` (start at tile word 300, then reload and check), an RTL
       assertion in ``sram_collar`` that no functional access falls in the
       two cycles after ``bist_active`` changes, and the ``bist`` mode timing
       report.
   * - DR-5
     - A pair with vector difference (3, -5) needs two words of one
       single-port rate table in one cycle, and a difference of 64 or more
       wraps a 6-bit index.
     - medium
     - Two reads of each table in the two cycles after a pair is accepted,
       ``cand_ready`` low in the cycle after a pair, and the index saturated
       at 63.
     - ``ranges``: differences (3, -5) and (-64, 0), each followed at once by
       a rate-table write, against the model.
   * - DR-6
     - A lambda write for block k+1, accepted while the last pairs of block k
       are in flight, changes their costs, and a shared header register gives
       block k's result block k+1's tag.
     - medium
     - Lambda, block tag, last-pair flag and rates are latched with each pair
       at acceptance and travel with it.
     - ``workload``: a lambda change between two 16-pair blocks, costs of the
       last pairs checked against the model.
   * - DR-7
     - With ``res_ready`` low for 3,000 cycles, block results fill the output
       and the next block's costs have nowhere to go while its pairs are in
       the passes.
     - medium
     - The first pair of a block is accepted only when a result slot is free
       for it. Passes never stall.
     - ``backpressure``: ``res_ready`` low for about 3,000 cycles over 1-pair
       and 16-pair blocks, every result and the largest latency checked.
   * - DR-8
     - A 7-bit component reaches -64 to +63, but an 18x18 footprint fits the
       window only from -27 to +27 and -24 to +24. Vector (+40, 0) reads the
       next row's words with no error.
     - medium
     - Legal ranges are stated in the interface. A pair outside them is not
       fetched, scores the largest cost and is flagged in the result.
     - ``ranges``: components at -64, -28, -27, 27, 28 and 63 with
       predictors at the opposite limits, against the model.
   * - DR-9
     - Port budgets bound only ``func`` and ``bist``, so a ``shift`` SDC with
       no port delays would pass.
     - medium
     - The budgets bind in all three modes.
     - The sign-off run's sdc items for every port in every mode (29 of 29
       in runs r07 and r11).
   * - DR-10
     - A ceiling of 100,000 cells lets a netlist of 150,000 pass against a
       planned 50,000.
     - high
     - Not changed. The ceiling bounds runaway growth at twice the estimate,
       because synthesis settings alone move the count by half. The planned
       size is compared with the first synthesis and corrected here if it is
       off.
     - The first synthesis's cell count by unit, in the run records.
   * - DR-11
     - Insertion delay (350 ps) and skew (80 ps) have no goal in the limits,
       so a 420 ps tree would pass.
     - medium
     - Not changed in the limits. The sign-off command counts registers
       only, so the project's clock script measures every sink, macros
       included, and lists a miss as open.
     - The clock script (``make layout-targets``) on every routed layout:
       294.2 ps and 44.0 ps over every sink in run r07, 290.0 ps and
       47.9 ps in run r11.
   * - DR-12
     - At eight lanes the fetch needs 36 reads and the buffer words carry
       four pixels, so the interval is 64 cycles, not 256/8.
     - low
     - Not changed. Four lanes is the planned value, and the specification
       states the limit of the macro set.
     - Bench runs at two and eight lanes that check and print the
       interval, 128 and 64 cycles (``make lanes``).
   * - DR-13
     - In a scan capture the eight reference collars compare the output of a
       disabled macro, because their bypass is merged into the bank select
       after the comparator's tap. The comparators and sticky flags load
       unknowns and about 1,000 XOR gates go untested.
     - high
     - Every collar's comparator takes the fold through a mux of its own.
       The functional read path keeps the merged select.
     - A four-state wrapper simulation in test mode in which every fail flag
       stays known (``make scan-collar``), and ``test_mode``, whose pair
       costs rest on the fold through the merged select of every bank.
   * - DR-14
     - A BIST start and word 0 of a new tile (or a source block's first beat)
       can complete on the same edge. The tile is later marked complete
       without word 0.
     - high
     - While a start request waits, ``ref_ready`` and ``src_ready`` are
       lowered first, and the start is taken only if the loaders are still
       idle a cycle later.
     - ``bist_race``: start, word 0 and the first beat offered on one edge.
   * - DR-15
     - The aspect ratio was applied to the core and the 2 um margins were
       added outside it, so the die was 285.142 x 144.571 um (1.972:1). The
       SoC floorplan of four copies is drawn to the die.
     - medium
     - The die itself is sized 2:1 on the placement grid (286.2 x 143.1 um)
       with the core six rows in, at 52.9% starting utilization.
     - The floorplan check (``make layout-check``, in CI and on every routed
       layout) holds the die to 2:1 within one row, the grid and
       41,224 um2, and fails on the old outline. Runs r10 and r11.
   * - DR-16
     - No run sets ``test_mode``, so a wrong fold in a collar or a wrong
       bypass bit at the tile fetch's capture goes unseen (two mutant
       survivors).
     - medium
     - The specification gives the macro inputs in each capture cycle of a
       pair that runs alone in test mode, and the model computes its cost.
     - ``test_mode``: eight single-pair blocks at the functional clock.
       Both mutants are caught.
   * - DR-17
     - The ports show only each block's winner, so a wrong cost of a pair
       that loses is never seen.
     - medium
     - The case files carry every pair's cost, distortion, rate and flags.
     - A monitor at the argmin's input compares every pair of every run
       (``make bench-pairs``, in CI, and the extra bench of coverage and
       mutants): 302 pairs over nine runs.
   * - DR-18
     - The timing models of release 1.0 timed ``rst_n`` to ``ref_ready``
       7 ps better than the flat netlist, and up to 28.5 ps better on
       other ports. A model that is optimistic hides a port miss in the
       SoC.
     - high
     - The model writer leaves the constraints' 5% OCV derate out of the
       delay arcs. The view script derates those arcs, gives each data input
       the early capacitance at which the specified driver is as fast as on
       the extracted wire, and reads the parasitics before choosing the
       reference register.
     - The views check times every port with each model and with the flat
       netlist and SPEF, at SS and FF, and fails on more than 1 ps of
       optimism. It failed on the release 1.0 models and on a model with
       one arc cut short. Runs r13 and r14.
   * - DR-19
     - The block's own static drop was 2.74% and 2.75% of the 3% limit,
       which left the SoC grid 1.6 mV to feed four copies of about 160 mA.
     - high
     - The limit is split, 2.0% to the block and 1.0% to the SoC grid, and
       held as a goal in the sign-off configuration. The drop accrued at
       the small macros, in M6, M7 and their M4 pins, so they get denser M5
       and M6 straps and the core's M7 pitch is halved.
     - The sign-off goal on ``ir_drop_pct``. Runs r13 and r14 (1.19%
       ``VDD``, 1.40% ``VSS``).
   * - DR-20
     - A fix after the base layers are made must be metal-only, and the
       base held no spare cell.
     - medium
     - 30 clusters of 14 spare cells and a tie cell, on a 9 by 4 grid,
       every register within 30 um of one, outside the scan chains.
     - The layout check counts the clusters and their contents, their ties
       and open outputs, and the distance of every register, and fails on
       a cluster moved from its place (a planted fault). Run r13.
   * - DR-21
     - The macro clock buffers loaded one level-two buffer of the register
       tree to a 67 ps slew, which clocked the gradient lanes' launch
       registers 55 ps late and held the worst port register.
     - low
     - Every register-tree buffer over 50 ps once the macros are joined
       takes a ``BUFx24``. Splitting it widened the skew over all sinks
       past the limit and was dropped.
     - The clock script's list of buffers, and the sign-off command's
       setup and port skew. Run r13 (setup +25.9 to +36.7 ps, port skew
       15.1 to 14.3 ps).

2. Release 1.2
==============

The change of release 1.2 (interface description, section 5), made then
as a metal-only change on spare cells, was reviewed in the same way before
its patch was made final, from the requirements, the interface
description, the change and its mapping onto the spare cells. The cases worked were a block of 16 pairs all
out of range, blocks with only their last or first pair in range, a failing
test followed by a passing one, a reset during a test, status requests
around the edge that ends a test, and the new register's clock and hold at
FF. The function of both changes came out right in every case. The
findings below concern the documents, and each one changed them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - DR-22
     - A status request taken at edge E while a block's last pair is
       decided in the next two cycles: the result is loaded at E + 2 and
       the status packet at E + 4, against the stated E + 2.
     - medium
     - The E + 2 rule holds only with no block result decided in the two
       cycles, and the requests-that-meet table gives the result first.
     - Run ``status_timing`` (requests at E - 2 to E + 1, each loaded at
       E + 2) and the result-order check of every run.
   * - DR-23
     - ``res_`` stalled across the end of a test: a packet loaded at the
       end shows ``running`` and the old flags, though it leaves after the
       test, against "the state when sent".
     - medium
     - A packet carries the state at its load, and one held on a stalled
       port is not updated.
     - Runs ``bist`` and ``fault_seen``, whose status checks follow the
       load rule.
   * - DR-24
     - A reset 600 cycles into a test leaves every rate entry at its
       maximum, against "rate tables: contents kept".
     - medium
     - After a reset during a test every macro is undefined and the host
       loads the rate tables again.
     - Run ``fault_seen`` (reset during a test, then a fresh test), and
       the interface description's reset table.
   * - DR-25
     - Plan section 7.4 left a used spare flop off the chains while
       section 7.5 spliced it into one. The cluster count of 14 read as
       15 cells with the tie cell.
     - medium
     - A used spare flop is scanned, and a cluster is 14 spare cells and a
       tie cell.
     - Release 1.2's layout check (chains of 442 to 444, every scan flop
       on a chain, used spares as listed by the change, and a planted fault
       with one used spare left off the list) and the scan shift check on
       its changed netlist. Release 2.0 uses no spare, and the layout check
       fails on any spare that is used.
   * - DR-26
     - The plan's gate table did not match what the change builds (which
       NAND2 stand-ins, which groups, the join and the cell count).
     - medium
     - Release 1.2's plan gave the groups, cells and buffers of the stage as
       run (26 spare cells). Release 2.0 builds the change in the RTL, and
       the mapping stays with commit 032d93a.
     - Release 1.2: the stage's list of used spares, and equivalence of the
       changed netlist with the patched synthesis. Release 2.0: sign-off's
       equivalence of the netlist with the RTL.
   * - DR-27
     - The reason given for ``res_data[57]`` being 0 in a status packet
       was the empty queue, which leaves the head's tag bit in place.
     - low
     - In release 1.2 the AO22 took the port register's own input net,
       which is 0 in a status load because both result selects are 0. Bit
       and count wording corrected. In the RTL the status word takes
       ``fault_flag`` as bit 57 directly.
     - Sign-off's equivalence of the netlist with the RTL, and the bench's
       check of bit 57 in every status packet.
   * - DR-28
     - ``cycles`` was missing from the reset table, and the length of a
       test (2,564 cycles), which a testbench needs to find the last edge,
       was not stated.
     - low
     - Both are given in the interface description.
     - Run ``status_timing`` (every test lasts the same 2,564 cycles).
   * - DR-29
     - With a block result on the stalled port, 255 status requests are
       taken, against the stated 256.
     - low
     - Up to 256, and 255 with a result on the port.
     - Run ``backpressure`` counts 256 requests with the port empty.
       From release 2.1 the monitor copy of the testbench runs ``bist``
       and ``backpressure`` with the cases of ``status_queue``, which hold
       a block result on the stalled port while 255 requests are taken and
       the 256th waits (verification record, section 1).

3. Release 2.0
==============

Release 2.0 builds release 1.2's function from the RTL at 1.1 GHz, with
the outline, pins and macro places of the earlier releases (specification,
sections 6, 7 and 7.5). The findings below come from release 1.2's layout,
records and reports and bear on that work.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - DR-30
     - The worst setup path of release 1.2, the gradient lanes' ``term_v``
       to ``prod_vw``, lost about 50 ps to adverse skew. Its launch
       register saw the clock at 283 ps and its capture register at 233 ps,
       both under one level-two buffer. At 0.909 ns the cycle is 91 ps
       shorter.
     - medium
     - Read with late delays at both ends, the two registers of that path
       reached the clock 5.2 ps apart at 0.909 ns, and common-path
       pessimism gives back 23.7 ps of the 43.2 ps between the report's
       edges. The rest is the derates on the 100 ps of clock that the two
       registers do not share, because a lane spreads over several
       level-two branches. The tree's skew is bounded to 20 ps (skew over
       every sink 27.3 ps, not 47.4 ps), synthesis leaves 12% of each
       register path for placement and the tree, and every stage repairs
       to 40 ps of setup and closes every end within reach, even where
       another end stays short.
     - Runs r20, r22 and r23, and the record run r24: the lanes' worst
       path from +23.2 ps (launch 279.0 ps, capture 273.8 ps) to +77.9 ps
       (launch 287.2 ps, capture 294.1 ps).
   * - DR-31
     - Sign-off charges each macro its Liberty power as well as the
       specification's figure, so a 64x28 rate table draws the current of
       its Liberty view on top of its 0.55 mW, and the drop at the small
       macros is overstated.
     - low
     - Not changed. The drop stays pessimistic at the small macros, and the
       figure is reported with that note.
     - The sign-off command's drop in the record run r24 (1.30% on
       ``VDD`` and 1.53% on ``VSS``, both at the rate tables).
   * - DR-32
     - The timing models are written with the specified driver
       (``BUFx2_ASAP7_75t_R``) on every input, so their hold arcs hold for
       that driver alone. A different driver in the SoC is not covered by
       the model's hold check.
     - low
     - Not changed. The models hold for the specification's driver, which
       the integration notes name.
     - Views check of the record run r24 (largest optimism +0.1 ps,
       largest pessimism 0.5 ps).
   * - DR-33
     - The README and the run records named releases 1.0 to 1.2 by tags
       that the history does not hold, so a checkout by those names fails.
     - low
     - The README and the run records name each release by its commit
       only (8142c06, bf828e9 and 032d93a).
     - README and run records
   * - DR-34
     - The flow's final report of release 1.2 showed -23.7 ps on
       ``scan_en`` to ``scan_out`` at the functional period, a path that no
       sign-off mode has at that period, because the layout constraints
       left ``scan_en`` free.
     - medium
     - The layout constraints time what the ``bist`` mode times, with
       ``scan_en`` held at 0, plus the 40 ps macro margins. Shift and
       capture paths, the ``scan_en`` tree among them, and the macro bypass
       paths are repaired in a separate pass under the ``shift``
       constraints after the clock tree.
     - Run r20 (``scan_en`` to ``scan_out`` from -454 ps in shift to
       +457 ps), and the shift slack of the record run r24 (+638.1 ps).
   * - DR-35
     - At 0.909 ns the reset closes ``ref_ready`` in the same cycle across
       about 300 um of the die. With 200 ps outside for the reset and
       500 ps for ``ref_ready`` the path had 179 ps and took 155 ps at
       sign-off. The views check, which clocks the SoC's registers at the
       reference register's early and late arrival, found it 11.3 ps
       short in the SS timing model.
     - medium
     - The reset has 150 ps outside the block, which leaves the path
       229 ps. The SoC's reset synchronizer stands beside the southwest
       corner, and the integration notes give the new budget.
     - Run r23, and the record run r24 (views check +22.1 ps on the
       SS model, sign-off +62.0 ps).

4. Release 2.1
==============

Release 2.1 keeps release 2.0's function, outline, pins and period and
gates the macro clocks and three more register groups (plan, section 11).
Each of the two changes to the clocking was worked through by a reviewer
with no part in it, from the requirements and the plan alone, before its
RTL: the macro clocks (DR-36 to DR-43) and the register gates (DR-44 to
DR-48).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - DR-36
     - A macro's gate latches the chip enable at its own clock pin, a gate
       and a buffer ahead of the macro's pin, but the layout constraints
       put the 40 ps macro margin only on the macro pins. An enable that
       arrives 16 ps too late for the margin at the gate passes every
       named check.
     - medium
     - The layout constraints add the margin at the 16 gates' clock pins as
       at the macro pins, and the macro margin check counts the gates'
       enable pins among the paths into the macros.
     - Macro margin check of run r28, variant v4: 154.9 ps into the
       macros, the worst end at ``u_grad1``'s gate enable.
   * - DR-37
     - The rule that enlarges a tree buffer over 50 ps of slew listed only
       buffers that drive buffers. A buffer that drives macro gates alone
       was never listed, which is release 1.0's 67 ps slew again.
     - medium
     - The rule counts a clock gate as a load like a buffer.
     - Clock script of run r28, variant v4: 39 buffers listed, the
       largest slew 46.9 ps, none enlarged.
   * - DR-38
     - The macro gates are invisible at the ports, so a gate enable held
       at 1 leaves every packet unchanged and its mutant survives every
       run of the testbench.
     - medium
     - A monitor bound into the copy of the testbench that compares the
       pair costs holds each macro's clock pin to its chip enable in every
       cycle and prints each macro's duty. Two planted faults hold one
       enable at 1 and one at 0.
     - Monitor runs and the two faults of the release run r32, and the
       mutants of CI.
   * - DR-39
     - The plan did not say whether the macro group holds the macros'
       Liberty power, so the 10% logic target could be met or missed by
       bookkeeping alone.
     - medium
     - The macro group is the macro views' Liberty power plus the
       specification's figure, and the logic is the rest (plan, section
       11.1), as the sign-off command's ``macro_power_mw`` counts it.
     - Runs r27 and r28, and ``make power-groups``, which fails where the
       logic draws more than 17.32 mW.
   * - DR-40
     - The reason given for one gate a macro was that only the two banks
       of a tile buffer are accessed together, but eight macros are
       accessed at one edge in the workload and all 16 in BIST.
     - low
     - The conclusion stands on another reason, now in the plan: every
       macro has accesses that no other macro shares.
     - Plan, section 11.2.
   * - DR-41
     - The gradient buffers and the source buffer in use are accessed in
       nearly every cycle of the workload, so their gates save little, and
       the plan had no duty table.
     - low
     - Their gates are kept, since they stop the clock before the first
       pair and after the last. The plan's duty table gives each macro's
       share from the workload.
     - Monitor duties and run r27.
   * - DR-42
     - Scan does not test the macro gates themselves.
     - low
     - Not changed. A gate that never opens fails BIST on its macro, and
       one that never closes changes only the power.
     - Gate-level BIST run of run r28, variant v4, and the monitor.
   * - DR-43
     - The plan cited the scan bypass to the wrong section.
     - low
     - Corrected.
     - Plan, section 11.2.
   * - DR-44
     - A gated register with a synchronous reset gets no edge while its
       enable is low, so it would keep its value through a reset.
     - high
     - None of the registers behind the new gates has a reset, which the
       plan now states. The valid bits that qualify them stay on the free
       clock and are reset.
     - Runs ``reset`` and ``bist`` of the testbench, and the four-state
       reset check of run r28, variant v4.
   * - DR-45
     - The lane gates' enable, "a beat in either stage", read as the stage
       valid bits alone, misses the beat that enters the first stage after
       a gap, which would then be lost.
     - high
     - The lane gates are not built (DR-46). The gates that are built take
       the valid bit of each stage's input.
     - Runs ``backpressure`` and ``reset`` of the monitor bench, which
       start pairs after gaps.
   * - DR-46
     - The gradient and refinement lanes carry a beat in every cycle of a
       sustained pass, so their gates save nothing.
     - medium
     - Dropped. In the first layout with them the tree grew from 431 to
       627 buffers and drew 0.4 mW more than it saved.
     - Run r28, variants v2 and v4.
   * - DR-47
     - The budget and duty tables of the plan were placeholders.
     - medium
     - Filled from the measured runs.
     - Runs r27 and r28.
   * - DR-48
     - The plan said that every macro is accessed in every BIST cycle, but
       a 64-word macro is clocked a quarter of the March C- cycles, and
       the controller and collar logic near the small macros switch far
       more in BIST than in the workload, so release 2.0's drop does not
       bound the drop in BIST.
     - low
     - The paragraph is corrected, and the drop is also computed with the
       activity of the testbench's BIST run.
     - Run r28, variant v4 with the BIST run's activity: 70.1 mW and
       0.70% of drop, against 2.0%.

5. Release 2.2
==============

Release 2.2 registers the reset at its pin and distributes it through one
register per region (plan, section 12), which is a change of the
architecture. A reviewer with no part in it worked the cases through the
plan and the interface description before the RTL, with simulations of
a copy of release 2.1's RTL with the plan applied: a transfer on every
port and every packet type at each edge from R - 2 to E + 3, RATE
packets at those edges, a one-cycle reset, resets with one and two high
cycles between, resets in mid-pair, during a tile load and with a source
block part-loaded, with a result held on the stalled ``res_`` port and
with 255 status requests queued, during a test (start at R - 2, R - 1
and R, mid-test, at its last edge and at ``bist_race`` timing), test
mode, scan shift and capture, the clock gates, the merging of equal
registers, and the timing of the new paths. The locked testbench passed
on that copy. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - DR-49
     - Each ``scan_out`` was its chain's last flop ANDed with
       ``scan_en``. ``shift`` leaves ``scan_en`` free, so there were
       16 paths from an input to an output in ``shift`` (159 to 324 ps),
       and 32 arcs in each shift timing model.
     - medium
     - The gate takes ``test_mode``, which every mode holds constant.
       ``scan_out`` is still 0 in functional operation and now shows the
       chain's last flop in capture.
     - ``make port-paths``: 19 paths on release 2.1 (run r33), none on
       release 2.2 (runs r35 and r36); scan shift check of run r36.
   * - DR-50
     - No test reached the one gate that matters: with the rate write's
       AND removed, a RATE packet taken at edge R wrote its table, and
       every locked run still passed, because the testbench offers only
       a status request during a reset.
     - medium
     - A testbench of the project's own runs a RATE packet at R - 1 and
       at R, status requests at R - 3 to R, a one-cycle reset and
       back-to-back resets, and counts for the mutants.
     - ``make reset-edges`` (runs of ``tests/reset_edges_tb.sv``): its
       ``rate`` run failed with the rate write left ungated, and its
       planted fault fails ``ports`` and ``pulse``; record run r36.
   * - DR-51
     - The plan ANDed the BIST start and every unit's transfer with the
       port-open register, but neither gate changes anything. A start
       taken at R runs the controller for one cycle, and the reset
       clears its chip enable register before it enables a macro. A
       transfer taken inside a unit at R + 1 leaves only registers that
       R + 2 clears and buffer words that count as empty. Cells that do
       nothing leave mutants that nothing can catch.
     - low
     - Only the rate write is ANDed. The port-open register drives the
       three readies, ``res_valid`` and the rate write.
     - BIST start at R in ``make reset-edges`` (no macro written, status
       0), and the locked runs ``reset``, ``bist`` and ``bist_race``.
   * - DR-52
     - The interface said that a status request taken at R gets no
       packet. With ``res_`` idle, requests at R - 2 and R - 1 get none
       either, because their packets would be loaded at R or R + 1,
       after ``res_valid`` closed, while one at R - 3 is on the port
       before R.
     - low
     - The interface description states the rule for R - 3 to R.
     - Status requests at R - 3 to R in ``make reset-edges``.
   * - DR-53
     - The interface referred to section 5 for the rule that makes a
       BIST start wait, which is in section 4.3.
     - low
     - Corrected.
     - Interface description, section 3.

The reviewer found the rest right: the reset edges in every region, the
discarded transfer at R, the rate tables across a reset, the first
accepting edge E + 3 on every input port and a status packet after
E + 5, the one-cycle and back-to-back resets, the state after a reset in
traffic or in a test, the assertions, the clock gates, the four-state
outputs, scan, the four region registers kept apart by synthesis, and the
new paths within their budgets (about 306 um from ``open_q`` to
``ref_ready`` and 332 um to ``res_valid``).

6. Eight-lane derivative
========================

The derivative's plan (plan, section 13) was reviewed against the
requirements twice before its RTL, by reviewers with no part in it. The
first review gave X-1 to X-5 and the second X-6 to X-8. Each finding below
gives the failing case, its severity, the fix now in the specification and
the test or run that covers it. Bench runs at eight lanes are those of
``designs/motion_search_x8.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - X-1
     - In the 16-pixel strip, pass 2 first uses a subblock about 23
       cycles after its sums are complete, so the four-lane solver
       budget of 40 cycles forces pass 2 about 17 cycles late. Pass 2 of
       pair n then reads word 15 of a gradient macro in cycle 64 while
       pass 1 of pair n + 2 writes word 0 of it, and the clear at the end
       of pass 2 wipes offsets of pair n + 2.
     - high
     - Pass 2 starts at the start of its slot and ends before pass 1 of
       pair n + 2 begins. The solver's latency is budgeted at 20 cycles
       or less (plan, section 13.4).
     - Sustained workload at eight lanes with the assertions on one
       access a cycle to each gradient macro and on valid offsets, and
       ``FIGURE pair_interval`` exactly 32.
   * - X-2
     - Two 64x256 macros side by side under the middle banks face
       opposite ways, because each has all 523 pins on one 46.8 um edge.
       ``u_grad0_low`` and ``u_grad1_high`` then send 512 nets each around
       their partner, about 1,024 detoured nets.
     - medium
     - Each buffer's ``_low`` and ``_high`` macros stack in one column
       under the inner middle bank, pins toward the lanes (plan, section
       13.9).
     - Floorplan check of macro orientation and pin side on the first
       placement (run r40), and the congestion map at global route (run
       r42).
   * - X-3
     - Scaled by distance, the four-lane tree's 282.7 ps becomes about
       390 ps over the derivative's 600 um, and the trunk on M6 and M7
       with large buffers is already in that tree.
     - medium
     - The tree is split into trunk and leaf trees, with trunk branches so
       that no leaf tree spans more than in the four-lane die, and 350 ps
       is shown with margin at a trial tree before the outline is frozen
       (plan, section 13.10).
     - Trial clock tree on the first placement, insertion delay and skew
       at every sink, macros included, by the project's clock script (run
       r41), and the routed layout's tree (run r42).
   * - X-4
     - The status packet's 16 pass flags cannot carry 22 macros:
       ``u_source3_high`` and five others have no bit.
     - low
     - Pass flags in bits 53 to 32 with a table of 22 entries, and the
       fault-seen bit ORs all 22 (interface description, section 8.4).
     - BIST run and BIST fault run at eight lanes that read every flag
       back by packet, one planted fault per macro type.
   * - X-5
     - 9,500 um2 of cells is 1.9 times the four-lane netlist's
       4,977.7 um2, not 1.7, and 395 x 198 um gives 54% starting
       utilization. A beat count was given per tile pair where it is per
       reference.
     - low
     - The die is derived from a stated basis and fixed from the first
       synthesis (plan, sections 13.7 and 13.8). Beat counts corrected.
     - First synthesis's cell area by unit against the estimate (run
       r39), and the outline derived in the plan.
   * - X-6
     - The start of pass 2 was defined by the next pair. If it meant the
       next pair's acceptance, pass 2 read words 0 to 8 of a gradient
       macro in cycles 32 to 40 while pass 1 still wrote words 23 to 31,
       nine clashes a pair. If it meant the next pair's first write, the
       last pair before a BIST start never finished, since the start
       waits for empty passes, and a pair that followed 150 cycles late
       held the one before it to about 240 cycles against the cap of 168.
     - medium
     - Pass 2 of pair n is timed by its own pass 1 alone. It reads word
       k in cycle 32 + k after its own first gradient write, two cycles
       after its last lane beat (plan, section 13.4).
     - Runs at eight lanes of a 1-pair block followed by a BIST start,
       whose result and status packet must arrive, and of a 16-pair block
       with a 150-cycle gap before pair 5, latency at most 168 and costs
       equal to the model's.
   * - X-7
     - The trunk's ``BUFx24`` buffers on M7 carry the clock at 0.37 to
       0.41 ps/um at SS. A leaf root 385 um from the pin with a 200 um
       leaf tree arrives at about 350 ps, so the plan of X-3 meets the
       limit with no margin and misses its own 330 ps bar at the trial
       tree.
     - medium
     - Leaf trees are kept to about 160 um of span, on tiles of about
       100 x 200 um, and the rest of the distance is carried on an
       east-west trunk spine at mid-height with a branch along the north
       band (plan, section 13.10). The trial showed that the tree builder
       does not balance taps against each other (401.8 ps with four
       taps), so the derivative is built with the single trunk at three
       buffers on a wide wire and a 45 ps slew aim, and balanced taps
       stay open.
     - Trial tree on the first placement: insertion delay at most
       330 ps and skew at most 80 ps at every sink, with the trunk's
       delay per micron and each leaf root's span and delay in the run
       record (run r41, missed, and run r42).
   * - X-8
     - The plan gave a copy's draw as 73 mW of macro figures and 28 mW
       of logic, about 160 mA, without the macro views' Liberty power,
       about 30 mW at eight lanes. A copy then draws about 208 mA, and an
       SoC grid sized for two copies of 160 mA at its 1.0% share drops
       1.3%, which with the block's 2.0% exceeds the 3% limit.
     - medium
     - The plan states the draw with all three groups, about 131 mW and
       208 mA, as an estimate to be set from the first layout's workload
       and given to the SoC grid in the integration notes (plan, section
       13.11).
     - Power of the first layout's sustained workload by group, with the
       current of a copy, in a run record (run r43: 127.96 mW, about
       203 mA).

The second review found the rest right: the reference port's rate at 16
pairs a block and below, the registered reference bus and its bank write
cycle, the loader and fetch on different tile buffers, the fetch segment
at every legal vector (55 x 49 vectors, 18 rows each) and its bank
addresses, the fetch's pace with a six-segment queue, the gradient slots
and offset tables with pass 2 timed by its own pair, the solver's pace
with a queue, the source queue and rate tables, the latency of 92 cycles,
the BIST length and flags, the reset paths at eight lanes (about 398 um
from ``open_q`` to ``ref_ready``), the test-mode key of the 256x256
macros, the floorplan's area, widths, heights and pin counts, and the
reference bus fan-out. It noted that about 770 of some 1,190 M6 tracks
over the middle reference banks will be used, which the congestion map at
global route must show.

7. Release 3.0
==============

The work that takes the derivative to its release found the faults
below in the verification record, the clock tree, the hand-off and the
planted faults. None
of them changes the architecture or the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - X-9
     - The verification record called the BIST controller's ``marching``
       flag stuck at 1 under reset equivalent at the ports. A BIST start
       taken at the edge of a one-cycle reset then writes zero to word 0
       of every macro two edges later, and the rate tables keep it through
       the reset, so a pair whose rate reads word 0 of rate table 0
       returns another cost (``850050000000730e`` against
       ``850050000000eef5``). The design's own testbench caught 19 of 20
       control mutants at both levels.
     - medium
     - The RTL is right and stays frozen. The ``reset`` run gains the
       case, and the verification record, section 2, is corrected.
     - Run ``reset`` at four and eight lanes in both simulators, and the
       sign-off command's mutant check: 20 of 20 control mutants by the
       design's own testbench at both levels.
   * - X-10
     - The macro clock gates are hung on the register tree after the tree
       builder has balanced it. The feed buffers of the north band's banks
       stood at the banks, so 190 um of wire hung on a level-three net,
       whose 2,543 registers came 16 ps after the rest at the tree stage.
       With a three-buffer trunk, whose buffers took 39 to 40 ps each
       whatever their wire, the latest sink of the routed layout was
       340.8 ps, 9.2 ps under the limit, on a tree that moved by about
       15 ps between placements.
     - medium
     - Feed buffers stand at the register tree's own pins, far gates are
       always buffered, a later latest sink weighs ten times a macro's
       distance from the median, and the trunk has two buffers on a
       0.288 um wire (plan, section 13.10).
     - Run r46: 324.1 ps and 35.4 ps of skew at every sink on the routed
       layout, setup and hold held, and the record run's clock script.
   * - X-11
     - The tree stage's estimate prices clock wires at the minimum width
       of M5 and does not see the trunk's 0.288 um wire. It read the
       trunk's first net at 76.5 ps and the tree at 352.7 ps, where the
       extracted layout reads 55.8 ps and 324.1 ps, so a tree judged at
       the tree stage alone would have been refused.
     - low
     - The tree stage's figure is no bound on the routed one. A tree is
       judged on the extracted layout, and the plan says so.
     - Run r46, tree stage against the extracted layout.
   * - X-12
     - The hand-off gave timing models at SS and FF only, so an SoC that
       closes or estimates power at TT had no model of the block, and no
       check held the corners' models to each other.
     - low
     - ``make views`` writes the functional and shift models at TT as
       well, each corner in a session of its own, and the views check
       times them and holds each corner's clock arrival later than the
       next faster one's.
     - ``make views-check`` on the derivative's views, step ``corners``,
       which failed on models with the TT arrivals set to SS's.
   * - X-13
     - The derivative's configuration planted no fault, and the fault
       scripts named four-lane files and instances (``open_read_bit.py``
       opened a read bit of ``u_grad0``, which the derivative splits into
       ``u_grad0_low`` and ``u_grad0_high``, and ``drop_inversion.sh``
       edited ``build/motion_search``), so a release run of the derivative
       could not show that its own checks and monitors fail when they
       should.
     - medium
     - The scripts take the level from ``DESIGN`` and name the
       derivative's instances, and its configuration lists a fault for
       each of its 16 own checks and monitors (verification record,
       section 3.1).
     - Release run r48: 16 of 16 faults caught. Release 2.2's 15 faults
       caught at the same commit (run r49).

8. Flow arithmetic and test lock
================================

The two defects below were found in both released levels, and the plan
that mends them was reviewed again against the requirements, with the
findings D-3 to D-10. Rows D-1 and D-2 change the RTL of both levels.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - D-1
     - A BIST start taken at S with nothing loaded, and a second start
       first sampled at S + 2,566, after the documented window. The test
       lock stayed on through S + 2,566 by a tail state, so the second
       start was taken as a grant under the lock and discarded. The
       status 40 cycles later read ``9800FFFF00000A04`` (``983FFFFF...``
       in the derivative) with no second test, and a boot sequence that
       times its next start to the window loses that test without a sign.
     - high
     - The lock ends on the edge after the controller goes idle, with no
       tail state. The interface description, section 4.3, and the
       integration notes, section 8.1, give the edges.
     - Reset-edge run ``restart`` at four and eight lanes in both
       simulators: running 1 after the second start
       (``9C00FFFF00000A04``), which failed on the RTL before the fix.
   * - D-2
     - The solve and the refinement took full-precision gradients, the
       products ``u * u`` to ``v * w`` over the 4x4 subblock,
       ``Clip3(-31, 31)`` with ``<< 5``, and ``R = ((P0 + P1) << 5 + b +
       32) >> 6``, which is not the process of ITU-T H.266 clause
       8.5.6.5 that the specification names. A block with ``W0 = 8 *
       column`` and ``W1 = 4 * column`` solved vx = -31 in subblock (0,0)
       and cost 53,504, where the clause gives vx = -15 and 54,272.
     - high
     - Plan, section 2: the clause's gradients of ``sample >> 2``, the
       five sums over the 6x6 window with the block's edges clamped,
       ``Clip3(-15, 15)`` with ``<< 2``, and ``R = Clip3(0, 1023, ((P0 +
       P1) << 4 + 16 + b) >> 5)``. Both levels, the reference model and
       every case that carries results follow it.
     - ``make flow-clause`` at both levels (54,272 and 1,036,920, which
       failed on the RTL before the fix), the twelve runs and the pair
       benches with the regenerated cases.
   * - D-3
     - The requirements ask for the decoder's clamping and rounding in an
       AV2-class encoder. The optical flow refinement of the AV2-class
       reference decoder is a joint least-squares solve per block, with
       no offset where its determinant is zero, so with no vertical
       gradient anywhere it gives zero where the clause gives
       ``Clip3(-15, 15, (sGxdI << 2) >> Floor(Log2(sGx2)))``.
     - medium
     - No change. The specification names clause 8.5.6.5 as the decoder
       process, whose per-subblock offsets on 4x4 subblocks are the ones
       the requirements describe. A change of the named process would be
       a change of the specification, not of the RTL.
     - None beyond D-2.
   * - D-4
     - The pending-pair register was said to open in the last 16 (8)
       cycles of the running pass 1, which lasts 72 (40) cycles, longer
       than the interval, so the window could be read as cycles 56 to 71
       and a third pair would wait past the latency cap.
     - low
     - The plan counts the window in the running pair's interval from
       that pair's start, as the sequencer's counter does (sections 3.3
       and 13.5).
     - Runs ``workload``: interval 64 and latency 162, and 32 and 90 in
       the derivative.
   * - D-5
     - Pass 2's first read at four lanes is not given as a cycle, and the
       last read of pair n's pass 2 and the first write of pair n + 2's
       pass 1 into the same gradient macro are on adjacent cycles.
     - low
     - No change. The sequencer starts pass 2 on a fixed count from its
       pass 1, and the testbench checks every gradient slot's order.
     - The testbench's gradient slot checks in every run.
   * - D-6
     - For x = 26 or 27 the second strip's segment starts at window column
       60 or 61, and the plan does not say which word the high read takes
       beyond the row's last word.
     - low
     - No change. A segment that starts in the row's last word lies in
       that word, so the high word's samples are not used, and the
       reference model gives the bank addresses that test mode folds.
     - Runs ``ranges`` and ``test_mode``.
   * - D-7
     - The read issue rule (a read whenever the queue has a free segment)
       and the fixed read cycles of a pair can be read as conflicting.
     - low
     - No change. The fetch queue is six segments deep and a pair's first
       read follows the sequencer's start, which the read cycles count
       from.
     - The testbench's read checks, and the derivative's fetch queue
       proof.
   * - D-8
     - At eight lanes a subblock's sums now finish one row later, so pass 2
       uses subblock (i, j) 24 cycles after its last terms, against a
       solver and queue budget of 20 cycles.
     - low
     - The plan, section 13.4, gives the stages, and an RTL assertion in
       the pass sequencer holds every offset valid when pass 2 first uses
       it.
     - All twelve runs at eight lanes, with the assertion.
   * - D-9
     - ``LANES`` = 8 names the four-lane memory set in ``motion_search``
       and the wider set in ``motion_search_x8``.
     - low
     - No change. Each level is its own top, and the plan, section 3.4,
       gives what ``motion_search`` does at eight lanes.
     - ``make lanes``.
   * - D-10
     - The derivative has 22 macros, a 256-bit ``ref_`` port and 22 pass
       flags, against the 16 macros, 128 bits and 16 flags of the
       requirements.
     - low
     - No change. The derivative is specified in section 13 with its own
       locked limits; the four-lane product keeps the requirements'
       memory set and ports.
     - The derivative's own sign-off configuration.
