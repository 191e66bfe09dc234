.. ==========================================================================
.. 05_lane_route.rst
.. Lane clock tree, routing, GDS and first sign-off
.. ==========================================================================

======================================================
Run 05: lane clock tree, routing and first sign-off
======================================================

The placed lane of run 02 was taken on through the clock tree, global and
detailed routing, filler, GDS and hand-off views (make targets
``lane-clock``, ``lane-route``, ``lane-finish`` and ``lane-handoff``), and
then through the whole sign-off (``lane-signoff``). Timing in the flow is
read with both corners loaded, setup at the slow corner and hold at the
slow and fast corners. After routing it comes from the flow's own
extraction, with capacitance scaled by 1.12 and 0.88 for the two RC
corners.

1. Result
=========

The final layout routes with no router violation, no antenna violation
and no overflow, and meets setup and hold at both corners. The figures of
each stage of the final run are listed below. Wall times were taken on a
shared machine, with the router on six threads.

.. table:: Stage figures of the final run

   ==============  ========  ========  ========  ========  ======  ===========  ======
   Stage           Setup ns  TNS ns    Hold ns   Hold ns   Cells   Utilization  Wall s
                   slow      slow      slow      fast
   ==============  ========  ========  ========  ========  ======  ===========  ======
   clock tree      +0.659    0.000     +0.138    +0.100    22,699  51.8 %       30
   global route    +0.512    0.000     +0.319    +0.148    23,147  52.1 %       11
   detailed route  +0.673    0.000     +0.242    +0.029    23,147  52.1 %       13
   finish          n/r       n/r       n/r       n/r       23,147  52.1 %       3
   ==============  ========  ========  ========  ========  ======  ===========  ======

The tree has 1,406 buffers and inverters under the 592 leaf clock gates,
a fanout of 8 at most and 10 levels. The tree builder reported a latency
of 1.12 to 1.34 ns and a skew of 214 ps, with 48 ps more that routing
may add, and still counted it within the bound of 200 ps. Sign-off
measured 107 ps on the routed tree. Every leaf gate takes its clock from the tree and its test enable from
``scan_en``, whose own tree of 740 buffers keeps to a fanout of 8.

Hold repair added 479 buffers behind the tree and 367 at global route.
One antenna diode went in at global route, and the detailed route cured
30 more antenna faults with jumpers. It laid 1,343,569 um of wire with
166,428 vias. The GDS stream took about 15 s and the hand-off views 13 s.

Spares stand in 28 groups of 19 cells with their ties, 7,011 um2 in all
(5,995 um2 without the ties, 1.40 % of the cell area). The farthest flop
lies 128 um from the centre of a group. The 48,199 decap cells fill every
row gap of four sites or more, and 10,410 filler cells close the rest.

2. Changes during the run
=========================

2.1 Fast-corner hold into the SRAMs
-----------------------------------

With the hold margin of 0.10 ns at global route too, the extracted layout
missed hold at the fast corner on two BIST data inputs of the SRAMs:

.. code-block:: text

   Startpoint: u_bist.bist_write_data[12]$_DFFE_PP_
   Endpoint: u_source_window.g_bank[3].u_sram.u_macro
      0.387    0.873   library hold time
              -0.002   slack (VIOLATED)

The route stage now repairs hold to 0.15 ns, which left +0.013 ns at the
fast corner after extraction.

2.2 Port buffers
----------------

The first sign-off failed one electrical item:

.. code-block:: text

   fail port_buffers: 58 ports meet logic with no buffer or pad between:
        load_data[0], load_data[12], load_data[13], load_data[15], load_data[16] and 53 more

The clock stage now puts a buffer on every switching port before the
tree (291 inputs and 76 outputs), followed by a design repair.

2.3 Overflow after the port buffers
-----------------------------------

With the port buffers the global route after the repairs left one
vertical gcell edge beside the normalizer a track over its adjusted
capacity (capacity 17, usage 18, at 691 to 698 um by 346 to 353 um), and
the stage stopped before detailed routing, as it is meant to. Two
adjustments were judged at global route:

