Lane ready in reset, HSPA+ prediction, MBIST lead command: both levels laid out again
=====================================================================================

Runs: ``make final-partition abstracts`` and ``make final-top`` at eight
threads from an empty build folder on a newly provided machine, on the RTL of
``838d44a`` (flow of ``752dbf2``, the top's ECO of ``dcc2183``), and
``signoff run`` at both levels with ``--record``.

Three defects needed RTL or constraint changes, so both levels were built again
from synthesis.

- ``lane_wr_ready`` stayed open for one cycle of the registered reset. With
  ``rst_n`` low in cycle c, a grant registered at the end of c+1 raised ready in
  c+2, and the writes that moved then were taken while every register behind
  the port was in reset. The partition's ``rst_n`` input (the top's first
  stage, low from c+1) now enters each lane's ``ready_next``, so ready is low
  from c+2. That pin reaches the south-edge ready flops, so it now has the
  broadcast's 620 ps budget, and the partition keeps 350 ps inside.
- A same-direction HSPA+ start took 354 cycles. After each run the AGU filled
  its queue for the opposite direction, and a start in the same direction
  flushed the queue and the eleven-stage pipeline. A cold deinterleave start
  (direction 0) costs 12 cycles and a cold interleave start 8, so for HSPA+ the
  AGU now always fills its queue for direction 0. LTE keeps the opposite
  direction.
- The first March write was timed in no mode. The sequencer's first command
  carried ``CMD_ACTIVE`` with element 0's w0, so each collar's select rose
  together with its first write, while the func and mbist SDCs hold the select
  constant. The sequencer now sends one command with ``CMD_ACTIVE`` and no
  operation first, and each collar asserts that no test operation comes with a
  rising select.

Bench and function
------------------

The bench (``3f22bd6``) adds a reset in mid-traffic with every lane offering
values through it, and a workload that measures every order of directions.
Both fail on ``a68edf9``::

    ERROR cycle 11990: lane_wr_ready=ffff in cycle c+2 of the reset from cycle 11988
    NOTE half-iteration HSPA+ 5114 previous 0 direction 0 offset 0 cycles 354
    ERROR cycle 25539: HSPA+ 5114 half-iteration of 354 cycles, limit 352

The collar assertion, with the sequencer of ``a68edf9``::

    %Error: sram_256x32_1p.sv:76: Assertion failed in interleaver_tb.dut.g_table[0].u_table:
    collar select rises together with a test operation

Workload on ``838d44a``, cycles from ``lane_start`` to ``lane_done`` (starts in
the ``lane_done`` cycle and one cycle after give the same counts):

