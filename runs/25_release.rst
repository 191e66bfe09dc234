.. ==========================================================================
.. 25_release.rst
.. Release 1.0.1 from a clone
.. ==========================================================================

==================================
Run 25: release 1.0.1 from a clone
==================================

Release 1.0.1 brings together the hand-off SDC of run 22, the antenna
margin of run 23 and the planned reset, scan-enable and tie distribution
of run 24, on the RTL frozen at commit 8416569. Commit c3ef057 was cloned
afresh into a folder beside the locked limits, with an empty build folder,
and ``make signoff`` was called once. It took 7,908 s and ended with exit
2, with the extraction check as its only failure. ``signoff run --release`` was then
started at each level on the same build, each with its own output folder,
the lane's as soon as its recorded sign-off had ended. CI (.ci/run with an
empty HOME) passed on a clean clone of commit 3d6da3b.

First attempt
=============

The same call at commit 3d6da3b failed the lane's sign-off on one
antenna net, which the flow's own check had passed:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 67 s
         fail nets: 1 nets break an antenna rule: net4508 on Metal2 at
         u_source_window.g_bank[3].u_sram.u_macro/A_BIST_ADDR[3] (ratio 395.10, at most 200.00)

The SRAM's LEF gives five of its inputs, ``A_BIST_ADDR[3]`` among them,
their gate area on Metal3, and every other input its gate area on Metal2.
The router therefore counted no Metal2 at those five pins, and its
antenna repair after detailed routing (run 23) left a Metal2 run of about
380 um at this one. Sign-off's check counts the gate on Metal2. Commit
c3ef057 gives the lane flow a copy of the LEF with every gate area on
Metal2. The router then took that pin to 0.90, and sign-off's antenna check
passed at both levels. The kit's deck on the filled GDS had passed the
first attempt's lane as well, at limits 10% under the kit's. The run was
stopped there, and nothing else of it is used.

The copy changes only the routing of the lane's nets into those pins.
The lane's slacks and the top's final DEF are the same as in the first
attempt.

Verdicts
========

The verdicts of run 25 are listed below. The lock was compared with the
locked limits in every run of the release clone.

.. table:: Verdicts of run 25

   ===========  ==================================  =======================================================
   Level        Run                                 Verdict
   ===========  ==================================  =======================================================
   quinoa_lane  ``make signoff``, sign-off          SIGNOFF PASS, 29 passed
   quinoa_lane  ``signoff run --release``           SIGNOFF PASS, 30 passed
   quinoa_mbe   ``make signoff``, sign-off          SIGNOFF OPEN, 29 passed, open: goals
   quinoa_mbe   ``signoff run --release``           SIGNOFF FAIL, 30 passed, failed: goals
   both         own checks of ``make signoff``      all passed but the extraction check
   ===========  ==================================  =======================================================

The lane's sign-off took 1,533 s. Its release run added the record
check, which found its figures within 2% of the runs/signoff.csv that the
recorded run had just written, and left out the lane testbench, so that
its mutants count 29 of 30. The lines of the lane's reports are shown
below.

.. code-block:: text

   quinoa_lane, make signoff
   PASS  lock         2 of 2 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 111 s
   PASS  electrical   19 of 19 items passed, 134 s
   PASS  slack        42 of 42 items passed, 147 s
   PASS  mutants      2 of 2 items passed, 608 s
   PASS  lvs          10 of 10 items passed, 662 s
   PASS  drc          3 of 3 items passed, 1529 s
   SIGNOFF PASS quinoa_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   quinoa_lane, signoff run --release
   PASS  antenna      1 of 1 items passed, 72 s
   PASS  mutants      2 of 2 items passed, 1089 s
   PASS  drc          3 of 3 items passed, 1370 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS quinoa_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's sign-off took 3,287 s. Its one open item is the pair of locked
rate goals, ``bench_alternating_mpix_s`` at 57.43 and
``bench_clustered_mpix_s`` at 50.25 against 62.2 Mpixel/s, which stand in
signoff/pending. With the release bars it fails on those goals and on
nothing else, and its record check found its figures within 2% of
runs/signoff.csv.

