.. ==========================================================================
.. 37_release_1_2.rst
.. Release 1.2 at commit da00c6a
.. ==========================================================================

========================================
Run 37: release 1.2, commit da00c6a
========================================

Commit da00c6a holds the RTL of release 1.2 (commits bcffb3c and 6a2e815),
the refill of commit e76f863, the top's grid of commit bd563a8 (runs 35
and 36) and the release rule's proof by induction (run 34). It was cloned
afresh beside the locked limits with an empty build folder, and ``make
signoff`` was called once. ``signoff run --release`` ran at each level, in
its own output folder, once that level's sign-off in ``make signoff`` had
ended.

1. Verdicts
===========

The verdicts are listed below.

.. table:: Verdicts of run 37

   ===========  ==============================  =========================================
   Level        Run                             Verdict
   ===========  ==============================  =========================================
   quinoa_lane  ``make signoff``, sign-off      SIGNOFF PASS, 29 passed, 943 s
   quinoa_lane  ``signoff run --release``       SIGNOFF PASS, 30 passed, 892 s
   quinoa_mbe   ``make signoff``, sign-off      SIGNOFF PASS, 30 passed, 1,774 s
   quinoa_mbe   ``signoff run --release``       SIGNOFF PASS, 31 passed, 1,373 s
   both         own checks                      every one passed, the lane's floorplan
                                                with its open item ``lane_utilization``
   both         ``make signoff``                ``signoff passed``, 5,212 s
   ===========  ==============================  =========================================

.. code-block:: text

   quinoa_mbe, signoff run --release
   PASS  drc          3 of 3 items passed, 1367 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS quinoa_mbe: 31 passed; not applicable: frozen, rebuilt, faults

   make signoff
   own checks took 4006 s
   signoff passed: both levels and every own check

2. Figures
==========

The main figures of both levels are listed below.

.. table:: Sign-off figures of run 37

   =========================  ==============================  ==============================
   Figure                     quinoa_lane                     quinoa_mbe
   =========================  ==============================  ==============================
   Setup, slow                +0.629 ns                       +0.789 ns
   Hold, fast                 +0.088 ns                       +0.085 ns
   Worst slew, slow           0.783 ns                        0.861 ns
   Outline                    1,441.44 x 960.96 um,           3,542.40 x 1,989.12 um,
                              1,385,166 um²                   7,046,259 um²
   Cell area                  504,860 um²                     849,453 um²
   Synthesized cells          18,336, 4,472 registers         35,400, 6,138 registers
   Static drop, workload      0.107%                          0.601%
   Power, workload, slow      34.76 mW                        162.49 mW
   Coverage, lines/branches   99.5% / 98.8%                   99.8% / 99.5%
   Mutants                    30 of 30, 20 of 20              26 of 30, 20 of 20
   Layout to synthesis        every register, output and      every register, output and
                              macro input proved              macro input proved
   RTL to synthesis           4,240 of 4,472 next states      5,762 of 6,142 next states
                              proved, 232 compare points on   proved, 380 compare points on
                              random runs                     random runs
   =========================  ==============================  ==============================

The top's layout is the one of run 36: its final DEF is the same from
the components on. The global route had 3 gcell edges one track over after
the first route and 2 after the repairs, at the ends of the western gap,
and the router reported no violation. The lane's ECO stage repaired 1
hold endpoint with 24 added and 7 resized cells and 55 rerouted nets.

3. Own checks
=============

The project's own checks all passed. Their main results are listed below.

.. table:: Own checks of run 37

   ===========================  ==================================================
   Check                        Result
   ===========================  ==================================================
   check-staging-reset          word 5 only; other words changed 0 times at the
                                slow and fast corners (851 offsets each)
   check-staging-fault          851 changed words on the fault copy
   check-release-rule           proved after 33 s, by induction
   check-release-fault          proof differs, every assertion fired
   check-mutant-proofs          7, 14, 28, root and drain proved, 102 differs
   check-peak-power             top 0.700% on VDD in the ``rate`` run at the
                                slow corner, sum at 1.25 times 0.928%
   check-idle-power             ratio 0.105 slow, 0.106 typical
   check-fill-timing            lane +0.509 / +0.097 ns, top +0.641 / +0.088 ns
   check-handoff-sdc            12 sessions within 0.3 ps
   check-antennas               0 markers on either filled GDS
   check-lane-floorplan         passed with 2 open items (``lane_utilization``)
   check-lane-spares,           lane 1.48%, 124.0 um; top 1.29%, 130.0 um
   check-top-spares
   ===========================  ==================================================

Scan shift, four-state reset, flat timing, extraction set-up, the top's
floorplan, decap, the SRAM model, Metal5 across the lane edge and the
hand-off manifests passed as well. The stream's power and drop runs are
given in doc/results.rst.

4. Not done
===========

Sign-off's RTL check proves the next states of 4,240 of the lane's 4,472
registers and of 5,762 of the top's 6,142, and rests the other compare
points on random runs (README, section 3). Mutant 20 has no proof. The
alternating run's drop is not solved.
