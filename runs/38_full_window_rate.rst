.. ==========================================================================
.. 38_full_window_rate.rst
.. Rate of in-rule mixes with full windows
.. ==========================================================================

=====================================================
Run 38: rate of in-rule mixes with every window full
=====================================================

Release 1.2 runs the alternating mix with a full window for every tile at
63.74 Mpixel/s, but other mixes within the eight-tile rule run below the
62.2 Mpixel/s of 1080i when every window is full. Run 38 measures one of
them in the testbench, searches the cycle model for the lowest, and tries
three ways to mend it. None fits the locked limits, so the miss stands in
signoff/pending as ``full_window_rate``.

1. Measurement
==============

Commit 31127b2 adds a window to the ``latency`` run: coefficient set
``column_taps``, tile columns for 16, 16, 16, 1, 1, 4, 1 and 1 taps
repeated 13 times, ``small`` clear in every command, rate taken from tile
16 to tile 96. The case holds the window to the cycle model's length, and
``check-full-window-rate`` (commit fd6f96e) holds the figure to the active
rate.

.. code-block:: text

   FIGURE heavy_run_full_mpix_s 60.36
   OPEN full window rate: heavy_run_full_mpix_s 60.36 Mpixel/s in 2 logs,
     against the active rate of 62.2, listed as full_window_rate in signoff/pending

Both simulators give 10,240 pixels in 22,902 cycles. The cycle model's
trace of the mix shows the transform unit idle in 10.6% of the cycles,
each time because every lane with a loaded tile has spent its 16 credits,
and the lanes waiting for work items in 10.5% of their SRAM cycles.

Searches of the cycle model of release 1.2 with a full window for every
tile (``python3 model/cycles.py search --seconds 1560 --seed S
--small-taps 0``) found the mixes below.

.. table:: Lowest mixes of the full-window searches, release 1.2

   ====  ==========================================  ==========
   Seed  Tap counts of successive tiles, repeated    Mpixel/s
   ====  ==========================================  ==========
   11    3, 1, 1, 16, 1, 16, 16 and 2                60.60
   12    12, 15, 1, 1, 1, 1, 14 and 11               59.96
   13    1, 1, 3, 1, 13, 9, 14 and 14                59.84
   14    16, 16, 16, 1, 1, 4, 1 and 1                60.36
   ====  ==========================================  ==========

2. Cause
========

With full windows a pixel costs its lane N + 1 cycles, so at a mean of 7
taps the four lanes need exactly the transform unit's 2 cycles a pixel and
neither has slack. A 16-tap tile holds its lane for 2,176 cycles. While
heavy tiles hold most lanes, a lane with only light tiles needs a pixel
every 2 cycles to stay busy, which the transform unit cannot give it beside
the others, and during the light lane's 128-cycle window loads every other
lane's queue fills and the transform unit stops. The lost cycles are never
made up, because both sides are at their limit.

3. Attempts
===========

The first two attempts were judged in the cycle model (commit 57783e0 names
each as a design). Rates are on the mix above, and the searches ran 240 s
with seeds 12 and 13, or 600 s with seeds 21 to 24 for 48 items.

.. table:: Designs of the cycle model on the mix of section 1

   ==========================  ========  ===================================
   Design                      Mpixel/s  Lowest full-window search
   ==========================  ========  ===================================
   release 1.2                 60.36     59.84 (section 1)
   1.2 with 32 credits         63.70     61.73 on 16, 1, 1, 1, 1, 16, 16, 4
   1.2 with 48 credits         64.94     61.92 on 1, 1, 1, 4, 16, 16, 1, 16
   1.2 with 64 credits         64.29     61.82 on 16, 1, 1, 1, 16, 1, 16, 4
   1.2 with 16 outputs         61.50     not run
   1.2 least work              61.53     not run
   1.2 merge back to back      60.35     not run
   1.2 issuing before windows  59.75     not run
   1.2 early, 48 credits       62.58     61.01 on 16, 16, 3, 1, 1, 1, 16, 2
   1.2 two field units         65.51     63.27 on 11, 1, 1, 1, 1, 14, 14, 13
   ==========================  ========  ===================================

