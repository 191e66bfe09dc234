.. ==========================================================================
.. 15_merged_gds.rst
.. Metal5 and antennas across the lane edge
.. ==========================================================================

=================================================
Run 15: Metal5 and antennas across the lane edge
=================================================

The merged top GDS holds the lanes' own filled GDS in place of their
abstracts. The top's west wires cross the western lanes on Metal5, which
the lane's abstract left open between its supply straps, while the lane
filled Metal5 in its own GDS. Nets also cross the lane edge at every
lane pin, where the router's antenna check at the top sees only the
abstract. This run holds the two levels against each other in the
merged GDS with two new checks, and changes the Metal5 fill so that the
first one passes.

The layout of run 11 (built at commit cc6af3b) is the starting point.
Both levels were then rebuilt to filled GDS and hand-off views at commit
7dfdba5, and the checks were run at commit 18f7505.

1. What sign-off reads
======================

The sign-off reports of run 11 show that neither the top's drc nor its
lvs compares the top's shapes with the lanes' shapes. Each lane is a
black box that passed its own run. The evidence is listed below (paths
within build/signoff/quinoa_mbe).

.. table:: Evidence from the top's sign-off reports

   ==============================  ====  ==================================================
   File                            Line  Content
   ==============================  ====  ==================================================
   report.json                     1310  drc note: ``black boxes, not checked inside:
                                         quinoa_lane``
   report.json                     1370  the same note for lvs
   drc/back.log.cmd and the other  1     every rule deck reads ``drc/checked.gds``, whose
   decks' command files                  61 cells are the top and 60 standard cells, with
                                         no ``quinoa_lane`` cell
   drc/back.log                    156   ``metal5_drw has 14269 polygons``, the top's own
   drc/back.log                    159   ``metal5_filler has 73241 polygons``, exactly the
                                         top's own Metal5 fill, so the lanes' fill is not
                                         read
   drc/density.log.cmd             1     only the density deck reads ``drc/density.gds``,
                                         the whole merged GDS
   lvs/extract.tcl                 4     Magic reads ``lvs/extracted.gds``, in which the
                                         lane cell holds only its 371 Metal3 pins and 63
                                         Metal5 straps
   antenna/antenna.tcl             13    ``check_antennas`` on the top's database, which
                                         sees the lane abstract (``Found 0 net
                                         violations``)
   ==============================  ====  ==================================================

Fill layers are read by the drc, but only the top's. A short between a
top wire and a lane strap would be found by lvs, which keeps the straps as
pins. A top wire on lane fill, or too close to it, is found by neither.

2. Metal5 between the levels
============================

``make check-lane-metal5`` (scripts/check_lane_metal5.py) reads the merged
filled GDS and takes, on Metal5, every shape outside the lane instances
that comes near them (wires, vias and fill of the top) and every shape
inside them (straps, vias and fill datatype 22 of the lanes). It holds
them to the SG13G2 Layout Rules, section 5.17 (Mn.b, 0.21 um between
wires, checked on the merged wires of both levels) and section 5.18
(MFil.c, 0.42 um from wire to fill, and MFil.b, 0.42 um between fill
boxes), and reports any overlap of one level's shapes with the other's
fill. It fails on a missing file, a missing lane or top cell and a missing
Metal5 drawing layer, as tried on a GDS without Metal5 and on the lane's
own GDS.

On the layout of run 11 it failed:

.. code-block:: text

   lane metal5: top 4637 wires and 985 fill boxes near the lanes, lanes 9872 wires and 282328 fill boxes
   FAIL  top wires on lane fill: 719, at (1051.58, 1054.41), (948.98, 1054.72), ...
   FAIL  MFil.c top wires to lane fill: 8394, at (1115.88, 972.07), (1115.88, 971.67), ...

The lane's fill list included Metal5, and fill.py filled it over the
whole lane, so every top wire over the western lanes ran through lane
fill. Dropping Metal5 from the lane's fill was not enough, because the
lane's straps alone cover 13.0% of it (fill.py's report), under the 35%
of Mn.j, and the lane's GDS is handed over on its own too.

The top's Metal5 over the western lanes lies almost all near the western
gap. Per 15.12 um strap pitch, lane 0 carries up to 23 top wires in its
southern ten pitches and lane 1 up to 21 in its northern ten, against
about two in the middle. The fix therefore splits the lane's Metal5 into
three bands:

- The lane's abstract (flow/common/abstract.tcl) closes Metal5 over the
  whole width except within 150 um of the north and south edges, where
  it stays open between the straps. The placed abstract is written by
  the same procedure.
- The lane fills Metal5 only between the bands (fill.py ``open_edges``),
  0.5 um inside them.
- The top fills Metal5 over the lanes' edge bands around its own wires
  and the lanes' straps and fill (fill.py ``shared``), instead of keeping
  off the lanes' outlines.

The band width is ``LANE_METAL5_OPEN`` in flow/quinoa_lane.mk. The top
was then placed and routed again against the new abstract. The 67 top
nets that had crossed the lanes' middle moved into the bands, and the
router ended with 0 violations.

The figures before and after the change are listed below. Densities are
fill.py's own global figures, except where the kit's density deck is
named.

