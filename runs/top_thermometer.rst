Top on the RTL of ``4fa3583``: the registered rotation code, and the new ECO
============================================================================

Commit ``4fa3583`` makes the spine arbiter's rotation a registered thermometer
code, for the rotation cone that ``runs/top_busy_register.rst`` placed badly.
The ECO stage is that of ``2708a2a``: at the top every net is estimated from
the placement and the extraction is read over the estimates, so that the
repairs see the wire of the nets they make; delay cells whose loads weigh more
than 6 fF get a BUFx2 at those loads; the slew repair runs again after the
delay cells.

Run: ``make final-top`` at 8 threads in the main checkout, on the partition
of record of ``runs/signoff_seventh.rst`` (its build, signed off again on this
commit, SIGNOFF PASS with the same figures). The partition's ECO stamp was
held with ``make -o`` since only the top's ECO changed; the partition's code
path through the ECO is the same.

.. list-table::
   :header-rows: 1

   * - Stage (SS setup / FF hold, ps)
     - This run
     - ``top_bus_rest`` (RTL of ``2a8731b``)
   * - synthesis
     - 24,491 cells, 2,719 flops
     - 24,628 cells, 2,706 flops
   * - placement
     - -16.8 (TNS -417) / +3.3, 36,824 cells, 73.9%
     - -11.2 (TNS -142) / +3.2
   * - clock tree
     - -2.7 / -1.0
     - +0.5 / -9.5
   * - global route
     - -26.7 (TNS -459) / -6.0, no overflow
     - -23.4 (TNS -432) / +10.6
   * - detailed route
     - -39.4 (TNS -268) / -18.4, 0 violations
     - -23.9 (TNS -128) / +1.0
   * - ECO (extracted)
     - -15.8 (TNS -29.8) / -18.2, 600 nets rerouted, 128 router violations,
       39,396 cells, 74.4%
     - -3.4 (TNS -3.4) / +6.7, 0 violations

Worst paths. At placement and global route: the arbiter's ``refused`` and
``from_pointer`` registers through the ranks and grants into the queues'
``head_valid``, count and entry registers (-21.9 ps at global route), and the
preprocessing unit's ``prime_index`` into its divider's ``step`` (-26.7 ps).
After the route: a queue entry into a grant register (-39.4 ps), ``prime_index``
into ``step`` (-16.4 ps) and the preprocessing unit's ``busy`` through the
decoder's commit into ``prm_valid[3]`` (-15.1 ps), which is also the ECO's
worst (-15.8 ps). Hold after the ECO misses by 18.2 ps from ``cfg_out_ready``
into the status builder's ``cfg_out_last`` and ``words_left``, whose clock pins
sit 60 ps after the mean at FF: the ECO's delay cells are refused where setup
keeps less than 40 ps.

Router violations. The route stage ended clean. After the ECO (its new and
resized cells padded by a site) the detailed route stopped at 128 violations in
the spine (40 shorts, 42 end-of-line keep-outs, 28 cut spacing, 11 spacing, 7
end-of-line spacing, on M2 to M4). None lies at an ECO cell: they sit among the
spine's own logic at its densest. Two passes of the router over the routed
database left 128. The GDS was written and not taken to sign-off.

Trials on this run's databases, in scratch build folders at 4 threads:

- The same ECO without the padding stopped its route with DRT-1231 at
  ``u_mbist_seq/part_results[157]_reg/SI``, a register it had not touched (as in
  ``runs/top_busy_register.rst``); the trial was stopped there.
- On this run's ECO database, one pass that destroys the wires of the 111 nets
  that the violations name (109 had wires) and routes them again from their
  guides ended with 0 violations (4,720, 1,532, 118, 63, 39 and 0 over its
  iterations). That pass is now the ECO's repair pass (``b720eaf``).
- The ECO of ``2708a2a`` repeated on the routed database of
  ``runs/top_bus_rest.rst``: the second slew repair found 17 new nets over the
  margin, four delay cells at heavy partition pins got a driver, 1,009 nets
  were rerouted with 0 violations, and the extracted result was +4.7 ps setup
  and +6.7 ps hold (-3.4 ps and +6.7 ps with the ECO before). With the
  functional SDC only two top ports, ``scan_out[45]`` and ``scan_out[49]``,
  were over the slew limit; none of the seven pins of that run's sign-off.

What it decided. The registered rotation code removed the pointer compares
from the worst paths, but the cone from ``refused`` and the code through the
ranks still leads at placement. The commit cone into ``prm_valid`` from the
units' busy flags came back, so ``e0faf77`` takes those flags out of the
commit. The ECO's repair pass is changed to reroute the nets that the
violations name.
