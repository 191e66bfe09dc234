.. ==========================================================================
.. 24_planned_trees.rst
.. Planned reset, scan-enable and tie distribution
.. ==========================================================================

=========================================================
Run 24: planned reset, scan-enable and tie distribution
=========================================================

In run 21 the lane's worst slew was 0.891 ns (0.915 ns with the fill
extracted), at the scan-enable pin of ``u_source_window.capture_data[67]``,
and its reset reached the interpolator through 16 repair buffers. The top's
worst setup path ran from the reset synchronizer to ``u_lane3/rst_n``. None
of these nets had been planned. Global placement buffers every high-fanout
net for its own timing estimate, and those buffers stayed in the netlist.
Since ``scan_en`` is constant in the functional constraints, no later
repair looked at its timing, and the reset chains were grown by load-slew,
rebuffer and hold repairs one after another.

1. Cause
========

The lane's ``scan_en`` reached that flop through eight inverters of the
smallest drive, on nets of up to 732 um, as traced on the finished
database of run 21.

.. code-block:: text

   net          pins  hpwl um  driver
   net837          8    398.3  rebuffer837  sg13g2_inv_1
   net751          5    184.0  rebuffer751  sg13g2_inv_1
   net759          7    105.3  rebuffer759  sg13g2_inv_1
   net676          6    115.1  rebuffer676  sg13g2_inv_1
   net869          6    209.2  rebuffer869  sg13g2_inv_1
   net938          5    122.8  rebuffer938  sg13g2_inv_1
   net1242         6    732.4  rebuffer1242 sg13g2_inv_2
   net640          2    115.9  rebuffer640  sg13g2_inv_2
   scan_en         3    559.1  port scan_en

The whole tree had 748 cells in 14 levels. The lane's reset path to
``u_interpolate.blend_valid`` took 2.868 ns from the port through 16 cells
(hold6064, load_slew4422 and the rest, sign-off's setup report of run 21,
asynchronous group). At the top the synchronizer's output reached
``u_banks.bank0_coefficients[33]`` through 13 cells in 4.196 ns.

2. Fix
======

The placement stage now rebuilds each reset and ``scan_en`` net as a
planned tree (flow/common/buffer_tree.tcl, specification section 5.6). The
buffers that global placement left on the net are removed, the loads are
grouped by place into groups of at most 8 with a bound on each group's
span, and each group gets a buffer at its centre, level by level up to a
root beside the source. The tree's nets are then kept from repair. The
reset trees start from the smallest buffers, since with the scan-enable
tree's cells hold repair at the tree stage sized half of the lane's reset
buffers down again to meet removal at the fast corner.

Two further causes came to light on the way, and were fixed in the same
stage:

- With the scan-enable tree planned, the lane's worst slew moved to the
  ``RESET_B`` pins of flops that have no reset. These hang on the one tie
  cell of each value, which global placement had buffered into chains of
  up to six cells. Every group of up to 8 constant loads now gets a tie
  cell of its own (445 in the lane).
- At the top, a group of 8 loads next to a lane pin reached 9 pins with
  the lane pin's antenna diode. Each lane pin now gets a buffer of its
  own.

The changed placement moved the top's critical paths. Without a margin,
setup repair at the tree stage starts only where a path fails, and the
transform unit's paths were left with 0.24 to 0.44 ns. The tree stage now
repairs setup to 0.7 ns past the limit and the global route to 0.6 ns. The
top's decap check also found a gap of 2.40 um beside a diode that the
router had put into a decap cell during detailed routing. Decap now goes
back into such gaps, and the router runs once more over them.

3. Results
==========

The figures below come from sign-off's timing checks (``signoff run
--only timing``) on the layouts of commit 3d6da3b, which also holds the
antenna repair of run 23, against sign-off's release run of run 21. Slews
are the worst of the functional mode at the slow corner.

.. table:: Before and after

   ===========================================  ==========  ==========
   Figure                                       Run 21      Run 24
   ===========================================  ==========  ==========
   Lane worst slew                              0.891 ns    0.769 ns
   Lane setup slack                             +0.693 ns   +0.895 ns
   Lane hold slack                              +0.026 ns   +0.086 ns
   Lane recovery slack from ``rst_n``           +1.442 ns   +3.004 ns
   Lane removal slack from ``rst_n``            +0.167 ns   +0.289 ns
   Lane ``rst_n`` to its flops, slow corner     2.868 ns    1.195 ns
   Top worst slew                               0.754 ns    0.761 ns
   Top setup slack                              +0.635 ns   +0.688 ns
   Top hold slack                               +0.078 ns   +0.082 ns
   Synchronizer to a lane's ``rst_n``, setup    +0.635 ns   +3.586 ns
   Core reset recovery slack                    +2.195 ns   +4.724 ns
   Core reset removal slack                     +0.359 ns   +0.544 ns
   AHB reset removal slack                      +0.116 ns   +0.147 ns
   ===========================================  ==========  ==========

The lane's reset path now reads as follows (slow corner).

.. code-block:: text

                   2.5000    3.7131 ^ input external delay
   1   17.2033     0.0234    3.7366 ^ rst_n (in)
   3  150.5876     0.1333    3.8698 ^ reset_tree_116/X (sg13g2_buf_16)
   6   83.0535     0.2279    4.0978 ^ reset_tree_114/X (sg13g2_buf_8)
   8   53.8535     0.3644    4.4622 ^ reset_tree_111/X (sg13g2_buf_1)
   8   56.6694     0.4665    4.9286 ^ reset_tree_87/X (sg13g2_buf_1)
                   0.0033    4.9320 ^ u_output_queue.g_slot[6].full$_DFF_PN0_/RESET_B

The finish stage reports the tree buffers that repair sized away from the
plan: 6 of 117 in the lane's reset tree, 17 of 242 in the top's core reset
tree, 1 of 6 in its AHB reset tree, and none in either scan-enable tree.
No repair added a cell to any tree.

With the metal fill extracted as grounded (``check-fill-timing`` on the
same layouts), the worst slew is 0.811 ns in the lane, on the window store
wire from ``rebuffer2338``, and 0.788 ns at the top, at the output buffer
``output11551``, both under 0.85 ns. Setup with the fill is +0.851 ns in
the lane, against +0.666 ns in run 21, and +0.601 ns at the top, against
+0.618 ns. The top's transform unit is thus 17 ps short of run 21's
figure with the fill, though sign-off's own setup slack is 53 ps above
it. Hold with the fill is +0.104 ns in the lane and +0.092 ns at the top.

4. Not checked
==============

The whole sign-off of these layouts, with DRC, LVS, power and the
benches, is left to the release run (run 25). The trees are planned for
the functional mode. In shift mode ``scan_en`` is held at 1 by case
analysis, so its own timing is not checked there either, and the tie
cells' nets carry no timing.
