.. =====================================================================
.. r37_release_fault_text.rst   Release run failed on a fault's text
.. =====================================================================

================================================
r37: release run failed on a fault's first lines
================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of
commit 78b6a52 in 30 minutes. Every check of the sign-off command passed
but one item of ``faults``, and every own check of the project passed::

  PASS  record       17 of 17 items passed
  ERROR faults       14 of 15 items passed
        error reset_port_late: tests/faults/reset_port_late.patch must say
        in its first lines that it is a deliberate test bug
  SIGNOFF FAIL motion_search_1g1 (not signed off): 29 passed; failed: faults

The new planted fault of the reset-edge testbench started directly with
its diff, where the other patches open with a line that names them a
deliberate test bug, so the command refused to plant it. The other 14
faults, the new one of ``make port-paths`` and the views check's fault
moved to the clock arc of ``ref_ready`` among them, failed their checks
with the text that their entries name. The fault itself had been seen to
fail ``make reset-edges`` by hand in a copy of the project (``reset
edges: cand_ready high at R+1``).

Commit 43e89b6 opens the patch with such a line and drops the file dates
from its diff header. Nothing in the design, the layout or the checks
changed, and r38 is the release run of that commit.
