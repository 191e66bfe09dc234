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

Every figure below comes from run 28 (runs/28_release_1_1.rst), the
release run of release 1.1, which built both levels from a fresh clone at
commit b039e32 and ran sign-off and the project's power checks on the
final layouts. Both levels gave SIGNOFF PASS. Every table below is printed
by the command

::

    scripts/ir_summary.py build/signoff build/checks

which reads the sign-off report of each level and the outputs of the power
check. The peak figures of section 4.3 are also printed by the make target
``check-peak-power`` (scripts/peak_power.py).

Sign-off computes power and drop at the typical corner alone (1.20 V,
25 C), with the kit's typical timing views of the standard cells and of the
SRAM. Its switching activity comes from the testbench simulated on the final
netlists with the project's own SRAM model (tb/sram_model.sv) in place of
the kit's. The power check uses the same corner and model. The project's
model gives the kit's read data at the ports on every cycle of the
``workload`` and ``bist`` runs, in both the kit's functional and timing
views (make target ``check-sram-model``, runs/17_sram_model.rst, passed
again in run 28), so the macros' pin activity is that of the kit's model.
Their power still comes from the kit's typical view alone. Every power
and drop figure below therefore rests on the typical corner alone and on the
project's SRAM model, and is to be read as an estimate.

1. Runs
=======

Sign-off takes its switching activity from the ``workload`` run of the
top-level testbench, and the project's power check from four runs, each
between markers that the run prints. The runs are listed below.

.. table:: Power runs (run 28)

   ===============  =======================  ======  ====================================================
   Run              Window (ns)              Cycles  Traffic
   ===============  =======================  ======  ====================================================
   ``workload``     19,524.9 to 116,319.5    13,068  32 tiles of 16-tap pixels, window beats offered every
                                                     cycle, ``pix_ready`` high, no AHB transfer
   ``rate``         17,347.2 to 112,342.0    12,825  64 tiles of 3.5 to 10.5 taps on average, light and
                                                     heavy in turn, 7 taps over every eight tiles, beats
                                                     offered every cycle, ``pix_ready`` high
   ``alternating``  143,177.3 to 367,787.2   30,324  part of the ``correlated`` run, 112 tiles of 1 and 13
                                                     taps in turn, otherwise as ``rate``
   ``idle``         829.6 to 30,457.6        4,000   no tile, no window beat and no AHB transfer, both
                                                     clocks running, resets released
   ===============  =======================  ======  ====================================================

The ``workload`` run loads the coefficient sets ``right16`` and ``down16``
into banks 0 and 1 and commits them before any tile. It then sends 32
tiles that alternate a wide window on bank 0 and a tall window on bank 1.
Both sets move the whole field by 15.5 pixels from one field to the next,
so every pixel has 16 taps. The window runs from the 512th to the 3,584th output pixel, when all
four lanes are loaded. The run measures 31.74 Mpixel/s, about the 540/17
Mpixel/s of four lanes that spend 16 tap cycles and one beat cycle on each
pixel.

The ``rate`` run commits the set ``ramp`` alone and sends eight rounds of
the same eight wide tiles, whose mean tap counts go light and heavy in turn.
Its window runs from the 1,024th to the 7,168th output pixel and measures
64.68 Mpixel/s. The ``alternating`` window lies in the second part of the
``correlated`` run, whose tiles alternate 1 and 13 taps on two banks. It
runs from the 16th to the 128th tile of that part and measures 63.83
Mpixel/s. Both windows print ``FIGURE`` lines named after the window
(``rate_start_ns``, ``alternating_start_ns`` and their ends).

The ``idle`` run commits two coefficient sets and waits 16 cycles. Its
window then lasts 4,000 ``clk`` cycles, with ``clk`` at 135 MHz and
``hclk`` at 100 MHz, both resets released and ``test_mode`` and ``scan_en``
low. No command, beat or AHB transfer is sent, and the testbench checks that
no output moves. The root gates of the four lanes and of the transform unit
are then off. The run goes on after the window with resets and two tiles,
which the window leaves out.

2. Workload power
=================

