.. ==========================================================================
.. 20_latency.rst
.. Lane latency measured at the lane ports
.. ==========================================================================

==========================================
Run 20: lane latency at the lane's ports
==========================================

The specification listed the top testbench's ``latency`` run as the check
of the N + 16 lane latency, but neither testbench measured latency. Commit
114ac8b adds a ``latency`` run to the lane testbench (tb/quinoa_lane_tb.sv)
and to the lane's extra bench in signoff/quinoa_lane.toml. The RTL was not
changed.

1. Method
=========

The run reads the lane's ports alone, so it runs on the netlist too. The
take of a work item is the cycle before its ``work_credit`` pulse, which
the lane asserts in the cycle after the stepper takes the item. This holds
for every item, including those that waited in the queue behind others or
behind window beats. Pixels leave in take order, and the run checks each
pixel's index against the next item taken. With ``pixel_ready`` held high,
a pixel is valid at the port in exactly one cycle, and its latency is that
cycle less the take. It must be at most N + 16.

An item offered into a quiet lane (``busy`` low, nothing in flight, no
beats) must be taken two cycles after its ``work_valid`` cycle. This ties
the credit to the take, so that a lane that pulsed the credit early could
not hide latency.

The run sends, in order:

* six window beats, then one item at a time into a quiet lane, for 1 to
  16 taps in each window shape (32 items);
* 16 items of 1 tap and then 16 of 1 and 16 taps mixed, in consecutive
  cycles while the lane holds a credit (32 items);
* 32 items of mixed tap counts from 1 to 16, 16 in each shape, while 40
  window beats for the other half go out in every cycle that
  ``load_ready`` granted two cycles earlier.

The command was::

   signoff run signoff/quinoa_lane.toml --only design,bench,coverage --out build/signoff/latency_lane

2. Results
==========

Sign-off gave PASS for design, bench and coverage, with line coverage at
99.5% and branch coverage at 98.7%::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 20 s
   PASS  coverage     3 of 3 items passed, 23 s

The lane testbench's runs are built and run by the coverage check, which
ran ``busy`` and ``latency`` to BENCH PASS. The ``latency`` run ends at
14 us of simulated time in 0.01 s, so the benches stay well inside their
40 s. Its measured latencies are listed below.

.. table:: Latency from the take to the pixel at the port

   ====  ======  ==========  ==========
   N     Pixels  Shortest    Longest
   ====  ======  ==========  ==========
   1     36      N + 12      N + 12
   2     4       N + 12      N + 12
   3     4       N + 12      N + 12
   4     2       N + 12      N + 12
   5     4       N + 12      N + 12
   6     2       N + 12      N + 12
   7     4       N + 12      N + 12
   8     2       N + 12      N + 12
   9     4       N + 12      N + 12
   10    2       N + 12      N + 12
   11    2       N + 12      N + 12
   12    4       N + 12      N + 12
   13    2       N + 12      N + 12
   14    2       N + 12      N + 12
   15    2       N + 12      N + 12
   16    20      N + 12      N + 12
   ====  ======  ==========  ==========

Every pixel took N + 12 cycles, as the lane stages add up, with 4 cycles
of margin. A copy of the testbench that printed every item showed waits
of up to 84 cycles from the handshake to the take (1-tap items behind
eight reserved output entries, and items behind window beats), and none
of that wait reaches the pixel once the item is taken.
From the handshake, an item offered into a quiet lane gave its pixel
N + 14 cycles later.

The run was also built with the simulator on the flattened final netlist
that the lane's last full sign-off run had simulated, with the cell models
of that run. It passed from three random starts and from all ones, with
the same latencies, and ``busy`` passed on it too.

3. Seen to fail
===============

The run was seen to fail on each of the bad inputs below, built in the
build folder and not committed.

.. table:: Latency run on bad inputs

   ==========================================  ===================  ==============================================================
   Input                                       Result               First error
   ==========================================  ===================  ==============================================================
   bound of N + 11 in the testbench            BENCH FAIL           item 0 of 1 taps valid at the port N + 12 cycles after its take
   4 registers added before the output queue   BENCH PASS, N + 16   none, the bound is met exactly
   5 registers added before the output queue   BENCH FAIL           item 0 of 1 taps valid at the port N + 17 cycles after its take
   a second work port register                 BENCH FAIL           item 0 offered into a quiet lane taken 3 cycles after its handshake
   ==========================================  ===================  ==============================================================

The added registers delay both ``pixel_complete`` and the pixel between
the normalizer and the output queue. The RTL's own latency assertion was
kept on the normalizer's output in these copies, so only the testbench
could see the delay. The work port copy also tripped the ``busy`` check.

4. Not checked
==============

* Sign-off lists only the top testbench's runs under bench. The lane
  testbench's runs are run by coverage and mutants, and the last full
  sign-off run's gate-level logs hold only the top testbench's runs. The
  netlist run above was made by hand and is not part of sign-off.
* The run holds ``pixel_ready`` high, as the requirement states the limit
  without backpressure. In the top, the pixel merge grants a lane at most
  every other cycle, and the cycle model gives up to N + 21 at the lane
  port in the top's ``latency`` run (run 12). That wait was not measured
  in the RTL.
* A pixel is counted from its take. The wait in the work queue before the
  take is unbounded by the requirement and is not checked.
