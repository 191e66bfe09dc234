.. ==========================================================================
.. 29_release_1_1_1.rst
.. Release 1.1.1 at commit e7cd722
.. ==========================================================================

=========================================
Run 29: release 1.1.1 at commit e7cd722
=========================================

Release 1.1.1 keeps release 1.1's netlists and layouts and changes what
lies around them: the hand-off SPEF files, the corner of power and drop,
the assertions and proof of the lanes' release rule, and two testbench
cases. Commit e7cd722 was cloned afresh into a folder beside the locked
limits, with an empty build folder, and ``make signoff`` was called once.
``signoff run --release`` then ran at each level on the same build, each
with its own output folder, once that level's sign-off in ``make signoff``
had ended.

A first clone
=============

A first clean-clone CI run, of commit a236db3, failed in the lane's
coverage run:

.. code-block:: text

   error run: run test=busy of quinoa_lane_tb does not pass: %Error: quinoa_window_address.v:247: Assertion failed in quinoa_lane_tb.dut.u_window_address.release_written

The lane testbench released a tile after six window beats and computed
many tiles from one window, which the top never does. A release run of
that commit had been started and was stopped in the top's layout. Commit
e7cd722 sends a whole window before the lane testbench's work items and
lets a release leave the lane assertion's record of written quarters as
it is. The dispatcher's ``release_loaded`` assertion still holds each
release to its own window at the top. CI then passed, the lane's and the
top's mutant draws matched run 28's on every row, and the lane's netlist
was unchanged.

Verdicts
========

.. table:: Verdicts of run 29

   ===========  ==================================  ===============================================
   Level        Run                                 Verdict
   ===========  ==================================  ===============================================
   quinoa_lane  ``make signoff``, sign-off          SIGNOFF PASS, 29 passed, 1,741 s
   quinoa_lane  ``signoff run --release``           SIGNOFF PASS, 30 passed, 1,470 s
   quinoa_mbe   ``make signoff``, sign-off          SIGNOFF PASS, 30 passed, 2,796 s
   quinoa_mbe   ``signoff run --release``           SIGNOFF PASS, 31 passed, 2,381 s
   both         own checks of ``make signoff``      all passed but ``check-peak-power``, 5,801 s
   both         power stream of ``make signoff``    ``peak-signoff`` failed on the ``rate`` run
   ===========  ==================================  ===============================================

``make signoff`` took 7,055 s and ended with exit 2, its last line being
``signoff failed: check-peak-power peak-signoff``. Both sign-off runs
passed, with the three locked rate goals met (64.68, 63.83 and 65.70
Mpixel/s against 62.2). Every other own check passed: scan shift,
four-state reset, extraction set-up, flat timing, the floorplans, spares
and decap, the SRAM model, timing with fill, Metal5 across the lane edge,
the layout digests, the manifests, antennas, the mutant proofs, the
release rule and its fault, idle power at both corners, and the hand-off
check. The stream of power runs stopped after the failed solve of the
``rate`` run at the slow corner, so its two typical solves were not made.
They were made afterwards in the same build with
``make -k peak-signoff-typical_workload peak-signoff-typical_rate``, and
``check-peak-power`` was run again (see the power section below). Commit e19c354 lets the
stream go on past a failed solve.

.. code-block:: text

   quinoa_mbe, make signoff
   PASS  slack        48 of 48 items passed, 407 s
   PASS  mutants      2 of 2 items passed, 1336 s
   PASS  ir           2 of 2 items passed, 1498 s
   PASS  drc          3 of 3 items passed, 2788 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS quinoa_mbe: 30 passed; not applicable: frozen, rebuilt, faults, record

   quinoa_mbe, signoff run --release
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS quinoa_mbe: 31 passed; not applicable: frozen, rebuilt, faults

Layouts against release 1.1
===========================

``check-release-layout`` compared the build with the digests of run 28's
build (runs/release_1_1.digest, written by scripts/layout_digest.py). A
DEF is read from its ``DIEAREA`` line on and a GDS with its dates set to
zero.

