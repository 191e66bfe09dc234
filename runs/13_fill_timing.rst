.. ==========================================================================
.. 13_fill_timing.rst
.. Timing, slew and capacitance with the metal fill
.. ==========================================================================

==================================
Run 13: timing with the metal fill
==================================

The final GDS of each level carries the metal fill of flow/common/fill.py
(datatype 22, Metal1 to TopMetal2), which goes into the GDS alone.
Sign-off reads the DEF of stage 10_finish and extracts the parasitics
from it, so the timing of run 11 was signed off without fill. This run
found out whether sign-off can read fill from the DEF, measured what the
fill does to timing, slew and capacitance at both levels, and lowered the
top's global-route slew target to restore the slew margin that the fill
took.

1. Sign-off and fill in the DEF
===============================

The lane's 266,261 Metal1 to Metal5 fill boxes were read from its filled
GDS and written into a copy of the lane's final DEF as a FILLS section.
``signoff run signoff/quinoa_lane.toml --only slack,electrical`` ran once
on the flow's DEF and once on the copy (``-D pnr=`` pointing to it), each
with its own ``--out`` folder. Sign-off's own database of the copy holds
the 266,261 fill objects, and the parasitics that it extracted from it
equal those without fill byte for byte, bar the date line. Every figure
is the same:

.. code-block:: text

   setup_slack_ns=0.69336 hold_slack_ns=0.026035              (both runs)
   max slew  u_source_window.capture_data[67]$_DFF_P_/SCE  1.000000  0.890800  (both runs)
   max cap   u_source_window.g_bank[1].u_sram.u_macro/A_DOUT[16]  64.0  39.757  (both runs)

OpenROAD's ``extract_parasitics`` on the lane's DEF, run directly with the
kit's extraction rules, gives the same answer. The fill objects of the
database are left out, and the same boxes drawn as wires of ``VSS`` are
extracted, in a scratch session only.

.. table:: Total wire capacitance of the lane at nominal

   ==================================  ============
   Fill in the database                Capacitance
   ==================================  ============
   none                                207.36 pF
   266,261 fill objects                207.36 pF
   the same boxes as ``VSS`` wires     230.69 pF
   ==================================  ============

Sign-off therefore cannot time the filled layout, and the fill stays in
the GDS alone. Drawing it into the DEF as wires of a supply net would
break the grid, LVS and GDS checks of sign-off, so that was not done.

2. Check of timing with fill
============================

``make check-fill-timing`` takes the limit over. scripts/fill_boxes.py
reads every fill box on a routing layer from a level's filled GDS, the
lanes' own fill included at the top. scripts/fill_timing.tcl draws them
into the final DEF as ``VSS`` wires, extracts with the flow's rules and
corner factors (1.12 slow, 0.88 fast), and times setup, hold, slew,
capacitance and fanout as sign-off does: parasitics read before the
constraints, clocks propagated, one session a corner. The same steps run
without fill, so the two differ in the fill alone. At the top, the lanes
are read through timing views written from the lane's own extraction of
the same state. The check fails on a broken limit with fill, on a missing
or unparsed result, and where the fill leaves the wire capacitance
unchanged. It is one of the checks of ``make signoff``.

Grounded fill is the usual bound on floating fill. It is not a bound for
every net, because a grounded box between two wires also takes away some
of their coupling (net ``net5329`` below, 0.296 pF without fill and
0.284 pF with it).

The check was seen to fail twice:

- with the unfilled lane GDS in place of the filled one
  (``make check-fill-timing-lane FILL_LANE_GDS=build/quinoa_lane/pnr/quinoa_lane.gds``),
  on ``no fill boxes``;
- on the run 11 top with every top fill box grown by 0.2 um, which brings
  the fill to 0.22 um of the wires. The worst slew then reads 1.006 ns:

.. code-block:: text

   FAIL quinoa_mbe slow with fill: 3 slew violations (setup -0.033, hold -0.005, slew +0.034 ns, capacitance ratio +0.039)
   fill timing check failed: 1 faults, results in build/checks/fill_timing_run11_grown

The same growth on the lane passes (worst slew 0.924 ns).

3. Results
==========

The figures below are from ``check-fill-timing``. Slew and capacitance
are the worst ratio to their own limit over every pin, with the slew of
that pin. The setup uncertainty is 220 ps, the hold uncertainty 50 ps,
and the slew limit 1.0 ns (less on a few SRAM pins at the fast corner).
The bare figures equal sign-off's of run 11 (lane setup +0.693 ns, hold
+0.026 ns, slew 0.891 ns; top setup +0.517 ns, hold +0.086 ns, slew
0.972 ns).

.. table:: Lane, commit cc6af3b (unchanged by this run)

   ======  ========  =========  =========  =================  =========
   Corner  Fill      Setup      Hold       Worst slew         Cap/limit
   ======  ========  =========  =========  =================  =========
   slow    none      +0.693 ns  +0.179 ns  0.891 ns           0.622
   slow    grounded  +0.666 ns  +0.299 ns  0.916 ns           0.662
   fast    none      +3.422 ns  +0.026 ns  0.172 of 0.38 ns   0.503
   fast    grounded  +3.373 ns  +0.078 ns  0.184 of 0.38 ns   0.534
   ======  ========  =========  =========  =================  =========

