.. ==========================================================================
.. 12_rate_attempts.rst
.. Cycle model and three attempts at the sustained rate
.. ==========================================================================

==================================================
Run 12: cycle model and three attempts at the rate
==================================================

The locked limit of 62.2 Mpixel/s on the alternating mix (1 and 13 taps,
tile by tile) is missed by the frozen RTL at 57.43 Mpixel/s. The
specification holds that no fix exists within two window halves a lane,
but that rested on reasoning alone. This run adds a cycle model of the
block, finds where the cycles go, searches for the worst mix that meets the
eight-tile rule, and judges three changes in the model. The RTL is
unchanged. The model is at commit 2b133fc, and the bench figures below were
made at commit 351d0d9, which adds the clustered mix to the testbench.

1. Cycle model
==============

model/cycles.py steps the parts of the block that set the rate, register
by register, as the RTL has them:

- the testbench's command and window drivers, with commands and beats
  offered every cycle and ``pix_ready`` high
- command acceptance at most every other cycle, the lane choice and the
  window half, and the window queue in command order
- the north register of the load spine with its skid entry, the lane
  grant registers and the lane port registers
- the lane's load port skid of four beats, its grant two cycles ahead, and
  the tap stepper that takes no item while a beat waits behind the one
  being written
- the clamp stage, whose empty cycles are the only ones a beat can use,
  and the release of a half two cycles after the tile's last tap
- pixel issue at most every other cycle in round robin over lanes with
  credit, 19 cycles from issue to the lane's work queue, eight credits and
  eight queue entries
- output queue reservations from take to leave, a pixel in the queue
  N + 12 cycles after its take, and the round-robin pixel merge

The tap count of every pixel comes from the bit-exact transform
(model/mbe.py), and each figure is taken between the pixel counts of the
testbench's own rate window. ``python3 model/cycles.py figures`` prints
the figures of every design below.

The model reproduces every rate figure of the bench to the last digit, as
listed below. The clustered mix (section 3) was added after the model was
calibrated, and the bench gave the model's figure for it.

.. table:: Calibration on the frozen RTL

   ======================  ==============  ==============
   Figure                  Bench (RTL)     Model
   ======================  ==============  ==============
   ``rate_mpix_s``         62.84           62.84
   ``correlated_mpix_s``   60.21           60.21
   ``alternating_mpix_s``  57.43           57.43
   ``ramp_mpix_s``         55.97           55.97
   ``clustered_mpix_s``    50.25           50.25
   ``workload_mpix_s``     31.75           31.75
   ======================  ==============  ==============

As a check of the model on designs it was not calibrated on, attempts 1 and 2
(section 4) were written into copies of the RTL outside the repository and
run in the simulator. Every figure agreed with the model's, as listed
below. The copy with both changes passed all twelve testbench runs.

.. table:: Changed RTL against the model (Mpixel/s, simulator and model)

   ======================  ===============  ===============  ===============
   Figure                  Attempt 1        Attempt 2        Attempts 1, 2
   ======================  ===============  ===============  ===============
   ``rate_mpix_s``         62.04 / 62.04    63.67 / 63.67    64.57 / 64.57
   ``correlated_mpix_s``   60.38 / 60.38    59.98 / 59.98    60.52 / 60.52
   ``alternating_mpix_s``  62.69 / 62.69    57.51 / 57.51    60.64 / 60.64
   ``ramp_mpix_s``         55.87 / 55.87    56.54 / 56.54    56.87 / 56.87
   ``clustered_mpix_s``    59.14 / 59.14    59.89 / 59.89    63.24 / 63.24
   ``workload_mpix_s``     not run / 31.75  not run / 31.89  31.74 / 31.74
   ======================  ===============  ===============  ===============

2. Where the cycles go
======================

The alternating mix was traced over its rate window of 33,703 cycles
(``python3 model/cycles.py trace``). Each SRAM cycle of a lane is a tap
read, a beat write, or idle, and an idle cycle takes the reason for which
the stepper issued no tap a cycle before. The transform unit takes a pixel
in two cycles (grant and issue). The counts are listed below.

