.. ==========================================================================
.. results.rst
.. Static IR drop and idle power results
.. ==========================================================================

=============================================
Quinoa-MBE static IR drop and idle power
=============================================

Quinoa-MBE is fed at six taps a rail on TopMetal2, three on the north edge
of the die and three on the south edge. The top's TopMetal2 straps are 20 um
wide and run east to west, and its TopMetal1 straps are 4 um wide and run
north to south over the whole die. Via stacks four cuts wide join the
TopMetal1 straps to the top's Metal1 rails, and the TopMetal1 straps reach
the Metal5 straps that are each lane's supply pins. Inside a lane the
Metal5 straps feed Metal4 straps and the Metal1 rails. The specification
limits the static drop to 2% a rail at 1.25 times the peak workload, shared
as 0.8% at the top and 0.8% in each lane at the peak's own power
(specification, section 7), and the standard-cell power in idle to 15% of
the 16-tap workload's (section 8). The peak workload is all lanes on 16-tap
pixels with window beats at full rate.

The specification names one corner, slow (1.08 V, 125 C), and sign-off's
power and drop checks run there (signoff/power/slow.toml). Each target is
also judged at the typical corner (1.20 V, 25 C). Every target must hold at
both corners, and the corner with the smaller margin binds it (section 7).

The figures below were computed by ``make signoff`` in run 37
(runs/37_release_1_2.rst), the release run of release 1.2 at commit
da00c6a. That commit holds the 16-item lane work queue of commit bcffb3c,
the AHB slave's phase registers without reset of commit 6a2e815 and the
top's grid of commit bd563a8. Sign-off's figures come from its own run of
each level (slow corner, ``workload``) and from runs of its power and drop
checks alone for the other corners and runs, and the power check's from the
power runs of section 1 on the same netlists. The power check reads the
hand-off SPEF files, the open extraction that sign-off runs. The tables of
sections 2, 3, 4.1, 5 and 6 are printed for each corner by

::

    scripts/ir_summary.py SIGNOFF_FOLDER build/checks slow|typical build/signoff

with the sign-off folder of that corner's workload run, and the figures of
section 4.2 by the make target ``check-peak-power``
(scripts/peak_power.py).

Sign-off takes the kit's timing views of the standard cells and of the SRAM
at the corner of the run. Its switching activity comes from the testbench
simulated on the final netlists with the project's own SRAM model
(tb/sram_model.sv) in place of the kit's. The power check uses the same
views and model. The project's model gives the kit's read data at the ports
on every cycle of the ``workload`` and ``bist`` runs, in both the kit's
functional and timing views (make target ``check-sram-model``,
runs/17_sram_model.rst), so the macros' pin activity is that of the kit's
model. Every power and drop figure below rests on the project's SRAM model
and is to be read as an estimate.

1. Runs
=======

Sign-off takes its switching activity from one run of the top-level
testbench, and the project's power check from four runs, each between
markers that the run prints. The runs are listed below.

.. table:: Power runs

   ===============  ====================  ======  ====================================================
   Run              Window (ns)           Cycles  Traffic
   ===============  ====================  ======  ====================================================
   ``workload``     19510.0 to 116260.3   13062   32 tiles of 16-tap pixels, window beats offered every
                                                  cycle, ``pix_ready`` high, no AHB transfer
   ``rate``         16984.3 to 109068.1   12432   64 tiles of 3.5 to 10.5 taps on average, light and
                                                  heavy in turn, 7 taps over every eight tiles, beats
                                                  offered every cycle, ``pix_ready`` high
   ``alternating``  142266.2 to 357832.2  29103   part of the ``correlated`` run, 112 tiles of 1 and 13
                                                  taps in turn, otherwise as ``rate``
   ``idle``         829.6 to 30457.6      4000    no tile, no window beat and no AHB transfer, both
                                                  clocks running, resets released
   ===============  ====================  ======  ====================================================

