.. ==========================================================================
.. 30_staging_reset.rst
.. AHB reset in a staging write on the final netlist
.. ==========================================================================

=====================================================
Run 30: AHB reset in a staging write, final netlist
=====================================================

The staging bank has no reset and must keep its contents through an AHB
reset (interface, section 6), since software commits the staging set again
after a cancel without writing it again (integration notes, section 3.2).
In release 1.1.1, ``hresetn`` cleared ``phase_valid``, ``phase_write``,
``phase_coefficient`` and ``phase_word`` together, and the staging bank is
written at ``staging[phase_word]`` while the three qualifiers are high.
An RTL simulation has no delays and cannot show what happens when the
reset falls during a staging write's data phase.

The run took the final netlist and hand-off SPEF of release 1.1.1 (commit
e7cd722, built again from commit 6ca45ff by ``make handoff``) through
``make check-staging-reset`` of commit 1cb8e07, with ``STAGING_TOP`` and
``STAGING_LANE`` pointed at that build's hand-off folders. OpenSTA wrote an
SDF at each corner, and the simulator ran the ``staging_reset`` case with
it: 851 writes of ``CUR_F`` (word 5), with ``hresetn`` falling from
8,000 ps before to 500 ps after the edge that ends the data phase, in steps
of 10 ps. Each corner took 5 to 7 s.

1. Result
=========

The simulator matched all 44,730 cells of each SDF, with the four lanes
partly annotated at their pins. Word 0 took the data of the cut write at
both corners, and no other word changed. The results are listed below.

.. table:: Staging case on the netlist of release 1.1.1

   ==========  =======================  ===========  ==================  ==================
   Corner      Offsets with word 0      Word 0       Word 5 took the     Word 5 kept its
               changed                  changes      write from          value up to
   ==========  =======================  ===========  ==================  ==================
   slow        -3,700 to -1,480 ps      99           -1,740 ps           -3,670 ps
   fast        -650 to -540 ps          6            -660 ps             -1,380 ps
   ==========  =======================  ===========  ==================  ==================

.. code-block:: text

   STAGING CUT at -3700 ps: word 0 changed from 08000000 to 18000000 in a write of 5d65e178 to word 5
   STAGING CUT 851 offsets from -8000 to 500 ps in 10 ps steps: word 5 took the write 198 times (first at -1740 ps), kept its value 434 times (last at -3670 ps), neither 219 times, other words changed 99 times

2. Cause
========

The reset itself reaches the phase registers with little skew. OpenSTA,
with the clear arcs timed and ``hresetn`` taken at the port, gives the
arrivals below.

.. table:: Arrival of hresetn at the phase registers, max

   ==============================================================  ========  ========
   Reset pins                                                      slow ns   fast ns
   ==============================================================  ========  ========
   ``phase_valid``, ``phase_write``, ``phase_word[4]``             0.572     0.229
   ``phase_commit``, ``phase_word[1]``                             0.532     0.211
   ``phase_coefficient``, ``phase_status``, ``phase_word[0,2,3]``  0.776     0.310
   ==============================================================  ========  ========

The skew lies behind the registers. The qualifiers reach the staging
registers through a rebuffered enable tree, and ``hresetn`` takes 3.2 to
7.4 ns to reach their inputs at the slow corner (1.2 to 2.7 ns at the
fast corner) along its longest paths. The decode of word 0 from bits 0
and 2 of ``phase_word`` is far shorter. When both bits have fallen
(5 becomes 0) and the qualifiers have not yet, word 0 is enabled at the
clock edge and takes ``hwdata``. Bits of word 0 were seen to change one
by one across the window, as each bit's own path decides.

3. Fix
======

Commit 6a2e815 keeps the reset off ``phase_write``,
``phase_coefficient`` and ``phase_word``, which only qualify data behind
``phase_valid``. The word and its qualifiers then hold their values in a
reset, and the reset can only clear the enable of the word being written.
``commit_bank`` is written under ``phase_valid & phase_write &
phase_commit`` alone, whose terms can only fall in a reset, so it needs no
change. Beside the synchronizer of the core reset, every other register
without reset in the top and in the lane lies in the ``clk`` domain, where
a core reset clears all state that the specification names, and the
window store's words left by a reset are never read before they are
loaded again. ``hresetn`` enters that domain only through the
synchronizer ``u_banks.u_ahb_reset_sync``, so no other place has the same
cause.

The mended RTL passes every bench run in both simulators, sign-off's
design and bench checks, and the reset check on the RTL and on its
synthesized netlist. The mended layout was not built, so
``check-staging-reset`` has not yet passed on a final netlist. The
synthesized netlists with an SDF from OpenSTA (no parasitics, ideal clocks)
gave no change of another word before or after the fix, so that trial
shows nothing about the fix.

4. Not checked
==============

- The staging case on the mended final netlist, which needs a layout run.
- The typical corner.
- An AHB reset in the data phase of a ``COMMIT`` or ``STATUS`` write.
