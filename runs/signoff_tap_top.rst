Top sign-off on the current RTL
===============================

Run: ``signoff run signoff/interleaver_top.toml -j 4 --record`` on ``d6c28a7``,
on the top of ``runs/top_tap_cluster.rst`` (ECO from the route) over the
partition of record. It ran in full, in 5,431 s with its drc check last, and is
recorded in ``runs/signoff.csv``. It ends **SIGNOFF FAIL**: 27 checks pass,
slack is open, and levels fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - OPEN: setup -33.1 ps at SS in func and mbist on 32 of 8,010 endpoints
       (407.4 ps in all), ``u_spine/g_queue[6].u_queue.entry[13]_reg`` into
       the same queue's ``entry[2]_reg``; hold -4.6 ps at FF in every mode on 8
       endpoints (22.0 ps in all), ``cfg_out_ready`` into
       ``u_status_builder/cfg_out_data[25]_reg``
   * - levels
     - FAIL: the partition's sign-off report says PASS but was run before
       ``rtl/spine_queue.sv`` and ``rtl/status_builder.sv`` changed. Neither
       file is in the partition, whose layout is unchanged; its sign-off has
       to run again on this commit.
   * - drc, lvs, routing, parasitics, grid, macros, placement, corners
     - pass (drc over 250 windows)
   * - electrical, clocks
     - pass (19 and 15 items)
   * - ir, power
     - pass: static drop 10.4 mV (1.48%) against 2%; 280.0 mW, of which
       271.7 mW are the partitions' runs and the table macros
   * - mutants
     - pass: 90% of 30 caught, 85% of 20 in control
   * - bench, coverage, goals
     - pass: LTE 396, HSPA+ 342, read latency 3, MBIST 3,677 cycles; 99.6% of
       lines, 97.7% of branches
   * - lock, size, structure, design, equiv, crossings, rtl, gatesim,
       constrained, exceptions, sdc
     - pass

The pending row for slack still carried the text of the earlier top when
this run read it; it was rewritten with the figures above after the run.

The setup class is a data path inside one queue: the head entry's bits drive
about 64 arbiter loads through four buffers, 240 ps before the first compare,
and the path has about 860 ps of logic. The hold class is the status builder's
port registers on the west tap, 83 ps before the port reference at SS and
54 ps after it at FF, so their ``cfg_out_ready`` path keeps 21.9 ps of setup
and the ECO gives it no delay cell.

The partition's sign-off was then run again on ``31ee3b1``
(``signoff run signoff/interleaver_partition.toml -j 8 --record``, 22 minutes):
**SIGNOFF PASS**, 28 checks, with the figures of record unchanged (setup
+6.3 ps, hold +2.7 ps, 0.50% static drop, port skew 30.2 ps). With its report
in place, the top's levels check alone (``signoff run
signoff/interleaver_top.toml --only levels``) passes. The full top run above
was not repeated, so its recorded verdict stays SIGNOFF FAIL on levels.
