.. ==========================================================================
.. control.rst
.. Top-level control specification
.. ==========================================================================

========================
Quinoa-MBE control logic
========================

The control logic of the top level accepts tile commands, steers each
window to the lane that holds its tile, issues the tile's pixels to the
transform unit and passes the work items on to the lanes. It merges the four
lanes' pixel streams into the output port, holds the coefficient banks with
their commit from the AHB side, and runs the root clock gates and the reset
synchronizers. The transform unit and the lanes have their own
specifications (doc/transform.rst and doc/lane.rst). Ports, formats and
registers seen from outside are given in doc/interface.rst.

Everything in this document runs on ``clk`` except the AHB slave, which runs
on ``hclk``. "Cycle t" is a ``clk`` cycle, and a register written "in cycle
t" holds its new value from cycle t + 1. "Core reset" is the output of the
reset synchronizer (section 8), which every ``clk`` register of the top
uses as its asynchronous reset.

1. Units
========

The control logic is split into the modules below, one file each under
rtl/top/ and rtl/common/.

.. table:: Control units

   ============================  =================  ======  ================================================
   Module                        Instance           Clock   Function
   ============================  =================  ======  ================================================
   ``quinoa_dispatch``           ``u_dispatch``     clk     command acceptance, window framing, pixel issue,
                                                            work port registers
   ``quinoa_load_spine``         ``u_load_spine``   clk     north register and lane port registers of the
                                                            window beats
   ``quinoa_pixel_merge``        ``u_pixel_merge``  clk     lane pixel ports into the output register
   ``quinoa_ahb_slave``          ``u_ahb_slave``    hclk    AHB-Lite registers, staging bank, commit request
   ``quinoa_coefficient_banks``  ``u_banks``        clk     active banks, bank users, commit copy
   ``quinoa_clock_root``         ``u_clock_root``   clk     root clock gates, test start
   ``quinoa_reset_sync``         ``u_reset_sync``   clk     core reset synchronizer
   ``quinoa_sync``               several            both    two-flop synchronizer
   ``quinoa_clock_gate``         five, in           clk     wrapper of the sg13g2_slgcp_1 clock gate
                                 ``u_clock_root``
   ============================  =================  ======  ================================================

The registers of each unit in the synthesized netlist at FRACTION_BITS 5
are counted below. The three coefficient banks (staging and two active
banks) hold 1,728 of them. The dispatcher's figure is that of the release
1.1 RTL (commit e4fd17c), against 970 in release 1.0.1, and the others are
those of release 1.0.1, which release 1.1 widens by a few bits. The whole
top has 6,134 registers in release 1.1, against 5,505.

.. table:: Registers by unit

   ======================  =========  ==============================================
   Unit                    Registers  Main items
   ======================  =========  ==============================================
   Dispatcher              1,575      16 tile records of 53 bits, 16 position
                                      counters, 16-entry window queue, four work
                                      port registers of 91 bits, transform request
   Load spine              1,184      north register of two entries, four lane port
                                      registers, each entry 192 bits of data
   Pixel merge             136        output register and one skid entry of 64 bits
   AHB slave               598        staging bank of 18 x 32 bits
   Coefficient banks       1,168      two active banks of 18 x 32 bits
   Clock root and resets   11         gate enables, test start, reset synchronizer
   ======================  =========  ==============================================

2. Tile commands
================

2.1 Acceptance
--------------

``cmd_ready`` is a register. It is high in cycle t + 1 when all of the
following hold in cycle t:

- ``cmd_valid`` is high and no command is accepted in cycle t.
- After the acceptances and releases of cycle t, some lane has room for the
  offered command's window (section 2.2).
- No coefficient copy is pending in cycle t + 1 for the bank that the
  offered command names (section 6.3).

The rule reads the command on the port in cycle t, which the sender keeps
stable until it is taken. A command is therefore accepted no earlier than
its second cycle on the port, and at most one command is accepted in any two
cycles. ``cmd_ready`` is low while the core reset is asserted and in the
first cycle after it.

2.2 Lane and quarter choice
---------------------------

Each lane has four window quarters. A small window (``small`` set) takes
one quarter, and a full window an aligned pair, quarters 0 and 1 or 2 and 3.
A quarter is allocated from the cycle after its tile's acceptance until the
lane's ``work_release`` pulse for the tile's last pixel.

The accepted command goes to the lowest-numbered lane that holds no tile.
When every lane holds one, it goes to the lowest-numbered lane with room
for its window. Within the lane, a full window takes quarters 0 and 1 if
both are free, and otherwise 2 and 3. A small window takes the lowest free
quarter whose partner in its pair is allocated, so that whole pairs stay
free for full windows, and otherwise the lowest free quarter.

