.. ==========================================================================
.. 26_release.rst
.. Release 1.0.1 at commit 0810840
.. ==========================================================================

=====================================
Run 26: release 1.0.1 at commit 0810840
=====================================

Commit 0810840 was cloned afresh into a folder beside the locked limits,
with an empty build folder, and ``make signoff`` was called once. It took
7,323 s and ended with exit 0: SIGNOFF PASS for the lane, SIGNOFF OPEN
for the top with the two rate goals alone open, and every own check
passed, the extraction check included, which had failed run 25.
``signoff run --release`` was then started at each level on the same
build, each with its own output folder.

.. table:: Verdicts of run 26

   ===========  ==================================  ===============================================
   Level        Run                                 Verdict
   ===========  ==================================  ===============================================
   quinoa_lane  ``make signoff``, sign-off          SIGNOFF PASS, 29 passed, 1,769 s
   quinoa_lane  ``signoff run --release``           SIGNOFF PASS, 30 passed, 1,659 s
   quinoa_mbe   ``make signoff``, sign-off          SIGNOFF OPEN, 29 passed, open: goals, 2,578 s
   quinoa_mbe   ``signoff run --release``           SIGNOFF FAIL, 30 passed, failed: goals, 2,980 s
   both         own checks of ``make signoff``      all passed, 3,684 s
   ===========  ==================================  ===============================================

The top's goals check fails on bench_alternating_mpix_s (57.43) and
bench_clustered_mpix_s (50.25) against 62.2, both listed in
signoff/pending. The record check passed at both levels.
runs/signoff.csv as recorded by this run equals the committed file byte
for byte, so every figure of run 25 stands for run 26. The own checks'
lines are shown below.

.. code-block:: text

   extraction check passed
   pass setup at slow_1p08V_125C: WNS 0.605 ns, TNS 0.000 ns, 0 endpoints failing
   pass hold at fast_1p32V_m40C: WNS 0.042 ns, TNS 0.000 ns, 0 endpoints failing
   pass power: idle 10.522 mW, workload 109.973 mW, ratio 0.096 against at most 0.15
   pass quinoa_lane slow with fill: limits hold, worst slew 0.8108 ns at rebuffer2338/A
   pass quinoa_mbe slow with fill: limits hold, worst slew 0.7877 ns at output11551/A
   antenna: ratio limits 10% under the kit's, Ant.b 180 against 200, Ant.d 18 against 20
   antenna check passed
   mutant proofs passed: 6 13 29 root drain proved, 102 differs
   peak power check passed
   hand-off sdc check passed: 12 sessions, every port slack within 5.0 ps of sign-off's
   signoff passed: both levels and every own check

Nothing was left unchecked that ``make signoff`` runs. CI on commit
0810840 was not run on this machine before the run.
