.. =====================================================================
.. r21_record_moved_pins.rst   Record run of d7a29a6, pins moved
.. =====================================================================

=====================================================
r21: record run of d7a29a6, with two pin groups moved
=====================================================

1. Result
=========

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
d7a29a6, the last variant of r20. It rebuilt the block from the RTL to
the ECO stage, whose DEF equals that of r20's last variant, ran the whole
sign-off command and then every own check of the project. The run took
35 minutes and ended::

  PASS  slack        54 of 54 items passed
  PASS  clocks       15 of 15 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        5 of 5 items passed
  SIGNOFF PASS motion_search_1g1: 27 passed; not applicable: lock,
  frozen, antenna, rebuilt, levels, faults, record

Every own check passed. The checkout stood where no locked copy was
beside it, so the lock check had nothing to compare; the working tree's
``signoff lock`` passed. The record was committed as 1989c9b.

2. Pins against release 1.2
===========================

``runs/abstract_diff.py`` then compared release 1.2's abstract and DEF
(run r19) with those of this run::

  outline (abstract)                  286.2 x 143.1   286.2 x 143.1   yes
  signal pins, same layer and shape   376             168             NO
  macros, same place and orientation  16              16              yes

The reference port's 141 pins stood 3.168 um west of release 1.2's and
the source port's 67 pins 0.384 um south, each group on its edge and in
its order. The pin script gave each group a region and an order, and the
pin placer chose the place inside the region from the connections of the
netlist at the floorplan, which release 2.0's synthesis changed. No path
report called for the move, and the SoC's sites route to release 1.2's
pins, so the release run started on 1989c9b was stopped.

The pin script now places every pin itself. Each group starts where
releases 1.0 to 1.2 put it and its pins follow in order one track apart,
and the floorplan stops if a group leaves the region that the macros give
it. The run r22 is the record run of that layout.
