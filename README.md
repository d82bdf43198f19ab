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

![Routed partition](runs/partition_reset_close.png)

The routed partition of record (`runs/reset_close.rst`, 116.2 x 175.0 um): table SRAMs in the north band, bank SRAMs in the south band. The top routed on it (strip on the north, four partitions below) is in [runs/top_reset_close.png](runs/top_reset_close.png).

The specification is [doc/plan.rst](doc/plan.rst), the ports and packets are in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the partition port budgets in
[doc/budgets.rst](doc/budgets.rst). Runs are recorded in [runs/](runs/runs.rst).

## Status

The design is **not signed off**: the partition is (SIGNOFF PASS), the top is
not. The RTL was frozen at `961dd36` (doc/plan.rst, RTL freeze), and every
change after freeze is in the plan's table with the report or test that called
for it. The latest three (`838d44a`): the partition's reset input closes the
lane ready registers, so `lane_wr_ready` is low from cycle c+2 of a reset; for
HSPA+ the address generators always prepare direction 0, so every order of
directions meets 352 cycles; and the MBIST sequencer sends one command with no
operation before the first March write, so the collars' case analysis holds in
every cycle with an operation. `e0c8902` rewrites one expression of the
sequencer for Icarus, with no change of logic (proved by Yosys).

Both levels were laid out again from an empty build folder on the RTL of
`838d44a` (`runs/reset_close.rst`). The partition's sign-off ends **SIGNOFF
PASS** with 28 checks: setup +0.4 ps, hold +0.9 ps, static drop 0.60%. The
top's sign-off ends **SIGNOFF FAIL**: 27 checks pass (drc, lvs, routing, ir,
levels and hold in every mode among them), slack is open at -34.4 ps setup on
the spine class, and the clocks check fails on port-register skew (56.2 ps
against 50 ps, at a scan chain end). Both misses stand in `signoff/pending` by
item, with their figures. The table gives each target against the measured
figure, with the run that gave it.

