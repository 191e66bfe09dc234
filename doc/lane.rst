.. ==========================================================================
.. lane.rst
.. Lane partition specification
.. ==========================================================================

===========================
Quinoa-MBE lane partition
===========================

The lane partition ``quinoa_lane`` turns work items into blurred output
pixels. Each work item describes one output pixel as a start position, a step
and a tap count N in source window coordinates. The lane reads N bilinear
taps from a window of source pixels held in four SRAMs, one tap per cycle,
sums them and divides the sum by N. Four identical lanes sit beside the
spine of the top level. Their ports and the work item format are given in
the interface specification (Quinoa-MBE interface, section 8).

In this document F is ``FRACTION_BITS`` (5, and 5 to 8 are allowed) and
P = F + 4 is the number of fraction bits of positions and steps in a work
item, which is 9. Every width below follows F.

1. Pipeline
===========

A work item waits in the work queue until the tap stepper takes it. The
stepper then issues its N tap positions in N consecutive cycles, and the
taps flow through a pipeline that has no stall. The next work item can be
taken in the cycle of the last tap, so the first tap of the next pixel
follows the last tap of the previous one without a gap.

Cycle 0 is the cycle in which the stepper takes the work item. An idle
stepper issues the first tap from the queue head in cycle 0, so tap k is
issued in cycle k and the last tap in cycle N - 1. A stepper that takes
the item in the cycle of the previous item's last tap issues the first tap
in cycle 1 and the last in cycle N. The clamp stage works on a tap in the
cycle in which it is issued. The stages are listed below, with the cycle
of each for the last tap of a pixel, counted from the cycle T in which
that tap is issued.

.. table:: Lane pipeline

   ========================  ======  ===============  ==============================================
   Stage                     Cycles  Last tap         Work
   ========================  ======  ===============  ==============================================
   Tap stepper               N       T - N + 1 to T   one tap position per cycle
   Clamp                     1       T                truncation, clamp, parity split
   Address                   1       T + 1            bank addresses, load-write arbitration
   SRAM                      1       T + 2            macro access
   Capture                   1       T + 3            read data registered at the macro pins
   Horizontal interpolation  2       T + 4, T + 5     2x2 swap, eight multipliers of 13 x F bits
   Vertical interpolation    2       T + 6, T + 7     four multipliers of 15 x F bits
   Accumulate                1       T + 8            sum of N taps
   Normalize                 3       T + 9 to T + 11  multiply by 1/N, rounding, saturation
   Output                            T + 12           pixel valid at the lane port
   ========================  ======  ===============  ==============================================

The lane latency, from the cycle in which the stepper takes a work item to
the cycle in which its pixel is valid at ``pixel_data``, is therefore
N + 11 cycles when the stepper takes the item while idle and N + 12 when it
takes it at the last tap of the previous item, as long as the output queue
holds no older pixel. The requirement is at most N + 16 without
backpressure. The pipeline after the stepper has a fixed length. An
assertion in the RTL checks that every pixel is written into the output
queue exactly 11 cycles after the cycle T in which its last tap is issued.

The take is seen at the ports as the cycle before the item's
``work_credit`` pulse (section 2). An item written into an empty queue
while the stepper is idle is taken two cycles after its ``work_valid``
cycle, so its pixel is valid at the port N + 13 cycles after the handshake.

Backpressure from ``pixel_ready`` and window loads only delay the start of
a work item. A pixel in progress is never stopped.

2. Work port and work queue
===========================

A work item is transferred in every cycle in which ``work_valid`` is high.
It is registered at the port and written into the work queue in the next
cycle. The queue holds 16 items. The spine holds one credit for each queue
entry and sends an item only while it holds a credit. The lane pulses
``work_credit`` for one cycle in the cycle after an item leaves the queue,
which is the cycle after the stepper takes it. An item written into a full
queue is an error, and an assertion checks it.

3. Tap stepper
==============

The stepper issues the tap position

   p_k = p0 + k s,  k = 0 to N - 1

of each axis in the cycle of tap k, two's complement with P fraction bits
in 11 + P bits. It holds the next position in a register of that width.
When it takes an item while idle, it issues the sign-extended start
position p0 straight from the queue head in that cycle and loads p0 + s
into the register. When it takes an item at the last tap of the previous
one, it loads p0, and the first tap is issued from the register in the next
cycle. In each following cycle of the item the step s is added to the
register. The addition is the whole loop, so it closes in one cycle. The
start path from the queue head, through the queue's read multiplexer and
the adder of p0 + s into the register, also has one cycle. A start position of 10 + P bits and a step of 5 + P bits keep the
magnitude of p_k below 512 + 15 x 16 = 752, which fits the register, so the
sum never overflows, whatever values the work item holds. At F = 5 the
register has 20 bits.

