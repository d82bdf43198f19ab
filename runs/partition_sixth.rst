Partition, sixth pass: ECO-stage trials on the fourth pass's routed database
=============================================================================

The fifth pass (``partition_fifth``) showed that any change to the grid moves
the routability-driven placement and, with it, every later stage. These runs
therefore start from the fourth pass's routed database (``7_route.odb``, route
extracted -53.0 ps setup, +3.8 ps hold) and change only the ECO stage. Eight
threads. The first session of each run reproduced the fourth pass's starting
figures exactly (-53.0 / +3.8 ps), so the stage repeats at a fixed thread
count.

Clock buffers off the rails' ends
---------------------------------

The ECO stage moved each BUFx12f and BUFx16f whose centre lay more than 2 um
beyond the last M5 strap of either supply in its row onto that strap, before
its repairs: 28 buffers, among them the two level-three buffers of the drop
map. After the round (554 nets rerouted) setup read -42.6 ps and hold
-74.8 ps: the scan paths into ``g_lane[2].u_port`` registers had their
capture clock at 253.9 to 267.6 ps at the fast corner against launches at
140 to 164 ps. The moves were taken out of the stage; the rail ends are left
to the grid (see ``partition_fifth``), and the IR miss stays open.

A second ECO session
--------------------

A second round in the same session stops in the resizer (RSZ-0074). Run as a
second session on the first's database (the fourth pass's ``7_eco.odb``), it
stopped as well:

.. list-table::
   :header-rows: 1

   * - Second session
     - Where it stopped
   * - as the first
     - setup repair, RSZ-0074 on ``g_lane[3].u_agu/_00051_`` (route to 2 of
       its 3 pins)
   * - a full global route first
     - the same
   * - no buffering in the setup repair
     - the same
   * - no setup repair, full global route first or not
     - after the hold repair's two new buffers: GRT-0703, no route segment at
       ``hold8187/Y``

Its hold-buffer step-down did reach the broadcast paths before it stopped (6
stepped down, 2 loads moved ahead, the flow's estimate at -5.3 ps on 11
endpoints). The stage stays at one session.

Hold buffers that keep setup
----------------------------

The broadcast misses of the fourth pass (-30.1 ps at sign-off) come from an
HB4 that the ECO's own hold repair put on ``bcast`` inputs after its setup
repair: the repair estimated setup positive on those paths, whose new nets
had no wires yet, and the routed, extracted paths missed by 30 ps. Sign-off
reads 85 ps of hold on them with the HB4 (66 ps of it), at the fast corner's
own mean-arrival register. The ECO's hold repair and its delay cells now keep
40 ps of estimated setup.

Results of the ECO margins
--------------------------

Each run repeats the ECO stage on the same routed database and then the
finishing stage; figures are the flow's (extracted, SS setup, FF hold) and
sign-off's.

.. list-table::
   :header-rows: 1

   * - ECO stage
     - Flow, ps
     - Sign-off
     - Note
   * - fourth pass (setup margin 10, hold buffers at any setup)
     - -33.5 / +3.1
     - -30.1 ps setup on 9 endpoints
     - HB4 on broadcast inputs
   * - hold buffers keep 40 ps of setup (commit ``d19f01b``)
     - -3.9 / +3.3
     - -4.4 ps setup on 4 endpoints; every other check as before
     - ``bcast[349]`` to ``g_bank[0].match[15]_reg``, a BUFx2 re-buffered
       to four banks (108.8 ps slew), match register 49 ps ahead of the mean
   * - and setup repair to 30 ps (``e108ac3``)
     - +10.7 / -1.7
     - parasitics fail: four nets with no wires
     - the repair sped up table-reload inputs; hold then took 37 delay
       cells, four of whose nets (``holdpad_7_eco_*`` into
       ``prm_data_in[26..31]_reg``) got no global route, and so no wires
   * - and setup repair to 20 ps (``e039081``, kept)
     - +5.4 / -1.4
     - setup +5.4 ps, hold +5.1 ps, no open net; IR open
     - 14 delay cells, 860 nets rerouted, 0 router violations

The kept run is the partition of record (``signoff_sixth``). Its placement,
tree and route are the fourth pass's: 57,891 placed cells at 53.6%, register
insertion at SS 230.0 to 382.5 ps (mean 287.9), SLVT 2.8%, 16 chains of 388
and 389 flops that shift at their lengths (``checks/scan_shift.py``).
