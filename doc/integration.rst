.. ==========================================================================
.. integration.rst
.. Notes for integrating Quinoa-MBE into the chip
.. ==========================================================================

=============================
Quinoa-MBE integration notes
=============================

Quinoa-MBE is delivered as one hardened top level, ``quinoa_mbe``, which
contains four hardened copies of the lane partition ``quinoa_lane``. It
connects to the field-store reader, the DVE controller, the pixel consumer,
the AHB-Lite fabric and the chip's test controller. The ports, formats and
registers are specified in the interface specification (doc/interface.rst).
These notes give what the surrounding chip must provide and what it can
expect.

Figures marked planned come from the specification (doc/specification.rst).
Measured figures name the run that gave them, and most come from run 37
(runs/37_release_1_2.rst), the release run of release 1.2. It built both
levels from a fresh clone of commit da00c6a to filled GDS and hand-off
views and ran sign-off and the project's own checks on them: SIGNOFF PASS
at both levels, and every own check passed, the lane's floorplan check
with its open item of utilization (section 7.1). Release 1.2 holds the
16-item lane work queue and the dispatcher of commit bcffb3c, the AHB
slave of commit 6a2e815 and the top's grid of commit bd563a8, whose
TopMetal2 straps are 20 um wide. The lane keeps the outline of release
1.1 (commit b039e32, run 28). Release 1.0 (commit d9f7b79, run 21) and
release 1.0.1 (commit 0810840, run 26) left the top SIGNOFF OPEN on the
rate goals that releases 1.1 and 1.2 meet (section 7.1). The supply and
power figures are derived in the results document (doc/results.rst). The
hand-off package and its spare maps described here are those of run 37.

1. Clocks
=========

The block has two functional clocks. They are listed below.

.. table:: Clocks

   ========  ==========  ================================================================
   Clock     Frequency   Source and relation
   ========  ==========  ================================================================
   ``clk``   135 MHz     five times the 27 MHz studio reference, from the chip's PLL
   ``hclk``  100 MHz     AHB fabric clock, asynchronous to ``clk``
   ========  ==========  ================================================================

No phase relation between ``clk`` and ``hclk`` is needed, and the chip must
not time paths between them. Every crossing is synchronized inside the block.
In scan shift both clocks run at 25 MHz. The block gates its own lanes and
transform unit near its clock root, so the chip needs no clock gate in front
of it.

The port budgets of section 4 are counted from the clock's arrival at the
block's port registers, which the constraints take at the port register
nearest the mean arrival (constraints/clock_arrival.tcl). The hand-off SDC
files hold that arrival as numbers (section 8.2). Sign-off's mean
arrival from the clock pin and the largest distance of a port register from
that mean, in run 37 with extracted parasitics, are listed below. The
corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
-40 C).

.. table:: Clock arrival at the port registers (run 37, sign-off)

   ===============  ========  ========  ========  ========  =========  ===============
   Level            Clock     Slow      Typical   Fast      Port regs  Spread, slow
   ===============  ========  ========  ========  ========  =========  ===============
   ``quinoa_mbe``   ``clk``   1.948 ns  1.248 ns  0.858 ns  1,381      0.132 ns
   ``quinoa_mbe``   ``hclk``  0.960 ns  0.630 ns  0.445 ns  597        0.031 ns
   ``quinoa_lane``  ``clk``   1.054 ns  0.677 ns  0.468 ns  1,490      0.057 ns
   ===============  ========  ========  ========  ========  =========  ===============

The lane's figures are counted from its own ``clk`` pin. In the top's clock
tree stage of run 37, with the lane's hand-off views, the mean arrivals of
the lane branches lie 47 to 54 ps after those of the spine's free-running
registers at the slow corner and 53 to 56 ps after them at the fast
corner.

2. Resets
=========

Both resets are active low and can be asserted asynchronously at any time.
Each must be held low for at least two ``hclk`` cycles (20 ns), so that the
other clock domain is sure to see it and the commit handshake is cleared on
both sides. The other domain's clock must run while the reset is low:

- While ``rst_n`` is low, ``hclk`` must run for at least two cycles, so that
  the AHB side sees the core reset. Otherwise a commit that was pending
  can stay pending until an AHB reset, and every ``COMMIT`` write until
  then gets ERROR.
- While ``hresetn`` is low, ``clk`` must run for at least two cycles, so that
  the core sees the AHB reset. Otherwise a commit that was pending can still
  be copied when ``clk`` starts, with staging words written after the reset.

``rst_n`` can be released at any time, because the block synchronizes its
release into ``clk`` with two flops. ``hresetn`` must be released in step
with ``hclk``, as an AHB fabric does. It has the AHB input budget, and its
release is timed inside the block as a recovery path against ``hclk``.

Either clock may stop while its own reset is high. The other domain goes on
working. The core takes commands and windows and sends pixels with
``hclk`` stopped, and the AHB slave answers every transfer with ``clk``
stopped. A pending commit completes once both clocks run.

Either reset can be applied alone. The reset of each part of the block is
listed below. The full list of states is in the interface specification,
section 6.

.. table:: Reset of each part

   ================  ===========  ====================================  ==================================
   Part              Reset        Release                               First access after release
   ================  ===========  ====================================  ==================================
   Core and lanes    ``rst_n``    through two flops on ``clk``, done    a waiting command at the 4th
                                  at the 2nd ``clk`` edge after         ``clk`` edge, the first window
                                  ``rst_n`` rises, in test mode too     beat at the 5th
   AHB slave         ``hresetn``  as received, in step with ``hclk``    a transfer in the first ``hclk``
                                                                        cycle
   Commit handshake  either       each reset reaches the other domain   a commit once both sides are
                                  through two flops as a clear          clear
   Active banks      ``rst_n``    both banks zero                       a commit of each bank
   SRAM test result  ``rst_n``    ``test_bist_done`` and                the next test start
                                  ``test_bist_fail`` cleared
   Staging bank      none         unknown after power-up                a write over AHB
   ================  ===========  ====================================  ==================================