The stepper takes the item at the head of the queue in a cycle in which all
of the following hold:

* the stepper is idle, or its current tap is the last one of its item;
* the work queue is not empty;
* fewer than 8 output queue entries are reserved (section 8);
* no accepted window beat waits in the load port's skid buffer, the beat
  written in the same cycle included (section 5.2);
* no SRAM test is running.

When the last tap of an item issues and the next item can be taken, the
next p0 is loaded at the end of that cycle, so the next pixel's first tap
follows in the next cycle. An idle stepper issues the first tap in the
cycle that takes the item.

4. Clamp and window reach
=========================

Each tap position is reduced to F fraction bits by truncation. The P - F
lowest bits are dropped, so the value becomes floor(p 2^F) / 2^F, with F
fraction bits, taken from the top F of the P fraction bits. The truncated
value is then clamped to the range that keeps the 2x2 footprint inside the
window:

   0 <= u <= C - 1 - 2^-F,   0 <= v <= R - 1 - 2^-F

where C and R are the columns and rows of the window (32 and 16 wide,
20 and 24 tall, 20 and 12 small). A work item with ``small`` set uses the
small window whatever its ``shape`` is. The integer part of the clamped
value gives the footprint's top-left pixel (x0, y0), with x0 at most C - 2
and y0 at most R - 2, and its F fraction bits give the blend weights fu and
fv.

The reach of a window is the largest motion, taken over the taps of a
16 x 8 tile at unity scale, that needs no clamp when the window origin is
placed at the footprint of the tile's first taps. The positions of one tile
at unity scale span 15 columns and 7 rows, and the reach is what remains of
the clamp range. The reach of each window is listed below.

.. table:: Reach for a 16 x 8 tile

   =====  ===========  ===========  ====================  ====================
   Shape  Clamp range  Clamp range  Reach in u            Reach in v
          in u         in v
   =====  ===========  ===========  ====================  ====================
   wide   31 - 2^-F    15 - 2^-F    16 - 2^-F columns     8 - 2^-F rows
   tall   19 - 2^-F    23 - 2^-F    4 - 2^-F columns      16 - 2^-F rows
   small  19 - 2^-F    11 - 2^-F    4 - 2^-F columns      4 - 2^-F rows
   =====  ===========  ===========  ====================  ====================

The taps of one pixel move by (N - 1) s, which is less than 15 pixels on
each axis, so a horizontal blur always fits the wide shape and a vertical
blur always fits the tall one. A small window is sent only for tiles whose
every footprint fits it. Taps beyond the reach of any window are clamped to
its edge and are not an error, and a tap clamped to a small window's edge
reads its own quarter and never another tile's.

5. Window store
===============

5.1 Banks and addresses
-----------------------

The window store is four 256 x 48 single-port SRAMs. Bank b = 2 r + c holds
the window pixels of row parity r and column parity c, so the four pixels
of any 2x2 footprint lie in four different banks. Each bank holds four
quarters of 64 words. A small window takes one quarter s, and a full window
takes an aligned pair, quarters s and s + 1 with s even. The word of quad
(qx, qy) of a window at quarter s is at

   address = 64 s + qy W + qx

with W = 16 quads per row (wide) or 10 (tall and small). This is also the
beat number of the quad on the load port, so a load beat b is written at
address 64 s + b in all four banks at once. The offset qy W + qx stays
below 64 in a small window, and s is even for a full one, so the address
is formed as {s[1], s[0] OR offset[6], offset[5:0]} without an adder.

Every tap reads the quarter and uses the window named in its work item.
For a footprint at (x0, y0), let qx = x0 div 2, qy = y0 div 2, px = x0 mod 2
and py = y0 mod 2. The banks are read at the addresses in the table below.
A bank of even column parity moves one quad right when x0 is odd, and a
bank of even row parity moves one quad down when y0 is odd.

.. table:: Bank read addresses of a footprint

   ====  ==========  ==========  ==========================
   Bank  Row parity  Column      Address within the window
                     parity
   ====  ==========  ==========  ==========================
   0     even        even        qy W + qx + px + py W
   1     even        odd         qy W + qx + py W
   2     odd         even        qy W + qx + px
   3     odd         odd         qy W + qx
   ====  ==========  ==========  ==========================

The four bank addresses are registered next to the macro pins, and each
macro's read data is captured in registers at its pins with no logic before
them, because the read data arrives 5.3 ns after the clock at the slow
corner. The first horizontal stage then orders the four words as a
footprint (the 2x2 swap). The top-left pixel comes from bank 2 py + px,
the top-right from bank 2 py + (1 - px), the bottom-left from bank
2 (1 - py) + px and the bottom-right from bank 2 (1 - py) + (1 - px).

5.2 Window loads
----------------

