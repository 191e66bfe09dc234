.. ==========================================================================
.. 10_lane_signoff_rerun.rst
.. Lane sign-off after the chain-end change
.. ==========================================================================

==========================================
Run 10: lane sign-off after the chain ends
==========================================

The stitching change of run 08 ends every lane chain on a register with
``rst_n`` (for example ``u_window_address.bank_write[1]`` on chain 0). The
lane was rebuilt from its stitched placement through clock tree, routing
and finish at commit 3b906b6 and given the whole sign-off again (make
target ``lane-signoff``).

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  lvs          10 of 10 items passed, 826 s
   PASS  routing      6 of 6 items passed, 1675 s
   FAIL  record       21 of 22 items passed, 0 s
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_alternating_mpix_s, bench_ramp_mpix_s
   SIGNOFF FAIL quinoa_lane (not signed off): 28 passed; failed: record

Every check of the layout passed with the same figures as run 05 (setup
+0.715 ns at the slow corner, hold +0.030 ns at the fast corner, cell
area 427,741 um2). The one failure is the record check: the testbench
gained two figures (``alternating_mpix_s`` and ``ramp_mpix_s``) after
run 05 wrote runs/signoff.csv. They were then added by a bench-only run
with ``--record``. The whole run was not repeated after that, so the last
full verdict at this commit is the FAIL above, and the last SIGNOFF PASS
is that of run 05.