.. table:: Alternating mix on the frozen RTL

   ==================  ========================================  =======  ======
   Unit                State                                     Cycles   Share
   ==================  ========================================  =======  ======
   Lanes (x 4)         tap read                                  100,412  74.5%
                       beat write                                14,366   10.7%
                       waiting for work items                    12,281   9.1%
                       stepper restart                           6,036    4.5%
                       waiting for a window                      1,609    1.2%
                       output queue full                         108      0.1%
   Transform unit      grant and issue                           28,674   85.1%
                       idle, every loaded lane out of credit     5,029    14.9%
   Load bus            beat to a lane                            14,365   42.6%
                       head beat held by its lane                18,994   56.4%
                       no window accepted                        337      1.0%
   ==================  ========================================  =======  ======

All four lanes step 13-tap pixels in 14.6% of the cycles, and three do in
49.6%. Whenever the transform unit is idle, every lane with a loaded tile
has spent its eight credits, in 91% of those cycles on a 13-tap tile. In
4,012 of the 5,029 idle cycles (80%) a lane also holds a loaded 1-tap tile
behind the one being issued, which in-order issue cannot reach.

The load bus moves beats in only 42.6% of the cycles, since a beat for a
lane that steps 13-tap pixels waits at the head until the lane's four-beat
skid drains between two pixels. A window then takes 677 cycles from
acceptance to its last beat on average (1,238 at most) against 128. A
stepper that restarts after a drain or after waiting for work leaves the
SRAM idle for one cycle, 4.5% of the lane cycles.

The lane choice plays no part. In every one of the 112 acceptances in the
window, exactly one lane had a free half, because a command is always
waiting and is taken in the cycle after a half is released. A choice by
outstanding work therefore cannot change the steady state, and it was not
made an attempt.

3. Worst mix within the eight-tile rule
=======================================

The search (``python3 model/cycles.py search``) repeats a pattern of 2 to 16
tiles of 1 to 16 taps, each tile of 8 rows with one tap count, over 104
tiles, and takes the rate between the pixels of tiles 16 and 96. Every
pattern is lowered until every eight consecutive tiles of its repetition
sum to 56 taps or fewer. From eight chosen patterns and from random ones
it changes, swaps, adds or drops one tile at a time and keeps what lowers
the rate.

On the frozen RTL the first search found the lowest rate, 50.16 Mpixel/s,
for tiles of 16, 16, 16, 3, 1, 1, 1, 1 and 2 taps, repeated. It came from
the fourth start (16, 16, 16, 1, 1, 1, 1, 4), and 18 starts found nothing
lower. The pattern is now one of the starting patterns, and a second
search of 15 minutes found only its equal (16, 16, 16, 1, 1, 3, 1, 1, 2).
Over the bench's window the mix runs at 50.25 Mpixel/s, well below the
alternating mix.

Three heavy tiles in a row take three lanes for about 2,200 cycles each,
and the light tiles that follow are placed behind them in the same lanes.
The mix is now the fourth part of the ``correlated`` run, with the new set
``steps3`` (velocity 0.5 to 3.5 pixels across the field) for the 1-, 2-
and 3-tap tiles at chosen tile columns and ``right16`` for the 16-tap
tiles. Its figure ``clustered_mpix_s`` is taken over twelve repeats. The
case writer checks that every pixel of every tile has the intended tap
count. With the 3-tap tiles moved from column 80 to 98 it stopped with an
assertion that listed tiles of 4 taps. Both simulators give 50.25, and
sign-off's bench check passes with ``bench_clustered_mpix_s=50.25``.

4. Attempts
===========

4.1 Pixels of every loaded tile
-------------------------------

Section 2 shows the transform unit idle while 1-tap tiles wait loaded
behind 13-tap tiles. In attempt 1 the dispatcher issues pixels from both
loaded halves of a lane, in turn, instead of from the older tile alone. A
lane then steps the items of its two tiles interleaved, which its work
queue, stepper and output queue already allow, because every item names
its half and pixels of different tiles may leave in any order. A command
takes whichever half is free, since the tiles of a lane can now finish in
either order.

The change is in quinoa_dispatch.v alone. It keeps a row and column
counter for each of the eight halves instead of each lane, registers the
half granted with the lane, and keeps the last half issued for each lane.
Synthesis of the changed top gave 5,530 registers against 5,505 and
545,140 um² against 544,351 um² (+0.14%).

