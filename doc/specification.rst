.. ==========================================================================
.. specification.rst
.. Quinoa-MBE specification, floorplan and clocking
.. ==========================================================================

=============================
Quinoa-MBE specification
=============================

Quinoa-MBE is the motion-blur engine of a broadcast DVE processor, built in
IHP SG13G2 with a 135 MHz core clock. For each output pixel it evaluates the
inverse projective transforms of the current and the previous field, takes the
difference of the two source positions as the pixel's velocity, and averages
between 1 and 16 bilinear samples of the source field along that vector. The
block is planned at about 103,000 placed cells and 16 SRAMs. It has one top
level, ``quinoa_mbe``, and four copies of one hardened partition,
``quinoa_lane`` (instances ``u_lane0`` to ``u_lane3``).

The ports, data formats, registers and reset behaviour are specified in the
interface specification (doc/interface.rst). The transform arithmetic, the
lane arithmetic and the control logic have separate specifications
(doc/transform.rst, doc/lane.rst and doc/control.rst).

1. Function
===========

The output field is 1920 x 540 pixels, cut into tiles of 16 columns by 8 rows.
The DVE controller sends one tile command per tile, and the field-store reader
sends one source window per command. For each output pixel (x, y) the block
forms the source positions

    u = (a x + b y + c) / (g x + h y + i),  v = (d x + e y + f) / (g x + h y + i)

for the current field and, with the second coefficient set, for the previous
field. The velocity is the previous position minus the current one. Its length
sets the tap count N = min(16, 1 + floor(length)), and the tap step is the
velocity divided by N. Starting at the current position, N taps are read from
the window by bilinear interpolation of all four components (Y, Cb, Cr and
key). Their sum, multiplied by 1/N, is the output pixel.

Each tap position is clamped to the window so that its 2x2 footprint stays
inside it. The reach of each window shape is given in the lane specification.

2. Structure
============

The top level holds the units that each pixel passes once. The lanes hold the
per-tap work, which is four times as wide. The units are listed below.

.. table:: Units

   ======================  ============  ========  ==============================================
   Unit                    Level         Clock     Function
   ======================  ============  ========  ==============================================
   Transform unit          top           clk (1)   two transforms per pixel, tap count and step
   Dispatcher              top           clk       command acceptance, lane choice, work issue
   Load spine              top           clk       window beats steered to the lanes
   Pixel merge             top           clk       four lane outputs into one output register
   Coefficient banks       top           clk       two active banks, commit copy
   AHB slave               top           hclk      staging bank, ``COMMIT`` and ``STATUS``
   Clock and reset         top           both      root clock gates, reset synchronizers
   Lane 0 to 3             quinoa_lane   clk (1)   tap stepper, window store, interpolator,
                                                   accumulator, SRAM BIST
   ======================  ============  ========  ==============================================

(1) Behind a root clock gate (section 5.2).

The planned sizes are 17,000 cells per lane and 35,274 cells in the top's
logic. The top was first planned at 15,000 cells, and its plan is corrected
to the size that synthesis gives, because the transform unit's precision
sets it and no setting of ``FRACTION_BITS`` reaches 15,000 (section 10).
Each lane holds four RM_IHPSG13_1P_256x48_c2_bm_bist SRAMs.

Release 1.1 enlarges the dispatcher (section 3.2). It keeps 16 tile records
of 53 bits in place of 8 of 52, a row and column position for each record,
and 16 window queue entries of 5 bits in place of 8 of 3. Synthesis of the
release 1.1 RTL (commit e4fd17c) against the frozen RTL of release 1.0.1
gives the sizes below.

.. table:: Synthesized sizes by release

   ============  ===================  ===================  ===================
   Block         Item                 Release 1.0.1        Release 1.1
   ============  ===================  ===================  ===================
   Top           cells                33,447               35,274
   Top           registers            5,505                6,134
   Dispatcher    registers            970                  1,575
   Lane          cells                16,496               16,534
   Lane          registers            3,714                3,741
   ============  ===================  ===================  ===================

Commit bcffb3c doubles each lane's work queue to 16 items of 91 bits and
widens the dispatcher's credit counts to 5 bits. Synthesis of that RTL
(``make synth-lane`` and ``make synth-top`` on commit 69eb470) gives
18,336 lane cells with 4,472 registers, 731 more than release 1.1, and
34,364 top cells with 6,138 registers. The lane is then above its planned
17,000 cells. It keeps the outline of the limits, 1,441.44 x 960.96 um,
whose core it fills to 54.8% after placement, against the 53% of the
floorplan targets (runs 31 and 32, signoff/pending ``lane_utilization``).
At 53% its outline would be 1,512.00 x 1,008.00 um, over the limit of
1,385,200 um².

3. Pipeline
===========

3.1 Transform unit
------------------

The transform unit is fully pipelined and never stalls. It evaluates the
current-field transform of a pixel in one cycle and the previous-field
transform in the next. It therefore accepts one pixel in two cycles. A pixel
enters only when the lane it belongs to holds a credit for it, and its work
item leaves 15 cycles after the request. The stages are listed below by the
cycle in which the current field passes them. The coefficient formats, the
seed table and the rounding are given in the transform specification.

.. table:: Transform unit stages

   ========  =============================  ===================================================
   Cycles    Stage                          Work
   ========  =============================  ===================================================
   0         Request                        request fields registered
   1 to 2    Denominator                    dot product g x + h y + i
   3         Normalization                  validity, exponent and mantissa
   4 to 6    Reciprocal and numerators      seed table, two Newton steps, numerator sums
   7 to 8    Quotients                      u and v of the field
   9         Previous field                 quotients of the previous field
   10        Velocity                       velocity, start position relative to the origin
   11 to 12  Tap count                      ``|v|²`` against k² for k = 1 to 15
   13 to 14  Step                           velocity times the 1/N table, packing
   15        Result                         work item valid
   ========  =============================  ===================================================

3.2 Dispatcher and spine
------------------------

Each lane keeps its windows in four quarters of its window store. A full
window of 128 beats takes an aligned pair of quarters, and a small window of
64 beats takes one. The DVE controller asks for a small window where every
tap of the tile fits a window of 20 x 12 pixels (interface specification,
section 2.3). A lane therefore holds up to four small tiles, two full ones,
or one full and two small.

A tile command is accepted when a lane has room for its window and the
command's coefficient bank has no copy pending. The dispatcher keeps a tile
record of 53 bits for each lane and quarter, 16 in all, so up to 16 tiles
are in flight, or eight when every window is full. The beats of
each window are steered to its tile's lane in command order. The dispatcher
feeds the transform unit with pixels of every loaded tile. A lane with a
loaded tile and a credit is eligible, and the dispatcher grants the
eligible lane that holds the most credits, in round-robin order after the
lane granted last among equals. Within a lane it takes the loaded tiles in
turn. A lane returns one credit for each work item that leaves its 16-entry
work queue. The transform pipeline therefore has no stall.

The load bus is registered at the north edge of the spine and again beside
each lane's port group. The pixel merge takes the four lane outputs in
round-robin order into one output register. The control specification gives
the state machines, the credit counts and the commit logic.

3.3 Lane
--------

A lane takes one tap per cycle. The tap stepper holds the tap position
p\ :sub:`k` = p\ :sub:`0` + k s in a one-cycle loop, and loads the next work
item's p\ :sub:`0` in the cycle its last tap issues, so pixels follow with no
bubble. An idle stepper issues the first tap straight from the queue head
in the cycle that takes the item. Window beats are written only between pixels, and the stepper takes
no work item while any beat waits at the load port. A window streamed at one
beat a cycle is therefore written whole between two pixels, and a window
never delays a pixel in progress. The lane's ``load_ready`` grants a beat
two cycles later, and a skid buffer of 4 beats at its load port covers the
spine's two register stages.

Lane latency is counted from cycle 0, in which the stepper takes a work
item, to the cycle in which the pixel is valid at the lane's pixel port.
An idle stepper issues tap k in cycle k, so the last tap is issued in cycle
N - 1 and the pixel is valid in cycle N + 11. A stepper that takes the item
at the last tap of the previous item issues tap k in cycle k + 1, and the
pixel is valid in cycle N + 12 (lane specification, section 1). The stages
are listed below. The latency is N + 11 or N + 12 cycles, inside the
required N + 16. An item written into an empty queue of an idle lane is
taken two cycles after its ``work_valid``, so its pixel reaches the lane
port N + 13 cycles after the handshake.