.. code-block:: text

   same build/synth/quinoa_lane/synth.v: bytes 7e8260fc6cde267b3a814cfda9060b65
   same build/synth/quinoa_mbe/synth.v: bytes 051cdabd867414762f1d4d94c9891f43
   same build/quinoa_lane/pnr/10_finish.def: def-body 6bad957eb2d61e9581e0e44b20957221
   same build/quinoa_mbe/pnr/10_finish.def: def-body 690cee4c77745342f23c8dbcf17f255c
   same build/quinoa_lane/pnr/quinoa_lane.filled.gds: gds-undated fd4e70e655253718f6207e20438cd3e7
   same build/quinoa_mbe/pnr/quinoa_mbe.filled.gds: gds-undated 594ac37b602c6f95918b327b437f0cf5
   layout digest check passed: 6 files equal those of runs/release_1_1.digest

The check failed on a copy of the lane's DEF with one decap cell moved by
1 nm and on a copy of its GDS with one coordinate changed. Since the
layouts are equal, every layout figure of run 28 holds: setup +0.719 ns
in the lane and +0.816 ns at the top, hold +0.079 and +0.077 ns, antenna
ratios 158.7 and 159.9 of 200, and the fill timing of run 28.

Hand-off parasitics
===================

The hand-off SPEF files are now the open extraction of the final DEF
(scripts/extract_parasitics.tcl), as sign-off extracts it. The lane's
timing views are still written on the router's extraction, because the
top is laid out against them. In a trial before this run, views written on
the open extraction gave the top another final DEF (antenna worst 159.3
instead of 159.9), and with the router's views the top's DEF equalled
release 1.1's.

``check-handoff-sdc`` read each folder's netlist, SPEF and SDC in OpenSTA
from an empty environment and compared every port slack and the worst
slack of every path group with sign-off's runs of this build. It passed
all 12 sessions. The largest difference of any group's worst slack was
0.6 ps and of any endpoint 0.6 ps, against the 5 ps allowed.

.. table:: Hand-off views against sign-off (run 29)

   ===============  ======  ===========  =====  ======  ======  =========  =========  =========
   Level            Mode    Corner       Ports  Port    Groups  Endpoints  Group      Endpoint
                                                ps                         ps         ps
   ===============  ======  ===========  =====  ======  ======  =========  =========  =========
   ``quinoa_lane``  func    slow           372  +0.3         6     18,498  -0.3       +0.3
   ``quinoa_lane``  func    typical        372  -0.2         6     18,498  +0.2       -0.2
   ``quinoa_lane``  func    fast           372  -0.1         6     18,498  +0.1       -0.1
   ``quinoa_lane``  shift   slow           372  +0.3         6     18,026  +0.3       +0.3
   ``quinoa_lane``  shift   typical        372  -0.2         6     18,026  +0.2       -0.2
   ``quinoa_lane``  shift   fast           372  -0.1         6     18,026  -0.1       -0.1
   ``quinoa_mbe``   func    slow           440  +0.6        12     30,475  +0.6       +0.6
   ``quinoa_mbe``   func    typical        440  -0.2        12     30,475  +0.2       -0.2
   ``quinoa_mbe``   func    fast           441  +0.0        12     30,475  +0.0       +0.0
   ``quinoa_mbe``   shift   slow           440  +0.6        12     30,476  +0.6       +0.6
   ``quinoa_mbe``   shift   typical        440  +0.2        12     30,476  +0.2       +0.2
   ``quinoa_mbe``   shift   fast           441  +0.0        12     30,476  +0.0       +0.0
   ===============  ======  ===========  =====  ======  ======  =========  =========  =========

The groups of the top at the fast corner read as follows.

.. code-block:: text

   group quinoa_mbe func fast_1p32V_m40C: max setup clk           13057 endpoints, sign-off +2.3707 ns, hand-off +2.3707 ns
   group quinoa_mbe func fast_1p32V_m40C: max setup hclk           1198 endpoints, sign-off +3.5841 ns, hand-off +3.5841 ns
   group quinoa_mbe func fast_1p32V_m40C: min removal hclk           19 endpoints, sign-off +0.1068 ns, hand-off +0.1068 ns
   group quinoa_mbe func fast_1p32V_m40C: min hold clk            11902 endpoints, sign-off +0.0769 ns, hand-off +0.0769 ns
   group quinoa_mbe func fast_1p32V_m40C: min hold hclk            1196 endpoints, sign-off +0.1053 ns, hand-off +0.1053 ns