The ``workload`` run is the peak workload of the specification. It loads
the coefficient sets ``right16`` and ``down16`` into banks 0 and 1 and
commits them before any tile. It then sends 32 tiles that alternate a wide
window on bank 0 and a tall window on bank 1. Both sets move the whole
field by 15.5 pixels from one field to the next, so every pixel has 16
taps. The window runs from the 512th to the 3,584th output pixel, when all
four lanes are loaded. The run measured 31.75 Mpixel/s in run 37, about
the 540/17 Mpixel/s of four lanes that spend 16 tap cycles and one beat
cycle on each pixel.

The ``rate`` run commits the set ``ramp`` alone and sends eight rounds of
the same eight wide tiles, whose mean tap counts go light and heavy in turn.
Its window runs from the 1,024th to the 7,168th output pixel and measured
66.72 Mpixel/s in run 37. The ``alternating`` window lies in the second
part of the ``correlated`` run, whose tiles alternate 1 and 13 taps on two
banks. It runs from the 16th to the 128th tile of that part and measured
66.50 Mpixel/s. Both windows print ``FIGURE`` lines named after the window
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

Sign-off's power of each level in the ``workload`` run is listed below at
both corners. The lane's figure is that of lane 0 (``dut.u_lane0``), and
the top counts each of its four lanes with it.

.. table:: Workload power (mW)

   ====================  ======  =======  =====================================================
   Part                  Slow    Typical  Content at the slow corner
   ====================  ======  =======  =====================================================
   Lane, SRAMs           17.03   20.12    four macros
   Lane, standard cells  17.72   21.59    clock tree 6.08, sequential 8.08, combinational 3.57
   Lane, total           34.76   41.71    lane 0's activity
   Top, standard cells   23.47   28.73    clock tree 9.27, sequential 10.21, combinational 3.99
   Top, lanes            139.03  166.85   4 lanes at the lane's total
   Top, total            162.49  195.58   the block
   ====================  ======  =======  =====================================================

Dynamic power falls about as the square of the supply, so the block draws
17% less at the slow corner. The current falls less, from 163.0 to
150.5 mA a rail, because it is the power over a supply that is 10% lower.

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
each level and rail is listed below. The ground's drop is its rise above
0 V, as a share of the corner's supply.

.. table:: Static drop at the workload's power

   ===========  ===  ================  ================  ====================================================================================  ======================================================
   Level        Net  Slow              Typical           Worst node (slow)                                                                     Place
   ===========  ===  ================  ================  ====================================================================================  ======================================================
   quinoa_lane  VDD  1.153 mV, 0.107%  1.280 mV, 0.107%  _22496_ (sg13g2_a21oi_1)                                                              between g_bank[2] and g_bank[0], 306 um from g_bank[0]
   quinoa_lane  VSS  0.948 mV, 0.088%  1.028 mV, 0.086%  u_interpolate.g_component\[3\].difference_vertical\[0\]$_DFFE_PP_ (sg13g2_sdfrbpq_1)  between g_bank[2] and g_bank[0], 333 um from g_bank[0]
   quinoa_mbe   VDD  6.493 mV, 0.601%  7.026 mV, 0.585%  u_lane0 (quinoa_lane)                                                                 node of the block's current
   quinoa_mbe   VSS  6.131 mV, 0.568%  6.647 mV, 0.554%  clkbuf_11_2__f_clk (sg13g2_buf_1)                                                     between u_lane1 and u_lane0, 7 um from u_lane0
   ===========  ===  ================  ================  ====================================================================================  ======================================================

The lane's drop peaks at the same cells at both corners, in the logic band
between its northern and southern SRAM pairs, in its western half, 306 um
(VDD) and 333 um (VSS) south of bank 0, among cells of the interpolator,
flattened cells and a branch of the lane's clock tree. As a share of the
supply, the drop is 2.5% to 2.7% larger at the slow corner on both of the
top's rails and on the lane's VSS, while the lane's VDD share is 0.107% at
both corners. The top's VDD drop peaks at the node of lane 0 (north-west).
Its VSS drop peaks at one of its own cells at both corners, a clock buffer
in the channel between lane 0 and lane 1 (south-west), 7 um south of lane
0, above the worst lane node (5.853 mV at lane 3 at the slow corner). The
worst nodes among the top's own cells are listed below.

