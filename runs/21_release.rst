.. ==========================================================================
.. 21_release.rst
.. Release 1.0: make signoff from a fresh clone
.. ==========================================================================

==================================
Run 21: release 1.0 from a clone
==================================

Release 1.0 is commit d9f7b79. It was cloned afresh into a folder beside
the locked limits, with an empty build folder, and ``make signoff`` was
called once. It synthesized both levels, took the lane to filled GDS and
hand-off views, routed the top against those views and filled its merged
GDS, wrote the top's hand-off views, and ran every own check beside the
sign-off of each level. ``signoff run --release`` was then run at each
level on the same build, each with its own output folder. CI (.ci/run
with an empty HOME) passed on a clean clone of the commit.

First attempt
=============

The same call at commit 8e3a598 ran to its end and gave the same sign-off
verdicts, but its list of failures held ``check-scan-shift``. The own
checks run in two makes side by side, and both rewrote the same content
stamp of the lane's ECO stage at once::

   mv: cannot stat 'build/quinoa_lane/pnr/stamps/9_eco.md5.new': No such file or directory
   make[1]: *** [flow/quinoa_lane.mk:140: build/quinoa_lane/pnr/stamps/9_eco.md5] Error 1

Commit 06c6939 gives each make its own temporary stamp. Three makes of
the lane's hand-off views started together then passed with no stage
redone. Commit d9f7b79 adds the lane's figures of that first sign-off run
to runs/signoff.csv. The final DEF, the filled GDS, the synthesized
netlist and the slow timing view of each level have the same md5 in both
attempts, so the layouts are the same.

Verdicts
========

The verdicts of the release run are listed below. The lock was compared
with the locked limits in every run of the release clone.

.. table:: Verdicts of run 21

   ===========  ==================================  =======================================================
   Level        Run                                 Verdict
   ===========  ==================================  =======================================================
   quinoa_lane  ``make signoff``, sign-off          SIGNOFF PASS, 29 passed
   quinoa_lane  ``signoff run --release``           SIGNOFF PASS, 30 passed
   quinoa_mbe   ``make signoff``, sign-off          SIGNOFF OPEN, 29 passed, open: goals
   quinoa_mbe   ``signoff run --release``           SIGNOFF FAIL, 30 passed, failed: goals
   both         own checks of ``make signoff``      every one passed
   ===========  ==================================  =======================================================

The top's one open item is the locked goal ``bench_alternating_mpix_s``
(57.43 against at least 62.2 Mpixel/s), which stands in signoff/pending
with the three attempts of run 12. With the release bars the top fails
on that goal and on nothing else. The lane's release run adds the
record check, which found its figures within 2% of runs/signoff.csv, and
leaves out the lane testbench, so that its mutants count 29 of 30.

Make signoff
============

``make signoff`` took 156 minutes from the empty build folder and ended
with exit 0. The lines of its own checks are shown below, with the build
folder's paths left out.

.. code-block:: text

   pass share: 28 groups, unused spares 5995 um2, 1.40 % of 427661 um2 of cells (0 in use)
   pass reach: 3714 flops, the farthest 131.1 um from a group, limit 150 um
   spare check passed: quinoa_lane
   decap check passed: quinoa_lane
   SCAN SHIFT PASS 4 chains
   SCAN SHIFT PASS 20 chains
   RESET X PASS 30 control outputs
   extraction check passed
   flat timing passed: setup at slow_1p08V_125C
   flat timing passed: hold at fast_1p32V_m40C
   antenna: quinoa_lane, 31 rules, 0 markers on 0 gates
   antenna check passed
   pass power: idle 11.253 mW, workload 109.757 mW, ratio 0.103 against at most 0.15
   idle power check passed
   fill timing check passed: quinoa_lane and quinoa_mbe at both corners
   sram model check passed: every run as expected
   floorplan check passed: quinoa_lane
   floorplan check passed: quinoa_mbe
   pass share: 49 groups, unused spares 10491 um2, 1.40 % of 750260 um2 of cells (0 in use)
   pass reach: 5505 flops, the farthest 129.4 um from a group, limit 150 um
   spare check passed: quinoa_mbe
   decap check passed: quinoa_mbe
   hand-off check passed: quinoa_lane
   hand-off check passed: quinoa_mbe
   lane metal5 check passed
   antenna: quinoa_mbe, 31 rules, 0 markers on 0 gates
   own checks took 5368 s
   power workload: 190.025 mW, cells 109.757 mW, SRAMs 80.268 mW, 1.000 times the workload's
   power rate: 191.260 mW, cells 117.424 mW, SRAMs 73.837 mW, 1.007 times the workload's
   power alternating: 176.064 mW, cells 108.467 mW, SRAMs 67.596 mW, 0.927 times the workload's
   peak: the rate run
   pass drop VDD: 1.061% at u_lane0 against at most 2.0%, 1.25 times the top's 8.598 mV x 1.007 and the lane's 1.521 mV x 1.007
   pass drop VSS: 0.936% at u_lane3 against at most 2.0%, 1.25 times the top's 8.002 mV x 1.007 and the lane's 0.929 mV x 1.007
   peak power check passed
   signoff passed: both levels and every own check

