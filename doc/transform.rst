.. ==========================================================================
.. transform.rst
.. Transform unit specification
.. ==========================================================================

=========================
Quinoa-MBE transform unit
=========================

The transform unit ``quinoa_transform`` turns an output pixel into a work
item for a lane. It evaluates the inverse projective transform

::

   u = (a x + b y + c) / (g x + h y + i)
   v = (d x + e y + f) / (g x + h y + i)

of the current field and of the previous field at the output column x and
row y. The current field gives the first tap position, and the difference
of the two results is the pixel's velocity in source space, which sets the
tap count and the step between taps.

One pipeline serves both fields. The current field enters in the cycle
after the request and the previous field in the cycle after that, so the
unit accepts one pixel every two cycles and never stalls. The result leaves
15 cycles after the request. The arithmetic is fixed to the bit below, and
``model/transform.py`` computes exactly the same work items.

In this document P is the number of fraction bits of a position
(FRACTION_BITS + 4, which is 9 for the chosen FRACTION_BITS of 5) and F is
FRACTION_BITS. Every width that depends on them follows them. A shift
``z >> k`` is arithmetic and rounds towards minus infinity, and a negative k
shifts left. "Saturated to n bits" means clamped to the range of an n-bit
two's complement number.

1. Ports
========

The unit has the ports below. WORK_BITS is 2 (10 + P) + 2 (5 + P) + 25, which
is 91 at FRACTION_BITS 5.

.. table:: Ports of ``quinoa_transform``

   ======================  ===  =========  =================================================
   Port                    Dir  Width      Function
   ======================  ===  =========  =================================================
   ``clk``                 in   1          unit clock, gated at the root
   ``rst_n``               in   1          synchronized core reset, asserted asynchronously
   ``request_valid``       in   1          pixel request, never high in two adjacent cycles
   ``request_x``           in   11         output column x
   ``request_y``           in   10         output row y
   ``request_origin_x``    in   12         window origin column, signed
   ``request_origin_y``    in   12         window origin row, signed
   ``request_shape``       in   1          window shape, carried to the work item
   ``request_small``       in   1          small window, carried to the work item
   ``request_slot``        in   2          window quarter, carried to the work item
   ``request_bank``        in   1          active coefficient bank
   ``request_lane``        in   2          destination lane, carried to ``result_lane``
   ``request_tag``         in   9          tile tag, carried to the work item
   ``request_index``       in   7          raster index, carried to the work item
   ``request_last``        in   1          last pixel of the tile, carried
   ``bank0_coefficients``  in   576        active bank 0
   ``bank1_coefficients``  in   576        active bank 1
   ``result_valid``        out  1          work item valid, one cycle per request
   ``result_lane``         out  2          lane of the work item
   ``result_bank``         out  1          bank of the work item
   ``result_last``         out  1          copy of the work item's last bit
   ``result_work``         out  WORK_BITS  work item (interface section 8.1)
   ``busy``                out  1          a request is inside the unit
   ======================  ===  =========  =================================================

Coefficient k (0 to 8 for a to i) of field f (0 current, 1 previous) is bits
[(9 f + k) 32 +: 32] of a bank bus and holds the raw register value. A bank
must stay stable while a request that names it is inside the unit.

``result_valid`` is high in cycle t + 15 for a request in cycle t, for
exactly one cycle. ``result_lane``, ``result_bank``, ``result_last`` and
``result_work`` are valid in that cycle and hold their value afterwards.
``busy`` is high from cycle t + 1 to cycle t + 15. The unit's root clock gate
must be open in every cycle with ``request_valid`` or ``busy`` high. Only the valid bits of the pipeline are reset.

2. Coefficient registers
========================

Each coefficient is one 32-bit register of the staging bank, at the offsets
of the interface specification (section 4). The previous-field register
``PRV_x`` lies at the offset of ``CUR_x`` plus 0x040 and has the same format.
Every bit is used. A register holds a signed two's complement number whose
value is the raw word times the weight below.

.. table:: Coefficient formats

   ======================  ======  ======  ===================  ==========
   Registers               Offset  Weight  Range                Resolution
   ======================  ======  ======  ===================  ==========
   ``CUR_A``               0x000   2^-27   -16 to 16            2^-27
   ``CUR_B``               0x004   2^-27   -16 to 16            2^-27
   ``CUR_C``               0x008   2^-15   -65536 to 65536      2^-15
   ``CUR_D``               0x00C   2^-27   -16 to 16            2^-27
   ``CUR_E``               0x010   2^-27   -16 to 16            2^-27
   ``CUR_F``               0x014   2^-15   -65536 to 65536      2^-15
   ``CUR_G``               0x018   2^-37   -1/64 to 1/64        2^-37
   ``CUR_H``               0x01C   2^-37   -1/64 to 1/64        2^-37
   ``CUR_I``               0x020   2^-27   -16 to 16            2^-27
   ======================  ======  ======  ===================  ==========

