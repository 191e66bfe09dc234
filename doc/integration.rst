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
Measured figures come from run 11 (runs/11_final_pass.rst), which took both
levels of the frozen RTL to filled GDS and through sign-off.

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
of it. The clock insertion delay at the registers, as the flow's clock tree
stage measures it in run 11, is listed below.

.. table:: Clock insertion delay (run 11, clock tree stage)

   ========  ==========================  ==========================
   Clock     Slow corner                 Fast corner
   ========  ==========================  ==========================
   ``clk``   2.03 ns mean, 2.10 ns most  0.94 ns mean, 0.98 ns most
   ``hclk``  0.84 ns mean, 0.89 ns most  0.43 ns mean, 0.44 ns most
   ========  ==========================  ==========================


2. Resets
=========

Both resets are active low and can be asserted asynchronously at any time,
with or without a running clock. Each must be held low for at least two
``hclk`` cycles (20 ns), so that the other clock domain is sure to see it and
the commit handshake is cleared on both sides. ``rst_n`` can also be released
at any time, because the block synchronizes its release into ``clk`` with two
flops. Its window and command ports accept transfers from the cycle after
that internal release. ``hresetn`` must be released in step with ``hclk``, as
an AHB fabric does. It has the AHB input budget, its release is timed inside
the block as a recovery path against ``hclk``, and the slave accepts a
transfer in the first cycle after it.

Either reset can be applied alone. A core reset clears the datapath and the
active coefficient banks and cancels a pending commit, and leaves the AHB
registers as they were. An AHB reset clears the commit status and leaves the
core running. The full list is in the interface specification, section 6. The
staging bank has no reset, so its contents are unknown after power-up.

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

The DVE controller sends one command per tile. A command is held while the
coefficient bank it names has a commit pending, and commands are accepted in
order, so a held command also holds those behind it. Every accepted command
gives exactly 16 h pixels for a tile of h rows.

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
- every window 128 beats long, including the 8 padding beats of a tall
  window
- ``win_first`` high on the first beat of each window and low on the others,
  with ``win_tag`` equal to the command's tag on that beat
- a tag not reused for a new command while a window sent for an earlier
  command with that tag could still arrive

After a core reset, ``win_ready`` stays low until the first new command is
accepted. The windows of the discarded tiles are then dropped at one beat a
cycle, because their tags match no waiting command, and the reader may also
stop them at any beat. A tag of a discarded tile must not be used for a new
command until no beat of its old window can still arrive.

4. Coefficient commit
=====================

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
Software cannot tell which, so it must commit that bank again.

5. Port budgets
===============

Every budget is counted from the mean clock arrival at the block's port
registers. The budgets are the specification's and are listed below. The ready
signals have their own budgets, in the direction opposite to the rest of their
group.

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
are asynchronous, and ``test_mode`` and ``scan_en`` are static in functional
operation.

6. Physical data
================

The die and pins are listed below, as planned and as built in run 11.

.. table:: Die and pins

   ========================  ================================  ================================
   Item                      Planned                           Built
   ========================  ================================  ================================
   Die                       about 3,060 x 1,870 um            3,542.40 x 1,989.12 um
   Lane outline              about 1,360 x 907 um              1,441.44 x 960.96 um
   North edge, on the spine  ``clk``, ``rst_n``, window load   window load (204 pins), Metal4
                             (206 pins)
   South edge, on the spine  pixel output (66 pins)            pixel output (66 pins), Metal4
   West edge, on Metal5      AHB with ``hclk`` and             AHB with ``hclk`` and
                             ``hresetn``, tile commands, test  ``hresetn``, ``clk``,
                             port (209 pins) over about        ``rst_n``, tile commands, test
                             200 um around the gap between     port (211 pins) over 187 um
                             the western lanes                 centred on that gap
   East edge                 no pins                           no pins
   Signal layers             up to TopMetal1                   up to TopMetal1
   Power layer               TopMetal2 alone                   TopMetal2 alone
   ========================  ================================  ================================

Each supply rail has six taps on TopMetal2, three on the north edge and three
on the south edge. The chip's grid must feed the block at those taps. Their
positions, measured from the die's lower left corner, are listed below.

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
the taps comes on top of that. The figures measured in run 11 are listed
below.

.. table:: Supply figures (run 11)

   ================================  ================================================
   Figure                            Value
   ================================  ================================================
   Static drop at the top            0.716% on VDD, 0.667% on VSS, at the lanes' pins
   Static drop in a lane             0.127% on VDD, 0.077% on VSS
   Workload power, typical corner    190.5 mW, lanes and SRAMs included
   Standard-cell power in idle       10.97 mW, against 109.61 mW in the workload
   ================================  ================================================


7. Test port
============

In scan shift ``test_mode`` and ``scan_en`` are 1 and both clocks run at
25 MHz. With ``test_mode`` high the SRAM functional ports are disabled. The
resets act as in functional operation, and ``rst_n`` must be high for two
``clk`` edges before shift starts, so that the core reset is released. The
two flops of the core reset synchronizer are not on a chain. The chains are
listed below with their lengths in flops as stitched in run 11.

.. table:: Scan chains

   ==============  ============  ========  ==============================
   Scan ports      Level         Clock     Length
   ==============  ============  ========  ==============================
   0 to 15         lane k owns   ``clk``   929, 928, 929, 928 for chains
                   4k to 4k+3              4k to 4k+3
   16 to 18        top           ``clk``   1,635, 1,635, 1,635
   19              top           ``hclk``  598
   ==============  ============  ========  ==============================

The SRAM test is started by a rising edge of ``test_bist_start``, with
``test_mode`` at 0 and ``clk`` running. The block must be idle, with no tile
in flight. The test runs in all four lanes at once and takes about 2,570
``clk`` cycles. When ``test_bist_done`` rises, ``test_bist_fail`` gives one
result bit per lane, held until the next start. The window store contents are
lost.

8. Hand-off views
=================

The Makefile builds the views below from a clean checkout, the lane's with
make target ``lane-handoff`` and the top's with ``top-handoff``, in
build/quinoa_lane/handoff and build/quinoa_mbe/handoff. None of them is
committed.

.. table:: Hand-off views

   ===============  =================  ============================================
   View             Levels             Content
   ===============  =================  ============================================
   GDS              lane, top          top merged with the lanes, fill, decap and
                                       spare cells in place
   LEF              lane, top          abstract with signal and supply pins
   Liberty          lane, top          slow (1.08 V, 125 C), typical (1.20 V, 25 C)
                                       and fast (1.32 V, -40 C) corners, each
                                       written in a session of its own
   Netlist          lane, top          final routed netlist
   SPEF             lane, top          one for each of the three corners
   SDC              lane, top          one for each mode (``func``, ``shift``)
   Spare-cell map   lane, top          location of every spare group
   ===============  =================  ============================================
