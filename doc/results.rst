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
workload, shared as 0.8% at the top and 0.8% in each lane at the peak's own
power (specification, section 7), and the standard-cell power in idle to
15% of the 16-tap workload's (section 8). The peak workload is all lanes on
16-tap pixels with window beats at full rate.

The specification names one corner, slow (1.08 V, 125 C), and sign-off's
power and drop checks run there (signoff/power/slow.toml). Each target is
also judged at the typical corner (1.20 V, 25 C), where the earlier results
were taken. Every target must hold at both corners, and the corner with the
smaller margin binds it (section 7).

The figures below were computed by ``make signoff`` in run 29
(runs/29_release_1_1_1.rst), the release run of release 1.1.1 at commit
e7cd722, whose layouts equal release 1.1's. The RTL of commit bcffb3c
changes the lanes and the dispatcher. Its layout of run 33 is not signed
off, and that run's power and drop figures are given in
runs/33_release_1_2.rst. Sign-off's figures come from
its own run of each level (slow corner, ``workload``) and from runs of its
power and drop checks alone for the other corners and runs, and the power
check's from the power runs of section 1 on the same netlists. The power
check reads the hand-off SPEF files, the open extraction that sign-off
runs. The tables of
sections 2, 3, 5 and 6 are printed for each corner by

::

    scripts/ir_summary.py SIGNOFF_FOLDER build/checks slow|typical build/signoff

with the sign-off folder of that corner's workload run, and the peak figures
of section 4 by the make target ``check-peak-power``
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

The ``workload`` run is the peak workload of the specification. It loads
the coefficient sets ``right16`` and ``down16`` into banks 0 and 1 and
commits them before any tile. It then sends 32 tiles that alternate a wide
window on bank 0 and a tall window on bank 1. Both sets move the whole
field by 15.5 pixels from one field to the next, so every pixel has 16
taps. The window runs from the 512th to the 3,584th output pixel, when all
four lanes are loaded. The run measured 31.74 Mpixel/s in run 29, about the 540/17
Mpixel/s of four lanes that spend 16 tap cycles and one beat cycle on each
pixel.

The ``rate`` run commits the set ``ramp`` alone and sends eight rounds of
the same eight wide tiles, whose mean tap counts go light and heavy in turn.
Its window runs from the 1,024th to the 7,168th output pixel and measured
64.68 Mpixel/s in run 29. The ``alternating`` window lies in the second
part of the ``correlated`` run, whose tiles alternate 1 and 13 taps on two
banks. It runs from the 16th to the 128th tile of that part and measured
63.83 Mpixel/s. On the RTL of commit bcffb3c the same windows take 12,432
and 29,103 cycles, at 66.72 and 66.50 Mpixel/s, and the ``workload``
window 13,062 cycles at 31.75 Mpixel/s (``make bench`` on commit
947257c). Both windows print ``FIGURE`` lines named after the window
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

   ====================  ======  =======  ======================================================
   Part                  Slow    Typical  Content at the slow corner
   ====================  ======  =======  ======================================================
   Lane, SRAMs           17.02   20.11    four macros
   Lane, standard cells  17.00   20.68    clock tree 5.47, sequential 7.97, combinational 3.56
   Lane, total           34.02   40.79    lane 0's activity
   Top, standard cells   23.49   28.78    clock tree 9.27, sequential 10.15, combinational 4.07
   Top, lanes            136.08  163.17   4 lanes at the lane's total
   Top, total            159.57  191.95   the block
   ====================  ======  =======  ======================================================

