.. ==========================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ==========================================================================

=============================
Quinoa-MBE design review
=============================

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each worked concrete cases through it step by step
and reported only faults that a case showed. The plan was then corrected. A
second review of the corrected plan found six more faults (rows 13 to 18), and
the plan was corrected again. After trial synthesis and placement changed the
top's size, the floorplan and FRACTION_BITS, the changed plan was reviewed in
the same way (rows 19 to 22). Release 1.1 changed the architecture for the
rate, and its plan was reviewed in the same way (section 2). The
specification (doc/specification.rst) and the interface specification
(doc/interface.rst) hold the result.

1. Findings
===========

Every finding is listed below with the run or check that covers it. Run names
are those of the testbench (specification, section 12.1).

.. list-table:: Review findings
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A commit was applied whenever the transform unit happened to be
       empty, for example while ``pix_ready`` was low and the credits were
       spent, or while tiles waited for windows. Pixels of one tile could
       then use two coefficient sets, and a commit written just before a
       field's first tile could land after it.
     - serious
     - Two active banks, a bank named in every tile command, a copy only
       when no accepted tile uses the bank, and software waits for the
       commit status before sending tiles that use it.
     - ``commit`` run
   * - 2
     - With a toggle synchronizer, an AHB reset after an odd number of
       commits looked like a new request, and the core copied a staging bank
       that was being cleared or rewritten. After a core reset the outcome
       depended on how many commits came before.
     - serious
     - The commit request, acknowledge and their synchronizers are cleared
       by either reset. The staging bank has no reset and is locked while a
       commit is pending. Both active banks are zero after a core reset.
     - ``core_reset`` and ``ahb_reset`` runs, each with a commit pending
       after odd and even commit counts
   * - 3
     - The fabric may start a transfer on the first ``hclk`` edge after
       ``hresetn`` is released. A two-flop synchronizer held the slave in
       reset for that address phase, so the write was dropped but answered
       OKAY.
     - serious
     - The ``hclk`` logic uses ``hresetn`` as received, with its release
       timed as a recovery path. It is synchronized only into ``clk``.
     - ``ahb_reset`` run (write and read in the first cycle), recovery
       slack at sign-off
   * - 4
     - The load bus had no framing. After a core reset at beat 60 of a
       window the reader went on with beat 61, and every later window was
       off by 68 beats.
     - serious
     - ``win_first`` marks the first beat of each window, and after a core
       reset beats are discarded until one has it set (extended by row 14).
     - ``core_reset`` run
   * - 5
     - A 128-beat window burst written while a pixel was stepping delayed
       that pixel to 7 + 14 + 128 = 149 cycles against a limit of 23.
       Pacing the lane to one beat per pixel instead held the bus for 1,024
       cycles and cut the rate to 16.9 Mpixel/s.
     - serious
     - Beats are written only between pixels. Lane latency counts from the
       take (N + 11 or N + 12 cycles). A skid buffer at the lane's load
       port covers the spine's registers.
     - lane testbench's ``latency`` run, at most N + 16 from the take for
       every pixel, with beats sent in every granted cycle
   * - 6
     - A pixel costs max(2, (N + 1)/4) cycles and only eight tiles are in
       flight. A tile row with 5-tap and 9-tap halves (mean 7) runs at
       60.0 Mpixel/s, and a ramp from 1 to 13 taps at 56 Mpixel/s.
     - serious
     - None in hardware, because the transform unit is fixed at two cycles
       a pixel and no buffer can lift that. The 7-tap mean is read over
       every eight consecutive tiles, and the correlated case is recorded as
       the design's limit.
     - ``rate`` run (62.2 Mpixel/s or more), ``correlated`` run (recorded)
   * - 7
     - A tile moving 15 rows a field needs 8 + 14.1 + 1 = 23.1 source rows,
       so the 32 x 16 window clamped every vertical move above about 7 rows.
     - serious
     - A tall window shape chosen by the tile command, with the reach of
       each shape specified (widened by row 13).
     - ``clamp`` run
   * - 8
     - Metal1 and Metal5 both run horizontally, so the lane's Metal5 straps
       joined only the rails beneath them and most of the 240 rows floated.
     - serious
     - Vertical Metal4 straps at a fixed pitch with via stacks to the
       rails, joined by the Metal5 straps that form the lane's supply pins.
     - CI check of the lane's placement (unconnected supply), grid and ir
       checks at sign-off
   * - 9
     - 540 lines are 67.5 tiles of 8 rows, so the last tile row put 7,680
       pixels a field outside the raster.
     - minor
     - A tile height field in the command.
     - ``short_tiles`` run
   * - 10
     - An output queue entry is held for N + 12 cycles, so four entries
       allowed only 0.31 pixels per cycle at N = 1.
     - minor
     - Eight entries, which give 0.57 pixels per cycle at N = 1 (lane
       specification, section 8), above the 0.5 that the transform unit can
       send one lane.
     - ``latency`` run with 1-tap pixels into one lane, whose four lone
       tiles leave one pixel every two cycles (commit 947257c)
   * - 11
     - About 195 west pins needed more than the 71 tracks a layer that the
       30 um gap between the western lanes gives.
     - minor
     - The pins are spread on Metal5 over about 200 um around the gap and
       routed over the western lanes on free Metal5 tracks.
     - pin-side check, top placement run
   * - 12
     - Lane pins on Metal4 cannot stand on the upright edge that faces the
       spine, since Metal4 runs vertically.
     - minor
     - Every lane pin on Metal3.
     - pin-side check
   * - 13
     - The 16 x 32 tall window is too narrow for a 16-pixel tile at unity
       scale with a half-pixel horizontal offset. Output column 15 needs
       source columns 15 and 16, so it is clamped and a seam appears every
       16 columns.
     - serious
     - Tall window of 20 x 24 pixels (120 quads in the 128-word half, 8
       padding beats), which covers 15 rows of vertical motion at unity
       scale.
     - ``clamp`` run
   * - 14
     - After a core reset the reader still sends windows of tiles that the
       reset discarded. With ``win_first`` alone, each new tile takes the
       next stale window, and the error never ends.
     - serious
     - ``win_tag`` is read with ``win_first``. A window whose tag does not
       match the oldest command waiting for a window is discarded whole. A
       tag is not reused until its old window has drained.
     - ``core_reset`` run
   * - 15
     - A commit could overwrite a bank that accepted tiles still needed,
       for example a tile waiting behind another in its lane, or a tile
       split when the transform pipeline drained during a window burst.
     - serious
     - Each bank counts its tiles from command acceptance until their last
       pixel leaves the transform unit, and the copy waits for zero.
     - ``commit`` run
   * - 16
     - An AHB reset during a commit could cut the copy enable inside the
       setup window of the active-bank flops and leave a mixed transform.
       ``rst_n`` had no synchronizer into ``hclk``.
     - serious
     - Each reset is synchronized into the other domain and used as a
       synchronous clear of that side of the handshake. The copy is a single
       ``clk`` edge.
     - ``ahb_reset`` run, crossings check at sign-off
   * - 17
     - A commit cancelled by a core reset either looked complete or stayed
       pending for ever.
     - serious
     - A core reset clears ``PENDING`` and sets the sticky ``CANCELLED``
       flag. A commit written while the core is in reset gets ERROR.
     - ``core_reset`` run
   * - 18
     - The ready signals (``pix_ready`` in, ``win_ready`` and ``cmd_ready``
       out) had no budget in their own direction, so their paths could go
       untimed or be given invented figures.
     - minor
     - Budgets in the constraints and in the specification, section 9.1.
       The ready outputs come from registers, and ``pix_ready`` passes a
       few gates into the pixel merge's registers and never into a lane.
     - sdc and constrained checks at sign-off. The locked limits name
       budgets for each group's main direction only, so the ready budgets'
       values are held by the constraints alone.
   * - 19
     - Tiles alternating 1 and 13 taps keep every eight consecutive tiles at
       an average of 7, yet whenever all four lanes hold 13-tap tiles the
       block runs at 4 x 135/14 = 38.6 Mpixel/s. Each lane holds only two
       window halves, so lighter tiles cannot make up the difference. A
       ramp from 1 to 13 taps across a tile row behaves alike.
     - serious
     - None within the four SRAMs of a lane, which hold exactly two halves.
       The specification states the measured limits of such mixes beside the
       62.2 Mpixel/s of the ``rate`` mix.
     - ``correlated`` run (figures ``alternating_mpix_s``, ``ramp_mpix_s``)
   * - 20
     - The transform unit is held to about 25 bits of relative precision,
       which is what FRACTION_BITS 8 needs. At 5, about 22 bits would do, and
       the reciprocal and quotient multipliers shrink roughly with the square
       of their width. The top is 2.8 times its first planned size.
     - minor
     - Not made yet. Deriving the transform's widths from FRACTION_BITS
       would change its arithmetic, model and RTL together.
     - run 01 (cell counts)
   * - 21
     - The top's IR budget of 0.8% was not derived, and the drop depends on
       where the six taps of each rail stand along the north and south
       edges.
     - minor
     - The taps stand at one sixth, one half and five sixths of the die's
       width on each edge, written by the flow and given to sign-off.
     - ir check at sign-off
   * - 22
     - Stale figures after the floorplan changed: the 26.88 um gap gives 64
       tracks at 0.42 um, not 71, and the work item's upper ends (512 and 16)
       cannot be represented.
     - minor
     - Text corrected. The upper ends are 512 - 2^-P and 16 - 2^-P.
     - document change

