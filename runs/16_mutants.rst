.. ==========================================================================
.. 16_mutants.rst
.. Surviving top mutants answered by proofs
.. ==========================================================================

=====================================
Run 16: the top's surviving mutants
=====================================

Sign-off's mutant check of the top draws 30 mutants over the whole RTL,
the four lanes included, and runs the testbench on each. Run 11 caught 27
of them. The three survivors had been argued equivalent at the ports but
never shown to be. Each was first examined for a test that the
specification supports and that would kill it. None exists, so each was
proved to change no port by a miter of the RTL with and without it (make
target ``check-mutant-proofs``, commit 296de79). The RTL is unchanged from
the freeze at 8416569.

1. Survivors
============

The three survivors of the draw are listed below with their outcome.

.. table:: Surviving mutants of the top

   ======  ======================================  ===================================  ================
   Number  Place                                   Change                               Outcome
   ======  ======================================  ===================================  ================
   6       rtl/lane/quinoa_sram.v:25,              ``write`` stuck at 0 in ``~write``,  proved, 18 s
           ``u_lane1``, bank 1                     so ``A_REN`` is high during writes
   13      rtl/top/quinoa_transform.v:111          ``origin_0[23]`` inverted at the     proved, 9 s
                                                   register's output
   29      rtl/lane/quinoa_window_address.v:142,   ``bank_enable`` never reset          proved, 201 s
           ``u_lane0``                                                                  with two masks
   ======  ======================================  ===================================  ================

2. Why no test kills them
=========================

Mutant 6 makes the bank's writes write-through operations. The kit's
datasheet of RM_IHPSG13_1P_256x48_c2_bm_bist lists write-through
(``A_MEN``, ``A_REN`` and ``A_WEN`` high) as a valid operation in its
section Operation Tables, and the kit's behavioural model returns the
written word on ``A_DOUT``. The design keeps the read enable low during
writes to save power, which is not a rule of the macro, so an assertion in
tb/sram_model.sv against it would be a test written to fit the mutant. A
window beat is written only in a cycle without a tap in the clamp stage
(specification, section 3.3), so the word captured after a write is never
marked valid. With
``test_mode`` high during traffic the held read data could reach a pixel,
but no pixel is defined in test mode (interface specification, section 7).

Mutant 13 inverts the output of ``origin_0[23]``, and its own hold reads
that output, so the stored bit toggles on every transform clock edge
without a request. ``origin_1`` takes it two edges after the request,
where the two inversions cancel. Only a request in the cycle right after
another one would show it, and the dispatcher's grant register issues one
pixel in two cycles at most (specification, section 3.1).

Mutant 29 leaves ``bank_enable`` at its last value from the assertion of
the core reset to the lane's next clock edge. The core reset is released
through the two-flop synchronizer at the second ``clk`` edge after
``rst_n`` rises (interface specification, section 6), and the root gates
are enabled in reset, so the lane always sees an edge in reset, and that
edge clears it. Until then it can start one SRAM read, whose data no valid
capture takes, and hold the lane's ``busy`` and ``functional_idle``, which
the root gate and the SRAM test's drain state read only through registers
that the reset holds.
A reset applied with the clocks stopped ends the same way: the lane still
gets its edge in reset before any port accepts a transfer.

3. Proofs
=========

scripts/mutant_proof.tcl writes two copies of rtl/ into the build folder,
one with the mutant as sign-off draws it, and a miter of both. The model
checker (Yosys and ABC) merges what the copies share by signal
correspondence and proves the rest by property directed reachability. The
setting is the same for every proof:

- ``scan_en`` and ``test_mode`` are 0, as in functional operation. Every
  other input is free in every step, ``clk``, ``hclk``, ``rst_n`` and
  ``hresetn`` included, and every clock, gated clock, latch and
  asynchronous reset is sampled on one global step, so that every order of
  their edges is covered.
- Every register starts at 0 in both copies, as in sign-off's own proofs.
- A box is a module that the mutant does not touch. Its inputs are
  compared in every step and its outputs are free, so the proof holds for
  any behaviour of it. Mutant 13 boxes the lanes and the transform field
  and pixel stages. Mutants 6 and 29 keep one lane open with the reset
  synchronizer and root gates, and box the rest of the top and the lane's
  queues, accumulator and normalizer.
- In the open lane, scripts/sram_proof_model.v stands for each macro. Its
  output register follows the datasheet's operation table, write-through
  included, and the array is a box whose address and write pins are
  compared and whose word is free. Equal addresses and writes give both
  designs the same word, so a free word covers every real one.
- A cut is a register whose output is compared and whose readers take a
  free value. The interpolator's first-stage registers and ``bist_fail`` of
  the open lane are cut, which keeps the reachability step to the window
  store.