Dynamic power falls about as the square of the supply, so the block draws
17% less at the slow corner. The current falls less, from 159.9 to
147.7 mA a rail, because it is the power over a supply that is 10% lower.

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

   ===========  ===  ======================  ======================  ===============================  ======================================================
   Level        Net  Slow                    Typical                 Worst node (slow)                Place
   ===========  ===  ======================  ======================  ===============================  ======================================================
   quinoa_lane  VDD  1.040 mV, 0.096%        1.144 mV, 0.095%        _21342_ (sg13g2_nor2b_1)         between g_bank[2] and g_bank[0], 351 um from g_bank[0]
   quinoa_lane  VSS  0.859 mV, 0.080%        0.938 mV, 0.078%        _21295_ (sg13g2_xnor2_1)         between g_bank[2] and g_bank[0], 350 um from g_bank[2]
   quinoa_mbe   VDD  7.973 mV, 0.738%        8.622 mV, 0.718%        u_lane0 (quinoa_lane)            node of the block's current
   quinoa_mbe   VSS  7.777 mV, 0.720%        8.441 mV, 0.703%        clockgate$_156 (sg13g2_slgcp_1)  between u_lane1 and u_lane3, 22 um from u_lane1
   ===========  ===  ======================  ======================  ===============================  ======================================================

Each level's drop is 1% to 3% larger at the slow corner as a share of the
supply, so the slow corner binds every level's share. The lane's drop peaks
at the same cells at both corners, in the logic band between the SRAM pairs
in its western half, about 350 um from the northern pair (bank 0) and the
southern pair (bank 2), among cells of the interpolator, flattened cells
and a branch of the lane's clock tree. The top's VDD drop peaks at the node
of lane 0 (north-west). Its VSS drop peaks at one of its own cells at the
spine's western edge, a clock gate at the slow corner and an inverter of a
clock tree 7 um away at the typical corner, both above the worst lane node
(7.433 mV at lane 3 at the slow corner). The worst nodes among the top's
own cells are listed below.

.. table:: Worst node among the top's own cells

   ===  ================  ================  ==================================  ===============================================
   Net  Slow              Typical           Worst node                          Place
   ===  ================  ================  ==================================  ===============================================
   VDD  7.652 mV          8.312 mV          lane_diode_1253 (sg13g2_antennanp)  between u_lane1 and u_lane3, 3 um from u_lane3
   VSS  7.777 mV          8.441 mV          clockgate$_156, clkbuf_0__00490_    between u_lane1 and u_lane3, 22 and 29 um from
                                                                                u_lane1
   ===  ================  ================  ==================================  ===============================================

Both lie in the spine near mid-height of the die, as far as any point from
the north and south taps. The VDD node is an antenna diode beside a lane
pin at the spine's eastern edge, 3 um west of ``u_lane3``. The VSS node
lies at the spine's western edge among clock tree cells and cells of the
AHB slave.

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
   u_lane0  7.973 + 1.040 = 9.013  0.835%  6.996 + 0.859 = 7.855  0.727%
   u_lane1  7.657 + 1.040 = 8.697  0.805%  7.114 + 0.859 = 7.973  0.738%
   u_lane2  7.724 + 1.040 = 8.764  0.811%  7.326 + 0.859 = 8.185  0.758%
   u_lane3  7.411 + 1.040 = 8.451  0.783%  7.433 + 0.859 = 8.292  0.768%
   =======  =====================  ======  =====================  ======

At the typical corner the largest sums are 0.814% on VDD at ``u_lane0`` and
0.748% on VSS at ``u_lane3``. The cells of the top itself see the top's drop
alone, at most 0.709% on VDD and 0.720% on VSS at the slow corner.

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
and output queue of each lane, run once a pixel, and the workload's 31.74
Mpixel/s is 47% of the transform unit's 67.5 Mpixel/s. Mixes near 7 taps
run these units about twice as often.

The power check therefore measures the ``rate`` run and the alternating part
of the ``correlated`` run on the final netlists as well, in the same way as
the workload (section 6). The figures are listed below.

.. table:: Power of the traffic runs (mW)

   ===========  ========  ==========  ==========  ==========  =============  =============  =============
   Run          Mpixel/s  Slow cells  Slow SRAMs  Slow total  Typical cells  Typical SRAMs  Typical total
   ===========  ========  ==========  ==========  ==========  =============  =============  =============
   workload     31.74     90.51       67.91       158.43      110.37         80.25          190.62
   rate         64.68     99.31       63.18       162.49      120.76         74.88          195.64
   alternating  63.83     94.55       61.57       156.11      115.18         72.88          188.06
   ===========  ========  ==========  ==========  ==========  =============  =============  =============

