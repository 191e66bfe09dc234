.. ==========================================================================
.. 02_lane_placement.rst
.. Lane floorplan and placement at FRACTION_BITS 5
.. ==========================================================================

====================================
Run 02: lane floorplan and placement
====================================

The lane was synthesized at FRACTION_BITS 5 (16,496 cells, 315,501 um2)
and taken through floorplan, grid, scan swap, timing-driven global
placement, chain stitching and detailed placement (make target
``check-lane-floorplan``). The outline is derived from the netlist in the
floorplan script: 1,441.44 x 960.96 um, exactly 1.5:1, sized for 52.6%
utilization once the clock tree and repairs are in. The four SRAMs stand
against the north and south edges at the west end with their pins facing
the logic band, and 371 port pins lie on Metal3 on the east edge.

.. table:: Lane placement figures

   ================  ========  ========  ======  ===========
   Stage             WNS ns    TNS ns    Cells   Utilization
   ================  ========  ========  ======  ===========
   scan swap         n/r       n/r       16,496  47.9 %
   global placement  +1.039    0.000     19,325  49.3 %
   detailed place    +0.727    0.000     19,885  49.6 %
   ================  ========  ========  ======  ===========

The four chains hold 929, 928, 929 and 928 flops, all on ``clk``. The
floorplan check passes on the placed DEF. Stitching costs about 0.3 ns on
the worst path, because the scan inputs load critical flop outputs; the
repair after stitching recovers part of it.

The worst paths after detailed placement lie in the interpolator and the
normalizer's shared multipliers:

.. code-block:: text

   slack  arrival  startpoint -> endpoint
   0.727    6.082  u_interpolate.horizontal_fraction_u[0]/Q -> u_interpolate.g_component[1].blend_top[13]/D
   0.824    6.005  u_normalize.reciprocal[4]/Q -> u_normalize.first_scaled_1[16]/D
   0.834    5.992  u_normalize.reciprocal[4]/Q -> u_normalize.scaled[67]/D

The placed netlist is proved equal to the lane's RTL with the scan
enable held low (make target ``equiv-lane-place``).

Not checked in this run: clock tree, hold (the SRAM data pins showed
-0.84 ns of hold before layout, which the hold repair after the tree must
fix), routing, and the fast corner. The west end of the logic band is
sparsely used at this utilization, which the picture in doc/images shows.
