Top on the final partition views, balanced to the partitions' mean latency
==========================================================================

Runs: ``make abstracts`` from the routed partition, then ``make final-top``
at 8 threads, flow of ``aebede1``, RTL of ``d777509``, and a second run from
global route with the slew margin described at the end. A trial of the new
clock stage ran first on the placement of the previous top run (4 threads),
which gave the same balance figures.

Cause
-----

In the previous run (``runs/top_route.rst``) the tree builder read the
partition's Liberty view, which gives only the least and the most tree
latency behind the clock pin, and balanced the top's registers to the latest
partition register. The partition's port budgets count from its mean register
arrival, so every path across the boundary lost about 180 ps.

Fix
---

The abstract stage now writes the partition's mean register latency beside
each Liberty view (392.9 ps at SS, 284.5 ps at TT, 221.2 ps at FF; the
routed partition's views, written one corner a session without a driving
cell). The top's clock stage takes the partition clock pins off the clock net
before the tree, builds the top's own tree, and then hangs the partitions
from a trunk of BUFx12 buffers along the strip. Delay buffers at the root of
the top's tree and at each partition's tap bring each partition's mean
register arrival to the top's mean::

    top tree: 18 delay buffers, mean register arrival 886.7 ps
    u_partition0: 11 delay buffers, pin 495.1 ps, mean register arrival 888.0 ps against 886.7
    u_partition1: 7 delay buffers, pin 508.1 ps, mean register arrival 901.0 ps against 886.7
    u_partition2: 2 delay buffers, pin 496.6 ps, mean register arrival 889.5 ps against 886.7
    u_partition3: 0 delay buffers, pin 497.8 ps, mean register arrival 890.7 ps against 886.7

Two more changes went into the same run. Synthesis of the top keeps the
preprocessing unit's state encoding and its table outputs combinational
(``-nofsm -nordff``), since the recoded and moved registers had no partner in
the RTL. The buffers that synthesis left behind tie cells are removed before
placement (8 of them), so the tie fanout repair gives every partition pin of
the constant parameter-address bits a tie cell of its own.

Figures
-------

Slack at the slow corner for setup and the fast corner for hold, from the
flow's reports. The routed figures are timed on the extracted wires.

==========================  ============  ============  ============  ============
figure                      previous run  placement     clock tree    routed
                            (routed)                                  (extracted)
==========================  ============  ============  ============  ============
worst setup slack           -448.5 ps     -17.3 ps      -230.1 ps     -256.4 ps
total negative slack        -247,584 ps   -595 ps       -29,162 ps    -44,866 ps
worst hold slack            -55.9 ps      -69.1 ps      -28.2 ps      -40.2 ps
cells                       41,795        34,616        36,753        39,413
register insertion, SS      979 to 1,299  ideal         469 to 1,033  845 to 1,127
                            ps                          ps            ps (mean 926)
==========================  ============  ============  ============  ============

Global route ended with no overflow and 1,523 hold buffers. The detailed route
took 12 minutes and ended with no router marker. The lowest clock-tree figure
(469 ps) is the partitions' clock pins, which the mean-arrival helper counts
with the registers.

What is left
------------

The worst setup paths are now inside the top. Clock-gate enables in the
preprocessing unit miss by up to 282 ps at global route, because the gates are
clocked 160 to 230 ps before the registers that launch their enables, and a
hold buffer (HB4xp67, 152 ps) sits on a shared enable net. The lane_start
qualification (``lane_start & start_enable``) is formed from the decoder's
state and reaches partition 3 across the strip (-230 ps after the tree). Setup
repair after the tree, tried on the tree-stage database, stayed in its first
iteration for six minutes and was stopped. The top's tree itself is deep
(about 530 ps for 2,600 registers, plus 18 root delay buffers), because the
partitions' trunk takes 495 ps to the farthest pin. A faster trunk would need
fewer root buffers and lose less to variation on the unshared clock paths.

Second run from global route
----------------------------

The first sign-off run of this top found 93 pins over the slew limit on the
write broadcast (``runs/signoff_second.rst``). The global-route report already
listed 107 of them, up to 359 ps against 320 ps, after the hold repair. A
trial on that database with ``repair_design -slew_margin 30`` cleared all 107
in 68 s and left the worst setup slack where it was (-281.4 ps). The top's
global-route stage now repairs to that margin before the hold repair and again
after it, since hold buffers on the broadcast's loads bring some nets back
over the limit (118 found, 110 resized, 2 buffered). The partition keeps the
plain repair.

==========================  ============  ============
figure                      first run     second run
==========================  ============  ============
global route, worst setup   -282.1 ps     -281.6 ps
global route, slew pins     107 over      0 over
routed, worst setup         -256.4 ps     -260.6 ps
routed, total negative      -44,866 ps    -43,730 ps
routed, worst hold          -40.2 ps      -40.1 ps
cells                       39,413        39,680
==========================  ============  ============

The detailed route took 14 minutes and ended with no router marker.
