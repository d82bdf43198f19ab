Top on the routed partition's views: quarters balanced as routed
=================================================================

Scratch runs of the top at four threads on the views of the fourth pass's
routed partition (``make abstracts`` from its final database, one corner a
session), synthesis as in ``top_trunk``. They judge the top's clock at the
tree stage and global route before the top is routed.

Placement
---------

Placement ends at +4.2 ps setup and +3.4 ps hold (-20.6 ps in the trial on
the partition's tree-stage views), 73.4% of the top's core area.

Quarters padded alike (first run)
---------------------------------

On the flow of ``top_trunk`` the four top taps got the same number of delay
buffers. Measured on the tree stage's database with the tree's estimate, the
quarters' mean register arrivals were 572.8, 514.2, 508.0 and 454.1 ps (1,628,
578, 330 and 83 registers, west to east), 119 ps apart, against partition
pins at 279 to 284 ps and a partition latency of 221.6 ps (about 505 ps).

Each quarter padded to its own mean (second run)
------------------------------------------------

Each top tap now gets delay buffers until its own quarter's mean reaches the
common mean (the latest of the quarters and the partitions):

.. code-block:: text

   clktop_u_partition0: 1633 registers, 2 delay buffers, mean register arrival 521.8 ps against 509.2
   clktop_u_partition1: 578 registers, 4 delay buffers, mean register arrival 512.0 ps against 509.2
   clktop_u_partition2: 325 registers, 4 delay buffers, mean register arrival 504.4 ps against 509.2
   clktop_u_partition3: 83 registers, 6 delay buffers, mean register arrival 502.0 ps against 509.2
   port registers: 88 of 98 more than 15 ps from the mean of 478.9 ps ... now 87 outside, worst 44.6 ps

The tree stage ended at -2.5 ps setup and -28.3 ps hold (word_data inputs
of the packet decoder at the west end, four delay cells each). Global route
then read -250.9 ps before its repairs and -165.9 ps after them (-26.2 ps
hold), 0 overflow after 15 extra iterations, the worst path
``u_spine/half_running_reg`` to ``u_table_reload/prm_valid[3]_reg`` with the
launch clock at 671.7 ps and the capture at 535.3 ps.

A trial global route of the tree stage's database showed why: on the routes
the quarters read 620.1, 592.2 and 554.6 ps (the largest quarter latest), 50
to 100 ps above the estimate. The tree's estimate puts clock wire on M5,
while the router takes the leaves to M2 and M3 (4,446 um of clock guides on
M2 and M3 against 1,631 um on M5) and the largest quarter has the most of it.
On those routes the same path read -40.8 ps: 860 ps of data across the
strip, and the launch 115 ps after the capture.

Balanced as routed (third run)
------------------------------

The tree stage now measures each quarter and each partition pin once on a
trial global route as well, and the tap delay buffers aim the estimate at the
routed figure. A delay buffer in front of a partition's clock pin is a step
of about 75 ps (one put partition 3, 11 ps early, 70 ps late), so a buffer
stays only if it brings its quarter or pin nearer the target:

.. code-block:: text

   clktop_u_partition0: +84.7 ps on the trial global route
   clktop_u_partition1: +77.5 ps ...  clktop_u_partition2: +72.5 ps ...  clktop_u_partition3: +74.1 ps
   u_partition0: +69.6 ps ... u_partition3: +66.4 ps
   clktop_u_partition0: 1633 registers, 1 delay buffers, mean register arrival 497.1 ps (581.8 as routed) against 577.6
   clktop_u_partition1: 578 registers, 4 delay buffers, mean register arrival 512.0 ps (589.5 as routed) against 577.6
   clktop_u_partition2: 325 registers, 4 delay buffers, mean register arrival 504.4 ps (576.9 as routed) against 577.6
   clktop_u_partition3: 83 registers, 6 delay buffers, mean register arrival 502.0 ps (576.1 as routed) against 577.6
   u_partition3: 0 delay buffers, pin 345.8 ps as routed, mean register arrival 567.4 ps against 577.6
   port registers: 86 of 98 more than 15 ps from the mean of 464.5 ps ... now 84 outside, worst 31.9 ps

The tree stage then ended at +1.6 ps setup and -18.1 ps hold (the packet
decoder's ``word_data`` inputs at the west end, four delay cells each), port
registers within 31.9 ps of the mean on the estimate.

Global route (third run)
------------------------

.. code-block:: text

   before repair  setup -186.0 ps (TNS -18,269)   hold -138.4 ps
   after repair   setup -153.3 ps (TNS -33,954)   hold  -36.2 ps   0 overflow, 74.2%

Balancing the quarters as routed did not carry the top's setup: the worst
paths are now long data paths and clock-gate enables rather than skew
between quarters.

.. code-block:: text

   -153.3  u_preproc/state[4]_reg -> g_table[0].u_table.u_macro   launch 527.9, capture 493.2 ps, 1,092 ps of data
   -152.4  u_spine/half_running_reg -> u_table_reload/_1725_ (clock gate)  launch 584.4, gate 376.1 ps
   -150.4  u_preproc/u_add_d1.width[0]_reg -> u_preproc/lte_e1[12]_reg
   -147.5  rst_n -> u_status_builder/opcode[4]_reg (550 ps budget, an HB4 hold buffer of 132 ps on rst_n)

The global route puts 43% of the top's wire on M2 and M3 (46 and 36 ohm/um)
and 0.3% on M7 (12.5 ohm/um): partitions routed to M6 leave the top M7 over
them and the strip below it, and the strip's long nets run on the lower
layers. The tree's estimate uses M5's 19 ohm/um. What the top needs is
named in the README's open items.

Route, ECO and finish (third run, four threads)
-----------------------------------------------

The top was routed on this global route, although its setup is far from met,
so that the hand-off views and the gate-level checks run on a routed top of
the current RTL. Detailed route: 0 violations. Extracted:

.. code-block:: text

   route   setup -146.2 ps (TNS -23,949)   hold -38.5 ps
   ECO     setup -110.7 ps                 hold -43.1 ps   2,988 nets rerouted

The ECO's database has four nets without wires: three of its 19 hold delay
cells (``holdpad_7_eco_12``, ``_20``, ``_30``) and ``net13515``, the same
fault as a partition trial's four delay-cell nets (``partition_sixth``). The
final database of record is therefore finished from the route, not from the
ECO: 39,044 cells, 74.3% of the strip's 116,164 um2 core, 0 router
violations. Its sign-off run is ``signoff_sixth_top``.
