.. ==========================================================================
.. 11_final_pass.rst
.. Both levels to filled GDS and full sign-off
.. ==========================================================================

=======================================
Run 11: both levels to GDS and sign-off
=======================================

Both levels were built from a clean build folder at the commits named
below, through routing, filler, metal and active fill and the hand-off
views, and each was given the whole sign-off. The top was placed and
routed against the routed lane's own hand-off views. This run also
carries the last RTL changes before freeze.

RTL changes
===========

Run 08 left idle power at 0.254 of the workload, because about 4,000 top
flops kept their clock in idle. Their enables stayed multiplexers, since
the core reset passed the reset synchronizer's test-mode bypass and
synthesis could not prove the registers held. Two RTL changes followed.

- b4b598e registers the commit's target bank in the ``clk`` domain and
  loads the pixel merge on its grant alone, so that both registers have
  a plain enable.
- 8416569 releases the core reset through its synchronizer in test mode
  too. The synchronizer loses its bypass multiplexer and its two flops
  stay off the scan chains, held at 1 through shift by ``rst_n``.

Synthesis of the top then gives 33,447 cells and 5,505 registers, with
703 leaf clock gates, against 42,036 cells before. The top's outline
shrinks with it (section 6.2 of the specification).

.. table:: Top synthesis before and after the RTL changes

   ======================  ===============  ===============
   Item                    Run 08           Run 11
   ======================  ===============  ===============
   Cells                   42,036           33,447
   Spine width             667.20 um        619.20 um
   Die                     3,590.40 x       3,542.40 x
                           1,989.12 um      1,989.12 um
   ======================  ===============  ===============

Flow changes
============

The flow's wire estimates now come from the project's own layer RC
settings (flow/common/layer_rc.tcl), taken from the technology LEF and
the extraction rules, in place of the platform's file, which left both
top metals unset and the vias at a tenth of their resistance.
``check-extraction`` passes on the new settings and fails on the
platform's file.

Each full or partial sign-off of the routed top found misses, and each
fix below went into the next build.

.. table:: Top sign-off misses and their fixes

   ================================  ===================================  ==============================
   Miss                              Cause                                Fix
   ================================  ===================================  ==============================
   119 pins over the slew limit      trees of ``scan_en`` and of the two  one tie cell a load; test trees
                                     tie cells, hidden from repair by     repaired free of case analysis
                                     case analysis                        at the tree and global route
   32 to 53 ports without a buffer   ports wired straight to the logic    a buffer on every switching port
   one pin at 1.004 ns               a 1.7 mm AHB input wire that the     global route repairs every
                                     global route estimated under 0.9 ns  signal net to 0.8 ns
   22 unread inputs                  AHB and command bits that the        listed under [[allow]] with
                                     interface leaves unused              their reason
   2 pSD.b markers (DRC)             a hole of one site between the       the gap's rows end on the
                                     gap's rows and the spine's rows      spine's first site; the decap
                                                                          check fails on such holes
   ``test_bist_start`` without a     setup repair took out a buffer of    setup repair keeps every
   port buffer                       the placement's repair, which        buffer
                                     buffer_ports had taken as the
                                     port's
   ================================  ===================================  ==============================

Fill
====

The filled GDS of each level is written by flow/common/fill.py in 100 um
tiles on four threads, in about two minutes for the lane and five for the
top. A first trial left the top's Metal2 at 34.1% and
Metal3 at 34.0%, under the 35% minimum, with boxes 0.6 um apart and
0.5 um from wires. At the layout rules' least spaces (0.42 um, MFil.b and
MFil.c) every layer meets its global density.

