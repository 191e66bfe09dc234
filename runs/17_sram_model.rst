.. ==========================================================================
.. 17_sram_model.rst
.. Project SRAM model against the kit's model
.. ==========================================================================

==================================================
Run 17: the project's SRAM model against the kit's
==================================================

The window store is simulated on tb/sram_model.sv, the project's model of
RM_IHPSG13_1P_256x48_c2_bm_bist written from the kit's datasheet, so that
the ``bist`` run can hold a coupling fault. The new target
``make check-sram-model`` (commit 993a8aa) runs this model beside the
kit's own model of the macro in the top's testbench and compares the read
data of all sixteen macros on every cycle. The fault-free runs showed no
difference in either view of the kit's model, so tb/sram_model.sv was
left as it is. The coupling fault of the ``bist`` run was found at the
first read that shows it.

1. Method
=========

tb/sram_compare.sv takes the macro's name, so every macro instance of
the four lanes holds both models, driven by the same inputs. The design
reads the project's model. The make target renames tb/sram_model.sv to
``project_sram`` and the kit's macro file to ``kit_sram`` in the build
folder, reading the kit's file from ``$PDK_ROOT`` at every run. The kit's
core model is read from the PDK unchanged. Half a clock after each rising
edge, when the read data of that edge has settled, all 48 bits of
``A_DOUT`` are compared in four states. The first difference stops the run
with the time, the instance, the last read address and both values.

The runs use the project's simulator (tools/README.rst) in four states
with a seed of 1 and two threads. It compiles the kit's timing view with
its specify block and delayed nets, so no open simulator was needed. The
kit's model was run in two views: the functional one (``FUNCTIONAL``
defined) and the default timing view, which adds a 1.0 ns path to
``A_DOUT`` and setup, hold and width checks.

The runs of the check are listed below. Their plusargs are taken from
designs/quinoa_mbe.json.

.. table:: Runs of check-sram-model

   ====================  ===================================  ===========  ==============
   Run                   Plusargs                             Kit's view   Expected
   ====================  ===================================  ===========  ==============
   workload_functional   ``+test=workload``                   functional   no difference
   bist_functional       ``+test=bist``                       functional   no difference
   workload_timing       ``+test=workload``                   timing       no difference
   bist_timing           ``+test=bist``                       timing       no difference
   bist_fault            ``+test=bist +sram_fault=...``       functional   stop in lane 0,
                                                                           bank 0
   ====================  ===================================  ===========  ==============

The fault's instance pattern gains a trailing ``.*``, because the
project's model sits one level below the macro's name in the wrapper.

The ``bist`` case expects the first SRAM test to fail in lane 0, which
only the faulty model can cause. Run without the fault, the testbench
reached its limit of ten errors at 19,254 ns, just after the first test,
having compared 2,587 cycles in each macro without a difference. The
fault-free runs therefore read the cases through a folder in the build
tree in which every SRAM test of that case expects no failing lane (the
first ``OP_BIST`` line changes from ``11000010`` to ``11000000``). The
testbench then runs the case to its end and passes, three SRAM tests and
20 tiles of traffic included.

2. Results
==========

The totals over the sixteen macros are given below. The timing view gave
exactly the same counts as the functional view in both runs.

.. table:: Totals over 16 macros

   ====================  ========  ========  =======  ===========  ============
   Run                   Cycles    Reads     Writes   SRAM test    Differences
                                                      accesses
   ====================  ========  ========  =======  ===========  ============
   workload_functional   282,508   262,144   16,384   0            0
   workload_timing       282,508   262,144   16,384   0            0
   bist_functional       218,648   124,164   71,680   122,880      0
   bist_timing           218,648   124,164   71,680   122,880      0
   bist_fault            37,297    16,480    20,480   36,960       1
   ====================  ========  ========  =======  ===========  ============

The four macros of a lane share its clock and addresses, and their counts
were equal in every run. Each lane's counts for one macro are listed
below. A lane's clock is stopped at the root while the lane is idle, so
the lanes see different numbers of edges.

.. table:: Compared cycles per macro

   ====  ===============  ===============  ===============  ===============  ===========
   Lane  workload cycles  workload reads   bist cycles      bist reads       bist writes
         and writes
   ====  ===============  ===============  ===============  ===============  ===========
   0     17,468           16,384 / 1,024   12,717           7,552            4,480
   1     17,594           16,384 / 1,024   13,834           8,061            4,480
   2     17,720           16,384 / 1,024   13,662           7,552            4,480
   3     17,845           16,384 / 1,024   14,449           7,876            4,480
   ====  ===============  ===============  ===============  ===============  ===========