The ``rate`` run draws the most at both corners, 1.026 times the workload,
and the ``alternating`` part 0.985 (slow) and 0.987 (typical) times.
Its standard cells draw 9.7% (slow) and 9.4% (typical) more than the
workload's, and its SRAMs 7.0% and 6.7% less. The power of each part at the
slow corner is listed below, as it was taken in a copy of run 28's build
before run 29, with the router's parasitics of the lane. Its totals lie
within 0.4% of run 29's. A cell is counted with the unit that its name
carries after synthesis, and the cells whose names carry no unit are
counted as other cells.

.. table:: Power by unit at the slow corner (mW)

   ======================  ========  ======  ===========  ===============  ======================
   Part                    workload  rate    alternating  rate / workload  alternating / workload
   ======================  ========  ======  ===========  ===============  ======================
   Top, per-pixel units    7.47      10.19   9.47         1.363            1.267
   Top, clock tree         9.42      10.23   10.18        1.086            1.081
   Top, other cells        6.83      9.66    8.50         1.416            1.245
   Lanes, SRAMs            67.91     63.18   61.57        0.930            0.907
   Lanes, per-tap units    25.44     23.71   22.86        0.932            0.899
   Lanes, per-pixel units  3.85      6.18    5.75         1.604            1.493
   Lanes, clock trees      22.26     22.63   22.39        1.017            1.006
   Lanes, other cells      15.84     17.31   15.98        1.093            1.009
   All                     159.01    163.10  156.70       1.026            0.985
   ======================  ========  ======  ===========  ===============  ======================

The per-pixel units draw 1.36 times (top) and 1.60 times (lanes) the
workload's power at 2.04 times its pixel rate, because their clock pins and
held registers draw the same in both runs. The lanes are busy in 95.8% of
the cycles of the ``rate`` window (64.68 Mpixel/s at 8 cycles a pixel over
four lanes at 135 MHz), so their SRAMs and per-tap units draw about 7%
less than in the workload. The rise of the per-pixel units outweighs that
fall a little. The typical corner's shares are the same within 0.02.

4.2 Drop solved on each run
---------------------------

The drop at the peak is solved on the run's own activity. For the
``workload`` and ``rate`` runs at each corner, sign-off's power and drop
checks compute the power of every instance from that run's switching
activity on the final netlist and solve both levels' grids with it. The
lane's run is solved first, on lane 0's activity. Sign-off gives all four
lane instances of the top one power, so the top's run counts each lane with
the larger of the lane run's power and the largest lane instance's power in
the power check of the same corner and run (scripts/lane_power.py). In the
``workload`` run that is the lane run's own power. In the ``rate`` run lane
2 draws the most, 34.17 mW at the slow corner against lane 0's 32.58 mW,
and every lane is counted at 34.17 mW, which bounds the top's drop from
above. The grid is resistive and its sources are fixed, so the drop of
every node at 1.25 times a run's power is 1.25 times the drop solved at
that power, with the same share of current in each instance. No run's drop
is scaled by another run's power.

The solved drops are listed below. A level's share is its worst drop at the
run's own power, against 0.8%. The sum is formed at each lane as in section
3.2 and taken at 1.25 times, against 2%.

.. table:: Drop solved on the workload and rate runs

   =======  ========  ==========  ===============  ===============  =================  =================  ==================  ==================
   Corner   Run       Block (mW)  Lane VDD / VSS   Top VDD / VSS    Sum x 1.25, VDD    Sum x 1.25, VSS    Lane share x 1.25   Top share x 1.25
   =======  ========  ==========  ===============  ===============  =================  =================  ==================  ==================
   slow     workload  159.57      0.096 / 0.080%   0.738 / 0.720%   1.043% at u_lane0  0.960% at u_lane3  0.120%              0.923%
   slow     rate      166.45      0.092 / 0.079%   0.801 / 0.756%   1.067% at u_lane0  0.984% at u_lane3  0.116%              1.001%
   typical  workload  191.95      0.095 / 0.078%   0.718 / 0.703%   1.017% at u_lane0  0.935% at u_lane3  0.119%              0.898%
   typical  rate      200.42      0.091 / 0.081%   0.775 / 0.739%   1.041% at u_lane0  0.963% at u_lane3  0.114%              0.968%
   =======  ========  ==========  ===============  ===============  =================  =================  ==================  ==================

