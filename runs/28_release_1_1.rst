.. ==========================================================================
.. 28_release_1_1.rst
.. Release 1.1 at commit b039e32
.. ==========================================================================

=====================================
Run 28: release 1.1 at commit b039e32
=====================================

Release 1.1 carries the rate change of run 27 (specification, sections 3
and 4) with two further commits: the lane's ECO stage repairs slews to a
target of 0.78 ns (3fbf68e), and the top's reset trees get a root reach
(145727f). Commit b039e32 was cloned afresh into a folder beside the
locked limits, with an empty build folder, and ``make signoff`` was called
once. ``signoff run --release`` then ran at each level on the same build,
each with its own output folder.

A first clone
=============

A first fresh clone, of commit ac598ec, stopped after 496 s in the top's
ECO stage:

.. code-block:: text

   electrical 9_eco_in: 4 slew, 0 capacitance, 0 fanout violations, worst slew slack -0.08 ns (slow, test controls free)
   timing 9_eco_in: setup WNS 0.507 ns, TNS 0.000 ns, 0 endpoints failing (slow)
   [WARNING RSZ-9430] The slew limit, less the margin, is still not met at 1 driver(s) or their loads, such as core_reset_tree_258/X.
   eco 9_eco: 1 nets over their limits, setup repaired to 0.6 ns, 0 hold endpoints repaired
   overflow 9_eco: 18 gcell edges after the repairs
   Error: eco.tcl, 111 the global route overflows on 18 gcell edges by up to 2 tracks (6 edges of one track allowed)

