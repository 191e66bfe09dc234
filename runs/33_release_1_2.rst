.. ==========================================================================
.. 33_release_1_2.rst
.. Release 1.2 candidate at commit 85c1b07
.. ==========================================================================

=============================================
Run 33: release 1.2 candidate, commit 85c1b07
=============================================

Commit 85c1b07 holds the 16-item work queue, the most-credit grant and the
first tap on take (bcffb3c), the AHB slave's phase registers without reset
(6a2e815), the lane's outline of the limits at 58.5% sizing, and the top's
global route with a fifth of Metal2 kept for pin access (runs 31 and 32).
It was cloned afresh with an empty build folder, and ``make signoff`` was
called once. ``signoff run --release`` ran at the lane once its sign-off
in ``make signoff`` had ended, in its own output folder.

The clone stood where sign-off could not reach the locked limits, so the
sign-off runs of ``make signoff`` marked the lock check N/A at both levels. The
lane's ``--release`` run was started again once the lock was reachable, and
its lock check passed.

1. Verdicts
===========

.. table:: Verdicts of run 33

   ===========  ===================================  ===============================================
   Level        Run                                  Verdict
   ===========  ===================================  ===============================================
   quinoa_lane  ``make signoff``, sign-off           SIGNOFF PASS, 28 passed, lock N/A
   quinoa_lane  ``signoff run --release``            SIGNOFF PASS, 30 passed, 842 s
   quinoa_mbe   ``make signoff``, sign-off           SIGNOFF FAIL, 27 passed, failed mutants and drc,
                                                     1,911 s
   quinoa_mbe   ``signoff run --release``            stopped, since its layout fails drc
   both         own checks                           ``check-staging-reset`` failed on its verdict
                                                     (below), ``check-release-rule`` was
                                                     undecided, ``check-release-fault`` stopped
                                                     at its patch (run 34), the others listed
                                                     below passed
   both         power stream                         ``peak-signoff`` failed on the top's share in
                                                     the ``rate`` run at the slow corner
   ===========  ===================================  ===============================================

.. code-block:: text

   quinoa_mbe, make signoff
   ERROR mutants      0 of 1 items passed, 111 s
           error run: the bench did not start: prlimit: failed to execute .../mutants/bench0/test=short_tiles.sh: Text file busy
   FAIL  drc          3 of 5 items passed, 1904 s
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1771.20, 994.56) in quinoa_mbe
           fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.' at (1771.20, 994.56) in quinoa_mbe
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL quinoa_mbe (not signed off): 27 passed; failed: mutants, drc; not applicable: lock, frozen, rebuilt, faults, record

2. Results that passed
======================

The three locked rate goals are met at both levels' benches: rate 66.72,
alternating 66.50 and clustered 66.61 Mpixel/s, each against 62.2. The
latency run's full-window windows give 63.74 (alternating) and 67.33
(clustered).

.. table:: Sign-off figures of run 33

   =========================  ==============================  ==============================
   Figure                     quinoa_lane                     quinoa_mbe
   =========================  ==============================  ==============================
   Setup, slow                +0.629 ns                       +0.809 ns
   Hold, fast                 +0.088 ns                       +0.084 ns
   Worst slew, slow           0.783 ns                        0.772 ns
   Outline                    1,441.44 x 960.96 um,           3,542.40 x 1,989.12 um,
                              1,385,166 um²                   7,046,259 um²
   Synthesized cells          18,336, 4,472 registers         35,400, 6,138 registers
   Static drop, workload      0.107%                          0.751%
   Power, workload, slow      34.76 mW                        162.29 mW
   Coverage, lines/branches   99.5% / 98.8%                   99.8% / 99.5%
   Mutants                    30 of 30, 20 of 20              not run (tool error above)
   Equivalence                every register, output and      every register, output and
                              macro input proved              macro input proved
   =========================  ==============================  ==============================