.. table:: Lane stages

   ========================  ========  ==================================================
   Stage                     Cycles    Work
   ========================  ========  ==================================================
   Tap stepper               N - 1, N  one tap position per cycle, the first in the
                                       take cycle when the stepper was idle
   Clamp                     1         truncation, clamp, parity split
   Address                   1         bank addresses, load-write arbitration
   SRAM                      1         macro access
   Capture                   1         read-data registers at the macro pins
   Horizontal interpolation  2         2x2 swap, eight multipliers of 13 x 5 bits
   Vertical interpolation    2         four multipliers of 15 x 5 bits
   Accumulate                1         sum of N taps, four components
   Normalize                 3         four products with 1/N, rounding, saturation
   Output                              pixel valid in the port register
   ========================  ========  ==================================================

The SRAM's read data arrives about 5.3 ns after the clock at the slow corner
and is captured at the macro pins with no logic in front of the registers.
That leaves about 2.1 ns of the 7.407 ns period, or 1.9 ns after the 220 ps
setup uncertainty, for the register's setup time and clock skew.

An entry of the 8-entry output queue is reserved when the stepper takes a
work item, so backpressure from ``pix_ready`` stops the stepper and never a
pipeline stage. An entry is held from that cycle until the cycle after the
pixel leaves, N + 13 cycles for items taken back to back. The output queue
therefore lets a lane complete up to 8/(N + 13) pixels per cycle, 0.57 at
N = 1 and 0.53 at N = 2.

The work items come on credit. The spine holds 16 credits a lane, and a
credit can be granted again 22 cycles after its grant at the earliest
(control specification, section 5.2), so a lane can receive up to
16/22 = 0.73 items per cycle. The transform unit sends at most 0.5 pixels
per cycle, and that is the lowest of the three bounds at N = 1 and N = 2,
where the stepper needs only N cycles a pixel. A tile of 1 or 2 taps alone
in the block therefore runs at 0.5 pixels per cycle, or 67.5 Mpixel/s.
The four single tiles of the ``latency`` run, of 1 tap each with a small
window, leave the pixel port every second cycle from their first pixel to
their last in the testbench (commit 947257c), and the cycle model of
commit bcffb3c gives 2.00 cycles a pixel for a lone tile of 1 or 2 taps
with either window size.

The bound of N + 16 cycles applies from the take to the lane's pixel port
with the lane's ``pixel_ready`` high, that is, with no backpressure at the
lane port. The lane testbench's ``latency`` run measures it at every pixel,
and so do the single-tile parts of the top testbench's ``latency`` run. On
commit 947257c the lane testbench gives N + 11 after an idle take and
N + 12 after a take at the previous item's last tap, at every tap count.

When four lanes complete pixels together, they share the pixel merge, which
grants one lane at most every other cycle. Pixels then wait in their lanes'
output queues even with ``pix_ready`` high at the block, and that wait is
backpressure at the lane port, which the bound does not cover. The RTL's
figures come from ``make bench-latency``, which runs the top testbench
built with the lane probes (section 12.1), on commit 947257c. All twelve
runs pass, and every pixel alone in the block reaches its lane port N + 11
or N + 12 cycles after its take in every run. The largest latency at the
lane port in each rate window and in the whole ``latency`` run, all with
``pix_ready`` high, is listed below.

.. table:: Lane port latency with ``pix_ready`` high (commit 947257c)

   ================  =======================================  ===========
   Run               Part                                     Largest
   ================  =======================================  ===========
   ``workload``      rate window                              N + 12
   ``rate``          rate window                              N + 13
   ``correlated``    5 and 9 taps (``correlated_mpix_s``)     N + 12
   ``correlated``    alternating mix                          N + 22
   ``correlated``    ramp                                     N + 19
   ``correlated``    clustered mix                            N + 21
   ``correlated``    worst mix                                N + 23
   ``latency``       alternating mix, full windows            N + 24
   ``latency``       clustered mix, full windows              N + 23
   ``latency``       whole run                                N + 24
   ================  =======================================  ===========

The cycle model of commit bcffb3c (``python3 model/cycles.py figures``)
gives N + 22 in the ``latency`` run's part of 16 tiles, N + 11 in its
single tiles, and at most N + 12 from the take to the output queue in
every case. Runs that hold ``pix_ready`` low reach up to N + 1043 over the
whole run (``short_tiles``), and that is backpressure. A merge that grants
a lane back to back was modelled on release 1.1 (commit 4261e18). It gives
N + 18 in four lanes, which still misses N + 16, so it was not taken.
Latency at the lane port with the merge shared stays an open item.

4. Throughput
=============

4.1 Constant tap count
----------------------

Four lanes at one tap per cycle give 540 Mtap/s. Each output pixel also costs
its share of the window's beats, because a beat takes a tap cycle. A full
window brings 128 beats for a tile of 128 pixels, one beat a pixel, and a
small window brings 64, one beat for every two pixels. With full windows the
lanes therefore sustain at most 540/(N + 1) Mpixel/s. The transform unit
gives 67.5 Mpixel/s at any tap count. A pixel of a full-window tile costs
at least max(2, (N + 1)/4) cycles of the block, which sets the ceiling. The
ceilings at a few tap counts are listed below with the rate that the RTL of
commit bcffb3c sustains, from the cycle model of that commit
(``python3 model/cycles.py trace --mix "[N]" --small-taps 0``, tiles 16 to
96 of 104, every window full).

.. table:: Sustained rate at a constant tap count

   ======  ==========  ==========  ==========  =========  ==========
   Taps N  Lanes       Transform   Ceiling     Cycles a   Sustained
           (Mpixel/s)  (Mpixel/s)  (Mpixel/s)  pixel      (Mpixel/s)
   ======  ==========  ==========  ==========  =========  ==========
   1       270.0       67.5        67.5        2          67.50
   7       67.5        67.5        67.5        2          67.44
   9       54.0        67.5        54.0        2.5        53.96
   16      31.8        67.5        31.8        4.25       31.75
   ======  ==========  ==========  ==========  =========  ==========

At 7 taps the lanes and the transform unit are both at their limit, so the
few cycles in which a lane waits for a window beat or a credit are lost to
the block. A testbench run of 48 tiles of 8 rows on coefficient set
``column_taps`` at each of these tap counts, with full windows sent
without gaps and ``pix_ready`` high, gives the same figures over tiles 8
to 40 on commit 947257c, 67.44 Mpixel/s at 7 taps. That case is not one of
the twelve runs of section 12.1.

Small windows go to tiles of a few taps, whose pixels cost the transform
unit's two cycles with either window, so they do not change this table.
Their gain lies in mixes of light and heavy tiles (section 4.2).

The active rate of 1080i is 1920 x 540 pixels at 60 fields per second, or
62.2 Mpixel/s. The transform unit is fixed at two cycles a pixel, so cheap
and expensive pixels can share capacity only among the tiles in flight. The
lanes hold eight tiles when every window is full, two in each lane, and up
to 16 with small windows. The rate requirement is therefore read as holding
while the mean tap count over every eight consecutive tiles is at or below
7. Longer runs of heavier tiles stall the dispatcher, which is allowed.

4.2 Mixes of light and heavy tiles
----------------------------------

In a mix, the light tiles must use the transform unit's cycles that the
heavy tiles leave, while the heavy tiles hold the lanes. Release 1.0.1 kept
two window halves in each lane and issued a lane's tiles one after the
other. While all four lanes read heavy tiles, each lane could take only one
more tile, whose pixels waited for the heavy tile to finish, and a beat for
a busy lane held the load bus for the others. Its RTL ran the alternating
mix at 57.43 Mpixel/s and the clustered mix at 50.25 (run 26). Release 1.1
makes three changes, which the cycle model (model/cycles.py) judged alone
and together in run 12:

- Pixels are issued from every loaded tile of a lane in turn. A light tile
  loaded beside a heavy one no longer waits for it, and its pixels take the
  transform unit's cycles while the heavy tile's pixels keep the lane's taps
  busy. The lane steps the work items of its tiles interleaved, which its
  work queue, stepper and output queue allow, because every item names its
  quarter.
