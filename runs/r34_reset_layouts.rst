.. =====================================================================
.. r34_reset_layouts.rst   First layouts of the registered reset
.. =====================================================================

===========================================
r34: first layouts of the registered reset
===========================================

1. Runs
=======

Release 2.2's RTL (plan, section 12) was laid out in a working copy of
the project with the flow of release 2.1 and its new placement hook, and
signed off there. Each layout took about five minutes on four threads.
The runs below differ only in how the reset registers were placed, and
the last one is what commit 4de4808 builds.

2. Placement of the reset registers
===================================

Left to the placer, the two stage 1 registers and the four region
registers all stood 50 um from the ``rst_n`` pin, at about (50, 57) um.
Each region register drives one net to between 30 and 70 reset terms,
and the placer weighs such a net little against the two-pin net from
``pin_q``, so the pin drew them all. The first hook fixed the six
registers before global placement, at the pin and at the centre of each
register's loads in the first placement. It found the loads through the
inverters behind each register, and at first counted the scan input of
the next flop in the chain as a load and took the nearest row segment by
its height alone, which put two registers in the west channel; both were
mended.

3. Clock tree
=============

The tree builder's buffer count followed the hook, as listed below.
Fixing six cells before global placement moved the rest of the
placement enough to change the tree, although the wire length of the
placement stayed within 1.5%. Fixed after it, they leave the global
placement exactly as the probe's, and the tree still took 66 buffers
more than the probe's, from the six cells' moves and the legalization
around them.

==========================================  =======  =======  =========  ============
Placement of the reset registers            Clock    Leaf     Latency    Placement
                                            buffers  buffers  ps at SS   HPWL, um
==========================================  =======  =======  =========  ============
release 2.1 (r29), no reset registers       400      359      247-261    409,191
none fixed (probe)                          398      325      250-264    413,082
stage 1 fixed before global placement       486      410      250-264    419,373
all six fixed before global placement       604      528      269-281    416,651
all six fixed after global placement        464      416      247-260    413,082
==========================================  =======  =======  =========  ============

With 604 buffers the tree drew 3.38 mW, against 2.81 mW in release
2.1, and the logic drew 17.40 mW, over the 17.32 mW limit of ``make
power-groups``. That sign-off run passed every other check, its record
aside (33,281 cells synthesized against 34,022). The hook now runs after
global placement, which leaves the placer's result as it is but for the
six registers, which detailed placement works around. That layout drew
17.08 mW of logic (tree 3.00 mW), and its flow ended with +40.6 ps of
setup and +18.7 ps of hold at SS and FF.

Why the builder's leaves hold 13 to 15 sinks in some placements and 18 to
26 in others was not found. The tree is left to the builder, and the
count is recorded with each run.

4. Other findings
=================

* Fixed among their loads, the register of the fetch region stands at
  (128, 25) um, the lanes' at (85, 36), the control region's at (55, 67)
  and the result region's at (55, 63), against about (50, 57) for all
  four at the placer's choice.
* The synthesized netlist had 740 fewer cells than release 2.1's (33,281
  against 34,022), in a different mix of AND-OR cells, for an RTL change
  of six registers and four gates.
* ``make port-paths`` passed on the layout, and its planted fault failed
  it. ``make views-check`` passed, and its planted fault, moved to the
  clock arc of ``ref_ready``, failed it by 88.7 ps.
