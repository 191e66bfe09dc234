.. ==========================================================================
.. interface.rst
.. Ports, formats and registers of Quinoa-MBE
.. ==========================================================================

=============================
Quinoa-MBE interface
=============================

Quinoa-MBE receives source windows from the field-store reader and tile
commands from the DVE controller, and returns motion-blurred output pixels.
Transform coefficients are written over AHB-Lite on the fabric clock. Every
other port is synchronous to the core clock ``clk`` (135 MHz).

1. Top-level ports
==================

The top level ``quinoa_mbe`` has the ports below. Every valid/ready pair
transfers a word on a rising edge of ``clk`` where both are high. A sender
must keep valid and data stable until the transfer.

.. table:: Top-level ports

   =====================  =====  =====  ======  ==========================================
   Port                   Dir    Width  Clock   Function
   =====================  =====  =====  ======  ==========================================
   ``clk``                in     1              core clock, 135 MHz
   ``rst_n``              in     1      async   core reset, active low
   ``win_valid``          in     1      clk     window beat valid
   ``win_ready``          out    1      clk     window beat accepted
   ``win_first``          in     1      clk     first beat of a window
   ``win_tag``            in     9      clk     tag of the window's tile, read with ``win_first``
   ``win_data``           in     192    clk     one 2x2 quad of source pixels
   ``cmd_valid``          in     1      clk     tile command valid
   ``cmd_ready``          out    1      clk     tile command accepted
   ``cmd_data``           in     64     clk     tile command
   ``pix_valid``          out    1      clk     output pixel valid
   ``pix_ready``          in     1      clk     output pixel accepted
   ``pix_data``           out    64     clk     output pixel with tag and index
   ``hclk``               in     1              AHB clock, 100 MHz
   ``hresetn``            in     1      async   AHB reset, active low
   ``ahb_hsel``           in     1      hclk    slave select
   ``ahb_haddr``          in     12     hclk    byte address
   ``ahb_htrans``         in     2      hclk    transfer type
   ``ahb_hwrite``         in     1      hclk    write
   ``ahb_hsize``          in     3      hclk    transfer size
   ``ahb_hburst``         in     3      hclk    burst type, not used
   ``ahb_hprot``          in     4      hclk    protection, not used
   ``ahb_hwdata``         in     32     hclk    write data
   ``ahb_hready``         in     1      hclk    previous transfer complete
   ``ahb_hreadyout``      out    1      hclk    transfer done
   ``ahb_hrdata``         out    32     hclk    read data
   ``ahb_hresp``          out    1      hclk    error response
   ``test_mode``          in     1      static  test mode, 0 in functional operation
   ``scan_en``            in     1      static  scan shift enable
   ``scan_in``            in     20     clk     scan chain inputs
   ``scan_out``           out    20     clk     scan chain outputs
   ``test_bist_start``    in     1      async   starts the SRAM test in every lane
   ``test_bist_done``     out    1      clk     SRAM test finished in every lane
   ``test_bist_fail``     out    4      clk     SRAM test failed, one bit per lane
   =====================  =====  =====  ======  ==========================================

Chains 0 to 15 of ``scan_in`` and ``scan_out`` belong to the lanes (lane k
owns chains 4k to 4k+3). Chains 16 to 18 are the top's ``clk`` chains and
chain 19 is its ``hclk`` chain.

2. Data formats
===============

2.1 Source pixel
----------------

A source or output pixel is a 48-bit word of four 12-bit unsigned components.

.. table:: Pixel word

   =======  =========
   Bits     Component
   =======  =========
   11:0     Y
   23:12    Cb
   35:24    Cr
   47:36    key
   =======  =========

2.2 Window beat
---------------

A window is a block of source pixels whose top-left pixel lies at the
window origin named in the tile command. Window coordinates (column u,
row v) count from that origin. A window is full or small, and a full window
has one of two shapes. The command's ``small`` and ``shape`` bits select
the window as listed below.

.. table:: Window shapes

   =====  =========  =========  =======  ====  =====  =====  =============
   Shape  ``small``  ``shape``  Columns  Rows  Quads  Sent   Padding
   =====  =========  =========  =======  ====  =====  =====  =============
   wide   0          0          32       16    16x8   128    none
   tall   0          1          20       24    10x12  128    beats 120-127
   small  1          either     20       12    10x6   64     beats 60-63
   =====  =========  =========  =======  ====  =====  =====  =============