In the ``bist`` run each macro takes 7,680 SRAM test accesses (three tests
of 1,280 reads and 1,280 writes), so 3,840 of its writes are the tests'
and 640 are window loads.

The fault run stopped at the read of address 5 in element M5 of the
first test, with bit 0 set by the earlier read of address 4::

   SRAM fault in quinoa_mbe_tb.dut.u_lane0.u_source_window.g_bank[0].u_sram.u_macro.u_project: a read of 4 returning 0 in bit 0 sets that bit of 5 to 1
   SRAM COMPARE FAIL quinoa_mbe_tb.dut.u_lane0.u_source_window.g_bank[0].u_sram.u_macro at 17310.159 ns: read of address 5 at 17306.456 ns, project aaaaaaaaaaab, kit aaaaaaaaaaaa, bits 000000000001
   bist_fault: sram model check passed

The whole target took about 15 s. The lines of the fault-free runs read::

   workload_functional: sram model: 16 macros, 282508 cycles, 262144 reads, 16384 writes compared, 0 differences
   bist_functional: sram model: 16 macros, 218648 cycles, 124164 reads, 71680 writes compared, 0 differences

3. Differences
==============

No difference was found on any compared cycle of the fault-free runs, and
tb/sram_model.sv was not changed. The two sources agree on what these runs
can reach: the same port selection by ``A_BIST_EN``, a write that merges
the bit mask, a read or write-through that updates ``A_DOUT`` on the
rising edge, and ``A_DOUT`` held otherwise. The project's model adds only
the fault and its clearing after the first SRAM test.

4. Failing inputs
=================

The check was seen to fail on each of the inputs below.

.. table:: Check on bad inputs

   ==========================================  ======================================================
   Input                                       Result
   ==========================================  ======================================================
   the bist run with its coupling fault        difference in lane 0, bank 0 (a run of the check)
   a log cut by five lines                     ``FAIL  macros: 11 reported, 16 expected``
   a log with no cycles in lane 0              ``FAIL ... no cycle compared``, per macro
   a count that is not a number                ``FAIL  log: unparsed line``, per macro
   no log                                      ``FAIL  run: no log``
   a PDK path without the kit's model          make stops, no rule for the model file
   a short testbench with ``A_MEN`` high on    ``FAIL ... 2 accesses next to a change of A_BIST_EN``
   the edges around a change of ``A_BIST_EN``
   ==========================================  ======================================================

The last one used a testbench outside the project that drove the wrapper
directly. It also raised ``A_MEN`` to unknown, which was counted as an
unknown control.

5. Testbench on sign-off
========================

The testbench still passes on tb/sram_model.sv at both levels. The top was
given the lane's hand-off views with ``-D handoff``::

   signoff run signoff/quinoa_mbe.toml --only design,bench --out build/signoff/sram_bench -D handoff=build/quinoa_lane/handoff -j 2
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 24 s

   signoff run signoff/quinoa_lane.toml --only design,bench --out build/signoff/sram_bench_lane -j 2
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 23 s

6. Not compared
===============

- Write-through and partial bit masks. The wrapper quinoa_sram ties both
  masks high and drives the read enable as the inverse of the write
  enable, so no run made a write-through or a masked write.
- Unknown inputs. Both models skip an access whose enable is unknown
  and never write an unknown word, where the macro itself would leave its
  word unknown. No compared edge had an unknown control or address.
- Unknown read data. Before its first read a macro's ``A_DOUT`` is unknown
  in both models, and those cycles (168 to 546 per macro in the workload,
  278 in the bist run) agree trivially.
- Timing. The timing view's 1.0 ns clock-to-output is not the datasheet's
  5.32 ns at the slow corner, and only the settled value was compared.
  Its hold checks failed on every check line (900 messages in the
  workload run, 1,748 in the bist run), because the zero-delay RTL changes
  the inputs in the time step of the clock. The notifier drives nothing
  in the kit's model, so these messages were not judged.
- ``A_DLY``, which neither model reads.
- The ten other testbench runs, the netlists, and the testbench's second
  simulator. That simulator starts every model's memory from its own
  random values, so reads of unwritten words would differ there.

The datasheet's rule that both memory enables are low on the edges on
either side of a change of ``A_BIST_EN`` is checked by neither model. The
wrapper counts such accesses and the check fails on any. There were none
in these runs.
