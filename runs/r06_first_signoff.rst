.. =====================================================================
.. r06_first_signoff.rst   First whole sign-off run of the routed block
.. =====================================================================

=========================================
r06: first whole sign-off of the block
=========================================

1. Result
=========

``make signoff`` rebuilt the block from synthesis to GDS at commit
5b9615c and ran every check of the sign-off command, then the project's
own checks on the routed netlist. The command gave SIGNOFF FAIL with 20
checks passed and nine failed::

  ERROR rtl          0 of 1 items passed, 16 s
  ERROR equiv        0 of 1 items passed, 39 s
  ERROR power        0 of 1 items passed, 160 s
  FAIL  parasitics   0 of 3 items passed, 471 s
          fail SS: 19 of 46585 loaded nets have no or partial parasitics
          (unrouted or open?): clock_trunk_0, clock_trunk_1, clock_trunk_2,
          u_grad0_u_macro_clock, u_grad1_u_macro_clock and 14 more
  FAIL  gatesim      7 of 9 items passed, 614 s
          error final/build: ... final.v:67457: ERROR: Cannot add cell
          `\clock_trunk_0' because a signal with the same name was already
          created
          fail synth/test=bist_fault: ... BIST pass flags ffff, expected ffdf

The structure, crossings and IR-drop checks stopped with the same netlist
error. Slack, electrical, clocks, routing, DRC, LVS, sdc, coverage and
mutants passed. Setup was 19.5 ps at SS and hold 2.4 ps at FF.

2. Causes and fixes
===================

The clock trunk buffers and the buffer in front of each macro clock pin
were created with an output net of the same name as the instance. The
netlist reader of the equivalence, gate simulation and power checks
refuses that, and the extraction did not annotate those 19 nets. The nets
are now named apart from their buffers (``clock_trunk_net_N`` and
``..._clock_net``).

The stuck-bit injection of the testbench found its macro by the end of the
model's instance path. Synthesis prefixes the flat instance names of the
wrappers (``u_u_source2.u_macro``), so no model matched on the
synthesized netlist and the injected fault never appeared. The selector
now ignores the escape characters and accepts either separator around the
wrapper's name.

After these fixes the failed checks were run again with ``--only``: equiv,
rtl, crossings, parasitics, gate simulation, power and IR drop passed, and
structure listed six unread inputs, the ``cand_data`` bits 28 to 31, 38
and 39, which no packet format uses. They are allowed with that reason.
The next whole run is r07.