A full window is sent as 128 beats and a small window as 64. Beat b carries
quad (qx, qy) = (b mod W, b div W), with W = 16 for the wide shape and 10
for the tall and small ones, that is, the quad whose top-left pixel is at
column 2 qx and row 2 qy. The padding beats of a tall or small window are
written to the window store and never read.

.. table:: Window beat (``win_data``)

   =======  ================
   Bits     Pixel
   =======  ================
   47:0     (2 qx, 2 qy)
   95:48    (2 qx + 1, 2 qy)
   143:96   (2 qx, 2 qy + 1)
   191:144  (2 qx + 1, 2 qy + 1)
   =======  ================

2.3 Tile command
----------------

An output field is 1920 x 540 pixels, cut into tiles of 16 columns by 8
rows. The last tile row of a field has 4 rows (540 = 67 x 8 + 4), so the
command carries the tile height.

.. table:: Tile command (``cmd_data``)

   =======  ==============  ==============================================
   Bits     Field           Meaning
   =======  ==============  ==============================================
   6:0      ``tile_x``      tile column, 0 to 119 (output x = 16 tile_x + col)
   13:7     ``tile_y``      tile row, 0 to 67 (output y = 8 tile_y + row)
   16:14    ``height``      rows in the tile minus one, 0 to 7
   28:17    ``origin_x``    window origin column in the source field, signed
   40:29    ``origin_y``    window origin row in the source field, signed
   41       ``shape``       shape of a full window, 0 wide, 1 tall
   42       ``bank``        active coefficient bank used by the tile
   51:43    ``tag``         tile tag, returned with every pixel
   52       ``small``       window size, 0 full (128 beats), 1 small (64)
   63:53    reserved        ignored, write zero
   =======  ==============  ==============================================

The DVE controller sets ``small`` when, at the window origin it sends,
every tap footprint of the tile lies inside a window of 20 x 12 pixels, so
that the small window's limits clamp no tap. Otherwise it sends 0 with the
full shape and origin that suit the tile. With ``small`` set, ``shape`` is
kept with the tile but does not change the window.

2.4 Output pixel
----------------

.. table:: Output pixel (``pix_data``)

   =======  =========  ==========================================
   Bits     Field      Meaning
   =======  =========  ==========================================
   47:0     pixel      blurred pixel, format of section 2.1
   54:48    index      raster index in the tile, 16 row + col
   63:55    tag        tag of the tile command
   =======  =========  ==========================================

A tile of height h gives exactly 16 h pixels, with indices 0 to 16 h - 1.

3. Transfers and ordering
=========================

3.1 Tile commands and windows
-----------------------------

Each lane holds its windows in four quarters. A small window takes one
quarter, and a full window an aligned pair (quarters 0 and 1, or 2 and 3),
so a lane holds up to four small windows, two full ones, or one full and
two small. A tile command is accepted when a lane has room for its window
(a free quarter for a small one, a free aligned pair for a full one) and
the command's bank has no coefficient copy pending (section 5). Windows
must be sent in the order in which their commands were accepted, one window
per command, of 64 beats where the command's bit 52 is set and 128 where it
is clear. ``win_first`` is high on the first beat of each window, and
``win_tag`` is read on that beat only. The rates of the specification
assume that each window is sent without gaps.

When the first beat of a window arrives, its tag is compared with the tag of
the oldest accepted command that has no window yet. A window whose tag
matches is loaded for that command. Any other window is discarded whole, up
to the next beat with ``win_first`` high, and so are beats that arrive
before any ``win_first``. ``win_ready`` is high for discarded beats, so a
discarded window drains at one beat a cycle. While no accepted command is
waiting for a window, ``win_ready`` is low.

A window whose length disagrees with its command's bit 52 is outside these
rules, and the block does not detect it. A window of 64 beats for a full
command is completed with the beats that follow it, whatever ``win_first``
is on them, so it takes the start of the next window. The tag of each
later window is then compared with that of the command whose window was
taken. The following windows are therefore discarded, unless one carries
that tag, and their commands stall until a core reset. A window of 128
beats for a small command ends at its 64th beat, its last 64 beats are
discarded as beats without ``win_first``, and the next window is framed as
usual. In both cases the tile's pixels are computed from the beats that it
took.