A beat is transferred in every cycle in which ``load_valid`` is high. There
is no handshake at the lane port, because the spine has two register stages
between the point where it sends a beat and the lane. ``load_ready`` grants
room instead: the spine may drive ``load_valid`` high in cycle t only if
``load_ready`` was high in cycle t - 2. Each cycle of ``load_ready`` high
grants one beat, which the spine may also leave unused. The lane keeps a
skid buffer of 4 beats and raises ``load_ready`` only when a beat two cycles
later is sure to find room, counting the grants still outstanding. Each
entry holds the beat's data, its ``load_first`` and its ``load_slot``. With 4
entries the port takes one beat a cycle while the lane is idle. Assertions
check that every beat was granted and that no beat arrives into a full
buffer.

A beat is written in a cycle in which the clamp stage holds no tap, which
happens only between pixels. The stepper takes no work item while any
accepted beat waits in the skid buffer, the beat written in that cycle
included, so beats are written before the next pixel's first tap and never
stop a pixel in progress. Once the stepper stops between two pixels, a
window streamed at one beat a cycle is written whole before the next
pixel starts. A slower stream lets pixels run between its beats.

The beat number restarts at 0 on a beat with ``load_first`` high and
otherwise counts up from the previous beat. The beat is written at address
64 ``load_slot`` + beat number, where ``load_slot`` names the window's
quarter, the even one of a full window's pair. After a reset the count is
0. The spine must send every beat of a window before the first work item
of its tile, so that no tap reads a word of its own window before it is
written.

5.3 Window release
------------------

``work_release`` pulses for one cycle for each work item with ``last`` set,
in the cycle in which the read of its last tap reaches the macros.
``work_release_slot`` gives the quarter of that item, the even one for a
full window. Any beat written after the release reaches the macros after
that read, so the spine can send the next window for that quarter, or for
the pair, as soon as it sees the pulse.

6. Interpolation
================

Each of the four components (Y, Cb, Cr and key, 12 bits unsigned) is
interpolated separately, first along the rows and then down the column.
The horizontal step blends the top pair and the bottom pair with fu:

   h = round((a 2^F + (b - a) fu) / 2^(F - 2))

where a is the left pixel and b the right one. The difference b - a has 13
bits, so each of the eight horizontal multipliers is 13 bits signed by F
bits unsigned (13 x 5 at F = 5). The product with a 2^F is exact, and the
result is rounded to 2 fraction bits (14 bits in all). The vertical step
blends the two results with fv:

   t = round((h_top 2^F + (h_bottom - h_top) fv) / 2^F)

The difference has 15 bits, so each of the four vertical multipliers is 15
bits signed by F bits unsigned (15 x 5), and the tap value t again has 2
fraction bits (14 bits). Rounding is half up, by adding half an LSB of the
result and truncating. Neither step can exceed 4095 in its integer part, so
no saturation is needed before the sum.

The first stage of each step registers the differences and the left or top
values, and the second stage multiplies, adds and rounds. The first
horizontal stage also performs the 2x2 swap of section 5.1 on the capture
registers.

7. Accumulation and normalization
=================================

The accumulator of each component adds the N tap values of a pixel into an
18-bit sum S, which holds 16 x 4095 with 2 fraction bits. The first tap of
a pixel loads the sum and every later tap adds to it.

The sum is divided by N with a reciprocal table of 18 fraction bits,

   R(N) = floor(2^18 / N + 1/2),  N = 1 to 16

and the result is rounded to an integer and saturated to 12 bits:

   y = min(4095, floor((S R(N) + 2^19) / 2^20))

The table entry is read during the accumulate cycle of the last tap and
registered. The table is listed below.

.. table:: Reciprocal table

   ==  =======  ==  =======  ==  =======  ==  =======
   N   R(N)     N   R(N)     N   R(N)     N   R(N)
   ==  =======  ==  =======  ==  =======  ==  =======
   1   262144   5   52429    9   29127    13  20165
   2   131072   6   43691    10  26214    14  18725
   3   87381    7   37449    11  23831    15  17476
   4   65536    8   32768    12  21845    16  16384
   ==  =======  ==  =======  ==  =======  ==  =======

The error of the reciprocal is at most N / 2 units of 2^-18 relative to
2^18 / N, which moves y by at most 0.125 LSB before rounding, so y differs
from the exactly rounded mean by at most one LSB. The reference model
(model/lane.py) computes every pixel bit for bit in this way, and the RTL
must match it.

One pair of 18 x 19 bit multipliers serves all four components. In the
first normalize cycle it forms the products of Y and Cb, and in the second
those of Cr and key, and the third cycle adds the rounding bit, shifts and
saturates. Only the product from bit 19 upwards is kept, since the lower
bits cannot change y. The multipliers are free for every pixel because two
pixels reach the accumulator in consecutive cycles only when the second has
a single tap. For N = 1 the reciprocal is 2^18, so the product is the sum
shifted left by 18 bits, and the lane takes that shift in place of the
multipliers in both cycles. The result is the same, and an assertion checks
that no two pixels need the multipliers in the same cycle.