The lane and the quarter are chosen from the allocation after cycle t and
the command on the port in cycle t, and are registered with ``cmd_ready``
for the acceptance in cycle t + 1 or later. The allocation changes only by
an acceptance, which drops ``cmd_ready``, and by a release, which only frees
quarters, so the registered choice is still free when the command is taken.
Tiles of a lane may finish in any order, so any quarter may be freed.

2.3 Tile records
----------------

Bits 52:0 of the command are kept for the tile in one of 16 records, one for
each lane and quarter, from its acceptance until its release. A full
window's tile uses the record of its even quarter. The records have no
reset. The dispatcher also keeps an allocated flag for each quarter, and
for each record a loaded flag (section 5.1) and the row and column of the
tile's next pixel in counters of 3 and 4 bits.

A ``work_release`` pulse of a lane frees the quarter on its
``work_release_slot``, and the next quarter too when the record there is
of a full window (bit 52 clear).

3. Windows
==========

3.1 Framing
-----------

Accepted commands wait for their windows in a queue of up to 16 entries,
in the order of acceptance. Each entry holds the tile's lane, quarter and
window size. The tag of the oldest waiting command is held in a register.
``win_ready`` is a register and is high in cycle t + 1 when, after cycle t,
at least one command is waiting and the north register of the spine has
room (section 4.1). It is therefore low while no command waits, while the
core reset is asserted and in the first cycle after it.

Every beat taken at the window port is handled as listed below. A beat is
taken in a cycle with ``win_valid`` and ``win_ready`` high.

.. table:: Window beats

   ==========================================  ==========================================================
   Beat taken                                  Result
   ==========================================  ==========================================================
   ``win_first`` high, ``win_tag`` equal to    first beat of the oldest waiting command's window, sent
   the oldest waiting command's tag            to that command's lane and quarter
   the next 63 beats of a small window, or     rest of that window, sent whatever ``win_first`` and
   127 of a full one, after such a first beat  ``win_tag`` are, and the command stops waiting with
                                               the last beat (the 64th or the 128th)
   any other beat                              dropped
   ==========================================  ==========================================================

A window for another tag is thus dropped up to the next beat with
``win_first`` high, at one beat a cycle, and so is every beat that arrives
after a core reset before the first matching window. ``win_tag`` is read
only on beats with ``win_first`` high.

3.2 Completion
--------------

A window is complete in the cycle in which its last beat, the 64th of a
small window or the 128th of a full one, is presented to the lane (section
4.2). Its tile is loaded from the cycle after that, so every beat of a
window reaches the lane before the first pixel of its tile is issued.

4. Load spine
=============

4.1 North register
------------------

Beats that the framing keeps enter the north register in the cycle after
they are taken, with their lane, quarter, first and last flags. The register
has a main and a skid entry, so that ``win_ready`` can be a register and
still take one beat in every cycle. The north register has room in cycle
t + 1 when its skid entry is empty after cycle t. Beats leave it in the
order they came, one a cycle at most, and a beat for a lane without a grant
holds back the beats behind it.

4.2 Lane port
-------------

Each lane has a port register beside its port group. The lane port carries
no handshake. The lane writes every beat presented with ``load_valid``
high, and its ``load_ready`` is a grant, as the lane specification sets out.
A lane may receive a beat in cycle t only if its ``load_ready`` was high in
cycle t - 2.

The spine registers each lane's ``load_ready`` beside the lane. A beat
leaves the north register in cycle t when the registered grant of its lane
is high in cycle t, which is ``load_ready`` of cycle t - 1, and is presented
to the lane for exactly cycle t + 1. A grant that finds no beat for its
lane is left unused. A beat taken at the window port in cycle t reaches the
lane in cycle t + 2 at the earliest.

5. Pixel issue
==============

5.1 Loaded tiles
----------------

A tile is loaded from the cycle after its window is complete until the
cycle in which the request for its last pixel is made. A lane can hold up
to four loaded tiles, and pixels of all of them are issued in turn
(section 5.3).

The pixels of a tile of height h are issued in raster order, row 0 to h and
column 0 to 15 in each row. The request fields of the pixel in row r and
column c are listed below.

