Sign-off of the top routed on the sixth partition pass
======================================================

``signoff run signoff/interleaver_top.toml`` on the top of ``top_quarters``:
placed, tree, global route and route on the partition's views (flow of
``e108ac3`` and the top clock script of ``d6cf663``, four threads), finished
from its route, since its ECO left four nets without wires. The partition is
the sixth pass's (``signoff_sixth``). The first run was stopped by the
machine's memory limit beside other runs (its Python process was killed after
the bench check); the second ran in full and ended SIGNOFF FAIL on the record
alone (the record held the second pass's top); the third, with ``--record``,
wrote its 17 figures into ``runs/signoff.csv`` and ended SIGNOFF OPEN: 25
checks pass; slack, clocks, electrical and levels are open, each with its
``signoff/pending`` row.

Second run: 25 checks pass, among them drc (0 violations), lvs, routing,
parasitics, grid, ir (1.48% against the top's 2%, now that its power counts
each partition at its own run's 65.48 mW), power (279.6 mW), equiv, rtl,
gatesim, bench, coverage and mutants (86.7%, control 90.0%). Open:

.. code-block:: text

   OPEN slack       setup -154.74 ps at SS, rst_n to u_status_builder/words_left[4]_reg/D;
                    595 of 7774 endpoints miss (func), 550 (mbist)
                    hold -38.48 ps at FF, u_preproc/size[1]_reg/QN to u_preproc/share[1]_reg/D;
                    18 endpoints
   OPEN clocks      port skew 69.8 ps at SS (u_preproc/lane_written_reg at 622.7 ps,
                    mean 552.9 ps; 5 of 98), 86.1 ps at TT, 99.9 ps at FF
   OPEN electrical  28 pins over 0.32 ns at SS, worst u_preproc/_15399_/CLK 0.5208 ns
   OPEN levels      build/signoff/partition6/report.json says OPEN (the partition's IR)

Flat timing (``checks/flat_timing.py``, both levels' netlists and extracted
parasitics, every mode at SS and FF):

.. code-block:: text

   mode   corner  setup ps  hold ps boundary setup boundary hold unannotated
   func   slow      -158.2     27.6          -57.8          38.2           0
   func   fast       128.2    -38.5          222.5          12.6           0
   mbist  slow      -158.2     27.6          -57.8          38.2           0
   mbist  fast       128.2    -38.5          222.5          12.6           0
   shift  slow      5032.3     42.8         5032.3          54.8           0
   shift  fast      5437.5    -30.8         5437.5          -8.7           0
   flat_timing: FAIL worst setup -158.2 ps, worst hold -38.5 ps over 6 mode and corner runs

The worst boundary path runs from ``u_spine/bcast[17]_reg`` (clock at 568.9
ps) into ``u_partition3/g_bank[2].match[0]_reg`` (480.3 ps). Paths inside a
partition keep their margin in the flat analysis.

Project checks on the same databases: ``checks/layout_figures.py`` (top
74.2% of its core, channels 9.94 um, 2,619 registers at 485.2 to 680.5 ps,
mean 552.9), ``checks/vt_share.py`` (SLVT 5.0% of 29,374 cells),
``checks/scan_report.py`` and ``checks/scan_shift.py`` (71 chains),
``checks/gate_mbist.py`` (7 of 7 runs), all passing.

Figures: die 117,762 um2 (core 116,164 um2), 29,374 placed cells, 445,641 um
of wire, 24,968 timed endpoints, mean register clock arrival 552.9 ps at SS.
