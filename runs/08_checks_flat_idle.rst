.. ==========================================================================
.. 08_checks_flat_idle.rst
.. Chain ends, flat timing and idle power checks
.. ==========================================================================

=============================================
Run 08: chain ends, flat timing and idle power
=============================================

The stitching was changed so that every scan chain ends on a register
with its domain's reset, which closes the reset check on the placed
netlists. Two new checks were written and tried on the placed netlists:
flat timing across the hierarchy and standard-cell idle power against the
workload. The routed netlists and their parasitics do not exist yet, so
both ran on placement estimates, and their figures are estimates only.

1. Chain ends
=============

Run 06 found ``scan_out`` unknown after reset for 18 of the 20 chains,
because stitching by location left data registers without a reset at the
chain ends. Stitching now finds the reset that most flops of a domain use
(``rst_n`` in the lane, the synchronized core reset and ``hresetn`` at the
top) and moves the flop with that reset nearest to the chain's output
port to the end of the chain. Synchronizer stages are never moved, so
every first stage is still followed by its own second stage. A flop that
already drives a port is passed over. The first version of the change
picked ``u_output_queue.g_slot[0].entry[0]``, which drives ``pixel_data[0]``,
and joined two lane ports on one net, which the flat timing check then
reported as a net with partial parasitics.

The chains kept their lengths. Four lane chains, two of the top's three
``clk`` chains and none of its ``hclk`` chain needed a new end, for
example ``u_window_address.bank_write[1]`` (lane chain 0) and
``u_load_spine.g_port[0].port_valid`` (chain 16). The placement timing
before and after the change is given below.

.. table:: Placement timing at the slow corner

   ===========  ================  ==============  ==============
   Level        Stage             WNS ns before   WNS ns after
   ===========  ================  ==============  ==============
   quinoa_lane  global placement  +1.039          +1.039
   quinoa_lane  detailed place    +0.727          +0.727
   quinoa_mbe   global placement  -0.023          +0.014
   quinoa_mbe   detailed place    +0.205          +0.298
   ===========  ================  ==============  ==============

TNS is zero in every row. The top moves by a few tens of picoseconds
with the lane's timing view, which changed with the lane's chain order.
The make targets below passed on the new placement, and the row
``reset_x_placed`` was removed from the pending list.

.. table:: Checks after the change

   ========================  ====================================================
   Make target               Result
   ========================  ====================================================
   check-lane-floorplan      pass, chains of 929, 928, 929 and 928 flops
   equiv-lane-place          equivalent, 11 s
   check-top-floorplan       pass, top chains of 1,636, 1,635, 1,635 and 598
   check-scan-shift          pass, 4 lane chains and 20 top chains
   check-reset-x             pass on RTL, synthesized and placed netlists
   ========================  ====================================================

2. Flat timing
==============

``check-flat-timing`` links the lane's final netlist into all four lane
instances of the top's final netlist, reads each level's SPEF (the lane's
four times, with ``-path u_laneN``) and the top's functional constraints,
and propagates the clocks. Setup is taken at the slow corner and hold at
the fast corner, each in a session with one corner loaded. The check
fails on negative slack, on a SPEF that the reader refuses, and on any net
with a load that lacks parasitics in whole or in part. Drivers without a
load are counted and left out (the 26 here are unused input ports such as
``cmd_data[63:52]`` and one unloaded inverter in each lane). Its inputs are
the make variables ``FLAT_LANE_NETLIST``, ``FLAT_TOP_NETLIST`` and
``FLAT_{LANE,TOP}_SPEF_{SLOW,FAST}``.

``check-flat-timing-placed`` is the trial on the placed netlists. Each
level's wires are estimated once from its placement and written as SPEF,
which serves both corners, and clocks stay ideal, since there is no tree.
Its output is labelled as an estimate. The results are given below.

.. table:: Flat timing on the placed netlists (estimate)

   ======  ===============  ========  ==========  ========  ======
   Check   Corner           WNS ns    TNS ns      Failing   Time s
   ======  ===============  ========  ==========  ========  ======
   setup   slow_1p08V_125C  +0.245    0.000       0         46
   hold    fast_1p32V_m40C  -0.286    -122.894    892       62
   ======  ===============  ========  ==========  ========  ======

The worst setup path is the release of the core reset into the lanes'
output queues. The hold failures are led by the lanes' SRAM data pins::

   FAIL hold at fast_1p32V_m40C: WNS -0.286 ns, TNS -122.894 ns, 892 endpoints failing,
     worst u_lane1/u_window_address.write_data[22]$_DFFE_PP_/Q to
     u_lane1/u_source_window.g_bank[0].u_sram.u_macro/A_DIN[22]

No hold repair has run at this stage, so the hold result is expected, and
it is the figure to beat once the routed databases exist.