.. list-table::
   :header-rows: 1

   * - Start
     - HSPA+ 5,114
     - LTE 6,144
   * - direction 0 after a CONFIG, after 0, after 1
     - 342
     - 396, 399, 396
   * - direction 1 after a CONFIG, after 1, after 0
     - 350
     - 399, 399, 396
   * - largest (the goal's figure)
     - **350** (limit 352; 354 before)
     - **399** (limit 400)

With the write-buffer depth changed in a copy of the RTL, HSPA+ 5,114 takes at
most 387, 352, 350 and 350 cycles at depths 8, 16, 24 and 32 in any order
(the bench's grant check, written for 24 entries, fails at 8 and 16). MBIST
takes 3,678 cycles (one more for the lead command).

``signoff --only lock,design,bench,coverage,mutants`` at both levels: every
check passes. Mutants: top 26 of 30 and 17 of 20 (one new survivor, the busy
flag's clear a cycle late after MBIST, which reaches no port; reason in
``doc/test.rst``), partition 27 of 30 and 19 of 20.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Stage (SS setup / FF hold)
     - This run (``838d44a``)
     - ``runs/top_head_copy.rst`` (record)
   * - placement (ideal clock)
     - +11.1 / -3.0 ps
     - +17.5 / -2.6 ps
   * - clock tree
     - -33.7 / -3.8 ps
     -
   * - global route, after repair
     - -39.8 / -9.1 ps, no overflow
     -
   * - route, extracted
     - -52.5 / -1.0 ps
     - -56.2 / +3.2 ps
   * - ECO, extracted
     - +9.9 / -5.7 ps, 1,333 nets rerouted, 0 router violations
     - +0.8 / -1.7 ps, 0 router violations

Sign-off (``signoff run signoff/interleaver_partition.toml -j 4 --record``):
**SIGNOFF PASS**, 28 checks, setup +0.4 ps (``bcast[21]`` into bank 0's match
register at SS), hold +0.9 ps (``bcast[150]`` into bank 0's match register at
FF), static drop 0.60%, port skew 32.8 ps, 66.5 mW, 59,336 placed cells at
54.2%. The ``rst_n`` paths to the ready flops are not among the worst in any
mode. The slim margins sit on the broadcast match registers, as on the earlier
passes.

.. image:: partition_reset_close.png

Top
---

.. list-table::
   :header-rows: 1

   * - Stage (SS setup / FF hold)
     - This run (``838d44a``, ECO of ``dcc2183``)
     - ``runs/top_eight_chains.rst`` (``8394ce6``)
   * - placement (ideal clock)
     - -32.2 ps (TNS -1,165 ps) / +3.6 ps
     - +7.8 / +3.3 ps
   * - clock tree
     - +10.2 / +5.0 ps
     - -2.0 / -6.2 ps
   * - global route, after repair
     - -46.3 ps (TNS -3,776 ps) / +4.6 ps, no overflow
     - -25.5 ps (TNS -1,921 ps) / -21.7 ps
   * - route, extracted
     - -35.6 ps (TNS -2,683 ps) / -4.4 ps
     - -32.8 ps (TNS -3,143 ps) / -24.7 ps
   * - ECO, extracted
     - **-34.4 ps** (TNS -2,497 ps) / **+5.6 ps**, 445 nets rerouted,
       **0 router violations**
     - -28.8 ps (TNS -714 ps) / -3.7 ps, 1,995 nets rerouted, 255 router
       violations

The ECO no longer repairs setup at the top (``752dbf2``). On the last two
routes its setup buffers in the spine and the status builder gained about
4 ps and left 242 and 255 router violations. With hold cells alone it changed
233 cells, rerouted 445 nets and routed clean. The first ECO of this run, with
branch hold cells tried on every endpoint within 20 ps (373 of them), stopped
in a threaded timing update::

    [ERROR STA-2300] vertex holdpad_7_eco_112084_drive12229/Y level 44 != bfs level 762
    terminate called recursively

The endpoints are selected within 10 ps again, each branch cell aims at 20 ps,
and the trials run on one thread (``dcc2183``). Five branch cells went to
``lane_wr_valid`` pins of the partitions, and none was needed on
``cfg_out_ready`` in this placement.

The worst path is the spine class of the earlier runs: queue 15's match copy
through the ranks and the per-bank grant counts into the arbiter's occupancy
model, about 820 ps of logic, with the launch clock 34 ps after the capture
(590.6 ps against 497.5 ps plus 58.8 ps of common path). The preprocessing
unit's divider step (``prime_index`` into ``u_divide.step``) comes next at
-31.6 ps routed.

.. image:: top_reset_close.png

Sign-off of the top (``signoff run signoff/interleaver_top.toml -j 10
--record``, over the partition's PASS above): **SIGNOFF FAIL**, 27 checks pass
(drc, lvs, routing, electrical, ir 1.51% at 284.8 mW, levels, mutants and
gatesim among them). Two checks miss:

- slack (open): ``setup/func/SS`` and ``setup/mbist/SS`` at -34.4 ps, 208 of
  8,266 endpoints, 2,497 ps in all, on the spine class above. Hold passes in
  every mode and corner (+5.6 ps at FF), so the ``cfg_out_ready`` class of the
  earlier runs is closed on this layout.
- clocks (failed, no pending row at the time of the run):
  ``port_skew/func/SS/clk`` and ``port_skew/mbist/SS/clk``::

      fail port_skew/func/SS/clk: 0.056221 ns (at most 0.05), u_spine/write_count[38]_reg/CLK at 0.4655, mean 0.5217; 4 of 114 port registers over

  ``write_count[38]`` ends a scan chain on ``scan_out[67]``, so sign-off counts
  it as a port register, while the top's tree stage has left the scan ports
  out of its port-register balancing since ``8394ce6``. That rule came in when
  the chain ends, moved onto leaves of their own, pulled three spine registers
  68 ps off the spine's tap. Its cost was not seen until this sign-off, since
  the top of ``8394ce6`` was not signed off. Not mended in this pass: a new
  tree needs a new route, ECO and sign-off of the top.

Both misses now stand in ``signoff/pending`` by item name, each with its
figure; the earlier row that covered every slack item of the top is gone. A
run of the two checks alone on the same layout with those rows (``signoff run
signoff/interleaver_top.toml --only slack,clocks -j 6``) ends with both OPEN,
52 of 54 and 13 of 15 items passing, so with every other check passing the
top reads SIGNOFF OPEN.

The project's own checks (``make -k checks``) on both final databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - PASS, 16 of 16 partition chains and 72 of 72 top chains shift at
       their traced lengths (longest 389)
   * - scan chain report
     - PASS, 72 chains of 360 to 389 flops, none crossing a level
   * - gate-level MBIST
     - PASS, 7 of 7 runs as expected, result 3,678 cycles after the packet
   * - flat timing
     - FAIL, -34.4 ps setup in func and mbist at SS (the spine class), boundary
       setup -14.2 ps; hold +5.6 ps, every mode and corner passes hold
   * - four-state reset
     - FAIL on ``838d44a`` (Icarus takes no ``inside`` expression, in the
       sequencer's busy clear since ``43477c6``); PASS on ``e0c8902``, which
       rewrites that expression (proved equal by Yosys, no layout change)
   * - layout figures, SLVT share, write latency, port budgets
     - PASS (utilization 54.2% and 74.4%, channels 9.94 um, SLVT 2.4% and
       3.3%, 6 edges)

Not run in this pass: ``make signoff`` end to end in one call, and
``make handoff``; the hand-off views and pin lists in ``doc/`` are still those
of the seventh pass.