- A tile whose taps fit 20 x 12 pixels gets a small window of 64 beats in
  one quarter. It costs the lane one beat for every two pixels, and a lane
  that reads a heavy tile has room for two light tiles beside it.
- The stepper takes no work item while any beat waits at the lane's load
  port. Once the lane stops between two pixels, the window streams in
  whole, so a beat for a busy lane no longer holds the load bus.

With these changes the transform unit's two cycles a pixel set the rate.
Release 1.1 kept 8 credits a lane, issued to the lanes in round-robin
order, and issued no tap in the cycle in which an idle stepper took its
item. A lane that writes a full window takes no item for 128 cycles, and
with 8 credits the transform unit then waited for that lane, so with a
full window for every tile the alternating mix ran at 60.37 Mpixel/s on
release 1.1.1 (section 4.3). Commit bcffb3c makes three more changes:

- Each lane's work queue holds 16 items, and the spine 16 credits a lane,
  so a lane that writes a window still has work queued when the window
  ends.
- The dispatcher grants the eligible lane with the most credits, that is,
  with the fewest items in flight.
- An idle stepper issues the first tap in the cycle that takes the item,
  so a lane loses no cycle when it starts again after a window.

The cycle model of commit bcffb3c (``python3 model/cycles.py figures``)
gives the design with each change taken back, as listed below. No change
alone is better on every mix, and all three together hold every window of
the table above 62.2 Mpixel/s.

.. table:: Rate with each change of commit bcffb3c taken back (cycle model, Mpixel/s)

   ==========================  ======  ===========  =========  =====  ================  ==============
   Design                      Rate    Alternating  Clustered  Worst  Alternating,      Clustered,
                                                               mix    full windows      full windows
   ==========================  ======  ===========  =========  =====  ================  ==============
   Commit bcffb3c              66.72   66.50        66.61      64.09  63.74             67.33
   8 credits a lane            66.12   64.37        65.90      62.72  62.34             64.65
   No first tap on take        66.62   65.66        67.32      64.12  63.81             66.75
   Round-robin grant           66.40   65.36        65.23      64.94  61.79             65.03
   Release 1.1                 64.68   63.83        65.70      62.88  60.37             62.98
   ==========================  ======  ===========  =========  =====  ================  ==============

In the cycle model's alternating mix (``python3 model/cycles.py trace``,
commit bcffb3c) the transform unit is busy in 98.5% of the cycles and idle
only while every lane with a loaded tile has spent its 16 credits. The
lanes read taps in 85.3% of their SRAM cycles, write beats in 9.3%, wait
for work items in 5.0% and wait for room in the output queue in 0.4%.

The study of release 1.1's idle causes (commit 4261e18) also modelled a
merge that grants a lane back to back, against pixels held at the merge.
It gains little on the bench mixes and was not taken.

The eight-tile rule does not by itself ensure 62.2 Mpixel/s for every mix
that meets it. The cycle model's search looks for the lowest repeated mix
within the rule. It does not apply the footprint rule, and as a stand-in
gives a small window to every tile up to a set tap count. The testbench's
worst mix, 15, 1, 1, 4, 1, 1, 16 and 16 taps (mean 6.875), is the lowest
that searches of release 1.1 found with a stand-in of 3 taps (commit
3ca0128). The footprint rule gives its 4-tap tiles small windows too. A
stand-in of 4 taps (``--small-taps 4``, commit 5dbd565) matches the
footprint rule for tiles of uniform motion at unity scale up to 4 taps.
Searches of 26 minutes with it, one process for each of seeds 11, 12 and
13 (``python3 model/cycles.py search --seconds 1560 --seed S
--small-taps 4``), found the mixes listed below, on release 1.1 (commit
5dbd565) and on commit bcffb3c. Each mix is given with its rate on both
designs.

.. table:: Lowest mixes of the four-tap searches (cycle model, Mpixel/s)

   ======  ===========  ==========================================  ===========  =======
   Seed    Searched     Tap counts of successive tiles, repeated    Release 1.1  bcffb3c
   ======  ===========  ==========================================  ===========  =======
   13      release 1.1  16, 4, 1, 2, 1, 1, 16 and 15                61.10        64.13
   12      release 1.1  1, 1, 1, 8, 15, 1, 14 and 15                61.19        64.72
   11      release 1.1  3, 16, 16, 16, 1, 1, 1 and 2                61.65        63.82
   12      bcffb3c      3, 1, 1, 3, 1, 15, 16 and 16                             62.50
   11      bcffb3c      1, 1, 15, 5, 7, 15, 11 and 1                             62.93
   13      bcffb3c      1, 1, 1, 4, 1, 16, 16 and 16                             63.21
   ======  ===========  ==========================================  ===========  =======

Each of the lowest mixes puts heavy tiles in a row, and the transform unit
waits while every lane with a loaded tile has spent its credits. On commit
bcffb3c the lowest mix found, 62.50 Mpixel/s, is above 62.2 by 0.5%. A
search is not a proof, and no testbench run measures that mix.

With a full window for every tile the rule does not hold. At a mean of 7
taps the lanes then need exactly the transform unit's 2 cycles a pixel, so
neither side has slack, and eight tiles in flight do not carry the
transform unit's output across heavy tiles in a row. Searches of 26 minutes
with full windows (``python3 model/cycles.py search --seconds 1560 --seed
S --small-taps 0``, release 1.2) found the mixes listed below, and the
``latency`` run measures the mix of seed 14 at 60.36 Mpixel/s (section
4.3). The miss is an open item (signoff/pending ``full_window_rate``).

.. table:: Lowest mixes of the full-window searches (cycle model, release 1.2)

   ====  ==========================================  ==========
   Seed  Tap counts of successive tiles, repeated    Mpixel/s
   ====  ==========================================  ==========
   11    3, 1, 1, 16, 1, 16, 16 and 2                60.60
   12    12, 15, 1, 1, 1, 1, 14 and 11               59.96
   13    1, 1, 3, 1, 13, 9, 14 and 14                59.84
   14    16, 16, 16, 1, 1, 4, 1 and 1                60.36
   ====  ==========================================  ==========

Run 38 tried three mends. Work queues of 32, 48 or 64 items still leave
searched mixes below 62.2 (61.73 at 32 items), and a lane with 48 items
does not fit the locked lane outline. Scheduling changes without storage
gain at most 1.2 Mpixel/s on the mix of seed 14. A field unit for each
field, which lets the transform unit take a pixel every cycle, runs that
mix at 65.51 and its searches find no in-rule mix below 63.27 with full
windows, but it doubles the transform unit's arithmetic: the top then has
56,642 cells, over the 45,000 that sign-off allows, and does not fit the
spine of the locked outline.

Run 40 asked what storage would carry these mixes. With 256 credits a
lane, every pixel of a lane's two full windows, searches still find 61.27
Mpixel/s, because the lanes of light tiles then fill their output queues
behind a merge that grants a lane at most every other cycle. With 64
credits and a merge that grants a lane back to back, 1,560 s searches with
full windows (seeds 11 and 12, design "1.2 64 credits, back to back") find
no mix below 62.42. That is four times the lane's work queue, and a lane of
48 items already does not fit the locked outline.

4.3 Rate by mix
---------------

The rates of each release for each mix are listed below. Those of column
1.2 are the testbench's on the RTL of commit bcffb3c, which the cycle
model names release 1.2, from ``make bench`` on commit 947257c, equal in
both simulators. Those of release 1.1 are the testbench's on the RTL of
commit e4fd17c, and for the two mixes with full windows on release 1.1.1
(commit fd1fd2e). Those of release 1.0.1 are the testbench's on the frozen
RTL (run 26), except where marked m, which come from the cycle model's
design "release 1.0.1" (commit 5dbd565), since that release's testbench
did not have the mix. That design gives the release's testbench figures to
the cycle. Each rate is taken over the testbench's rate window, with window
beats offered every cycle and ``pix_ready`` high. The window sizes are
those of the tile commands, which the case writer chooses by the DVE
controller's footprint rule. The case writer stores the length of every
rate window in cycles, as the cycle model gives it, and the testbench fails
a window of any other length, so the two cannot drift apart.

