Write buffer depth and the merging drain
========================================

Run: ``python3 -m model estimate`` and the datapath unit bench
(``tests/unit/dp/run.sh`` with ``DEPTH`` 8, 16, 24 and 32), commits ``ac0b59a``
and ``07cbc8d``; synthesis of the partition with ``flow/synth.tcl``.

The first estimate, with plain FIFOs draining one entry per cycle, put HSPA+
5,114 in the natural-order direction over the 352-cycle limit at every depth::

    std        K  dir    W    d=8   d=16   d=24   d=32  d=inf   limit
    hspa    5114    1  321    361    342    342    342    342     352
    hspa    5114    0  321    392!   358!   354!   354!   354!    352

A bank receives 321 writes and drains one per cycle, so every cycle in which its
FIFO is empty is lost, and about 20 cycles of backlog stay at the end. Neither a
deeper FIFO nor a different reservation queue helps. Simulating a drain that
merges all queued entries of one SRAM word into one masked write took the ideal
run from 341 to 326 cycles and the fullest FIFO from 26 to 14 entries.

The bank FIFO became a merging write buffer, ``lane_done`` now follows the
buffers themselves, and the grant feeds the ready register directly. Unit bench,
cycles from ``lane_start`` to ``lane_done``:

===========================  =====  =====  =====  =====
stream                        d=8   d=16   d=24   d=32
===========================  =====  =====  =====  =====
LTE 6,144, both directions     394    394    394    394
HSPA+ 5,114, dir 0, before     381    355    352    352
HSPA+ 5,114, dir 0, merged     387    352    339    339
HSPA+ 5,114, dir 1, merged     347    335    335    335
===========================  =====  =====  =====  =====

Cells at synthesis: one plain FIFO entry costs about 121 cells and a merged one
about 180. The partition came to 41,900 cells with plain FIFOs of 16 and 46,200
with merged buffers of 16, against the estimate of 24,000. The four AGUs alone
take about 21,500, so no depth comes near the estimate. The depth was set to 24
for its 13 cycles of margin on the HSPA+ figure, where 16 leaves none and
depends on where the priority rotation starts (347 to 353 in the model).

Not checked here: the figures come from the unit bench's stand-in AGU (no pruning
gaps); the top-level bench later measured 339 for HSPA+ and 394 for LTE on the
full RTL.
