.. ==========================================================================
.. 23_antenna_margin.rst
.. Antenna ratios held 10% under the kit's limits
.. ==========================================================================

==================================================
Run 23: antenna ratios 10% under the kit's limits
==================================================

The layouts of release 1.0 passed the kit's antenna rules with no margin.
The worst gate of the top read 199.5 and the worst of the lane 198.7,
against the limit of 200 (run 15 read 199.9 on its own top). Commit
42f4bc0 holds every ratio 20% under its limit in the flow, and commit
8839bac runs ``check-antennas`` at limits 10% under the kit's, so that it
fails on any ratio within 10% of the rule.

The starting point was a copy of the build of run 21. Both levels were
then rebuilt from their floorplans with commit 42f4bc0 by ``make
handoff``, and the filled GDS of each level, before and after, was copied
aside for the deck. A second ``make handoff`` at the same commit wrote
both filled GDS again with the same md5, and its spare, decap and
hand-off checks passed.

1. Cause
========

The router's own check and the kit's deck read the same ratios. The
lane's worst gate, the D pin of ``u_load_port.beat_data[2][15]`` on net
``net4711``, reads 198.75 in the router's detailed report and 198.7 in the
deck, and the top's worst, the D pin of ``u_transform.coordinate_2[18]``
on net ``net7944``, reads 199.51 and 199.5. Both lie on nets of their own
level, not on nets that cross the lane edge, whose diodes hold.

The route stage repairs antennas on the global route with a margin of
30%, but the detailed route draws longer wires than the estimate, and the
router's own cure at its end bridges each net only back under the limit.
The lane's route ended with 51 nets cured that way and the top's with
327, as its log shows:

.. code-block:: text

   [INFO GRT-0012] Found 327 antenna violations.
   [INFO GRT-0302] Inserted 328 jumpers for 327 nets.
   [INFO GRT-0015] Inserted 2 diodes.
   [INFO ANT-9401] Inserted 0 jumpers over 0 nets, which are routed again, and 30 diodes.

After that cure 27 lane nets and 135 top nets stood within 20% of the
limit in the router's check, many of them near 200.

2. Fix
======

flow/common/antennas.tcl reads the router's detailed antenna report after
the detailed route and lists every gate pin within 20% of its limit. For
those nets the router's repair runs with a margin of 20%, the router
routes them again, and the check is repeated, in up to three rounds.
Nets that a round leaves within the margin get a diode of their own
beside each such gate pin. Decap filled every free site before routing,
so it is taken out while diodes find room and put back after. The ECO
stage runs the same rounds after it reroutes nets, and the finish stage
fails on any gate pin within the margin.

The lane needed one round, in which 27 nets got bridges and no cell was
added. The top needed two. The first bridged 135 nets and added 7
diodes. It left three nets within the margin. Two are the long Metal5
wires from the spine to output buffers at the west edge (``net11516`` at
179.5 and ``net11533`` at 178.1), which the repair neither bridged nor
gave a diode, and the third is a command input on TopMetal1
(``cmd_data[26]``) at 160.3, just over the bound. The second round put a
diode beside each of their gates:

.. code-block:: text

   antenna 9_droute: worst ratio 199.5 of 200 on Metal4, net net7944 at u_transform.coordinate_2\[18\]$_DFFE_PP_/D
   antenna 9_droute: 146 gate pins on 135 nets within 20 % of their limits
   antenna 9_droute: round 1, 7 diodes (0 beside their gates) and 0 other cells added, 38203 of 38207 decap cells put back
   antenna 9_droute: worst ratio 179.5 of 200 on Metal5, net net11516 at output11516/A
   antenna 9_droute: 3 gate pins on 3 nets within 20 % of their limits
   antenna 9_droute: round 2, 3 diodes (3 beside their gates) and 0 other cells added, 38201 of 38203 decap cells put back
   antenna 9_droute: worst ratio 159.8 of 200 on Metal4, net net7379 at u_load_spine.g_port\[3\].port_data\[79\]$_DFFE_PP_/D
   antenna 9_droute: 0 gate pins on 0 nets within 20 % of their limits

The margin in the flow is twice that of the check, to allow for nets that
the router sees only up to the lane's abstract and for small differences
between its reading and the deck's.

3. Check at lowered limits
==========================

scripts/antenna_limits.py writes a copy of the kit's rule values with
every ratio limit 10% lower, 180 for Ant.b and 18 for Ant.d, and the
strict deck reads it in place of the kit's table. check_antennas.py fails
when any section of the report shows another limit, as tried with a
table at 5%::

   FAIL  the deck judged Ant.a at 180.0, not at the limit 190.0 of limits5.json

On the layout of run 21 the check fails at both levels:

