.. ==========================================================================
.. results.rst
.. Static IR drop and idle power results
.. ==========================================================================

=============================================
Quinoa-MBE static IR drop and idle power
=============================================

Quinoa-MBE is fed at six taps a rail on TopMetal2, three on the north edge
of the die and three on the south edge. The top's TopMetal2 straps run east
to west and its TopMetal1 straps north to south over the whole die, and the
TopMetal1 straps reach the Metal5 straps that are each lane's supply pins.
Inside a lane the Metal5 straps feed Metal4 straps and the Metal1 rails. The
specification limits the static drop to 2% a rail at 1.25 times the peak
workload, shared as 0.8% at the top and 0.8% in each lane at the workload's
own power (specification, section 7), and the standard-cell power in idle
to 15% of the 16-tap workload's (section 8).

The figures come from run 11 (runs/11_final_pass.rst), in which the lane
was signed off at commit 0416e2b and the top at commit bd22d8d, both with
SIGNOFF PASS, and the project's idle-power check ran on the same netlists.
Every table below is printed by the command

::

    scripts/ir_summary.py build/signoff build/checks

which reads the sign-off report of each level and the outputs of the idle
power check. The tables of the release run are made by the same command.

Sign-off computes power and drop at the typical corner alone (1.20 V,
25 C), with the kit's typical timing views of the standard cells and of the
SRAM. Its switching activity comes from the testbench simulated on the final
netlists with the project's own SRAM model (tb/sram_model.sv) in place of
the kit's. The idle-power check uses the same corner and model. Every power
and drop figure below therefore rests on the typical corner alone and on the
project's SRAM model, and is to be read as an estimate.

1. Runs
=======

Sign-off and the idle-power check take their switching activity from two
runs of the top-level testbench, between markers that the runs print. The
two runs are listed below.

.. table:: Power runs (run 11)

   ============  =======================  ======  ====================================================
   Run           Window (ns)              Cycles  Traffic
   ============  =======================  ======  ====================================================
   ``workload``  19,502.6 to 116,267.7    13,064  32 tiles of 16-tap pixels, window beats offered every
                                                  cycle, ``pix_ready`` high, no AHB transfer
   ``idle``      829.6 to 30,457.6        4,000   no tile, no window beat and no AHB transfer, both
                                                  clocks running, resets released
   ============  =======================  ======  ====================================================

The ``workload`` run loads the coefficient sets ``right16`` and ``down16``
into banks 0 and 1 and commits them before any tile. It then sends 32
tiles that alternate a wide window on bank 0 and a tall window on bank 1.
Both sets move the whole field by 15.5 pixels from one field to the next,
so every pixel has 16 taps. The window runs from the 512th to the 3,584th output pixel, when all
four lanes are loaded. The run measures 31.75 Mpixel/s, which is the 540/17
Mpixel/s of four lanes that spend 16 tap cycles and one beat cycle on each
pixel.

The ``idle`` run commits two coefficient sets and waits 16 cycles. Its
window then lasts 4,000 ``clk`` cycles, with ``clk`` at 135 MHz and
``hclk`` at 100 MHz, both resets released and ``test_mode`` and ``scan_en``
low. No command, beat or AHB transfer is sent, and the testbench checks that
no output moves. The root gates of the four lanes and of the transform unit
are then off. The run goes on after the window with resets and two tiles,
which the window leaves out.

2. Workload power
=================

