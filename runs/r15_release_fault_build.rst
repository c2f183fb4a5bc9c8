.. =====================================================================
.. r15_release_fault_build.rst   Release run stopped by one fault build
.. =====================================================================

==================================================
r15: release run of 289344d, one fault not planted
==================================================

1. Result
=========

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
289344d, which holds the record of r14. The layout, the figures and every
own check equalled those of r14, and the record check passed with all 17
figures within 2% of ``runs/signoff.csv``. The planted faults did not all
run, so the command ended::

  ERROR faults       9 of 10 items passed, 232 s
        error dropped_inversion: the fault's build failed, which is no
        catch ...: tests/faults/drop_inversion.sh: line 18:
        build/motion_search/views/motion_search.stil.new: No such file or
        directory
  SIGNOFF FAIL motion_search (not signed off): 29 passed; failed: faults;
  not applicable: frozen, antenna, rebuilt, levels

The other nine faults failed their checks as planned, each printing its
text (``ref0.0.even pins face west, not east``, ``from its cluster's
place``, ``MISS slvt_share_pct``, ``res_valid x``, ``comparator
unknown``, ``lanes 8: FAIL``, ``BIST pass flags fXff``, ``pair cost: tag
1000 pair 3 of 16`` and ``optimistic against the flat netlist``).

2. Cause and fix
================

The sign-off command plants its faults while it runs, and ``make signoff``
writes the hand-off views only after it. In a clean checkout the scan
description therefore did not exist when the fault's build script went to
drop one of its inversion marks. The fault had been tried on a build that
already held views. Its build now runs ``make views`` first, as the fault
of the timing model does, and names the routed database and parasitics
that the views come from (commit bf828e9). Run alone by the command on a
build with the views taken away, the scan shift check failed on it as
planned. The release run of bf828e9 is r16.