.. code-block:: text

   antenna: quinoa_lane, 31 rules, 150 markers on 30 gates
   FAIL  Ant.b_Metal3: 30 markers, highest ratio 198.7 against 180.0, at (716.59,813.29;...)
   antenna: worst Ant.b_Metal3, ratio 198.7 against 180.0, 99.4% of the kit's 200, at (716.59,813.29;...)
   antenna check failed

   antenna: quinoa_mbe, 31 rules, 727 markers on 191 gates
   FAIL  Ant.b_Metal4: 140 markers, highest ratio 199.5 against 180.0, at (1601.23,662.09;...)
   antenna: worst Ant.b_Metal4, ratio 199.5 against 180.0, 99.8% of the kit's 200, at (1601.23,662.09;...)
   antenna check failed

With commit 42f4bc0 both levels pass with no marker:

.. code-block:: text

   antenna: ratio limits 10% under the kit's, Ant.b 180 against 200, Ant.d 18 against 20
   antenna: quinoa_lane, 31 rules, 0 markers on 0 gates
   antenna check passed
   antenna: quinoa_mbe, 31 rules, 0 markers on 0 gates
   antenna check passed

The deck took 12 minutes on the lane and 45 on the top, on four threads
each. A passing check shows no ratio, so the worst ratios after the fix
were read from a second run of the same deck with the limits at 50%
(``ANTENNA_MARGIN=50``, 100 for Ant.b), whose report lists every gate
over 100.

4. Results
==========

The worst ratio of each level is listed below with its rule and its
gate, and the markers at the kit's limits and at the lowered limits. The
top's report holds the lanes' gates as well, each once.

.. table:: Antenna ratios before and after

   =====  ===========  =====================================  ============  ==============
   Level  Layout       Worst ratio, rule, net and gate        Markers at    Markers at 180
                                                              200 (kit)     (lowered)
   =====  ===========  =====================================  ============  ==============
   Lane   run 21       198.7, Ant.b_Metal3, ``net4711``,      0             150 on 30
                       D of ``u_load_port.beat_data[2][15]``                gates
   Lane   run 23       158.1, Ant.b_Metal3, ``net4808``,      0             0
                       D of ``u_load_port.beat_data[1][74]``
   Top    run 21       199.5, Ant.b_Metal4, ``net7944``,      0             727 on 191
                       D of ``u_transform.coordinate_2[18]``                gates
   Top    run 23       159.9, Ant.b_Metal4, ``net7379``, D    0             0
                       of ``u_load_spine.g_port[3]``
                       ``.port_data[79]``
   =====  ===========  =====================================  ============  ==============

Each worst gate is the one that the router's own report names, at the
same ratio to 0.1. At the 50% limits the top marks 1,279 gates and the
lane 334, and none reaches 160.

The repairs changed no timing figure of the flow, as listed below from
the stage logs (setup at the slow corner, hold at the fast one, worst
slew slack at the slow corner with the test controls free). The top
gained 10 diodes (750,260 to 750,314 um2 of cells) and the lane no cell.

.. table:: Flow figures before and after

   =====  ===================  =========  =========  ==========
   Level  Figure               Run 21     Run 23     Stage
   =====  ===================  =========  =========  ==========
   Lane   setup WNS            +0.606 ns  +0.606 ns  9_eco
   Lane   hold WNS, fast       +0.032 ns  +0.032 ns  9_eco
   Lane   worst slew slack     0.10 ns    0.10 ns    9_eco
   Top    setup WNS            +0.559 ns  +0.559 ns  9_droute
   Top    hold WNS, fast       +0.074 ns  +0.074 ns  9_droute
   Top    hold WNS, slow       +0.269 ns  +0.270 ns  9_droute
   Top    router violations    0          0          9_droute
   =====  ===================  =========  =========  ==========

Sign-off's slack and electrical groups were run on the new layouts, each
into its own folder (``signoff run signoff/LEVEL.toml --only
slack,electrical``, build/signoff/run23_lane and run23_top), and both
passed. Their figures equal those of run 21, as listed below.

.. table:: Sign-off figures before and after

   =====  ===================  =========  =========
   Level  Figure               Run 21     Run 23
   =====  ===================  =========  =========
   Lane   setup slack          +0.693 ns  +0.693 ns
   Lane   hold slack           +0.026 ns  +0.026 ns
   Lane   worst slew, slow     0.891 ns   0.891 ns
   Top    setup slack          +0.635 ns  +0.635 ns
   Top    hold slack           +0.078 ns  +0.078 ns
   Top    worst slew, slow     0.754 ns   0.754 ns
   =====  ===================  =========  =========

5. Not checked
==============

- Sign-off ran only its slack and electrical groups on the new layouts.
  DRC and LVS of the new GDS, with its 10 new diodes at the top, and the
  other own checks were not run.
- The rounds in the ECO stage have not run, because neither layout
  needed an ECO edit. They call the same procedure as the route stage.
- The figures are those of the layouts of run 21's netlists and
  placement. Buffer trees for the reset and scan-enable nets are being
  added to the placement stage of both levels, so both layouts will
  change, and the figures must be measured again on the new layouts.
- The runs at 50% were made on the layouts after the fix alone. The
  worst ratios before it come from the check's own reports, which list
  every gate over 180.
