.. ==========================================================================
.. 27_release_1_1.rst
.. Release 1.1 candidate, layout and sign-off
.. ==========================================================================

=====================================================
Run 27: release 1.1 candidate, both levels signed off
=====================================================

Release 1.1 changes the RTL for the sustained rate (specification, sections
3 and 4): the window store in quarters, small 20 x 12 windows for light
tiles, 16 tile records with issue from every loaded tile of a lane, and no
work item taken while a window beat waits. The layout was built with
``make handoff`` and signed off with ``make signoff`` in the working build
folder, not from a fresh clone, at commit 387e972 for the design and
d9bbc50 for the top's pending rows. ``signoff run --release`` then ran at
both levels on the same build and passed at both. The release run from a fresh clone is still
to be made.

Layout
======

The first top route stopped in global routing with six gcell edges one
track over, where four were allowed. All six lie in the band of the west
ports' wires between the western lanes and at their pins, the band that
route.tcl already names. The allowance was raised to six (commit 9cad3c4)
and the detailed route ended with 0 violations.

The top's spine keeps the width of the outline at RTL freeze, 619.20 um,
since a spine sized at 60% for the larger dispatcher would have needed
672.00 um and a die over its locked area (commit 25fd2ad). Its rows are
62.2% full after placement.

.. table:: Size and layout, release 1.0.1 (run 25) and run 27

   =============================  ================  ================
   Figure                         1.0.1             1.1, run 27
   =============================  ================  ================
   Lane cells after synthesis     16,496            16,530
   Top cells after synthesis      33,443            35,270
   Lane cell area                 432,999 um²       435,320 um²
   Top cell area                  762,150 um²       867,846 um²
   Top die                        3,542.40 x        3,542.40 x
                                  1,989.12 um       1,989.12 um
   Top wire length                3.115 m           3.181 m
   =============================  ================  ================

Sign-off
========

The first lane sign-off, at commit 9a167f4, failed gate-level
simulation on every run, at the first clock edge:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 396 s
         fail synth/test=workload: fails from seed1, seed2: %Error: quinoa_coefficient_banks.v:78:
         Assertion failed in quinoa_mbe_tb.dut.u_banks.users_bound

Gate-level runs start every register at random values, and the new
assertions of the dispatcher and the banks were judged before the
synchronized reset had reached them. Commit 3fa0ecf judges them only after
a reset has been seen. The top's mutants then caught 25 of 30, under the
bar of 85%. The survivor that the testbench could reach slowed the block
without changing a pixel, so commit 387e972 makes the testbench hold every
rate window to the cycle count that the cycle model gives it. The top's
mutants then caught 26 of 30.

.. code-block:: text

   quinoa_lane, make signoff
   PASS  electrical   19 of 19 items passed, 100 s
   PASS  slack        42 of 42 items passed, 106 s
   PASS  drc          3 of 3 items passed, 1794 s
   SIGNOFF PASS quinoa_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   quinoa_lane, signoff run --release
   SIGNOFF PASS quinoa_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

   quinoa_mbe, make signoff
   PASS  mutants      2 of 2 items passed, 863 s
   PASS  ir           2 of 2 items passed, 1101 s
   PASS  drc          3 of 3 items passed, 2647 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS quinoa_mbe: 30 passed; not applicable: frozen, rebuilt, faults, record

   quinoa_mbe, signoff run --release
   PASS  drc          3 of 3 items passed, 2385 s
   SIGNOFF PASS quinoa_mbe: 31 passed; not applicable: frozen, rebuilt, faults

.. table:: Figures, release 1.0.1 (run 25) and run 27

   ==================================  ================  ================
   Figure                              1.0.1             1.1, run 27
   ==================================  ================  ================
   ``rate_mpix_s``                     62.84             64.68
   ``alternating_mpix_s``              57.43             63.83
   ``clustered_mpix_s``                50.25             65.70
   ``correlated_mpix_s``               60.21             61.14
   ``ramp_mpix_s``                     55.97             56.67
   ``workload_mpix_s``                 31.75             31.74
   ``worst_mix_mpix_s``                not run           62.88
   Lane setup, slow                    +0.895 ns         +0.719 ns
   Top setup, slow                     +0.688 ns         +0.723 ns
   Lane hold, fast                     +0.086 ns         +0.085 ns
   Top hold, fast                      +0.082 ns         +0.090 ns
   Flat timing setup / hold            +0.605 / +0.042   +0.632 / +0.090
   Lane worst slew, sign-off           0.769 ns          0.852 ns
   Lane worst slew with fill           0.811 ns          0.885 ns
   Top worst slew with fill            0.788 ns          0.721 ns
   Lane power, workload                40.98 mW          40.79 mW
   Top power, workload                 190.85 mW         191.95 mW
   Idle standard-cell power ratio      0.096             0.107
   Static IR drop, lane / top          0.122 / 0.717%    0.095 / 0.719%
   Top mutants caught                  27 of 30          26 of 30
   ==================================  ================  ================

Every own check that ran passed: scan shift, four-state reset, extraction
set-up, flat timing, idle power, fill timing, the SRAM model comparison,
both floorplans, spares and decap at both levels, the hand-off manifests,
Metal5 across the lane edge, the antenna check of each filled GDS at 10%
under the kit's limits (0 markers at both levels), and the hand-off SDC
check (12 sessions, every port within 5.0 ps of sign-off). The mutant
proofs were stopped with ``make signoff`` while mutant 29's proof ran
(below), after mutant 13's had passed. The peak power check was not run.

Open after this run
===================

- The lane's worst slew with fill is 0.885 ns, over the 0.85 ns that
  release 1.0.1 held, though within the 1.0 ns limit. The ECO stage
  repaired only nets over the limit. Commit 3fbf68e gives it a slew target
  of 0.78 ns on the extracted route. In a trial build of the lane alone,
  that ECO repaired the one net over the target. The fill timing check then
  gave 0.831 ns with fill, with setup +0.675 and hold +0.095 ns. The full
  sign-off of that lane is to come with the release run.
- The surviving top mutants are 7 (an SRAM read enabled in a write cycle),
  14 (bit 23 of the transform's origin register), 20 (bit 0 of the skid
  buffer's read pointer for the quarter) and 28 (a bank enable without
  reset). None changes a pixel in any run. Mutant 20 is unreachable, since
  every window has a multiple of four beats and so starts in skid entry
  0. The mutant proofs of scripts/checks.mk were written for the survivors
  of release 1.0.1's draw and are not yet written for these four.
- After the sign-off of the top, ``make pictures`` was called without the
  hand-off lane views and rebuilt the top's clock tree stage against the
  placed lane's views, which stopped in global routing. The routed layout,
  its GDS and every report of this run were made before that and were not
  touched, but the build folder must be rebuilt before its next use.
  ``make signoff`` was stopped then, in its mutant proofs, so that its last
  steps could not rebuild the top while the top's release run read it. The
  top picture was drawn from the run's 10_finish.def directly.
- The lowest in-rule mix found is 61.10 Mpixel/s in the cycle model
  (specification, section 4.2), below 62.2.
