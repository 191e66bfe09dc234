.. ==========================================================================
.. 34_release_rule.rst
.. Release rule proved on the 16-item lane
.. ==========================================================================

==============================================
Run 34: release rule on the 16-item work queue
==============================================

With the 16-item work queue of commit bcffb3c, ``check-release-rule`` was
undecided. The reachability step stood in frame 21 with over 5,000 lemmas
when its 3,600 s ran out (run 33), where the 8-item lane had been proved
in 234 s. Run 34 decides the rule at commit 186bfb8 without a change to the
RTL or to the rule's assumptions.

1. Cause
========

The rule's invariant is inductive over one cycle, so a proof needs no
lemma beyond it. It read the 16 queue entries out by age through the read
pointer and compared each pair of the 20 items in the lane. In that form
the induction step was too hard for the solvers. yosys-smtbmc with yices
did not finish it in 900 s, nor Yosys's ``sat -tempinduct`` in 600 s.
The reachability step only learns clauses that block bad states, so it
had to rebuild the invariant one cube at a time.

2. Fix
======

The invariant now compares the queue entries where they stand, each with
its age counted from the read pointer (commit 1897339). It states the same
thing as before. The check runs a base case over the first two cycles
from reset, with the assumptions shown to be satisfiable, and the
one-cycle induction step, both with yices on the same netlist as the AIG
(commit 186bfb8). Only two passes count as a proof. Anything else hands
the model to the former reachability run, which finds a trace or fails
the check.

The fault patch no longer applied to the stepper that steps the first tap
on take, so ``check-release-fault`` stopped at the patch. It was ported
with the same fault (commit 83a1793).

3. Results
==========

The figures below come from ``make check-release-rule`` and ``make
check-release-fault`` at commit 186bfb8.

.. table:: Release rule before and after

   =================================  =========================  ================================
   Check                              Before                     Run 34
   =================================  =========================  ================================
   Induction step, yices, by age      not finished in 900 s      n/r
   Induction step, yices, in place    n/r                        passed in 25 s
   Reachability step alone            frame 21 after 3,600 s     frame 22 after 400 s (stopped)
   ``check-release-rule``             undecided after 3,600 s    proved after 27 s
   ``check-release-fault``            stopped at the patch       differs in frame 70 after 2 s
   =================================  =========================  ================================

.. code-block:: text

   release rule, lane: proved after 27 s, by induction, logs in build/release_proof/lane
   release rule proved on the lane
   release rule, fault: differs after 2 s, exit 0, logs in build/release_proof/fault
   release fault caught: proof differs, and every assertion fired

On the fault copy the induction step fails at once, and the reachability
step finds the trace in frame 70, after a full quarter of beats has
arrived. The workload run on that copy fired the lane's
``release_written`` and the dispatcher's ``release_loaded``,
``queue_limit`` and ``queue_free``.

The mutant proofs keep their reachability engine and were not run again.