.. table:: Worst node among the top's own cells

   ===  ========  ========  ==================================  ==============================================
   Net  Slow      Typical   Worst node                          Place
   ===  ========  ========  ==================================  ==============================================
   VDD  6.464 mV  7.015 mV  clkbuf_leaf_18_hclk (sg13g2_buf_4)  clear of every macro
   VSS  6.131 mV  6.647 mV  clkbuf_11_2__f_clk (sg13g2_buf_1)   between u_lane1 and u_lane0, 7 um from u_lane0
   ===  ========  ========  ==================================  ==============================================

Both lie near mid-height of the die, as far as any point from the north
and south taps. The VDD node lies in the spine, 80 um east of its western
edge, among cells of the AHB slave. It is a leaf buffer of the ``hclk``
tree at the slow corner and a flattened gate 3 um away at the typical
corner. The VSS node is the clock buffer of the table above.

3.2 Sum of the levels
---------------------

A lane's cells see the top's drop at the lane's pins and the lane's own drop
on top of it. For each lane instance the sum is formed as the top's drop at
that instance's node plus the lane's worst drop anywhere in the lane. This
adds two worst cases that need not lie at the same place, so it is an upper
bound of the drop at any lane cell, as far as the top's single node stands
for all of the lane's pins. The sums at the slow corner are listed below.

.. table:: Summed drop at each lane at the slow corner, the top's at the lane's pins plus the lane's own worst

   =======  =====================  ======  =====================  ======
   Lane     VDD (mV)               VDD     VSS (mV)               VSS
   =======  =====================  ======  =====================  ======
   u_lane0  6.493 + 1.153 = 7.646  0.708%  5.322 + 0.948 = 6.270  0.581%
   u_lane1  6.077 + 1.153 = 7.230  0.669%  5.473 + 0.948 = 6.421  0.595%
   u_lane2  6.205 + 1.153 = 7.358  0.681%  5.715 + 0.948 = 6.663  0.617%
   u_lane3  5.806 + 1.153 = 6.959  0.644%  5.853 + 0.948 = 6.801  0.630%
   =======  =====================  ======  =====================  ======

At the typical corner the largest sums are 0.692% on VDD at ``u_lane0`` and
0.614% on VSS at ``u_lane3``. The cells of the top itself see the top's drop
alone, at most 0.599% on VDD and 0.568% on VSS at the slow corner.

4. Drop at 1.25 times the peak
==============================

4.1 Peak traffic
----------------

The specification's peak, all lanes on 16-tap pixels with window beats
offered in each cycle, is the ``workload`` run. It is the peak of the
per-tap work: a lane spends every cycle on one tap or on one window beat
(specification, section 3.3), each of which enables all four SRAMs, and in
the workload's window every lane is busy in every cycle. It is not the peak
of the per-pixel work. The transform unit, the dispatcher, the load spine
and the pixel merge at the top, and the work queue, load port, normalizer
and output queue of each lane, run once a pixel, and the workload's 31.75
Mpixel/s is 47% of the transform unit's 67.5 Mpixel/s. Mixes near 7 taps
run these units about twice as often.

The power check therefore measures the ``rate`` run and the alternating part
of the ``correlated`` run on the final netlists as well, in the same way as
the workload (section 6). The figures are listed below.

.. table:: Power of the traffic runs (mW)

   ===========  ========  ==========  ==========  ==========  =============  =============  =============
   Run          Mpixel/s  Slow cells  Slow SRAMs  Slow total  Typical cells  Typical SRAMs  Typical total
   ===========  ========  ==========  ==========  ==========  =============  =============  =============
   workload     31.75     93.477      67.946      161.424     114.079        80.283         194.362
   rate         66.72     104.868     65.331      170.199     127.481        77.502         204.983
   alternating  66.50     99.794      63.454      163.248     121.565        75.144         196.709
   ===========  ========  ==========  ==========  ==========  =============  =============  =============

The ``rate`` run draws the most at both corners, 1.054 (slow) and 1.055
(typical) times the workload, and the ``alternating`` part 1.011 and 1.012
times. The ``rate`` run's standard cells draw 12.2% (slow) and 11.7%
(typical) more than the workload's, and its SRAMs 3.8% and 3.5% less. The
power of each part at the slow corner is listed below. A cell is counted
with the unit that its name carries after synthesis, and the cells whose
names carry no unit are counted as other cells.

