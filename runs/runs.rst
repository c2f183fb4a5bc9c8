.. =====================================================================
.. runs.rst   Table of layout runs of the motion search unit
.. =====================================================================

=====================================
Motion search unit: table of the runs
=====================================

1. Runs
=======

Every run that decided something has a record of its own in this folder.
Slacks are in ps at SS, from the flow's own timing (ideal clock before the
tree), in the ``func`` mode unless the record says otherwise. Area is the
standard-cell area without fill, taps or macros.

=====  =======  ===========  ========  ========  ======  ========  =====  =========  ==========================
Run    Commit   Stage        WNS       TNS       Hold    Overflow  DRC    Area um2   Record
=====  =======  ===========  ========  ========  ======  ========  =====  =========  ==========================
r01    62b3114  synthesis    -188.6    -4074.5   n/a     n/a       n/a    4969.5     r01_first_synthesis.rst
r02    62b3114  placement    -45.4     -250.9    20.8    0.100     n/a    5793.6     r02_first_placement.rst
=====  =======  ===========  ========  ========  ======  ========  =====  =========  ==========================

The overflow of a placement run is the global placer's final density
overflow. Routing runs give the global router's overflow there instead.
