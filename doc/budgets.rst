Partition port budgets
======================

Every port of the partition is registered next to its pin, except the LLR
stage and the scan ports, so the partition needs little of each cycle at its
boundary. We give the partition a fixed share for each class of port and leave
the rest of the 1,000 ps period, less the 30 ps setup uncertainty, to the top,
whose wires are long. The budgets are input and output delays in the
partition's SDC, counted from the mean clock arrival at its registers, so they
hold once both trees are built. They are not locked by the specification;
flat timing across both levels checks them.

Wire and cell figures
---------------------

The top-level distances come from the floorplan: four partitions of about
90 x 135 um side by side with 10 um channels, under a 48 um strip, with the
spine at the middle of the strip and the reload unit and MBIST sequencer at its
west end. We take the following figures at the slow corner (estimates, before
extraction):

.. list-table:: Partition port budgets
   :header-rows: 1

   * - ports
     - edge
     - max (ps)
     - min (ps)
     - inside (ps)
     - top path it covers
   * - ``lane_wr_*``, ``lane_rd_*``
     - south
     - 450
     - 0
     - 520
     - lane budget of 400 ps, plus the top's port buffer in the band under the partitions (50 ps)
   * - ``lane_start``, ``lane_dir``, ``lane_block``
     - south
     - 550
     - 30
     - 420
     - lane budget of 400 ps, plus a buffer tree from one top port at the middle
       of the south edge to all four partitions (150 ps); at least 30 ps of it
       at the fast corner
   * - ``llr_in``
     - north
     - 550
     - 0
     - 420
     - LLR budget of 500 ps, plus 48 um across the strip (50 ps)
   * - ``llr_out``
     - south
     - 550
     - 0
     - 420
     - LLR budget of 500 ps, plus the top's port buffer (50 ps)
   * - ``bcast``, ``spine_done``, ``start_enable``
     - north
     - 620
     - 0
     - 350
     - spine register and up to 220 um of repeated wire, about 270 ps; inside,
       the bank match decode sits before the broadcast input register and the
       wire from the pins crosses the 42 um table SRAM band
   * - ``grant``, ``grant_tag``
     - north
     - 450
     - 0
     - 520
     - spine register and up to 220 um of wire, about 270 ps; inside, the
       grant crosses the partition to the lane ready flops at the south edge
       through one gate
   * - ``wr_req``, ``res_valid``, ``res_bank``, ``res_tag``, ``banks_idle``
     - north
     - 720
     - 0
     - 250
     - up to 220 um to the spine and its grant logic, about 600 ps
   * - ``rst_n``
     - north
     - 620
     - 0
     - 350
     - the top's first reset stage and about 360 um from the west end of the
       strip to the far partition, about 430 ps; inside, the pin also reaches
       the lane ready flops at the south edge through one gate
   * - ``prm_*``, ``mbist_cmd``, ``mbist_chain_shift``, ``mbist_chain_out``
     - north
     - 720
     - 0
     - 250
     - about 360 um from the west end of the strip to the far partition, about 380 ps
   * - ``scan_en``, ``test_mode``
     - north
     - 720
     - 0
     - 250
     - from the top's west-edge test pins, as the control ports above
   * - ``scan_in``, ``scan_out``
     - north
     - 4,500
     - 0
     - 5,470
     - shift budget of 4,000 ps at the top's west edge, plus up to 500 um of wire (400 ps)

The max column is the input or output delay for setup, which the top may use,
and the inside column what is left to the partition after the 30 ps setup
uncertainty. The min column is the delay for hold. It is 0 ps except on the
shared lane controls, so the partition must hold a port's data against an
outside path that takes no time after the mean clock arrival.

The shared lane controls ``lane_start``, ``lane_dir`` and ``lane_block`` each
enter the top at one pin at the middle of the south edge and fan out to all
four partitions. On the routed top of ``runs/top_bus_rest.rst`` that tree took
up to 124 ps at the slow corner against the 50 ps of the other lane ports, and
at least 34.3 ps at the fast corner (to partition 2). With a min of 0 ps the
partition put two HB4 delay cells (about 220 ps at the slow corner) before each
of their input registers, and flat timing across both levels then missed by
12.9 ps on ``lane_dir`` into partition 3. The top now keeps 150 ps for the tree,
and the partition counts 30 ps of it for hold; the top's own hold check at the
partition pins, against the partition's fast view, holds the top to that.

The scan ports keep their shift budget in every mode. At 1.0 GHz they get a
multicycle of ten periods, because an SI pin is never captured while
``scan_en`` is low. At 100 MHz (10,000 ps) the partition keeps 5,470 ps. Each
mode holds the test controls ``scan_en`` and ``test_mode`` by case analysis.

For example, a broadcast word leaves the spine register about 90 ps after the
mean clock arrival, reaches the far partition's north pins after about 180 ps
of repeated wire and arrives by about 270 ps, well inside the top's 620 ps. In
the partition it then has 350 ps to reach the broadcast input register. Since
the register holds per-bank match bits, each request's bank is compared with
the partition's four banks ahead of it, and the registers sit below the table
SRAM band. With 250 ps inside (the share until the third layout of the
partition) those paths missed by up to 52 ps after routing, while the top's
share was more than twice its estimate, so 100 ps moved to the partition.

Top-level budgets
-----------------

The top's ports take the specification's budgets on the lane ports, the LLR
bus and the configuration streams. The reset and the test controls enter on
the west edge with the configuration streams and take their 550 ps, since the
reset is registered at its pin. The top's scan ports take 4,000 ps, 40% of the
shift period, with the same multicycle at 1.0 GHz as the partition's.

.. list-table:: Top-level port budgets
   :header-rows: 1

   * - ports
     - edge
     - max (ps)
     - min (ps)
     - inside (ps)
     - origin
   * - ``lane_wr_*``, ``lane_rd_*``, ``lane_start``, ``lane_dir``, ``lane_block``, ``lane_done``
     - south
     - 400
     - 0
     - 570
     - the specification's lane budget
   * - ``llr_in``, ``llr_out``
     - north, south
     - 500
     - 0
     - 470
     - the specification's LLR budget
   * - ``cfg_in_*``, ``cfg_out_*``
     - west
     - 550
     - 0
     - 420
     - the specification's configuration budget
   * - ``rst_n``, ``scan_en``, ``test_mode``
     - west
     - 550
     - 0
     - 420
     - registered at the pin, as the configuration stream
   * - ``scan_in``, ``scan_out``
     - west
     - 4,000
     - 0
     - 5,970
     - 40% of the 10,000 ps shift period

Both tables are held to the input and output delays of every SDC of their
level (functional, MBIST, shift and the flow's merged one) by
``checks/budgets.py``, which also recomputes the inside column from the
functional SDC's period, uncertainty and multicycles.