Before the run, the same check pointed at release 1.1's folders, whose
SPEF files are the router's, failed all 12 sessions, by up to 85.8 ps on
a group's worst slack and 138.9 ps on a port slack. The SPEF files are
24,175,354 bytes in the lane and 51,338,461 bytes at the top at the slow
corner, against 35,180,412 and 74,597,177 for the router's.

Flat timing reads the lane's hand-off SPEF and the top's own ECO
parasitics. With the lane's SPEF now the open extraction, its setup slack
is +0.719 ns and its hold slack +0.079 ns, the lane's own worst paths,
against +0.633 and +0.082 ns on the router's SPEF in run 28.

Power and drop at both corners
==============================

Sign-off's power and drop checks now run at the slow corner, which the
specification names, and the typical corner is solved beside it. Every
solve takes the run's own switching activity per instance, and the drop at
1.25 times a run's power is 1.25 times its solved drop. The figures are
listed below, and derived in doc/results.rst.

.. table:: Power and drop at both corners (run 29)

   ============================  ======================  ======================  ======
   Figure                        Slow                    Typical                 Limit
   ============================  ======================  ======================  ======
   Idle ratio                    0.107 (9.68 / 90.51)    0.109 (12.00 / 110.37)  0.15
   Power check, workload         158.43 mW               190.62 mW
   Power check, rate             162.49 mW               195.64 mW
   Power check, alternating      156.11 mW               188.06 mW
   Sign-off power, lane / top    34.02 / 159.57 mW       40.79 / 191.95 mW
   Lane drop, VDD / VSS          0.096 / 0.080%          0.095 / 0.078%          0.8%
   Top drop, VDD / VSS           0.738 / 0.720%          0.718 / 0.703%          0.8%
   Sum at 1.25 x workload        1.043 / 0.960%          1.017 / 0.935%          2%
   Top drop, ``rate`` run        0.801 / 0.756%          0.775 / 0.739%          0.8%
   Sum at 1.25 x ``rate``        1.067 / 0.984%          1.041 / 0.963%          2%
   ============================  ======================  ======================  ======

The ``rate`` run's top drop counts every lane at the largest lane's power
in the power check (34.17 mW slow, 41.04 mW typical), since sign-off gives
all four lanes one power. At the slow corner it passes the top's 0.8%
share, so that solve's sign-off run fails its drop check and
``check-peak-power`` fails:

.. code-block:: text

   sign-off slow rate quinoa_mbe drop/VDD: 0.80093 % (at most 0.8), 8.65 mV at lane_diode_958 (2073.84, 1111.32)
   solved slow rate: lane 32.58 mW, top 166.45 mW with each lane at 34.17 mW, supply 1.08 V
   FAIL share slow rate quinoa_mbe VDD: 0.801% at lane_diode_958, 1.001% at 1.25 times, against at most 0.8%
   pass drop slow rate VDD: 1.067% at u_lane0 against at most 2.0%, 1.25 times the top's 8.218 mV and the lane's 0.998 mV
   peak power check failed at slow

The worst node lies in the spine, at an antenna diode 7 um west of
``u_lane2``, where the top's own cells draw more in the ``rate`` run than
in the workload. With every lane at lane 0's power the share was 0.778% in
a trial on run 28's build. The figure with each lane at its own power is
not solved, and the item stays open (signoff/pending, README).

The power check reads the lane's hand-off SPEF, now the open extraction,
so its figures are 0.4% below those of the same check on the router's
parasitics. Sign-off's own figures, which it extracts itself, equal those
of the trial on run 28's build.

Release rule
============

``check-release-rule`` proved the lane's release rule at its ports in
183 s: a lane releases a tile once, after its last work item and after
every quarter of its window has arrived, given work items only for
arrived windows within the credits. ``check-release-fault`` applied
tests/faults/early_release.patch to a copy, in which a lane releases after
every pixel. The proof then differed after 4 s, and the workload run
failed with every new assertion.

