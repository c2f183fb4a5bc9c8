.. =====================================================================
.. r25_release_faults_rebuilt.rst   Release run of a90bcfb, three faults
.. =====================================================================

=================================================
r25: release run of a90bcfb, three faults rebuilt
=================================================

1. Result
=========

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
a90bcfb in 42 minutes. Every check of the sign-off command passed but the
planted faults, and the record check found every figure of r24 again::

  FAIL  faults       7 of 10 items passed
        fail moved_spare_cluster: the command exited with 0 and did not
        print "from its cluster's place"
        fail turned_macro: the command exited with 0 and did not print
        'ref0.0.even pins face west, not east'
        fail slvt_everywhere: the command exited with 0 and did not print
        'MISS slvt_share_pct'
  PASS  record       17 of 17 items passed
  SIGNOFF FAIL motion_search_1g1 (not signed off): 29 passed; failed: faults

The project's checks after it all passed on the release layout.

2. Diagnosis
============

Each of the three faults edits the final DEF in a copy of the project and
runs the layout or target check on it. In the copies make rebuilt the
layout from the floorplan, which wrote a clean DEF over the planted one::

  make ... LAYOUT_TOOL_TCL=/var/tmp/signoff-sdr7nomf/r25/tools/layout_settings.tcl
    ... do-1_synth do-floorplan

The stamp of every layout stage hashed the settings that the tool layer
passes to the stages, and since commit 9f0f9c4 those held the absolute
path of the settings file, so a copy in another folder found every stage
out of date. Release 1.1 and 1.2 passed the same faults because no
setting held a path. The stamps now hash the file's name in the project,
whose contents the floorplan stage hashes as an input. The layout is
unchanged, and r26 is the release run of the fix.