.. table:: Transform request fields

   ========================  ==========================================
   Field                     Value
   ========================  ==========================================
   ``request_x``             16 ``tile_x`` + c
   ``request_y``             8 ``tile_y`` + r
   ``request_index``         16 r + c
   ``request_last``          1 for r = h and c = 15
   ``request_origin_x``      ``origin_x`` of the command
   ``request_origin_y``      ``origin_y`` of the command
   ``request_shape``         ``shape`` of the command
   ``request_small``         ``small`` of the command
   ``request_bank``          ``bank`` of the command
   ``request_tag``           ``tag`` of the command
   ``request_lane``          the tile's lane
   ``request_slot``          the tile's quarter, the even one of a pair
   ========================  ==========================================

5.2 Credits
-----------

The spine holds 16 credits for each lane, one for each entry of the lane's
work queue, and all 16 are restored by the core reset. A credit is taken
when a pixel of the lane is granted and returned with each ``work_credit``
pulse of the lane. A lane can take a grant only while it holds a credit,
so its work queue never overflows.

A credit granted in cycle t can be granted again in cycle t + 22 at the
earliest. The request follows in cycle t + 2 (section 5.3), the work item
is at the lane port in cycle t + 18, the lane takes it in cycle t + 20 when
its queue and stepper are empty, and ``work_credit`` pulses in cycle t + 21.
With 16 credits a lane can therefore receive 16/22 = 0.73 work items a
cycle, more than the 0.5 that the transform unit issues.

5.3 Arbitration
---------------

A lane is eligible in a cycle in which any of its tiles is loaded and it
holds a credit. In every cycle with no grant in the previous cycle, the
dispatcher grants the eligible lane that holds the most credits. Among
lanes with equally many, it takes the first in round-robin order after the
lane granted last (lane 0 first after a core reset, when every lane holds
16). The grant thus goes to the lane with the fewest work items in
flight. A grant in cycle t takes the credit in cycle t.

In cycle t + 1 the dispatcher issues the granted lane's next pixel. It
takes the first loaded tile in turn order after the quarter it issued last
for that lane, that is, of quarters last + 1, last + 2, last + 3 and
last + 4, modulo 4 (quarter 0 first after a core reset). A full window's
tile is found at its even quarter. The issue advances that tile's row and
column and records its quarter as the lane's last, and the issue of a
tile's last pixel clears its loaded flag. No issue takes place in cycle t,
so the tile found is still loaded. The request with the fields of section
5.1 follows with ``request_valid`` in cycle t + 2.

Requests are therefore never in two adjacent cycles, and a request is made
in every second cycle for as long as some lane is eligible. The unit issues
at most 67.5 Mpixel/s, which is the transform unit's rate.

5.4 Work items
--------------

A result of the transform unit in cycle t is written into the work port
register of lane ``result_lane``, which presents it with ``work_valid`` for
exactly cycle t + 1. The registers stand beside each lane's port group. A
work port register is only loaded for its own lane.

6. Coefficient banks
====================

6.1 AHB slave
-------------