.. table:: Rate by tap-count mix (testbench)

   ==========================================  ===============  =========  =========  =========  ======================================
   Mix                                         Eight-tile mean  1.0.1      1.1        1.2        Run and figure
                                                                Mpixel/s   Mpixel/s   Mpixel/s
   ==========================================  ===============  =========  =========  =========  ======================================
   3.5 to 10.5 taps, light and heavy in turn   7 at most        62.84      64.68      66.72      ``rate``, ``rate_mpix_s``
   1 and 13 taps, tile by tile                 exactly 7        57.43      63.83      66.50      ``correlated``, ``alternating_mpix_s``
   16, 16, 16, 3, 1, 1, 1, 1 and 2 taps        7 at most        50.25      65.70      66.61      ``correlated``, ``clustered_mpix_s``
   15, 1, 1, 4, 1, 1, 16 and 16 taps           exactly 6.875    52.56 (m)  62.88      64.09      ``correlated``, ``worst_mix_mpix_s``
   1 and 13 taps, every window full            exactly 7        57.74 (m)  60.37      63.74      ``latency``, ``alternating_full_mpix_s``
   16, 16, 16, 3, 1, 1, 1, 1, 2, windows full  7 at most        49.93 (m)  62.98      67.33      ``latency``, ``clustered_full_mpix_s``
   16, 16, 16, 1, 1, 4, 1, 1, windows full     exactly 7        n/r        n/r        60.36      ``latency``, ``heavy_run_full_mpix_s``
   24 tiles at 5 taps, then 24 at 9            up to 9          60.21      61.14      61.22      ``correlated``, ``correlated_mpix_s``
   1 to 13 taps, ramp across each tile row     up to 13         55.97      56.67      56.97      ``correlated``, ``ramp_mpix_s``
   16 taps on every pixel                      16               31.75      31.74      31.75      ``workload``, ``workload_mpix_s``
   ==========================================  ===============  =========  =========  =========  ======================================

The locked goals ask for 62.2 Mpixel/s on the ``rate``, alternating and
clustered mixes, and the RTL meets all three. The requirement reads
62.2 Mpixel/s for every mix that meets the eight-tile rule. With small
windows for light tiles the worst mix meets it, and so does the lowest
in-rule mix that the cycle model's search found, at 62.50 Mpixel/s
(section 4.2), which no testbench run measures. With a full window for
every tile the alternating and clustered mixes meet it, but the mix of
three 16-tap tiles in a row does not (60.36 Mpixel/s), and the
full-window searches find mixes down to 59.84 (section 4.2). That miss is
an open item.

The figures hold under two conditions of the traffic. First, the reader
sends each window without gaps. The stepper is held only while a beat
waits at the lane's load port, so a gap in a window lets a pixel start
between two of its beats, and the window then holds the lane longer.
Second, the light tiles get small windows where their footprints allow. A
tile gets one only where the footprints of all its taps fit 20 x 12 pixels
at its origin, which tiles of a few taps at about unity scale do, and a
picture rotated or shrunk far enough gives its light tiles full windows.
The last three parts of the ``latency`` run measure such a picture, on
coefficient set ``column_taps``, in which every pixel of tile column k has
1 + k taps, with ``small`` clear in every command. The first two repeat
the alternating and clustered mixes in 112 tiles each, with the rate taken
from tile 16 to tile 104, and the testbench fails either window below
62.2 Mpixel/s. Both simulators give 63.74 Mpixel/s (11,264 pixels in
23,857 cycles) on the alternating mix and 67.33 (11,264 pixels in 22,587
cycles) on the clustered mix. The third repeats 16, 16, 16, 1, 1, 4, 1 and
1 taps in 104 tiles, with the rate taken from tile 16 to tile 96. Both
simulators give 60.36 Mpixel/s (10,240 pixels in 22,902 cycles). That
window has no floor in the testbench, since the RTL misses the rate on it,
and ``check-full-window-rate`` holds its figure to 62.2 Mpixel/s, as an
open item while signoff/pending lists ``full_window_rate``. The cycle
model gives the same lengths for all three. These windows are kept out of
the runs that print the locked goals and the power windows, because a
failing run prints no figures.

The ``rate`` mix keeps a narrow spread around 7. Its tiles have mean tap
counts from 3.5 to 10.5 (3 to 11 taps a pixel), sent light and heavy in
turn so that each pair averages 7. Where every tile has 7 taps or fewer, no
pixel costs more than the transform unit's two cycles, and the formula of
section 4.1 gives a ceiling of 67.5 Mpixel/s. At a constant 7 taps with
every window full, the RTL sustains 67.44 Mpixel/s in the cycle model and
in a testbench run outside the twelve (section 4.1).

With 1 and 13 taps alternating, a pixel costs 2 or 3.5 cycles. Without any
sharing between tiles the mix would run at 49.1 Mpixel/s, and with full
sharing at 67.5. The figure is taken over 112 tiles.

The clustered mix repeats three 16-tap tiles and six light ones. Of the
mixes that meet the eight-tile rule, it gave the lowest rate in a search of
the cycle model of release 1.0.1 (run 12). Its heavy tiles take three lanes
for about 2,200 cycles each. Light tiles placed in those lanes waited behind
them in release 1.0.1, and in release 1.1 they are loaded beside them and
issued in turn. The figure is taken over twelve repeats.

The worst mix is the lowest that the three-tap search of release 1.1 found
(section 4.2). It runs on coefficient set ``steps16``, in which every pixel
of a tile column has the same tap count, so each tile has exactly one. The
footprint rule gives its 1-tap and 4-tap tiles small windows. The mix is
repeated 13 times, and the figure is taken over tiles 16 to 96, as the
search takes it.

The other two mixes of the ``correlated`` run lie outside the eight-tile
rule. Eight consecutive 9-tap tiles average 9 taps, and the last tiles of a
ramp row average 13. The 5-tap and 9-tap tiles cost 2 and 2.5 cycles a
pixel, or 2.25 on average, which is 60.0 Mpixel/s by the formula. In the
ramp, neighbouring tiles have almost the same tap count, so little is
shared and each pixel costs about max(2, (N + 1)/4) cycles. A row then
averages 2.40 cycles a pixel, or 56.2 Mpixel/s by the formula.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The clocks are listed below. ``clk`` and ``rst_n`` enter on the west edge with
the AHB pins, and the clock root sits in the middle of the spine.

.. table:: Clocks

   ========  ==========  ==============  ==========================================
   Clock     Frequency   Period (ns)     Relation
   ========  ==========  ==============  ==========================================
   ``clk``   135 MHz     7.407           five times the 27 MHz studio reference
   ``hclk``  100 MHz     10.0            asynchronous to ``clk``
   shift     25 MHz      40.0            both clocks in scan shift
   ========  ==========  ==============  ==========================================

5.2 Root clock gates
--------------------

Leaf gating alone cannot meet the idle power target (section 8), because the
clock tree up to the leaf gates keeps switching. Five root clock gates
therefore stand next to the clock root, one for each lane and one for the
transform unit. An idle lane stops its whole tree, the trunk from the spine to
the partition included. The enable rules are listed below.

.. table:: Root clock gate enables

   ===============  ==============================================================
   Gate             Enabled
   ===============  ==============================================================
   Lane k           from one cycle before the dispatcher sends the lane a beat or
                    a work item, and while the lane reports ``busy``, while load
                    or work for it is pending, and while BIST runs
   Transform unit   in every cycle in which the dispatcher issues a pixel or a
                    pixel is inside the unit
   ===============  ==============================================================

All five gates are open while the core reset is asserted, and each gated
register sees clock edges during reset. Each root gate is an sg13g2_slgcp_1
behind a wrapper, with its test enable on ``scan_en``. Synthesis adds leaf
gates for enabled registers everywhere. Paths between the free-running spine
and the gated lanes are timed as ordinary paths, and their hold must close at
both corners. The exact enable logic is given in the control specification.

5.3 Resets
----------

Both resets are active low and asserted asynchronously. ``rst_n`` is released
through a two-flop synchronizer in the ``clk`` domain. The fabric releases
``hresetn`` in step with ``hclk``. The ``hclk`` logic therefore uses it as
received, and its release is timed as a recovery path. Each reset is
synchronized into the other domain and used there as a synchronous clear of
that side of the commit handshake. The effect of each reset alone is given in
the interface specification, section 6. The same holds in ``test_mode``.
The two flops of the ``rst_n`` synchronizer are left off the scan chains,
so they hold 1 through shift while ``rst_n`` is high.