A core reset clears the datapath and the active coefficient banks and
cancels a pending commit, and leaves the AHB registers as they were. An AHB
reset clears the commit status and leaves the core running.

3. Interfaces
=============

Every stream port is a valid/ready pair on ``clk``. A sender must hold valid
and data stable until the transfer. The groups are listed below.

.. table:: Interface groups

   =====================  ======================  ==============================
   Group                  Partner                 Interface specification
   =====================  ======================  ==============================
   Window load            field-store reader      sections 2.2 and 3.1
   Tile command           DVE controller          sections 2.3 and 3.1
   Pixel output           pixel consumer          sections 2.4 and 3.2
   AHB-Lite slave         AHB fabric              section 4
   Test port              chip test controller    section 7
   =====================  ======================  ==============================

The DVE controller sends one command per tile. It sets the command's
``small`` bit where every tap footprint of the tile lies inside a window of
20 x 12 pixels at the origin it sends, and otherwise asks for a full window
of the shape that suits the tile. A lane's window store has four quarters,
of which a small window takes one and a full window two, so light tiles
sent with small windows let more tiles wait in the lanes. A command is held
while the coefficient bank it names has a commit pending, or while no lane
has room for its window, and commands are accepted in order, so a held
command also holds those behind it. Every accepted command gives exactly
16 h pixels for a tile of h rows.

The pixel consumer may drive ``pix_ready`` in any pattern. No pixel is lost or
repeated while it is low. Pixels of one tile leave in raster order, while
pixels of different tiles may interleave, so the consumer places each pixel by
its tag and index. The block does not need tags to be unique among tiles in
flight, but a consumer that sorts by tag does.

3.1 Window reader
-----------------

The field-store reader must keep the following rules:

- one window for every accepted tile command, sent in the order in which the
  commands were accepted
- every window of a full-window command 128 beats long, including the 8
  padding beats of a tall window, and every window of a small-window
  command 64 beats long, including its 4 padding beats
- ``win_first`` high on the first beat of each window and low on the others,
  with ``win_tag`` equal to the command's tag on that beat
- a tag not reused for a new command while a window sent for an earlier
  command with that tag could still arrive
- every window sent without gaps, for the rates of section 7.1

A window of the wrong length breaks the framing. A 64-beat window for a
full command takes the start of the next window, and the following windows
are then discarded while their commands stall until a core reset (interface
specification, section 3.1). A gap inside a window is allowed, but it lets
a pixel start between two beats, so the lane is held longer than the window
needs.

After a core reset, ``win_ready`` stays low until the first new command is
accepted. The windows of the discarded tiles are then dropped at one beat a
cycle, because their tags match no waiting command, and the reader may also
stop them at any beat. A tag of a discarded tile must not be used for a new
command until no beat can still arrive of any window that the reader had
started or queued for the discarded tiles, up to 16 windows or 2,048 beats.

3.2 Coefficient commit
----------------------

Coefficients are written into the staging bank over AHB and copied into one of
the two active banks by a commit. Tiles of one field name one bank, and
software loads the other bank for the next field. The sequence is:

1. Read ``STATUS`` and check that ``PENDING`` and ``CORE_RESET`` are 0.
2. Write the eighteen coefficient registers ``CUR_A`` to ``CUR_I`` and
   ``PRV_A`` to ``PRV_I`` (formats in the transform specification).
3. Write the idle bank's number to ``COMMIT``.
4. Poll ``STATUS`` until ``PENDING`` is 0.
5. If ``DONE`` is 1, send the tile commands that use that bank. If
   ``CANCELLED`` is 1, wait until ``CORE_RESET`` is 0 and go back to step 3.
   The staging bank still holds the set.
6. Clear ``DONE`` or ``CANCELLED`` by writing 1 to it, if needed.

A write to the staging bank while ``PENDING`` is set, a commit written while
``PENDING`` or ``CORE_RESET`` is set, and any transfer that is not 32 bits
wide get an ERROR response and change nothing.

Both active banks are zero after a core reset, so software must commit both
again before sending tiles. An AHB reset during a pending commit clears
``PENDING``, and the copy has then either been made completely or not at all.
Software cannot tell which, so it must commit that bank again. The staging
bank still holds the set, because no staging write is taken while
``PENDING`` is set. An AHB reset that cuts a staging write leaves the word
being written unknown, and every other staging word keeps its value, so
software must write that word again.

4. Port budgets
===============

Every budget is counted from the clock's arrival at the block's port
registers (section 1), with an sg13g2_buf_4 driving each input and 10 fF on
each output. The budgets are the specification's and are listed below. The
ready signals have their own budgets, in the direction opposite to the rest
of their group.

.. table:: Port budgets

   ====================================  =====  =======  ===========================
   Ports                                 Dir    Clock    Budget
   ====================================  =====  =======  ===========================
   ``win_valid``, ``win_first``,         in     clk      3.3 ns input delay
   ``win_tag``, ``win_data``
   ``win_ready``                         out    clk      3.3 ns output delay
   ``cmd_valid``, ``cmd_data``           in     clk      3.7 ns input delay
   ``cmd_ready``                         out    clk      3.7 ns output delay
   ``pix_valid``, ``pix_data``           out    clk      3.0 ns output delay
   ``pix_ready``                         in     clk      3.0 ns input delay
   ``ahb_*`` inputs, ``hresetn``         in     hclk     5.0 ns input delay
   ``ahb_*`` outputs                     out    hclk     5.0 ns output delay
   ``test_bist_done``,                   out    clk      3.0 ns output delay
   ``test_bist_fail``
   ====================================  =====  =======  ===========================