The block's power in the table is sign-off's, with every lane at the
power that the top's run counts. At the specification's peak, the
``workload`` run, every share and sum holds at both corners, and the slow
corner binds them with 1.043% on VDD at ``u_lane0``.

The ``rate`` run draws 1.026 times the workload in the power check, and the
top's own cells draw 27% more (section 4.1). Its worst VDD node at the top
moves from lane 0's node into the spine, to an antenna diode at mid-height,
7 um west of ``u_lane2`` (2073.84, 1111.32 um). There the top's own share
is 0.801% at the slow corner with every lane at the largest lane's power,
over the 0.8% share (1.001% at 1.25 times against 1.0%), and 0.775% at the
typical corner. With every lane at lane 0's power, which three of the four
lanes exceed, it was 0.778% at the slow corner and 0.753% at the typical
corner in a trial on run 28's build. The top's drop with each lane at its
own power lies between the two and is not solved, so the miss stands as an
open item (section 7). The sums stay far within 2%, at most 1.067% on VDD
at the slow corner, because the
lane's own drop adds only at the lanes' nodes, which lie away from the
spine.

The lane's own drop is solved on lane 0's activity, which the lane's
sign-off configuration names, and the other lanes' own drops are not
solved. A lane's own drop is about a tenth of the sum, and the lanes draw
within 5.7% of each other, so this moves the sum by less than 0.01%.

The make target ``check-peak-power`` reads these runs and the power check's
figures at both corners. It fails if either corner misses a share or the
sum, if the run that draws the most at a corner has no solved drop, or if a
report is missing, unparsed, or of another corner, run or window.

5. Supply taps
==============

The taps are written by the top's grid script for the placed die, at a
sixth, a half and five sixths of the die's width on the northmost and the
southmost TopMetal2 strap of each net, and sign-off takes them as the power
sources of the top (signoff/quinoa_mbe.toml, ``[power]``). Each is a 10 x
10 um source box on its strap. The taps are listed below with the current
that each feeds into the grid in the workload at the slow corner, summed
over the grid segments that leave its box.

.. table:: Supply taps and their currents (slow corner)

   ===  =====  =======  =======  =========  =====  =========
   Net  Edge   x (um)   y (um)   Layer      mA     mA x 1.25
   ===  =====  =======  =======  =========  =====  =========
   VDD  north  590.40   1978.78  TopMetal2  24.6   30.8
   VDD  north  1771.20  1978.78  TopMetal2  21.6   27.0
   VDD  north  2952.00  1978.78  TopMetal2  24.7   30.9
   VDD  south  590.40   78.78    TopMetal2  27.3   34.1
   VDD  south  1771.20  78.78    TopMetal2  22.2   27.8
   VDD  south  2952.00  78.78    TopMetal2  27.3   34.1
   VDD  all                                 147.7  184.7
   VSS  north  590.40   1928.78  TopMetal2  27.0   33.8
   VSS  north  1771.20  1928.78  TopMetal2  21.1   26.4
   VSS  north  2952.00  1928.78  TopMetal2  27.0   33.7
   VSS  south  590.40   28.78    TopMetal2  26.1   32.6
   VSS  south  1771.20  28.78    TopMetal2  20.8   26.0
   VSS  south  2952.00  28.78    TopMetal2  25.7   32.2
   VSS  all                                 147.7  184.7
   ===  =====  =======  =======  =========  =====  =========

