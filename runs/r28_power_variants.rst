.. =====================================================================
.. r28_power_variants.rst   Layout variants of the clock gating
.. =====================================================================

=============================================
r28: layout variants of release 2.1's gating
=============================================

1. Runs
=======

Five layouts were built from the RTL and scripts in a working tree and
judged by the sign-off command's power check (``--only power``), each on
its own routed and extracted layout with the activity of the workload's
netlist simulation. Variant v4, the one kept, then ran the whole
``make signoff``. The groups come from ``make power-groups``.

=======  ==============================================================
Variant  Change against the one before
=======  ==============================================================
v1       a clock gate in each macro wrapper, hung beside the macro on the
         register tree (RVT gates, as synthesis keeps the wrapper's cell)
v2       gates on the cost and argmin stages, the five solver stages, the
         fetch's capture, window and read offset, and the data of every
         gradient and refinement lane (23 gates)
v3       threshold voltage by slack in the ECO stage
v4       the lane, window and offset gates dropped (12 gates left), every
         clock gate SLVT, the threshold pass timed with the layout's
         macro margins
v5       LVT buffers at the leaves of the tree
=======  ==============================================================

2. Figures
==========

The table gives the power at SS on the workload and the logic's parts,
against release 2.0 (run r27). Hold buffers are those of the whole flow.

================================  ========  ========  ========  ========  ========  ========
Figure                            r27       v1        v2        v3        v4        v5
================================  ========  ========  ========  ========  ========  ========
power, mW                         110.80    78.85     77.22     76.95     75.87     76.05
macro views, mW                   50.85     18.29     18.25     18.25     18.30     18.30
logic, mW                         19.24     19.86     18.27     18.01     16.88     17.05
registers, mW                     7.53      7.57      6.15      6.12      6.48      6.47
combinational, mW                 8.28      8.73      8.18      7.94      7.48      7.59
clock tree and gates, mW          3.42      3.56      3.94      3.94      2.92      2.99
registers behind a gate           43.1%     43.1%     86.1%     86.1%     57.0%     57.0%
tree buffers                      317       431       627       627       400       480
hold buffers                      4,286     6,451     6,114     6,114     about     4,327
                                                                          4,020
ends short of hold at the tree    2,916     3,371     4,194     4,194     2,749     2,763
flow's final setup WNS, ps        23.6      21.1      30.4      3.2       40.1      25.9
================================  ========  ========  ========  ========  ========  ========

3. Diagnosis
============

The macro gates alone (v1) took the macro views from 50.9 to 18.3 mW, as
the duties of run r27 predicted, and the clock pins toggled in exactly
the cycles of each chip enable. The logic rose by 0.6 mW. The tree
builder made a deeper tree (11 levels against 9, 431 buffers), and hold
repair needed 2,165 more buffers. The register gates of v2 saved 1.4 mW in
the registers, but each gate took its registers out of the clusters
around them, and the tree grew to 627 buffers. The lanes carry a beat in
every cycle of a pass, so their eight gates saved 0.2 mW against about as
much in the tree.

The tree builder balances every gated branch against the rest at SS. The
gates were RVT cells, the one the RTL's wrapper names, in a tree of SLVT
buffers, and an RVT cell speeds up more from SS to FF, so each gated
branch moved against its neighbours at FF, where hold is repaired. With
SLVT gates and the lane gates dropped (v4), the tree stage found 2,749
ends short of hold against 4,194, the tree has 400 buffers, and the
registers' median clock arrival fell from 302.6 to 265.3 ps.

The threshold pass of v3 swapped 11,149 cells and saved 0.26 mW, but it
timed the sign-off modes without the layout's macro margins, so the
paths out of the macros came to 3.2 ps under their 40 ps margin in the
flow's report. From v4 on the pass reads the layout's constraints after
each mode, and no path ends under the margin. LVT leaves (v5) needed 480
buffers for the same slew, drew 0.07 mW more and delayed the tree by
17 ps, so they were dropped.

4. Variant v4
=============

The whole sign-off command passed on v4 but for ``record``, whose figures
were still release 2.0's::

  PASS  slack        51 of 51 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        5 of 5 items passed
  FAIL  record       15 of 17 items passed
          fail power_mw: 75.874, recorded as 110.8 (within 2.22)
          fail timed_endpoints: 54056, recorded as 55940 (within 1.12e+03)
  figures: setup_slack_ns=0.048468 hold_slack_ns=0.019026
           ir_drop_pct=0.848 power_mw=75.874 clock_latency_ns=0.250

The first run of the project's checks stopped at ``scan-collar``, whose
testbench connected the wrappers without their new ``scan_en`` port and
compiled the collars without the clock gate. The testbench now drives
``scan_en`` at random in test mode, and every check passed: the scan
shift through all 16 chains, the four-state reset check, the lane counts,
the gate-level BIST run, the views check and the targets::

  check_targets: 16 macro clock gate enables among the paths into the macros
  check_targets: worst path into a macro ends at u_grad1.u_macro_gate.u_icg/ENA
  FIGURE clock_insertion_ps 283.2
  FIGURE clock_skew_ps 33.5
  FIGURE slvt_share_pct 5.8
  FIGURE macro_setup_margin_in_ps 154.9
  FIGURE macro_setup_margin_out_ps 95.8

The worst setup path at sign-off is a gradient lane's product, +48.5 ps,
against +77.9 ps in release 2.0, whose worst path was the reset to
``ref_ready`` at +62.0 ps. The flow's report read the lanes at +45.9 ps
before the threshold pass and +40.1 ps after it, which is the pass
working down to the repair margin. With the activity of the testbench's
BIST run in place of the workload, the block drew 70.1 mW and the drop
was 0.70% (4.4 mV), under the 2.0% share. The 39 tree buffers that drive
buffers or gates had at most 46.9 ps of slew, so none was enlarged, and
the macro pins were clocked 250.5 to 277.1 ps after the clock pin against
the registers' median of 265.3 ps.

.. image:: images/r28_v4.png
   :width: 640
