.. ==========================================================================
.. 19_peak_power.rst
.. Power of the 7-tap runs and drop at the peak
.. ==========================================================================

=====================================================
Run 19: power of the 7-tap runs and drop at the peak
=====================================================

The results document took the ``workload`` run as the peak for the static
drop limit, which applies at 1.25 times the peak. Mixes near 7 taps keep
the lanes nearly as busy and run the per-pixel units about twice as often,
and the estimate of run 11 put such a stream at 212.3 mW against the
workload's 190.5 mW. No run measured it. The ``rate`` run and the
alternating part of the ``correlated`` run now print power windows (commit
88d21e2), and the power check measures them on the final netlists and
scales sign-off's drops by the largest power (commit b6b3066, make target
``check-peak-power``). The ``rate`` run is the peak at 1.006 times the
workload, and 1.25 times its summed drop is 1.060% on VDD against 2%.

1. Method
=========

The build folder was a copy of the one of run 18, whose final netlists,
parasitics and sign-off reports are those of run 11. The windows were taken
from the RTL runs and the activity from the same runs on the top's final
netlist with the lane's hand-off netlist in all four instances, as for the
idle check. The ``alternating`` window belongs to the ``correlated`` run,
which the make fragment names for it. Every cell pin took its activity from
the run in each of the four runs.

The power step now writes the SRAMs' power, each lane's power and the power
of each unit, summed over the cells whose names carry the unit after
synthesis. The cells must add up to the report's total within 0.1%. The
peak check reads the sign-off reports of both levels (run 11), forms the
summed drop at each lane as the results document does, and scales the
top's part by the block's power and the lane's part by the lane's power
against the workload's. It fails if the sign-off workload window differs
from the check's.

The netlist runs took 600 s (``rate``, three threads), 468 s
(``workload``), 11 s (``idle``) and 1,504 s (``alternating``), and each
power session about four minutes, 48 s of it in the breakdown by unit. The
``alternating`` run is long, because its window ends at 395 us.

A first attempt named the netlists on the make command line with ``-o``.
Make then still rebuilt their prerequisites, and the lane's synthesis and
layout stages 1 to 7 ran again in the copied folder before they were
stopped. The outputs were byte for byte those of the copy, and the folder
was restored from it. The check was then run with the netlist and
parasitic variables pointing at the same files by absolute path, which make
does not rebuild.

2. Results
==========

The check's lines read::

   power workload: 189.874 mW, cells 109.606 mW, SRAMs 80.268 mW, 1.000 times the workload's
   power rate: 191.069 mW, cells 117.233 mW, SRAMs 73.837 mW, 1.006 times the workload's
   power alternating: 175.882 mW, cells 108.285 mW, SRAMs 67.596 mW, 0.926 times the workload's
   peak: the rate run
   pass drop VDD: 1.060% at u_lane0 against at most 2.0%, 1.25 times the top's 8.592 mV x 1.006 and the lane's 1.521 mV x 1.006
   pass drop VSS: 0.936% at u_lane3 against at most 2.0%, 1.25 times the top's 8.001 mV x 1.006 and the lane's 0.929 mV x 1.006
   peak power check passed

The figures before and after this run are compared below (typical corner,
project's SRAM model).

.. table:: Peak before and after

   ============================  ==================================  ==================================
   Figure                        Run 11                              Run 19
   ============================  ==================================  ==================================
   Peak run                      ``workload``, by definition         ``rate``, measured
   Peak power                    190.5 mW (sign-off's workload)      191.07 mW (power check)
   7-tap stream                  212.3 mW, estimate                  205.2 mW, bound from ``rate``
   Summed drop at 1.25 x peak    1.053% VDD, 0.930% VSS              1.060% VDD, 0.936% VSS
   Same with the 7-tap figure    1.174% VDD                          1.139% VDD
   ============================  ==================================  ==================================

The ``rate`` run's standard cells draw 7.0% more than the workload's and its
SRAMs 8.0% less. Its lanes are busy in 93% of the cycles (62.84 Mpixel/s at
8 cycles a pixel over four lanes), so the SRAMs and per-tap units fall by
about as much as the per-pixel units rise. The per-pixel units rose 1.37
times at the top and 1.55 times in the lanes, for 1.98 times the pixels.
The ``idle`` and ``workload`` figures came out exactly as in run 11, and
``check-idle-power`` passed again at 0.100. The tables are in the results
document, sections 4.2 and 4.3, printed by ``scripts/ir_summary.py``.

3. Bad inputs
=============

The check was seen to fail on each of the inputs below. The first two went
through ``make check-peak-power`` with ``PEAK_SIGNOFF`` set to a folder
outside the project, and the others through the script on a copy of the
check's folder.

.. table:: Peak check on bad inputs

   ===============================================  ==========================================================
   Input                                            Result
   ===============================================  ==========================================================
   the top's VDD drops of run 11 times 2.2          ``FAIL drop VDD: 2.141% at u_lane0 against at most 2.0%``
   no sign-off folder                               ``peak power: missing or empty: .../quinoa_lane/report.json``
   a top folder from ``--only design,bench``        ``peak power: missing or empty: .../power/instances.tsv``
   sign-off's workload start set to 18,517.5 ns     ``FAIL window: sign-off's workload start is 18517.5 ns``
   the ``rate`` run's figures doubled               ``FAIL drop VDD: 2.120% at u_lane0``, peak ``rate``
   ``sram_w n/a`` in the ``rate`` figures           ``peak power: unparsed line in .../rate/power.txt``
   no ``alternating`` figures                       ``peak power: missing or empty: .../alternating/power.txt``
   ===============================================  ==========================================================

With the top's VDD drops times 2.0 the check still passed at 1.961%.

4. Testbench on sign-off
========================

The testbench still passes with the new markers::

   signoff run signoff/quinoa_mbe.toml --only design,bench --out build/signoff/peak_bench -D handoff=build/quinoa_lane/handoff -j 4
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 17 s
   figures: ... bench_rate_start_ns=18518 bench_rate_end_ns=1.1629e+05 ... bench_alternating_start_ns=1.4578e+05 bench_alternating_end_ns=3.9542e+05 ...

The four new figures are not in runs/signoff.csv yet. Sign-off's record
check will ask for them, and they are to be written at the next recorded
sign-off run.

5. Not checked
==============

- A stream at 7 taps on every pixel. It is bounded at 205.2 mW from the
  ``rate`` run, not run.
- A drop solved at the ``rate`` run's activity. The drop is the workload's,
  scaled by power, which holds for the total current but not for a change
  in where the current is drawn. The ``rate`` run draws 7.1 mW more at the
  top, in the spine between the lanes, and 5.9 mW less in the lanes.
- The lane's own drop at each lane's activity. It is solved once with lane
  0's workload activity.
- ``make signoff`` with the new check. The target now simulates two more
  runs on the netlists, which adds about 35 minutes, and it was not run.
- The lane-level sign-off configuration, which was not rerun.
