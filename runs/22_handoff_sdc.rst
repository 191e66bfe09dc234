.. ==========================================================================
.. 22_handoff_sdc.rst
.. Hand-off SDC that a plain reader takes
.. ==========================================================================

======================================
Run 22: hand-off SDC that stands alone
======================================

Both SDC files of each hand-off folder were copies of the level's own
constraints. These source constraints/clock_arrival.tcl, which loads the
sign-off command's sdc.tcl through ``PATH``, so a timing tool without the
sign-off command stopped at clock_arrival.tcl and read no constraint. Commit a8ded9d
replaces the copies with one generated SDC for each mode and corner, in
which the clock arrival at the port registers stands as numbers. Commit
ec83855 adds ``check-handoff-sdc``, which holds the port slacks of these
files to those of sign-off's own run.

1. Method
=========

The build folder was a copy of the one of run 21. Since the make fragments
had changed, ``make handoff`` ran every layout stage of both levels again
from the floorplan. The final DEFs, the netlists and the timing views came
out byte for byte those of the copy. Sign-off's timing was then run afresh
on both levels, with the commands below.

.. code-block:: text

   signoff run signoff/quinoa_lane.toml --only timing --out build/signoff/sdc_lane
   signoff run signoff/quinoa_mbe.toml --only timing --out build/signoff/sdc_top -D handoff=build/quinoa_lane/handoff

Both runs gave SIGNOFF PARTIAL with all eight groups of the timing checks
passed, in 191 s and 391 s. Setup slack was +0.693 ns in the lane and
+0.635 ns at the top, and hold slack +0.026 ns and +0.078 ns, as in run 21.
The check was then run on both hand-off folders against these two runs.

.. code-block:: text

   make check-handoff-sdc HANDOFF_SDC_LANE_RUN=build/signoff/sdc_lane HANDOFF_SDC_TOP_RUN=build/signoff/sdc_top

2. Cause and fix
================

An SDC that still sources clock_arrival.tcl stops in a session whose
``PATH`` holds no sign-off command. The check reported this on a copy of the lane's
folder with the old copies in place of the generated files.

.. code-block:: text

   quinoa_lane.func.slow_1p08V_125C: FAIL session: reading the hand-off views: Error: quinoa_lane.func.slow_1p08V_125C.sdc, 47 clock arrival helper not found: no sign-off command on PATH
   FAIL session: quinoa_lane.func.slow_1p08V_125C: exit 1, no pass line, log build/checks/bad_sdc/work_sourcing/quinoa_lane.func.slow_1p08V_125C.log
   FAIL sessions: 6 of 12 sessions compared their port slacks
   hand-off sdc check FAILED: 7 faults, logs in build/checks/bad_sdc/work_sourcing

Sign-off's effective SDC shows what the clock arrival procedures give the
timer. Every port delay counts from the clock pin of one register, which sign-off's facts
name with its arrival. The lines of the lane's run at the slow corner are
shown below.

.. code-block:: text

   set_input_delay 1.500000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_work_queue.items[1][62]$_DFFE_PP_/CLK}] [get_ports {bist_start}]
   reference  clk  u_work_queue.items[1][62]$_DFFE_PP_/CLK  1.061357

The timer takes the late arrival at the reference pin for a setup or
recovery check and the early one for a hold or removal check, on input and
output ports alike, and gives such a path no credit for clock
reconvergence pessimism. Sign-off's own report of the lane's worst
recovery path from ``rst_n`` shows the credit as zero, while register paths
of the same report get 31 to 42 ps.

.. code-block:: text

   0.0567    0.0007    1.1144 ^ u_work_queue.items[1][62]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
             2.5000    3.6144 ^ input external delay
            -0.2200    8.1543   clock uncertainty
             0.0000    8.1543   clock reconvergence pessimism
                       1.4423   slack (MET)

An input delay of the budget plus the late arrival in ``-max`` and the
early arrival in ``-min``, and an output delay of the budget less them,
therefore time every port as the reference pin does, with no credit lost.
scripts/handoff_sdc.tcl reads the level's constraints in a router session
of one corner on the final database, writes them out with every object
named, and turns each such delay into a number from the clock's ideal
edge. Ports that share a delay share a line.

The first files took the arrivals on the package's own parasitics, which
the router extracts. Every port slack then moved by the same amount, up to
8.9 ps in the lane and 37.3 ps at the top, and eight of the twelve sessions
failed. The router's extraction reads 214.40 pF of net capacitance in the
lane at nominal, against 207.36 pF in sign-off's. The open extractor,
given the final DEF, the kit's LEFs and the platform's rules, wrote a SPEF
identical to sign-off's in every line below the header, at both levels.
scripts/sdc_parasitics.tcl now extracts the final DEF in that way for the
generator. The SPEF files of the package stay the router's.