5.4 Modes and scan
------------------

The block has two modes, ``func`` and ``shift``. In ``shift``,
``scan_en`` and ``test_mode`` are 1 by case analysis and both clocks run at
40 ns. Full scan uses the kit's scan flops. The chains are listed below. No
chain crosses a clock domain or a level, so no lockup latch is needed.

.. table:: Scan chains

   ============  ======  ===========  ==========
   Level         Chains  Clock        Scan ports
   ============  ======  ===========  ==========
   Lane k        4       ``clk``      4k to 4k+3
   Top           3       ``clk``      16 to 18
   Top           1       ``hclk``     19
   ============  ======  ===========  ==========

The chains are stitched by location after the first global placement.

5.5 SRAM test
-------------

Each lane has a BIST controller, which runs a March C- test over its four
SRAMs at once through their BIST ports. The functional address and data paths
therefore carry no test multiplexer. ``test_bist_start`` is synchronized into
``clk`` and starts all four lanes. The test takes about 2,570 cycles and must
pass in simulation on the final netlist at both levels. Its port behaviour is
given in the interface specification, section 7.

5.6 Reset and scan-enable trees
-------------------------------

Each reset and ``scan_en`` reach their flops through a buffer tree that
the placement stage builds from the placed loads, at both levels. The
loads are split into groups of at most 8, the kit's fanout limit, by
halving along the longer side, and a group whose width and height add up
to more than 150 um is halved again, so that scattered reset flops get
short nets. Each group gets a buffer at its centre, and the buffers are
grouped the same way, with a bound of 400 um one level up, until one
buffer beside the source drives the rest. A pin of a lane gets a buffer of
its own at the top. The nets of each tree are then kept from the repair
steps, so that the slews and the recovery and removal margins are those
of the plan. Global placement buffers these nets for its own estimate,
and those buffers are taken out first.

The cells of each level of a tree are given below, from the loads up.

.. table:: Tree cells by level

   ========  ==============  ==============  ======  ==========================================
   Level     ``scan_en``     Reset           Span    Loads
   ========  ==============  ==============  ======  ==========================================
   1         sg13g2_buf_4    sg13g2_buf_1    150 um  up to 8 flops and clock gates, or one lane pin
   2         sg13g2_buf_8    sg13g2_buf_2    400 um  up to 8 buffers of level 1
   3         sg13g2_buf_16   sg13g2_buf_8    none    up to 8 buffers of level 2
   4 and up  sg13g2_buf_16   sg13g2_buf_16   none    up to 8 buffers of the level below
   ========  ==============  ==============  ======  ==========================================

The root of each tree stands beside its port or its synchronizer flop. The
reset trees start from the smallest buffers, because removal at the fast
corner needs about 0.3 ns from the source to the flops. The repair steps
may still resize a tree buffer, and the finish stage reports how many
differ from the plan. Every flop without a reset takes ``RESET_B`` from a
tie cell, and constant SRAM pins are tied too. Every group of at most 8
such pins, grouped in the same way, gets a tie cell of its own.

The trees of run 24 are listed below. Loads count flops, clock gates and
lane pins, without the antenna diodes.

.. table:: Trees of run 24

   ======  ==========================  =====  =======  ===================
   Block   Source                      Loads  Buffers  Buffers by level
   ======  ==========================  =====  =======  ===================
   Lane    ``rst_n``                   614    117      96, 17, 3, 1
   Lane    ``scan_en``                 4,306  628      546, 70, 9, 2, 1
   Top     ``rst_n``                   2      1        1
   Top     core reset synchronizer     1,311  242      200, 36, 5, 1
   Top     ``hresetn``                 20     6        5, 1
   Top     ``scan_en``                 6,215  924      801, 106, 14, 2, 1
   ======  ==========================  =====  =======  ===================

6. Floorplan
============

6.1 Lane
--------

The lane is a landscape rectangle of 1.5:1 at 53% utilization, macros
included. Its planned area is derived below.

.. table:: Lane area (planned)

   ======================================  ====================
   Item                                    Area (mm²)
   ======================================  ====================
   17,000 cells of 19 um² after scan       0.323
   Growth in the flow, 15%                 0.048
   Four SRAMs of 596.48 x 118.78 um        0.283
   Total                                   0.655
   Outline at 53%                          1.236
   ======================================  ====================

At 1.5:1 the planned outline is about 1,360 x 907 um. Two SRAMs stand side
by side against the north edge with their pins facing south, and two against
the south edge, mirrored, with their pins facing north. Each pair is 1,193 um
long and is pushed to the end away from the spine, which leaves about 167 um
at the spine end for the port logic. The logic fills the 669 um band between
the pairs, with the address and capture registers along the macro pin edges.
Standard cells then fill about 39% of the area that the macros leave free.

The lane's port group faces the spine on the short edge. Its pins are all on
Metal3, because that edge is upright and Metal4 runs vertically. The 907 um
edge holds about 2,160 Metal3 tracks at the 0.42 um pitch. Lane signals are
routed on Metal1 to Metal4.

The layout recomputes the outline from the synthesized netlist. It adds to
the netlist's cell area the growth of scan, the clock and scan-enable trees,
hold repair and setup repair, and takes the smallest 1.5:1 outline, in steps
of 10.08 x 6.72 um, that holds the cells and SRAMs at 53% of the core. The
netlist at FRACTION_BITS 5 has 16,496 cells and 3,714 flops. Its cells take
22.4 um² each after scan rather than the planned 19 um², so the outline is
larger than planned. The placed figures below are those of release 1.0.1,
from the lane placement run (make target check-lane-floorplan) at
FRACTION_BITS 5. The lane of release 1.1 has 16,534 cells and 3,741 flops
(section 2), and run 27 places it.

.. table:: Lane outline (placed)

   ======================================  =====================  =====================
   Item                                    Planned                Placed
   ======================================  =====================  =====================
   Cell area with growth in the flow       0.371 mm²              0.434 mm²
   Outline                                 1,360 x 907 um         1,441.44 x 960.96 um
   Utilization, cells and SRAMs            53%                    52.6% with growth,
                                                                  49.6% after placement
   Free length at the spine end            167 um                 234 um
   Logic band between the SRAM pairs       669 um                 713 um
   Port pins on Metal3                     375                    371, 2.10 um apart
   ======================================  =====================  =====================

6.2 Top
-------

Two lanes stand west of the spine and two east of it. The eastern pair is
mirrored so that its port edges face the spine. The north and south lanes of
each pair are at most 30 um apart, and no plain channel between lanes is wider
than that. The spine holds the top's logic and is not a channel. The planned
sizes are derived below.

.. table:: Top sizes (planned)

   ======================================  ==============================
   Item                                    Size
   ======================================  ==============================
   Width                                   2 x 1,360 + 566 + 2 x 20 um
   Height                                  2 x 907 + 30 + 2 x 13 um
   Die                                     about 3,330 x 1,870 um
   Spine                                   about 566 x 1,844 um
   Top logic, 33,447 cells with 15%        0.626 mm², 60% of the spine
   ======================================  ==============================

The layout places the top from its synthesized netlist. The lanes set the
die height. The spine width was derived at RTL freeze from the top's cell
area with its growth in the flow, at 60% of the spine's rows, rounded up to
steps of 4.8 um, with a 2 um halo on each side. That gave 619.20 um and a
die of 3,542.40 x 1,989.12 um, and the die area is now a locked limit. The
spine therefore keeps that width for later RTL, and the floorplan fails when
the planned area passes 70% of the spine's rows (commit 25fd2ad). The
placed sizes below come from the top placement run (make target
check-top-floorplan) at FRACTION_BITS 5, for release 1.0.1 and for the
release 1.1 RTL of commit e4fd17c (commit 25fd2ad).

.. table:: Top sizes of release 1.0.1 (placed)

   ======================================  ===========================================
   Item                                    Size
   ======================================  ===========================================
   Width                                   2 x 1,441.44 + 619.20 + 2 x 20.16 um
   Height                                  2 x 960.96 + 26.88 + 2 x 20.16 um
   Die                                     3,542.40 x 1,989.12 um
   Spine                                   619.20 um wide, rows 1,980.72 um high
   Gap between north and south lanes       26.88 um
   Top logic, 0.544 mm² with 33% growth    0.726 mm², 59.6% of the spine's rows
   Utilization after placement             56.4% of the rows
   ======================================  ===========================================

