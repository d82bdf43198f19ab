Top with eight chains, the grant registers on the spine's tap and the scan ends off the port-register step
==========================================================================================================

Run: ``make final-top`` at eight threads on ``8394ce6``, from synthesis, over
the partition of ``runs/top_head_copy.rst`` (built from an empty folder and
signed off again on this RTL, see below). The partition's synthesis, tree and
ECO stamps were held with ``make -o``: ``rtl/ilv_pkg.sv`` changed only in the
top's chain count, which the partition does not read, and ``cts.tcl`` and
``eco.tcl`` changed only at the top.

What changed against ``runs/top_head_copy.rst``: eight top chains of 360 and
361 flops (seven of 411 and 412 before); the spine's grant registers in the
spine's tap cluster (672 sinks); the tree stage's port-register step leaves out
the scan ports; the ECO's setup repair removes no buffers; and the ECO puts
delay cells on hold branches (``flow/top_eco.tcl``).

.. list-table::
   :header-rows: 1

   * - Stage (SS setup / FF hold)
     - This run (``8394ce6``)
     - ``runs/top_head_copy.rst``
     - ``runs/top_tap_cluster.rst``
   * - placement (ideal clock)
     - +7.8 / +3.3 ps
     - -0.1 / +3.4 ps
     - -21.9 ps
   * - clock tree
     - -2.0 / -6.2 ps
     - +9.9 / +4.9 ps
     - -4.2 / -1.4 ps
   * - global route, after repair
     - -25.5 ps (TNS -1,921 ps) / -21.7 ps, no overflow
     - -44.3 ps (TNS -2,852 ps) / +7.0 ps
     - -27.2 ps (TNS -1,305 ps) / -6.9 ps
   * - route, extracted
     - -32.8 ps (TNS -3,143 ps) / -24.7 ps
     - -52.2 ps (TNS -3,905 ps) / -2.1 ps
     - -36.1 ps (TNS -2,873 ps) / -10.4 ps
   * - ECO, extracted
     - **-28.8 ps** (TNS -714 ps) / **-3.7 ps**, 1,995 nets rerouted,
       **255 router violations**
     - stopped (GRT-0703)
     - -33.1 ps (TNS -407 ps) / -10.3 ps, 0 violations

The tree now keeps the cluster together: inside it the worst routed path loses
about 19 ps to the clock (launch 588.0 ps late, capture 505.8 ps early, 62.9 ps
back), against about 40 ps on ``runs/top_head_copy.rst``. The worst path runs
from queue 0's match copy through the ranks and the per-bank grant counts into
the occupancy model (``u_arbiter.occupancy[30]``): the data path, not the
clock, now sets it.

The ECO's setup repair estimated +20.0 ps (its margin) after 402 resized cells
and 132 buffers, and the slew repair put in 133 buffers; 70 delay cells went to
endpoints and 40 to hold branches. Extracted, the setup came out at -28.8 ps:
the new cells' nets were slower routed than estimated. The hold branches took
the ``cfg_out_ready`` class from -24.7 ps to +10 ps in the estimate and to
-3.7 ps extracted (``cfg_out_data[10]``, three endpoints below zero).

The detailed route of the 805 new or resized cells ended with 255 violations
(end-of-line keep-out, shorts, cut spacing, on M2 to M4) in the spine and the
status builder. It stopped once at DRT-1231 (``u_cfg_decoder/preproc_d1[17]``'s
scan input, a register that the ECO had not touched), and its retry and two
repair passes left the count at 255. A test of the same ECO at four threads on
the route of ``runs/top_head_copy.rst`` ended the same way (242 violations,
unchanged over two repair passes). Of the 228 violations that the final report names by net, 66 involve a net
that the ECO made, 9 a supply net beside older nets, and 153 only nets that
existed before the ECO (a comparison of the net names of the route and the
ECO databases; whether those nets were among the 1,995 rerouted was not read).
The cause is not traced; the earlier ECO
with about 80 delay cells and no setup buffers ended clean. This top was not
taken to sign-off, since its drc and routing checks would fail on those
violations.

The partition's sign-off on this RTL (``signoff run
signoff/interleaver_partition.toml -j 3 --record``): **SIGNOFF PASS**, 28
checks, setup +6.3 ps, hold +2.7 ps, static drop 0.50%, port skew 30.2 ps,
65.5 mW, the figures of record.

Flat timing (``make check-flat``, 5 min) on this top and the partition:
FAIL.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Boundary setup
     - Boundary hold
   * - func and mbist, SS
     - -36.5 ps
     - +16.5 ps
     - -36.5 ps
     - +16.5 ps
   * - func and mbist, FF
     - +199.7 ps
     - +6.8 ps
     - +238.0 ps
     - +6.8 ps
   * - shift, SS and FF
     - pass
     - +6.8 ps
     - pass
     - +6.8 ps

The worst flat paths: the decoder's ``start_enable`` into partition 3's
``enable_in_reg`` (-36.5 ps, boundary), the spine class above (-28.8 ps), and
``lane_wr_valid[14]`` into partition 3's lane-port ``request_count``
(-24.2 ps, boundary). Flat hold passes everywhere (+6.8 ps), where the top's
own view reads -3.7 ps on ``cfg_out_ready``.

.. image:: top_eight_chains.png