- Deeper work queues. A deeper queue lets the transform unit run ahead of
  the heavy lanes, but eight tiles in flight still bound it, and the
  searches find mixes below 62.2 at 32, 48 and 64 items. A lane with 48
  items (runs/38_lane_queue_48.patch, with tools/38_memory_limit.patch)
  synthesizes to 24,525 cells and 552,180 um², against 18,336 and 365,964,
  and the lane flow sizes its outline at 1,673.28 x 1,115.52 um, over the
  locked 1,385,200 um².
- Scheduling without storage. The least-work lane choice, an output queue
  of 16, a merge that grants a lane back to back, and issue of a tile's
  pixels before its window is loaded each gain at most 1.2 Mpixel/s on the
  mix, and the last loses 0.6 with 16 credits.
- A field unit for each field (runs/38_field_pair.patch). The transform
  unit takes a pixel every cycle, and the dispatcher grants no lane in two
  cycles in a row. Every testbench run passes in both simulators with cases
  from that design, the mix runs at 65.51 Mpixel/s, and searches of 1,560 s
  find no in-rule mix below 63.27 with full windows (seeds 11 to 14) or
  65.70 with small windows up to 4 taps (seeds 11 to 13). The top then
  synthesizes to 56,642 cells and 844,807 um², against 35,400 and 590,811.
  Sign-off's size check allows 1.5 times the locked 30,000 cells, 45,000.
  The floorplan stops at its own rule:

  .. code-block:: text

     floorplan: planned area 1097541 um2 exceeds 70% of the spine's 1218539 um2 of rows

  The lane-port latency with four lanes sharing the merge also rises, from
  N + 22 to N + 28 in the cycle model's latency run.

The layout of the field-unit design was tried with the floorplan's rule
set aside (runs/38_spine_trials.patch holds the last trial's settings).
The spine was 85.5% full after placement and 90% after the clock tree. The
global route first overflowed in the gap between the western lanes, where
the west ports' wires run, and partial blockages there cleared it. The
detailed route then left gate pins of the west ports' long wires near their
antenna limits, because no diode found room beside its gate (each was
legalized 300 to 550 um away), and setup at the global route fell to
about -0.5 ns after the route stage's repairs.

.. table:: Layout trials of the field-unit design

   ===========================================  ========  ======================================
   Setting                                      Overflow  Result
   ===========================================  ========  ======================================
   no blockage                                  362       stopped at the global route
   gap at 20% from 100 um                       35        stopped at the global route
   gap 20%, west margin 30%                     0         6 pins within 20% of antenna limits
   gap 40%, margin 50%                          0         4 pins within 20%, worst 195.7 of 200
   gap 40%, margin 80%                          0         3 pins within 20%, worst 190.8
   gap 40%, margin 10%                          0         5 pins within 20%, worst 975.5
   the same, six rounds of diodes               0         2 pins at 83% of their limits
   the same, 15% margin                         0         1 pin at 187.2 of 200
   buffers at 124 west input pins               1         setup -1.142 ns at the global route
   ===========================================  ========  ======================================

4. Outcome
==========

The RTL, the flow and the layouts stay those of release 1.2. The miss is
listed as ``full_window_rate`` with its figure.

Run 39 is ``make signoff`` on a fresh clone of commit fd6f96e. It ended
with "signoff passed: both levels and every own check" after 4,848 s, with
``check-full-window-rate`` reporting the open item. Both final DEFs are
byte for byte those of run 37, and every figure that sign-off recorded in
runs/signoff.csv equals run 37's, with ``bench_heavy_run_full_mpix_s``
(60.36) added.

.. code-block:: text

   SIGNOFF PASS quinoa_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   sign-off of quinoa_lane took 1143 s
   SIGNOFF PASS quinoa_mbe: 30 passed; not applicable: frozen, rebuilt, faults, record
   sign-off of quinoa_mbe took 1642 s

A mend within the limits needs more transform capacity than one field unit gives, which the
locked top cell count and outline do not hold, or more tiles in flight,
which the locked lane outline does not hold.
