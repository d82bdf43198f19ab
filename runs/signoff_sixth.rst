Sign-off of the sixth partition pass
====================================

``signoff run signoff/interleaver_partition.toml`` on the partition of record:
the fourth pass's placement, tree and route (flow of ``e6f9d77``) with the ECO
stage of ``e039081`` (``runs/partition_sixth.rst``). Three runs were made on
that database; they differ only in ``signoff/pending`` and
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Why
   * - first (ECO of ``d19f01b``, setup margin 10)
     - FAIL on record; slack and ir open
     - setup -4.4 ps on 4 endpoints, the record held the fourth pass's -30.1 ps
   * - second (ECO of ``e039081``)
     - FAIL on slack and record; ir open
     - slack passed everywhere, so its pending row had to go; the record
       held -30.1 ps
   * - third, same database, pending row removed and the record renewed
     - SIGNOFF OPEN, 28 checks pass, ir open
     - 

Third run: every check passes but ir, including slack (54 items), clocks
(port registers within 50 ps), electrical, routing, lvs, parasitics, drc,
grid, power, equiv, rtl, gatesim, bench, coverage, mutants and the die-area
goal. levels, faults, frozen, antenna and rebuilt have nothing to judge.

Timing, from the run's reports (func and mbist alike):

.. code-block:: text

   setup  SS  +5.394 ps   g_lane[3].u_agu/group[0]_reg -> g_lane[3].u_agu/l1_pruned[5]_reg
   hold   FF  +5.071 ps   bcast[326] -> g_bank[2].match[14]_reg
   shift  SS  setup +5,116.7 ps, hold +26.7 ps
   clock arrival (mean) SS 287.9 ps, TT 213.1 ps, FF 175.0 ps; port skew 31.6 ps; clock slew 47.0 ps

IR, the one open item:

.. code-block:: text

   OPEN  ir  1 of 2 items passed
     fail drop/VSS: 1.2884 % (at most 1), 9.02 mV at clkbuf_3_7_0_clk_regs (75.654, 136.62)

Figures: power 65.48 mW (macros 53.3 mW), 41,000 timed endpoints, 52,801
cells at synthesis, 57,891 placed, 7,918 um2 of cells, 53.6% of a
114.0 x 172.8 um core, die 20,332 um2, 411,858 um of wire, 0 router
violations, mutants 86.7% (control 95.0%), coverage 99.6% lines and 99.4%
branches.