8. Output queue
===============

The output queue holds 8 pixels. Its first entry is the register that
drives ``pixel_valid`` and ``pixel_data``, and the queue moves up by one
entry when a pixel is taken (``pixel_valid`` and ``pixel_ready`` high). An
entry is reserved when the stepper takes a work item and released when the
pixel leaves the lane, so every pixel in the pipeline has its place and
``pixel_ready`` low only stops the stepper from taking new items. The
index and tag of each reserved pixel are held until its data arrives from
the normalize stage, and the three are written into the queue together.

The reservation count is not credited with a pixel leaving in the same
cycle, so an entry is held from the take until the cycle after the pixel
leaves, N + 13 cycles for items taken back to back and N + 12 after an idle
take. With 8 entries a lane completes up to 8 / (N + 13) pixels a cycle,
0.57 at N = 1, which is more than the 0.5 pixel a cycle that the transform
unit sends to one lane.

9. Busy
=======

``busy`` is high in every cycle in which the lane holds a work item (port
register, queue or stepper), a window beat (skid buffer or a write on its
way to the macros), a reserved pixel (in the pipeline or in the output
queue), a ``work_credit`` or ``work_release`` pulse, a sampled test start
or a running SRAM test. It is a combination of registered state with no
input in its cone, so the lane clock can be stopped in the cycle after
``busy`` falls, once nothing more is on its way to the lane.

Because no input reaches ``busy`` directly, it rises one cycle after a work
item, a beat or ``bist_start`` arrives. The clock must run from the cycle
in which any of them reaches the lane.

10. Reset
=========

``rst_n`` is asserted asynchronously and released in step with ``clk`` by
the spine. It clears the stepper, every queue, pointer, count and valid
bit, the load port, the SRAM test, ``work_release_slot`` and the output
queue including ``pixel_data``. Datapath registers, whose contents are
qualified by a valid bit, are not reset. While ``rst_n`` is low,
``load_ready`` and ``pixel_valid`` are low, and ``load_valid`` and
``work_valid`` are ignored. A work item can be sent in the first cycle
after the release, and ``load_ready`` rises in the second. The window store
keeps its contents through a reset, but they must be reloaded, because the
spine forgets which tile they belong to. A quarter in mid-load is
abandoned, and the spine sends no work item for it before a new window has
filled it.

11. Test
========

11.1 Scan
---------

The lane holds four scan chains, which are stitched after placement, so
``scan_out`` is tied to 0 in the RTL. ``scan_en`` is the test enable of the
clock gates that synthesis inserts. While ``test_mode`` is high the SRAM
functional ports are disabled (memory enable low), so no scan capture can
write the window store. The test ports of the macros stay under the SRAM
test controller.

11.2 SRAM test
--------------

The SRAM test runs March C- over the four macros in parallel through their
test port (the ``A_BIST`` pins), so the functional address and data paths
carry no test multiplexer. A test starts on a rising edge of
``bist_start``, which is sampled in two registers, so a level or a pulse of
one cycle starts it once. It clears ``bist_done`` and
``bist_fail``, stops the stepper and the window writes, and waits until no
functional access is in flight. ``A_BIST_EN`` is high only while the test
runs. The macro datasheet allows no access in the cycle before and the
cycle after a change of ``A_BIST_EN``, so one idle cycle is kept on each
side of both changes. The test is made of the elements below, with n = 256
addresses.

.. table:: March C- elements

   =======  =========  ===========  ==========
   Element  Order      Operations   Cycles
   =======  =========  ===========  ==========
   M0       up         w0           256
   M1       up         r0, w1       512
   M2       up         r1, w0       512
   M3       down       r0, w1       512
   M4       down       r1, w0       512
   M5       up         r0           256
   =======  =========  ===========  ==========

Every operation takes one cycle, so the elements take 2,560 cycles. With
the sampling of the start, the entry and exit cycles and the last
comparison, ``bist_done`` rises 2,570 cycles after ``bist_start`` when no
functional access is in flight.

The data background is a checkerboard. A "0" written at address a is
0x555555555555 when a is even and 0xAAAAAAAAAAAA when a is odd, and a "1"
is its complement, so neighbouring bits of a word and the same bit of
neighbouring words always hold opposite values. Read data is taken from
the capture registers and compared with the expected word two cycles after
the read. A mismatch in any bit of any macro sets ``bist_fail``.
``bist_done`` rises when the test has finished. Both hold their values
until the next start, and a reset clears them. ``busy`` is high while the
test runs. The window store contents are lost.
