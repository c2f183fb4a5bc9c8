.. =====================================================================
.. r30_release_fault_clean.rst   Release runs that failed on a new fault
.. =====================================================================

==========================================================
r30 and r31: release runs failing on the logic power fault
==========================================================

1. Result
=========

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
b61d394 in 37 minutes. The layout equals r29's, every check of the
sign-off command passed but ``faults``, and every own check of the
project passed, the new logic power check among them::

  power_groups: passed, logic 16.88 mW within 17.32

  PASS  goals        6 of 6 items passed
  ERROR faults       12 of 13 items passed
          error logic_power_high: the command fails without the fault:
          Error: cannot open file build/fault_power/power/gating.log: No
          such file or directory (os error 2)
  PASS  record       17 of 17 items passed
  SIGNOFF FAIL motion_search_1g1 (not signed off): 29 passed; failed:
  faults; not applicable: frozen, antenna, rebuilt, levels

The other 28 groups passed as in r29. The twelve faults of the earlier
checks and of the macro clock monitor each failed their check with the
text that their entries name.

2. Cause and fix
================

The command runs each fault's command first in a copy without the fault,
where it must pass. The logic power fault wrote its instance table to a
folder of its own and pointed ``make power-groups`` at it, so the copy
without the fault had no such folder and the command failed there.
Commit 7332b14 made the fault replace the sign-off run's own table and
listed that table among the files the copy needs. Its release run r31
failed in the same way, because the command does not copy its own run's
folder into a fault's copy::

  ERROR faults       12 of 13 items passed
          error logic_power_high: the command fails without the fault:
          Error: cannot open file build/signoff/motion_search_1g1/power/
          gating.log: No such file or directory (os error 2)

Every other check of r31 passed as in r30, the own checks and the record
among them. The limit is therefore also applied by ``make power-limit``
to a small instance table of ``tests/cases/power`` (11.00 mW of logic),
and the fault raises that table to 20 mW. In a scratch copy the command
passed without the fault and failed with it (``MISS logic_power_mw 20.00
over 17.32``). ``make power-groups`` keeps the limit on the real run in
``make signoff``.

A release run of the commit before, ee64e92, was stopped a minute after
its start, when the logic power check was added to ``make signoff``.
