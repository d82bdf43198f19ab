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
| LTE 6,144 half-iteration | 400 cycles | 394 | bench `test=workload`, `9655514` |
| HSPA+ 5,114 half-iteration | 352 cycles | 339 (write buffers of 24) | bench `test=workload`, `9655514` |
| read latency | 4 cycles | 3 | bench `test=workload`, `9655514` |
| write to bank buffer | 6 edges | 5 | `checks/write_latency.py`, `71e9351` |
| MBIST, 34 macros in parallel | 4,000 cycles | 3,676 | bench `test=mbist`, `9655514` |
| partition placed slack, SS, scan, gates, 5% OCV, 30 ps | within 50 ps of 1.0 ns | -13.8 ps | `runs/partition_place.rst`, `aa9839d` |
| cells per partition (estimate) | about 24,000 | 46,214 synthesized, 60,414 placed | `runs/fifo_depth.rst`, `runs/partition_place.rst` |
| top placed slack, same settings | within 50 ps of 1.0 ns | -21.8 ps | top placement with the placed partition's abstract, RTL `9cabab2`, flow scripts uncommitted at the time |
| cells at the top (estimate) | about 13,000 | 22,889 synthesized, 34,322 placed | top synthesis and placement |
| scan chains | at most 400, within 10% | 15 x about 386 per partition, 7 x about 371 at the top (planned) | `runs/partition_place.rst` |
| partition utilization | 54% routed | 55.1% placed (not routed) | `runs/partition_place.rst` |
| SLVT share | at most 28% | not measured on a routed level | |
| IR drop | 1% partition, 2% top | not run | |
| channels between partitions | at most 12 um | 10 um planned, not placed | |
| sign-off | SIGNOFF PASS | not run in full | |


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

OPEN
