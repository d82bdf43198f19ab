# Parallel turbo interleaver and extrinsic memory

This block is the interleaver and extrinsic memory of one turbo decoder in a
multimode handset modem. Sixteen radix-2 SISO lanes each write one 8-bit
extrinsic value per cycle, interleaved in one half-iteration and deinterleaved
in the next, and read them back in order from their own banks. It supports LTE
and HSPA+ code blocks and is built in ASAP7 for 1.0 GHz at the slow corner:
four hardened partitions (four address generators, a crossbar slice, four
merging write buffers and four 128x64 bank SRAMs each) under a top strip with
the packet decoder, the HSPA+ preprocessing unit, the write broadcast spine and
the MBIST sequencer. 34 SRAMs in all.

![Routed partition](runs/partition_lane_budgets.png)

The routed partition of record (`runs/partition_lane_budgets.rst`, 116.2 x 175.0 um): table SRAMs in the north band, bank SRAMs in the south band. The top on the current RTL, routed on it (strip on the north, four partitions below), is in [runs/top_eight_chains.png](runs/top_eight_chains.png).

The specification is [doc/plan.rst](doc/plan.rst), the ports and packets are in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the partition port budgets in
[doc/budgets.rst](doc/budgets.rst). Runs are recorded in [runs/](runs/runs.rst).

## Status

The design is **not signed off**: the partition is (SIGNOFF PASS), the top is
not. The RTL was frozen at `961dd36` (doc/plan.rst,
RTL freeze). Changes after freeze, each with the report or test that called for
it in the plan's table: the MBIST mask passes (`d777509`); the crossbar slot
register, the per-bank match bits, the registered start enable and the packed
address queue (`b452387`); the clock-gate enables of the preprocessing unit and
the spine queues from registers (`24b21fd`); sixteen scan chains a partition
(`6751173`); the bank's read offset and the decoder's word register loading
every cycle (`8936a56`, `b02317e`); the decoder's copy of `half_running` and
the registered bank room (`93e6cc5`); the parameter bus at rest between
writes, the registered status index and queue head valid (`2a8731b`); the
registered MBIST busy flag (`43477c6`); the arbiter's rotation as a registered
thermometer code (`4fa3583`); a decoder commit that no longer reads the
units' busy flags (`e0faf77`); and a status output with a skid register behind
its port register, and spine queue entries on no clock gate (`9f723b9`); two registered copies of each spine queue's head bank (`8bf4650`); and eight top scan chains in place of seven (`0cae4d0`). The partition's input budgets on the shared lane
controls changed to 550 ps with a 30 ps min (`464e6ef`, plan and
`doc/budgets.rst`). The partition of record is now the one built with those
budgets (`runs/partition_lane_budgets.rst`); its sign-off run on `21ac9e9`
ends **SIGNOFF PASS** with 28 checks passing (`runs/signoff_lane_budgets.rst`):
setup +6.3 ps, hold +2.7 ps, static drop 0.50%.
The top, routed on that partition's views, is not signed off (see the table
and the open items). Its last sign-off run, on the RTL of `d6c28a7`
(`runs/signoff_tap_top.rst`), read -33.1 ps setup on 32 endpoints and -4.6 ps
hold on 8. On the current RTL (`runs/top_eight_chains.rst`, `8394ce6`) the
ECO ends at -28.8 ps setup and -3.7 ps hold, extracted, with 255 router
violations left, so it was not taken to sign-off. The partition was rebuilt
from an empty build folder on a newly provided machine and came out as the
partition of record at every stage; its sign-off passed again on the current
RTL (`runs/top_eight_chains.rst`).
The table gives each target against the measured figure, with the run that
gave it.