The spine is 619.20 um wide rather than the planned 566 um, because the
top's logic grows by 33% in the flow rather than the planned 15%. The first
plan of 15,000 top cells gave a spine of 300 um.

Release 1.1 changes only the top's logic area. Its figures are listed
below.

.. table:: Top logic of release 1.1

   ======================================  ===========================================
   Item                                    Size
   ======================================  ===========================================
   Top cells after synthesis               35,274, against 33,447
   Top logic with growth in the flow       0.792 mm², 65.0% of the spine's rows
   Spine width at 60% of the rows          672.00 um, not taken
   Utilization after placement             62.2% of the rows
   Die                                     3,542.40 x 1,989.12 um, unchanged
   ======================================  ===========================================

The 35% of the spine's rows left free is for the load bus, which crosses
the spine to all four lane port groups, and for the transform unit's dense
arithmetic. The top is routed at this width for the first time in run 27.

The pin sides are listed below. The west pins are spread on Metal5 around the
gap between the western lanes, because the 30 um gap gives only 71 tracks a
layer. The plan allowed about 200 um for them, and the placed pins, 0.84 um
apart, take 187 um centred on the gap. Their input buffers stand in the mouth
of that gap, and their wires run east to the spine in the gap and over the
western lanes on free Metal5 tracks. The lane's abstract leaves Metal5 open
between its straps only within 150 um of its north and south edges, where
those wires cross, and closes it over the middle, where the lane places its
own Metal5 fill. ``clk`` and ``rst_n`` were planned on
the north edge and are placed on the west edge with the other control pins.

.. table:: Top pin sides

   ==================================  =====  ====================  ==============================
   Group                               Pins   Planned edge          Placed edge
   ==================================  =====  ====================  ==============================
   ``clk``, ``rst_n``                  2      north, on the spine   west, Metal5
   Window load                         204    north, on the spine   north, Metal4, 2.88 um apart
   Pixel output                        66     south, on the spine   south, Metal4, 9.12 um apart
   AHB with ``hclk`` and ``hresetn``   95     west, Metal5          west, Metal5
   Tile commands                       66     west, Metal5          west, Metal5
   Test port                           48     west, Metal5          west, Metal5
   ==================================  =====  ====================  ==============================

At the 0.48 um pitch of a vertical layer, the spine's north and south edges
each hold 625 tracks at the planned width and 1,390 at the placed one. Top
signals are routed up to TopMetal1, and TopMetal2 carries power alone.

7. Power grid
=============

Metal1 and Metal5 both run horizontally, so Metal5 straps alone would join
only the rails directly beneath them. Each lane therefore has Metal1 rails,
vertical Metal4 straps about 2 um wide every 50 um with via stacks down to the
rails, and horizontal Metal5 straps across the whole lane. The Metal5 straps
join the Metal4 straps and the SRAMs' Metal4 supply pins, and they are the
lane's supply pins. Their pitch leaves Metal5 tracks free for the top's
signals. The Metal4 straps take a few percent of the Metal4 tracks. The lane
leaves TopMetal1 free.

The top has TopMetal1 straps 4 um wide running north to south over the whole
die, lanes included, and TopMetal2 straps 20 um wide running east to west,
each 100 um apart on a net. TopMetal1 joins the lanes' Metal5 pins. TopMetal2
carries no signal, so its straps are as wide as the drop needs. The via
stacks from the rails up to TopMetal1 are four cuts wide, so that Metal2 and
Metal4 keep most of their tracks under each strap. Each rail has six taps on
TopMetal2, three on the north edge and three on the south, and sign-off takes
them as the grid's sources.

The static drop limit is 2% per rail at 1.25 times the peak workload. Static
drop is proportional to current. At the power of the workload itself, which
the ``workload`` run gives, the limit is therefore 2%/1.25 = 1.6%. The drops of the two
levels add at a lane's cells, so the limit is shared as 0.8% at the top and
0.8% in each lane.

8. Idle power
=============

Standard-cell power with no tiles and both clocks running must be at most
15% of the standard-cell power of the sustained 16-tap workload. With leaf
gating alone, the clock tree from the root to each leaf gate, and the leaf gates'
clock pins, still switch at 135 MHz in all five gated domains. In a
register-heavy pipeline that tree is a large share of the workload's power.
When the block is idle the five root gates are off. Only the spine's free-running
logic, the AHB slave and the trunk up to the root gates then remain.
The ``idle`` run gives the activity, and a project script compares the two
powers.

9. Targets
==========

The block's targets are listed below with the way each is checked. The limits
are the specification's, and the sign-off limits
(signoff/quinoa_mbe.limits.toml and signoff/quinoa_lane.limits.toml) carry the
ones that sign-off reads.

.. table:: Targets

   ==========================  ==============================================  ==========================
   Target                      Specification's limit                           Checked by
   ==========================  ==============================================  ==========================
   Core clock                  7.407 ns at 1.08 V, 125 C                       sign-off, slack
   AHB clock                   10.0 ns                                         sign-off, slack
   Shift clocks                40 ns                                           sign-off, slack
   Clock uncertainty           setup 220 ps, hold 50 ps                        sign-off, sdc
   Window load inputs          3.3 ns input delay                              sign-off, sdc
   Tile command inputs         3.7 ns input delay                              sign-off, sdc
   Pixel outputs               3.0 ns output delay                             sign-off, sdc
   AHB                         5.0 ns each way                                 sign-off, sdc
   Ready signals               section 9.1                                     sign-off, constrained
   Rate at a mean of 7 taps    62.2 Mpixel/s or more                           ``rate`` run and
                                                                               ``correlated`` run, goals
   Lane latency                N + 16 cycles or less                           lane ``latency`` run
   Idle power                  15% of the 16-tap workload or less              project script
   Partition                   1.5:1, 53% utilization, ports on spine edge     project script
   Partition routing           Metal1 to Metal4                                sign-off, routing
   Top channels                30 um or less between lanes                     project script
   Top pin sides               section 6.2                                     project script
   Top routing                 up to TopMetal1, TopMetal2 for power            sign-off, routing
   Supply taps                 six per rail on TopMetal2, three N, three S     sign-off, grid
   Static IR drop              0.8% top, 0.8% lane at the workload's power     sign-off, ir
   Antenna                     no violation                                    sign-off, antenna;
                                                                               project script on the GDS
   Fill                        the PDK's density rules on the final GDS        sign-off, drc
   Spare cells                 1% of cell area or more at each level,          project script
                               inputs tied, every flop within 150 um
   Decap                       every free row gap that fits the smallest       project script
                               decap, filler elsewhere
   DRC and LVS                 clean on the final GDS                          sign-off, drc and lvs;
                                                                               project script for Metal5
                                                                               across the lane edge
   SRAM BIST                   passes on the final netlist                     ``bist`` run, gatesim
   ==========================  ==============================================  ==========================

9.1 Ready signals
-----------------

The ready signals travel against the direction of their group, so the group
budgets above do not cover them, and the locked sign-off limits name budgets
for each group's main direction only. Each ready signal takes its group's
budget in the opposite direction, as listed below. ``win_ready`` and
``cmd_ready`` come straight from registers. ``pix_ready`` passes a few gates
into the pixel merge's output register, its skid entry and the lane grant
registers, and never reaches a lane.

.. table:: Ready signal budgets

   ===============  =========  ======================
   Port             Dir        Budget
   ===============  =========  ======================
   ``win_ready``    out        3.3 ns output delay
   ``cmd_ready``    out        3.7 ns output delay
   ``pix_ready``    in         3.0 ns input delay
   ===============  =========  ======================

10. Sizing parameter
====================

``FRACTION_BITS`` sets the sub-pixel precision of the interpolation weights.
Positions and steps carry four more fraction bits, so the rounding error of
15 steps stays below one weight step. The horizontal multipliers are
13 bits by ``FRACTION_BITS``. The value was chosen from 5 to 8 by trial
synthesis of both levels at the slow corner, counting standard cells alone,
without the SRAMs and, at the top, without the lane blocks. Every setting
exceeds the first plan of 83,000 cells for four lanes and the top, and 5
comes nearest, so ``FRACTION_BITS`` is 5. The result is listed below, and the
trial synthesis record in runs/ holds the figures of every setting.