``win_ready`` and ``cmd_ready`` come straight from registers. ``pix_ready``
passes a few gates into the output register, its skid entry and the lane
grant registers, and never reaches a lane. ``rst_n`` and ``test_bist_start``
are asynchronous, and each is bounded to one ``clk`` period (7.407 ns) up to
its synchronizer. ``test_mode`` and ``scan_en`` are static in functional
operation. There they and the scan ports keep the window budget, and the
ports of chain 19 the AHB budget, so that every port is constrained.

In scan shift every scan port has 8.0 ns input or output delay, a fifth of
the 40 ns shift period, against ``clk`` for chains 0 to 18 and against
``hclk`` for chain 19. The other ports keep their functional budgets.

The lane's ports meet spine registers next to its port group. Its own
budgets, for use of the partition on its own, are 1.5 ns input and 2.5 ns
output delay, 2.5 ns on ``rst_n`` and 10.0 ns on the scan ports in shift
(signoff/quinoa_lane.toml).

5. Physical data
================

5.1 Outline and layers
----------------------

The die, the lane outline and the layers are listed below, as planned and as
built in run 37.

.. table:: Outline and layers

   ========================  ================================  ================================
   Item                      Planned                           Built
   ========================  ================================  ================================
   Die                       about 3,060 x 1,870 um            3,542.40 x 1,989.12 um
   Lane outline              about 1,360 x 907 um              1,441.44 x 960.96 um
   Lanes                     two west and two east of the      ``u_lane0`` and ``u_lane1`` at
                             spine, the eastern pair mirrored  x 20.16 um, ``u_lane2`` and
                                                               ``u_lane3`` at x 2,080.80 um
                                                               (mirrored), the northern pair
                                                               at y 1,008.00 um, the southern
                                                               at y 20.16 um
   Gap between the lanes     30 um or less                     26.88 um
   Top signal layers         up to TopMetal1                   up to TopMetal1
   Lane signal layers        Metal1 to Metal4                  Metal2 to Metal4 routed
   Power layer               TopMetal2 alone                   TopMetal2 alone
   ========================  ================================  ================================

5.2 Pins
--------

The pins below are read from the final DEF of each level with
``scripts/pin_table.py build/quinoa_mbe/pnr/10_finish.def
build/quinoa_lane/pnr/10_finish.def`` (run 37). Positions are pin centres,
measured along the edge from its lower or left end. The top's pins are
listed first.

.. table:: Pins of quinoa_mbe (3542.40 x 1989.12 um), along each edge from its lower or left end

   =====  ======  ===========  ====  =========  =======  ==========
   Edge   Layer   Group        Pins  From (um)  To (um)  Pitch (um)
   =====  ======  ===========  ====  =========  =======  ==========
   north  Metal4  ``win_*``    204   1478.88    2063.52  2.88
   west   Metal5  ``test_*``   7     901.32     906.36   0.84
   west   Metal5  ``scan_*``   41    907.20     940.80   0.84
   west   Metal5  ``cmd_*``    66    945.00     999.60   0.84
   west   Metal5  ``rst_n``    1     1003.80    1003.80
   west   Metal5  ``clk``      1     1004.64    1004.64
   west   Metal5  ``hresetn``  1     1008.84    1008.84
   west   Metal5  ``hclk``     1     1009.68    1009.68
   west   Metal5  ``ahb_*``    93    1010.52    1087.80  0.84
   south  Metal4  ``pix_*``    66    1475.04    2067.84  9.12
   =====  ======  ===========  ====  =========  =======  ==========

The window load pins are spread over 584.64 um of the north edge above the
spine and the pixel pins over 592.80 um of the south edge. The west pins,
AHB with ``hclk`` and ``hresetn``, ``clk``, ``rst_n``, the tile commands and
the test port, take 186.48 um centred on the gap between the western lanes
(981.12 to 1,008.00 um). The east edge has no pins. The lane's pins are
listed below. They are all on its east edge, which faces the spine in
``u_lane0`` and ``u_lane1`` and, mirrored, in ``u_lane2`` and ``u_lane3``.

.. table:: Pins of quinoa_lane (1441.44 x 960.96 um), along each edge from its lower or left end

   ====  ======  =============  ====  =========  =======  ==========
   Edge  Layer   Group          Pins  From (um)  To (um)  Pitch (um)
   ====  ======  =============  ====  =========  =======  ==========
   east  Metal3  ``pixel_*``    66    60.06      196.56   2.10
   east  Metal3  ``test_mode``  1     216.72     216.72
   east  Metal3  ``scan_*``     9     218.82     235.62   2.10
   east  Metal3  ``rst_n``      1     237.72     237.72
   east  Metal3  ``clk``        1     239.82     239.82
   east  Metal3  ``busy``       1     241.92     241.92
   east  Metal3  ``bist_*``     3     244.02     248.22   2.10
   east  Metal3  ``work_*``     96    268.38     467.88   2.10
   east  Metal3  ``load_*``     197   488.04     899.64   2.10
   ====  ======  =============  ====  =========  =======  ==========

5.3 Supply
----------

The supply pins of both levels are straps. The top's are its TopMetal2
straps, 20 um wide, and the lane's its Metal5 straps, which the top's
TopMetal1 straps (4 um wide, 100 um apart on each net) cross and join. The
via stacks from the rails up to TopMetal1 are four cuts wide. The pins are
listed below from the same DEF files of run 37.

.. table:: Supply pins of quinoa_mbe, first and last strap from the lower or left edge

   ===  =========  =========  ======  ==========  ==========  ===========  ==========  =========
   Net  Layer      Direction  Shapes  Width (um)  Pitch (um)  Length (um)  First (um)  Last (um)
   ===  =========  =========  ======  ==========  ==========  ===========  ==========  =========
   VDD  TopMetal2  east-west  20      20.00       100.00      3532.80      78.78       1978.78
   VSS  TopMetal2  east-west  20      20.00       100.00      3532.80      28.78       1928.78
   ===  =========  =========  ======  ==========  ==========  ===========  ==========  =========