The own checks that passed: scan shift (4 and 20 chains), four-state reset
on the RTL, synthesized and placed netlists, extraction set-up, flat timing
(setup and hold), the floorplans (the lane's with its two open items of
``lane_utilization``), spares and decap at both levels, the SRAM model,
timing with fill, Metal5 across the lane edge, the hand-off manifests,
antennas on both filled GDS files, and the mutant proofs (7, 14, 28, the
root and the drain proved, 102 differs).

3. Failures and their mends
===========================

Global density. The merged top GDS held 33.87% of Metal2 and 33.97% of
Metal3, against 35%. The lane at 58% of its core leaves fewer gaps of
5 um, and its own Metal2 and Metal3 fill fell from 37.9% and 36.8% in
release 1.1.1 to 34.9% and 34.7%. Commit e76f863 fills the gaps between 1
and 5 um in steps. On run 33's unfilled GDS files, merged as sign-off
merges them, Metal2 reaches 35.96% and Metal3 35.62%.

Top mutants. The sign-off command's mutant run stopped before its first
bench with ``Text file busy`` on a script that it had just written. The
layout plays no part in it.

Staging check. On run 33's final netlist no staging word other than the
written one changed at either corner, but the check failed both corners:
the simulator closes a run with SDF delays with a summary line of its
timing checks, after the testbench's ``BENCH PASS``, and the check read
the run's last line. Commits da16255 and 4f077d2 read the testbench's
verdict past that line. With them, the check passes on run 33's netlist
and still fails on release 1.1.1's.

.. code-block:: text

   STAGING CUT 851 offsets from -8000 to 500 ps in 10 ps steps: word 5 took the write 217 times (first at -1810 ps), kept its value 526 times (last at -2740 ps), neither 108 times, other words changed 0 times
   pass  slow_1p08V_125C
   STAGING CUT 851 offsets from -8000 to 500 ps in 10 ps steps: word 5 took the write 108 times (first at -570 ps), kept its value 702 times (last at -980 ps), neither 41 times, other words changed 0 times
   pass  fast_1p32V_m40C

Top's drop share. The top's own drop in the ``rate`` run at the slow
corner is 0.813% on VDD against its 0.8% share, with every lane at the
largest lane's power, so that solve fails sign-off's drop check (0.801% in
run 29). The typical corner's solves pass. It stays an open item
(signoff/pending, ``peak_drop_share``).

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 338 s
           fail drop/VDD: 0.81287 % (at most 0.8), 8.78 mV at rebuffer8964 (2072.14, 1119.37)

4. Not done
===========

Run 33 is not the release of release 1.2. ``make signoff`` was not run
again at commit e76f863 or later, and neither was the top's ``signoff run
--release``. On a copy of run 33's build at commit e76f863 the filled GDS
files were written again and sign-off's drc and antenna checks were run
at both levels, with the own checks that read the GDS (section 5).

5. The refilled GDS at commit e76f863
=====================================

The filled GDS files of both levels were written again at commit e76f863
from run 33's layouts. The results are listed below.

.. table:: Checks on the refilled GDS of commit e76f863

   ===================================  ===============================================
   Check                                Result
   ===================================  ===============================================
   Merged density, own measurement      Metal2 35.96%, Metal3 35.62%
   Lane, sign-off drc and antenna       PASS, 3 of 3 and 1 of 1 items
   Top, sign-off antenna                PASS, 1 of 1 items
   Top, sign-off drc                    not finished when this record was written
   check-lane-metal5                    passed
   check-fill-timing                    passed: lane setup +0.509 ns, hold +0.097 ns,
                                        slew 0.856 ns; top setup +0.771 ns, hold
                                        +0.082 ns, slew 0.805 ns
   check-antennas                       not finished when this record was written
   Top mutants, ``--only mutants``      PASS, 26 of 30 and 20 of 20, survivors 7, 14,
                                        20 and 28
   ===================================  ===============================================

The release rule's proof in run 33 ended undecided after 3,600 s.
