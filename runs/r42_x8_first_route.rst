.. =====================================================================
.. r42_x8_first_route.rst   First routed layout of the eight-lane derivative
.. =====================================================================

=====================================================
r42: first routed layout of the eight-lane derivative
=====================================================

1. Run
======

The derivative was taken from the netlist of run r39 through the clock
tree, global and detailed routing, finishing and the hold ECO with the
flow of commit d6df0b1 (``make DESIGN=motion_search_x8 eco``). The first
layouts of this run were built from the placement of run r40 on, each
from the stage whose inputs changed, and the record gives each decision
with the figures that made it. The last layout is the one kept.

.. image:: images/r42_x8_eco.png
   :width: 600

2. Clock tree
=============

The trial's single trunk with a 45 ps slew aim (run r41) reached 347.0 ps
on the first placement, and every later placement missed, at 358 to
393 ps. The macro clock gates are hung on the register tree one at a time
after it is built, and later gates loaded the nets that earlier gates had
chosen: three gates of the north band hung on one leaf net, with a slew
of 296 ps by the tool's estimate. Each gate's feed is now chosen again
with all the others in place, directly or through a buffer of its own,
which took the trial placement from 393.4 to 358.9 ps. Slew aims of 40
and 55 ps were worse (366.7 and 362.7 ps), and so was moving each
register clock gate to the centre of its registers before the tree
(367.5 ps). On a placement whose sink centre lay 240 um from the pin, the
trunk took a fourth ``BUFx24`` at its 120 um span and the latest sink was
374 ps, so the derivative's span is 130 um and the trunk keeps three
buffers. The routed layout then read 351.6 ps, 1.6 ps over the limit. A
non-default rule on every level of the tree gave 350.5 ps. A trunk wire of
0.16 um on M6 and M7 gave 338.1 ps on the same placement, and was kept.

3. Congestion
=============

After the tree, the placement's route estimate had 798 overflowing tracks,
481 on M6. The macros block M1 to M4, so M6 is the only horizontal layer
over the north band and the gradient columns, and over reference 0's
banks it carried 80 to 110 nets in each 10 um band against about 95
tracks. The inner pin channels held about 1,500 cells each (the fetch's
first select level, collar compares and buffers), whose nets left the
channel over the next bank on M6: 417 of the 622 M6 crossings over
``u_ref0_tile1_odd`` were such nets, and the cells took the channel's lower
layers from the 512 read nets. The trials, in tracks over capacity, are
below.

=============================================================  ======  ======
Change                                                         Tracks  M6
=============================================================  ======  ======
none                                                           798     481
hard blockage over each reference channel to its data pins     433     204
blockage and the placer's routability aim at 0.9               108     57
blockage and one site of padding on fetch and collar cells     295
blockage and a routability aim of 0.8                          315
blockage, aim 0.9 and a placement density of 0.55              112
=============================================================  ======  ======

A lower reserve on M6 and M7 alone took the count to 52 tracks, but the
router's own estimate of what detailed routing can fill grew to 1.3 to
4.7% of the die over capacity, so it was not used. The blockage with the
aim of 0.9 was kept. Blocked up to the write pins as well, the channels
left a bank clock gate 53 um from its nearest spare cluster, so the
blockage covers the read-data pin band alone, which also left fewer
tracks in the reserve (220 against 266).

4. Detailed route
=================

The first detailed route went from 10,159 violations to 2 in seven
iterations and stopped there. Both were M4 spacing faults between the
wire into ``rd_out[0]`` of ``u_ref0_tile1_even`` and ``u_ref1_tile0_odd``,
48 nm above the bank's lower edge, and the obstruction of the gradient
``_low`` macro abutted below it, whose pin edge faces the same way. The
``_low`` macro now stands 2.16 um under its bank, and the ``_high``
macro, which a second gap would have left 12.4 um from the core's south
edge, stands flush with that edge. The next route converged to no
violation (10,890, 2,193, 719, 267, 169, 0).

5. Slew after the ECO
=====================

A partial sign-off run on the layout before the last one (``--only
slack,electrical``) passed slack (setup +41.9 ps, hold +13.6 ps) and
failed electrical on one pin in every mode at SS: ``rebuffer15726/Y`` at
330.9 ps against its 320 ps limit, an ``INVx3`` driving write data bit
107 of all four reference 1 banks over about 173 um. The ECO's threshold
voltage swap had moved it to RVT after the slew repair, judging setup
slack alone. A swapped cell now gets its flavour back where it drives a
pin within 10% of its slew limit, which reverted four cells, and the
worst slew of the kept layout is 286.9 ps.

6. Result
=========

The kept layout's figures by stage are below, at SS with the flow's own
timing and extraction, each mode in a session of its own from the final
stage on.

==============  ======================  ==========  =================================================
Stage           Setup WNS, TNS (ps)     Hold (ps)   Other
==============  ======================  ==========  =================================================
placement       -75.2, -2,821 (bist)    +20.5       ideal clocks, before repair, 10,248 um2
clock tree      +38.1, 0                +18.7       placement estimate of the tree 352.0 / 34.6 ps
global route    +49.7, 0                +20.0       no edge short of tracks, 220 in the reserve
                                                    (M6 193), tightest 105%, 10,956 um2
detailed route                                      0 violations, 0 antenna, 0 unrouted
final           +95.0, 0                +6.0        tree 340.9 / 37.6 ps
hold ECO        +39.5, 0                +17.9       289 cells added, 0 DRC, 0 antenna,
                                                    10,978 um2, 74,087 cells
==============  ======================  ==========  =================================================

On the ECO layout the project's clock script measured 340.8 ps of
insertion delay and 37.6 ps of skew over all 11,818 sinks, macros
included, against 350 and 80 ps. SLVT cells are 4.2% of the cells, the
macro paths keep 105.7 ps of setup margin in and 114.7 ps out, gate
enables included, against 40 ps, and the layout check passed (16 chains
of 737 to 738 flops, every register within 21.9 um of a spare cluster).
The worst setup path of each class on the ECO layout is below.

.. code-block:: text

   gradient products         40.8    g_gradient[2].u_gradient_lane.term_u[4] -> prod_uw[20]
   correlation sums          63.3    g_gradient[6].u_gradient_lane.prod_uw[3] -> u_correlation_accumulator.lanes_1[157]
   flow solver               45.0    u_flow_solver.shift_y_4[2] -> offset_y[0]
   refinement                39.5    u_pass_sequencer.refine_grad[192] -> g_refine[3].u_refine_lane.delta_y_1[10]
   rate and argmin           45.9    u_cost_select.lambda_q[12] -> product_high_q[23]
   tile fetch                47.0    u_pass_sequencer.fetch_vectors[7] -> u_tile_fetch.read_addr_even[13]
   into macros               71.9    u_bist_controller.active -> u_rate0.u_macro/addr_in[0]
   out of macros             74.7    u_grad0_high.u_macro/rd_out[93] -> u_grad0_high.u_collar.fail_flag
   output ports              83.6    u_cost_select.port_data[2] -> res_data[2]

7. Open
=======

The tree moved by about 15 ps between placements, and the placement
estimate reads 352 ps where the routed layout reads 340.8 ps, so the
clock has 9.2 ps in hand and none before routing. The plan's trunk
branches with balanced taps were not built. The global route still uses
220 tracks of the router's reserve, which the detailed route absorbed.
The sign-off command's whole run on this layout is run r43.