Mutant 29 also needs two masks in both copies: the root gate's enable sees
the lane's ``busy`` and the SRAM test's drain sees ``functional_idle``, each
ANDed with the core reset. Both registers are held by that reset, so the
masks change nothing, and each is proved on its own module (``root`` on
``quinoa_clock_root``, ``drain`` on ``quinoa_bist``). Without them the stale
``bank_enable`` reaches the lane's root gate, the whole lane falls out of
correspondence, and reachability was still open after 2,000 s.

The results are listed below. A miter of mutant 102 (``cmd_ready`` stuck at
0), which the testbench catches, must show a difference, so the check is
seen to fail on a real mutant.

.. table:: Proof results (commit 296de79)

   =======  ==================  =================  ==============  ========  ================
   Miter    Latches and ANDs    After the merge    Invariant       Time      Verdict
   =======  ==================  =================  ==============  ========  ================
   6        8,822 and 63,412    2,274 and 13,382   1,418 clauses   18 s      proved
   13       18,052 and 86,553   660 and 3,339      55 clauses      9 s       proved
   29       8,795 and 63,293    4,147 and 22,771   5,836 clauses   201 s     proved
   root     51 and 202          none left          not needed      0 s       proved
   drain    345 and 3,342       none left          not needed      0 s       proved
   102      16,426 and 79,529   10,902 and 49,088  not needed      379 s     differs, step 5
   =======  ==================  =================  ==============  ========  ================

.. code-block:: text

   mutant 6: proved after 18 s, exit 0, log build/mutant_proofs/6/check.log
   mutant 13: proved after 9 s, exit 0, log build/mutant_proofs/13/check.log
   mutant 29: proved after 201 s, exit 0, log build/mutant_proofs/29/check.log
   mutant 102: differs after 379 s, exit 0, log build/mutant_proofs/102/check.log
   mutant proofs passed: 6 13 29 root drain proved, 102 differs

The equivalence checker was tried first on all three (tools/README.rst,
sections 4.1 and 6). Its search pairs registers, and each mutant needs a
relation that holds only in some states, so each ended with no answer
within 900 s. Listing 102 among the proved mutants makes the target fail
(``FAIL  mutant 102 not proved``). Two earlier settings were dropped: a
cut at the root gate's enable gave a spurious trace in which the lane's
clock stopped during reset, and boxing the tap stepper gave one in which
taps met an SRAM test, which the stepper's hold prevents.

4. Sign-off reruns
==================

The mutant checks and the design, bench and coverage checks of both
levels were run again at commit cc6af3b, each with its own output folder,
and the testbench and RTL are the same at 296de79. Sign-off's own proof of
a survivor gives up after its time limit, which the configuration cannot
raise, so it still lists the three as survivors, and the figures are those
of run 11.

.. table:: Mutant figures before and after

   ==============  =========================  =========================
   Level, draw     Run 11                     Run 16
   ==============  =========================  =========================
   top, all        27 of 30 (90%), 3 open     27 of 30 (90%), 3 proved
   top, control    20 of 20                   20 of 20
   lane, all       30 of 30, 29 by own bench  30 of 30, 29 by own bench
   lane, control   20 of 20                   20 of 20
   ==============  =========================  =========================

.. code-block:: text

   quinoa_mbe --only mutants (-j 3)
   PASS  mutants      2 of 2 items passed, 567 s
           note: survivor 6 (all): rtl/lane/quinoa_sram.v:25: ...
   quinoa_mbe --only design,bench,coverage
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 58 s
   PASS  coverage     3 of 3 items passed, 59 s
   quinoa_lane --only mutants (-j 3)
   PASS  mutants      2 of 2 items passed, 140 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
   quinoa_lane --only design,bench,coverage
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 74 s
   PASS  coverage     3 of 3 items passed, 75 s

Coverage is unchanged: 99.8% of lines and 99.4% of branches at the top,
99.5% and 98.7% in the lane.

5. The lane's busy mutant
=========================

The lane's draw holds one mutant that only the short lane testbench
(tb/quinoa_lane_tb.sv) kills: ``busy`` stuck at 1 (rtl/lane/quinoa_lane.v:395).
``busy`` only enables the lane's root clock gate, and a lane that keeps its
clock computes the same pixels, so no port of the top shows it and no run
of the top's testbench can kill it. Only the idle power would. It stays
listed, and at a release the lane counts 29 of 30.

6. Open points
==============

- The proofs hold ``test_mode`` and ``scan_en`` at 0 and start from zeros.
  Mutant 6 is not covered with ``test_mode`` raised during traffic.
- The window store array, the boxes and the cuts rest on the arguments in
  section 3. The masks of mutant 29 are proved, the array model is not
  compared with the kit's model.
- The read of the staging bank past its end gives x, which both copies
  take as 0.
- The proofs take about 11 minutes, most of it in mutant 102, and run in
  the full sign-off target, not in CI.
