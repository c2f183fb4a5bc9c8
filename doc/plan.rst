.. =====================================================================
.. plan.rst   Specification of the motion search unit
.. =====================================================================

========================================
Motion search unit: design specification
========================================

1. The design
=============

``motion_search`` is the compound motion search unit of an AV2-class encoder.
For each 16x16 block it scores up to 16 full-pel vector pairs, one vector into
each of two references, and returns the cheapest pair. The score of a pair is
a masked sum of absolute differences between the source and the two-sided
prediction, refined by optical flow, plus lambda times the rate of the vector
differences. The encoder SoC carries four copies, one per pipeline. Each copy
sustains one pair per 64 cycles at 1.0 GHz, which is 16 pairs per block at
4K120 luma.

The block is flat on ASAP7, with one clock, 16 SRAM macros and about 50,000
cells. Memory BIST (March C-) and 16 scan chains are part of it from the first
netlist. Ports, packets and buffer rules are in the interface description.

2. Data path arithmetic
=======================

All arithmetic is on integers. ``>>`` on a signed value is an arithmetic
shift (rounding toward minus infinity), ``Clip3(a, b, x)`` limits x to the
range a to b, and ``Floor(Log2(x))`` is the position of the leading one of a
positive x. The solve and the refinement use the clamping and rounding of the
bi-directional optical flow process of ITU-T H.266, Versatile Video Coding,
clause 8.5.6.5, applied to full-pel samples of 10 bits. The reference model
and the RTL agree with this section bit for bit.

2.1 Predictions and gradients
-----------------------------

For a pair with vectors (x0, y0) and (x1, y1), the prediction of reference r
at pixel (x, y) of the block is the window sample

``Pr(x, y) = Wr[25 + yr + y][28 + xr + x]``

for x and y in -1 to 16 (an 18x18 footprint). For the 256 pixels with x and y
in 0 to 15, the gradients of each reference are

| ``gxr = Pr(x + 1, y) - Pr(x - 1, y)``
| ``gyr = Pr(x, y + 1) - Pr(x, y - 1)``

each 11 bits signed. The correlation terms are

| ``u = (gx0 + gx1) >> 1``
| ``v = (gy0 + gy1) >> 1``
| ``w = P1 - P0``

each within -1023 to 1023.

2.2 Correlation sums
--------------------

Each 4x4 subblock (i, j), with i = x / 4 and j = y / 4, sums the five
products of its 16 pixels.

==========  ==================  =======================
Sum         Term                Range
==========  ==================  =======================
``sUU``     ``u * u``           unsigned, 24 bits
``sVV``     ``v * v``           unsigned, 24 bits
``sUV``     ``u * v``           signed, 25 bits
``sUW``     ``u * w``           signed, 25 bits
``sVW``     ``v * w``           signed, 25 bits
==========  ==================  =======================

2.3 Flow offset solve
---------------------

The flow offset (vx, vy) of a subblock, in units of about 1/32 sample, is

| ``vx = sUU > 0 ? Clip3(-31, 31, (sUW << 5) >> Floor(Log2(sUU))) : 0``
| ``vy = sVV > 0 ? Clip3(-31, 31, ((sVW << 5) - ((vx * sUV) >> 1)) >> Floor(Log2(sVV))) : 0``

``sUW << 5`` needs 30 bits and ``vx * sUV`` 31 bits. The subtraction in vy
needs 32 bits signed. Both offsets are 6 bits signed.

2.4 Refinement and distortion
-----------------------------

With (vx, vy) of the pixel's subblock, the refined two-sided average is

| ``b = vx * (gx0 - gx1) + vy * (gy0 - gy1)``
| ``R = Clip3(0, 1023, (((P0 + P1) << 5) + b + 32) >> 6)``

where b needs 18 bits signed and the sum before the shift 19 bits signed. With
the source sample S and its weight m (0 to 63), the block distortion is

``SAD = sum over the 256 pixels of m * |R - S|``

which fits in 24 bits unsigned.

2.5 Rate and cost
-----------------

The vector difference of reference r is ``(xr - pxr, yr - pyr)``, where
``(pxr, pyr)`` is the block's predictor for reference r. Each component's
magnitude, saturated at 63, addresses rate table r. The horizontal magnitude
takes bits 13:0 of its entry and the vertical magnitude bits 27:14 of its
entry, so that

``rate = h0 + v0 + h1 + v1``

which fits in 16 bits. With the pair's 16-bit lambda,

``cost = SAD + ((lambda * rate) >> 8)``

which is below 2^25. A pair out of range costs ``28'hFFFFFFF`` instead.
The argmin keeps the lowest cost of the block, and the earliest pair on a tie.