Tags need not be unique among tiles in flight, but a tag must not be reused
for a new command while a window sent for an earlier command of that tag
could still arrive. After a core reset this means that the reader must have
sent or dropped every window that it had started or queued for tiles that
the reset discarded, up to 16 windows, before a tag of those tiles is used
again.

3.2 Pixels
----------

Pixels of one tile leave in raster order (index ascending). Pixels of
different tiles may interleave in any order. This includes two tiles of
one lane, whose pixels may alternate one by one in the order in which the
dispatcher issues them. Every accepted command gives
exactly 16 h pixels, whatever the coefficients and window contents, as
long as the windows keep the rules of section 3.1. The
block never drops or repeats a pixel while ``pix_ready`` is low.

3.3 Clamping
------------

Every tap position is clamped to the window, so that its 2x2 footprint lies
inside it. The reach of each shape and the arithmetic of the clamp are
given in the lane specification.

A tile sent with a small window whose taps fall outside it is not an error.
Those taps are clamped to the small window's edge like any other, so the
pixels are defined, and no tap reads a quarter of another tile.

3.4 Requests that meet
----------------------

Where two requests meet on one register, bank or port in the same cycle,
the outcome is fixed as listed below.

.. table:: Outcome of requests that meet

   ===============================================  ================================================
   Requests                                         Outcome
   ===============================================  ================================================
   ``STATUS`` write clearing ``DONE`` as the copy   ``DONE`` is set
   is acknowledged
   ``STATUS`` write clearing ``CANCELLED`` as a     ``CANCELLED`` is set
   core reset cancels a commit
   ``COMMIT`` write whose data phase meets the      the commit is not started, ``CANCELLED`` is set
   start of a core reset
   read of a coefficient register right after a     the new value is read
   write to it
   staging write in the transfer right after an     ERROR, the register is unchanged
   accepted ``COMMIT`` write
   staging write whose data phase meets the         the register is unknown, every other
   assertion of ``hresetn``                         register is unchanged
   tile command naming bank B accepted in the       the tile counts as a user of B, and the copy
   cycle the core first sees a commit to B          waits for its last pixel to leave the transform
   window beat and tap read on one SRAM bank        never in one cycle, since beats are written
                                                    only in cycles without a tap read
   release of a quarter while beats of a later      cannot happen, because the dispatcher frees a
   window for that quarter wait in the lane's       quarter only at its release and sends beats
   skid buffer                                      into it only for a command accepted into it,
                                                    which is after the release
   full-window command offered while a lane has     held until some lane has a free aligned pair,
   free quarters but no free aligned pair           and the commands behind it with it
   two loaded tiles of one lane                     pixels issued one a grant, the lane's tiles in
                                                    turn, each tile in raster order
   pixels of two lanes ready in one cycle           taken in round-robin order, so the order
                                                    between tiles is free
   ===============================================  ================================================

4. AHB-Lite registers
=====================

The slave responds with zero wait states. Only 32-bit transfers (HSIZE = 2)
to word addresses are supported. A transfer of another size gets an ERROR
response. IDLE and BUSY transfers get OKAY and have no effect. Addresses not
listed read as zero and ignore writes, with OKAY.

.. table:: Register map

   ========  ============  ======  ============================================
   Offset    Name          Access  Function
   ========  ============  ======  ============================================
   0x000     ``CUR_A``     RW      current-field coefficient a
   ...       ...           RW      ``CUR_B`` to ``CUR_H`` at 0x004 to 0x01C
   0x020     ``CUR_I``     RW      current-field coefficient i
   0x040     ``PRV_A``     RW      previous-field coefficient a
   ...       ...           RW      ``PRV_B`` to ``PRV_H`` at 0x044 to 0x05C
   0x060     ``PRV_I``     RW      previous-field coefficient i
   0x080     ``COMMIT``    W       bit 0: target bank; a write starts a commit
   0x084     ``STATUS``    R/W1C   commit status, table below
   ========  ============  ======  ============================================

