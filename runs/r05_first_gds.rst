.. =====================================================================
.. r05_first_gds.rst   First routed, extracted GDS and its sign-off
.. =====================================================================

=======================================
r05: first routed and extracted GDS
=======================================

1. Run
======

The netlist of commit 308e7a2 went from synthesis to GDS and hand-off
views with ``make final views`` in 1 minute 18 seconds after synthesis,
with the clock tree of r03 and the stacked macro gap of r04. The table
below gives the flow's own slacks in ps, over the slow and fast corners
in the flow's constraints (``bist`` with ``scan_en`` free and the macro
margin), and the stage's run time.

=======  =========  =========  ========  =====================  ======
Stage    Setup WNS  Setup TNS  Hold WNS  Congestion or rules     Time
=======  =========  =========  ========  =====================  ======
cts      10.8       0.0        19.8      n/a                    30 s
grt      35.0       0.0        20.0      0 short, 125 reserve   11 s
route    n/a        n/a        n/a       0 markers, 0 antennas  8 s
final    32.8       0.0        5.6       n/a                    5 s
=======  =========  =========  ========  =====================  ======

Hold repair added 3,746 buffers after the tree and 777 at global route.
The block has 41,713 cells (6,250.7 um2) and a placed utilization of 57%.

.. image:: images/r05_final.png
   :width: 100%

2. Sign-off
===========

``signoff run --only slack,electrical,clocks,placement,routing`` on the
DEF and GDS of this run printed::

  PASS  placement    4 of 4 items passed, 14 s
  PASS  routing      6 of 6 items passed, 457 s
  PASS  electrical   19 of 19 items passed, 471 s
  PASS  slack        54 of 54 items passed, 472 s
  PASS  clocks       15 of 15 items passed, 1141 s
  figures: die_area_um2=41223 core_area_um2=39462 cell_area_um2=6250.7 wire_length_um=4.6728e+05
           period_ns=1 setup_slack_ns=0.039832 hold_slack_ns=0.008669

Setup is worst in ``func`` and ``bist`` at SS (39.8 ps) and hold at FF in
every mode (8.7 ps). Its clock figures are 209 ps of latency, 47 ps of
skew, 26 ps of port skew and 33.7 ps of clock slew.

An earlier database of the same flow failed electrical on its first
sign-off::

  fail slew/func/SS: 16 pins over; worst rebuffer8237/A 0.331 ns (at most 0.32)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: ref_valid

Repair now keeps 10% of the slew and load limits in hand
(``SLEW_MARGIN``, ``CAP_MARGIN``), and the clock tree hook puts back the
port buffers that placement's repair had rebuilt away and holds the port
side of each. On that database hold at FF read 0.5 ps short in the
flow after the detailed route, with a hold margin of 10 ps, so the margin
is now 20 ps.

3. Targets
==========

The project's check (``make layout-targets``) reads the final DEF and its
extraction at SS in the ``func`` mode. Its figures are listed below.

============================  =========  ==========
Figure                        Limit      Measured
============================  =========  ==========
clock_insertion_ps            350        298.3
clock_skew_ps                 80         45.9
slvt_share_pct                35         6.3
macro_setup_margin_in_ps      40 (min)   231.9
macro_setup_margin_out_ps     40 (min)   110.9
starting_utilization_pct      53         53.1
============================  =========  ==========

The earliest sink is the clock pin of ``u_ref0_tile0_odd`` (252.4 ps) and
the latest that of ``u_ref1_tile1_even`` (298.3 ps). The macro pins are
hung on the tree by arrival with placement estimates, and the routed
wires up the reference channels move them by up to 25 ps. Each check was
seen to fail once: on the placed DEF, which has no tree (insertion
21,877 ps), on a copy of the final DEF with every RVT cell made SLVT
(89.4%), on an earlier final layout of the flow timed at 880 ps (1.2 ps out of the macros),
and, for the starting utilization, against the final netlist in place of
the synthesized one.

4. Not checked
==============

DRC, LVS, antennas, the power grid, IR drop, power and equivalence of
the routed netlist were not run on this database. The SPEF of both
corners is one extraction, since the kit's rules hold one set of values,
and all figures that touch the macros rest on their typical views and
are estimates.