.. table:: Power by unit at the slow corner (mW)

   ======================  ========  ======  ===========  ===============  ======================
   Part                    workload  rate    alternating  rate / workload  alternating / workload
   ======================  ========  ======  ===========  ===============  ======================
   Top, per-pixel units    7.55      10.56   9.74         1.399            1.289
   Top, clock tree         9.39      10.29   10.22        1.096            1.089
   Top, other cells        6.70      9.81    8.60         1.464            1.283
   Lanes, SRAMs            67.95     65.33   63.45        0.962            0.934
   Lanes, per-tap units    25.42     24.27   23.41        0.955            0.921
   Lanes, per-pixel units  3.96      6.83    6.30         1.722            1.589
   Lanes, clock trees      24.32     24.90   24.70        1.024            1.016
   Lanes, other cells      16.14     18.21   16.83        1.128            1.043
   All                     161.43    170.20  163.25       1.054            1.011
   ======================  ========  ======  ===========  ===============  ======================

The per-pixel units draw 1.40 times (top) and 1.72 times (lanes) the
workload's power at 2.10 times its pixel rate, because their clock pins and
held registers draw the same in both runs. The lanes are busy in 98.8% of
the cycles of the ``rate`` window (66.72 Mpixel/s at 8 cycles a pixel over
four lanes at 135 MHz), so their SRAMs and per-tap units draw 4% to 5% less
than in the workload. The rise of the per-pixel units and of the top's other
cells outweighs that fall. The typical corner's ratios are the same within
0.02.

4.2 Drop solved on each run
---------------------------

The drop at the peak is solved on the run's own activity. For the
``workload`` and ``rate`` runs at each corner, sign-off's power and drop
checks compute the power of every instance from that run's switching
activity on the final netlist and solve both levels' grids with it. The
lane's run is solved first, on lane 0's activity. Sign-off gives all four
lane instances of the top one power, so the top's run counts each lane with
the larger of the lane run's power and the largest lane instance's power in
the power check of the same corner and run (scripts/lane_power.py). In
both runs at both corners that is the lane run's own power, because lane 0
draws more in sign-off's run than any lane instance in the power check
(35.35 mW against at most 35.08 mW in the ``rate`` run at the slow corner).
Every lane is therefore counted at lane 0's power, which bounds the top's
drop from above. The grid is resistive and its sources are fixed, so the
drop of every node at 1.25 times a run's power is 1.25 times the drop
solved at that power, with the same share of current in each instance. No
run's drop is scaled by another run's power.

The solved drops are listed below. A level's share is its worst drop at the
run's own power, against 0.8%. The sum is formed at each lane as in section
3.2 and taken at 1.25 times, against 2%.

.. table:: Drop solved on the workload and rate runs

   =======  ========  ==========  ===============  ===============  =================  =================  ==================  ==================
   Corner   Run       Block (mW)  Lane VDD / VSS   Top VDD / VSS    Sum x 1.25, VDD    Sum x 1.25, VSS    Lane share x 1.25   Top share x 1.25
   =======  ========  ==========  ===============  ===============  =================  =================  ==================  ==================
   slow     workload  162.49      0.107 / 0.088%   0.601 / 0.568%   0.885% at u_lane0  0.787% at u_lane3  0.133%              0.752%
   slow     rate      171.84      0.114 / 0.084%   0.700 / 0.619%   0.928% at u_lane0  0.810% at u_lane3  0.143%              0.875%
   typical  workload  195.58      0.107 / 0.086%   0.585 / 0.554%   0.865% at u_lane0  0.767% at u_lane3  0.133%              0.732%
   typical  rate      206.89      0.117 / 0.082%   0.675 / 0.607%   0.911% at u_lane0  0.790% at u_lane3  0.146%              0.844%
   =======  ========  ==========  ===============  ===============  =================  =================  ==================  ==================

