.. =====================================================================
.. r35_record_first_2_2.rst   First record run of release 2.2
.. =====================================================================

========================================
r35: first record run of release 2.2
========================================

1. Result
=========

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of
commit 518d43f in 32 minutes and gave SIGNOFF PASS with 28 checks, and
every own check of the project passed, ``make port-paths`` and ``make
reset-edges`` among them. A run of the commit before (1c93ea9) was
stopped: CI had shown that the sign-off command's mutant runs could not
build the reset-edge testbench, whose hierarchical reads of the macro
words do not exist in the flat design that those runs simulate, and
518d43f reads copies taken at the macro models' pins instead.

The figures were setup +45.5 ps at SS, hold +18.5 ps at FF, 76.04 mW on
the workload with 17.08 mW of logic, IR drop 0.40% on ``VDD`` and 0.46% on
``VSS``, and a tree of 464 buffers. ``make port-paths`` found no path from
an input to an output in any mode and no such arc in the four timing
models, and ``runs/abstract_diff.py`` found release 2.1's abstract and
release 2.2's equal.

2. Finding
==========

The reset tree of this layout (``runs/reset_paths.tcl``) had two sinks,
``pin_q`` and the AND gate that forms ``open_q``'s input from ``rst_n``
and ``pin_q``. The two registers stood beside the pin, but the AND gate
stood where global placement had left it, 92 um away at (54.5, 46.4) um,
and the inverter on ``pin_q``'s output at (24.8, 68.0) um, since the
placement hook moved only the registers::

  farthest sink from the port  91.77 um, u_reset_stages._13_
  routed wire, all nets        94.2 um

``rst_n`` thus ran 92 um out to the gate and back, with +208 ps of setup
slack. Commit fb51d04 moves the gates of the first stage's input cones
beside the pin with the registers, and its record run is r36. In the
layout of that change the tree builder took 381 buffers and the logic
drew 16.96 mW.

The reset registers reached the endpoints below in this run, with the
worst setup slack at SS and hold slack at FF in ``func``. ``open_q``'s
endpoints include the rate tables' write pins and its own scan neighbour,
and each register also reaches the scan input of the flop after it.

=============  ====  ======  ======  ============  =========================
Register       Ends  Setup   Hold    Farthest, um  Units
=============  ====  ======  ======  ============  =========================
``pin_q``      6     +512.6  +88.3   142.6         region registers, open_q
``open_q``     23    +98.9   +140.5  328.5         ports, rate tables
``fetch_q``    55    +300.8  +60.4   111.6         tile fetch, tile loader
``lanes_q``    60    +275.9  +60.3   68.8          pass sequencer, solver
``control_q``  109   +239.8  +52.2   110.5         BIST, decoder, loaders
``result_q``   34    +237.6  +27.5   83.2          cost and argmin
=============  ====  ======  ======  ============  =========================
