Partition, fifth pass: M5 straps on the SRAM columns' period (stopped)
=======================================================================

The fourth pass's sign-off run (``signoff_fourth``) left the partition with a
static drop of 1.29% on VSS against its 1% share. The drop map
(``ir/VSS.voltage.csv`` of that run) put the worst nodes on one rail
segment: the rows between the second and third table SRAMs run from 60.156 to
76.248 um, the VSS straps of the 5.4 um pitch stand at 60.78, 66.18, 71.58
and 76.98 um, so the last 4.7 um of the rails hang from the strap at
71.58 um, and two level-three clock buffers of the register tree
(``clkbuf_3_7_0_clk_regs``, ``clkbuf_3_6_0_clk_regs``, BUFx12f) sat at
75.2 to 76.2 um on that cantilever: 9.0 mV there, 6.8 mV at 74.2 um.

Change tried
------------

M5 straps at a sixth of the SRAM columns' pitch (28.512 / 6 = 4.752 um),
the first 0.5 um inside the rails' west end of each gap, so that no rail end
lies more than about 1.3 um beyond its last strap. The grid alone was
checked: VSS straps at 60.656 ... 74.912 um in that gap, VDD 0.192 um east of
each. Eight threads, from the fourth pass's synthesis and floorplan.

Result
------

The routability-driven placement saw the new M5 blockages and moved, and
every later stage came out worse than the fourth pass's:

.. list-table::
   :header-rows: 1

   * - Stage (SS setup, FF hold, ps)
     - Fourth pass
     - Fifth pass
   * - placement
     - +17.5
     - +14.4 / -1.1
   * - tree
     - -0.7 / +10.1
     - -13.6 / -12.3
   * - port registers, worst from the mean at SS
     - 47.7
     - 66.4
   * - global route
     - -43.3 / +2.6
     - -67.3 / -35.1
   * - route, extracted
     - -53.0 / +3.8
     - -78.9 / -36.1

At global route 708 endpoints missed hold at the fast corner; the repair put
in six hold buffers and stopped (RSZ-0064), since their delay would have
taken setup below its margin, and the delay cells added 149. The worst were
``bcast`` into ``g_bank[1].match[7]_reg`` (-35.1 ps) and ``mbist_cmd`` into
``mbist_cmd_in[0]_reg`` (-31.7 ps), the latter on a leaf buffer of 75 ps at SS
and 66 ps at FF, whose wire makes it relatively later at the fast corner.

The ECO stage's first session then stopped in the detailed router:
``[ERROR DRT-1231] Pin g_lane[0].u_agu/l2_index[10]_reg/SE does not have
access point``, on a cell that the ECO had resized and legalized.

Decision
--------

The pass was stopped at the ECO stage. The grid returns to the 5.4 um pitch,
which gives the fourth pass's placement, and the cantilevered rail ends are
handled in the ECO stage instead: a strong clock buffer (BUFx12f or BUFx16f)
whose centre lies more than 2 um beyond the last strap of either supply in its
row moves to that strap before the repairs, and the incremental route
reroutes its nets. On the fourth pass's routed database this moves 28
buffers, the two level-three buffers above among them (record:
``partition_sixth``).
