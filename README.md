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

![Routed partition](runs/partition_sixth.png)

The routed partition of record (sixth pass, 116.2 x 175.0 um): table SRAMs in the north band, bank SRAMs in the south band. The top routed on it (strip on the north, four partitions below) is in [runs/top_quarters.png](runs/top_quarters.png).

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
every cycle (`8936a56`, `b02317e`). The partition of record is the fourth
pass's placement, tree and route with the ECO stage of `e039081` (sixth pass,
`runs/partition_sixth.rst`): its sign-off run passes every check but IR, with
setup +5.4 ps and hold +5.1 ps; static drop is 1.29% on VSS against its 1%
share (`signoff/pending`), so it ends SIGNOFF OPEN, not PASS. The top has been
laid out and routed on this RTL and on that partition's views
(`runs/top_quarters.rst`); its timing is open (see the table and the open
items).
The table gives each target against the measured figure, with the run that
gave it.

| target | limit | measured | run, commit |
|---|---|---|---|
| LTE 6,144 half-iteration | 400 cycles | 396 | bench `test=workload`, `e83e20e` (`runs/signoff_fourth.rst`) |
| HSPA+ 5,114 half-iteration | 352 cycles | 342 (write buffers of 24) | bench `test=workload`, `e83e20e` |
| read latency | 4 cycles | 3 | bench `test=workload`, `e83e20e` |
| write to bank buffer | 6 edges | 6 | `checks/write_latency.py`, `b452387` |
| MBIST, 34 macros in parallel | 4,000 cycles | 3,677 (RTL); 3,677 at gate level on the final netlists, 7 of 7 fault runs as expected | bench `test=mbist`, `e83e20e`; `checks/gate_mbist.py` (`doc/test.rst`, sixth pass and `runs/top_quarters.rst`) |
| bench coverage | 90% lines and branches | passes at both levels | `signoff --only coverage`, `b02317e` (top), `runs/signoff_fourth.rst` (partition) |
| mutants caught | 85% of 30, 70% of 20 in control | passes at both levels | `signoff --only mutants`, `b02317e` (top), `runs/signoff_fourth.rst` (partition) |
| partition placed slack, SS, scan, gates, 5% OCV, 30 ps | within 50 ps of 1.0 ns | +17.5 ps | `runs/partition_fourth.rst`, `b02317e` |
| partition routed, extracted, sign-off | 0 ps setup and hold | setup +5.4 ps, hold +5.1 ps (every mode and corner) | `runs/signoff_sixth.rst`, `e039081` |
| top, global route on the routed partition's views | 0 ps setup and hold | -153.3 ps setup, -36.2 ps hold (tree stage +1.6 ps, -18.1 ps) | `runs/top_quarters.rst`, `865bb69` |
| top routed, extracted, sign-off | 0 ps setup and hold | -154.7 ps setup (595 of 7,774 endpoints), -38.5 ps hold (18 endpoints) | `runs/signoff_sixth_top.rst`, `e108ac3` |
| flat timing across both levels, extracted | 0 ps setup and hold | func and mbist: -158.2 ps setup at SS, -38.5 ps hold at FF (at the boundary -57.8 ps setup, `u_spine/bcast[17]_reg` into partition 3, and +12.6 ps hold); shift: -30.8 ps hold at FF (-8.7 ps at the boundary) | `checks/flat_timing.py` on the sixth pass and the top routed on it (`runs/signoff_sixth_top.rst`) |
| cells per partition (estimate) | about 24,000 | 52,801 synthesized, 57,891 placed (sign-off's count, sixth pass) | `runs/partition_fourth.rst`, `runs/signoff_sixth.rst` |
| cells at the top (estimate) | about 13,000 | 23,285 synthesized, 29,374 placed (sign-off's count) | `doc/plan.rst` (Cells by unit), `runs/signoff_sixth_top.rst` |
| scan chains | at most 400, within 10% | 16 x 388 to 389 per partition, 7 x 374 to 375 at the top; 71 chains shift at their lengths | `checks/scan_report.py`, `checks/scan_shift.py` on the final netlists (`doc/test.rst`) |
| partition outline | about 3:2 at 54%, die at most 20,400 um2 | 116.208 x 174.96 um, 20,332 um2, 53.6% routed | `checks/layout_figures.py`, `runs/signoff_fourth.rst` |
| channels between partitions | at most 12 um | 9.936 um | `runs/top_route.rst` |
| SLVT share | at most 28% | partition 2.8% (sixth pass); top 5.0% | `checks/vt_share.py` |
| register insertion at SS | measured | partition 230.0 to 382.5 ps, mean 287.9 ps (sixth pass); top 485.2 to 680.5 ps, mean 552.9 ps | `checks/layout_figures.py` |
| port-register skew | 50 ps | partition passes the clocks check (sixth pass); top 69.8 ps at SS on 5 of 98 | `runs/signoff_sixth.rst`, `runs/signoff_sixth_top.rst` |
| static IR drop | 3% a rail, 1% partition and 2% top | partition 1.29% VSS, VDD passes (sixth pass); top 1.48% at 279.6 mW | `runs/signoff_sixth.rst`, `runs/signoff_sixth_top.rst` |
| DRC, LVS, routing, grid | as locked | pass at both levels (sixth pass and the top routed on it) | `runs/signoff_sixth.rst`, `runs/signoff_sixth_top.rst` |
| sign-off | SIGNOFF PASS | partition SIGNOFF OPEN, 28 checks pass, ir open; top SIGNOFF OPEN, 25 checks pass, slack, clocks, electrical and levels open; every miss is in `signoff/pending` | `runs/signoff_sixth.rst`, `runs/signoff_sixth_top.rst` |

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

`build/` is a working folder and is never committed. Runs use 8 threads (the top of `runs/top_quarters.rst`: four, from its placement on).

## Open items

Every miss of the sign-off runs is listed in `signoff/pending` with its figure.
What is open, in the order it will be worked:

- **Partition IR drop** (the partition's one open check). 1.29% on VSS
  against its 1% share (`runs/signoff_sixth.rst`). The rows between two SRAMs
  of a band end about 2 um short of each SRAM, and at the 5.4 um M5 pitch the
  last strap of the gap between the second and third table SRAMs lies 4.7 um
  before the rails' end, where two level-three clock buffers sit. M5 straps on
  the SRAM columns' period fix the geometry, but the routability-driven
  placement moved with them and the pass came out 26 ps worse at route and
  stopped in the ECO's router (`runs/partition_fifth.rst`); moving the buffers
  in the ECO took a lane port's clock 100 ps later (`runs/partition_sixth.rst`).
  Next: a strap pair at each gap's rail ends only, with a full pass whose
  timing is closed again from placement.
- **Top timing.** The top is routed on the current RTL and on the partition
  of record (`runs/top_quarters.rst`). The quarters of the top's tree now get
  their delay buffers by their own mean as measured on a trial global route,
  which took the tree stage to +1.6 ps, but global route reads -153.3 ps and
  the routed, extracted top -146.2 ps setup and -38.5 ps hold. The worst
  paths: the preprocessing unit's state into a table SRAM (1,092 ps of data),
  the spine's `half_running` into a clock gate of the table reload (the gate
  clocked 208 ps before the launch), the preprocessing adder's width
  register into `lte_e1`, and `rst_n` into the status builder behind a 132 ps
  hold buffer. The strip's long nets go to M2 and M3 (43% of the wire) while
  M7 carries 0.3%. Each of these needs its own fix (a register stage or a
  gate enable from a register a cycle earlier, layer assignment of the strip's
  long nets), and none is built.
- **ECO delay cells left without wires.** On the top's ECO, three of its 19
  delay cells and one other net got no global route and so no wires; a
  partition trial left four the same way (`runs/partition_sixth.rst`). The
  ECO stage now stops when a net of two or more pins has no wires: the check
  fails on the top's ECO database (those four nets) and passes on the
  partition's. The cause, delay cells whose nets the incremental global route
  skips, is not fixed, so `make final-top` stops at the top's ECO stage. The
  top's database of record is finished from its route, by calling the
  finishing stage on `7_route.odb` directly.
- **Write broadcast.** The partitions' views carry a 320 ps input slew limit
  and the top's flow SDC sets one, so repair buffers the broadcast into the
  partitions. A copy of the spine register for each pair of partitions is not
  built.
- **Flat timing.** Run in func, mbist and shift at SS and FF with both
  levels' extracted parasitics on the sixth pass and the top routed on it:
  it fails with the top (-158.2 ps setup, -38.5 ps hold; at the boundary
  -57.8 ps setup from the spine's broadcast register into partition 3's match
  registers, which sit 49 ps ahead of the partition's mean, and -8.7 ps hold
  in shift). Record: `runs/signoff_sixth_top.rst`.
- **Hand-off views, MBIST and scan results.** `make handoff` ran on the final
  databases of the sixth pass and of the top routed on it (manifest in
  `doc/handoff_manifest.txt`, pin lists in `doc/pins/`); the gate-level MBIST
  (7 of 7 runs) and the scan chain trace and shift (71 chains) pass on those
  netlists (`doc/test.rst`). The top's views are of a top whose timing is
  open. Release 1.0 is not tagged, since neither level is signed off.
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
  empty HOME on an otherwise idle machine (commit `480e24a`), and in 49 minutes
  at a lower priority beside ECO, route and sign-off runs (`dbd14b7`); the aim
  is 20.
- **Not yet run:** `make signoff` end to end from a clean checkout in one go.