The block's power in the table is sign-off's, with every lane at the power
that the top's run counts. Every share and sum holds at both corners in
both runs. The ``rate`` run binds them, with a sum of 0.928% on VDD at
``u_lane0`` and a top's share of 0.700% on VDD (0.875% at 1.25 times
against 1.0%), both at the slow corner. It draws 1.054 times the workload
in the power check, and the top's own cells draw 30% more (section 4.1).
Its worst VDD node at the top moves from lane 0's node into the spine, to a
leaf buffer of a clock tree at the spine's eastern edge, 10 um west of
``u_lane2`` (2071.18, 1300.77 um). Release 1.1.1, whose TopMetal2 straps
were 10 um wide, had a top's share of 0.801% in this run (run 29).

The lane's own drop is solved on lane 0's activity, which the lane's
sign-off configuration names, and the other lanes' own drops are not
solved. A lane's own drop is about 15% of the sum, and the lanes draw
within 1.3% of each other in these runs, so this moves the sum by less
than 0.01%.

The make target ``check-peak-power`` reads these runs and the power check's
figures at both corners. It fails if either corner misses a share or the
sum, if the run that draws the most at a corner has no solved drop, or if a
report is missing, unparsed, or of another corner, run or window.

5. Supply taps
==============

The taps are written by the top's grid script for the placed die, at a
sixth, a half and five sixths of the die's width on the northmost and the
southmost TopMetal2 strap of each net, and sign-off takes them as the power
sources of the top (signoff/quinoa_mbe.toml, ``[power]``). Each is a 20 x
20 um source box on its strap. The taps are listed below with the current
that each feeds into the grid in the workload at the slow corner, summed
over the grid segments that leave its box.

.. table:: Supply taps and their currents (slow corner)

   ===  =====  =======  =======  =========  =====  =========
   Net  Edge   x (um)   y (um)   Layer      mA     mA x 1.25
   ===  =====  =======  =======  =========  =====  =========
   VDD  north  590.40   1978.78  TopMetal2  24.3   30.4
   VDD  north  1771.20  1978.78  TopMetal2  22.6   28.3
   VDD  north  2952.00  1978.78  TopMetal2  24.5   30.6
   VDD  south  590.40   78.78    TopMetal2  27.9   34.9
   VDD  south  1771.20  78.78    TopMetal2  23.0   28.8
   VDD  south  2952.00  78.78    TopMetal2  28.1   35.1
   VDD  all                                 150.5  188.1
   VSS  north  590.40   1928.78  TopMetal2  27.9   34.9
   VSS  north  1771.20  1928.78  TopMetal2  21.5   26.9
   VSS  north  2952.00  1928.78  TopMetal2  27.4   34.2
   VSS  south  590.40   28.78    TopMetal2  26.6   33.3
   VSS  south  1771.20  28.78    TopMetal2  21.2   26.5
   VSS  south  2952.00  28.78    TopMetal2  25.8   32.3
   VSS  all                                 150.5  188.1
   ===  =====  =======  =======  =========  =====  =========

The sum of each rail is the workload's 162.5 mW at 1.08 V. The outer taps
stand over the lanes, which draw 139.03 mW of it, and carry more than the
middle ones over the spine. At the typical corner each rail carries
163.0 mA.

6. Idle power
=============

The power check (scripts/idle_power.tcl) computes the power of the top's
final netlist with the lane's final netlist in all four instances, with the
extracted parasitics of both levels at the corner. Its activity comes from
the runs of section 1 simulated once on those netlists with the project's
SRAM model, and the standard cells are all cells but the SRAMs. The make
target ``check-idle-power`` compares the ``idle`` and ``workload`` runs at
each corner and fails if either corner passes 0.15. The figures are listed
below.

.. table:: Standard-cell power of the idle and workload runs

   ========  =======  ==========  ================  ===============  ======
   Run       Corner   Cells (mW)  Clock group (mW)  With SRAMs (mW)  Ratio
   ========  =======  ==========  ================  ===============  ======
   workload  slow     93.477      33.730            161.424
   idle      slow     9.784       6.190             9.799            0.1047
   workload  typical  114.079     42.449            194.362
   idle      typical  12.119      7.747             12.121           0.1062
   ========  =======  ==========  ================  ===============  ======

