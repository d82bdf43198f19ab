Top placement on an early partition abstract
============================================

Run: ``make place-top PARTITION_ABSTRACT_SOURCE=4_place THREADS=8``, RTL of
``9cabab2``, partition placed on the floorplan of ``ca5eb17``, flow
uncommitted. Slow corner, ideal clock, scan flops and clock gates, the same
settings as the partition's placement.

The partition's LEF and its three Liberty views were written from the placed
partition, each view in a session of its own. They rest on estimated wires and
an ideal clock, so every top figure below is an estimate. The clock pin of these
views has no tree behind it yet: it shows 1.3 pF and a clock-tree path of up to
559 ps, which mean nothing before the partition has a tree. The data arcs count
from an ideal clock (158 ps clock to output on ``lane_rd_data``). The views are
written from an SDC without driving cells, since ``write_timing_model`` would
count the driver into every arc.

Floorplan: die 496.37 x 223.56 um, the four partitions in R0 side by side with
their south edges at 7.02 um, 9.936 um channels between them (limit 12), and
the two table SRAMs at the strip's west end.

The first placement stopped in setup repair::

    0* | ... | -229.152 | -3398.6 | -20598.9 | 495 | u_table_reload/prm_valid\[3\]_reg/D
    [ERROR RSZ-0025] max utilization reached.

The resizer counts macros into utilization, and the four partitions take 70% of
the top's core, so the partition's limit of 70% left the top no room at all. At
the top the limit now leaves 70% of the free area to cells (90.9% of the core
there). The partition keeps its 70%. The first placement used views of the
partition placed before ``ca5eb17``.

=============================  =================  ==================
figure, slow corner            first placement    second placement
=============================  =================  ==================
worst setup slack              stopped at -80.6   -21.8 ps
total negative slack           stopped            -30.9 ps
worst hold slack (fast)                           +3.6 ps
placed cells                                      34,322 (3,480 um2)
utilization of the core                           73.0% (partitions
                                                  counted as macros)
cells over the free area                          10.5%
placer's routing overflow      844 (weighted      833, 7.8% of tiles
                               congestion 1.45)   (weighted 1.47)
worst RUDY tile                                   124.3%, 0.86% of
                                                  tiles over 100%
=============================  =================  ==================

The worst path starts at ``lane_start`` on the south edge (400 ps budget),
crosses the die to the packet decoder in the west and the reload unit, and
ends in ``prm_valid[3]``: the top uses the port before registering it. The
next four paths (-3 ps) end in a spine request queue.

The congested tiles are the row of gcells along the partitions' north edges
(y 175.5 to 178.2 um), where some 600 pins a partition meet the strip. A global
route of the placed top alone, without tree or repair and with the flow's layer
adjustments, routed every net with no overflow::

    M2              634118        142936           22.54%             0 /  0 /  0
    M4              816802        210310           25.75%             0 /  0 /  0
    M6              578444        129880           22.45%             0 /  0 /  0
    Total          4790404        715303           14.93%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 464496 um

That route left out the router's pin access, which stopped on
``u_partition0/banks_idle`` (DRT-0073): the views of this run still had that
port off the north edge, which ``ce9f8d0`` corrects.

A clock tree on these views is not worth judging. Built on them, the top's tree
missed setup by 1,090 ps before repair, because the partition's clock pin
showed the unbuffered 1.3 pF and 559 ps, and it was stopped.

Not done here: the top's clock tree, routing and the top on the final
partition views.