.. table:: Supply pins of quinoa_lane, first and last strap from the lower or left edge

   ===  ======  =========  ======  ==========  ==========  ===========  ==========  =========
   Net  Layer   Direction  Shapes  Width (um)  Pitch (um)  Length (um)  First (um)  Last (um)
   ===  ======  =========  ======  ==========  ==========  ===========  ==========  =========
   VDD  Metal5  east-west  31      2.00        30.24       1431.84      26.46       933.66
   VSS  Metal5  east-west  32      2.00        30.24       1431.84      11.34       948.78
   ===  ======  =========  ======  ==========  ==========  ===========  ==========  =========

Each rail has six taps on TopMetal2, three on the north edge and three on
the south edge. The chip's grid must feed the block at those taps, because
sign-off solved the top's drop with the block fed there alone. The abstract
shows every TopMetal2 strap as a supply pin, and more connections can only
lower the drop. The taps, measured from the die's lower left corner, are
listed below.

.. table:: Supply taps

   ====  ==============================  ===============  ===============
   Net   x (um)                          North y (um)     South y (um)
   ====  ==============================  ===============  ===============
   VDD   590.40, 1,771.20, 2,952.00      1,978.78         78.78
   VSS   590.40, 1,771.20, 2,952.00      1,928.78         28.78
   ====  ==============================  ===============  ===============

Measured from the taps, the block's static drop is limited to 1.6% of the
supply at the 16-tap workload's power (0.8% at the top and 0.8% in a lane),
which is 2% at 1.25 times that power. The drop of the chip's own grid up to
the taps comes on top of that. The figures of run 37 are listed below at
the slow corner (1.08 V, 125 C), which binds every drop target. They come
from sign-off's own run of each level and the drop runs of ``make
signoff`` (``check-peak-power``). They rest on the project's SRAM model and
are derived, with the typical corner's, in the results document.

.. table:: Supply figures (run 37, slow corner, project's SRAM model)

   ==================================  =====================================================
   Figure                              Value
   ==================================  =====================================================
   Workload power                      162.5 mW, lanes and SRAMs included
   Current a tap                       21.2 to 28.1 mA, 35.1 mA at most at 1.25 times
   Static drop at the top              0.601% on VDD and 0.568% on VSS
   Static drop in a lane               0.107% on VDD, 0.088% on VSS
   Summed drop at a lane's cells       0.708% on VDD, 0.630% on VSS
   Summed drop at 1.25 times           0.885% on VDD, 0.787% on VSS, limit 2%
   Peak power (``rate`` run)           170.2 mW, 1.054 times the workload in the power check
   Summed drop at 1.25 times the peak  0.928% on VDD, 0.810% on VSS, solved on the run's
                                       own activity, limit 2%
   Top's share in the ``rate`` run     0.700% on VDD and 0.619% on VSS, limit 0.8%
   Standard-cell power in idle         9.78 mW, 0.105 of the workload's 93.48 mW (0.106 at
                                       the typical corner)
   ==================================  =====================================================

The workload run is the peak of the per-tap work, as the specification
defines the peak. The ``rate`` run, at a mean of 7 taps, runs the per-pixel
units about twice as often and draws slightly more, so the drop at 1.25
times the peak is also solved on its own activity, with every lane at the
larger of the lane run's power and the largest lane's (run 37). A stream
at 7 taps on every pixel is not measured (results document, section 8).

6. Test port
============

6.1 Scan
--------

In scan shift ``test_mode`` and ``scan_en`` are 1 and both clocks run at
25 MHz. With ``test_mode`` high the SRAM functional ports are disabled. The
resets act as in functional operation, and ``rst_n`` and ``hresetn`` must be
high, with ``rst_n`` high for two ``clk`` edges before shift starts, so that
the core reset is released. The two flops of the core reset synchronizer are
not on a chain. Scan ports 4k to 4k+3 pass straight through lane k. The
chains are listed below with their lengths in flops, as the scan step of the
flow built them and the floorplan checks counted them in run 37. The final
netlists of run 37 hold the same chains, traced from each scan output back
to its scan input.

.. table:: Scan chains (run 37)

   ==============  ============  ========  ==============================
   Scan ports      Level         Clock     Length
   ==============  ============  ========  ==============================
   0 to 15         lane k owns   ``clk``   1,118 each
                   4k to 4k+3
   16 to 18        top           ``clk``   1,846 each
   19              top           ``hclk``  598
   ==============  ============  ========  ==============================

The chains hold every flop of the synthesized netlists but those two, 4,472
in each lane and 6,136 in the top. The spare flops are on no chain. The
longest chain needs 1,846 shift cycles, 73.84 us at 25 MHz. The scan-shift
check (make target ``check-scan-shift``) shifted a pattern through all 4
lane chains and all 20 top chains of the final netlists in run 37.

6.2 SRAM test
-------------

Each lane tests its four SRAMs with March C- through their test ports, and
all four lanes run at once. The test port is used as follows.

1. Hold ``test_mode`` and ``scan_en`` at 0, keep ``clk`` running and both
   resets released.
2. Wait until the block is idle, with every pixel of every accepted tile
   delivered, and send no tile command until the test is done.
3. Raise ``test_bist_start`` and hold it high for at least three ``clk``
   cycles. It is synchronized into ``clk``, so it may come from any clock.
4. ``test_bist_done`` falls as the lanes start, and rises 2,574 ``clk``
   cycles after ``test_bist_start`` rose (testbench run ``bist``, run 37).
5. Read ``test_bist_fail``, whose bit k is 1 when lane k found a fault.

``test_bist_done`` and ``test_bist_fail`` hold until the next start or a
core reset, which clears them. The window store contents are lost, and every
later tile brings its own window as usual.

7. Limits and open items
========================

7.1 Known limits
----------------