The sum of each rail is the workload's 159.6 mW at 1.08 V. The outer taps
stand over the lanes, which draw 136.08 mW of it, and carry more than the
middle ones over the spine. At the typical corner each rail carries
159.9 mA.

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

   ========  =======  ==========  ================  ===============  =====
   Run       Corner   Cells (mW)  Clock group (mW)  With SRAMs (mW)  Ratio
   ========  =======  ==========  ================  ===============  =====
   workload  slow     90.514      31.328            158.428
   idle      slow     9.680       6.135             9.695            0.107
   workload  typical  110.374     39.449            190.618
   idle      typical  12.004      7.692             12.006           0.109
   ========  =======  ==========  ================  ===============  =====

Idle draws 0.107 of the workload's standard-cell power at the slow corner
and 0.109 at the typical corner, against at most 0.15. Of the idle power,
6.135 mW (slow) and 7.692 mW (typical) are in the clock tree up to the five
root gates and in the free-running branches of the spine and the AHB slave,
and nearly all the rest is the clock pins of the registers on those
branches. Leakage at 125 C raises the idle lanes' own power from 0.006 to
0.028 mW each, which is too little to move the ratio. The check's workload
figure counts the activity of all four lanes, and agrees within 0.5% with
sign-off's, which counts lane 0's four times.

7. Targets and corners
======================

The targets are listed below with their figures at both corners and the
corner that binds each.

.. table:: Targets at both corners

   ==========================  ======================  ================  ================  ==============  ======
   Target                      Limit                   Slow              Typical           Binding corner  State
   ==========================  ======================  ================  ================  ==============  ======
   Idle standard-cell power    15% of the workload's   10.7%             10.9%             typical         met
   Summed drop, VDD            2% at 1.25 x the peak   1.067%            1.041%            slow            met
   Summed drop, VSS            2% at 1.25 x the peak   0.984%            0.963%            slow            met
   Lane's share                0.8% at the peak        0.096%            0.095%            slow            met
   Top's share, ``workload``   0.8% at the peak        0.738%            0.718%            slow            met
   Top's share, ``rate``       0.8% at its own power   0.778 to 0.801%   0.753 to 0.775%   slow            open
   ==========================  ======================  ================  ================  ==============  ======

The sums are the worst of the ``workload`` and ``rate`` runs and of the
lanes, and the lane's share the worst of both runs and both rails. The
shares are given on VDD, which is the larger rail at both levels. The slow
corner binds every drop target, because the current falls less than the
supply, and the typical corner binds the idle ratio, by 0.002. The
``workload`` run, the specification's peak, meets every target at both
corners. The ``rate`` run, which draws 2.6% more, puts the top's share at
the slow corner over 0.8% where every lane is counted at the largest
lane's power, so ``check-peak-power`` fails there. The figure with each
lane at its own power is not solved.

The figures were made by ``make signoff`` in run 29. The workload at the
slow corner is sign-off's own run of each level, and the other solves run
sign-off's power and drop checks alone, the lane's and then the top's. The
solve of the ``rate`` run at the slow corner ended with an error, because
sign-off's drop check failed on the top's 0.801%, and in run 29 that
stopped the stream before its two typical solves. Those were made
afterwards in the same build, and ``check-peak-power`` was run again. The
stream now goes on past a failed solve. The commands and their times in
run 29 are listed below.

.. table:: Commands and their times (run 29)

   ==============================================  ==================================================  =========
   Command                                         Figures                                             Time (s)
   ==============================================  ==================================================  =========
   ``signoff run signoff/LEVEL.toml``              workload, slow corner, in the whole sign-off runs   see run 29
   ``make check-idle-power``                       power of the idle and workload runs, both corners   about 700
   ``make power-traffic``                          power of the rate and alternating runs, both        about 2,600
                                                   corners
   ``make peak-signoff-slow_rate``                 rate, slow corner                                   1,234
   ``make peak-signoff-typical_workload``          workload, typical corner                            1,036
   ``make peak-signoff-typical_rate``              rate, typical corner                                1,001
   ``make check-peak-power``                       shares and sums at both corners                     under 60
   ==============================================  ==================================================  =========

The two typical solves ran side by side (``make -k -j 2``).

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
- The drop of the ``alternating`` run, which draws less than the workload
  at both corners.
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