Lines of the sign-off reports are shown below.

.. code-block:: text

   quinoa_lane, make signoff
   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 160 s
   PASS  slack        42 of 42 items passed, 164 s
   PASS  mutants      2 of 2 items passed, 721 s
   PASS  lvs          10 of 10 items passed, 797 s
   PASS  drc          3 of 3 items passed, 2030 s
   SIGNOFF PASS quinoa_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   quinoa_lane, signoff run --release
   PASS  mutants      2 of 2 items passed, 3515 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS quinoa_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

   quinoa_mbe, make signoff
   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 378 s
   PASS  slack        48 of 48 items passed, 418 s
   PASS  mutants      2 of 2 items passed, 1448 s
   PASS  ir           2 of 2 items passed, 1863 s
   PASS  lvs          10 of 10 items passed, 2189 s
   PASS  drc          3 of 3 items passed, 3877 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN quinoa_mbe (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

   quinoa_mbe, signoff run --release
   PASS  drc          3 of 3 items passed, 3777 s
   FAIL  goals        2 of 3 items passed, 0 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF FAIL quinoa_mbe (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

Figures
=======

The main figures of the release run are listed below. Sign-off's
figures are recorded in runs/signoff.csv.

.. table:: Figures of run 21

   ==============================  ==================  ==================  ======================
   Figure                          quinoa_lane         quinoa_mbe          Source
   ==============================  ==================  ==================  ======================
   Setup slack, slow corner        +0.693 ns           +0.635 ns           sign-off
   Hold slack, fast corner         +0.026 ns           +0.078 ns           sign-off
   Worst slew, slow corner         0.891 ns            0.754 ns            sign-off
   Setup and hold with fill        +0.666, +0.076 ns   +0.618, +0.082 ns   check-fill-timing
   Worst slew with fill            0.915 ns            0.775 ns            check-fill-timing
   Flat setup and hold             both levels         +0.559, +0.032 ns   check-flat-timing
   Static IR drop, VDD and VSS     0.127%, 0.077%      0.717%, 0.667%      sign-off
   Workload power                  40.82 mW            190.66 mW           sign-off
   Peak drop at 1.25 times, VDD    summed, u_lane0     1.061%, rate run    check-peak-power
   Idle against workload power     whole block         0.103 of 109.76 mW  check-idle-power
   Die area                        1,385,166 um²       7,046,259 um²       sign-off
   Placed cells, cell area         22,961, 427,661     47,777, 750,260     sign-off
                                   um²                 um²
   Synthesized cells               16,496              33,443              sign-off
   Wire length                     1,344,270 um        3,120,725 um        sign-off
   Lines and branches covered      99.48%, 98.68%      99.78%, 99.40%      sign-off
   Mutants caught, control         30 of 30, 20 of 20  27 of 30, 20 of 20  sign-off
   Mutants at the release          29 of 30, 20 of 20  27 of 30, 20 of 20  sign-off --release
   Spares, farthest flop           1.40%, 131.1 um     1.40%, 129.4 um     spare checks
   Antenna markers                 0                   0                   check-antennas
   Metal5 markers between levels   n/a                 0                   check-lane-metal5
   Rate, alternating (Mpixel/s)    same bench          62.84, 57.43        sign-off bench
   Clustered, correlated, ramp     same bench          50.25/60.21/55.97   sign-off bench
   ==============================  ==================  ==================  ======================

Not checked
===========

- Sign-off's equivalence check leaves 232 of 12,086 compare points of the
  lane and 396 of 17,805 of the top to 20,000 random cycles, in the
  interpolator and the transform unit's products.
- Sign-off's density rules run on the top's merged GDS. The lane's
  density was read with the kit's deck in run 15, outside sign-off.
- The kit's extra rules ran in the normal sign-off of the top and not in
  its release run, which leaves them out above 10,000 cells.
- The mutant proofs (run 16) joined ``make signoff`` after the release
  commit. They passed on the release layouts' RTL at commit 6df432f.
