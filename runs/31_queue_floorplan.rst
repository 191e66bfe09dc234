.. ==========================================================================
.. 31_queue_floorplan.rst
.. Lane outline and top route with the 16-item work queue
.. ==========================================================================

========================================================
Runs 31 and 32: outline and route with the 16-item queue
========================================================

Commit bcffb3c gives each lane a work queue of 16 items and the spine 16
credits a lane. Synthesis of the lane then gives 18,336 cells with 4,472
registers, against 16,534 and 3,741 in release 1.1.1. Run 31 laid out that
RTL with the flow of release 1.1.1, and run 32 tried to hold the lane to
the outline of the limits.

1. Run 31, the flow of release 1.1.1
====================================

``make handoff`` ran on the RTL of commit bcffb3c with the scripts of
release 1.1.1, and the peak solve of the ``rate`` run at the slow corner
followed (``make peak-signoff-slow_rate``). The lane's floorplan sizes
the core for 53% of the planned area, so the outline took 150 steps.

.. table:: Outlines of run 31 against the limits

   ============  =========================  ============  ===============
   Level         Outline                    Area um2      Limit um2
   ============  =========================  ============  ===============
   quinoa_lane   1,512.00 x 1,008.00 um     1,524,096     1,385,200
   quinoa_mbe    3,683.52 x 2,083.20 um     7,673,509     7,046,300
   ============  =========================  ============  ===============

Both outlines break their limits. The layouts themselves routed without
overflow and met timing, with the lane at +0.551 ns and the top at +0.698
ns of setup after detailed routing (router's extraction). Sign-off's
slack, electrical and clocks checks passed at both levels. In the
``rate`` run at the slow corner the lanes drew 34.72 to 35.18 mW (35.44
mW in the lane's own solve, against 34.17 mW in release 1.1.1), and the
top's drop with every lane at 35.44 mW was 0.766% on VDD, on the larger
die.

2. Run 32, the outline of the limits
====================================

The lane's floorplan now sizes the core for 58.5% of the planned area,
which gives the outline of the limits, 1,441.44 x 960.96 um, and 54.8% at
placement, against the 53% of the requirements (signoff/pending,
``lane_utilization``). The lane placed with a WNS of -0.021 ns, within
the stage's target of -0.37 ns.

With the lanes at that outline the top is back at 3,542.40 x 1,989.12 um.
To lower the top's drop in the ``rate`` run, which was 0.801% against its
0.8% share in run 29, the TopMetal1 straps were widened. The first global
route of the top then overflowed at the west margin beside the gap between
the western lanes, where the west ports' wires turn towards the gap. The
route stops the run there, and each trial below ran the top again from
the clock tree stage.

.. table:: First global route of the top in run 32

   ==========  ==================  ======================  ==========
   TopMetal1   Metal2 adjustment   Overflow                Commit
   ==========  ==================  ======================  ==========
   6 um        0.35                9 edges, 2 tracks       18be147
   5 um        0.35                16 edges, 2 tracks      1c34cc1
   4 um        0.35                8 edges, 3 tracks       n/c
   5 um        0.35, 0.0 in the    35 edges, 5 tracks      n/c
               margin
   4 um        0.35, 0.0 in the    17 edges, 3 tracks      n/c
               margin
   5 um        0.25                15 edges, 3 tracks      n/c
   4 um        0.25                2 edges, 1 track        a36fe20
   4 um        0.30                4 edges, 2 tracks       n/c
   4 um        0.20                4 edges, 1 track        85c1b07
   ==========  ==================  ======================  ==========

Release 1.1.1 had 6 edges one track over at the same place, the most that
the flow allows. A region adjustment of 0.0 on Metal2 over the margin
lowered the margin's capacity in the router (21 to 13 tracks on the
outermost gcell column) rather than raising it. TopMetal1 runs upright
through the gap's mouth, so wider straps take its tracks there. The
straps stay at 4 um, so the top's drop share in the ``rate`` run is not
mended by the grid.

At a quarter of Metal2 (commit a36fe20) the global route passed, but the
detailed route left one gate pin within the flow's 20% antenna margin:
net6050, a Metal5 wire in the gap into ``rebuffer6051/A``, at 183.9 of 200
after three rounds of diodes and 181.4 after five. At a fifth (commit
85c1b07) the first route has 4 edges one track over, one round of repair
leaves no pin within the margin, the router reports no violation, and
setup after detailed routing is +0.735 ns.

.. code-block:: text

   overflow 8_groute: 2 gcell edges after the first route
   overflow 8_groute: 2 gcell edges one track over, within the 6 allowed
   timing 8_groute_first: setup WNS 0.363 ns, TNS 0.000 ns, 0 endpoints failing (slow)
   overflow 8_groute: 1 gcell edges after the repairs

Run 32 reached the top's detailed route only with a Metal2 adjustment of
0.25 and 0.20. The release run, run 33, builds commit 85c1b07 from a fresh
clone.