The alternating mix rises to 62.69 Mpixel/s, but the ``rate`` mix falls to
62.04, below its locked limit. There both tiles of a lane end close
together, and the lane waits 5.6% of its cycles for the next window,
which still takes 662 cycles on average through the blocked load bus.

4.2 Windows in one burst
------------------------

Section 2 shows the load bus held 56.4% of the time by a beat for a busy
lane, and one restart cycle for every few beats. In attempt 2 an idle
stepper takes no work item while any beat waits in the lane's skid. Once
a lane stops between two pixels, its window streams in at a beat a cycle
until the bus has no more for it, and the bus is free again. Beats are
still written only between pixels, so no pixel in progress is delayed.

The change is one line of quinoa_lane_load_port.v (``waiting`` becomes
``head_valid``). Synthesis of the changed lane gave 598,262 um² against
598,900 um², the same within the synthesis spread.

Alone it lifts the ``rate`` mix to 63.67 and the clustered mix to 59.89,
and leaves the alternating mix at 57.51. A first form, in which an idle
stepper takes its item while one beat is left and writes that beat in the
cycle after the take, removes the restart cycle after a drain but keeps
the drains short. It lowered the alternating mix to 52.13, with the bus
held 61.2% of the time and windows taking 909 cycles on average.

With attempt 1, windows take 167 cycles from acceptance on average in the
alternating mix, and the figures are 64.57 (``rate``), 60.64 (alternating)
and 63.24 (clustered).

4.3 Small windows for light tiles
---------------------------------

With attempts 1 and 2 the alternating trace changes as below. The load bus
now waits for a free half, because all eight halves hold tiles, and heavy
tiles hold most of them.

.. table:: Alternating mix with attempts 1 and 2

   ==================  ========================================  ======
   Unit                State                                     Share
   ==================  ========================================  ======
   Lanes (x 4)         tap read                                  78.2%
                       waiting for work items                    7.2%
                       stepper restart                           3.4%
   Transform unit      idle, lanes out of credit                 10.2%
   Load bus            no window accepted, every half held       54.2%
   ==================  ========================================  ======

Attempt 3 lets a lane hold more than two tiles. The window store is kept in
quarters of 64 words a bank. A tile whose footprint and blur fit 20 x 12
pixels, which at unit scale holds every tile of 3 taps or fewer, gets a
window of 64 beats (the tall shape's ten quads a row, six rows, and four
padding beats) and one quarter. Other tiles keep their 128-beat windows
and two aligned quarters. A lane then holds up to four light tiles, or one
full and two small windows, and a light tile costs half a beat a pixel.
The DVE controller chooses the window, since it knows both transforms.

This changes the architecture. The command gains a window-size bit (bit
52) and the window format the 64-beat window. The work item's half becomes
a two-bit slot, so the lane's work port is one bit wider, and so are
``load_half`` and ``work_release_half``. The dispatcher keeps 16 tile
records instead of 8, and the lane's clamp and write address learn the
small shape. By count, the top gains about 500 flops (eight more 52-bit
records, counters and flags) and about 600 cells of wider multiplexers.
At 49 um² a flop and the top's mean of 16 um² for other cells, that is
about 34,000 um², or 6% of its cell area. Each lane gains about 20 flops
and 60 cells (0.3%). The change needs the review that the requirements ask
for a change of the architecture.

With attempts 1 and 2 it gives 64.57 (``rate``), 63.83 (alternating) and
65.70 (clustered).

4.4 Figures
-----------

Each design's figures on the rate table's mixes are listed below, with
the lowest rate that a search for that design found and its mix. The
searches ran 15 minutes for the frozen RTL and for attempts 1 and 2 alone,
and 25 minutes for the two combinations (with a second search of 15
minutes on attempts 1, 2 and 3, which found 61.68 at best). The lane
latency is N + 12 from the take to the output queue for every pixel of
every mix in every design, because no attempt changes the lane pipeline or
pauses the stepper inside a pixel. In the latency run's single tiles it is
N + 12 at the lane port too. In its 16-tile part, where pixels wait for the
merge, the port figure is N + 21 for the frozen RTL and N + 17 to N + 24
for the attempts (section 7).