Sign-off's power of each level in the ``workload`` run of run 28 is listed
below (typical corner, project's SRAM model). The lane's figure is that of
lane 0 (``dut.u_lane0``), and the top counts each of its four lanes with it.

.. table:: Workload power

   ====================  ======  ======================================================
   Part                  mW      Content
   ====================  ======  ======================================================
   Lane, SRAMs           20.11   four macros
   Lane, standard cells  20.68   clock tree 6.90, sequential 9.38, combinational 4.40
   Lane, total           40.79   lane 0's activity
   Top, standard cells   28.78   clock tree 11.65, sequential 12.26, combinational 4.87
   Top, lanes            163.17  4 lanes at the lane's total
   Top, total            191.95  the block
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
each level and rail in run 28 is listed below (typical corner, project's
SRAM model). The ground's drop is its rise above 0 V, as a share of the
1.20 V supply.

.. table:: Static drop at the workload's power

   ===========  ===  =====  ======  ===============  ===============================  ======================================================  ======================================================
   Level        Net  mV     Drop    x, y (um)        Worst node                       Place                                                   Power within 25 um
   ===========  ===  =====  ======  ===============  ===============================  ======================================================  ======================================================
   quinoa_lane  VDD  1.144  0.095%  438.87, 484.09   _21342_ (sg13g2_nor2b_1)         between g_bank[2] and g_bank[0], 351 um from g_bank[0]  flattened 49 uW, clock tree 36 uW, u_interpolate 22 uW
   quinoa_lane  VSS  0.938  0.078%  470.07, 472.77   _21295_ (sg13g2_xnor2_1)         between g_bank[2] and g_bank[0], 350 um from g_bank[2]  u_interpolate 68 uW, clock tree 51 uW, flattened 31 uW
   quinoa_mbe   VDD  8.622  0.718%  740.88, 1488.06  u_lane0 (quinoa_lane)            node of the block's current
   quinoa_mbe   VSS  8.441  0.703%  1490.51, 956.59  clkbuf_0__00490_ (sg13g2_inv_1)  between u_lane1 and u_lane3, 29 um from u_lane1         clock tree 54 uW, u_ahb_slave 30 uW, u_load_spine 5 uW
   ===========  ===  =====  ======  ===============  ===============================  ======================================================  ======================================================

The lane's drop peaks in the logic band between the SRAM pairs, in its
western half, away from the port edge, about 350 um from both the northern
pair (bank 0) and the southern pair (bank 2). The cells around it are the
interpolator's, flattened cells and a branch of the lane's clock tree.
Flattened cells are those whose names no longer show their unit after
synthesis. The top's VDD drop peaks at the node of lane 0 (north-west). Its
VSS drop peaks at one of its own cells, an inverter of a clock tree at the
spine's western edge, above the worst lane node (8.039 mV at lane 3). The
worst nodes among the top's own cells are listed below.

.. table:: Worst node among the top's own cells

   ==========  ===  =====  ===============  ==================================  ===============================================  ======================================================
   Level       Net  mV     x, y (um)        Worst node                          Place                                            Power within 25 um
   ==========  ===  =====  ===============  ==================================  ===============================================  ======================================================
   quinoa_mbe  VDD  8.312  2077.68, 846.72  lane_diode_1253 (sg13g2_antennanp)  between u_lane1 and u_lane3, 3 um from u_lane3   flattened 15 uW, u_load_spine 3 uW, clock tree 1 uW
   quinoa_mbe  VSS  8.441  1490.51, 956.59  clkbuf_0__00490_ (sg13g2_inv_1)     between u_lane1 and u_lane3, 29 um from u_lane1  clock tree 54 uW, u_ahb_slave 30 uW, u_load_spine 5 uW
   ==========  ===  =====  ===============  ==================================  ===============================================  ======================================================

Both lie in the spine near mid-height of the die, as far as any point from
the north and south taps. The VDD node is an antenna diode beside a lane
pin at the spine's eastern edge, 3 um west of ``u_lane3``. The VSS node is
an inverter at the spine's western edge, 29 um east of ``u_lane1``, among
clock tree buffers and cells of the AHB slave.

3.2 Sum of the levels
---------------------

A lane's cells see the top's drop at the lane's pins and the lane's own drop
on top of it. For each lane instance the sum is formed as the top's drop at
that instance's node plus the lane's worst drop anywhere in the lane. This
adds two worst cases that need not lie at the same place, so it is an upper
bound of the drop at any lane cell, as far as the top's single node stands
for all of the lane's pins. The sums in run 28 are listed below (typical
corner, project's SRAM model).

.. table:: Summed drop at each lane, the top's at the lane's pins plus the lane's own worst

   =======  =====================  ======  =====================  ======
   Lane     VDD (mV)               VDD     VSS (mV)               VSS
   =======  =====================  ======  =====================  ======
   u_lane0  8.622 + 1.144 = 9.766  0.814%  7.567 + 0.938 = 8.505  0.709%
   u_lane1  8.282 + 1.144 = 9.426  0.785%  7.695 + 0.938 = 8.633  0.719%
   u_lane2  8.353 + 1.144 = 9.497  0.791%  7.922 + 0.938 = 8.860  0.738%
   u_lane3  8.015 + 1.144 = 9.159  0.763%  8.039 + 0.938 = 8.977  0.748%
   =======  =====================  ======  =====================  ======

The cells of the top itself see the top's drop alone, at most 0.693% on VDD
(8.312 mV) and 0.703% on VSS (8.441 mV).

4. Drop at 1.25 times the peak workload
=======================================

4.1 Scaled drop
---------------

The grid is resistive and its sources are fixed, so every node's drop is
proportional to the current when all currents scale together. The figures
of run 28 scaled to 1.25 times the workload are listed below against the
limits (typical corner, project's SRAM model). Each level's share of 0.8%
at the workload is 1.0% at 1.25 times, and the sum is held to 2%.

.. table:: Static drop scaled to 1.25 times the workload

   ===================  ========  ======  ======
   Figure               Workload  x 1.25  Limit
   ===================  ========  ======  ======
   quinoa_lane, VDD     0.095%    0.119%  1.000%
   quinoa_lane, VSS     0.078%    0.098%  1.000%
   quinoa_mbe, VDD      0.718%    0.898%  1.000%
   quinoa_mbe, VSS      0.703%    0.879%  1.000%
   sum at u_lane0, VDD  0.814%    1.017%  2.000%
   sum at u_lane3, VSS  0.748%    0.935%  2.000%
   ===================  ========  ======  ======

4.2 Peak traffic
----------------

The specification names the peak workload as all lanes on 16-tap pixels
with window beats offered in each cycle and ``pix_ready`` high, which is the
``workload`` run (specification, section 12.1). That run is the peak of the
per-tap work. A lane spends every cycle on one tap or on one window beat
(specification, section 3.3), each of which enables all four SRAMs, and in
the workload's window every lane is busy in every cycle. It is not the peak
of the per-pixel work. The transform unit, the dispatcher, the load spine
and the pixel merge at the top, and the work queue, load port, normalizer
and output queue of each lane, run once a pixel, and the workload's 31.75
Mpixel/s is 47% of the transform unit's 67.5 Mpixel/s. Mixes near 7 taps
run these units about twice as often.

The power check therefore also measures the ``rate`` run and the
alternating part of the ``correlated`` run on the final netlists, in the
same way as the workload (section 6). The SRAMs are the kit's typical
timing view, driven by the activity of the project's SRAM model. The
figures of run 28 are listed below (typical corner, project's SRAM model).

.. table:: Power of the traffic runs

   ===========  ====================  ======  ========  ==========  ==========  ==========  ================
   Run          Window (ns)           Cycles  Mpixel/s  Cells (mW)  SRAMs (mW)  Total (mW)  Against workload
   ===========  ====================  ======  ========  ==========  ==========  ==========  ================
   workload     19524.9 to 116319.5   13068   31.74     111.035     80.245      191.280     1.000
   rate         17347.2 to 112342.0   12825   64.68     121.442     74.883      196.325     1.026
   alternating  143177.3 to 367787.2  30324   63.83     115.835     72.882      188.718     0.987
   ===========  ====================  ======  ========  ==========  ==========  ==========  ================

The ``rate`` run draws the most, 196.33 mW, which is 1.026 times the
workload's 191.28 mW, so it is the peak of the measured runs. Its standard
cells draw 9.4% more than the workload's and its SRAMs 6.7% less. The power
of each part in the measured runs is listed below. A cell is counted with the
unit that its name carries after synthesis, and the cells whose names carry
no unit are counted as other cells.

.. table:: Power by unit (mW)

   ======================  ========  ======  ===========  ===============  ======================
   Part                    workload  rate    alternating  rate / workload  alternating / workload
   ======================  ========  ======  ===========  ===============  ======================
   Top, per-pixel units    8.92      12.04   11.25        1.350            1.262
   Top, clock tree         11.81     12.83   12.76        1.087            1.081
   Top, other cells        8.29      11.68   10.28        1.409            1.240
   Lanes, SRAMs            80.24     74.88   72.88        0.933            0.908
   Lanes, per-tap units    30.14     28.05   27.12        0.931            0.900
   Lanes, per-pixel units  4.36      7.04    6.57         1.614            1.506
   Lanes, clock trees      28.02     28.52   28.22        1.018            1.007
   Lanes, other cells      19.49     21.27   19.64        1.091            1.007
   All                     191.28    196.33  188.72       1.026            0.987
   ======================  ========  ======  ===========  ===============  ======================

The per-pixel units draw 1.35 times (top) and 1.61 times (lanes) the
workload's power at 2.04 times its pixel rate, because their clock pins and
held registers draw the same in both runs. The lanes are busy in 95.8% of
the cycles of the ``rate`` window (64.68 Mpixel/s at 8 cycles a pixel over
four lanes at 135 MHz), so their SRAMs and per-tap units draw about 7%
less than in the workload. The rise of the per-pixel units outweighs that
fall a little.

The alternating part of the ``correlated`` run draws 188.72 mW, 0.987
times the workload, because its lanes wait more than in the ``rate``
run.

4.3 Drop at 1.25 times the peak
-------------------------------

Sign-off solves both levels once, at the workload's power. The top's grid
carries the whole block's current, so the top's drop at a lane's node is
scaled by the block's power against the workload's (block factor). The
lane's own drop was solved at lane 0's workload power, so it is scaled by
the lane instance's power against that, or by the block factor where that
is larger (lane factor). The sums at 1.25 times each run are listed below
against the limit (typical corner, project's SRAM model). The last row is
the bound of a stream of 7-tap pixels given further below.

.. table:: Summed drop at 1.25 times each traffic run

   ===================  ============  ===========  =================  =================  ======
   Run                  Block factor  Lane factor  VDD                VSS                Limit
   ===================  ============  ===========  =================  =================  ======
   workload             1.000         1.003        1.017% at u_lane0  0.935% at u_lane3  2.000%
   rate                 1.026         1.026        1.044% at u_lane0  0.960% at u_lane3  2.000%
   alternating          0.987         0.987        1.004% at u_lane0  0.923% at u_lane3  2.000%
   7-tap stream, bound  1.071         1.071        1.090% at u_lane0  1.002% at u_lane3  2.000%
   ===================  ============  ===========  =================  =================  ======

The terms of the sums at the ``rate`` run's power are listed below.

.. table:: Summed drop at the power of the rate run

   ===  =======  =============  ===============  ========  ======  ======
   Net  Lane     Top (mV)       Lane's own (mV)  Sum (mV)  Sum     x 1.25
   ===  =======  =============  ===============  ========  ======  ======
   VDD  u_lane0  8.622 x 1.026  1.144 x 1.026    10.024    0.835%  1.044%
   VSS  u_lane3  8.039 x 1.026  0.938 x 1.026    9.214     0.768%  0.960%
   ===  =======  =============  ===============  ========  ======  ======

The 2% limit holds at 1.25 times the peak, with 1.044% on VDD at
``u_lane0`` and 0.960% on VSS at ``u_lane3``. The top's part alone is 0.921%
on VDD and the lane's part 0.122%, each within the 1.0% share of its level.
The make target ``check-peak-power`` (scripts/peak_power.py) forms the same
sums from the sign-off reports and the power check, takes the run of the
largest power as the peak and fails above 2%.

No run measures a stream at exactly 7 taps, which would keep the lanes
busy in every cycle at 67.5 Mpixel/s. The bound takes the ``rate`` run,
scales its SRAMs and per-tap units by 1/0.958 and all its other cells by
67.5/64.68. This overstates the cells whose power does not follow the pixel
rate. It gives 204.9 mW, 1.071 times the workload, and 1.090% on VDD at
1.25 times. The estimate of run 11 (212.3 mW) was higher, because it
scaled the workload's per-pixel units by the full ratio of pixel rates,
2.126, where the ``rate`` run shows rises of 1.35 and 1.61 times at 2.04
times the rate.

4.4 Traffic not covered
-----------------------

The following traffic and conditions are not covered by the figures above:

- A stream at 7 taps on every pixel, which is bounded above but not run.
- The SRAM test. March C- accesses all four SRAMs of each lane in each
  cycle, and half of the accesses are writes, which takes 43.13 pJ a cycle,
  1.122 times the workload's. The stepper, interpolator, accumulator,
  transform unit and pixel path are idle meanwhile, so the block is expected
  to draw less than in the workload, but no run measures it.
- Scan shift and capture at 25 MHz, where every flop follows the pattern.
- AHB transfers during pixel traffic. The workload's window has none.
- Source images other than the testbench's windows, whose data sets the
  switching of the datapath.
- The slow and fast corners.
- The spread of power inside each lane. A lane's own drop is solved once,
  with lane 0's workload activity, and only scaled to each lane's power.
- The spread of the top's voltage along a lane's Metal5 pins, for which
  sign-off reports one node.

5. Supply taps
==============

The taps are written by the top's grid script for the placed die, at a
sixth, a half and five sixths of the die's width on the northmost and the
southmost TopMetal2 strap of each net, and sign-off takes them as the power
sources of the top (signoff/quinoa_mbe.toml, ``[power]``). Each is a 10 x
10 um source box on its strap. The taps of run 28 are listed below with the
current that each feeds into the grid (typical corner, project's SRAM
model), summed over the grid segments that leave its box.

.. table:: Supply taps and their currents

   ===  =====  =======  =======  =========  =====  =========
   Net  Edge   x (um)   y (um)   Layer      mA     mA x 1.25
   ===  =====  =======  =======  =========  =====  =========
   VDD  north  590.40   1978.78  TopMetal2  26.7   33.3
   VDD  north  1771.20  1978.78  TopMetal2  23.4   29.2
   VDD  north  2952.00  1978.78  TopMetal2  26.7   33.4
   VDD  south  590.40   78.78    TopMetal2  29.5   36.9
   VDD  south  1771.20  78.78    TopMetal2  24.1   30.2
   VDD  south  2952.00  78.78    TopMetal2  29.5   36.9
   VDD  all                                 159.9  199.9
   VSS  north  590.40   1928.78  TopMetal2  29.2   36.5
   VSS  north  1771.20  1928.78  TopMetal2  22.8   28.6
   VSS  north  2952.00  1928.78  TopMetal2  29.2   36.5
   VSS  south  590.40   28.78    TopMetal2  28.2   35.3
   VSS  south  1771.20  28.78    TopMetal2  22.6   28.2
   VSS  south  2952.00  28.78    TopMetal2  27.9   34.8
   VSS  all                                 159.9  199.9
   ===  =====  =======  =======  =========  =====  =========

The sum of each rail is the workload's 191.9 mW at 1.20 V. The outer taps
stand over the lanes, which draw 163.17 mW of it, and carry more than the
middle ones over the spine.

6. Idle power
=============

The power check (scripts/idle_power.tcl) computes the power of the top's
final netlist with the lane's final netlist in all four instances, with the
extracted parasitics of both levels at the typical corner. Its activity
comes from the runs of section 1 simulated on those netlists with the
project's SRAM model, and the standard cells are all cells but the SRAMs.
The make target ``check-idle-power`` compares the ``idle`` and
``workload`` runs. The figures of run 28 are listed below (typical corner,
project's SRAM model).

.. table:: Standard-cell power of the idle and workload runs

   ========  ===================  ======  ==========  ================  ===============
   Run       Window (ns)          Cycles  Cells (mW)  Clock group (mW)  With SRAMs (mW)
   ========  ===================  ======  ==========  ================  ===============
   workload  19524.9 to 116319.5  13068   111.035     39.859            191.280
   idle      829.6 to 30457.6     4000    12.004      7.692             12.006
   ========  ===================  ======  ==========  ================  ===============

Idle draws 0.108 of the workload's standard-cell power, against at most
0.15. Of its 12.004 mW, 7.692 mW is in the clock tree up to the five root
gates and in the free-running branches of the spine and the AHB slave, and
nearly all the rest is the clock pins of the registers on those branches.
The check's workload figure counts the activity of all four lanes, and
agrees within 0.5% with sign-off's, which counts lane 0's four times
(28.78 + 4 x 20.68 = 111.5 mW). Release 1.0's layouts gave 0.103 (run 21).
The rise follows the larger clock group, 7.692 against 7.256 mW, with
release 1.1's added registers.

7. Not checked
==============

- Power and drop at the slow and fast corners.
- Power and drop with the kit's SRAM model in place of the project's.
- A measured power and drop of a stream at 7 taps on every pixel, the SRAM
  test and scan shift (section 4.4).
- A drop solved at the activity of the ``rate`` run. Its drop is the
  workload's, scaled by power (section 4.3).
- Current density and electromigration, which sign-off does not judge.
- The drop of the chip's own grid up to the taps, which comes on top of
  these figures.