The lane's new ECO target changed the lane's timing views, and with them
the top's placement. The root of the core reset tree, a
``sg13g2_buf_16``, stood beside the reset synchronizer at x = 252 um and
drove the tree's five second-level buffers at x = 1,250 to 1,793 um. The
tree is kept from repair, so the ECO could not mend that net, and its
setup repair (0.507 ns against the stage's 0.6 ns aim) resized 186 cells,
whose reroute overflowed. Commit 145727f gives the top's reset trees a
root reach of 600 um: a root group whose centre lies farther from the
source gets its buffer at that centre, driven by one beside the source.
The core reset tree then has five levels (1, 1, 5, 37, 216 buffers), the
top's detailed route has 0 slew violations, setup +0.717 ns at the slow
corner and hold +0.078 ns at the fast corner, and the ECO stage has
nothing to repair.
The lane is unchanged by that commit.

Verdicts
========

.. table:: Verdicts of run 28

   ===========  ==================================  ===============================================
   Level        Run                                 Verdict
   ===========  ==================================  ===============================================
   quinoa_lane  ``make signoff``, sign-off          SIGNOFF PASS, 29 passed, 1,619 s
   quinoa_lane  ``signoff run --release``           SIGNOFF PASS, 30 passed, 1,326 s
   quinoa_mbe   ``make signoff``, sign-off          SIGNOFF PASS, 30 passed, 3,081 s
   quinoa_mbe   ``signoff run --release``           SIGNOFF PASS, 31 passed, 2,233 s
   both         own checks of ``make signoff``      all passed, 5,448 s
   ===========  ==================================  ===============================================

``make signoff`` took 8,917 s and ended with exit 0, its last line being
``signoff passed: both levels and every own check``. The lane's release
run was started once the lane's sign-off in ``make signoff`` had ended,
and the top's once the top's had ended, beside the own checks still
running.

.. code-block:: text

   quinoa_lane, make signoff
   PASS  antenna      1 of 1 items passed, 57 s
   PASS  electrical   19 of 19 items passed, 130 s
   PASS  slack        42 of 42 items passed, 134 s
   PASS  mutants      2 of 2 items passed, 582 s
   PASS  ir           2 of 2 items passed, 814 s
   PASS  drc          3 of 3 items passed, 1614 s
   SIGNOFF PASS quinoa_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   quinoa_lane, signoff run --release
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS quinoa_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

   quinoa_mbe, make signoff
   PASS  gatesim      24 of 24 items passed, 711 s
   PASS  mutants      2 of 2 items passed, 866 s
   PASS  ir           2 of 2 items passed, 1397 s
   PASS  lvs          10 of 10 items passed, 1687 s
   PASS  drc          3 of 3 items passed, 3072 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS quinoa_mbe: 30 passed; not applicable: frozen, rebuilt, faults, record

   quinoa_mbe, signoff run --release
   PASS  drc          3 of 3 items passed, 2225 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS quinoa_mbe: 31 passed; not applicable: frozen, rebuilt, faults

The top's goals check passes on all three locked rates
(``bench_rate_mpix_s`` 64.68, ``bench_alternating_mpix_s`` 63.83,
``bench_clustered_mpix_s`` 65.70, each against at least 62.2) and on the
die area. runs/signoff.csv is the file that this run's ``make signoff``
recorded.

The own checks' lines are shown below.

.. code-block:: text

   extraction check passed
   pass setup at slow_1p08V_125C: WNS 0.633 ns, TNS 0.000 ns, 0 endpoints failing
   pass hold at fast_1p32V_m40C: WNS 0.082 ns, TNS 0.000 ns, 0 endpoints failing
   pass power: idle 12.004 mW, workload 111.035 mW, ratio 0.108 against at most 0.15
   pass quinoa_lane slow with fill: limits hold, worst slew 0.8312 ns at rebuffer1989/A
   pass quinoa_mbe slow with fill: limits hold, worst slew 0.7759 ns at u_dispatch.work_data[148]$_DFFE_PP_/D
   sram model check passed: every run as expected
   antenna: ratio limits 10% under the kit's, Ant.b 180 against 200, Ant.d 18 against 20
   antenna: quinoa_lane, 31 rules, 0 markers on 0 gates
   antenna: quinoa_mbe, 31 rules, 0 markers on 0 gates
   mutant proofs passed: 7 14 28 root drain proved, 102 differs
   power rate: 196.325 mW, cells 121.442 mW, SRAMs 74.883 mW, 1.026 times the workload's
   power alternating: 188.718 mW, cells 115.835 mW, SRAMs 72.882 mW, 0.987 times the workload's
   pass drop VDD: 1.044% at u_lane0 against at most 2.0%
   pass drop VSS: 0.960% at u_lane3 against at most 2.0%
   hand-off sdc check passed: 12 sessions, every port slack within 5.0 ps of sign-off's
   signoff passed: both levels and every own check

Before and after
================

The before column is release 1.0.1 (runs 25 and 26, the same layouts),
the after column is this run. The rates are the testbench's, equal to the
cycle model's to the cycle; power and drop are at the typical corner on
the project's SRAM model.

.. table:: Release 1.0.1 and release 1.1

   ==================================  ================  ================
   Figure                              1.0.1             1.1, run 28
   ==================================  ================  ================
   ``rate_mpix_s``                     62.84             64.68
   ``alternating_mpix_s``              57.43             63.83
   ``clustered_mpix_s``                50.25             65.70
   ``correlated_mpix_s``               60.21             61.14
   ``ramp_mpix_s``                     55.97             56.67
   ``workload_mpix_s``                 31.75             31.74
   ``worst_mix_mpix_s``                not run           62.88
   Lane cells after synthesis          16,496            16,530
   Top cells after synthesis           33,443            35,270
   Lane cell area                      432,999 um²       435,329 um²
   Top cell area                       762,150 um²       847,116 um²
   Lane wire length                    not listed        1.333 m
   Top wire length                     3.115 m           3.159 m
   Lane setup, slow                    +0.895 ns         +0.719 ns
   Top setup, slow                     +0.688 ns         +0.816 ns
   Lane hold, fast                     +0.086 ns         +0.079 ns
   Top hold, fast                      +0.082 ns         +0.077 ns
   Flat timing setup / hold            +0.605 / +0.042   +0.633 / +0.082
   Lane worst slew, sign-off           0.769 ns          0.721 ns
   Top worst slew, sign-off            not listed        0.753 ns
   Lane worst slew with fill           0.811 ns          0.831 ns
   Top worst slew with fill            0.788 ns          0.776 ns
   Lane power, workload                40.98 mW          40.79 mW
   Top power, workload                 190.85 mW         191.95 mW
   Idle standard-cell power ratio      0.096             0.108
   Static IR drop, lane / top (VDD)    0.122 / 0.717%    0.095 / 0.718%
   Top mutants caught                  27 of 30          26 of 30
   ==================================  ================  ================

Release 1.0.1's lane wire length and the top's sign-off slew are not in
its run records, and are marked so. The top's cell area is 11% larger
with the dispatcher's 16 tile records. Idle power rose from 0.096 to 0.108
of the workload's standard-cell power with the new registers' clock pins,
within the 0.15 limit.

Mutant proofs
=============

The four top mutants that survive sign-off's draw are 7 (an SRAM read
enabled in a write cycle), 14 (bit 23 of the transform's origin register),
20 (bit 0 of the skid buffer's read pointer for the quarter) and 28 (a
bank enable without reset). 7, 14 and 28 are the mutants 6, 13 and 29 of
release 1.0.1's draw, and their miters are unchanged. Over one cycle of
signal correspondence mutant 28's proof had not ended after 23 minutes, in
a trial before this run; with four cycles it ends in 110 s, and commit
b039e32 uses four for every proof.

Mutant 20 has no proof. Its miter keeps the dispatcher, the load spine and
lane 1 open and the other lanes as boxes. The reachability step found a
difference after 200 steps. The trace was replayed in simulation and read:
the boxed lanes release tiles whose windows still wait, the window queue's
count rises to 28 entries, and the head entry is overwritten while its
window loads, so that the window's last beats go to lane 1 from an odd
skid entry. A real lane releases a tile only after its pixels, which need
the whole window, so the trace is not one of the design; that is
reasoning, not a proof. With lane 1's work queue open too, signal
correspondence merged nothing and the reachability step was undecided
after 3,000 s. The mutant stays an open item, and ``check-mutant-proofs``
does not list it.

Open after this run
===================

- Mutant 20 is not proved to change no port (above).
- The lowest in-rule mix found is 61.10 Mpixel/s in the cycle model
  (specification, section 4.2), below 62.2.
- The dispatcher's window queue holds 16 entries and trusts the lanes not
  to release a tile before its window is loaded. No check in the RTL
  guards that.
