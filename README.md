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

![Placed partition](runs/partition_place.png)

The placed partition (112 x 168 um): table SRAMs in the north band, bank SRAMs in the south band, congestion estimate in blue. The placed top is in [runs/top_place.png](runs/top_place.png).

The specification is [doc/plan.rst](doc/plan.rst), the ports and packets are in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the partition port budgets in
[doc/budgets.rst](doc/budgets.rst). Runs are recorded in [runs/](runs/runs.rst).

## Status

The design is **not signed off**. The RTL is complete at full size. The table
below gives each target against the measured figure, with the run that gave it.

| target | limit | measured | run, commit |
|---|---|---|---|
| LTE 6,144 half-iteration | 400 cycles | 394 | bench `test=workload`, `8def568` |
| HSPA+ 5,114 half-iteration | 352 cycles | 339 (write buffers of 24) | bench `test=workload`, `8def568` |
| read latency | 4 cycles | 3 | bench `test=workload`, `8def568` |
| write to bank buffer | 6 edges | 5 | `checks/write_latency.py`, `71e9351` |
| MBIST, 34 macros in parallel | 4,000 cycles | 3,676 | bench `test=mbist`, `8def568` |
| bench coverage | 90% lines and branches | 98.6% lines, 97.7% branches (top) | `signoff --only coverage`, `dcffb2e` |
| mutants caught | 85% of 30, 70% of 20 in control | over all modules 83.3% (partition) and 80% (top); control logic met at both levels | `signoff --only mutants` on `d15bc02` with the bench of the next commit; listed in `signoff/pending` |
| partition placed slack, SS, scan, gates, 5% OCV, 30 ps | within 50 ps of 1.0 ns | -8.8 ps | `runs/partition_place.rst`, RTL `9cabab2`, floorplan `ce9f8d0` |
| top placed slack, same settings | within 50 ps of 1.0 ns | -21.8 ps | `runs/top_place.rst`, RTL `9cabab2`, placed partition's views |
| partition after the clock tree | 0 ps setup and hold | -73.8 ps setup, -23.0 ps hold | `runs/partition_cts.rst` |
| cells per partition (estimate) | about 24,000 | 46,214 synthesized, 60,119 placed | `runs/fifo_depth.rst`, `runs/partition_place.rst` |
| cells at the top (estimate) | about 13,000 | 22,889 synthesized, 34,322 placed | `runs/top_place.rst` |
| scan chains | at most 400, within 10% | 15 x 385 to 386 per partition, 7 x 371 to 372 at the top | `flow/check_targets.py` on the placed levels |
| partition utilization | 54% routed | 54.9% placed, 58.7% after the tree (not routed) | `runs/partition_cts.rst` |
| channels between partitions | at most 12 um | 9.936 um | `runs/top_place.rst` |
| SLVT share | at most 28% | 8.2% partition, 1.1% top (placed) | `checks/vt_share.py` |
| IR drop, DRC, LVS, routed timing | as locked | not run: neither level is routed yet | |
| sign-off | SIGNOFF PASS | not signed off | |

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

`build/` is a working folder and is never committed. Runs use 8 threads.

## Open items

The design is not signed off, and no full `signoff run` has been made: neither
level is routed yet. What is open, in the order it will be worked:

- **Routing and GDS.** The partition stops at global route with one overflowing
  M5 track at its north edge, where shared broadcast pins sit over a table SRAM
  (`runs/partition_grt.rst`). The shared north pins have to move over the logic
  columns. The top has been placed only, on views of the placed partition.
- **Timing after the tree.** The partition misses setup by 73.8 ps and hold by
  23 ps after the clock tree. The remaining misses are clock-gate enables fed
  straight from input ports (`bcast` valid, `prm_valid`), `rst_n` reaching the
  lane ready and read valid logic directly, and an 870 ps enable cone in the
  lane port. These need RTL changes (load the north input registers every
  cycle, use the registered reset, shorten the enable cone), so the RTL is not
  frozen yet. At the top, `lane_start` reaches the packet decoder before a
  register (-21.8 ps at placement).
- **Outline.** The partition is at 58.7% after the tree, over the 54% target; a
  core of about 118.8 x 178.2 um is needed. The outline is fixed at RTL freeze.
- **Mutants.** Both levels miss the 85% bar over all modules (listed in
  `signoff/pending`). The survivors are in the write buffer's slot allocation,
  the spine's priority order and rank counts, and the collars' test paths.
- **Cell counts.** Both levels are far over the estimates (partition 46,000
  synthesized against 24,000, top 22,900 against 13,000). The four AGUs alone
  take about 21,500 cells per partition, so no write-buffer depth brings the
  partition near its estimate; the depth of 24 is set by the HSPA+ figure
  (`runs/fifo_depth.rst`).
- **CI time.** CI takes about 42 minutes from a clean checkout, over the 20
  minutes aimed at: the top's mutant check (13 minutes) and the partition's
  placement take most of it.
- **Not yet run:** gate-level simulation, equivalence, the power grid and IR
  drop, DRC and LVS, flat timing with extracted parasitics, and the scan shift
  simulation on the stitched top.