Sign-off's power of each level in the ``workload`` run of run 11 is listed
below (typical corner, project's SRAM model). The lane's figure is that of
lane 0 (``dut.u_lane0``), and the top counts each of its four lanes with it.

.. table:: Workload power

   ====================  ======  ======================================================
   Part                  mW      Content
   ====================  ======  ======================================================
   Lane, SRAMs           20.12   four macros
   Lane, standard cells  20.69   clock tree 6.90, sequential 9.32, combinational 4.48
   Lane, total           40.82   lane 0's activity
   Top, standard cells   27.22   clock tree 11.07, sequential 11.86, combinational 4.29
   Top, lanes            163.27  4 lanes at the lane's total
   Top, total            190.49  the block
   ====================  ======  ======================================================

3. Static drop at the workload's power
======================================

3.1 Each level
--------------

Sign-off solves each rail of each level at the power above. The lane is fed
over its 31 VDD and 32 VSS Metal5 pin straps, all held at the ideal supply.
The top is fed at its six taps a rail, and each lane draws its current from
the top's grid through its own Metal5 pins. Sign-off reports one node for
each lane instance, on the lane's Metal5 straps at its centre, and that
node's drop is taken as the top's drop at the lane's pins. The worst node of
each level and rail in run 11 is listed below (typical corner, project's
SRAM model). The ground's drop is its rise above 0 V, as a share of the
1.20 V supply.

.. table:: Static drop at the workload's power

   ===========  ===  =====  ======  ===============  =======================  ======================================================  ======================================================
   Level        Net  mV     Drop    x, y (um)        Worst node               Place                                                   Power within 25 um
   ===========  ===  =====  ======  ===============  =======================  ======================================================  ======================================================
   quinoa_lane  VDD  1.521  0.127%  525.36, 332.31   _19108_ (sg13g2_xor2_1)  between g_bank[2] and g_bank[0], 210 um from g_bank[2]  clock tree 56 uW, flattened 43 uW, u_interpolate 17 uW
   quinoa_lane  VSS  0.929  0.077%  484.88, 344.31   _18835_ (sg13g2_xor2_1)  between g_bank[2] and g_bank[0], 222 um from g_bank[2]  flattened 71 uW, clock tree 52 uW, u_interpolate 9 uW
   quinoa_mbe   VDD  8.592  0.716%  740.88, 1488.06  u_lane0 (quinoa_lane)    node of the block's current
   quinoa_mbe   VSS  8.001  0.667%  2801.52, 500.22  u_lane3 (quinoa_lane)    node of the block's current
   ===========  ===  =====  ======  ===============  =======================  ======================================================  ======================================================

The lane's drop peaks in the logic band between the SRAM pairs, in its
western half, away from the port edge, and about 210 um north of the
southern pair (bank 2). The cells around it are the interpolator's and a
branch of the lane's clock tree. Flattened cells are those whose names no
longer show their unit after synthesis. The top's drop peaks at the nodes of
lane 0 (north-west) for VDD and lane 3 (south-east) for VSS. The worst nodes
among the top's own cells are listed below.

.. table:: Worst node among the top's own cells

   ==========  ===  =====  ===============  ====================================  ================================================  ========================================================
   Level       Net  mV     x, y (um)        Worst node                            Place                                             Power within 25 um
   ==========  ===  =====  ===============  ====================================  ================================================  ========================================================
   quinoa_mbe  VDD  8.219  1158.79, 989.92  clkbuf_2_0__f_clk (sg13g2_inv_16)     between u_lane1 and u_lane0, 9 um from u_lane1    clock tree 75 uW, u_ahb_slave 9 uW, u_banks 6 uW
   quinoa_mbe  VSS  7.950  1769.52, 978.63  clkbuf_2_0_0__00322_ (sg13g2_buf_16)  between u_lane1 and u_lane3, 308 um from u_lane1  clock tree 144 uW, u_ahb_slave 34 uW, u_clock_root 34 uW
   ==========  ===  =====  ===============  ====================================  ================================================  ========================================================

Both lie at mid-height of the die, as far as any point from the north and
south taps, and both are buffers of the clock tree. The VDD node is in the
gap between the western lanes, 303 um west of the spine, and the VSS node is
at the clock root in the middle of the spine.

3.2 Sum of the levels
---------------------

A lane's cells see the top's drop at the lane's pins and the lane's own drop
on top of it. For each lane instance the sum is formed as the top's drop at
that instance's node plus the lane's worst drop anywhere in the lane. This
adds two worst cases that need not lie at the same place, so it is an upper
bound of the drop at any lane cell, as far as the top's single node stands
for all of the lane's pins. The sums in run 11 are listed below (typical
corner, project's SRAM model).

.. table:: Summed drop at each lane, the top's at the lane's pins plus the lane's own worst

   =======  ======================  ======  =====================  ======
   Lane     VDD (mV)                VDD     VSS (mV)               VSS
   =======  ======================  ======  =====================  ======
   u_lane0  8.592 + 1.521 = 10.113  0.843%  7.537 + 0.929 = 8.466  0.705%
   u_lane1  8.232 + 1.521 = 9.753   0.813%  7.647 + 0.929 = 8.576  0.715%
   u_lane2  8.328 + 1.521 = 9.849   0.821%  7.898 + 0.929 = 8.827  0.736%
   u_lane3  7.979 + 1.521 = 9.500   0.792%  8.001 + 0.929 = 8.930  0.744%
   =======  ======================  ======  =====================  ======

The cells of the top itself see the top's drop alone, at most 0.685% on VDD
(8.219 mV) and 0.663% on VSS (7.950 mV).

4. Drop at 1.25 times the peak workload
=======================================

4.1 Scaled drop
---------------

The grid is resistive and its sources are fixed, so every node's drop is
proportional to the current when all currents scale together. The figures
of run 11 scaled to 1.25 times the workload are listed below against the
limits (typical corner, project's SRAM model). Each level's share of 0.8%
at the workload is 1.0% at 1.25 times, and the sum is held to 2%.

.. table:: Static drop scaled to 1.25 times the workload

   ===================  ========  ======  ======
   Figure               Workload  x 1.25  Limit
   ===================  ========  ======  ======
   quinoa_lane, VDD     0.127%    0.158%  1.000%
   quinoa_lane, VSS     0.077%    0.097%  1.000%
   quinoa_mbe, VDD      0.716%    0.895%  1.000%
   quinoa_mbe, VSS      0.667%    0.833%  1.000%
   sum at u_lane0, VDD  0.843%    1.053%  2.000%
   sum at u_lane3, VSS  0.744%    0.930%  2.000%
   ===================  ========  ======  ======

4.2 Peak traffic
----------------

The specification names the peak workload as all lanes on 16-tap pixels
with window beats offered in each cycle and ``pix_ready`` high, which is the
``workload`` run (specification, section 12.1). The per-tap
work is at its highest there. A lane spends every cycle on one tap or on one
window beat (specification, section 3.3), and each of them enables all four
SRAMs at once, a read for a tap and a write for a beat. At 31.75 Mpixel/s
each lane is busy in all cycles of the window, so all SRAMs are accessed in
each cycle, and the stepper, address, capture, interpolation and accumulate
stages take a new tap whenever no beat is written. No traffic can do more of
that work, because a lane takes at most one tap or one beat a cycle.

The per-pixel work is not at its highest in that run. The transform unit,
the dispatcher, the load spine and the pixel merge at the top, and the work
queue, load port, normalizer and output queue of each lane, run once a
pixel. The workload's pixel rate is 47% of the 67.5 Mpixel/s of the
transform unit. A stream of 7-tap pixels keeps the lanes just as busy,
since four lanes at 8 cycles a pixel match the transform unit's two, and it
runs the per-pixel units 2.126 times as often. Its SRAMs
also see one write in eight accesses rather than one in seventeen. The
comparison below takes the SRAM energies from the kit's typical view and
the units' power from sign-off's power of each instance in run 11 (typical
corner, project's SRAM model). Flattened cells are shared out among the
units in proportion to the named registers' power.

.. table:: Workload against a stream of 7-tap pixels

   =====================  ==========================  =========================
   Item                   Workload, 16 taps           7 taps
   =====================  ==========================  =========================
   SRAM read and write    37.82 and 48.44 pJ          37.82 and 48.44 pJ
   SRAM energy a cycle    38.44 pJ, 16 reads a write  39.15 pJ, 7 reads a write
   Pixel rate             31.75 Mpixel/s              67.50 Mpixel/s, x 2.126
   Lane, per-tap units    11.59 mW                    11.59 mW
   Lane, per-pixel units  1.56 mW                     3.32 mW
   Top, per-pixel units   11.80 mW                    25.09 mW
   =====================  ==========================  =========================

The estimate of the 7-tap stream below keeps the per-tap units, the clock
trees and the AHB slave at their workload power, although the clock
branches behind the leaf gates of the per-pixel registers would switch more
often. The last row scales all standard cells of both levels by the
pixel-rate factor instead, which overstates each unit that is already at
its limit. The summed drop is scaled by the total current, although the
added current of the estimate sits mostly in the spine.

.. table:: Peak estimate

   ======================  =====  ==============  ===========  ======
   Load                    mW     Current factor  Summed drop  x 1.25
   ======================  =====  ==============  ===========  ======
   Workload                190.5  1.000           0.843%       1.053%
   7-tap stream, estimate  212.3  1.114           0.939%       1.174%
   All cells x 2.126       315.8  2.126           1.792%       2.240%
   ======================  =====  ==============  ===========  ======

The 2% limit holds for the ``workload`` run as the specification defines it
(1.053%) and for the 7-tap estimate (1.174%). It is not shown for all
traffic, because the bound that scales all cells by 2.126 reaches 2.240%.
No run measures the 7-tap stream. The ``rate`` run comes nearest (62.84
Mpixel/s at a mean of 7 taps), but it prints no power window.

4.3 Traffic not covered
-----------------------

The following traffic and conditions are not covered by the figures above:

- The SRAM test. March C- accesses all four SRAMs of each lane in each
  cycle, and half of the accesses are writes, which takes 43.13 pJ a cycle,
  1.122 times the workload's. The stepper, interpolator, accumulator,
  transform unit and pixel path are idle meanwhile, so the block is expected
  to draw less than in the workload, but no run measures it.
- Scan shift and capture at 25 MHz, where every flop follows the pattern.
- AHB transfers during pixel traffic. The workload's window has none.
- Source images other than the testbench's windows, whose data sets the
  switching of the datapath.
- The slow and fast corners, and a different activity in each of the four
  lanes, which sign-off counts with lane 0's power.
- The spread of the top's voltage along a lane's Metal5 pins, for which
  sign-off reports one node.

5. Supply taps
==============

The taps are written by the top's grid script for the placed die, at a
sixth, a half and five sixths of the die's width on the northmost and the
southmost TopMetal2 strap of each net, and sign-off takes them as the power
sources of the top (signoff/quinoa_mbe.toml, ``[power]``). Each is a 10 x
10 um source box on its strap. The taps of run 11 are listed below with the
current that each feeds into the grid (typical corner, project's SRAM
model), summed over the grid segments that leave its box.

.. table:: Supply taps and their currents

   ===  =====  =======  =======  =========  =====  =========
   Net  Edge   x (um)   y (um)   Layer      mA     mA x 1.25
   ===  =====  =======  =======  =========  =====  =========
   VDD  north  590.40   1978.78  TopMetal2  26.6   33.2
   VDD  north  1771.20  1978.78  TopMetal2  23.2   29.0
   VDD  north  2952.00  1978.78  TopMetal2  26.6   33.3
   VDD  south  590.40   78.78    TopMetal2  29.3   36.6
   VDD  south  1771.20  78.78    TopMetal2  23.7   29.7
   VDD  south  2952.00  78.78    TopMetal2  29.3   36.7
   VDD  all                                 158.7  198.4
   VSS  north  590.40   1928.78  TopMetal2  29.1   36.4
   VSS  north  1771.20  1928.78  TopMetal2  22.7   28.4
   VSS  north  2952.00  1928.78  TopMetal2  29.1   36.4
   VSS  south  590.40   28.78    TopMetal2  28.0   35.0
   VSS  south  1771.20  28.78    TopMetal2  22.2   27.7
   VSS  south  2952.00  28.78    TopMetal2  27.7   34.6
   VSS  all                                 158.7  198.4
   ===  =====  =======  =======  =========  =====  =========

The sum of each rail is the workload's 190.5 mW at 1.20 V. The outer taps
stand over the lanes, which draw 163.27 mW of it, and carry more than the
middle ones over the spine.

6. Idle power
=============

The idle-power check (make target ``check-idle-power``, scripts/idle_power.tcl)
computes the standard-cell power of the top's final netlist with the lane's
final netlist in all four instances, with the extracted parasitics of both
levels at the typical corner. Its activity comes from the ``idle`` and
``workload`` runs (section 1) simulated on those netlists with the project's
SRAM model, and the standard cells are all cells but the SRAMs. The figures
of run 11 are listed below (typical corner, project's SRAM model).

.. table:: Standard-cell power of the idle and workload runs

   ========  ===================  ======  ==========  ================  ===============
   Run       Window (ns)          Cycles  Cells (mW)  Clock group (mW)  With SRAMs (mW)
   ========  ===================  ======  ==========  ================  ===============
   workload  19502.6 to 116267.7  13064   109.606     39.219            189.874
   idle      829.6 to 30457.6     4000    10.972      6.975             10.974
   ========  ===================  ======  ==========  ================  ===============

Idle draws 0.100 of the workload's standard-cell power, against at most
0.15. Of its 10.972 mW, 6.975 mW is in the clock tree up to the five root
gates and in the free-running branches of the spine and the AHB slave, and
nearly all the rest is the clock pins of the registers on those branches.
The check's workload figure counts the activity of all four lanes, and
agrees within 0.4% with sign-off's, which counts lane 0's four times
(27.22 + 4 x 20.69 = 110.0 mW).

7. Not checked
==============

- Power and drop at the slow and fast corners.
- Power and drop with the kit's SRAM model in place of the project's.
- A measured power and drop of the 7-tap stream, the SRAM test and scan
  shift (section 4.3).
- Current density and electromigration, which sign-off does not judge.
- The drop of the chip's own grid up to the taps, which comes on top of
  these figures.