.. table:: FRACTION_BITS

   ===================  =======  ==============================================
   Item                 Range    Value
   ===================  =======  ==============================================
   FRACTION_BITS        5 to 8   5, chosen by trial synthesis (runs/)
   Lane cells                    16,496 at 5, 19,282 at 8, planned 17,000
   Top cells                     41,891 at 5, 44,885 at 8, first planned 15,000
   Four lanes and top            107,875 at 5, 122,013 at 8, first planned 83,000
   ===================  =======  ==============================================

The lane stays below its planned size at 5. The top exceeds its first plan
of 15,000 cells at every setting, and ``FRACTION_BITS`` does not cause the
excess. The transform unit alone takes about 24,000
to 26,000 cells: six 32 x 11 dot-product multipliers, the reciprocal with two
Newton steps and the quotient products, all held to about 25 bits of relative
precision so that source positions keep their fraction bits over the whole
field. That precision does not depend on ``FRACTION_BITS``. The top's larger
logic area is also the reason for the wider spine (section 6.2). Without the
reset synchronizer's test-mode bypass, synthesis gates the clocks of the
top's enabled registers, and the frozen RTL gives 33,447 top cells at 5.
The top's planned size is corrected to these 33,447 cells, and the plan for
four lanes and the top becomes 101,447 cells. Release 1.1 gives 35,274 top
cells at 5 (section 2), so the plan becomes 103,274 cells.

11. Changes after review
========================

The design review (doc/design_review.rst) changed the first version of this
plan as follows.

.. table:: Changes after review

   ==================================  ====================================================
   Item                                Change
   ==================================  ====================================================
   Tall window                         20 x 24 pixels (120 quads, 8 padding beats),
                                       formerly 16 x 32
   Window framing                      ``win_tag`` read with ``win_first``, and windows
                                       for other tiles discarded whole
   Coefficient bank users              counted from command acceptance until the last
                                       pixel leaves the transform unit
   Commit handshake under reset        each reset synchronized into the other domain as
                                       a synchronous clear, copy in one ``clk`` edge
   Commit status                       ``CANCELLED`` on a core reset, ERROR for a commit
                                       written while the core is in reset
   Ready signals                       budgets against their group (section 9.1)
   ==================================  ====================================================

Release 1.1 changes the architecture for the rate (section 4), with the RTL
freeze lifted for that change alone (section 12.3). Its changes against
release 1.0.1 are listed below.

.. table:: Changes of release 1.1

   ==================================  ====================================================
   Item                                Change
   ==================================  ====================================================
   Window store                        four quarters of 64 words a bank, formerly two
                                       halves of 128
   Tile command                        bit 52 ``small`` selects a 64-beat window of
                                       20 x 12 pixels
   Dispatcher                          16 tile records, pixels issued from every loaded
                                       tile of a lane in turn, 16-entry window queue
   Lane                                no work item taken while a beat waits,
                                       ``load_slot`` and ``work_release_slot`` of 2 bits
   Work item                           ``small`` and a 2-bit ``slot``, WORK_BITS 91
   ==================================  ====================================================

The review of release 1.1 changed no design. It added the conditions under
which the rate figures hold (section 4.3), the place where the latency
bound applies (section 3.3), the outcome of a window of the wrong length
and the wider tag rule after a core reset (interface specification,
section 3.1).

12. Verification
================

12.1 Testbench
--------------

A bit-exact model is written from the specifications and generates the test
cases in tests/cases/. The self-checking top-level testbench is written from
the specifications independently of the RTL and compares each output pixel
with the model. It has the twelve runs listed below. The case writer
gives a tile a small window where no tap is clamped by the small window's
limits, as the DVE controller does, so small windows occur in every run but
``workload``, and each such tile is checked in the model against the full
window at the same origin. The window store SRAMs are simulated on the
project's own model of the macro (tb/sram_model.sv), written from the kit's
datasheet, which can hold a coupling fault that a plusarg selects. A short
lane testbench (tb/quinoa_lane_tb.sv) checks what only the lane's own ports
show, in the two runs of the second table.

.. table:: Testbench runs

   ================  ==================================================================
   Run               Case
   ================  ==================================================================
   ``workload``      peak load, all lanes on 16-tap pixels, window beats offered every
                     cycle, ``pix_ready`` high, gives the activity for power and IR
   ``rate``          tap counts varying inside and between tiles, mean 7 over every
                     eight tiles, prints ``FIGURE rate_mpix_s``
   ``correlated``    24 tiles at 5 taps then 24 at 9, 1 and 13 taps alternating tile
                     by tile, taps ramping from 1 to 13 across two tile rows, the
                     clustered mix, then the worst mix, prints
                     ``FIGURE correlated_mpix_s``, ``alternating_mpix_s``,
                     ``ramp_mpix_s``, ``clustered_mpix_s`` and
                     ``worst_mix_mpix_s``
   ``idle``          both clocks running and no tiles, gives the idle activity
   ``bist``          SRAM test in all four lanes at its exact cycle, first with a
                     coupling fault in one SRAM of lane 0 that only element M5 finds
                     and lane 0 alone reports, then a passing test that clears it
   ``latency``       four single tiles of both shapes, then 16 tiles on the still and
                     ramp banks with window beats offered every cycle, every pixel
                     compared with the model, then the alternating and clustered
                     mixes with a full window for every tile, prints
                     ``alternating_full_mpix_s`` and ``clustered_full_mpix_s`` and
                     fails either below 62.2 Mpixel/s, then three 16-tap tiles in
                     a row with full windows, prints ``heavy_run_full_mpix_s``,
                     which ``check-full-window-rate`` holds to 62.2
   ``core_reset``    core reset alone in mid-traffic, in mid-window and with a commit
                     pending, stale windows, a command taken at the first edge that
                     the release allows, then two full and twelve small windows in
                     all 16 quarters with a reset at beat 30 of a small window, and
                     the quarters cut in mid-load loaded again for tiles of both sizes,
                     then a reset with 16 small tiles in flight and the pixel port
                     held, after which 16 more small tiles must all be taken with the
                     port still held, then windows whose length disagrees with their
                     command's ``small`` bit, each stall ended by a core reset
   ``ahb_reset``     AHB reset alone in mid-traffic and with a commit pending, then
                     with full and small windows in flight, each followed by a write
                     and a read in the first cycle after release, then ``hresetn``
                     falling in and after the data phase of a staging write
   ``commit``        commits during traffic, under backpressure and with tiles waiting
                     for windows, one bank for all pixels of a tile
   ``clamp``         taps at and beyond the reach of every window, the half-pixel
                     offset across a tall window, small windows with taps just inside
                     and just beyond their reach, and small windows forced on tiles
                     whose taps lie outside them
   ``short_tiles``   the 4-row tiles of the last tile row, pixel count and indices,
                     Y and key just below full scale in every lane, then full and
                     small windows in flight in one lane with the pixel port held, a
                     full window held while only a quarter whose partner is taken is
                     free, 40 tiles of random size, height and shape with random
                     backpressure on the window, command and pixel ports, then an
                     eight-row and a one-row tile in every lane, where the one-row
                     tile must end first with its pixels between the other's
   ``backpressure``  random ``pix_ready``, no pixel lost or repeated, raster order
   ================  ==================================================================

The locked goals read ``rate_mpix_s``, ``alternating_mpix_s`` and
``clustered_mpix_s``. The two windows with full windows for every tile are
held to 62.2 Mpixel/s by the testbench itself. Built with ``QUINOA_LANE_PROBES`` defined, the
testbench also prints a ``LATENCY`` line for each run and rate window, with
every pixel's cycles from its take to its first valid cycle at its lane
less its taps, and fails a pixel alone in the block beyond N + 16 (commit
41ca23e). ``make bench-latency`` builds it so and runs all twelve runs
(commit ad4990e). The probes reach inside the design, so sign-off's build
leaves them out.

The cases of the review of release 1.1 are covered as follows. Four small
windows in one lane are in flight in the ``core_reset`` run, the reuse of
quarters by windows of either size in the ``short_tiles`` run and the lane
testbench, a full command held while only unaligned quarters are free in
``short_tiles``, a core reset during a small window in ``core_reset``, and
the rule that no work item is taken while a beat waits in the lane
testbench.