The extracted mode was then run on the routed databases that exist now:
the finished top, routed against the placed lane's views, and the routed
lane's hand-off netlist and SPEFs, both from before the change of chain
ends. The top's netlist was written from its finished database for this
run. Every net with a load was annotated, and the 2,370 drivers without a
load were spare cells and unused input ports. Hold passes with +0.013 ns
at the fast corner (lane 1's BIST write data into an SRAM). Setup fails
on one endpoint, by -0.141 ns at the slow corner::

   u_lane3/u_work_queue.port_data[76]$_DFFE_PP_/CLK   2.168
   u_lane3/hold6137/X (sg13g2_dlygate4sd1_1)            3.215
   rebuffer3600 .. rebuffer9629 (five sg13g2_buf_2)      6.230
   scan_out[15] (out)                                   6.255   required 6.114

Lane 3's chain end reaches the west edge through a hold delay cell in the
lane and five small buffers across the top, against the 3.3 ns output
budget that the functional constraints give ``scan_out``. Each run took
about 115 s. The miss is listed as ``flat_timing`` in the pending list.

The check was seen to fail on five bad inputs:

.. table:: Flat timing on bad inputs

   ==============================================  =========================================================
   Input                                           Result
   ==============================================  =========================================================
   ``clk`` period cut to 5.0 ns                    setup WNS -1.992 ns, 4,684 endpoints failing
   top SPEF missing                                make stops, no rule for the file
   top SPEF empty                                  top parasitics not found or empty
   top SPEF cut in the middle of a net             reader syntax error at line 631,912
   lane SPEF with 10,000 of its 20,373 nets        41,492 nets with loads lack parasitics
   ==============================================  =========================================================

3. Idle power
=============

``check-idle-power`` runs the testbench's ``idle`` and ``workload`` runs
on the top's final netlist with the lane's netlist in every instance. The
cells are read from the slow Liberty, and the clock gates from the
Liberty state table (``scripts/cell_models.tcl``), so their gating is
real. Each run writes SAIF between its ``FIGURE`` markers. The markers are
taken from the same run on the RTL, and the netlist run must print them
at the same times. Power is reported at the typical corner with the
functional constraints, and the SRAMs are left out. Every standard-cell
pin must take its activity from the run. The limit is idle at most 15% of
the workload.

``check-idle-power-placed`` is the trial on the placed netlists, with
wires estimated from placement. The placed netlists have no clock tree,
so the tree's own power is missing from both figures. The check was then
run on the routed databases of section 2, with their extracted typical
parasitics and their clock trees. The windows are 829.6 to 30,457.6 ns
(idle) and 19,502.6 to 116,267.7 ns (workload, at 31.75 Mpixel/s). The
results are given below.

.. table:: Idle power against the workload

   ========================  ========  ========  ========  ========  =====
   Netlists                  Run       Cells mW  Clock mW  SRAMs mW  Ratio
   ========================  ========  ========  ========  ========  =====
   placed (estimate)         idle      23.099    0.014     0.002     0.275
   placed (estimate)         workload  84.119    6.766     7.875
   routed                    idle      33.334    9.831     0.002     0.254
   routed                    workload  131.365   41.345    80.268
   ========================  ========  ========  ========  ========  =====

The clock column is part of the cells' figure. The netlist runs took 10
to 17 s (idle) and 517 to 550 s (workload), and each power session about
a minute. Both ratios miss the limit of 0.15, so the check fails. The
lanes' clocks are stopped in the idle window, but about 4,000 flops of the
top are clocked in every cycle and give 23.5 mW of the idle figure (the
load spine 1,184, the coefficient banks 1,167, the dispatcher 970, the AHB
slave 589 on ``hclk`` and the pixel merge 136), and the top's free-running
clock tree adds 9.8 mW. The top's netlist holds 7 clock gates against 592
in each lane, so most of its enabled registers, such as the 1,152
coefficient bank flops, have no leaf gate. The miss is listed as
``idle_power`` in the pending list.

The check was seen to fail on two bad inputs, with its steps run by hand
on the placed netlists. With a clock gate model whose output follows the
clock, idle rose to 129.873 mW and the ratio to 1.544. A scope that names no instance of the SAIF stopped the power step::

   idle power: no pin took its activity from .../idle.saif under quinoa_mbe_tb/dutt

4. Sign-off target
==================

``make signoff`` builds the lane to its hand-off views, then the top
against those views, runs the project's own checks (with the scan shift
on the final netlists) and the sign-off command for each level. It runs
every check even after a failure and fails at the end with the list of
those that failed. It was not run here. The scan shift passed on the
routed lane's hand-off netlist, which the target gives it.

5. Not checked
==============

No netlist of the finished top exists in the flow yet. ``FLAT_TOP_NETLIST``
defaults to ``10_finish.v`` in the top's layout folder, which the top's
finishing stage must write without filler and decap cells, as the lane's
hand-off does. The top's parasitics are taken from its detailed route
(``9_droute.{slow,fast,nominal}.spef``), since finishing adds filler
alone. The routed runs above used a top that was routed against the
placed lane's views and both levels' chains from before the change, so
their figures stand only until the flow runs end to end. The placement
estimates come from the platform's layer RC file, which breaks the
extraction set-up rules (``extraction_setup`` in the pending list).