The eighteen coefficient registers form the staging bank. Their formats are
given in the transform specification. The staging bank has no reset. A write
to it while a commit is pending gets an ERROR response and changes nothing.
Reads are always allowed.

.. table:: ``STATUS`` fields

   ====  ==============  ======  ==============================================
   Bit   Field           Access  Meaning
   ====  ==============  ======  ==============================================
   0     ``PENDING``     R       a commit is in progress
   1     ``DONE``        R/W1C   the last commit was copied into its bank
   2     ``CANCELLED``   R/W1C   a commit was cancelled by a core reset
   3     ``CORE_RESET``  R       the core is in reset
   4     ``BANK``        R       target bank of the last commit written
   31:5  reserved        R       read as zero
   ====  ==============  ======  ==============================================

A write to ``COMMIT`` gets an ERROR response and is ignored while
``PENDING`` or ``CORE_RESET`` is set. Otherwise it sets ``PENDING`` and
``BANK``, and clears ``DONE`` and ``CANCELLED``. Reading ``COMMIT`` returns
zero.

5. Coefficient commit
=====================

The core holds two active coefficient banks, 0 and 1, each with a
current-field and a previous-field transform. Both are zero after a core
reset. Every tile command names the bank it uses. A tile counts as a user of
its bank from the cycle its command is accepted until its last pixel has
left the transform unit.

A commit copies the whole staging bank into the target bank. The core makes
the copy in a single cycle once the target bank has no user, and accepts no
command that names the target bank from the moment it sees the commit
request until the copy is made. Commands naming the other bank are not held
up, but commands are accepted in order, so one held command holds those
behind it. When the copy is acknowledged, ``PENDING`` clears and ``DONE``
sets. Software loads the idle bank, commits it, waits for ``DONE``, and then
sends the tiles that use it.

6. Resets
=========

Both resets are asserted asynchronously. ``rst_n`` is released
synchronously inside the core through a two-flop synchronizer. ``hresetn``
is taken as released by the fabric in step with ``hclk`` and is used as
received by the ``hclk`` logic, so a transfer in the first cycle after its
release is accepted.

.. table:: Effect of each reset alone

   ==================================  ===========================  ==============================
   State                               ``rst_n`` low                ``hresetn`` low
   ==================================  ===========================  ==============================
   datapath, queues, lanes, tiles      cleared                      unchanged
   active coefficient banks            zero                         unchanged
   ``win_ready``, ``cmd_ready``        low                          unchanged
   ``pix_valid``                       low                          unchanged
   staging bank                        unchanged                    unchanged, but a word whose
                                                                    write it cuts is unknown
   ``PENDING``                         cleared                      cleared
   ``DONE``                            unchanged                    cleared
   ``CANCELLED``                       set if a commit was pending  cleared
   commit request and acknowledge      cleared                      cleared
   AHB slave                           answers, commits get ERROR   idle, ``ahb_hreadyout`` high
   ==================================  ===========================  ==============================

A core reset discards the tile records, the quarter allocations and the
queued windows in the dispatcher, the spine and the lanes together. A
quarter in mid-load is abandoned. Its words stay in the window store but
are never read before a new window has filled the quarter for a command
accepted after the reset. The reader must finish or drop the windows it
had started or queued, and tags of the discarded tiles follow the rule of
section 3.1. An AHB reset alone touches no window, tile record or lane.

Each domain sees the other's reset through a two-flop synchronizer and uses
it as a synchronous clear of its side of the commit handshake. A copy into an
active bank is a single ``clk`` edge and is never cut by an AHB reset: it
either happens completely before the request is cleared, or not at all. A
new commit can start only when both sides of the handshake are clear.

No port accepts a transfer while the logic behind it is in reset:
``win_ready`` and ``cmd_ready`` stay low until the cycle after the core
reset is released, and a commit written while the core is in reset gets
ERROR. The core reset ends at the second rising edge of ``clk`` after
``rst_n`` rises, so a command held on the port from then on is accepted
at the fourth edge, and ``win_ready`` can first be high at the fifth.

7. Test port
============

In functional operation ``test_mode`` and ``scan_en`` are 0. With
``test_mode`` high the SRAM functional ports are disabled. Both resets act
as in functional operation, so the core reset is released at the second
``clk`` edge after ``rst_n`` rises in test mode as well. Scan
shift runs both clocks at 25 MHz with ``scan_en`` high.

