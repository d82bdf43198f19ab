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

![Routed partition](runs/partition_seventh.png)

The routed partition of record (seventh pass, 116.2 x 175.0 um): table SRAMs in the north band, bank SRAMs in the south band. The top routed on it (strip on the north, four partitions below) is in [runs/top_layers.png](runs/top_layers.png).

The specification is [doc/plan.rst](doc/plan.rst), the ports and packets are in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the partition port budgets in
[doc/budgets.rst](doc/budgets.rst). Runs are recorded in [runs/](runs/runs.rst).

## Status

The design is **not signed off**. The RTL was frozen at `961dd36` (doc/plan.rst,
RTL freeze). Changes after freeze, each with the report or test that called for
it in the plan's table: the MBIST mask passes (`d777509`); the crossbar slot
register, the per-bank match bits, the registered start enable and the packed
address queue (`b452387`); the clock-gate enables of the preprocessing unit and
the spine queues from registers (`24b21fd`); sixteen scan chains a partition
(`6751173`); the bank's read offset and the decoder's word register loading
every cycle (`8936a56`, `b02317e`). The partition of record is the seventh
pass (`runs/partition_seventh.rst`): the fourth pass's placement and tree,
with an M5 strap pair at every row end far from the grid and the ECO stage of
`ee935a8`. Its sign-off run ends **SIGNOFF PASS** with 28 checks passing
(`runs/signoff_seventh.rst`): setup +9.1 ps, hold +0.8 ps, static drop 0.50%.
The top, routed on that partition's views, is not signed off (see the table
and the open items).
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
| mutants caught | 85% of 30, 70% of 20 in control | passes at both levels | `signoff --only mutants`, `b02317e` (top), `runs/signoff_fourth.rst` (partition) |
| partition placed slack, SS, scan, gates, 5% OCV, 30 ps | within 50 ps of 1.0 ns | +17.5 ps | `runs/partition_fourth.rst`, `b02317e` |
| partition routed, extracted, sign-off | 0 ps setup and hold | setup +9.1 ps, hold +0.8 ps (every mode and corner) | `runs/signoff_seventh.rst`, `7ebfcee` |
| top, global route on the routed partition's views | 0 ps setup and hold | -30.8 ps setup, +8.8 ps hold (tree stage +9.8 ps, +14.9 ps) | `runs/top_layers.rst`, `7ebfcee` |
| top routed, extracted, sign-off | 0 ps setup and hold | -24.7 ps setup (21 of 7,774 endpoints, 115.6 ps in all), hold passes | `runs/signoff_seventh_top.rst`, `7ebfcee` |
| flat timing across both levels, extracted | 0 ps setup and hold | func and mbist: -24.7 ps setup at SS (at the boundary -16.5 ps, `lane_dir` into partition 3 behind two of its hold buffers), hold +2.1 ps; shift: hold +0.7 ps | `checks/flat_timing.py` on the seventh pass and the top routed on it (`runs/signoff_seventh_top.rst`) |
| cells per partition (estimate) | about 24,000 | 52,801 synthesized, 58,030 placed (sign-off's count, seventh pass) | `runs/partition_fourth.rst`, `runs/signoff_seventh.rst` |
| cells at the top (estimate) | about 13,000 | 23,285 synthesized, 28,485 routed cells | `doc/plan.rst` (Cells by unit), `checks/vt_share.py` on the top of `runs/top_layers.rst` |
| scan chains | at most 400, within 10% | 16 x 388 to 389 per partition, 7 x 374 to 375 at the top; 71 chains shift at their lengths | `checks/scan_report.py`, `checks/scan_shift.py` on the final netlists of the seventh pass and the top on it |
| partition outline | about 3:2 at 54%, die at most 20,400 um2 | 116.208 x 174.96 um, 20,332 um2, 53.6% routed | `checks/layout_figures.py` on the seventh pass, `runs/signoff_seventh.rst` |
| channels between partitions | at most 12 um | 9.936 um | `runs/top_route.rst` |
| SLVT share | at most 28% | partition 2.7% (seventh pass); top 5.2% | `checks/vt_share.py` |
| register insertion at SS | measured | partition 245.3 to 395.5 ps, mean 303.6 ps (seventh pass); top 439.2 to 544.6 ps, mean 485.5 ps | `checks/layout_figures.py` |
| port-register skew | 50 ps | partition 30.6 ps, top 46.3 ps at SS (clocks check passes at both levels) | `runs/signoff_seventh.rst`, `runs/signoff_seventh_top.rst` |
| static IR drop | 3% a rail, 1% partition and 2% top | partition 0.50% VDD, 0.44% VSS at 65.5 mW; top 1.48% at 279.5 mW | `runs/signoff_seventh.rst`, `runs/signoff_seventh_top.rst` |
| DRC, LVS, routing, grid | as locked | pass at both levels (seventh pass and the top routed on it) | `runs/signoff_seventh.rst`, `runs/signoff_seventh_top.rst` |
| sign-off | SIGNOFF PASS | partition **SIGNOFF PASS**, 28 checks; top SIGNOFF OPEN, 27 checks pass, slack and electrical open; each miss is in `signoff/pending` | `runs/signoff_seventh.rst`, `runs/signoff_seventh_top.rst` |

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

- **Top on the current RTL.** The RTL of `93e6cc5` gives the decoder its own
  register of the spine's `half_running` and registers the arbiter's bank
  room. Its top (`runs/top_decoder_copy.rst`) read -23.6 ps at global route
  against -30.8 ps, and -14.3 ps setup and -5.7 ps hold after an ECO whose
  second detailed route (after a DRT-1231 stop, now retried by the ECO) left
  97 router violations. It is not signed off; the figures in the table are
  those of the top of record below, which was built on the RTL before
  `93e6cc5`.
- **Top timing** (the top's slack check). The top of record
  (`runs/top_layers.rst`) was built by `make final-top` with its ECO: setup
  -24.7 ps at sign-off on 21 of 7,774 endpoints, hold passes. The worst path
  runs from the spine's `half_running` register, through the packet decoder's
  commit logic, into the table reload's `prm_valid` registers at the strip's
  west end; the others are the spine arbiter's occupancy cone (-9.7 ps and
  less). Both call for RTL work that is not built: a register stage on the
  invalidate crossing, which the decoder's commit timing then has to allow
  for, and a shorter occupancy cone. The clock gates' local buffers and the
  resistance-aware layer assignment took the routed top from -146.2 ps to
  -58.5 ps before the ECO.
- **Top slew** (the top's electrical check). Three pins at 0.376 ns against
  0.32 ns at SS: an LLR input of partition 2 and an ECO delay cell's output.
  Not yet traced.
- **ECO stage.** Its repairs are judged on estimates for the nets they create,
  which have no parasitics until the route. Hold is therefore repaired only
  with delay cells beside the endpoints, and the top's setup repair clones no
  gates (`runs/partition_seventh.rst`). On a trial top route the stage stopped
  in the router (DRT-1231, no access point on a register's D pin that the ECO
  had not moved); its cause is not found. New nets whose pins share a gcell
  now get guides before the detailed route, which routed the four nets that
  the top's earlier ECO had left without wires.
- **Write broadcast.** The partitions' views carry a 320 ps input slew limit
  and the top's flow SDC sets one, so repair buffers the broadcast into the
  partitions. A copy of the spine register for each pair of partitions is not
  built.
- **Flat timing.** Run in func, mbist and shift at SS and FF with both levels'
  extracted parasitics on the seventh pass and the top routed on it: it fails
  on setup only, -24.7 ps (the top's own `half_running` path) and -16.5 ps at
  the boundary (`lane_dir` into partition 3's `dir_in_reg` behind two HB4 hold
  buffers inside the partition). Hold passes in every mode (+0.7 ps in shift).
  Record: `runs/signoff_seventh_top.rst`.
- **Hand-off views, MBIST and scan results.** `make handoff` ran on the final
  databases of the seventh pass and of the top routed on it (manifest in
  `doc/handoff_manifest.txt`, pin lists in `doc/pins/`); the gate-level MBIST
  (7 of 7 runs), the scan chain trace and shift (71 chains) and the pin check
  pass on those netlists (`doc/test.rst`). Release 1.0 is not tagged, since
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
  empty HOME on an otherwise idle machine (commit `480e24a`), and in 35
  minutes beside the top's flow run and a sign-off run (`a9f08dd`); the aim
  is 20.
- **`make signoff` end to end** ran in one call from an empty build on
  `dee6800` in 3 h 16 min (`runs/make_signoff_dee6800.rst`): partition
  SIGNOFF PASS, top SIGNOFF OPEN, every figure as in the runs of record; it
  exits 2 on flat timing (and on the top's utilization target, which the
  script no longer judges at the top). Not yet run on the current commit.
- **Mutant survivors** are listed in `doc/test.rst` (Mutant survivors); most
  are not analysed and are owed better tests.
  The partition of record was built by `make` from its power grid on (its
  synthesis and floorplan are earlier builds whose stamps match), and the top
  from synthesis, in builds whose stamps match this checkout; neither came
  from an empty build in one call.
