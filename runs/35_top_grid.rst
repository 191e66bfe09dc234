.. ==========================================================================
.. 35_top_grid.rst
.. Top grid for the rate run's drop share
.. ==========================================================================

==============================================
Runs 35 and 36: the top's grid, commit bd563a8
==============================================

In run 33 the top's static drop on VDD in the ``rate`` run at the slow
corner was 0.813% of the supply, over the top's 0.8% share
(``peak_drop_share``). The worst instances were spine cells near the die's
centre, about 1,000 um from the taps on both edges, and the lanes' pins
were at 0.728% to 0.785%. The drop rises from about 4.2 mV beside the
south taps to 8.8 mV at the centre, so most of it lies in the straps and
little in the rails.

1. Static solves on run 33's layout
===================================

The grid was changed in copies of run 33's routed top, and the drop was
solved again with OpenROAD's analyze_power_grid on the instance powers of
run 33's ``rate`` run at the slow corner (VDD, 1.08 V). Straps were widened
in place, without new vias, so these figures lean slightly high.

.. table:: Top's worst VDD drop with the grid changed on run 33's layout

   ====================================  ==========  ===============
   Grid                                  Worst       Lanes' pins
   ====================================  ==========  ===============
   Run 33 (TopMetal1 4 um, TopMetal2     0.813%      0.728 - 0.785%
   10 um)
   TopMetal1 8 um over the spine         0.741%      0.689 - 0.741%
   TopMetal1 10 um over the spine        0.728%      0.677 - 0.728%
   TopMetal1 8 um over the whole die     0.641%      0.606 - 0.641%
   TopMetal2 20 um                       0.701%      0.605 - 0.663%
   TopMetal2 30 um                       0.658%      0.558 - 0.616%
   TopMetal2 30 um on the fed straps     0.659%      0.572 - 0.635%
   only
   ====================================  ==========  ===============

TopMetal1 carries top signals, and wider TopMetal1 straps overflowed the
global route in run 32. TopMetal2 carries power alone, so its straps were
widened to 20 um, which leaves 30 um between the straps of the two nets.

2. Global route
===============

The wider straps moved the global placement, and the first global route
overflowed on 6 gcell edges by up to 3 tracks at the west margin beside
the gap, where the west ports' wires turn. The margin's two TopMetal1
straps, with via stacks ten cuts wide down to the rails on every row,
closed Metal2 and Metal4 there. With the stacks capped at four cuts
(``add_pdn_connect -max_columns 4``) each stack is about 1.5 um wide
instead of 4 um.

.. table:: Top's first global route with the new grid

   =========================  ==========================  ===================
   Grid                       First global route          Detailed route
   =========================  ==========================  ===================
   TopMetal2 20 um, stacks    6 edges, up to 3 tracks     not run
   of ten cuts
   TopMetal2 20 um, stacks    1 edge one track over, at   0 violations
   of four cuts               the gap's east end
   =========================  ==========================  ===================

After the ECO the trial had +0.670 ns of setup and +0.086 ns of fast hold
(router's extraction). A static solve of its routed layout, with run 33's
instance powers (cells that the new repairs named differently have no
power there), gave 0.707% on VDD and 0.602% on VSS, with the lanes' pins
at 0.560% to 0.629%. Commit bd563a8 holds both changes. These trials are run 35.

3. Run 36, sign-off of commit bd563a8
=====================================

Commit bd563a8 was cloned afresh with an empty build folder, beside the
locked limits, and ``make signoff`` was called. ``signoff run --release``
ran at each level once its sign-off had ended.

.. table:: Verdicts of run 36

   ===========  ==============================  =========================================
   Level        Run                             Verdict
   ===========  ==============================  =========================================
   quinoa_lane  ``make signoff``, sign-off      SIGNOFF PASS, 29 passed, 1,011 s
   quinoa_lane  ``signoff run --release``       SIGNOFF PASS, 30 passed, 767 s
   quinoa_mbe   ``make signoff``, sign-off      SIGNOFF PASS, 30 passed, 1,598 s
   quinoa_mbe   ``signoff run --release``       SIGNOFF PASS, 31 passed, 1,327 s
   ===========  ==============================  =========================================

The top's setup slack was +0.789 ns and its hold slack +0.085 ns. Its
drop in the ``rate`` run at the slow corner was 0.700% on VDD and 0.619%
on VSS, against 0.813% and 0.730% in run 33, and the sum of both levels
at 1.25 times that run was 0.928% on VDD. The global route had 3 edges one
track over after the first route and 2 after the repairs, and the top's
merged GDS passed sign-off's drc, density included.

The release rule's proof ran with the engine of run 33 and was stopped
undecided once the power stream had ended, and ``check-release-fault``
stopped at its patch, as it had in run 33. Both are mended by the commits
of run 34, so ``make signoff`` was stopped there and run 37 took the
merged commit. ``check-peak-power`` and ``check-handoff-sdc`` were then
run in the same build: both passed. A ``make`` call in that build with
other lane-view settings routed the top again from the clock tree stage,
and the DEF's components, nets and wires came out unchanged.

.. code-block:: text

   pass share slow rate quinoa_mbe VDD: 0.700% at clkbuf_leaf_0__00389_, 0.875% at 1.25 times, against at most 0.8%
   pass share slow rate quinoa_mbe VSS: 0.619% at _45477_, 0.774% at 1.25 times, against at most 0.8%
   pass drop slow rate VDD: 0.928% at u_lane0 against at most 2.0%, 1.25 times the top's 6.782 mV and the lane's 1.232 mV
   peak power check passed at slow typical
   hand-off sdc check passed: 12 sessions, every port slack and every path group's worst slack within 5.0 ps of sign-off's