2. Review of release 1.1
========================

Release 1.1 keeps windows in quarters, gives light tiles small windows and
issues pixels from every loaded tile of a lane (specification, section 11).
The faults found in its plan are listed below, serious ones first. None
changed the design of release 1.1. Row 25 stays an open item of the
project (integration notes, section 7.1). Commit bcffb3c later changed the
lanes' work queue, the grant and the tap stepper for rows 23 and 24.

.. list-table:: Review findings of release 1.1
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - The bench mixes were chosen as the worst cases of release 1.0.1, and
       the specification claimed 62.2 Mpixel/s for every mix within the
       eight-tile rule. Searches of the cycle model of release 1.1 found
       60.53 Mpixel/s on tiles of 15, 1, 1, 4, 1, 1, 16 and 16 taps and
       61.04 on 4, 2, 1, 10, 10, 15, 13 and 1 (commit 3ca0128).
     - serious
     - No design change in release 1.1. The search gave small windows
       only up to 3 taps. The footprint rule also gives the 4-tap tiles of
       the first mix small ones, and that mix ran at 62.88 in the
       testbench and the cycle model (commit 5dbd565). A search with small
       windows up to 4 taps found 61.10 on 16, 4, 1, 2, 1, 1, 16 and 15
       taps. On the RTL of commit bcffb3c the locked goals run at 66.72,
       66.50 and 66.61 Mpixel/s, the first mix at 64.09, and the same
       searches find no mix below 62.50 (specification, section 4.2).
     - ``rate`` and ``correlated`` runs for the locked mixes, and the
       ``correlated`` run's worst-mix part (``worst_mix_mpix_s``),
       ``make bench`` on commit 947257c. The mix of 62.50 is a figure of
       the cycle model alone.
   * - 24
     - The gain on the alternating and clustered mixes rests on small
       windows, which the footprint rule refuses to light tiles of a
       rotated or shrunk picture. At 30 degrees the taps of a 1-tap tile
       span 13.6 rows, more than the small window's 12.
     - serious
     - No design change in release 1.1. The ``latency`` run repeats the
       alternating and clustered mixes with a full window for every tile
       and fails either below 62.2 Mpixel/s (commit fd1fd2e). Release
       1.1.1 gave 60.37 and 62.98. Commit bcffb3c gives 63.74 and 67.33
       (specification, section 4.3). Other in-rule mixes with full windows
       still run below 62.2: 60.36 on 16, 16, 16, 1, 1, 4, 1 and 1 taps,
       and 59.84 in the cycle model's searches. No mend fits the locked
       limits (runs 38 and 40), so the miss is open (signoff/pending
       ``full_window_rate``).
     - ``latency`` run (``alternating_full_mpix_s`` and
       ``clustered_full_mpix_s``), ``make bench`` on commit 947257c;
       ``heavy_run_full_mpix_s`` and ``check-full-window-rate``, run 39
   * - 25
     - With ``pix_ready`` high at the block, four lanes share the pixel
       merge, which grants a lane at most every other cycle. A pixel then
       waits in its lane's output queue and reaches the lane port more
       than N + 16 cycles after its take, N + 21 in the plan's cycle model.
     - serious
     - The specification (section 3.3) states that N + 16 applies from the
       take to the lane port with the lane's ``pixel_ready`` high. A merge
       that grants a lane back to back was modelled at N + 18 in four
       lanes (commit 4261e18) and not taken, because it misses N + 16
       too. Open item.
     - lane testbench's ``latency`` run, and ``make bench-latency`` on
       commit 947257c: N + 11 or N + 12 for every pixel alone in the
       block, and up to N + 24 over the top's ``latency`` run and in the
       rate windows with ``pix_ready`` high (specification, section 3.3).
   * - 26
     - The verification plan still named two window shapes. No run had four
       small tiles in one lane, a full command held while only unaligned
       quarters are free, a core reset during a small window or with 16
       tiles in flight, the rule that no work item is taken while a beat
       waits, or the worst mix.
     - serious
     - Specification section 12.1 lists the runs as they now are: small
       windows in every run but ``workload``, both sizes in one lane and
       random sizes under backpressure in ``short_tiles``, and small
       windows in ``clamp``, ``core_reset`` and ``ahb_reset`` (commits
       1ee5ecf, 582d78f and 6734f0f), the lane testbench's window
       quarters (commit 4e5c3e7), and the worst mix in ``correlated``
       (commit 5dbd565).
     - ``short_tiles``, ``clamp``, ``core_reset`` and ``ahb_reset`` runs,
       lane testbench's ``busy`` run, ``correlated`` run's worst-mix part.
       The ``core_reset`` run ends with a reset with 16 tiles in flight,
       and the ``short_tiles`` run with two tiles in each lane that must
       finish out of order with their pixels interleaved (commit ec3489e).
       The lowest searched mix, 62.50 Mpixel/s on commit bcffb3c, is a
       figure of the cycle model only.
   * - 27
     - A reader that disagrees with a command's bit 52 and sends 64 beats
       for a full window takes the start of the next window into it. Every
       later window then fails its tag compare and is dropped, and the
       commands stall.
     - serious
     - No RTL change. The interface specification (section 3.1) gives the
       outcome for a window of either wrong length and makes the matching
       length a rule of the reader.
     - ``core_reset`` run, windows of both wrong lengths (commit 0cf53ed)
   * - 28
     - The top's area and floorplan were not recomputed. Synthesis of
       release 1.1 gives 35,274 top cells against 33,447, and the spine
       rule of 60% would widen the spine to 672.00 um and the die past its
       locked area.
     - minor
     - The spine is held at its width at RTL freeze, 619.20 um, with the
       die at 3,542.40 x 1,989.12 um. The planned area fills 65.0% of its
       rows and placement 62.2% (commit 25fd2ad). Specification sections
       2, 6.2 and 10 give the new sizes.
     - floorplan check, run 27
   * - 29
     - Command bit 52 steers the lane and quarter choice, and the command
       port had no timing budget shown for it.
     - minor
     - No change. The choice is registered with ``cmd_ready`` from the
       command on the port, so bit 52 has the 3.7 ns input budget of the
       other command bits, and ``cmd_valid`` no longer reaches the choice
       (commit e4fd17c).
     - sign-off timing in run 27
   * - 30
     - The first-fit lane choice fills low-numbered lanes first and leaves
       the lanes unbalanced.
     - minor
     - No change, since the balance has little effect on the rate.
     - ``rate`` and ``correlated`` runs
   * - 31
     - The power and IR figures are those of release 1.0.
     - minor
     - No change. The figures are taken again for release 1.1.
     - run 27
   * - 32
     - The rates and the statement that a window is written whole between
       two pixels assume a reader that sends windows without gaps. A gap
       lets a pixel start inside a window.
     - minor
     - The specification (section 4.3) states the assumption. The stepper
       is held only while a beat waits, so a pixel may start between two
       beats of a window with gaps.
     - ``short_tiles`` run (gaps on the window port, pixels checked, rate
       not measured)
   * - 33
     - The tag rule after a core reset named only the windows the reader
       had started. Up to 16 windows of discarded tiles, 2,048 beats, may
       still drain.
     - minor
     - The rule covers every window that the reader had started or queued
       for tiles the reset discarded (interface specification, sections
       3.1 and 6).
     - ``core_reset`` run (stale windows)
   * - 34
     - The contents of a skid entry were not specified, specification
       section 3.3 counted the latency from the first tap where the lane
       specification counts it from the take, and the integration notes
       and specification section 12.3 named different release runs.
     - minor
     - Text corrected. A skid entry holds the beat, ``load_first`` and
       ``load_slot``. Both documents count the take as cycle 0, with the
       first tap in cycle 0 after an idle take and in cycle 1 after a take
       at the previous item's last tap (commit bcffb3c). Release 1.0 is run 21, and release 1.0.1 is
       run 26, which missed both goals.
     - document change
