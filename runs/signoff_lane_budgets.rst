Sign-off of the partition with the lane control budgets
========================================================

The partition of ``runs/partition_lane_budgets.rst``, signed off with
``signoff run signoff/interleaver_partition.toml -j 4 --record`` (signoff
1.6d).

First run, on ``5fbe110``: SIGNOFF FAIL, 27 checks passing, one failing. The
sdc check judged the shared lane controls' 30 ps min input delay against the
0 ps of the sign-off configuration's ``"*"`` port entry, since an entry after
``"*"`` can only tighten it. Commit ``21ac9e9`` lets ``"*"`` allow 30 ps and
holds every other input's min to 0 in its own entry; ``--only sdc`` then
passed 29 of 29 items.

Second run, on ``21ac9e9``: **SIGNOFF PASS**, 28 checks passing (frozen,
antenna, rebuilt, levels, faults and record not applicable; the figures were
recorded in ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Seventh pass (``runs/signoff_seventh.rst``, again on ``f8b71cc``)
   * - setup, SS
     - +6.3 ps, ``bcast[218]`` into ``g_bank[2].match[9]_reg``
     - +9.1 ps
   * - hold, FF
     - +2.7 ps
     - +0.8 ps
   * - static IR drop
     - VDD 0.50%, VSS 0.43% (share 1%)
     - VDD 0.50%, VSS 0.44%
   * - power
     - 65.5 mW
     - 65.5 mW
   * - clock
     - mean register arrival 303.9 ps at SS, port-register skew 30.2 ps,
       clock slew 47.8 ps at TT
     - mean 303.6 ps, skew 30.6 ps
   * - size
     - 52,801 cells at synthesis, 58,010 placed, 53.6%, die 116.208 x
       174.96 um
     - the same outline
   * - bench, coverage, mutants
     - LTE 396, HSPA+ 342, read 3, MBIST 3,677 cycles; lines 99.6%,
       branches 99.4%; mutants 90% and 95% in control
     - the same

What this decided: the partition with the lane control budgets replaces the
seventh pass as the partition of record. Its views are those that the top of
``runs/top_commit_idle.rst`` reads.
