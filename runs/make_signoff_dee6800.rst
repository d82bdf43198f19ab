``make signoff`` end to end on ``dee6800``
==========================================

Run: ``make signoff THREADS=8`` in a checkout of ``dee6800`` whose ``build/``
was an empty folder on a newly provided machine (15 cores, 47 GiB), with
nothing else running for its first hour. One call, from synthesis of the
partition to the last of the project's checks.

- Started 14:10:38 UTC, ended 17:26:31 UTC: 11,753 s (3 h 16 min), exit 2.
- Stage times (end of each database): partition synthesis 3 min, floorplan
  and grid 1 min, placement 7 min, tree 7 min, global route 5 min, detailed
  route 19 min, ECO 9 min, finish 2 min; the partition's LEF and three
  Liberty views, one session each, 4 min; top synthesis, floorplan and grid
  2 min, placement 5 min, tree 27 min, global route 10 min, detailed route
  12 min, ECO 16 min, finish 1 min. Sign-off of the partition 17 min and of
  the top 28 min; the project's checks 21 min.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/interleaver_partition.toml``
     - **SIGNOFF PASS**, 29 checks pass (setup +9.1 ps, hold +0.8 ps,
       65.5 mW, 58,030 cells), the same figures as the record
       ``signoff_seventh``
   * - ``signoff run signoff/interleaver_top.toml``
     - SIGNOFF OPEN, 28 checks pass; slack (-24.7 ps, 21 of 7,774
       endpoints, ``u_spine/half_running_reg`` into
       ``u_table_reload/prm_valid[3]_reg``) and electrical (3 pins at
       0.376 ns) open under their pending rows; the same figures as
       ``signoff_seventh_top``
   * - ``flow/check_targets.py`` partition
     - PASS: 53.6%, 837 pins on their edges, layers, 16 chains of 388 to 389
   * - ``flow/check_targets.py`` top
     - FAIL on utilization alone: the script held the top's 74.1% (the
       partitions counted as macros) to the partition's 54% target. The
       requirements set 54% for the partition's outline; the script now
       reports the top's figure without judging it.
   * - ``checks/flat_timing.py``
     - FAIL: setup -24.7 ps at SS in func and mbist (the top's own path), at
       the boundary -16.5 ps (``lane_dir`` into partition 3's
       ``dir_in_reg``); hold +0.7 ps worst (shift, FF)
   * - ``checks/scan_shift.py``, ``checks/scan_report.py``
     - PASS: 16 and 71 chains shift at their lengths, 374 to 389 flops
   * - ``checks/reset_xcheck.py``, ``checks/layout_figures.py``,
       ``checks/vt_share.py``, ``checks/write_latency.py``,
       ``checks/budgets.py``, ``checks/gate_mbist.py``
     - PASS (gate-level MBIST 7 of 7 runs, 3,677 cycles)

Every database and report came out as in the runs of record, which were
made stage by stage on another machine: the flow repeats exactly at 8
threads. The target ``signoff`` fails as it should while any step fails.
