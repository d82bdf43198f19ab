Partition with the lane control budgets (``464e6ef``)
=====================================================

Flat timing across both levels on the top of ``runs/top_bus_rest.rst`` missed
by 12.9 ps from ``lane_dir`` into partition 3: the top's buffer tree from the
one pin at the middle of the south edge took 124 ps against the 50 ps between
the budgets, and inside the partition two HB4 delay cells (about 220 ps at SS)
stood before each of the shared lane controls' registers, put there for a min
input budget of 0 ps. The routed top gave at least 34.3 ps at FF from that pin
to the nearest partition (partition 2). Commit ``464e6ef`` gives ``lane_start``,
``lane_dir`` and ``lane_block`` 550 ps max and 30 ps min in every partition
SDC, the sign-off's port entries and the budgets document.

Run: ``make final-partition`` and ``make abstracts`` at 8 threads from an
empty build folder, in a second checkout of the branch that carried the
change; the ECO stage was that of ``2708a2a`` and then, after the first
attempt below, with the padding of the partition's new and resized cells. The
branch was merged into the main line as ``5fbe110``, whose ECO stage adds the
repair pass of ``b720eaf``; that pass runs only when the route ends with
violations, which this one did not, so the partition's ECO stamp was held with
``make -o`` in the top's run that followed, and not rebuilt.

.. list-table::
   :header-rows: 1

   * - Stage (SS setup / FF hold, ps)
     - This run
     - seventh pass (the partition of record before)
   * - placement
     - +17.5 / -2.6, 56,656 cells, 49.9%
     - +17.5 / -2.6
   * - clock tree
     - -0.7 / +10.1
     - -0.7 / +10.1
   * - global route
     - -42.8 (TNS -2,249) / +4.9, no overflow
     - -43.0 (TNS -2,248) / +4.9
   * - detailed route
     - -56.2 (TNS -1,707) / +3.2
     - -54.3 (TNS -1,680) / +3.6
   * - ECO, first attempt (no padding)
     - +2.7 / -1.0, 1,210 nets rerouted, 125 router violations
     - +9.1 / -2.5, 0 violations
   * - ECO with padding (the build of record)
     - +0.8 / -1.7, 1,210 nets rerouted, 531 cells padded, 0 violations,
       61,790 cells, 53.6%
     -

The first ECO attempt stopped its route with DRT-1231 at
``g_bank[2].u_xbar/slot_entry[6]_reg/SI``, a register that the ECO had not
touched, and its retry and two passes of the router left 125 violations
(shorts and spacing on M2 to M5 in the bank and crossbar logic). With a site of
padding around the 531 new and resized cells, as at the top since ``2d7021c``,
the route ended clean.

On the shared lane controls the partition now has one HB4 before each input
register in place of two: from ``lane_dir`` to ``dir_in_reg`` the path is the
pin, ``hold10048`` (HB4, 105.5 ps at SS) and ``input391`` (BUFx2, 37.2 ps),
with 191.5 ps of setup slack in the partition alone.

The sign-off of this partition is ``runs/signoff_lane_budgets.rst``. The layout
picture of its final database is ``runs/partition_lane_budgets.png``.
