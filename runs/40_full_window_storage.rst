.. ==========================================================================
.. 40_full_window_storage.rst
.. Storage that the full-window mixes would need
.. ==========================================================================

=====================================================
Run 40: storage that the full-window mixes would need
=====================================================

Run 38 found in-rule mixes with a full window for every tile below 62.2
Mpixel/s, even with work queues of 32 to 64 items. Run 40 asks whether any
amount of storage between the transform unit and the lanes carries those
mixes, and what it would take. It uses the cycle model alone (designs of
commits ef0bb60 and 0d06ca6). No RTL or layout was changed.

1. Work queues without a bound
==============================

A lane holds at most two full windows, 256 pixels, so with 256 credits a
lane the credits never bind. Searches with full windows
(``python3 model/cycles.py search --design D --seconds T --seed S
--small-taps 0``) found the mixes below. The 900 s searches were run with
a work depth of 1,000 from a short script outside the tree, on the same
model. With full windows no lane can hold more than 256 items, and the two
depths gave equal rates on the three mixes compared.

.. table:: Lowest mixes of the full-window searches, run 40

   =============================  ======  ====  ==================================  ========
   Design                         Time s  Seed  Tap counts, repeated                Mpixel/s
   =============================  ======  ====  ==================================  ========
   1.2 with 256 credits           900     11    12, 1, 14, 1                        61.83
   1.2 with 256 credits           900     12    14, 1, 1, 6, 1, 16, 16, 1           61.27
   1.2 with 256 credits           1560    13    1, 1, 16, 5, 1, 1, 15, 16           61.34
   1.2 256 credits, least work    900     11    12, 1, 13, 1, 13, 14, 1, 1          61.52
   1.2 256 credits, least work    900     12    15, 1, 10, 1, 1, 13, 14, 1          61.45
   1.2 64 credits, back to back   1560    11    1, 1, 1, 4, 1, 16, 16, 16           62.42
   1.2 64 credits, back to back   1560    12    1, 1, 1, 4, 1, 16, 16, 16           62.42
   1.2 256 credits, all changes   900     11    1, 4, 16, 16, 1, 1, 16, 1           63.32
   1.2 256 credits, all changes   900     12    1, 1, 16, 4, 1, 1, 16, 16           63.43
   1.2 256 credits, all changes   1560    13    1, 1, 16, 4, 1, 1, 16, 16           63.43
   =============================  ======  ====  ==================================  ========

Work items alone do not carry the mixes. The trace of the 61.27 mix with
256 credits (``python3 model/cycles.py trace --design "1.2 with 256
credits" --mix "[14,1,1,6,1,16,16,1]" --small-taps 0``) shows where the
cycles go:

.. code-block:: text

   SRAM port cycles of the four lanes
       tap read                                      75019   83.1%
       beat write                                    10352   11.5%
       output queue full                              4804    5.3%
   transform cycles
       idle, windows loading                          1171    5.2%
   pixel merge cycles
       pixel held, its lane granted the cycle before  2613   11.6%

With deep work queues the lanes of light tiles fill their output queues,
because the pixel merge grants a lane at most every other cycle, and the
transform unit waits for windows in the rest.

2. Queue depth and merge
========================

The designs below were compared on the twelve lowest mixes that the
searches of runs 38 and 40 found, with the model's Options set as listed,
from a short script outside the tree. The lowest of the twelve rates is
given.

.. table:: Lowest rate over twelve searched mixes, full windows

   =======  =======  ======================  ========
   Credits  Outputs  Merge                   Mpixel/s
   =======  =======  ======================  ========
   16       8        every other cycle       59.84
   32       8        every other cycle       62.25
   64       8        every other cycle       62.67
   16       64       back to back            59.98
   32       64       back to back            61.85
   48       32       back to back            62.65
   64       8        back to back            63.90
   64       32       back to back            63.42
   =======  =======  ======================  ========

Deeper queues alone clear 62.2 on these twelve mixes, but searches find
other mixes below it: 61.73 at 32 items and 61.82 at 64 (run 38), and
61.27 with 256 (section 1). The searches find no mix below 62.2 only for
64 credits with a merge that grants a lane back to back (62.42) and for
256 credits with every change (63.43). The second rests on the least-work lane
choice, which needs each tile's tap counts before the transform unit has
computed them.

3. Outcome
==========

A mend by storage needs 64 work items a lane, four times the lane's queue.
A lane with 48 items already synthesizes to 24,525 cells and 552,180 um²
and does not fit the locked outline (run 38). The miss stays open as
``full_window_rate``, and the RTL and layouts stay those of release 1.2.

Not done: searches with small windows for these designs, any RTL of them,
and the lane-port latency of the back-to-back merge in the ``latency`` run.
A search is not a proof, so 62.42 is the lowest mix found, not a bound.