The transform is homogeneous, so the nine coefficients can be scaled
together without changing u and v. Software should scale them so that the
denominator w = g x + h y + i lies between 1/4 and 32 over the pixels that
matter. These ranges cover zoom by up to 8 in either direction with any
rotation, translations of the whole field, and page turns in which w changes
by up to a factor of 30 across the field. Rounding the coefficients to their
registers moves u and v by less than 2^-14 over the field when w is near 1.

3. Arithmetic
=============

3.1 Dot products
----------------

A to I are the signed register values and x and y the unsigned request
fields. The three dot products are formed with each term truncated to a
common fraction width, P + 9 bits for the numerators and P + 20 bits for
the denominator.

::

   NU = (A x >> (18 - P)) + (B y >> (18 - P)) + (C >> (6 - P))      P + 27 bits
   NV = (D x >> (18 - P)) + (E y >> (18 - P)) + (F >> (6 - P))      P + 27 bits
   W  = (G x >> (17 - P)) + (H y >> (17 - P)) + (I >> (7 - P))      P + 27 bits

3.2 Normalization
-----------------

The denominator is valid when W >= 2^(P+16), that is, when w is 1/16 or
more. Zero, negative and smaller denominators are invalid (section 4). For a
valid W the exponent e is the integer with 2^(P+20+e) <= W < 2^(P+21+e). It
lies between -4 and 5, since w is below 64 for every register value. The
mantissa

::

   M = W >> (e + 4)                                  2^(P+16) <= M < 2^(P+17)

holds w / 2^e with P + 16 fraction bits.

3.3 Reciprocal
--------------

The seed is read from a table of 64 entries indexed by the six fraction
bits below the leading one of M, k = bits [P+15 : P+10] of M. Entry k holds
the reciprocal of the middle of its mantissa interval with 9 fraction bits,
rounded half up.

::

   S[k] = floor((2^17 + 129 + 2 k) / (258 + 4 k))   S[0] = 508, S[63] = 257

The first Newton step works on M cut to 16 fraction bits and gives r1, the
reciprocal of the mantissa with 17 fraction bits. The second Newton step
only forms its residual E2 here, with P + 17 fraction bits, and is applied
to the quotients in section 3.4.

::

   M1 = M >> P                                       17 bits
   E1 = (2^25 - 1 - M1 S[k]) >> 8                    12 bits signed
   R1 = (S[k] << 8) + ((S[k] E1) >> 9)               17 bits
   E2 = (2^(P+33) - 1 - M R1) >> 16                  P + 5 bits signed

E1 and E2 always fit their widths, so an implementation can take them from
the low bits of the subtraction.

3.4 Quotients
-------------

Each numerator is shifted by the exponent into NS with P + 6 fraction bits
and saturated to P + 20 bits. A numerator that saturates sets the field's
overflow flag. NS times R1 gives the first quotient Q1, and the second
Newton step corrects it by Q1 E2, using Q1 cut to P - 8 fraction bits.

::

   NS = saturate(NU >> (e + 3), P + 20)             P + 20 bits signed
   Q1 = (NS R1) >> 17                               P + 20 bits signed
   U  = (Q1 + (((Q1 >> 14) E2) >> (P + 3))) >> 2    P + 18 bits signed

U is u with P + 4 fraction bits. V follows from NV in the same way.

U and V stay within 2^-(P+2) of the exact quotients of the register values
for every valid denominator, wherever the exact u and v lie between -2048
and 2048. This bound was measured with the model and is not a proof. Over
85,000 pixels of random zooms, rotations and perspectives the largest error
was 0.13 x 2^-P at FRACTION_BITS 5 and 6, and 0.16 x 2^-P at
FRACTION_BITS 8.

3.5 Velocity and tap count
--------------------------

A field is usable when its denominator is valid and neither numerator
overflowed. With both fields usable the velocity is the difference of the
previous and current quotients, otherwise it is zero.

::

   VU = U_previous - U_current                      P + 19 bits signed
   VV = V_previous - V_current

The tap count compares ``|v|^2``, formed from the velocity cut to F
fraction bits, with ``k^2`` for k = 1 to 15. The result is
``N = min(16, 1 + floor(|v|))`` at that precision.

::

   SHORT_U = saturate(VU >> 8, F + 5)               F + 5 bits signed
   SHORT_V = saturate(VV >> 8, F + 5)
   LENGTH  = SHORT_U^2 + SHORT_V^2
   N       = 1 + (number of k in 1..15 with LENGTH >= k^2 2^(2F))