.. code-block:: text

   release rule, fault: differs after 4 s, exit 0, log build/release_proof/fault/check.log
   fired  ERROR: .../rtl/lane/quinoa_window_address.v:247: ... Scope: quinoa_mbe_tb.dut.u_lane0.u_window_address.release_written
   fired  ERROR: .../rtl/top/quinoa_dispatch.v:486: ... Scope: quinoa_mbe_tb.dut.u_dispatch.g_release[0].release_loaded
   fired  ERROR: .../rtl/top/quinoa_dispatch.v:495: ... Scope: quinoa_mbe_tb.dut.u_dispatch.queue_limit
   fired  ERROR: .../rtl/top/quinoa_dispatch.v:496: ... Scope: quinoa_mbe_tb.dut.u_dispatch.queue_free
   release fault caught: proof differs, and every assertion fired

The assertions are built into every run of both testbenches, in sign-off's
bench, gate-level and coverage builds and in ``make bench``, and every run
passed. The mutant proofs of ``check-mutant-proofs`` gave 7, 14 and 28
proved (42, 23 and 281 s) and 102 differs (425 s). Mutant 20's miter now
holds every lane to the proved rule, with the transform unit's item
pipeline open. Signal correspondence cut it from 21,923 to 1,963
registers, but the reachability step was still undecided after 3,000 s
(frame 28) in a trial before this run, so the mutant stays open and is not
run by ``make signoff``.

The ``core_reset`` run now ends with a core reset while 16 tiles are in
flight, and ``short_tiles`` with tiles of one lane that finish out of
order (4 such finishes, 124 interleaved pixels). Both runs passed at both
levels, on the RTL and on the final netlists.

Worst paths
===========

The excerpts below were written by ``make path-excerpts`` from sign-off's
reports of this run.