.. table:: Top as routed in run 11, commit cc6af3b

   ======  ========  =========  =========  ==========  =========
   Corner  Fill      Setup      Hold       Worst slew  Cap/limit
   ======  ========  =========  =========  ==========  =========
   slow    none      +0.517 ns  +0.313 ns  0.972 ns    0.337
   slow    grounded  +0.494 ns  +0.308 ns  0.997 ns    0.356
   fast    none      +2.282 ns  +0.086 ns  0.610 ns    0.272
   fast    grounded  +2.263 ns  +0.086 ns  0.627 ns    0.282
   ======  ========  =========  =========  ==========  =========

.. table:: Top with the slew target of 0.7 ns, commit 0cb1474

   ======  ========  =========  =========  ==========  =========
   Corner  Fill      Setup      Hold       Worst slew  Cap/limit
   ======  ========  =========  =========  ==========  =========
   slow    none      +0.518 ns  +0.314 ns  0.867 ns    0.348
   slow    grounded  +0.497 ns  +0.310 ns  0.922 ns    0.358
   fast    none      +2.278 ns  +0.088 ns  0.551 ns    0.290
   fast    grounded  +2.264 ns  +0.085 ns  0.586 ns    0.292
   ======  ========  =========  =========  ==========  =========

Grounded fill adds 11% to the lane's wire capacitance and 4.6% to the
top's (551.1 to 576.3 pF at the slow corner). It takes 27 to 48 ps of
setup and adds 52 ps of hold at the lane's fast corner, where the data
paths slow down more than the clock. At the top it takes 14 to 23 ps of
setup and at most 5 ps of hold. No fanout limit is broken in any state.

4. Slew at the top
==================

In run 11 the worst slew, 0.972 ns, is at the three ``sg13g2_buf_1``
loads of ``net5329``. Its ``sg13g2_buf_4`` driver stands in the west at
x 557 um and the loads at the spine's middle near x 1,840 um, 1.56 mm of
wire (1,038 um on Metal5, 480 um on Metal3 and Metal4). With fill it
reads 0.997 ns, 3 ps under the limit. The global route's repair, set to
0.8 ns, had not seen it, because the routed estimate read it low.

The target was lowered to 0.7 ns (flow/quinoa_mbe/setup.tcl), and the top
was rebuilt from its clock tree, whose figures came out as in run 11, to
filled GDS and hand-off views. The repair then took 7 nets in place of 1 (6 buffers,
one cell resized), and the cells grew by 7 to 48,135 and 751,904 um²,
with no router violation, antenna or overflow. ``net5329`` was not among
them, but its new route runs 1,240 um on Metal5 and reads 0.742 ns. The
worst slew is now 0.867 ns at ``u_dispatch.work_data[137]$_DFFE_PP_/D``,
and 0.922 ns with fill.

The lane needs no change. Its slew and capacitance keep their margin
with fill, and its hold at the fast corner grows.

5. Checks after the change
==========================

The whole sign-off of the new top (``signoff run signoff/quinoa_mbe.toml``
at commit 0cb1474, lanes by their hand-off views) passed every check. Its
one open item is the locked goal for tiles that alternate 1 and 13 taps,
which signoff/pending lists.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1696 s
   PASS  slack        48 of 48 items passed, 1697 s
   PASS  lvs          10 of 10 items passed, 3000 s
   PASS  drc          3 of 3 items passed, 4211 s
   PASS  ir           2 of 2 items passed, 4297 s
   OPEN  goals        2 of 3 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF OPEN quinoa_mbe (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

.. table:: Top sign-off figures, run 11 and run 13

   ============================  ==================  ==================
   Figure                        Run 11 (bd22d8d)    Run 13 (0cb1474)
   ============================  ==================  ==================
   Setup, slow corner            +0.517 ns           +0.518 ns
   Hold, fast corner             +0.086 ns           +0.088 ns
   Worst slew, slow corner       0.972 ns            0.867 ns
   Static drop                   0.716% (VDD)        0.716% (VDD)
   Workload power                190.5 mW            190.5 mW
   Cell area                     751,826 um²         751,904 um²
   ============================  ==================  ==================

The top's project checks were run again on the new layout, with the
lane's hand-off views.

.. table:: Project checks on the new top

   ====================  ====================================================  ======
   Target                Result                                                State
   ====================  ====================================================  ======
   check-fill-timing     both levels, both corners, limits hold with fill      pass
   check-flat-timing     setup +0.422 ns slow, hold +0.032 ns fast             pass
   check-top-spares      1.40%, farthest flop 130.0 um                         pass
   check-top-decap       38,134 decap cells, no gap or hole in 571 rows        pass
   check-extraction      rules, layer RC and sources                           pass
   ====================  ====================================================  ======

6. Not checked
==============

- Floating fill was not extracted as floating. Grounded fill bounds most
  nets from above, and coupling through the fill was not studied.
- The top's extraction sees each lane through its abstract, so top wires
  over the lanes see the lanes' fill but not the lanes' own wires and
  grid below them.
- Activ and GatPoly fill were not extracted.
- The check times the functional mode at the slow and fast corners. The
  shift mode and the typical corner were not timed with fill.
- The lane's hand-off views, which the top's sign-off reads, remain
  without fill. The check reads its own lane views with fill.
- ``check-idle-power``, ``check-scan-shift`` and ``check-reset-x`` were
  not run again on the new top netlist, which differs from run 11's by
  six buffers and one resized cell.