.. table:: Metal5 before and after the change

   ==================================  ====================  ====================
   Item                                Run 11 layout         Commit 7dfdba5
   ==================================  ====================  ====================
   Top wires on lane fill              719                   0
   MFil.c, top wires to lane fill      8,394                 0
   Mn.b, MFil.b, other overlaps        0                     0
   Top nets on Metal5 over the middle  67                    0
   Lane Metal5, straps alone           13.0%                 13.0%
   Lane Metal5 after fill              52.3%                 40.1%, the kit's deck
                                                             40.14% with no Metal5
                                                             marker
   Top Metal5 after fill, merged       48.5%                 47.9%, the kit's deck
                                                             47.88% with no marker
                                                             on any layer
   Top Metal5 fill boxes               73,241                158,017
   TopVia1 cuts on the lanes' straps   3,528, 3,656, 3,656,  the same
                                       3,528
   Top setup after detailed route      +0.423 ns             +0.559 ns
   Top hold, fast corner               +0.079 ns             +0.074 ns
   Global route overflow               0 edges               1 edge, within the 4
                                                             allowed
   ==================================  ====================  ====================

The kit's density deck on the lane alone also marks TopMetal1 and
TopMetal2 (TM1.c, TM2.c), which the lane does not draw. Those layers are
the top's, and the lane's sign-off does not judge density.

3. Antennas across the lane edge
================================

``make check-antennas`` runs the kit's antenna deck on the lane's and the
merged top's filled GDS, each on four threads, and
scripts/check_antennas.py gives the verdict from its report. The deck is
copied into build/checks/antenna at run time with three changes: a layer
adds to a gate's ratio only while no diffusion is yet joined to the gate
through that layer or those below it, and the flag that exempts a whole
net with any diode is cleared. A driver or diode that only a higher metal
joins then protects nothing below that metal. Every marker is a failure.
The limits are those that the deck reads from the kit, 200 for the
cumulative metal ratio (Ant.b) and 20 for the vias (Ant.d), as in the
layout rules' section 7.1. A tolerance up to 220 was not used, because no
rule or document gives a reason for it and no marker fell between 200
and 220. The check also fails on a missing or cut report, a report
without one of the deck's 31 rules, an unparsed marker value, a deck
error (as on a GDS that is no GDS, deck exit 1) and a GDS written again
during the run.

The results are listed below. The top takes about 47 minutes and the lane
11.

.. table:: Antenna markers

   ========================================  =======  =====  ==============================
   Input                                     Markers  Gates  Worst ratio
   ========================================  =======  =====  ==============================
   Lane, run 11 layout                       0        0      none at or over the limit
   Top, run 11 layout                        0        0      none at or over the limit
   Lane, commit 7dfdba5                      0        0      none at or over the limit
   Top, commit 7dfdba5                       0        0      none at or over the limit
   Top, commit 7dfdba5, its 1,562 diodes     523      196    1,945.1 on TopMetal1 (Ant.b)
   taken out
   One inverter with a 100 um2 Metal1 strip  14       2      424.6 on Metal1 (Ant.b)
   on its input
   ========================================  =======  =====  ==============================

Without its diodes the top fails on 196 gates, 25 of them inside the lanes
within 14 um of their pins, which the router's check cannot see. With the
diodes that the route step places beside every lane pin and every gate
that a lane drives, no net breaks the rules, so the diode step was left
as it is.

The margin was measured with a diagnostic run of the same deck on the top
of commit 7dfdba5, with a copy of the kit's rule values in the build
folder whose limits were lowered to 50 (Ant.b) and 5 (Ant.d). It marked
4,968 gates, none on a via rule. The highest ratios are listed below.

.. code-block:: text

   antenna: quinoa_mbe, 31 rules, 22340 markers on 4968 gates
   FAIL  Ant.b_Metal3: 2428 markers, highest ratio 198.7 against 50.0, first at (1715.14,1699.56;...)
   FAIL  Ant.b_TopMetal1: 4968 markers, highest ratio 199.9 against 50.0, first at (1979.885,1482.405;...)
   antenna: worst Ant.b_TopMetal1, ratio 199.9 against 50.0

The worst gate, at 199.9, stands in the western gap (976.5, 992.8). The
worst inside a lane reads 198.7, on a net of the lane itself. Of
the gates, 56 read 195 or more, and none reaches 200, which suggests that
the router's own check repairs to the same limit. The margin to the rule is
therefore under 0.1%.

4. Not checked
==============

- Neither level was given a whole sign-off run after the change. Only
  drc and lvs were run on the new GDS of each level, with ``signoff run
  --only drc,lvs`` into build/signoff/quinoa_lane_run15 and
  build/signoff/quinoa_mbe_run15. Both levels pass (drc 3 of 3 items,
  lvs 10 of 10), the top's drc with the density rules and the lane as a
  black box that passed the first of these runs. The lane's run notes
  that density is not checked there.
- The Metal5 check holds Mn.b, not the wide-metal spaces Mn.e and Mn.f.
  The router keeps the technology LEF's spacing from the abstract's
  straps.
- Only Metal5 is checked between the levels. Metal1 to Metal4 are closed
  over the lanes, and the lanes draw nothing on TopMetal1 and TopMetal2.
- The antenna check does not name nets, only the gates that it marks. The
  deck reads the lanes hierarchically, so a marker on a net inside the
  lane is reported for one lane instance, not four.
- The top's antenna ratios reach 199.9 against 200, so a small change of
  routing can break the rule. The check will then fail, and the diode
  step or the router's antenna margin will need a change.
- Timing is still extracted without fill, and the top's fill now lies
  next to its wires over the lanes' edge bands.
