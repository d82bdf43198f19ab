Partition placement at full size
================================

Run: ``make place-partition THREADS=8`` from commit ``aa9839d`` with the RTL of
``9655514`` (not yet committed when the run started), write buffers at depth 24,
14 scan chains. Slow corner, scan flops, clock gates, 5% derates, 30 ps setup
uncertainty, ideal clock.

The first placement on the planned 90 x 135 um outline stopped in repair::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [ERROR RSZ-0025] max utilization reached.

The floorplan alone stood at 69.9% there, because the partition came to about
46,000 synthesized cells against the 24,000 estimated. The outline was set to
112.32 x 168.48 um (3:2, a whole number of rows, a width on the M3 and M5 grids).

=======================  ==================  ===================
figure                   90 x 135 um         112.32 x 168.48 um
=======================  ==================  ===================
utilization              69.9% (floorplan)   55.1% (placed)
placed cells             stopped             60,414
worst setup slack        stopped             -13.8 ps
total negative slack     stopped             -587 ps
worst hold slack         stopped             +2.8 ps
worst RUDY tile          stopped             64.8%
scan flops swapped                           5,785 (275 clock gates opened)
=======================  ==================  ===================

The worst path runs from a broadcast input register through the crossbar
slice's bank match and the write buffer's slot select into a buffer slot (942 ps
arrival against 928 ps required). It is within the 50 ps that the placement
target allows.

Scan: 14 chains came out at 413 flops, over the limit of 400, so the RTL now
declares 15 chains per partition (about 386 each).

Still to do at this point: the clock tree, routing and the outline at RTL
freeze. At 55% after placement, the tree and hold repair will take the routed
utilization over the 54% target, so the outline has to grow once more.