The limits below stand for release 1.2, whose layouts and figures are
those of run 37.

- The RTL holds the 62.2 Mpixel/s of 1080i on the three mixes of the
  locked goals (table below). The worst mix in the testbench, 15, 1, 1, 4,
  1, 1, 16 and 16 taps repeated, runs at 64.09 Mpixel/s (``correlated``
  run, sign-off's bench check in run 37). The lowest mix within the
  eight-tile rule that searches of the cycle model found, 3, 1, 1, 3, 1,
  15, 16 and 16 taps repeated, runs at 62.50 Mpixel/s with small windows
  up to 4 taps (specification, section 4.2). The search does not show that
  no lower mix exists. Heavier traffic stalls the dispatcher, which holds
  ``cmd_ready`` low, and no pixel is lost.
- The rates are measured with small windows for light tiles whose every
  tap footprint fits 20 x 12 pixels. A picture rotated or shrunk so far
  that its light tiles need full windows runs the alternating mix at 63.74
  Mpixel/s and the clustered mix at 67.33 in the testbench (``latency``
  run, sign-off's bench check in run 37). Other mixes within the eight-tile
  rule run below 62.2 Mpixel/s with full windows: three 16-tap tiles in a
  row (16, 16, 16, 1, 1, 4, 1 and 1 taps) at 60.36 in the testbench (run
  39), and searches of the cycle model find mixes down to 59.84
  (specification, section 4.2). This is an open item. The rates assume
  windows sent without gaps (section 3.1).
- With four lanes sharing the pixel merge, a pixel can wait in its lane's
  output queue with ``pix_ready`` high. ``make bench-latency`` on commit
  947257c, whose lane and dispatcher are those of release 1.2, gives up to
  N + 24 cycles from its take to the lane port in the ``latency`` run and
  up to N + 23 in the worst mix of the ``correlated`` run (specification,
  section 3.3). The N + 16 of the specification holds without
  backpressure at the lane port, at N + 11 or N + 12 for every pixel alone
  in the block.
- A window of 64 beats for a full command breaks the window framing, and
  the block's later commands stall until a core reset (section 3.1). No
  test drives a window of the wrong length.
- The flow holds every antenna ratio 20% under the kit's limits, also
  after an ECO that reroutes nets, and the check on each filled GDS fails
  at 10% under them. The worst gates read 159.9 at the top and 157.7 in
  the lane, against 200 (run 37).
- The worst slew with the fill extracted is 0.856 ns in the lane, at a
  repair buffer on the SRAM test's write data, and 0.872 ns at the top, at
  a repair buffer on a ``cmd_data`` input (run 37, ``check-fill-timing``).
  Both are within the 1.0 ns limit. The lane's is over the 0.85 ns that
  the lane's ECO stage aims for with the fill in place. The reset and
  scan-enable nets are planned trees (specification, section 5.6), and
  neither is among the worst.
- With the fill extracted, the top's setup slack is +0.641 ns and its
  hold slack +0.088 ns (run 37). Sign-off's slacks without the fill are
  +0.789 and +0.085 ns.
- The lane's timing views are written on the router's own extraction,
  against which the top's layout was built, while the lane's SPEF files
  are the open extraction that sign-off runs. With the router's
  parasitics the lane's registers are clocked up to 8.9 ps later at the
  slow corner (run 22), so a top analysed with the lane's views sees the
  lane's port timing up to that much apart from a flat analysis with the
  lane's SPEF files. Sign-off of the top reads the same views.
- The 2% drop limit is shown for the ``workload`` and ``rate`` runs, not
  for every traffic, at the slow and typical corners, on the project's
  SRAM model (results document, section 4). A stream at 7 taps on every
  pixel is not measured. Each level keeps its 0.8% share in both runs,
  the top with 0.700% on VDD in the ``rate`` run at the slow corner (run
  37).
- The lane is placed at 54.8% of its core, against the 53% of the
  requirements. The 16-item work queue came after the outline was locked,
  and the lane keeps the locked outline of 1,441.44 x 960.96 um. The
  floorplan check passes with this open item (run 37,
  ``check-lane-floorplan``).
- The block must be idle for the SRAM test, and the test erases the window
  store.

The sustained rates of the locked goals are listed below against the
specification's 62.2 Mpixel/s, as sign-off's bench check took them for
release 1.0.1 in run 26, for release 1.1 in run 28 and for release 1.2 in
run 37. Each equals the cycle model's figure to the cycle. Every eight
tiles of these mixes average 7 taps or less.

.. table:: Sustained rates of the locked goals

   ===========  ============================================  ========  ========  ========  ======
   Mix          Tap counts of successive tiles                1.0.1     1.1       1.2       State
                                                              Mpixel/s  Mpixel/s  Mpixel/s  in 1.2
   ===========  ============================================  ========  ========  ========  ======
   rate         means of 3.5 to 10.5 a tile, light and heavy  62.84     64.68     66.72     met
                in turn
   alternating  1 and 13 in turn                              57.43     63.83     66.50     met
   clustered    16, 16, 16, 3, 1, 1, 1, 1 and 2, repeated     50.25     65.70     66.61     met
   ===========  ============================================  ========  ========  ========  ======

7.2 Not checked
---------------

The following were not checked:

- power and static drop at the fast corner, with the kit's SRAM model, in
  the SRAM test and in scan shift
- current density and electromigration in either grid
- the chip's grid up to the taps, and the block in a timing or drop
  analysis of the whole chip
- top mutant 20, which survives sign-off's mutant run, not proved to change
  no port with every lane held to the lane's release rule; the other three
  survivors are proved (``check-mutant-proofs``, run 37), and the release
  rule itself is proved by induction (``check-release-rule``, run 37)
- timing with the metal fill in sign-off itself, which extracts from the
  DEF (``check-fill-timing`` times both levels at the slow and fast corners
  with the fill extracted as grounded instead, and passed in run 37)

8. Hand-off package
===================

Each level is handed over as one folder, build/quinoa_lane/handoff for the
lane and build/quinoa_mbe/handoff for the top. ``make handoff`` builds both
from a clean checkout. The lane is built first, the top is then routed and
filled against the lane's views in the lane's folder, the top's spares and
decap are checked, and both folders are checked against their manifests.
None of the files is committed.

Each folder holds the files listed below, where LEVEL stands for
``quinoa_lane`` or ``quinoa_mbe``.

.. table:: Files of each hand-off folder

   ================================  ==========================================================
   File                              Content
   ================================  ==========================================================
   LEVEL.gds                         layout with filler, decap and spare cells and with metal,
                                     active and poly fill, the top's with the lanes' own GDS
                                     merged in
   LEVEL.lef                         abstract with signal pins and supply pins, Metal5 at the
                                     lane and TopMetal2 at the top
   LEVEL_slow_1p08V_125C.lib         timing view at 1.08 V, 125 C
   LEVEL_typ_1p20V_25C.lib           timing view at 1.20 V, 25 C
   LEVEL_fast_1p32V_m40C.lib         timing view at 1.32 V, -40 C
   LEVEL.v                           routed netlist with spare and tie cells, without fill and
                                     decap, for timing and simulation
   LEVEL.physical.v                  physical netlist with supply pins and every cell of the
                                     layout, for LVS
   LEVEL.slow_1p08V_125C.spef,       parasitics of each corner, from the open extraction that
   LEVEL.typ_1p20V_25C.spef,         sign-off runs
   LEVEL.fast_1p32V_m40C.spef
   LEVEL.MODE.CORNER.sdc             constraints of the functional (``func``) and scan shift
                                     (``shift``) modes at each corner of the timing views,
                                     with the clock arrival as numbers (section 8.2)
   LEVEL.spares.txt                  spare-cell map (section 9.1)
   MANIFEST.tsv                      size, checksum and commit of every other file (section 8.1)
   ================================  ==========================================================

The sizes of the files of run 37, as its manifests list them, are given
below. The sizes of the SDC files are given in section 8.2.

.. table:: Sizes of the hand-off files (run 37)

   ==========================  ===================  ==================
   File                        quinoa_lane (bytes)  quinoa_mbe (bytes)
   ==========================  ===================  ==================
   LEVEL.gds                            43,436,764         128,057,870
   LEVEL.lef                               174,222             209,920
   LEVEL_slow_1p08V_125C.lib               943,175           1,199,336
   LEVEL_typ_1p20V_25C.lib                 945,173           1,206,649
   LEVEL_fast_1p32V_m40C.lib               944,010           1,193,195
   LEVEL.v                               3,538,353           6,257,812
   LEVEL.physical.v                      7,318,371          10,664,672
   LEVEL.slow_1p08V_125C.spef           27,560,580          51,577,456
   LEVEL.typ_1p20V_25C.spef             27,560,579          51,577,455
   LEVEL.fast_1p32V_m40C.spef           27,560,580          51,577,456
   LEVEL.spares.txt                        283,673             413,028
   ==========================  ===================  ==================

The SPEF files are written by scripts/extract_parasitics.tcl, which runs
the open extractor on the final DEF with the platform's rules, as sign-off
does. On run 37's layouts they equal sign-off's own parasitics line for
line below the header, apart from the typical file's unit line (``1.0 PF``
against ``1 PF``). The parasitics are extracted without metal fill.
The slow and fast files are the nominal extraction with every capacitance
scaled by 1.12 and 0.88.

Each timing view is written in a session of its own, with propagated clocks
and the parasitics of that corner. The top's views take the top's SPEF
files and hold the lane's view of the same corner. The lane's views take
the router's own extraction of the final database, which reads about 3%
more capacitance, because the top's layout is built against them. Views
written on the open extraction gave the top another final layout in a
trial rebuild.

The physical netlist is written with ``write_verilog -include_pwr_gnd`` and
no cell left out, so it holds the fill, decap, antenna diode, tie and spare
cells that the GDS holds, each with its ``VDD`` and ``VSS`` pins. The kit
has no well tap or end cap cells, so the layout holds none. At the top,
each lane is an instance of ``quinoa_lane``, whose physical netlist is the
one in the lane's folder. Metal, active and poly fill are drawn into
the GDS alone and hold no device.

8.1 Manifest
------------

MANIFEST.tsv is written by make after every file of its folder is up to
date. It is a tab-separated table with a column line and one line for each
file, in the columns listed below.

.. table:: Manifest columns

   ==========  ==================================================================
   Column      Content
   ==========  ==================================================================
   file        name within the folder
   bytes       size in bytes
   sha256      SHA-256 checksum in hexadecimal
   commit      commit of the checkout that built the file, followed by
               ``-dirty`` if that checkout held changes that were not committed
   ==========  ==================================================================

A file keeps its commit for as long as its size and checksum stay the same,
so a commit that rebuilds only some of the files changes only their lines.
A file listed from a dirty checkout takes the present commit when it is
listed again from a clean one. The writer refuses a folder that holds a
file the build does not make, so make first removes the copied SDC files
and clock_arrival.tcl that folders of earlier hand-offs hold.

``make check-handoff`` checks both folders, or those named in
``HANDOFF_FOLDERS``, and fails if a listed file is missing or differs in
size or checksum, if the folder holds a file that is not listed, or if a
line of the manifest does not parse. ``make handoff`` ends with this check.

8.2 Constraints
---------------

Each folder holds one SDC file for each mode and corner. A file holds the
clocks, uncertainties, derates, case analysis, drivers, loads, limits and
exceptions of the level's own constraints (constraints/LEVEL.MODE.sdc),
with every object named in full, and can be read by any SDC reader with
nothing else installed.

The level's own constraints count each port budget from the clock's
arrival at the port register nearest the mean arrival (section 1), which
the sign-off command's clock arrival procedures (sdc.tcl) find in the
session. In the hand-off files that arrival is written as numbers. Every port delay counts from the clock's ideal edge
at its port. An input delay is the budget plus the reference register's
arrival, and an output delay is the budget minus it, with the late arrival
in the ``-max`` delay and the early arrival in the ``-min`` delay. The
timer takes a reference pin's arrival in the same way on both sides of a
check and gives such a path no reconvergence credit, so the numbers time
every port exactly as the reference pin does. The reference pin and its
arrivals are written in the header of each file. Those of run 37 are
listed below.

.. table:: Reference register arrivals in the hand-off SDC files (run 37)

   ===============  ========  ===========  ===================================================  ========  ========
   Level            Clock     Corner       Reference pin                                        Early ns  Late ns
   ===============  ========  ===========  ===================================================  ========  ========
   ``quinoa_lane``  ``clk``   slow         ``u_work_queue.items[3][53]``                        1.001     1.107
   ``quinoa_lane``  ``clk``   typical      ``u_output_queue.label[0][5]``                       0.643     0.711
   ``quinoa_lane``  ``clk``   fast         ``u_load_port.beat_data[2][59]``                     0.445     0.491
   ``quinoa_mbe``   ``clk``   slow         ``u_banks.bank1_coefficients[175]``                  1.851     2.045
   ``quinoa_mbe``   ``clk``   typical      ``u_load_spine.g_port[1].port_data[114]``            1.185     1.310
   ``quinoa_mbe``   ``clk``   fast         ``u_transform.result_work[85]``                      0.815     0.901
   ``quinoa_mbe``   ``hclk``  slow         ``u_ahb_slave.staging[9][12]``                       0.912     1.008
   ``quinoa_mbe``   ``hclk``  typical      ``u_ahb_slave.staging[0][26]``                       0.598     0.660
   ``quinoa_mbe``   ``hclk``  fast         ``u_ahb_slave.staging[16][1]``                       0.423     0.468
   ===============  ========  ===========  ===================================================  ========  ========

Each pin is the clock pin of the named register. The files of both modes
take the same pins and arrivals.

A file is written by scripts/handoff_sdc.tcl in a router session of one
corner on the level's final database, with that corner's Liberty, the
lanes' timing views at the top, and the folder's own SPEF files. The
router's own extraction reads about 3% more capacitance and put the clock
arrival at the slow corner 8.9 ps late in the lane and 37.3 ps late at
the top (run 22).

``make check-handoff-sdc`` reads the files of each level in OpenSTA, one
session for each mode and corner, from an empty environment whose ``PATH``
holds no sign-off command. Each session reads the hand-off netlist, SPEF
and SDC of the folder with the Liberty of sign-off's own run, and compares
two sets of slacks with that run. The first is the port slacks, the worst
slack at every output port and at every endpoint whose worst path starts
at an input port. The second is every endpoint that sign-off times, each
with its check, grouped by check and capturing clock (setup, hold,
recovery, removal, output setup and output hold of ``clk`` and ``hclk``),
internal paths included. The check fails on a port slack or a group's
worst slack more than 5 ps from sign-off's, on a port or endpoint timed on
one side only, on a missing file, on a line of sign-off's report that
does not parse, and on a session that ends without its verdict. Pointed
at the folders of release 1.1, whose SPEF files were the router's
extraction, it failed all 12 sessions, by up to 85.8 ps on a group's worst
slack and 138.9 ps on a port slack.
``make signoff`` runs it after the sign-off runs. The sizes of the files
and the check's results in run 37 are listed below.

.. table:: Hand-off SDC files and their check (run 37)

   ===============  ======  ===========  ===========  =====  ======  ========  ======  =========  ========
   Level            Mode    Corner       Size, bytes  Ports  Slacks  Port, ps  Groups  Endpoints  Group,
                                                                                                   ps
   ===============  ======  ===========  ===========  =====  ======  ========  ======  =========  ========
   ``quinoa_lane``  func    slow              60,094    372   3,726  -0.2           6     21,684  +0.2
   ``quinoa_lane``  func    typical           60,088    372   3,989  +0.2           6     21,684  +0.2
   ``quinoa_lane``  func    fast              60,094    372   4,010  -0.1           6     21,684  -0.1
   ``quinoa_lane``  shift   slow              60,262    372   3,726  +0.2           6     21,212  +0.2
   ``quinoa_lane``  shift   typical           60,256    372   3,989  +0.2           6     21,212  +0.2
   ``quinoa_lane``  shift   fast              60,262    372   4,010  -0.1           6     21,212  -0.1
   ``quinoa_mbe``   func    slow             148,003    441   3,976  -0.3          12     30,481  -0.3
   ``quinoa_mbe``   func    typical          147,997    441   3,959  -0.1          12     30,481  +0.1
   ``quinoa_mbe``   func    fast             148,003    441   3,933  -0.2          12     30,481  +0.2
   ``quinoa_mbe``   shift   slow             148,012    441   3,976  -0.3          12     30,482  +0.3
   ``quinoa_mbe``   shift   typical          148,005    441   3,959  -0.1          12     30,482  +0.1
   ``quinoa_mbe``   shift   fast             148,011    441   3,933  +0.2          12     30,482  +0.2
   ===============  ======  ===========  ===========  =====  ======  ========  ======  =========  ========

Ports are those with a port slack on both sides, and slacks the compared
rows of sign-off's report. A difference is the hand-off views' slack less
sign-off's, the largest of any port and of any group's worst slack. No
endpoint differed by more than 0.3 ps.

9. Spare cells
==============

Each level carries its own spare cells for metal-only changes, in groups
placed on a grid of 190 um over the level's flops. The cells of one group
are listed below.

.. table:: Cells of a spare group

   ===================  =====
   Cell                 Count
   ===================  =====
   ``sg13g2_inv_1``     2
   ``sg13g2_inv_4``     1
   ``sg13g2_buf_4``     1
   ``sg13g2_nand2_1``   2
   ``sg13g2_nor2_1``    2
   ``sg13g2_a21oi_1``   1
   ``sg13g2_o21ai_1``   1
   ``sg13g2_mux2_1``    1
   ``sg13g2_xor2_1``    1
   ``sg13g2_dfrbpq_1``  2
   ===================  =====

Every input of a spare is tied low by an ``sg13g2_tielo`` cell of its
group, except the flops' ``RESET_B``, which is tied high by an
``sg13g2_tiehi`` cell. Each tie cell drives at most eight pins. The clock
pins of the spare flops hang on a leaf net of the clock tree, so a spare
flop is already clocked and timed. Every output is left open.

The specification asks for spares of 1% or more of the cell area at each
level, with no flop farther than 150 um from a group. The figures of run 37
are listed below, as the head lines of each level's spare-cell map give
them.

.. table:: Spare figures (run 37)

   ===========  ======  ======  =====  ====================================  ========================
   Level        Groups  Spares  Ties   Unused spares                         Farthest flop
   ===========  ======  ======  =====  ====================================  ========================
   quinoa_lane  35      490     175    1.48%, 7,493 of 504,860 um2           124.0 um, of 4,472 flops
   quinoa_mbe   51      714     255    1.29%, 10,919 of 849,453 um2          130.0 um, of 6,138 flops
   ===========  ======  ======  =====  ====================================  ========================

The share counts the spares that are still unused, without their tie
cells, against every standard cell other than fill and decap. The distance
runs from the centre of each flop to the mean centre of the unused spares
of the nearest group. The flow's own stage summary counts the tie cells too,
and so gives 1.74% in the lane and 1.50% at the top.

9.1 Spare-cell map
------------------

LEVEL.spares.txt is generated by scripts/spare_map.tcl from the level's
final database, with the figures of the spare check. Its head lines start
with ``#``. The first names the level and the script, and the next give the
share, the farthest flop with its group, the counts of groups, spare cells,
tie cells, spares in use and untied inputs, and a note on the columns. A
column line follows, then one line for every pin of every spare and tie
cell, sorted by group and instance. The columns are listed below.

.. table:: Spare-cell map columns

   ==========  ==================================================================
   Column      Content
   ==========  ==================================================================
   group       group number
   instance    instance name, ``spare_`` followed by the group number
   master      cell
   x_um, y_um  origin of the cell in um, from the level's origin
   orient      orientation of the cell
   power       net on the cell's ``VDD`` pin
   ground      net on the cell's ``VSS`` pin
   pin         pin of the cell
   dir         ``in`` or ``out``
   net         net on the pin, or ``-`` where there is none
   source      for an input, the instance that drives its net (a tie cell or
               a clock buffer) or the supply net it is on
   state       for an input, ``low`` or ``high`` when tied by a tie cell or
               on a supply net, ``clock`` on the clock tree, ``driven`` by any
               other cell and ``open`` when unconnected, for an output of a
               spare ``free`` or ``used``, and for the output of a tie cell
               its level
   ==========  ==================================================================

The lines of one spare flop in the lane's map of run 37 are shown below.

.. code-block:: text

   group instance                     master                x_um      y_um orient power ground pin     dir net                            source                       state
   0     spare_0_dfrbpq_1_12          sg13g2_dfrbpq_1     186.72    158.76 MX     VDD   VSS    CLK     in  clknet_leaf_104_clk            clkbuf_leaf_104_clk          clock
   0     spare_0_dfrbpq_1_12          sg13g2_dfrbpq_1     186.72    158.76 MX     VDD   VSS    D       in  spare_0_tielow_2_net           spare_0_tielow_2             low
   0     spare_0_dfrbpq_1_12          sg13g2_dfrbpq_1     186.72    158.76 MX     VDD   VSS    RESET_B in  spare_0_tiehigh_0_net          spare_0_tiehigh_0            high
   0     spare_0_dfrbpq_1_12          sg13g2_dfrbpq_1     186.72    158.76 MX     VDD   VSS    Q       out -                              -                            free

9.2 Metal-only changes
----------------------

A metal-only change takes spares from the map of the level whose logic
changes. A change inside a lane uses the lane's spares and changes the
lane's GDS, which the top then merges again. A change in the top's own
logic uses the top's spares. No cell is added, moved or removed, so only
metal and via layers change. The steps are:

1. Choose a spare of the needed cell near the logic that changes, with its
   output ``free``. Every flop lies within 150 um of a group.
2. Disconnect each input that the new function uses from its tie net, as
   named in the map's source column, and connect it to its new net. Connect
   the output to its loads. Unused inputs stay tied, and a spare flop keeps
   its clock and its ``RESET_B`` tie unless the change needs them.
3. Route again only the nets whose connections changed, with every other
   wire kept as it is.
4. Run the finishing stage, the hand-off package and the sign-off of the
   level again. The GDS is streamed and filled again, because fill is drawn
   only into the GDS. The parasitics, netlists, spare map and manifest are
   written again, and sign-off checks timing in every mode and corner, DRC
   and LVS on the new GDS.

Steps 2 and 3 are done by the procedure ``reconnect_spare`` of
flow/common/eco.tcl, called in a session on the routed database of the
level. Its connections are pairs of a spare pin and either a net, which the
pin joins, or a load pin, ahead of which the spare is spliced. It fails if
any cell was added, moved or resized. An example call is shown below.

.. code-block:: text

   reconnect_spare spare_0_buf_4_3 {A u_source_window.capture_data[110] X _16488_/A} \
     spare_ $signal_layers $congestion_report $drc_report

A spare that has been taken shows ``used`` on its output in the new map,
and the spare check no longer counts it in the share.
