.. =====================================================================
.. r17_metal_change_1_2.rst   Metal-only change of release 1.2
.. =====================================================================

=============================================
r17: the metal-only change of release 1.2
=============================================

1. Result
=========

The stage ``make metal-eco`` joins release 1.2's change into release
1.1's routed database on spare cells and routes the changed nets again on
M2 to M5 with every other net held. It was run on the working tree of
commits 2ec8e82 to 596bc60 from release 1.1's database as make rebuilt
it (DEF equal to r14's). The whole sign-off command ran on the fourth
variant below, and its timing and electrical groups on the fifth, the one
of the record run r18.

==========================  =======  ======  ==============================================
Variant                     Spares   Nets    Flow's final setup (layout constraints)
==========================  =======  ======  ==============================================
1, groups on the AND        23       54      -102.3 ps, ``rst_n`` to the new register,
outputs                                      550 ps slew over 130 um from the east
2, group outputs buffered   25       56      -24.4 ps, the same path
3, two buffers east         26       58      -46.2 ps, the same path, a wire round the banks
4, fail flags in place of   26       58      -23.7 ps, only the ``scan_en`` to ``scan_out``
the AND outputs                              paths of release 1.1 (no sign-off mode)
5, east buffer below the    26       58      -23.7 ps, the same
banks
==========================  =======  ======  ==============================================

The sign-off command on variant 4 (logs kept outside the project) passed
29 checks and failed only the record, which had no rows for the new
configuration yet::

  PASS  frozen       13 of 13 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        54 of 54 items passed
  PASS  ir           2 of 2 items passed
  figures: cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0
           nets_rerouted=58 setup_slack_ns=0.036656 hold_slack_ns=0.018432
           power_mw=101.31 ir_drop_pct=1.395
  SIGNOFF FAIL motion_search_eco (not signed off): 29 passed; failed: record

On variant 5 the slack and electrical groups passed again (54 and 19
items). Every own check passed on variant 4's outputs, the lane count
after the fix below.

2. Causes and fixes
===================

The first edit swapped the driver of the out-of-range net, took the
status select from the bit 58 register's mux, and took the reset, the scan
enable and pass flag 6 from the nearest nets. Five of those nets ran on M6
or M7 in release 1.1, and routing them again would have changed those
masks. The edit now checks every changed net's wires and stops on one
above M5 before it removes anything. The out-of-range AO21 keeps its
output net and takes new inputs, the status select is a spare NOR2 of the
port register's own result selects, and the reset, scan enable and pass
flags come from nets that stay on M5 and below.

In the first variant the east group's NOR2 drove 130 um of M2 to M5 with
a 550 ps slew, and the path from ``rst_n`` through the pass flags' AND
gates into the new register missed setup by 102 ps. The reset reaches
those gates 766 ps after the clock. Buffers from the spare clusters
brought the slew to 117 ps but left the reset's path. The tree now takes
the macros' inverted fail flags, which the new register's own reset term
makes equivalent, wherever those nets stay below M6. The path from the
fail flags then had 387 ps of setup slack with ideal clocks.

The third variant put the east group's second buffer in the cluster
nearest the straight halfway point, which stands in a channel between
reference banks. The macros block M1 to M4 and the change may not use M6
and above, so that wire went round the banks. The rule now walks the path
east-west first, below the banks, and takes ``spare_4_1``. From there the
wire still passes below ``u_grad0`` to reach the join cluster in its
channel (picture below), with 185 ps of slew at the join's NAND2 against
the 320 ps limit.

The project's lane count check set ``LANES`` in ``rtl/motion_search.sv``
by name, so in the patched copy it ran four lanes for two and failed. It
now takes the top file from the design's list.

3. Spares and nets
==================

The spares used, from ``build/motion_search/metal_eco/spares.txt``:

==============  ========  =================================================
Cluster         Group     Cells
==============  ========  =================================================
``spare_1_1``   outside   NAND2
``spare_1_1``   west      NAND2, AOI21, NOR2, AO22, OAI21, BUFx2
``spare_2_1``   centre    2 NAND2, NOR2, AO22, AOI21
``spare_5_1``   east      2 NAND2, NOR2, BUFx2
``spare_4_1``   east      BUFx2
``spare_2_2``   join      2 NOR2, 2 NAND2, 2 INVx2, AOI21, AO22, SDFHx1
==============  ========  =================================================

26 spares are used and 394 left: 7 used and 7 left in ``spare_1_1``, 5
and 9 in ``spare_2_1``, 9 and 5 in ``spare_2_2``, 1 and 13 in
``spare_4_1``, 4 and 10 in ``spare_5_1``, and all 14 left in each of the
other 25 clusters. The 58 nets routed again are 26 new
nets between spares, the tie nets of the five clusters, and 27 nets of
release 1.1 that gain or lose a pin: the 16 pass flag nets (10 inverted
fail flags and 6 AND outputs), the inverted output of ``outside_q``,
the AO21's three old inputs (one of them the inverted output of
``first_q``), the port register's old
input, the two result selects, the result clock's leaf net, a
``scan_en`` net, a reset net and the scan link that the new register
takes over. The router ran 5.0 s and ended with no violation. The
picture shows those nets alone over the macros.

.. image:: images/r17_change.png
   :width: 640

4. Not checked here
===================

The planted faults of the new configuration ran once, with
``release = false`` in a copy of the configuration: all eleven failed
their checks as named. The release run checks them again.