Idle draws 0.1047 of the workload's standard-cell power at the slow corner
and 0.1062 at the typical corner, against at most 0.15. Of the idle power,
6.190 mW (slow) and 7.747 mW (typical) are in the clock tree up to the five
root gates and in the free-running branches of the spine and the AHB slave.
Most of the rest is in the AHB slave (2.020 mW at the slow corner) and the
dispatcher (0.635 mW), which no root gate stops. Leakage at 125 C raises the
idle lanes' own power from 0.007 to 0.031 mW each, which is too little to
move the ratio. The check's workload figure counts the activity of all four
lanes, and lies within 0.7% of sign-off's, which counts lane 0's four
times.

7. Targets and corners
======================

The targets are listed below with their figures at both corners and the
corner that binds each.

.. table:: Targets at both corners

   ==========================  ======================  ======  =======  ==============  =====
   Target                      Limit                   Slow    Typical  Binding corner  State
   ==========================  ======================  ======  =======  ==============  =====
   Idle standard-cell power    15% of the workload's   10.5%   10.6%    typical         met
   Summed drop, VDD            2% at 1.25 x the peak   0.928%  0.911%   slow            met
   Summed drop, VSS            2% at 1.25 x the peak   0.810%  0.790%   slow            met
   Lane's share                0.8% at the peak        0.114%  0.117%   typical         met
   Top's share, ``workload``   0.8% at the peak        0.601%  0.585%   slow            met
   Top's share, ``rate``       0.8% at its own power   0.700%  0.675%   slow            met
   ==========================  ======================  ======  =======  ==============  =====

The sums are the worst of the ``workload`` and ``rate`` runs and of the
lanes, and the lane's share the worst of both runs and both rails. The
shares are given on VDD, which is the larger rail at both levels. The slow
corner binds the sums and the top's shares, because the current falls less
than the supply. The typical corner binds the lane's share, with 0.117% in
the ``rate`` run against 0.114%, and the idle ratio, by 0.0015. Every
target holds at both corners.

The figures were made by ``make signoff`` in run 37, which ended with
``signoff passed``. The workload at the slow corner is sign-off's own run
of each level. The other solves ran sign-off's power and drop checks alone,
the lane's and then the top's, in the power stream of the same call, one
after the other. The commands and their times in run 37 are listed below.

.. table:: Commands and their times (run 37)

   ==============================================  ==================================================  =======================
   Command                                         Figures                                             Time (s)
   ==============================================  ==================================================  =======================
   ``signoff run signoff/LEVEL.toml``              workload, slow corner, in the whole sign-off runs   943 (lane), 1,774 (top)
   ``make check-idle-power``                       power of the idle and workload runs, both corners   about 640
   ``make power-traffic``                          power of the rate and alternating runs, both        about 1,870
                                                   corners
   ``make peak-signoff-slow_rate``                 rate, slow corner                                   297 (lane), 327 (top)
   ``make peak-signoff-typical_workload``          workload, typical corner                            272 (lane), 318 (top)
   ``make peak-signoff-typical_rate``              rate, typical corner                                295 (lane), 326 (top)
   ``make check-peak-power``                       shares and sums at both corners                     under 60
   ==============================================  ==================================================  =======================

8. Not checked
==============

- Power and drop at the fast corner, which the specification does not name.
- Power and drop with the kit's SRAM model in place of the project's.
- A measured power and drop of a stream at 7 taps on every pixel, of the
  SRAM test and of scan shift. March C- accesses all four SRAMs of each lane
  in each cycle, and half of the accesses are writes, which takes 1.117
  times the workload's SRAM energy a cycle at the slow corner, while the
  stepper, interpolator, accumulator, transform unit and pixel path are
  idle.
- The drop of the ``alternating`` run, which draws more than the workload
  but less than the ``rate`` run at both corners.
- The lane's own drop at the activity of lanes 1 to 3, and the top's drop
  with each lane at its own power rather than at the largest lane's
  (section 4.2).
- AHB transfers during pixel traffic, and source images other than the
  testbench's windows.
- The spread of the top's voltage along a lane's Metal5 pins, for which
  sign-off reports one node.
- Current density and electromigration, which sign-off does not judge.
- The drop of the chip's own grid up to the taps, which comes on top of
  these figures.
