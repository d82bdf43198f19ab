Partition to GDS: the frozen RTL on the larger outline
======================================================

Runs: ``make final-partition THREADS=8`` on the RTL frozen at ``961dd36``, flow
of ``299d8fc`` (eco script of the commit that adds this record). A trial run
of the same flow on the RTL before freeze (``2aaf32f``) went first, at 6 threads,
to try the floorplan, the route and the finishing stage.

Floorplan
---------

The outline grew from 112.32 x 168.48 um to 118.8 x 178.2 um, and the four
table SRAMs moved 10.8 um down from the north edge. The north pins over an SRAM
now have rows above it in which to turn towards the logic columns. On the trial
run the global route had no overflow at all (16 and then 1 overflowing M5
tracks on the old floorplan), and the detailed route ended with no violation
after 64 iterations.

The clock tree
--------------

Setup repair after the tree made no reported progress in 75 minutes, on the
trial RTL and on the frozen RTL. The worst paths on the frozen RTL run from the
north request registers through the crossbar into the write-buffer slots::

    Startpoint: requests[262]_reg
    Endpoint: g_bank[3].u_bank/u_fifo/storage[270]_reg
                          503.8  503.8   clock network delay (propagated)
                                1488.9   data arrival time
                          403.4 1403.4   clock network delay (propagated)
                                -140.5   slack (VIOLATED)

The request registers sit at the north edge and are clocked 100 ps after the
slots that they feed, which sit behind their clock gates near the middle, and
the data path is 985 ps of crossbar match, lane select and slot mux. Each
request bit fans out to every slot of four banks, so every repair move on this
cone retimed some 1,300 endpoints. The tree stage now repairs hold only, and
setup is repaired at placement. The cure is a register stage after the
crossbar match in the RTL, or a later tap for the slot clock gates (useful
skew), and both are open.

Figures
-------

==========================  ============  ============  ============  ============
figure (slow setup,         placement     clock tree    global route  routed,
fast hold)                                (hold only)                 extracted
==========================  ============  ============  ============  ============
worst setup slack           -38.7 ps      -140.5 ps     -178.3 ps     -171.4 ps
total negative slack        -5,840 ps     -78,043 ps    -122,886 ps   -113,264 ps
worst hold slack            -0.9 ps       -20.0 ps      -5.1 ps       -4.4 ps
cells                       58,191        63,537                      63,799
utilization                 48.5%         51.8%                       51.9%
overflow                                                0
==========================  ============  ============  ============  ============

The detailed route took 31 minutes at 8 threads and ended with no router
marker.

ECO stage
---------

The ECO stage first repaired hold against the extracted wires (12 buffers),
legalized only the new cells and rerouted their nets incrementally. The
detailed router then stopped on broken connectivity of some 170 nets that the
repair had not touched (``checkConnectivity break``), on the trial run and on
this one. The stage now only times the routed database against extracted
wires. It also wrote the database after extraction at first, which dropped 10
of the router's M2 patches from the GDS (sign-off lvs, gds/wires). The
database now goes out before extraction.

Register clock latency after the tree: 5,957 registers, 413.6 to 661.6 ps
(mean 474.9) at the slow corner and 211.4 to 357.5 ps (mean 246.2) at the fast
corner. Scan: 15 chains of 396 or 397 flops.