| target | limit | measured | run, commit |
|---|---|---|---|
| LTE 6,144 half-iteration | 400 cycles | 396 | bench `test=workload`, `e83e20e` (`runs/signoff_fourth.rst`) |
| HSPA+ 5,114 half-iteration | 352 cycles | 342 (write buffers of 24) | bench `test=workload`, `e83e20e` |
| read latency | 4 cycles | 3 | bench `test=workload`, `e83e20e` |
| write to bank buffer | 6 edges | 6 | `checks/write_latency.py`, `b452387` |
| MBIST, 34 macros in parallel | 4,000 cycles | 3,677 (RTL); 3,677 at gate level on the final netlists, 7 of 7 fault runs as expected | bench `test=mbist`, `e83e20e`; `checks/gate_mbist.py` (`doc/test.rst`, seventh pass and `runs/top_layers.rst`) |
| bench coverage | 90% lines and branches | passes at both levels | `signoff --only coverage`, `b02317e` (top), `runs/signoff_fourth.rst` (partition) |
| mutants caught | 85% of 30, 70% of 20 in control | top 27 of 30 and 17 of 20, partition 27 of 30 and 19 of 20 | `signoff --only mutants`, bench of `176a4b3` (`doc/test.rst`) |
| partition placed slack, SS, scan, gates, 5% OCV, 30 ps | within 50 ps of 1.0 ns | +17.5 ps | `runs/partition_fourth.rst`, `b02317e` |
| partition routed, extracted, sign-off | 0 ps setup and hold | setup +6.3 ps, hold +2.7 ps (every mode and corner) | `runs/signoff_lane_budgets.rst`, `21ac9e9` |
| top, global route on the routed partition's views | 0 ps setup and hold | -30.8 ps setup, +8.8 ps hold (tree stage +9.8 ps, +14.9 ps) | `runs/top_layers.rst`, `7ebfcee` |
| top routed, extracted, sign-off | 0 ps setup and hold | current RTL, ECO, not signed off: -28.8 ps setup (TNS -714 ps), -3.7 ps hold, 255 router violations (`runs/top_eight_chains.rst`, `8394ce6`); last sign-off, RTL of `d6c28a7`: -33.1 ps setup (32 of 8,010 endpoints, 407.4 ps in all), -4.6 ps hold (8 endpoints, 22.0 ps in all); best so far on an earlier RTL: -12.7 ps setup, -8.4 ps hold (`runs/signoff_regroup_top.rst`, not recorded) | `runs/signoff_tap_top.rst`, `d6c28a7` |
| flat timing across both levels, extracted | 0 ps setup and hold | func and mbist at SS: -36.5 ps setup at the boundary (`start_enable` into partition 3), -28.8 ps on the spine class; hold +6.8 ps in every mode and corner | `checks/flat_timing.py` on the partition and the top of `runs/top_eight_chains.rst`, `8394ce6` |
| cells per partition (estimate) | about 24,000 | 52,801 synthesized, 58,030 placed (sign-off's count, seventh pass) | `runs/partition_fourth.rst`, `runs/signoff_seventh.rst` |
| cells at the top (estimate) | about 13,000 | 23,285 synthesized, 28,485 routed cells | `doc/plan.rst` (Cells by unit), `checks/vt_share.py` on the top of `runs/top_layers.rst` |
| scan chains | at most 400, within 10% | 16 x 388 to 389 per partition, 8 x 360 to 361 at the top (stitch report of `runs/top_eight_chains.rst`; 7 x 374 to 375 before the head copies); 71 chains shifted at their lengths on the seventh pass, the 72 of the current RTL not yet | `checks/scan_report.py`, `checks/scan_shift.py` on the final netlists of the seventh pass and the top on it |
| partition outline | about 3:2 at 54%, die at most 20,400 um2 | 116.208 x 174.96 um, 20,332 um2, 53.6% routed | `checks/layout_figures.py` on the seventh pass, `runs/signoff_seventh.rst` |
| channels between partitions | at most 12 um | 9.936 um | `runs/top_route.rst` |
| SLVT share | at most 28% | partition 2.7% (seventh pass); top 5.2% | `checks/vt_share.py` |
| register insertion at SS | measured | partition mean 303.9 ps (`runs/signoff_lane_budgets.rst`; 245.3 to 395.5 ps, mean 303.6 ps on the seventh pass); top 439.2 to 544.6 ps, mean 485.5 ps | `checks/layout_figures.py` |
| port-register skew | 50 ps | partition 30.2 ps, top 44.3 ps at SS (clocks check passes at both levels) | `runs/signoff_lane_budgets.rst`, `runs/signoff_tap_top.rst` |
| static IR drop | 3% a rail, 1% partition and 2% top | partition 0.50% VDD, 0.43% VSS at 65.5 mW; top 1.48% at 280.0 mW | `runs/signoff_lane_budgets.rst`, `runs/signoff_tap_top.rst` |
| DRC, LVS, routing, grid | as locked | pass at both levels (the partition of record; the top on the current RTL) | `runs/signoff_lane_budgets.rst`, `runs/signoff_tap_top.rst` |
| sign-off | SIGNOFF PASS | partition **SIGNOFF PASS**, 28 checks (`21ac9e9`, the figures of record; again on the current RTL, `runs/top_eight_chains.rst`); top **SIGNOFF FAIL** on the RTL of `d6c28a7`, run in full and recorded: 27 checks pass (drc, lvs, electrical, clocks and ir among them), slack is open, and levels failed because the partition's report predated the top's RTL changes of `9f723b9` (the partition's sign-off then passed again on `31ee3b1`, and the levels check alone passes); each miss is in `signoff/pending` | `runs/signoff_lane_budgets.rst`, `runs/signoff_tap_top.rst` |

## Tools

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), Yosys with its built-in
`read_slang`, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3
with numpy, and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench checks at both levels, the model's checks, the partition through placement with the constraint and target checks, and `signoff run --early` at both levels |
| `python3 -m model check` | the reference model's checks |
| `make place-partition`, `make route-partition`, `make final-partition` | the partition to placement, routing, GDS |
| `make abstracts` | the partition's LEF and Liberty, one corner a session |
| `make final-top` | the top to GDS |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` at both levels and the project's own checks |
| `make checks` | the project's own checks on the routed levels: scan shift, scan chain report, gate-level MBIST, four-state reset, flat timing, layout figures, SLVT share, write latency and port budgets |
| `make cells-partition`, `make cells-top` | routed cells by kind from a level's final database, in `build/LEVEL/reports/final_cells.txt` |
| `make handoff` | the hand-off views of both levels under `build/handoff`, with a manifest (`doc/integration.rst`) |
| `make checks-selftest` | each of those checks on a bad input, where it must fail |

`build/` is a working folder and is never committed. Runs use 8 threads, the `make` default; the trials of `runs/top_layers.rst` used four.

## Open items

Every miss of the sign-off runs is listed in `signoff/pending` with its figure.
What is open, in the order it will be worked:

- **Top timing** (the top's slack check). The top on the current RTL
  (`runs/top_eight_chains.rst`, `8394ce6`) ends its ECO at -28.8 ps setup and
  -3.7 ps hold, extracted; it was not signed off. The last sign-off run
  (`runs/signoff_tap_top.rst`, RTL of `d6c28a7`) missed setup by 33.1 ps on 32
  endpoints and hold by 4.6 ps on 8.
  - Setup: from a spine queue's match copy through the ranks and the per-bank
    grant counts into the arbiter's occupancy model. The head copies
    (`8bf4650`) took 21.8 ps off that data path at placement; with the grant
    registers on the spine's tap and the scan ends off the port-register step
    (`8394ce6`) the clock now costs about 19 ps inside the cluster (40 ps on
    `runs/top_head_copy.rst`, 131 ps into the grant registers). The ECO's
    repair estimated +20.0 ps and came out at -28.8 ps once its new nets were
    routed. Tried and not kept: the grant's select and the model's pick as
    units of their own (-19.7 ps at placement against -0.1 ps).
  - Hold: `cfg_out_ready` into the status builder's port registers. The ECO
    now puts delay cells on the hold path's branches where the endpoint keeps
    too little setup for one at its pin (`flow/top_eco.tcl`): +10 ps in the
    estimate, -3.7 ps extracted on three endpoints.
- **ECO router violations.** On the current RTL the ECO changes 805 cells and
  reroutes 1,995 nets, and its detailed route ends with 255 violations in the
  spine and the status builder (242 in a test at four threads on the route of
  `runs/top_head_copy.rst`), unchanged by its two repair passes; it stopped
  once at DRT-1231 on a register it had not touched. The cause is not traced.
  The top's setup repair no longer removes buffers, since a removal stopped the
  incremental global route (GRT-0703).
- **Clock regrouping stage** (`flow/top_skew.tcl`, plan, Clock, reset and
  modes). It took the ECO of `runs/top_regroup.rst` from -19.5 to -12.7 ps,
  but on the two later routes it made the extracted setup worse although its
  estimates gained (-48.4 to -48.6 ps, -36.1 to -57.0 ps). The ECO now starts
  from the route, and the stage is run only by name (`make
  build/top/7_skew.odb`). Its route and the ECO's share a nine-line procedure
  that counts the router's violations; it stays written twice until the
  stamps of every stage are rebuilt, since a shared helper file enters every
  stage's stamp.
- **ECO stage.** New and resized cells keep a site of padding at both levels
  (DRT-1231 stops without it, at the top and at the partition), and a route
  that ends with violations gets repair passes that reroute every net the
  violations name (`b720eaf`; one such pass cleared 128 violations in a scratch
  run). The cause of DRT-1231 is not proved. Hold is repaired only with delay
  cells beside the endpoints, and only where setup keeps 40 ps. At the top,
  hold buffers on paths into a partition's pins step down while setup is
  within 95 ps (`2854215`), since flat timing reads those paths about 52 ps
  worse than the partition's Liberty view does.
- **Route stage.** At the top, nets left with a driver and no load are
  destroyed before the route (`ea8fc58`): 22 clock leaf nets of the top's tree
  stopped the router (DRT-0222).
- **Write broadcast.** The partitions' views carry a 320 ps input slew limit
  and the top's flow SDC sets one, so repair buffers the broadcast into the
  partitions. A copy of the spine register for each pair of partitions is not
  built.
- **Flat timing.** On the partition and the top of the current RTL
  (`runs/top_eight_chains.rst`) it fails in func and mbist at SS: -36.5 ps at
  the boundary (`start_enable` into partition 3), -28.8 ps on the spine class,
  -24.2 ps at the boundary (`lane_wr_valid[14]` into partition 3); hold passes
  in every mode and corner (+6.8 ps). The boundary classes move with the top's
  tree, and the top's own timing does not see them.
- **Hand-off views, MBIST and scan results.** `make handoff` ran on the final
  databases of the seventh pass and of the top routed on it (manifest in
  `doc/handoff_manifest.txt`, pin lists in `doc/pins/`); the gate-level MBIST
  (7 of 7 runs), the scan chain trace and shift (71 chains) and the pin check
  pass on those netlists (`doc/test.rst`). The pin lists predate the current RTL's
  72nd scan port (`0cae4d0`) and are regenerated by `make handoff`. Release 1.0 is not tagged, since
  the top is not signed off.
- **Cell counts.** Both levels are far over the estimates (partition 52,801
  synthesized against 24,000, top 23,285 against 13,000). The four AGUs take
  about 22,300 cells per partition, so no write-buffer depth brings the
  partition near its estimate; the depth of 24 is set by the HSPA+ figure
  (`runs/fifo_depth.rst`). With the slot register, depth 16 gives 353 cycles
  in the model against 352. The cells of each unit are in the plan (Cells by
  unit).
- **A start that the top drops.** Listed as a hazard on the frozen RTL; the new
  bench cases (starts while not configured, around an MBIST commit and in two
  consecutive cycles) pass on the frozen RTL too, since its top already sent
  the partitions the qualified start. The registered start enable now makes
  every level judge a start by the same level.
- **CI time.** CI passed in about 26 minutes from a clean checkout with an
  empty HOME on an otherwise idle machine (commit `480e24a`), in 29 to 40
  minutes beside flow and sign-off runs, and in 46 minutes on `af2def6` beside
  the top's ECO and its sign-off, and in 40 minutes on `24fd907` beside a
  top sign-off, and in 47 minutes on `e74c4d1` beside two top flows; the aim
  is 20.
- **`make signoff` end to end** ran in one call from an empty build on
  `dee6800` in 3 h 16 min (`runs/make_signoff_dee6800.rst`): partition
  SIGNOFF PASS, top SIGNOFF OPEN, every figure as in the runs of record; it
  exits 2 on flat timing (and on the top's utilization target, which the
  script no longer judges at the top). Not yet run on the current commit;
  the partition was rebuilt from an empty folder stage by stage on the current
  flow and came out as the record (`runs/top_head_copy.rst`).
- **Mutant survivors** of the default draws are listed in `doc/test.rst`
  (Mutant survivors), each with its reason: 27 of 30 caught at each level
  after the bench's grant check and a new HSPA+ skip pattern (`f8b71cc`).
  None of the reasons is proved.
  The partition of record was built by `make` from its power grid on (its
  synthesis and floorplan are earlier builds whose stamps match), and the top
  from synthesis, in builds whose stamps match this checkout; neither came
  from an empty build in one call.
