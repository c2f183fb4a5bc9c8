.. =====================================================================
.. r27_power_2_0.rst   Power of release 2.0 by group and macro
.. =====================================================================

=========================================
r27: power of release 2.0 by group
=========================================

1. Run
======

``make signoff`` ran in a clean checkout of commit 1637db7, whose RTL,
constraints and layout scripts are those of release 2.0 (commit 2b055c7).
The layout it built equals record run r24's, and the sign-off command
passed as in r24 with ``power_mw`` at 110.80 mW. The figures below are
read from that run's ``power/instances.tsv`` and ``activity/activity.tcl``
by ``runs/power_groups.py``, and from its final database by
``runs/clock_gating.tcl``. The command's own groups are::

  power_mw=110.797 internal_power_mw=58.185 switching_power_mw=9.477
  leakage_power_mw=2.435 clock_power_mw=3.427 sequential_power_mw=7.530
  combinational_power_mw=8.285 macro_power_mw=91.554 workload_ns=6676.67

2. Groups
=========

The macro group is the macro views' Liberty power plus the
specification's figure added for each instance. The logic is the rest.

=================================  ==========  ==========  =========  =========
Group                              Internal    Switching   Leakage    Total
=================================  ==========  ==========  =========  =========
macro views, Liberty               47.37 mW    1.42 mW     2.06 mW    50.85 mW
macro figures of the specification                                    40.70 mW
registers                          6.54 mW     0.95 mW     0.04 mW    7.53 mW
combinational cells                2.80 mW     5.24 mW     0.24 mW    8.28 mW
clock tree and macro clock buffers 1.45 mW     1.86 mW     0.09 mW    3.40 mW
clock gates                        0.02 mW                            0.02 mW
total                                                                 110.80 mW
=================================  ==========  ==========  =========  =========

The logic draws 19.24 mW. Its leakage at SS is 0.37 mW, of which SLVT
cells draw 0.26 mW. The tree has 317 buffers and the trunk's three, and
the 16 macro clock buffers draw 0.30 mW of the tree's figure. Setup
repair added 3,811 buffers (2.21 mW) and hold repair 4,286 (0.46 mW).

3. Macros
=========

Each macro view charges 1.345 pJ at both edges of its clock, whether or
not it is accessed, which is 2.96 mW a macro at 1.1 GHz. The duty below
is the share of the workload in which the macro's chip enable is high,
from the activity of the netlist simulation.

=========================  ================  ======  ==========
Instances                  Macro             Duty    Liberty
=========================  ================  ======  ==========
``u_ref*_tile*_*`` (8)     fakeram_256x128   0.317   3.15 to 3.25 mW
``u_grad0``, ``u_grad1``   fakeram7_64x256   0.837   3.33, 3.37 mW
``u_source0``, ``1``       fakeram7_128x64   0.297   3.10 mW
``u_source2``, ``3``       fakeram7_128x64   0.148   3.09 mW
``u_rate0``, ``u_rate1``   fakeram7_64x28    0.035   3.09 mW
=========================  ================  ======  ==========

The gradient buffers are accessed in every cycle of a pass, and idle only
before the first pair and after the last. The tile banks and source
buffers are idle about two thirds of the workload or more, and the rate
tables almost always.

4. Registers
============

Of the 7,087 registers, 3,053 (43.1%) stand behind one of the 59 clock
gates and draw 1.44 mW. The other 4,034 are clocked in every cycle and
draw 6.09 mW. The largest of them by unit are listed below.

===============================  ============  ==============
Unit                             Clocked free  All registers
===============================  ============  ==============
tile fetch                       882           1.76 mW
gradient lanes, four             1,058         1.71 mW
refinement lanes, four           733           1.16 mW
correlation sums                 377           0.56 mW
flow solver                      323           0.50 mW
cost and argmin                  300           0.31 mW
===============================  ============  ==============

The solver takes a subblock once every four cycles (the valid bit of its
first stage is high 20.9% of the workload), the cost path a pair every
64 cycles, and the fetch's capture registers load a read 36 cycles in 64
and zeros in between.