.. code-block:: text

   quinoa_lane func setup: slack +0.7190 ns at slow_1p08V_125C, group clk
     start u_normalize.reciprocal[1]$_DFFE_PP_
     end   u_normalize.first_scaled_0[9]$_DFFE_PP_
     stage 0.4032 ns  u_normalize.reciprocal[1]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
     stage 0.3095 ns  _15872_/Y (sg13g2_o21ai_1)
     stage 0.2924 ns  _16185_/X (sg13g2_a21o_2)
   quinoa_lane func hold: slack +0.0790 ns at fast_1p32V_m40C, group clk
     start u_bist.bist_write_data[40]$_DFFE_PP_
     end   u_source_window.g_bank[1].u_sram.u_macro
     stage 0.1545 ns  u_bist.bist_write_data[40]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
     stage 0.1192 ns  load_slew4208/X (sg13g2_buf_2)
     stage 0.0644 ns  rebuffer1921/Y (sg13g2_inv_1)
   quinoa_lane func slew: 0.1590 ns against 0.3800 ns at u_source_window.g_bank[1].u_sram.u_macro/A_BIST_DIN[29], fast_1p32V_m40C
   quinoa_lane shift setup: slack +28.5237 ns at slow_1p08V_125C, group clk
     start u_window_address.bank_write[1]$_DFF_PN0_
     end   scan_out[0]
     stage 0.3600 ns  load_slew4206/X (sg13g2_buf_4)
     stage 0.3394 ns  u_window_address.bank_write[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     stage 0.2935 ns  output4803/X (sg13g2_buf_1)
   quinoa_lane shift hold: slack +0.0791 ns at fast_1p32V_m40C, group clk
     start u_bist.bist_write_data[40]$_DFFE_PP_
     end   u_source_window.g_bank[1].u_sram.u_macro
     stage 0.1545 ns  u_bist.bist_write_data[40]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
     stage 0.1192 ns  load_slew4208/X (sg13g2_buf_2)
     stage 0.0644 ns  rebuffer1921/Y (sg13g2_inv_1)
   quinoa_lane shift slew: 0.1590 ns against 0.3800 ns at u_source_window.g_bank[1].u_sram.u_macro/A_BIST_DIN[29], fast_1p32V_m40C
   quinoa_mbe func setup: slack +0.8160 ns at slow_1p08V_125C, group clk
     start u_transform.coordinate_2[21]$_DFFE_PP_
     end   u_transform.u_field.by_term[26]$_DFF_P_
     stage 0.3431 ns  u_transform.coordinate_2[21]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
     stage 0.2511 ns  _45603_/Y (sg13g2_xnor2_1)
     stage 0.2500 ns  _45623_/X (sg13g2_or3_1)
   quinoa_mbe func hold: slack +0.0769 ns at fast_1p32V_m40C, group clk
     start win_data[27]
     end   u_load_spine.main_entry[27]$_DFFE_PP_
     stage 0.0445 ns  input12565/X (sg13g2_buf_1)
     stage 0.0438 ns  _55606_/Y (sg13g2_a22oi_1)
     stage 0.0255 ns  _55607_/Y (sg13g2_inv_1)
   quinoa_mbe func slew: 0.7526 ns against 1.0000 ns at u_dispatch.work_data[148]$_DFFE_PP_/D, slow_1p08V_125C
   quinoa_mbe shift setup: slack +1.5554 ns at slow_1p08V_125C, group path delay
     start test_bist_start
     end   u_clock_root.u_bist_sync.stage_one$_DFF_PN0_
     stage 0.2374 ns  input12453/X (sg13g2_buf_4)
   quinoa_mbe shift hold: slack +0.0769 ns at fast_1p32V_m40C, group clk
     start win_data[27]
     end   u_load_spine.main_entry[27]$_DFFE_PP_
     stage 0.0445 ns  input12565/X (sg13g2_buf_1)
     stage 0.0438 ns  _55606_/Y (sg13g2_a22oi_1)
     stage 0.0255 ns  _55607_/Y (sg13g2_inv_1)
   quinoa_mbe shift slew: 0.7526 ns against 1.0000 ns at u_dispatch.work_data[148]$_DFFE_PP_/D, slow_1p08V_125C

Before and after
================

The figures of release 1.1 (run 28) and of release 1.1.1 are listed
below. Power and drop moved to the slow corner, and the flat timing and
power check read the lane's new hand-off SPEF.

.. table:: Release 1.1 against release 1.1.1

   ===================================  ==========================  ==========================
   Figure                               1.1 (run 28)                1.1.1 (run 29)
   ===================================  ==========================  ==========================
   Setup slack, lane / top              +0.719 / +0.816 ns          +0.719 / +0.816 ns
   Hold slack, lane / top               +0.079 / +0.077 ns          +0.079 / +0.077 ns
   Flat timing, setup / hold            +0.633 / +0.082 ns          +0.719 / +0.079 ns
   Sign-off power, lane / top           40.79 / 191.95 mW,          34.02 / 159.57 mW, slow
                                        typical
   Top's static drop (sign-off)         0.718%, typical             0.738%, slow
   Idle ratio                           0.108, typical              0.107 slow, 0.109 typical
   Summed drop at 1.25 times the peak   1.044%, workload's drop     1.067%, solved on the
                                        scaled to the rate run      rate run, slow
   Hand-off SPEF                        router's extraction         open extraction, as
                                                                    sign-off's
   Hand-off check                       port slacks, 0.6 ps         port slacks and 12 path
                                                                    groups, 0.6 ps
   Antenna ratio, lane / top            158.7 / 159.9               158.7 / 159.9
   Mutants caught, top                  26 of 30                    26 of 30
   ===================================  ==========================  ==========================

Not checked
===========

- Mutant 20 of the top, whose proof stays undecided, and the dispatcher's
  side of the release rule, which is asserted in simulation only.
- The top's drop with each lane at its own power in the ``rate`` run.
- Power and drop at the fast corner, and with the kit's SRAM model.
- Flat timing still reads the top's own ECO parasitics, the router's
  extraction, beside the lane's hand-off SPEF.
- The lane's timing views were not rewritten on the open extraction,
  since that changes the top's layout.
