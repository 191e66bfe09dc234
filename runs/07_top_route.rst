.. ==========================================================================
.. 07_top_route.rst
.. Top clock tree, routing and finish on the placed lane views
.. ==========================================================================

=====================================
Run 07: top clock tree and routing
=====================================

The placed top of run 04 was taken through the clock tree, global and
detailed routing and filler (make targets ``top-clock``, ``top-route`` and
``top-finish``). The lanes were read from the placed lane's abstract and
its slow and fast timing views, which have ideal clocks. Every figure of
this run is therefore an estimate for the lane boundary.

The five root gates were found by their clock pin on ``clk`` and placed
around the middle of the spine (1,789 to 1,799 um across, 983 to 998 um
up), each a few microns towards its own loads, and locked there. The tree
gives each gate's output net a branch of its own. The branch means at the
slow corner are listed below, the lane's view adding no latency of its
own. The lane branches arrive 69 to 96 ps before the spine's free
registers at the slow corner and within 36 ps of them at the fast one.

.. code-block:: text

   branch  clk  free                      3582 sinks  slow  1.936 to 2.244 ns, mean 2.084
   branch  clk  u_gate_lane0                 1 sinks  slow  1.896 to 2.096 ns, mean 1.996, offset -0.088
   branch  clk  u_gate_lane1                 1 sinks  slow  1.914 to 2.115 ns, mean 2.015, offset -0.069
   branch  clk  u_gate_lane2                 1 sinks  slow  1.889 to 2.087 ns, mean 1.988, offset -0.096
   branch  clk  u_gate_lane3                 1 sinks  slow  1.900 to 2.100 ns, mean 2.000, offset -0.084
   branch  clk  u_gate_transform          1438 sinks  slow  1.950 to 2.220 ns, mean 2.073, offset -0.011

The placed lane's view gives its ``clk`` pin the whole unbuffered clock
net of the lane, 3.5 pF, so the last inverter of each lane branch leaves a
slew of 1.4 ns at the pin. These twelve slew violations (the four pins,
their drivers and the diodes beside the pins) stay until the routed lane's
views are read, whose clock pin is 45 fF.

Global route
============

With the layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15
above, the first global route overflowed on 527 gcell edges in a band
around the gap between the western lanes. Over those lanes only Metal5 and
TopMetal1 are open, and the west ports' wires jogged to the gap on the
coarse TopMetal1 tracks. The rest of the overflow lay in the middle of the
spine, where the west ports' wires turn and the load bus runs south, and
Metal2 and Metal4 are used almost to their adjusted capacity.

.. code-block:: text

   violation type: Vertical congestion
        comment: capacity:8 usage:9 congestion:1
        bbox = (1476.0000, 1000.8000) - (1483.2000, 1008.0000) on Layer -

Each setting below was judged on the first global route of the same
clock-tree database, before spares were added.

.. table:: First global route by layer adjustment

   ======  ======  ======  ======  =========  ====================
   Metal2  Metal3  Metal4  Metal5  TopMetal1  Overflow gcell edges
   ======  ======  ======  ======  =========  ====================
   0.65    0.50    0.15    0.15    0.15       527
   0.65    0.15    0.15    0.15    0.15       215
   0.65    0.15    0.15    0.15    0.00       51
   0.65    0.15    0.15    0.00    0.00       6
   0.35    0.10    0.05    0.00    0.00       0 to 2
   ======  ======  ======  ======  =========  ====================

The last row is the setting of the flow. Full repairs on the routed
estimate then added about 300 buffers and resized 2,100 to 3,700 cells,
and the incremental route overflowed again on up to 44 edges. Setup is now
repaired only where it fails, and slew and fanout only on the nets that
break them. What remains is one or two edges, each one track over, in
the spine column under the TopMetal1 strap at 1,475 um, where the via
stacks from that strap to the rails narrow Metal2 and Metal4. Cell
blockages there, region adjustments over the straps, other Metal2
shares, timing-free routing and a second full route each left one or
more such edges. The flow stops on any overflow by default (seen at 2 edges).
This run allowed four edges of one track with ``TOP_ROUTE_OVERFLOW=4``,
and the detailed route closed clean.

Results
=======

The figures of each stage are listed below. Setup is at the slow corner,
hold at the fast one, both with 5% derates. Detailed routing is timed on
extracted wires, scaled 1.12 and 0.88 for the two corners.

.. table:: Stages of run 07

   ==========  ======  ======  ===========  ========  ======  =======  ======  =====
   Stage       WNS ns  TNS ns  Hold WNS ns  Overflow  Router  Antenna  Cells   Wall
   ==========  ======  ======  ===========  ========  ======  =======  ======  =====
   7_clock     +0.373  0.000   +0.080       n/r       n/r     n/r      49,480  62 s
   8_groute    +0.384  0.000   +0.079       1         n/r     0        51,094  30 s
   9_droute    +0.052  0.000   +0.054       n/r       0       0        51,102  74 s
   10_finish   n/r     n/r     n/r          n/r       0       0        51,102  5 s
   ==========  ======  ======  ===========  ========  ======  =======  ======  =====

The clock stage also holds 57 spare groups (1,083 cells, 1.85% of the cell
area, farthest flop 126.8 um from a group), and the routed stage 1,488
diodes at the lane pins, 44,244 decap and 19,772 filler cells. The worst
setup path on extracted wires is the scan output of lane 3, which crosses
the die to the west pins through five sg13g2_buf_2 repeaters.

.. code-block:: text

   slack  startpoint -> endpoint
   0.052  u_lane3 (scan_out[3]) -> scan_out[15]
   0.336  u_transform.stage_valid[6] -> u_transform.u_field.ax_term[26]
   0.054  u_pixel_merge.pix_data[20] -> pix_data[20]   (hold, fast)

Not checked in this run: sign-off, flat timing across the hierarchy, the
shift mode, metal and active fill, and DRC and LVS of the merged GDS. The
merged GDS was streamed with the lane GDS of a routed lane build, whose
pins match the placed abstract. All lane boundary figures rest on the
placed lane's ideal-clock views.