| target | limit | measured | run, commit |
|---|---|---|---|
| LTE 6,144 half-iteration | 400 cycles | 399, the largest over every order of directions and start offset (396 in the predicted direction) | bench `test=workload`, `3f22bd6` on the RTL of `838d44a` (`runs/reset_close.rst`) |
| HSPA+ 5,114 half-iteration | 352 cycles | 350, the largest over every order of directions and start offset (342 in direction 0), write buffers of 24 | bench `test=workload`, `3f22bd6` on the RTL of `838d44a` |
| read latency | 4 cycles | 3 | bench `test=workload`, `3f22bd6` |
| write to bank buffer | 6 edges | 6 | `checks/write_latency.py`, `b452387` |
| MBIST, 34 macros in parallel | 4,000 cycles | 3,678 (RTL and at gate level on the final netlists, 7 of 7 fault runs as expected) | bench `test=mbist`, `3f22bd6`; `checks/gate_mbist.py` on the databases of `runs/reset_close.rst` |
| bench coverage | 90% lines and branches | passes at both levels | `signoff --only coverage`, `runs/reset_close.rst` |
| mutants caught | 85% of 30, 70% of 20 in control | top 27 of 30 and 17 of 20 on `e0c8902` (26 of 30 on `838d44a`), partition 27 of 30 and 19 of 20 | `signoff --only mutants`, CI on `e0c8902` (`doc/test.rst`) |
| partition placed slack, SS, scan, gates, 5% OCV, 30 ps | within 50 ps of 1.0 ns | +11.1 ps | `runs/reset_close.rst`, `838d44a` |
| partition routed, extracted, sign-off | 0 ps setup and hold | setup +0.4 ps, hold +0.9 ps (every mode and corner) | `runs/reset_close.rst`, `838d44a` |
| top, global route on the routed partition's views | 0 ps setup and hold | -46.3 ps setup, +4.6 ps hold (tree stage +10.2 ps, +5.0 ps) | `runs/reset_close.rst`, `838d44a` |
| top routed, extracted, sign-off | 0 ps setup and hold | setup -34.4 ps (208 of 8,266 endpoints, 2,497 ps in all, the spine class), hold +5.6 ps in every mode and corner; 0 router violations | `runs/reset_close.rst`, `838d44a` |
| flat timing across both levels, extracted | 0 ps setup and hold | func and mbist at SS: -34.4 ps setup (the spine class), boundary setup -14.2 ps; hold +5.6 ps in every mode and corner | `checks/flat_timing.py` on the databases of `runs/reset_close.rst` |
| cells per partition (estimate) | about 24,000 | 53,117 synthesized, 59,336 placed (sign-off's count) | `runs/reset_close.rst` |
| cells at the top (estimate) | about 13,000 | 25,038 synthesized, 30,398 placed (sign-off's count) | `runs/reset_close.rst` |
| scan chains | at most 400, within 10% | 72 chains of 360 to 389 flops (16 per partition, 8 at the top), none crossing a level; all 72 shift at their traced lengths | `checks/scan_report.py`, `checks/scan_shift.py` on the databases of `runs/reset_close.rst` |
| partition outline | about 3:2 at 54%, die at most 20,400 um2 | 116.208 x 174.96 um, 20,332 um2, 54.2% routed | `checks/layout_figures.py`, `runs/reset_close.rst` |
| channels between partitions | at most 12 um | 9.94 um | `checks/layout_figures.py`, `runs/reset_close.rst` |
| SLVT share | at most 28% | partition 2.4%, top 3.3% | `checks/vt_share.py`, `runs/reset_close.rst` |
| register insertion at SS | measured | partition 254.4 to 447.4 ps, mean 326.0 ps; top 461.2 to 580.8 ps, mean 521.7 ps | `checks/layout_figures.py`, `runs/reset_close.rst` |
| port-register skew | 50 ps | partition 32.8 ps; top **56.2 ps** at SS (4 of 114 port registers over, at scan chain ends) | `runs/reset_close.rst` |
| static IR drop | 3% a rail, 1% partition and 2% top | partition 0.60% at 66.5 mW; top 1.51% at 284.8 mW | `runs/reset_close.rst` |
| DRC, LVS, routing, grid | as locked | pass at both levels | `runs/reset_close.rst` |
| sign-off | SIGNOFF PASS | partition **SIGNOFF PASS**, 28 checks; top **SIGNOFF FAIL**, 27 checks pass, clocks fails (port skew) and slack is open (setup), both listed in `signoff/pending` | `runs/reset_close.rst`, `838d44a` |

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

- **Top timing** (the top's slack check). The top of `runs/reset_close.rst`
  (RTL of `838d44a`) misses setup by 34.4 ps at SS on 208 endpoints, in func
  and mbist mode; hold passes in every mode and corner (+5.6 ps).
  - Setup: from a spine queue's match copy through the ranks and the per-bank
    grant counts into the arbiter's occupancy model, about 820 ps of logic,
    with 34 ps lost to the clock inside the spine's tap cluster on this tree
    (19 ps on `runs/top_eight_chains.rst`). The head copies (`8bf4650`) and the
    grant registers on the spine's tap (`8394ce6`) were the attempts so far;
    the grant's select and the model's pick as units of their own were tried
    and not kept (-19.7 ps at placement against -0.1 ps). The preprocessing
    unit's divider step follows at -31.6 ps routed.
  - The ECO repairs no setup at the top (`752dbf2`): its setup buffers gained
    about 4 ps and left 242 and 255 router violations on the two routes
    before. With hold cells alone it routed clean (0 violations, 445 nets).
- **Top port-register skew** (the top's clocks check). 56.2 ps against 50 ps
  at SS on 4 of 114 port registers, the worst `u_spine/write_count[38]`, which
  ends a scan chain on `scan_out[67]`. The top's tree stage has left the scan
  ports out of its port-register balancing since `8394ce6`, so chain ends are
  not pulled to the mean. A mend needs a new tree, route, ECO and sign-off of
  the top.
- **ECO router violations.** The top's ECO of `runs/top_eight_chains.rst`
  (805 changed cells, 1,995 rerouted nets) ended with 255 violations in the
  spine and the status builder, unchanged by its repair passes; the cause is
  not traced. Without setup repair the ECO routes clean. A trial of branch
  hold cells on 373 endpoints stopped the ECO in a threaded timing update
  (STA-2300); the trials now run on one thread.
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
- **Flat timing.** On the databases of `runs/reset_close.rst` it fails in func
  and mbist at SS: -34.4 ps on the spine class, and -14.2 ps at the boundary
  (-36.5 ps on `runs/top_eight_chains.rst`); hold passes in every mode and
  corner (+5.6 ps). The boundary classes move with the top's tree, and the
  top's own timing does not see them.
- **Hand-off views.** `make handoff` last ran on the final databases of the
  seventh pass and of the top routed on it (manifest in
  `doc/handoff_manifest.txt`, pin lists in `doc/pins/`), so the pin lists
  predate the 72nd scan port (`0cae4d0`); `make handoff` regenerates them. The
  gate-level MBIST (7 of 7 runs, 3,678 cycles), the chain trace and the shift
  of all 72 chains pass on the databases of `runs/reset_close.rst`. Release 1.0
  is not tagged, since the top is not signed off.
- **Cell counts.** Both levels are far over the estimates (partition 53,117
  synthesized against 24,000, top 25,038 against 13,000). The four AGUs take
  about 22,300 cells per partition, so no write-buffer depth brings the
  partition near its estimate; the depth of 24 is set by the HSPA+ figure. In
  every order of directions HSPA+ 5,114 takes at most 387, 352, 350 and 350
  cycles at depths 8, 16, 24 and 32 (plan, Sizes and margins). The cells of
  each unit are in the plan (Cells by unit).
- **Margins of the rate goals.** Every order of directions meets its limit, by
  2 cycles for HSPA+ (350 of 352, a start in direction 1) and by 1 cycle for
  LTE (399 of 400, a start in the direction the AGU did not prepare).
- **A start that the top drops.** Listed as a hazard on the frozen RTL; the new
  bench cases (starts while not configured, around an MBIST commit and in two
  consecutive cycles) pass on the frozen RTL too, since its top already sent
  the partitions the qualified start. The registered start enable now makes
  every level judge a start by the same level.
- **CI time.** CI passed from a clean checkout with an empty HOME in 36 min 40 s
  on `3f22bd6` and in 34 min on `e0c8902`, each beside flow or sign-off runs;
  the aim is 20.
- **`make signoff` end to end** ran in one call from an empty build on
  `dee6800` in 3 h 16 min (`runs/make_signoff_dee6800.rst`). Not run on the
  current commit; both levels of `runs/reset_close.rst` were built by `make`
  from an empty build folder, the partition in one call and the top in two
  (its first ECO stopped, see above).
- **Mutant survivors** of the default draws are listed in `doc/test.rst`
  (Mutant survivors), each with its reason: top 27 of 30 and 17 of 20,
  partition 27 of 30 and 19 of 20 on `e0c8902`. None of the reasons
  is proved.