.. table:: Global route adjustments tried after the port buffers

   ============================  ========  ============  ==================
   Metal2, Metal3, Metal4        Overflow  Setup ns at   Chosen
                                           global route
   ============================  ========  ============  ==================
   0.65, 0.15, 0.15 (placement)  1 edge    stopped       no
   0.65, 0.15, 0.10              0         +0.185        no
   0.60, 0.15, 0.15              0         +0.625        yes
   ============================  ========  ============  ==================

The route stage now uses 0.60 on Metal2.

2.4 Before and after
--------------------

The table below compares the layout of the first sign-off, which had the
hold fix of section 2.1 but no port buffers, with the final one. The
flow's slacks come from its own extraction and sign-off's from its own.

.. table:: First and final sign-off layouts

   =====================  =============  =============
   Figure                 First          Final
   =====================  =============  =============
   setup, slow, flow      +0.835 ns      +0.673 ns
   hold, fast, flow       +0.013 ns      +0.029 ns
   setup, sign-off        +0.858 ns      +0.715 ns
   hold, sign-off         +0.019 ns      +0.030 ns
   port buffers           58 missing     none missing
   router violations      0              0
   antenna violations     0              0
   sign-off verdict       FAIL           PASS
   =====================  =============  =============

3. Sign-off
===========

The first sign-off failed electrical (the port buffers) and record (no
row yet in runs/signoff.csv). DRC with the extra rules, LVS, routing,
antennas, grid, IR and power passed on that layout.

The final layout passes every check of the whole run, which took 42
minutes::

   SIGNOFF PASS quinoa_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

It was run with ``--record``, which wrote the lane's figures to
runs/signoff.csv. The GDS was then streamed again without its date
stamp, so that the same DEF gives the same file, and DRC and LVS passed
again on it. The main figures are listed below.

.. table:: Sign-off figures of the final layout

   ==========================  ===================  ==========
   Figure                      Value                Limit
   ==========================  ===================  ==========
   setup slack, slow corner    +0.715 ns            0
   hold slack, fast corner     +0.030 ns            0
   hold slack, slow corner     +0.232 ns            0
   clock skew                  0.107 ns
   port register skew          0.056 ns             0.3 ns
   clock slew                  66 ps                150 ps
   IR drop, static             0.11 % (1.34 mV)     0.8 %
   power, workload             40.7 mW
   placed cells                23,147
   cell area                   427,741 um2
   utilization                 52.1 %               53 %
   router violations           0                    0
   ==========================  ===================  ==========

The project's own checks pass on the final DEF (make targets
``check-lane-spares`` and ``check-lane-decap``). Each was seen to fail on
a damaged copy of the DEF, the first with two spare groups moved into a
corner and one spare input cut from its tie (213 flops over 150 um, one
input untied), the second with ten decap cells turned into filler cells
of the same width (ten gaps with room for a decap).

4. Fill
=======

The lane's GDS carries no fill. The kit's density deck, run on the
lane's own GDS of the first sign-off, finds its Activ, GatPoly and Metal1
densities within the kit's limits, helped by the decap. Metal2 (12.6 %),
Metal3 (18.6 %), Metal4 (17.5 %), Metal5 (13.0 %) and the top metals
(0 %) lie below the global minimum of 35 % (25 % for the top metals).
Metal fill is left to the top, which places it in its own cell over the
whole die, lanes included, from the merged GDS that shows the lanes'
wiring. Sign-off takes fill only in the top cell and no device layer over
a cell, so active fill could not be added over a lane at the top, but
the lanes need none.

5. Not checked
==============

Density is not judged by the lane's sign-off, so the metal densities
above stand until the top is filled. The lane's own flop-to-flop timing
is not yet checked flat inside the top. The hand-off timing views come
from the flow's extraction, not from sign-off's. The router ran on six
threads, not eight, because other runs shared the machine.