The generator's reference pin is not always sign-off's, because the
router's session measures each register's distance from the mean by
another route, and many registers lie within a fraction of a picosecond of
it. At the lane's slow corner sign-off took
``u_work_queue.items[1][62]``, whose late arrival is 1.1144 ns, and the
generator ``u_interpolate.g_component[1].blend_bottom[5]``, at 1.1142 ns.

3. Results
==========

The worst port slack difference of each session is listed below, for the
copied files, for the first generated files and for the files of commit
a8ded9d. Ports are those with a port slack on both sides. A difference is
the hand-off SDC's slack less sign-off's.

.. table:: Hand-off SDC against sign-off, before and after

   ===========  ======  =======  ===============  ====================  ====================
   Level        Mode    Corner   Copies           Router's parasitics   Open extraction
   ===========  ======  =======  ===============  ====================  ====================
   quinoa_lane  func    slow     not read         368 ports, +8.9 ps    368 ports, +0.2 ps
   quinoa_lane  func    typical  not read         368 ports, -4.8 ps    368 ports, -0.0 ps
   quinoa_lane  func    fast     not read         368 ports, -2.5 ps    368 ports, -0.0 ps
   quinoa_lane  shift   slow     not read         368 ports, -8.9 ps    368 ports, +0.2 ps
   quinoa_lane  shift   typical  not read         368 ports, -4.8 ps    368 ports, -0.0 ps
   quinoa_lane  shift   fast     not read         368 ports, -2.5 ps    368 ports, +0.0 ps
   quinoa_mbe   func    slow     not read         439 ports, -37.3 ps   439 ports, -0.3 ps
   quinoa_mbe   func    typical  not read         440 ports, -22.3 ps   440 ports, -0.3 ps
   quinoa_mbe   func    fast     not read         439 ports, -13.5 ps   439 ports, -0.1 ps
   quinoa_mbe   shift   slow     not read         439 ports, +37.3 ps   439 ports, +0.3 ps
   quinoa_mbe   shift   typical  not read         440 ports, +22.3 ps   440 ports, +0.3 ps
   quinoa_mbe   shift   fast     not read         439 ports, +13.5 ps   439 ports, +0.1 ps
   ===========  ======  =======  ===============  ====================  ====================

The copies needed the sign-off command in every session, and the
generated files need nothing beside them. The check's summary of the final files reads as
below.

.. code-block:: text

   compared quinoa_lane func slow_1p08V_125C: 368 ports (292 inputs, 76 outputs), 3689 slacks, worst difference +0.2 ps (work_data[82] max at u_work_queue.port_data[82]$_DFFE_PP_/D)
   compared quinoa_mbe func slow_1p08V_125C: 439 ports (313 inputs, 126 outputs), 2859 slacks, worst difference -0.3 ps (win_tag[1] max at clockgate$_245/GATE)
   hand-off sdc check passed: 12 sessions, every port slack within 5.0 ps of sign-off's

The check took 2 min 42 s, and 3 min 45 s on a busier machine. Commit
4575b58 lists the input files of each SDC one to a line in its header,
and its files gave the same figures. They hold 59 kB in the lane and
225 kB at the top, since the top's exceptions name each of their 578
registers.

4. Check on bad input
=====================

Beside the copies of section 2, the check was run on two more damaged
copies of the lane's folder. One output delay group of the functional
file at the slow corner was raised by 6 ps, and in another copy
``pixel_ready`` was left out of both of its delay lines. Both failed, and
the first lines of each report are shown below.

.. code-block:: text

   quinoa_lane.func.slow_1p08V_125C: FAIL slack: busy max at busy: 1.956719 ns here, 1.962895 ns in sign-off, -6.2 ps apart
   quinoa_lane.func.slow_1p08V_125C: FAIL missing: pixel_ready: no max path from pixel_ready to u_output_queue.g_slot[1].entry[12]$_DFFE_PN0P_/D with the hand-off SDC
   FAIL ports: pixel_ready has a port slack in sign-off and none with the hand-off SDC

Both reports ended with ``hand-off sdc check FAILED``, and make stopped
with an error. The other eleven sessions of each passed.

5. Not checked
==============

The files were read by OpenSTA alone, and by no reader that does not take
Tcl, for which the line breaks inside the long port lists may matter. The
package's SPEF files are still the router's extraction, so a flat analysis
with them and the hand-off SDC reads the ports up to 37.3 ps apart from
sign-off (doc/integration.rst, section 7.1). Only the timing groups of
sign-off were run on this build, and ``make signoff`` was not run with the
new check in it.