``test_bist_start`` is synchronized into ``clk`` and starts the SRAM test in
all four lanes at once. Each lane runs a March C- test over its four SRAMs
through their BIST ports and reports done and fail. ``test_bist_done`` rises
when every lane is done, and ``test_bist_fail`` holds each lane's result
until the next start. The test takes about 2,600 cycles. The block must be
idle, with no tile in flight, while the test runs, and the window store
contents are lost.

8. Lane partition ports
=======================

The four lanes are copies of the hardened partition ``quinoa_lane``. Its
ports face the spine.

.. table:: Lane ports

   =======================  =====  ==========  =============================================
   Port                     Dir    Width       Function
   =======================  =====  ==========  =============================================
   ``clk``                  in     1           lane clock, gated at the root
   ``rst_n``                in     1           synchronized core reset
   ``test_mode``            in     1           test mode
   ``scan_en``              in     1           scan shift enable
   ``scan_in``              in     4           scan chain inputs
   ``scan_out``             out    4           scan chain outputs
   ``load_valid``           in     1           window beat valid
   ``load_ready``           out    1           grant for one beat two cycles later
   ``load_first``           in     1           first beat of a window
   ``load_slot``            in     2           quarter of this window, even for a full one
   ``load_data``            in     192         window beat
   ``work_valid``           in     1           work item valid
   ``work_data``            in     WORK_BITS   work item, one output pixel
   ``work_credit``          out    1           one work item left the work queue
   ``work_release``         out    1           a tile's window is free again
   ``work_release_slot``    out    2           quarter of that window, even for a full one
   ``pixel_valid``          out    1           output pixel valid
   ``pixel_ready``          in     1           output pixel accepted
   ``pixel_data``           out    64          output pixel, format of section 2.4
   ``bist_start``           in     1           synchronized SRAM test start
   ``bist_done``            out    1           SRAM test finished
   ``bist_fail``            out    1           SRAM test failed
   ``busy``                 out    1           the lane holds work, data or a test
   =======================  =====  ==========  =============================================

``load_ready`` is a grant and not an acceptance. The lane writes every beat
that arrives with ``load_valid`` high, and the spine may send a beat in cycle
t only if ``load_ready`` was high in cycle t - 2. The lane's skid buffer
holds 4 beats, which covers the spine's two register stages, and each cycle
of ``load_ready`` high grants one beat that the spine may also leave unused.

``work_valid`` has no ready. The spine holds one credit for each of the
16 work queue entries and sends a work item only while it holds a credit.
The lane takes no work item while any accepted beat waits to be written, so
a window streamed at one beat a cycle is written whole between two pixels,
and every beat sent before a work item is written before its first tap.

8.1 Work item
-------------

Positions and steps are two's complement fixed-point numbers with
P = FRACTION_BITS + 4 fraction bits, in window coordinates (pixels from the
window origin). WORK_BITS is 2 (10 + P) + 2 (5 + P) + 25. FRACTION_BITS is
5, so P is 9 and WORK_BITS is 91. The position fields are then 19 bits wide
and the step fields 14 bits.

.. table:: Work item (``work_data``), from bit 0 upwards

   ==================  =========  ====================================================
   Field               Width      Meaning
   ==================  =========  ====================================================
   ``position_u``      10 + P     first tap column, -512 to 512 - 2^-P
   ``position_v``      10 + P     first tap row, -512 to 512 - 2^-P
   ``step_u``          5 + P      column step, -16 to 16 - 2^-P
   ``step_v``          5 + P      row step, -16 to 16 - 2^-P
   ``taps``            4          tap count minus one, 0 to 15
   ``shape``           1          shape of the tile's full window
   ``small``           1          the tile has a small window
   ``slot``            2          quarter of the tile's window, even for a full one
   ``index``           7          raster index in the tile
   ``tag``             9          tile tag
   ``last``            1          last pixel of the tile
   ==================  =========  ====================================================

``work_release`` pulses once for each work item with ``last`` set, once
that item's last tap has read the window, with that item's ``slot`` on
``work_release_slot``. A full window's release frees both of its quarters.
