Top on the RTL of ``e0faf77`` and the partition with the lane control budgets
==============================================================================

Commit ``e0faf77`` takes the busy flags of the preprocessing unit, the reload
unit and the MBIST sequencer out of the decoder's commit. The partition views
are those of ``runs/partition_lane_budgets.rst`` (signed off in
``runs/signoff_lane_budgets.rst``). The ECO is that of ``b720eaf`` (estimates
beside the extraction, heavy pins driven behind delay cells, padding, repair
passes that reroute the nets that violations name).

Run: ``make final-top`` at 8 threads in the main checkout, with the
partition's route and ECO stamps held by ``make -o`` (the partition was built
before ``b720eaf`` and ``ea8fc58`` changed those stage scripts in code paths
that its build does not take). The first detailed route stopped with DRT-0222
at ``clkbuf_leaf_1_clktop_u_partition0_net_regs/Y``: that clock leaf's net had
one pin and 100 stale guides, since the tree stage had moved its registers to
other leaves. The route stage now destroys such nets at the top (``ea8fc58``,
22 clock leaf nets here); a first attempt that removed the cells as well was
stopped before its route, since it took out the tree's dummy loads
(``clkload*``) and so changed the tree.

.. list-table::
   :header-rows: 1

   * - Stage (SS setup / FF hold, ps)
     - This run
     - ``top_thermometer`` (``4fa3583``)
   * - synthesis
     - 24,279 cells, 2,719 flops
     - 24,491 cells, 2,719 flops
   * - placement
     - -9.2 (TNS -131) / +3.4, 36,679 cells, 73.9%
     - -16.8 (TNS -417) / +3.3
   * - clock tree
     - +0.8 / +1.4
     - -2.7 / -1.0
   * - global route
     - -32.7 (TNS -1,733) / -22.6 (TNS -148), no overflow
     - -26.7 (TNS -459) / -6.0
   * - detailed route
     - -37.1 (TNS -1,104) / -27.3 (TNS -289), 0 violations
     - -39.4 (TNS -268) / -18.4
   * - ECO (extracted)
     - -19.5 (TNS -342) / -31.7 (TNS -318), 1,362 nets rerouted, 0 router
       violations, 74.3%
     - -15.8 (TNS -29.8) / -18.2, 128 router violations

ECO. It stepped down 42 hold buffers, its first slew repair found 128 nets
over the margin, it placed 78 delay cells at their endpoints, drove 7 of them
behind a BUFx2 at heavy partition pins, and its second slew repair found 20
new nets over the margin. The route ended clean on its first pass.

Worst paths. Setup: a spine queue's entry register through the ranks and the
grant into the arbiter's bank room and occupancy registers (-19.5 ps), the
arbiter cone that leads at every stage of this run. Hold: ``cfg_out_ready``
into the status builder's ``result_index``, ``words_left`` and
``cfg_out_last`` registers (-31.7 ps). Those registers are clocked well after
the tree's mean at FF, and the ECO places a delay cell only where setup keeps
40 ps; the same class missed by 18.2 ps in ``runs/top_thermometer.rst``. The
commit cone into ``prm_valid`` is gone from the lists.

What it decided. The top was not taken to sign-off. The next items are the
port registers of the status builder (their place in the tree, or a register
for ``cfg_out_ready`` at its pin) and the arbiter's cone from the queue
entries and ``refused`` into the bank room, now the worst setup class on
every top since ``4fa3583``.
The routed top (layout picture runs/top_commit_idle.png: the strip on the north, the four partitions below).

Flat timing
-----------

``make check-flat`` (``checks/flat_timing.py --level top``) on this top and the
partition of record, with both levels' extracted parasitics: FAIL, worst setup
-19.5 ps and worst hold -34.2 ps, in func and mbist; shift passes.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - boundary setup
     - boundary hold
   * - func and mbist, SS
     - -19.5
     - +33.8
     - -15.3
     - +64.0
   * - func and mbist, FF
     - +224.8
     - -34.2
     - +224.8
     - -2.1
   * - shift, SS
     - +5,022.4
     - +42.1
     - +5,022.4
     - +81.4
   * - shift, FF
     - +5,375.2
     - +4.5
     - +5,375.2
     - +27.7

The shared lane controls that missed before now pass: ``lane_dir`` into
partition 3's ``dir_in_reg`` has +0.6 ps, with one HB4 inside the partition.
The top's own hold repair put an HB4 (106.8 ps at SS) at the ``lane_dir`` port,
so the delay moved across the boundary rather than going. The boundary's worst
is now the LLR pass-through: ``llr_in[148]`` into partition 2's
``llr_out[4]_reg`` (-15.3 ps) behind an HB4 that the top put at its port, and
``llr_in[163]`` (-6.0 ps). The other misses are the top's own: the arbiter cone
(-19.5 ps) and ``cfg_out_ready`` into the status builder (-34.2 ps hold).
