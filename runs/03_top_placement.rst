.. ==========================================================================
.. 03_top_placement.rst
.. Top floorplan and placement with the lanes as blocks
.. ==========================================================================

=====================================
Run 03 and 04: top placement
=====================================

The top was synthesized with the lane as a black box and placed with the
four lanes as hardened blocks read from the lane's abstract and timing
views (make target ``check-top-floorplan``).

The first run (03) stopped at the scan stage, as the flow is meant to, on
one unconstrained endpoint: the first stage of the ``test_bist_start``
synchronizer. The port had a bounding ``set_max_delay`` but no launch
clock, so the endpoint counted as unconstrained. Both mode constraints now
give the port an input delay on ``clk``, and the bound still applies.

In an earlier run at FRACTION_BITS 6, design repair alone left the worst
path at -0.84 ns, because
fanout buffers landed on the transform unit's dot-product stage. A timing
repair step that keeps the logic's form was added to the placement
script.

.. table:: Top placement before and after the timing repair step

   =========================  =========  ========
   Step                       WNS ns     TNS ns
   =========================  =========  ========
   design repair alone (6)    -0.84      n/r
   global placement           -0.023     -0.000
   with timing repair         +0.205     0.000
   =========================  =========  ========

The figures of run 04 are at FRACTION_BITS 5. The die is 3,590.40 x 1,989.12 um with a 667.20 um spine, derived from the
top's 42,032 cells at 60% row utilization. The plan's 300 um spine would
hold only the planned 15,000 cells. The north and south lanes on each side
are 26.88 um apart. The top's chains hold 1,636, 1,635 and 1,635 flops on
``clk`` and 598 on ``hclk``.

The worst paths after detailed placement:

.. code-block:: text

   slack  arrival  startpoint -> endpoint
   0.205    3.573  u_reset_sync.stage_two/Q -> u_lane0/rst_n
   0.333    6.474  u_transform.u_field.scaled_v_6[14]/Q -> u_transform.u_field.first_v_7[28]/D
   0.420    6.433  cmd_valid -> u_dispatch.tile_record[6][6]/D

The reset path to the lanes is bounded by the lanes' 2.5 ns input budget
on ``rst_n`` and is buffered across the spine. It will be fed through the
clock tree's timing later, and a register stage at each lane's port group
would give it slack if it stays worst.

Not checked in this run: clock tree and root gates, hold, routing, the
fast corner and flat timing across the hierarchy. The lane views use
ideal clocks.
