Runs
====

One row per flow or sign-off run that decided something. Slack is at the slow
corner (setup) and the fast corner (hold) in ps; area is placed cells and
utilization. The record of each run is in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Commit
   * - ``fifo_depth``
     - partition
     - model and unit bench
     - 
     - 
     - 
     - 
     - 
     - 46,214 cells at synthesis
     - ``07cbc8d``
   * - ``bench_integration``
     - top
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
     - ``9655514``
   * - ``partition_place`` (90 x 135 um)
     - partition
     - placement, stopped (RSZ-0025)
     - 
     - 
     - 
     - 
     - 
     - 69.9% at floorplan
     - ``07cbc8d``
   * - ``partition_place``
     - partition
     - placement
     - -13.8
     - -587
     - +2.8
     - 
     - 
     - 60,414 cells, 55.1%
     - ``aa9839d``, RTL of ``9655514``
   * - ``partition_cts`` (first tree)
     - partition
     - clock tree
     - -72.5
     - -11,040
     - -13.4
     - 
     - 
     - 54,087 cells, 50.2%
     - ``aa9839d``, earlier RTL
   * - ``partition_cts`` (14 chains, stopped)
     - partition
     - clock tree, setup repair only
     - -92.0
     - -1,263
     - 
     - 
     - 
     - 
     - uncommitted, RTL of ``9655514``
   * - ``partition_cts`` (gates moved)
     - partition
     - clock tree
     - -108.6
     - -1,871
     - -27.8
     - 
     - 
     - 65,320 cells, 58.6%
     - uncommitted, RTL of ``9cabab2``
   * - ``partition_cts`` (mean limited)
     - partition
     - clock tree
     - -73.8
     - -1,951
     - -23.0
     - 
     - 
     - 65,303 cells, 58.7%
     - uncommitted, RTL of ``9cabab2``, floorplan of ``ca5eb17``
   * - ``partition_grt``
     - partition
     - global route, stopped (GRT-0116)
     - 
     - 
     - 
     - 16
     - 
     - 
     - uncommitted, RTL of ``9cabab2``
   * - ``top_place`` (first)
     - top
     - placement, stopped (RSZ-0025)
     - 
     - 
     - 
     - 
     - 
     - 
     - uncommitted, RTL of ``9cabab2``
   * - ``top_place``
     - top
     - placement, early partition views
     - -21.8
     - -31
     - +3.6
     - 0 at global route without tree
     - 
     - 34,322 cells, 73.0% (10.5% of free area)
     - uncommitted, RTL of ``9cabab2``
   * - ``partition_grt`` (second)
     - partition
     - global route, before repair
     - -67.6
     - -14,413
     - -30.0
     - 1
     - 
     - 
     - uncommitted, RTL of ``9cabab2``, floorplan of ``ca5eb17``
   * - ``partition_place`` (pins of ``ce9f8d0``)
     - partition
     - placement
     - -8.8
     - -71
     - +2.8
     - 
     - 
     - 60,119 cells, 54.9%
     - uncommitted flow, RTL of ``9cabab2``
   * - ``partition_route`` (trial, RTL before freeze)
     - partition
     - GDS, no setup repair after the tree
     - -132.6
     - -100,934
     - -3.4
     - 0
     - 0 router markers
     - 67,526 cells, 53.3%
     - ``17f863b``, RTL of ``2aaf32f``
   * - ``partition_route``
     - partition
     - GDS, no setup repair after the tree
     - -171.4
     - -113,264
     - -4.4
     - 0
     - 0 router markers
     - 51.9% routed
     - ``8a6e04a``, RTL of ``961dd36``
   * - ``top_route``
     - top
     - global route, on the partition's tree-stage views
     - -566.6
     - -293,433
     - -66.9
     - 0
     - 
     - 41,795 cells, 74.5%
     - ``5e40d75``, RTL of ``d777509``
   * - ``signoff_first``
     - both
     - sign-off runs; the partition's stopped by lack of memory after power
     - -171 / -448
     - 
     - -8 / -28
     - 
     - clean at both levels (44 of 216 and 255 of 1,272 windows)
     - 
     - ``8a6e04a`` and ``5e40d75``
   * - ``signoff_second``
     - partition
     - complete sign-off run, SIGNOFF OPEN (rtl, ir, slack, clocks, electrical)
     - -171
     - -112,100
     - -8
     - 
     - clean (44 of 216 windows)
     - 51.9%
     - ``8a6e04a``
   * - ``top_balanced``
     - top
     - GDS on the final partition views, tree balanced to the partitions' mean
     - -256.4
     - -44,866
     - -40.2
     - 0
     - 0 router markers
     - 39,413 cells, 74.3%
     - ``aebede1``, RTL of ``d777509``
   * - ``top_balanced`` (second run from global route)
     - top
     - GDS, broadcast repaired to a 30% slew margin at global route
     - -260.6
     - -43,730
     - -40.1
     - 0
     - 0 router markers
     - 39,680 cells, 74.3%
     - ``59249a8``, RTL of ``d777509``
   * - ``signoff_second``
     - top
     - complete sign-off run on the second top run, SIGNOFF OPEN (power, ir, slack, clocks, electrical, levels)
     - -261
     - -47,650
     - -17
     - 
     - clean (255 of 1,272 windows)
     - 39,680 cells
     - ``59249a8``
   * - ``clock_trees`` (trials, frozen netlists)
     - partition
     - clock tree: SLVT tree, gates moved to their registers, gated branches moved up
     - -108.6
     - -34,435
     - -7.0
     - 
     - 
     - 52.0%, new outline
     - scratch, flow of ``b72cfb2``, RTL of ``961dd36``
   * - ``clock_trees`` (trial, H-tree)
     - top
     - clock tree; setup repair after the tree stopped after ten minutes without progress
     - 
     - 
     - 
     - 
     - 
     - partitions' pins at 288 to 289 ps
     - scratch, flow of ``b72cfb2``, RTL of ``961dd36``
   * - ``partition_third`` (first tries, stopped)
     - partition
     - global route; stopped for the port-register leaves, then for sixteen scan chains (fifteen gave 415 flops)
     - -40.4
     - -2,441
     - +0.2
     - 0
     - 
     - 53.8%
     - ``b72cfb2`` and later, RTL of ``2a15a1b``
   * - ``partition_fourth`` (tree stage and global route, leaves before the split)
     - partition
     - global route; stopped for the port-register leaves (76 ps after global route)
     - -40.9
     - -2,525
     - -28.9
     - 0
     - 
     - 53.4%
     - ``b02317e``
   * - ``partition_fourth``
     - partition
     - GDS, ECO of two rounds
     - -7.2
     - -9
     - +5.6
     - 0
     - 0 router violations
     - 61,659 cells, 53.6%
     - ``e83e20e``
   * - ``signoff_fourth``
     - partition
     - sign-off (first run, two-round ECO): FAIL (routing, lvs, parasitics: 26 ECO opens), slack and ir open
     - -7.4
     - -9
     - +10.1
     - 
     - drc pass
     - 20,332 um2 die
     - ``e83e20e``
   * - ``partition_fourth`` (one-round ECO, final)
     - partition
     - GDS
     - -33.5
     - 
     - +3.1
     - 0
     - 0 router violations
     - 61,655 cells, 53.6%
     - ``e6f9d77``
   * - ``signoff_fourth`` (second run)
     - partition
     - sign-off: slack and ir open, 23 checks pass
     - -30.1
     - -79
     - pass
     - 
     - drc pass
     - 20,332 um2 die
     - ``e6f9d77``
   * - ``top_trunk`` (trials on the partition's tree-stage views)
     - top
     - global route
     - -147.6
     - -19,749
     - -44.9
     - 0
     - 
     - 74.2%
     - scratch, ``e83e20e``
   * - ``top_quarters`` (routed partition's views, quarters as routed)
     - top
     - global route (scratch)
     - -153.3
     - -33,954
     - -36.2
     - 0
     - 
     - 
     - scratch, ``865bb69`` and ``top_clock.tcl`` of ``d6cf663``
   * - ``partition_fifth`` (M5 straps at 4.752 um, stopped)
     - partition
     - ECO, stopped (DRT-1231)
     - -78.9
     - -2,390
     - -36.1
     - 0
     - 
     - 
     - ``c0bdebc``
   * - ``partition_sixth`` (ECO trials on the fourth pass's route; kept: setup margin 20, hold buffers keep 40)
     - partition
     - GDS
     - +5.4
     - 0
     - -1.4
     - 0
     - 0 router violations
     - 57,891 cells, 53.6%
     - ``e326b39`` to ``e039081``
   * - ``signoff_sixth`` (third run)
     - partition
     - sign-off: SIGNOFF OPEN, 28 checks pass, ir open
     - +5.4
     - 0
     - +5.1
     - 
     - drc pass
     - 20,332 um2 die
     - ``e039081``
   * - ``top_quarters`` (route and ECO on the partition of record)
     - top
     - GDS from the route (the ECO left 4 nets without wires)
     - -146.2
     - -23,949
     - -38.5
     - 0
     - 0 router violations
     - 39,044 cells, 74.3%
     - scratch worktree of ``e108ac3``
   * - ``signoff_sixth_top`` (second run)
     - top
     - sign-off: 25 pass; slack, clocks, electrical, levels open; record stale
     - -154.7
     - -25,710
     - -38.5
     - 
     - drc pass
     - 117,762 um2 die
     - ``e108ac3``
   * - ``signoff_sixth_top`` (third run, ``--record``)
     - top
     - sign-off: SIGNOFF OPEN, 25 pass; slack, clocks, electrical, levels open
     - -154.7
     - -25,710
     - -38.5
     - 
     - drc pass
     - 117,762 um2 die
     - ``e108ac3``
   * - ``top_layers`` (trial on the record's tree: gate buffers, layers by resistance)
     - top
     - global route, no repair
     - -26.4
     - -1,484
     - +5.6
     - 
     - 
     - 
     - ``c6d695c``, scratch
   * - ``top_layers`` (pass from the record's placement)
     - top
     - route, then ECO trials
     - -64.6 routed
     - -1,308
     - -13.3
     - 0
     - 0 router violations
     - 
     - ``c6d695c`` to ``045452a``, scratch worktree
   * - ``partition_seventh`` (rail-end straps, ECO of ``ee935a8``)
     - partition
     - GDS
     - +9.1
     - 0
     - -2.5 (flow)
     - 0
     - 0 router violations
     - 53.6%
     - ``7ebfcee`` (straps ``6fda555``)
   * - ``signoff_seventh`` (``--record``)
     - partition
     - sign-off: SIGNOFF PASS, 28 checks pass
     - +9.1
     - 0
     - +0.8
     - 
     - drc pass
     - 58,030 cells, 53.6%, 20,332 um2 die
     - ``a9f08dd``, build of ``7ebfcee``
   * - ``top_layers`` (pass of record on the seventh partition pass)
     - top
     - GDS, ``make final-top`` with its ECO
     - -24.7
     - -116
     - +13.2
     - 0
     - 0 router violations
     - 28,485 cells, 74.1%
     - ``7ebfcee``
   * - ``signoff_seventh_top`` (first run, ``--record``)
     - top
     - sign-off: SIGNOFF FAIL, 25 pass; clocks and levels failed on stale pending rows; slack and electrical open
     - -24.7
     - -116
     - +13.2
     - 
     - drc pass
     - 28,485 cells, 117,762 um2 die
     - ``7ebfcee``
   * - ``signoff_seventh_top`` (second run, ``--record``)
     - top
     - sign-off: SIGNOFF OPEN, 27 pass; slack and electrical open
     - -24.7
     - -116
     - +13.2
     - 
     - drc pass
     - 28,485 cells, 117,762 um2 die
     - ``7ebfcee``
   * - ``make_signoff_dee6800`` (``make signoff`` from an empty build, one call)
     - both
     - GDS of both levels, sign-off and the project's checks: partition SIGNOFF PASS, top SIGNOFF OPEN (slack, electrical); exit 2 (flat timing, the top's utilization target)
     - -24.7
     - -116
     - +13.2
     - 0
     - 0 router violations, drc pass
     - 58,030 and 28,485 cells
     - ``dee6800``
   * - ``top_decoder_copy`` (RTL of ``93e6cc5``, ECO of ``93937a5``)
     - top
     - GDS; not taken to sign-off (97 router violations after the ECO's second route)
     - -14.3
     - -105
     - -5.7
     - 0
     - 97 router violations
     - 23,907 cells at synthesis
     - ``93937a5``
   * - ``top_bus_rest`` (RTL of ``2a8731b``, ECO of ``6776b04``; sign-off not recorded)
     - top
     - GDS; sign-off SIGNOFF FAIL: slack and electrical open, levels and record failed after the RTL of ``43477c6`` changed under it; flat timing -12.9 ps (``lane_dir``)
     - -3.4
     - -3
     - +14.9
     - 0
     - 0 router violations, drc pass
     - 24,628 cells at synthesis, 40,012 after the ECO, 74.4%
     - ``6776b04``
   * - ``top_busy_register`` (RTL of ``43477c6``)
     - top
     - GDS; not taken to sign-off (403 router violations after three DRT-1231 tries); ECO repeated with padded cells: 0 violations, -47.3 ps
     - -38.8
     - -1,492
     - +0.9
     - 0
     - 403 router violations
     - 24,632 cells at synthesis
     - ``43477c6``
   * - ``top_thermometer`` (RTL of ``4fa3583``)
     - top
     - GDS; not taken to sign-off (128 router violations in the spine after the ECO; a scratch repair pass of ``b720eaf`` on its database: 0)
     - -15.8
     - -29.8
     - -18.2
     - 0
     - 128 router violations
     - 24,491 cells at synthesis, 39,396 after the ECO, 74.4%
     - ``2708a2a``
   * - ``partition_lane_budgets``
     - partition
     - GDS and views; first ECO 125 router violations, with padding 0
     - +0.8
     - 0
     - -1.7
     - 0
     - 0 router violations
     - 61,790 cells after the ECO, 53.6%
     - ``14ab806``
   * - ``signoff_lane_budgets``
     - partition
     - sign-off: SIGNOFF PASS, 28 checks (first run on ``5fbe110``: sdc failed on the port entries)
     - +6.3
     - 0
     - +2.7
     - 0
     - drc pass
     - 58,010 placed cells, 53.6%
     - ``21ac9e9``
   * - ``top_commit_idle`` (RTL of ``e0faf77``)
     - top
     - GDS; not taken to sign-off (first route stopped with DRT-0222, fixed by ``ea8fc58``)
     - -19.5
     - -342
     - -31.7
     - 0
     - 0 router violations
     - 24,279 cells at synthesis, 74.3%
     - ``ea8fc58``
   * - ``top_regroup`` (first variant)
     - top
     - GDS, on the route of ``top_commit_idle`` with the clock regrouping stage (5 groups moved); superseded
     - -24.1
     - -456
     - -28.6
     - 0
     - 0 router violations
     - 74.3%
     - ``af2def6``
   * - ``top_regroup`` (second variant)
     - top
     - GDS, on the same route (11 groups moved, 19 clock nets rerouted)
     - -12.7
     - -102
     - -19.0
     - 0
     - 0 router violations
     - 39,390 cells after the ECO, 74.3%
     - ``8bbc642``
   * - ``signoff_regroup_top``
     - top
     - sign-off, stopped before drc, mutants, levels and goals finished; 24 checks pass, slack open; not recorded
     - -12.7
     - -101.8
     - -8.4
     - 
     - drc not finished
     - 
     - ``24fd907``
   * - ``top_skid``
     - top
     - ECO and GDS, flat timing; not signed off
     - -46.5
     - -2,991
     - +5.9
     - 0
     - 0 router violations
     - 39,946 cells after the ECO, 74.4%
     - ``2854215``
   * - ``top_tap_cluster``
     - top
     - ECO and GDS (ECO from the route); not signed off when written
     - -33.1
     - -407
     - -10.3
     - 0
     - 0 router violations
     - 39,900 cells after the ECO, 74.4%
     - ``a34ac86``
   * - ``signoff_tap_top``
     - top
     - sign-off in full, recorded; 27 checks pass, slack open, levels fails on the partition's report
     - -33.1
     - -407.4
     - -4.6
     - 
     - drc passes
     - 30,562 placed cells, 74.4%
     - ``d6c28a7``
   * - ``signoff_tap_top`` (partition)
     - partition
     - sign-off in full again on the current RTL, recorded; SIGNOFF PASS, 28 checks
     - +6.3
     - 0
     - +2.7
     - 
     - drc passes
     - 58,010 placed cells, 53.6%
     - ``31ee3b1``
   * - ``top_head_copy``
     - top
     - route; ECO stopped (GRT-0703); a trial of select units stopped at placement
     - -52.2
     - -3,905
     - -2.1
     - 0
     - 
     - 25,180 cells at synthesis
     - ``8bf4650``
   * - ``top_eight_chains``
     - top
     - ECO and GDS, flat timing; not signed off (255 router violations)
     - -28.8
     - -714
     - -3.7
     - 0
     - 255 router violations
     - 40,098 cells after the ECO, 74.4%
     - ``8394ce6``
   * - ``top_eight_chains`` (partition)
     - partition
     - rebuilt from an empty folder; sign-off in full on the current RTL, SIGNOFF PASS, 28 checks
     - +6.3
     - 0
     - +2.7
     - 
     - drc passes
     - 58,010 placed cells, 53.6%
     - ``8394ce6``
   * - ``reset_close`` (partition)
     - partition
     - rebuilt from an empty folder on new RTL; sign-off in full, recorded; SIGNOFF PASS, 28 checks
     - +0.4
     - 0
     - +0.9
     - 0
     - drc passes, 0 router violations
     - 59,336 placed cells, 54.2%
     - ``838d44a``
   * - ``reset_close``
     - top
     - ECO (hold cells only) and GDS, sign-off in full, recorded; SIGNOFF FAIL (clocks), slack open
     - -34.4
     - -2,497
     - +5.6
     - 0
     - drc passes, 0 router violations
     - 30,398 placed cells, 74.4%
     - ``838d44a``
