Top with the spine's head copies, and what its tree showed
=========================================================

Runs: ``make final-top`` at eight threads on ``8bf4650`` (each spine queue
keeps two registered copies of its head's bank, for the arbiter's compares and
its room select), over a partition built from an empty build folder on a newly
provided machine (``make final-partition abstracts``, eight threads). That
partition came out as the partition of record at every stage (placement
+17.5 / -2.6 ps, route -56.2 / +3.2 ps, ECO +0.8 / -1.7 ps, 0 router
violations), and its sign-off on ``8bf4650`` ended **SIGNOFF PASS** (28
checks).

Synthesis: 25,180 cells and 2,881 flops at the top; the 32 copies are 256
cells and 128 flops.

.. list-table::
   :header-rows: 1

   * - Stage (SS setup / FF hold)
     - This run (``8bf4650``)
     - ``runs/top_tap_cluster.rst`` (``9f723b9``)
   * - placement (ideal clock)
     - -0.1 ps (``occupancy[7]`` from a match copy)
     - -21.9 ps
   * - clock tree
     - +9.9 / +4.9 ps
     - -4.2 / -1.4 ps
   * - global route, after repair
     - -44.3 ps (TNS -2,852 ps) / +7.0 ps, no overflow
     - -27.2 ps (TNS -1,305 ps) / -6.9 ps
   * - route, extracted
     - -52.2 ps (TNS -3,905 ps) / -2.1 ps
     - -36.1 ps (TNS -2,873 ps) / -10.4 ps
   * - ECO
     - stopped in the setup repair (GRT-0703, see below)
     - -33.1 ps / -10.3 ps

The copies took 21.8 ps off the data path at placement: the compares now start
from a copy whose bit drives 11 to 16 loads. Once the tree was built the routed
result was worse than before, for three reasons in the clock, not in the data
path:

- The spine's grant registers (``u_spine/grant[*]``), which capture the
  arbiter's grants, were not in the spine's tap cluster and hung from another
  tap. The worst routed path, queue 0's match copy into ``grant[0]``, lost
  131 ps to the clock (launch 589.9 ps late, capture 438.0 ps early, 20.9 ps of
  reconvergence pessimism back) with 755 ps of logic.
- Inside the cluster the tree left about 40 ps between launch and capture
  (match copy of queue 3 at 590.7 ps late, queue 0's entries at 492.3 ps early,
  57.8 ps back).
- The top's seven scan chains came out at 411 and 412 flops against the limit
  of 400 (the 128 copy flops). ``0cae4d0`` gives the top eight chains.

A trial with the grant registers in the cluster (the tree stage only, on the
same placement) then showed a fourth cause: the tree stage's port-register step
counted the scan ports, so the ends of the top's chains were moved onto leaves
of their own. Three of the spine's occupancy registers, ends of chains 69 and
70, came off the spine's tap: 479.4 to 487.0 ps against 538.7 to 567.0 ps for
the other 669 sinks of the cluster (standard deviation 6.9 ps), and the tree
stage's worst path (-25.9 ps) ended at one of them. ``8394ce6`` leaves the
scan ports out of that step at the top and puts the grant registers in the
cluster; the top of ``runs/top_eight_chains.rst`` is built with both.

The ECO stopped in its setup repair: the slew repair inserted 128 buffers on
138 nets, and the setup repair's first move, a buffer removal, stopped in the
incremental global route with GRT-0703 (no segment at a pin's position). The
top's setup repair no longer removes buffers (``8394ce6``). An ECO with that
change was run again on this route at four threads as a test of the stage
(the thread count differs from the flow's eight, so it is not a result of
record): its repair estimated +20.1 ps setup, the hold cells on branches
(``flow/top_eco.tcl``) put 17 delay cells at the status builder's and the
decoder's port registers, and its detailed route stopped at DRT-1231 on a
spine queue's scan input before its retry.

A trial of the RTL with the grant's select and the occupancy model's pick in
units of their own (so that synthesis keeps them a few gates from their
registers) was stopped at placement: -19.7 ps there against -0.1 ps, since the
pick unit put four gates (125 ps) after the per-bank grant counts where
synthesis had merged the pick into the counts before. That RTL was not
committed.