.. table:: Global density after fill

   ==========  ===========  ===========  ======================
   Layer       Lane         Top          Rule
   ==========  ===========  ===========  ======================
   Metal1      42.5%        42.8%        35 to 60%
   Metal2      38.1%        36.7%        35 to 60%
   Metal3      37.0%        36.1%        35 to 60%
   Metal4      45.8%        44.0%        35 to 60%
   Metal5      52.3%        48.5%        35 to 60%
   TopMetal1   top only     35.2%        25 to 70%
   TopMetal2   top only     43.4%        25 to 70%
   Activ       39.9%        40.1%        35 to 55%
   GatPoly     26.2%        24.9%        15% or more
   ==========  ===========  ===========  ======================

The lane fills only the layers that its abstract closes, so the top's
grid and wires on TopMetal1 and TopMetal2 meet no lane fill. Timing is
extracted without fill at both levels.

Layout
======

.. table:: Flow figures

   ==============================  ==================  ==================
   Item                            Lane                Top
   ==============================  ==================  ==================
   Setup after detailed route      +0.606 ns           +0.423 ns
   Hold at the fast corner         +0.032 ns           +0.079 ns
   Router and antenna violations   0 and 0             0 and 0
   Global route overflow           0                   0
   Cells (standard, with spares)   22,961              48,128
   Cell area                       427,661 um²         751,826 um²
   Decap and filler cells          48,095 and 10,667   38,142 and 19,833
   Spares, unused                  1.40%, 131.1 um     1.40%, 130.0 um
   ==============================  ==================  ==================

The five root gates stand within 13 um of each other at the middle of the
spine (1,764 to 1,776 um across, 983 to 998 um up). With the lane's
hand-off views, whose clock pin carries the lane's own latency, the lane
branches arrive 15 to 33 ps after the spine's free registers at the slow
corner and 46 to 55 ps after them at the fast one.

.. code-block:: text

   branch  clk  free                                 221 sinks slow  1.808 to  2.062 ns, mean  1.930, offset +0.000
   branch  clk  u_clock_root.u_gate_lane0.u_cell       1 sinks slow  1.662 to  2.264 ns, mean  1.963, offset +0.033
   branch  clk  u_clock_root.u_gate_transform.u_cell  1438 sinks slow  1.794 to  2.089 ns, mean  1.928, offset -0.002
   branch  clk  u_clock_root.u_gate_lane0.u_cell       1 sinks fast  0.799 to  1.081 ns, mean  0.940, offset +0.052

Own checks
==========