.. table:: Figures by design (Mpixel/s)

   ================  =====  ===========  =========  ===========  =====  ========  ====================================
   Design            rate   alternating  clustered  correlated   ramp   workload  Lowest found, mix
   ================  =====  ===========  =========  ===========  =====  ========  ====================================
   frozen RTL        62.84  57.43        50.25      60.21        55.97  31.75     50.16, 16 16 16 3 1 1 1 1 2
   1                 62.04  62.69        59.14      60.38        55.87  31.75     53.76, 16 16 16 3 1 1 1 2
   2                 63.67  57.51        59.89      59.98        56.54  31.89     54.32, 12 10 12 10 9 1 1 1
   1 and 2           64.57  60.64        63.24      60.52        56.87  31.74     57.47, 15 14 10 13 1 1 1 1
   3                 62.84  60.90        64.09      60.21        56.47  31.75     not searched
   1, 2 and 3        64.57  63.83        65.70      60.52        56.82  31.74     61.17, 2 4 1 10 10 15 13 1
   ================  =====  ===========  =========  ===========  =====  ========  ====================================

The mixes that the searches found are in-rule mixes too, and each design's
rate on all of them is listed below, over the search's window.

.. table:: Every design on every mix found (Mpixel/s)

   ================  ===============  =============  ================  ===============  ==============
   Design            16 16 16 3 1     16 16 16 3 1   12 10 12 10 9     15 14 10 13      2 4 1 10 10
                     1 1 1 2          1 1 2          1 1 1             1 1 1 1          15 13 1
   ================  ===============  =============  ================  ===============  ==============
   frozen RTL        50.16            55.74          55.51             56.37            55.10
   1                 58.33            53.76          60.44             56.28            56.92
   2                 59.95            59.20          54.32             56.13            58.52
   1 and 2           62.85            60.29          62.82             57.47            61.02
   3                 63.76            60.76          58.76             58.69            60.53
   1, 2 and 3        65.66            62.06          63.06             64.59            61.17
   ================  ===============  =============  ================  ===============  ==============

5. Directions not taken
=======================

A choice of lane by outstanding work was not tried, for the reason in
section 2. A transform unit that takes a pixel every cycle, with a second
field datapath, was run in the model as a bound. With attempts 1 and 2 it
gives 63.22 to 66.84 on the five mixes above. The field datapath is most
of the unit's 24,000 to 26,000 cells, so the top would grow by about 60%
and no longer fit the locked outline. Window SRAMs of 512 words would give
four full halves a lane with no format change, but the kit's 512 x 64
macro is 2.1 times the area of the 256 x 48, which the lane's locked
outline cannot take either.

6. Conclusion
=============

No attempt reaches 62.2 Mpixel/s on every mix within the eight-tile rule.
The best, attempts 1, 2 and 3 together, meets both locked limits (64.57 and
63.83) and lifts the lowest rate found from 50.16 to 61.17, but misses on
the mix 2, 4, 1, 10, 10, 15, 13, 1, and it changes the architecture. The
cause is the same in every design. The transform unit sets two cycles a
pixel and the lanes (N + 1) / 4, and at a mean of 7 taps both are within
8% of 62.2 Mpixel/s. A run of heavy tiles longer than the tiles in flight
can absorb then leaves one of them idle. The target stays missed with the
frozen RTL's figures, 57.43 on the alternating mix and 50.25 on the
clustered mix.

Attempts 1 and 2 together cost 25 flops at the top and one line in the
lane, meet the locked ``rate`` limit with more margin (64.57) and raise the
clustered mix by 13 Mpixel/s, but leave the alternating mix at 60.64,
below its limit.

7. Not checked
==============

- The searches are local and timed, so a lower mix may exist for every
  design. Tiles with tap counts varying inside the tile and the 4-row
  tiles of a field's last tile row were not searched. At 7 taps a 4-row
  tile costs two beats a pixel, so a row of them runs below 62.2 Mpixel/s
  in any design here.
- Attempt 3 exists in the model alone. Its costs are counted, not
  synthesized, and its 20 x 12 window was not checked against zoomed or
  rotated tiles.
- At the lane port the model gives up to N + 23 in the alternating mix
  and N + 21 in the latency run's 16-tile part for the frozen RTL, because
  the pixel merge grants a lane at most every other cycle and pixels wait
  in the lane's output queue. The testbench's ``latency`` run does not
  measure latency, so neither figure was seen in the RTL.
