.. =====================================================================
.. r22_pins_held.rst   Pins held, synthesis margin, port buffers
.. =====================================================================

=================================================
r22: pins held, synthesis margin and port buffers
=================================================

1. Result
=========

Run r22 rebuilt the block with every pin where releases 1.0 to 1.2 put
it (run r21), in four variants on the working tree of commits 6593cc8 to
767ca3a. The variants after the first were timed by the sign-off command
with ``--only slack,clocks`` where they reached the ECO stage. The last
is the layout of commit 767ca3a, which the record run r23 rebuilt.

The table gives the flow's worst setup slack at global route and on the
final layout, and the sign-off command's setup at SS in ``func`` and
``shift``, in ps.

=====  ===============================================  ======  ======  ========  ======
Run    Change against the row above                     Global  Final   Sign-off  Shift
=====  ===============================================  ======  ======  ========  ======
v10    r20's last variant with the pins held            -34.7   n/a     n/a       n/a
v11    detailed routing from global routes to -50 ps    -34.7   -19.5   -5.5      +689.8
v12    synthesis leaves 12% of each register path       -60.2   n/a     n/a       n/a
v13    port buffers beside their pins                   -22.3   -11.1   +24.4     +653.8
=====  ===============================================  ======  ======  ========  ======

v10 and v12 stopped at the global route's floor, which was -25 ps for v10
and -50 ps from v11 on. v13 kept 18.3 ps of hold at FF.

2. Gradient lanes
=================

Holding the pins moved every cell of the placement, and the tree came out
23 ps later (293 to 299 ps at the registers after it was built, against
270 to 278). v11 missed at sign-off on four gradient lanes' products::

  g_gradient[2].u_gradient_lane.term_v[0] to prod_uv[20], -5.5 ps
  g_gradient[3].u_gradient_lane.term_w[1] to prod_vw[20], -3.2 ps

These paths left synthesis at 820 ps of the 909 ps cycle, with 5% of it
derated for placement and the tree. The variants of r20 show that the
tree's branches and derates took 10 to 25 ps more from them, moving with
each small change of the placement. Synthesis now derates each register
path by 12%, which took the same products to 767 ps (33,770 cells and
5,067 um2 against 33,138 and 5,031 um2, SLVT cells 7.5% against 5.9%).
At global route the lanes' worst path went from -19.2 to -7.7 ps.

3. Port buffers
===============

With the faster lanes, ``rst_n`` to ``ref_ready`` was the worst path at
-60.2 ps at global route::

  rst_n (in)           17.30 fF  138.12 ps slew  56.04 ps
  rebuffer8247 (BUFx6f_ASAP7_75t_SL)  26.33 ps
  reference register, late 294.94 ps, early 252.73 ps

The reset's port buffer stood 95 um from its pin, and the port net, which
the flow holds once the tree is built, carried 17.3 fF on the
``BUFx2_ASAP7_75t_R`` that the specification gives every input. Placement
had left 195 of the 368 port buffers more than 10 um from their pins. The
flow now moves each port buffer to the core edge beside its pin before it
holds the port net. On v13 the same net carried 2.5 fF, 8.3 ps and a
20 ps slew, the path gave 149 ps from pin to pin on the final layout, and
at global route the lanes' products kept 44 ps::

  class               global   final   sign-off
  gradient products   +44.3    +43.9   +53.3
  input ports         -22.3    -11.1   +24.4 (rst_n to ref_ready)

The reset path crosses the die from the southwest corner to the middle
of the north edge, and its two budgets leave it 179 ps after uncertainty.
Its input and output delays count from the late and the early arrival of
the constraints' reference register, 41 ps apart at SS, which leaves
138 ps.

4. Not run
==========

v10 and v12 were not routed. No variant of this run went through DRC,
LVS, power or the project's checks. The record run r23 ran all of them
on v13.