Every project script ran on the final databases and netlists (make
targets below, with the lane's hand-off views).

.. table:: Project checks

   ========================  ==================================================  ======
   Target                    Result                                              State
   ========================  ==================================================  ======
   check-flat-timing         setup +0.424 ns slow, hold +0.032 ns fast           pass
   check-idle-power          10.972 mW idle, 109.606 mW workload, ratio 0.100    pass
   check-scan-shift          4 lane chains, 20 top chains through the lanes      pass
   check-reset-x             30 control outputs on RTL, synthesized and placed   pass
   check-extraction          layer mapping, units and stack order                pass
   check-lane-floorplan      outline, pins, layers, 4 chains                     pass
   check-top-floorplan       lanes, 26.88 um gap, pins, layers, 20 chains        pass
   check-lane-spares, decap  1.40%, 131.1 um; no open gap in 252 rows            pass
   check-top-spares, decap   1.40%, 130.0 um; no open gap or hole in 571 rows    pass
   ========================  ==================================================  ======

The top's floorplan check first failed on the two reset synchronizer
flops, which the flow now keeps off the chains. It reads the flow's
exclusions since then, and fails on an excluded flop that is a scan flop.

Testbench
=========

The bench sees only the top's ports, and with the kit's fault-free SRAM
model it could never see a failing SRAM test, so four mutants of the SRAM
test survived at first. The window store is now simulated on the
project's own model of the macro (tb/sram_model.sv), whose ``bist`` run
holds a read-disturb coupling fault in bank 0 of lane 0 until the first
test ends: a read of address 4 that returns bit 0 low sets bit 0 of
address 5, which only the reads of element M5 find. The first test must
report lane 0 alone, and the second must pass and clear the result. A
short lane testbench checks ``busy`` at the lane's ports. Three top
mutants still survive, each argued equivalent at the ports (README).

Lane sign-off
=============

The lane was signed off twice, at commit 7aecf5b and again at 0416e2b
after the testbench change, both with SIGNOFF PASS. The lines below are
from the second.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 86 s
   PASS  slack        42 of 42 items passed, 103 s
   PASS  mutants      2 of 2 items passed, 228 s
   PASS  gatesim      24 of 24 items passed, 446 s
   PASS  ir           2 of 2 items passed, 638 s
   PASS  lvs          10 of 10 items passed, 721 s
   PASS  routing      6 of 6 items passed, 1300 s
   PASS  drc          3 of 3 items passed, 1932 s
   SIGNOFF PASS quinoa_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. table:: Lane sign-off figures

   ============================  ==================================
   Figure                        Value
   ============================  ==================================
   Setup, slow corner            +0.693 ns
   Hold, fast corner             +0.026 ns
   Static drop                   0.127% (VDD), 0.077% (VSS)
   Workload power                40.82 mW at the typical corner
   Coverage                      99.48% of lines, 98.68% of branches
   Mutants                       30 of 30, 20 of 20 in control logic
   ============================  ==================================

The run wrote its figures to runs/signoff.csv.

Top sign-off
============

The top went through three full sign-off runs in this record, and
through partial ones (``--only structure,electrical,slack``) after each
fix. The first two failed on one check each, and the fixes are in the
table of misses above.

.. table:: Full sign-off runs of the top

   =========  ==========================  ===========================================
   Commit     Verdict                     Miss
   =========  ==========================  ===========================================
   2904b88    FAIL, 29 passed             drc: 2 pSD.b markers at x 1,463.8 um
   0416e2b    FAIL, 29 passed             electrical: ``test_bist_start`` meets its
                                          synchronizer with no buffer
   bd22d8d    SIGNOFF PASS, 30 passed     none
   =========  ==========================  ===========================================

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 142 s
   PASS  slack        48 of 48 items passed, 149 s
   PASS  crossings    8 of 8 items passed, 165 s
   PASS  coverage     3 of 3 items passed, 196 s
   PASS  mutants      2 of 2 items passed, 743 s
   PASS  ir           2 of 2 items passed, 883 s
   PASS  lvs          10 of 10 items passed, 1109 s
   PASS  drc          3 of 3 items passed, 2445 s
   SIGNOFF PASS quinoa_mbe: 30 passed; not applicable: frozen, rebuilt, faults, record

.. table:: Top sign-off figures (bd22d8d)

   ============================  ==================================================
   Figure                        Value
   ============================  ==================================================
   Setup, slow corner            +0.517 ns
   Hold, fast corner             +0.086 ns
   Worst slew                    0.972 ns at the slow corner, limit 1.0 ns
   Static drop                   0.716% (VDD) at lane 0's pins, 0.667% (VSS)
   Workload power                190.5 mW at the typical corner, lanes included
   Coverage                      99.78% of lines, 99.40% of branches
   Mutants                       27 of 30, 20 of 20 in control logic
   LVS                           106,107 instances, 47,243 nets and 483 ports
   ============================  ==================================================

The DRC ran the kit's 862 rules and its density rules on the filled top
GDS, with the lanes as black boxes that passed their own run. The run
wrote its figures to runs/signoff.csv.

A clean clone of commit 0416e2b ran ``make signoff`` as far as the lane's
sign-off: both levels built to filled GDS and hand-off views, every
project check passed with the figures above, and the lane gave SIGNOFF
PASS with its record check compared. The run was stopped at the start of
the top's sign-off, after the fix of bd22d8d had been found, so the
target has not run to its end in one call.

Not checked
===========

- Timing with the fill's capacitance, at either level.
- The three top mutants that survive, argued equivalent and not proved.
- The project's SRAM model was not compared with the kit's cycle by
  cycle. The bench and sign-off's gate-level runs pass with either.