A core reset with 16 tiles in flight, one in every quarter and tile record,
ends the ``core_reset`` run (commit ec3489e). The testbench fails the run
unless 16 tiles are in flight when it asserts the reset, and unless the 16
small tiles that follow are all taken within 200 cycles with the pixel port
still held, which a record left allocated by the reset would prevent. Every
pixel of those tiles is then compared with the model.

Tiles of one lane that finish out of order end the ``short_tiles`` run. The
case writer states each tile's lane in its tile line, from the placement
rule of the control specification (section 2.2), for tiles accepted into an
empty block while none of them ends. The pixel merge keeps each lane's
order, so the block port shows the order of the lane port among those
tiles. The testbench counts a tile that ends while an earlier tile of its
lane is still open, and a pixel that follows a pixel of another open tile
of its lane. The run fails unless both counts reach the case's minimums,
four and eight. Built with the lane probes, the testbench also fails a
pixel that reaches the port of a lane other than the stated one.

An AHB reset in the data phase of a staging write ends the ``ahb_reset``
run. ``CUR_F`` is written 851 times, and ``hresetn`` falls each time at an
offset from the ``hclk`` edge that ends the data phase, from 8,000 ps
before it to 500 ps after it in steps of 10 ps. The reset is released two
edges later and all eighteen staging registers are read back. The write
itself may be cut or not, but the run fails if any other register changes.
The RTL has no delays, so the case matters most on a netlist. The
``staging_reset`` case holds the same sweep alone, which ``make
check-staging-reset`` runs on the top's final netlist at the slow and fast
corners, with SDF delays written by OpenSTA from the hand-off netlist and
SPEF and the lanes taken from their RTL. The sweep is wide because a
falling ``hresetn`` took up to 7.4 ns to reach the staging registers'
inputs in the netlist of release 1.1.1 at the slow corner.

The worst mix of the three-tap search is the last part of the
``correlated`` run (commit 5dbd565). The lowest mix of the four-tap
searches of commit bcffb3c, 62.50 Mpixel/s (section 4.2), is a figure of
the cycle model alone.

The lane testbench's runs are listed below. It reads ports alone, so both
runs also serve the netlist.

.. table:: Lane testbench runs

   ================  ==================================================================
   Run               Case
   ================  ==================================================================
   ``busy``          ``busy`` high in the cycle after every input and while the lane
                     holds work, a pixel or a test, low within 32 cycles once empty.
                     Its window quarters part loads full and small windows into every
                     quarter and checks every pixel bit for bit against the bench's
                     own copy of the window, on the corners, inside, on the clamp
                     limits and beyond them, with the quarter named by each release,
                     and checks that no item is taken while a small window streams
                     in at one beat a cycle (``BURST`` line)
   ``latency``       ``pixel_ready`` high, every pixel valid at the port at most
                     N + 16 cycles after its take, which is the cycle before its
                     ``work_credit`` pulse, and an item offered into a quiet lane
                     taken two cycles after its ``work_valid`` cycle. Single items of
                     1 to 16 taps in both shapes, 32 items back to back, and 32 more
                     with window beats sent in every granted cycle
   ================  ==================================================================

12.2 Sign-off
-------------

Sign-off is the installed ``signoff`` command, with one configuration in
signoff/ for each level (``quinoa_lane`` and ``quinoa_mbe``). On each landing,
CI runs the lock, design, bench, coverage and mutant checks, the early check
of each level, and the flow through detailed placement of both levels, which
fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply. The lane's placed netlist is then
proved equal to its RTL. A full sign-off run (make target ``signoff``)
rebuilds both levels from a clean checkout to filled GDS and hand-off views,
and runs the command and the scripts below. The design is signed off when
that run gives SIGNOFF PASS at both levels and the scripts pass.

Short scripts of the project cover what the command does not measure:

- a scan shift simulation through every chain
- a four-state simulation in which no control output is unknown after reset
- flat timing across the hierarchy
- standard-cell idle power against the workload
- spare-cell cover and decap in every gap
- channel width and pin sides
- partition outline, utilization, keep-outs, macro orientation, scan chains
  and routing layers of the placed design
- the extraction set-up behind the flow's parasitics
- a proof that each surviving mutant of the top changes no port

The extraction set-up script checks layer mapping, units and stack
consistency, as set out in *Process files and extraction technology file
preparation*, chapter 4, parts 4 and 6, and *Process technology files and
rules explained*, chapter 4, part 2.

12.3 RTL freeze
---------------

The RTL is frozen at commit 8416569, whose change releases the core reset
through its synchronizer in test mode too. A later RTL change needs a reason
from a report, a review or a failing test, and is listed in the table below
with that reason. The outlines derived from the frozen netlist are listed
first.

.. table:: Outlines at RTL freeze

   ===============  ========================  ============  ==============================
   Level            Outline                   Area          Derived from
   ===============  ========================  ============  ==============================
   ``quinoa_lane``  1,441.44 x 960.96 um      1.385 mm²     16,496 cells, 53% with growth,
                                                            1.5:1
   ``quinoa_mbe``   3,542.40 x 1,989.12 um    7.046 mm²     four lanes, 619.20 um spine,
                                                            26.88 um gaps
   ===============  ========================  ============  ==============================

Release 1.0 (commit d9f7b79) was built in run 21, whose top had the
alternating goal as its one open item. Release 1.0.1 (commit 0810840), on
the same frozen RTL, was built in run 26. The freeze is lifted for the rate
change of release 1.1 alone. Its reason is the top's release sign-off in
run 26, which failed on two locked goals, ``bench_alternating_mpix_s`` at
57.43 and ``bench_clustered_mpix_s`` at 50.25 Mpixel/s, each against at
least 62.2. Each RTL commit of that change is listed below with its reason.
Any other RTL change still needs a reason of its own.

.. table:: RTL changes after freeze

   ========  ==========================================  ==============================
   Commit    Change                                      Reason
   ========  ==========================================  ==============================
   4e5c3e7   lane window store in quarters of 64         run 26, alternating and
             words, small 20 x 12 windows, ``small``     clustered goals missed
             and ``slot`` in the work item, no work
             item taken while a beat waits
   7ef5a57   coefficient bank user count of 5 bits,      16 tile records of e4fd17c,
             up to 16 users                              which can put 16 tiles on one
                                                         bank, where a 4-bit count
                                                         wraps to zero
   e4fd17c   dispatcher with 16 tile records, lane and   run 26, alternating and
             quarter choice, 16-entry window queue and   clustered goals missed
             issue from every loaded tile, spine and
             transform carrying the quarter
   3fa0ecf   dispatcher and bank assertions judged only  run 27's first lane sign-off,
             after a reset has been seen, in simulation  gate-level runs failed at the
             only                                        first clock edge
   e6d3d06   assertions of the lane's release rule and   the window queue relied on the
             the window queue's bounds, with their       lanes' release rule with no
             monitors, in simulation only                check (release 1.1's open items)
   e7cd722   lane's release assertion judged on written  the lane testbench computes
             quarters alone, in simulation only          several tiles from one window
   bcffb3c   lane work queue of 16 items and 16 credits  ``latency`` run of commit
             a lane, grant to the lane with the most     fd1fd2e, alternating mix with
             credits, first tap in the take cycle of an  full windows at 60.37 Mpixel/s,
             idle stepper                                below 62.2
   6a2e815   no reset on the AHB slave's                 run 30, an AHB reset in a
             ``phase_write``, ``phase_coefficient`` and  ``CUR_F`` write let word 0 take
             ``phase_word``                              its data on release 1.1.1's
                                                         final netlist
   ========  ==========================================  ==============================

Release 1.1 froze the RTL again at commit 3fa0ecf. Its tests passed on it: sign-off's testbench, coverage and mutants at
both levels in run 27, with the testbench of commit 387e972, which holds
every rate window to the cycle model's count. The release run of release
1.1 is run 28. Commit e6d3d06 adds assertions and the registers that they
alone read. Synthesis removes those registers, so the netlists of both
levels stay byte for byte those of release 1.1, and sign-off's mutant draw
is unchanged at both levels. Commits bcffb3c and 6a2e815 follow release
1.1.1 and make the RTL of release 1.2, whose release run is run 37
(runs/37_release_1_2.rst).