The slave decodes the address phase of every transfer with ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` high, and uses ``hresetn`` as its
asynchronous reset. It answers every transfer in its data phase with zero
wait states, or with the two-cycle ERROR response, whose first cycle has
``ahb_hreadyout`` low. ``ahb_haddr[1:0]`` is not decoded. Writes take effect
at the end of the data phase, and read data is driven from the data-phase
address during the data phase.

The refusals are decided in the address phase. An accepted COMMIT write in
its data phase counts as pending for the transfer whose address phase runs
alongside it, because ``PENDING`` only sets at the end of that data phase.
The table below lists the transfers that get ERROR and change nothing.

.. table:: Refused transfers

   =====================================  =======================================================
   Transfer                               Refused when, in its address phase
   =====================================  =======================================================
   any read or write                      ``ahb_hsize`` is not 2
   write to a coefficient register        ``PENDING`` is set, or an accepted COMMIT write is in
                                          its data phase
   write to ``COMMIT``                    ``PENDING`` or ``CORE_RESET`` is set, or an accepted
                                          COMMIT write is in its data phase
   =====================================  =======================================================

The staging bank and the target bank of the last COMMIT write have no
reset. ``STATUS.BANK`` is a separate register, cleared by ``hresetn``.

6.2 Commit handshake
--------------------

A commit is carried by a four-phase request and acknowledge. Each crosses
through a two-flop synchronizer (section 9). The AHB side states are listed
below.

.. table:: Commit states of the AHB side

   ========  =========  ====================================================
   PENDING   Request    Next
   ========  =========  ====================================================
   0         0          a COMMIT write sets ``PENDING``
   1         0          the request rises once the acknowledge is seen low
   1         1          when the acknowledge is seen high, the request and
                        ``PENDING`` clear and ``DONE`` sets
   ========  =========  ====================================================

The core side waits until the request is seen high, takes the target bank
into a ``clk`` register in that cycle, then holds the copy pending until
the target bank has no user, copies the whole staging bank
into the target bank at one ``clk`` edge and raises the acknowledge. It
drops the acknowledge once the request is seen low. After its own reset the
core side takes a request only after it has seen the request low, so a
request that was raised before a core reset is never copied.

A new commit starts only when both sides are clear, because the request
rises only after the acknowledge of the previous commit has been seen low.
A commit to a bank with no user keeps ``PENDING`` set for about six
``hclk`` cycles.

6.3 Bank users and the copy
---------------------------

Each active bank has a user count of 0 to 16. A tile adds a user of its bank
in the cycle its command is accepted and removes it in the cycle its last
pixel leaves the transform unit (``result_valid`` with ``result_last``).
The copy into a bank is made only in a cycle in which its count is 0.

While a copy into a bank is pending, ``cmd_ready`` is low for a command
that names that bank, so its users can drain. Commands are accepted in
order, so that command also holds back the commands behind it. The copy
can be made in the first cycle in which the copy is pending, and a command
for that bank is accepted at the earliest in the cycle after the copy, with
the new coefficients. Both active banks are zero after a core reset.

7. Pixel merge
==============

The merge feeds the output register from the four lane pixel ports. Each
``pixel_ready`` is a register that is high in cycle t + 1 for the lane
granted in cycle t. In each cycle in which the output register and its skid
entry will still have room for one pixel whatever ``pix_ready`` does next,
the merge grants one lane, the first in round-robin order after the lane
granted last among the lanes whose ``pixel_valid`` is high and which do not
transfer a pixel in that cycle.

The output register and the skid entry pass one pixel a cycle in all,
while a single lane is served at most every second cycle. A pixel that a
lane offers in cycle t leaves on ``pix_valid`` in cycle t + 2 at the
earliest. No pixel is dropped or repeated, and pixels of one lane leave in
the order the lane gives them. ``pix_ready`` passes a few gates into the
output register, its skid entry and the lane grant registers, and never
reaches a lane. After ``pix_ready`` has been low, the
output drains at one pixel a cycle, twice the rate that the transform unit
can feed, so the lanes' queues empty again.

The data of the output register and of the skid entry is loaded in the
cycle after a grant, whether or not the lane still offers its pixel, so that
the load enable comes from registers alone. Data loaded without a pixel is
never marked valid.

8. Clocks and resets
====================

8.1 Root clock gates
--------------------

Five gates in ``u_clock_root`` stop the clocks of the lanes and of the
transform unit near the clock root. Each gate is a ``quinoa_clock_gate``
whose enable is a register on the free-running ``clk``. A gated unit sees
the rising edge at the end of cycle t exactly when its enable is high in
cycle t. The enables are set as listed below, with each term taken in cycle
t for the enable of cycle t + 1.

.. table:: Gate enables

   ================  =====================================================================
   Gate              Enable in cycle t + 1
   ================  =====================================================================
   lane k            lane k holds a tile after cycle t, or its ``busy`` is high, or the
                     synchronized test start or either of its two delayed copies is high
   transform unit    a lane is eligible (section 5.3), or a lane was granted in cycle t - 1,
                     or ``request_valid`` or the unit's ``busy`` is high
   ================  =====================================================================

All five enables are set while the core reset is asserted, so every gated
register sees clock edges during reset. The enable of a lane is high from
the cycle after its first tile is accepted, so it is on for at least one
cycle before the lane is sent a beat or a work item, and it stays on until
the cycle after the lane's ``busy`` falls with no tile left. The enable of
the transform unit is high in every cycle with ``request_valid`` or the
unit's ``busy`` high, and in the cycle before each request. Both units
therefore see one more edge after their ``busy`` falls, which clears their
output pulses. With no tile in flight and no test running, all five gates
are off.

Every gate takes ``scan_en`` as its test enable. The dispatcher, the load
spine, the merge, the coefficient banks and the AHB slave run on the
free-running clocks.

8.2 Resets
----------

``rst_n`` is asserted asynchronously and released through two flops in the
``clk`` domain. This core reset goes to every ``clk`` register of the top,
to the transform unit and to the lanes. It is used the same way in test
mode. Its two flops are left off the scan chains, so they hold 1 through
shift while ``rst_n`` is high, and a test reset is asserted at once by
``rst_n`` and released at the second ``clk`` edge after it rises. A bypass
multiplexer would put logic on the reset pin of every core register, and
synthesis keeps the enables of such registers as multiplexers instead of
clock gates. The AHB slave
uses ``hresetn`` as received. Each domain sees the other's reset through a
two-flop synchronizer without reset, which follows the other reset while
its own reset is asserted, and uses it as a synchronous clear of its side
of the commit handshake.

``STATUS.CORE_RESET`` is the core reset seen in the ``hclk`` domain. It
rises two or three ``hclk`` cycles after ``rst_n`` falls and falls two or
three ``hclk`` cycles after the core reset is released, which is two
``clk`` cycles after ``rst_n`` rises. Each reset must be held low for at
least two ``hclk`` cycles (20 ns), so that the other domain is sure to see
it. While ``rst_n`` is low, ``hclk`` must run for at least two cycles, so
that the AHB side sees the core reset. The core side takes a request only
after it has seen the request low, so a request left high through a core
reset that the AHB side missed would never be taken. While ``hresetn`` is
low, ``clk`` must run for at least two cycles, so that the core sees the
AHB reset and drops a pending copy before the staging bank can be written
again.

Either clock may stop while its own reset is high. The other domain goes on
working, because the domains share only the commit handshake and the reset
synchronizers, and a pending commit completes once both clocks run. The
effect of a reset that meets a commit is listed below.

.. table:: Resets during a commit

   ===================================  ===================================================================
   Event                                Outcome
   ===================================  ===================================================================
   core reset while ``PENDING``         ``PENDING`` clears and ``CANCELLED`` sets once the AHB side sees the
                                        reset, and both active banks are zero
   core reset within a few cycles       the commit may end with ``DONE`` instead, if the acknowledge was
   after the copy                       seen first, and both banks are zero either way
   COMMIT written while the core        ERROR, and the status is unchanged
   reset is seen
   COMMIT written in the two or three   OKAY, then cancelled as above
   ``hclk`` cycles before the core
   reset is seen
   AHB reset while ``PENDING``          ``PENDING``, ``DONE`` and ``CANCELLED`` clear, and the copy was
                                        made whole before the core saw the request fall, or not at all
   ===================================  ===================================================================

The core may still make the copy in the three ``clk`` cycles after
``hresetn`` falls. The staging bank has no reset, and its first write after
an AHB reset of two or more ``hclk`` cycles comes at least two ``hclk``
cycles after the release, so the copy never sees that write. After an AHB
reset the request rises only once the core's acknowledge has been seen low.

9. Clock domain crossings
=========================

Every crossing of the top's control logic is listed below. The
synchronizers are ``quinoa_sync`` instances, and the data that crosses
without one is held stable while the synchronized request qualifies it.

.. table:: Crossings

   ==========================  =========  =====================================  ==========================================
   Signal                      From       Into                                   Scheme
   ==========================  =========  =====================================  ==========================================
   ``rst_n``                   pin        ``u_reset_sync``                       reset synchronizer
   ``hresetn``                 pin        ``u_banks.u_ahb_reset_sync``           synchronizer, no reset
   core reset                  clk        ``u_ahb_slave.u_core_reset_sync``      synchronizer, no reset
   ``commit_request``          hclk       ``u_banks.u_request_sync``             synchronizer, reset to 1 by the core reset
   ``commit_acknowledge``      clk        ``u_ahb_slave.u_acknowledge_sync``     synchronizer, reset to 1 by ``hresetn``
   ``staging_coefficients``    hclk       active banks                           qualified by ``u_banks.u_request_sync``
   ``commit_bank``             hclk       ``u_banks.target_bank``                qualified by ``u_banks.u_request_sync``
   ``commit_bank``             hclk       ``u_dispatch.cmd_ready``               qualified by ``u_banks.u_request_sync``
   ``test_bist_start``         pin        ``u_clock_root.u_bist_sync``           synchronizer
   ==========================  =========  =====================================  ==========================================

The two synchronizers that reset to 1 make each side wait until it has
seen the other side's line low after its own reset.

10. Test
========

``test_bist_start`` must be held high for at least three ``clk`` cycles. It
passes the synchronizer and two more registers before it reaches every
lane's ``bist_start``, so the lane clocks run from one cycle before the
lanes see it rise until after they see it fall. A lane starts its test on
the rising edge. ``test_bist_done`` is the AND of the four lanes'
``bist_done`` and ``test_bist_fail[k]`` is lane k's ``bist_fail``, both
without a register.

``scan_in[4k+3:4k]`` goes to lane k. ``scan_out`` is 0 in the RTL, and the
chains are stitched after placement. ``ahb_hburst`` and ``ahb_hprot`` are
not read, because the slave treats every transfer alike.
