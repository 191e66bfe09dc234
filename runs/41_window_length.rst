.. ==========================================================================
.. 41_window_length.rst
.. Windows of the wrong length, and sign-off
.. ==========================================================================

==================================================
Run 41: windows of the wrong length, and sign-off
==================================================

The interface specification (section 3.1) states what the block does with
a window whose length disagrees with its command's ``small`` bit, and no
test covered it. Commits c94483f to 0cf53ed add three groups to the end of
the ``core_reset`` run, with every command of a group accepted before its
first window is sent, so that the framing is fixed:

- Two small commands are sent 128-beat windows, one followed by a full
  window and one by a small one. Their pixels must come from the first 64
  beats sent, each of the last 64 beats must be taken in one cycle, and the
  windows after them must load as usual.
- A full command is sent 64 beats and is followed by three commands. Its
  pixels must come from its 64 beats and the first 64 beats of the next
  window. The three later tiles must give no pixel, their windows must
  drain with ``win_ready`` high, and the core reset must find exactly three
  tiles in flight. Traffic of both window sizes after the reset must be
  right.
- As above, with a later window carrying the tag of the command whose
  window was taken. That command must load it and give the pixels of those
  beats, and the two tiles behind it stall until a reset with two in
  flight.

The case writer computes each tile's pixels from the beats that it takes
out of the windows as sent, and checks its own framing against the
testbench's rule for discarded beats. Each new check was seen to fail once
on a wrong expectation in both simulators (pixel mismatches, a pixel of a
tile without a window, a wrong in-flight count at the reset, and
``win_ready`` low on a beat that no command takes), and the case writer
stopped on a wrong framing rule. The RTL agrees with the specification in
every group. The run now takes 32,405 cycles, against 20,624.

Run 41 is ``make signoff`` on a fresh clone of commit ef0bb60, followed by
``signoff run --release`` at both levels.

.. code-block:: text

   SIGNOFF PASS quinoa_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   sign-off of quinoa_lane took 772 s
   SIGNOFF PASS quinoa_mbe: 30 passed; not applicable: frozen, rebuilt, faults, record
   sign-off of quinoa_mbe took 1734 s
   OPEN full window rate: heavy_run_full_mpix_s 60.36 Mpixel/s in 2 logs, against the active rate of 62.2, listed as full_window_rate in signoff/pending
   signoff passed: both levels and every own check
   SIGNOFF PASS quinoa_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS quinoa_mbe: 31 passed; not applicable: frozen, rebuilt, faults

``make signoff`` took 4,470 s. Both final DEFs are byte for byte those of
run 37, and every figure that sign-off recorded equals runs/signoff.csv.
The top's testbench passed on the RTL and on both netlists, the gate
simulation in 790 s against 640 s in run 39. The mutant results are those
of run 39: 26 of 30 caught at the top, with survivors 7, 14, 20 and 28, so
the new groups catch none of them.

.. table:: Run 41 against run 39

   ==========================  ========  ========
   Figure                      Run 39    Run 41
   ==========================  ========  ========
   ``core_reset`` cycles       20,624    32,405
   Top gate simulation         640 s     790 s
   Top mutants caught          26 of 30  26 of 30
   Top lines covered           99.8%     99.8%
   ==========================  ========  ========

Not checked: the groups cover windows of the wrong length only with every
command accepted first. Windows still unsent at a core reset are not judged,
because the framing starts again after it.
