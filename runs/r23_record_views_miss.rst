.. =====================================================================
.. r23_record_views_miss.rst   Record run of 767ca3a, views check miss
.. =====================================================================

===============================================
r23: record run of 767ca3a, a miss in the views
===============================================

1. Result
=========

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
767ca3a, the last variant of r22, in 29 minutes. The sign-off command
passed, the lock check among its checks::

  PASS  slack        54 of 54 items passed
  PASS  clocks       15 of 15 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS motion_search_1g1: 28 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults, record

Every pin and macro stood where release 1.2 put it. The project's checks
passed but one, the views check::

  check_views: FAIL model: func, setup: 2 ports miss their budget,
  worst -11.3 ps at rst_n: ref_ready, rst_n
  check_views: FAIL model: bist, setup: 2 ports miss their budget,
  worst -11.3 ps at rst_n: ref_ready, rst_n

The record was not committed and no release run followed.

2. Diagnosis
============

The reset closes the three readies in the same cycle, and its path from
the southwest corner to ``ref_ready`` in the middle of the north edge is
about 300 um long. On this layout it took 154.6 ps from pin to pin at
sign-off::

  rst_n (in)                              8.6 ps
  rebuffer8247 (BUFx12f_ASAP7_75t_SL)    20.6 ps
  remap12940 (AND2x6_ASAP7_75t_SL)       38.2 ps
  rebuffer11971, rebuffer12290 (INVx8)   45.5 ps
  rebuffer11665 (BUFx12f_ASAP7_75t_SL)   40.3 ps

With 200 ps outside for the reset and 500 ps for ``ref_ready``, 179 ps of
the cycle was left after uncertainty, so the sign-off command, which
counts both budgets from the registers' mean arrival, read +24.4 ps. The
views check clocks the SoC's registers at the early and late arrival of
the views' reference register (243.3 and 284.5 ps at SS), launching the
reset late and capturing the ready early, which leaves 138 ps.

3. Variants
===========

Three variants followed on the working tree of commits 767ca3a to
dcf7a48, each timed by the sign-off command with ``--only slack`` and by
the views check. The table gives setup at SS in ``func`` and the SS
timing model's worst port slack in the views check, in ps.

=====  ================================================  ========  =====
Run    Change against 767ca3a                            Sign-off  Views
=====  ================================================  ========  =====
v14    twice the width and spacing on the reset path's   +11.8     -23.6
       nets that span more than 20 um
v15    150 ps outside for the reset                      +8.2      +8.7
v16    v15, and repair closes every end within reach     +62.0     +22.1
=====  ================================================  ========  =====

In v14 global routing's repair added two inverters to the widened path,
which then took 166.6 ps, so the rule was dropped. The reset now has
150 ps outside the block, because the SoC's reset synchronizer stands
beside the southwest corner, and the path has 229 ps (v15). The views
check then passed, but the gradient lanes' products fell to +8.2 ps at
sign-off. The repair logs showed why the lanes had moved so much between
variants::

  [INFO RSZ-9945] The repair goes by the worst end, so some of the 48
  ends that miss may be within reach.
  [INFO RSZ-9962] The miss is over 4 % of the period, so it was not
  closed at higher prices or in the clock tree.

Setup repair aimed at the worst end, ``rst_n`` to ``ref_ready``, which
its estimate read 30 to 60 ps below sign-off, and left the other ends
where they stood once that one could not close. From v16 on the repair
closes every end within reach. The worst path of every register class
then kept 62 ps or more on the final layout (gradient products +70.5 ps
in the flow's own timing), and the sign-off command's worst path was
the reset's, at +62.0 ps. v16 is the layout of commit dcf7a48, whose
record run is r24.