3.6 Step
--------

The step is the velocity divided by the tap count, rounded half up to P
fraction bits. A 16-tap step is a shift, saturated to the step field. Below
16 taps the velocity is less than 15 pixels in each direction, so the step
is a product with the 16-entry reciprocal table T and needs no saturation.

::

   T[n]   = floor((2^(P+8) + n) / (2 n))            round(2^(P+7) / n), n = 1..15
   N = 16   step_u = saturate((VU + 2^7) >> 8, P + 5)
   N < 16   step_u = (VU T[N] + 2^(P+10)) >> (P + 11)

step_v follows from VV in the same way.

3.7 Start position
------------------

The first tap position is the current quotient relative to the window
origin of the tile command, rounded half up to P fraction bits and
saturated to the position field.

::

   position_u = saturate((U_current - (origin_x << (P + 4)) + 8) >> 4, P + 10)
   position_v = saturate((V_current - (origin_y << (P + 4)) + 8) >> 4, P + 10)

The work item is then packed as the interface specification gives in
section 8.1, with the tap count minus one in the taps field and the shape,
small, slot, index, tag and last fields of the request.

4. Invalid fields
=================

A field whose denominator is invalid has U = V = 0 and is not usable. Its
pixel still gives a legal work item. When the current field is invalid the
position is minus the window origin, saturated, and in every case with an
unusable field the velocity is zero, so the pixel has one tap and a zero
step.

Both active banks are zero after a core reset. A tile sent before the first
commit therefore gets one-tap pixels at minus its window origin, which the
lane clamps to the window.

A numerator that saturates makes its field unusable but keeps the saturated
quotient, which is 4096 or more in size. The position then saturates in the
direction of the true position, since the window origin lies within 2048.

5. Pipeline
===========

The unit is pipelined for the core clock of 7.407 ns at the slow corner.
No path in a stage passes more than one multiplier, and synthesis is not
expected to retime. The table below lists the stages by the
cycle in which the current field passes them, for a request in cycle 0. The
previous field passes each field stage one cycle later.

.. table:: Pipeline stages

   =====  ==============  ============================================================
   Cycle  Stage           Work
   =====  ==============  ============================================================
   0      request         request fields registered
   1      denominator 1   coefficient select, G x and H y
   2      denominator 2   sum W
   3      normalize       validity, exponent, mantissa M
   4      seed            seed table, M1 S[k]
   5      Newton 1        E1 and R1, coefficient select, A x, B y, D x and E y
   6      Newton 2        E2 from M R1, numerator sums, exponent shift and saturation
   7      product         NS R1 for U and V
   8      correction      second Newton step, U and V
   9      hold            current U and V wait for the previous field
   10     velocity        velocity, start position, 16-tap step, short velocity
   11     length          LENGTH
   12     taps            tap count
   13     step u          VU T[N]
   14     step v          VV T[N], step selection and packing into the result register
   15     result          ``result_valid`` high
   =====  ==============  ============================================================

The two step products share one multiplier in cycles 13 and 14. Request
fields that later stages need are copied in every second cycle of the
request's way through the unit. Both rely on requests being at least two
cycles apart.

6. Examples
===========

The work items below are produced by ``model/transform.py`` at
FRACTION_BITS 5, so positions and steps are raw integers with 9 fraction
bits. Each coefficient set is first rounded to its registers as section 2
gives. The transforms are centred on the field centre (960, 270) where they
zoom or rotate. In the shift case the current field is the identity and the
previous field adds (3.5, -2). The zoom-out case moves 40 source pixels a
field, the rotation turns by 30 degrees in the current field and 32 in the
previous one, and the perspective case has g = 1/3840 in the current field
and 1/3600 in the previous one. The last case has the identity in the
current field and i = -1 in the previous one.

.. table:: Example work items

   ================  ====  ===  ==========  ==========  ==========  ======  ======  ====
   Case              x     y    Origin      position_u  position_v  step_u  step_v  taps
   ================  ====  ===  ==========  ==========  ==========  ======  ======  ====
   Identity          100   50   96, 48      2048        1024        0       0       1
   Shift             100   50   96, 48      2048        1024        358     -205    5
   Zoom in by 2      1000  300  976, 280    2048        2560        0       0       1
   Zoom out by 8     961   271  960, 260    4096        9216        1280    0       16
   Rotation          1500  500  1290, 720   11599       9823        -531    385     16
   Perspective       1900  500  1250, 320   10793       7421        -878    -231    16
   All zero          100   50   96, 48      -49152      -24576      0       0       1
   Negative w        100   50   96, 48      2048        1024        0       0       1
   ================  ====  ===  ==========  ==========  ==========  ======  ======  ====