.. code-block:: text

   quinoa_mbe, make signoff
   PASS  lock         2 of 2 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 95 s
   PASS  electrical   19 of 19 items passed, 215 s
   PASS  slack        48 of 48 items passed, 222 s
   PASS  mutants      2 of 2 items passed, 1495 s
   PASS  ir           2 of 2 items passed, 1603 s
   PASS  lvs          10 of 10 items passed, 1817 s
   PASS  drc          3 of 3 items passed, 3281 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        2 of 4 items passed, 0 s
   SIGNOFF OPEN quinoa_mbe (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

   quinoa_mbe, signoff run --release
   FAIL  goals        2 of 4 items passed, 0 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF FAIL quinoa_mbe (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

Own checks
==========

The own checks' lines are shown below, with the build folder's paths
left out.

.. code-block:: text

   spare check passed: quinoa_lane
   decap check passed: quinoa_lane
   SCAN SHIFT PASS 4 chains
   SCAN SHIFT PASS 20 chains
   RESET X PASS 30 control outputs
   FAIL sources: scripts/sdc_parasitics.tcl:18 names extraction rules that the check cannot resolve: $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
   extraction check FAILED: 1 faults
   flat timing passed: setup at slow_1p08V_125C
   flat timing passed: hold at fast_1p32V_m40C
   antenna: ratio limits 10% under the kit's, Ant.b 180 against 200, Ant.d 18 against 20
   antenna: quinoa_lane, 31 rules, 0 markers on 0 gates
   antenna check passed
   pass power: idle 10.522 mW, workload 109.973 mW, ratio 0.096 against at most 0.15
   idle power check passed
   fill timing check passed: quinoa_lane and quinoa_mbe at both corners
   sram model check passed: every run as expected
   floorplan check passed: quinoa_lane
   floorplan check passed: quinoa_mbe
   pass share: 28 groups, unused spares 5995 um2, 1.38 % of 432999 um2 of cells (0 in use)
   pass reach: 3714 flops, the farthest 131.0 um from a group, limit 150 um
   pass share: 48 groups, unused spares 10277 um2, 1.35 % of 762150 um2 of cells (0 in use)
   pass reach: 5505 flops, the farthest 128.4 um from a group, limit 150 um
   spare check passed: quinoa_mbe
   decap check passed: quinoa_mbe
   hand-off check passed: quinoa_lane
   hand-off check passed: quinoa_mbe
   lane metal5 check passed
   antenna: quinoa_mbe, 31 rules, 0 markers on 0 gates
   antenna check passed
   mutant proofs passed: 6 13 29 root drain proved, 102 differs
   power workload: 190.241 mW, cells 109.973 mW, SRAMs 80.268 mW, 1.000 times the workload's
   power rate: 191.664 mW, cells 117.827 mW, SRAMs 73.837 mW, 1.007 times the workload's
   power alternating: 176.426 mW, cells 108.829 mW, SRAMs 67.596 mW, 0.927 times the workload's
   pass drop VDD: 1.056% at u_lane0 against at most 2.0%, 1.25 times the top's 8.607 mV x 1.007 and the lane's 1.458 mV x 1.007
   pass drop VSS: 0.942% at u_lane3 against at most 2.0%, 1.25 times the top's 8.018 mV x 1.007 and the lane's 0.958 mV x 1.007
   peak power check passed
   hand-off sdc check passed: 12 sessions, every port slack within 5.0 ps of sign-off's
   signoff failed: check-extraction

The extraction check scans every flow and check script for the extraction
rules that it names, and fails where it cannot resolve a path. The
hand-off SDC's extraction script of run 22 named the rules through an
environment variable. Commit b5695aa names them through the platform
folder, and ``make check-extraction`` then passed on the same build::

   pass sources: 5 flow scripts load layer_rc.tcl, the flow extracts with IHP_rcx_patterns.rules
   extraction check passed

The worst antenna ratios below were read with the same deck at limits of
half the kit's (``make check-antennas ANTENNA_MARGIN=50``) on copies of
the filled GDS files, whose md5 equal those of the release clone.

.. code-block:: text

   antenna: worst Ant.b_Metal3, ratio 159.3 against 100.0, 79.6% of the kit's 200 (quinoa_lane)
   antenna: worst Ant.b_Metal4, ratio 159.8 against 100.0, 79.9% of the kit's 200 (quinoa_mbe)

Figures
=======

The main figures of the release run are listed below, beside those of
run 21. Sign-off's figures are recorded in runs/signoff.csv.

.. table:: Figures of run 25 against run 21

   ==============================  ==================  ==================  ======================
   Figure                          quinoa_lane         quinoa_mbe          Source
   ==============================  ==================  ==================  ======================
   Setup slack, slow corner        +0.895 (+0.693) ns  +0.688 (+0.635) ns  sign-off
   Hold slack, fast corner         +0.086 (+0.026) ns  +0.082 (+0.078) ns  sign-off
   Worst slew, slow corner         0.769 (0.891) ns    0.761 (0.754) ns    sign-off
   Setup with fill                 +0.851 (+0.666) ns  +0.601 (+0.618) ns  check-fill-timing
   Hold with fill                  +0.104 (+0.076) ns  +0.092 (+0.082) ns  check-fill-timing
   Worst slew with fill            0.811 (0.915) ns    0.788 (0.775) ns    check-fill-timing
   Flat setup and hold             both levels         +0.605, +0.042 ns   check-flat-timing
                                                       (+0.559, +0.032)
   Worst antenna ratio             159.3 (198.7)       159.8 (199.9)       deck at half limits
   Static IR drop, VDD             0.122% (0.127%)     0.717% (0.717%)     sign-off
   Workload power                  40.98 (40.82) mW    190.85 (190.66) mW  sign-off
   Peak drop at 1.25 times, VDD    summed, u_lane0     1.056% (1.061%)     check-peak-power
   Idle against workload power     whole block         0.096 (0.103)       check-idle-power
   Placed cells                    22,672 (22,961)     47,254 (47,777)     sign-off
   Cell area                       432,999 (427,661)   762,150 (750,260)   sign-off
                                   um²                 um²
   Spares, farthest flop           1.38%, 131.0 um     1.35%, 128.4 um     spare checks
   Lines and branches covered      99.48%, 98.68%      99.78%, 99.40%      sign-off
   ==============================  ==================  ==================  ======================

Run 21's figures stand in parentheses. The lane's antenna figure of run
21 is run 23's reading of run 21's layout, and the top's is run 15's.

The hand-off SDC check is listed below against run 21, whose hand-off
SDC files were copies of the own constraints.

.. table:: Hand-off SDC check

   ===============  =============================================  =============================================
   Level            Run 21                                         Run 25
   ===============  =============================================  =============================================
   ``quinoa_lane``  sources the clock arrival helper, and every    368 ports in each of 6 sessions, worst
                    session stops without the sign-off command     difference 0.3 ps
                    (run 22)
   ``quinoa_mbe``   sources the same helper                        438 to 440 ports in each of 6 sessions, worst
                                                                   difference 0.6 ps
   ===============  =============================================  =============================================

``make check-handoff-sdc`` ran on the release build once the recorded
sign-off runs had ended, and ``make signoff`` ran it again at its end with
the same result. Its last lines are shown below.

.. code-block:: text

   quinoa_mbe   func   slow_1p08V_125C     438    2847       -0.6
   quinoa_mbe   func   typ_1p20V_25C       439    2855       -0.2
   quinoa_mbe   func   fast_1p32V_m40C     440    2836       +0.1
   quinoa_mbe   shift  slow_1p08V_125C     438    2847       -0.6
   quinoa_mbe   shift  typ_1p20V_25C       439    2855       +0.2
   quinoa_mbe   shift  fast_1p32V_m40C     440    2836       +0.1
   hand-off sdc check passed: 12 sessions, every port slack within 5.0 ps of sign-off's

Not checked
===========

- The extraction check failed in this run, and passed after commit
  b5695aa on the same build. No release run of that commit was made.
- With the fill, the top's setup slack is +0.601 ns against +0.618 ns in
  run 21.
- Sign-off's equivalence check leaves compare points of both levels to
  random simulation, as in run 21.
