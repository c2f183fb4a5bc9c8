.. =====================================================================
.. r43_x8_first_signoff.rst   First whole sign-off run of the derivative
.. =====================================================================

===============================================
r43: first whole sign-off run of the derivative
===============================================

1. Run
======

The sign-off command judged the derivative's layout of run r42 in every
mode, at the working tree of commit d6df0b1, whose flow had built every
stage (``signoff run signoff/motion_search_x8.toml -j 4``, 47 minutes).
The project's own checks ran on the same layout afterwards, with the
hand-off views written by ``make DESIGN=motion_search_x8 views``.

2. Verdict
==========

Every check of the command passed but one. The record of figures failed
because ``runs/signoff.csv`` had no row for the derivative yet, and a
record run (r44) writes them. The command's last lines read as follows.

.. code-block:: text

   PASS  slack        51 of 51 items passed, 926 s
   PASS  electrical   19 of 19 items passed, 922 s
   PASS  ir           2 of 2 items passed, 1730 s
   PASS  mutants      2 of 2 items passed, 2693 s
   PASS  drc          3 of 3 items passed, 2823 s
           note: 231574 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for motion_search_x8: run once with --record, and commit it
   SIGNOFF FAIL motion_search_x8 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

3. Figures
==========

The command's figures and those of the project's own checks are below,
against the specification's limits and the plan's estimates. The
command's clock latency and skew count registers only, and the project's
clock script counts every sink, macros included.

=========================================  =================  ===========================
Figure                                     Limit or estimate  Measured
=========================================  =================  ===========================
setup slack, SS, every mode                0                  +41.9 ps (func and bist),
                                                              +940.2 ps (shift)
hold slack, FF, every mode                 0                  +13.6 ps
port skew at the port registers            45 ps              14.3 ps
clock insertion delay, every sink          350 ps             340.8 ps
clock skew, every sink                     80 ps              37.6 ps
SLVT share of cells                        35%                4.2%
macro setup margin, in and out             40 ps              105.7 ps, 114.7 ps
static IR drop, worst rail                 2.0% (block)       1.49% (9.41 mV)
power at SS, workload                      about 131 mW       127.96 mW
logic power, total less macro group        about 28 mW        29.45 mW
macro views' Liberty power                 about 30 mW        25.51 mW
pair interval, latency, BIST               32, 168, 40,000    32, 90, 2,564 cycles
coverage, lines and branches               90%                100%, 100%
mutants, all and control                   26 of 30, 14 of    30 of 30, 20 of 20
                                           20
cells after synthesis, placed              100,000            58,613, 74,087
die, starting utilization                  2:1, 53%           395.28 x 197.64 um, 53.0%
DRC and LVS                                no error           0 and 0
=========================================  =================  ===========================

The power and its groups come from ``make DESIGN=motion_search_x8
power-groups``, which reports the groups without a limit for the
derivative. A copy draws 127.96 mW, about 203 mA at 0.63 V, within the
plan's estimate of design review X-8, which the integration notes give
the SoC grid.

.. code-block:: text

   group                       internal switching   leakage  total mW
   macro                          20.12      2.55      2.84     25.51
   combinational                   4.19      9.41      0.24     13.85
   registers                       9.36      1.50      0.06     10.92
   clock tree                      1.86      2.52      0.19      4.58
   macro figures added                                          73.00
   total                                                       127.96
   logic, total less macros                                     29.45

4. Own checks
=============

The project's own checks on the routed layout all passed: the layout
check (utilization, keep-outs, pin sides, macro orientation, 16 chains of
737 to 738 flops, spare cells), the layout targets (insertion delay and
skew at every sink, SLVT share, macro margins with the 22 gate enables),
the paths from inputs to outputs (none in any mode, no arc in the four
timing models), the views check, and ``make DESIGN=motion_search_x8
checks`` on the routed netlist (collars in test mode, four-state reset,
scan shift through all 16 chains of the hand-off STIL, BIST on all 22
macros by packet, the reset edges in both simulators, the lane counts and
the fetch queue's proof).

5. Decision
===========

No check called for a change to the RTL, so the derivative's RTL is
frozen with the outline of this layout (plan, section 13.14). The DRC
markers that the command does not judge lie in the rules that stock
blocks break too. LVS treats the macros as black boxes and extracts no
device, as for the four-lane unit. No planted fault of the derivative's
own checks stands in its configuration yet, so the ``faults`` check had
nothing to judge.
