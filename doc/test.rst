Memory test and scan
====================

The block is tested in two ways. The 34 SRAMs are tested at speed by the MBIST
sequencer in the top strip, which a packet on the configuration stream starts.
The logic is full scan: every flop of both levels is a scan flop on one of 72
chains, and the chains of a partition stay inside it.

MBIST
-----

An MBIST packet (opcode 0x30, no payload) is committed once the block is idle,
like a CONFIG. The sequencer then sends a registered command in every cycle,
which reaches every collar through the top's broadcast stage and each
partition's north-edge register, so all 34 collars follow it in lockstep. The
first command has ``CMD_ACTIVE`` set and no operation, so that every collar's
select has switched its macro pins to the test side a cycle before the first
March write. One operation per cycle follows, in two parts:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Part
     - Cycles
     - Macros
   * - March C-: up (w0), up (r0, w1), up (r1, w0), down (r0, w1),
       down (r1, w0), up (r0)
     - 2,560
     - All 34. The sequence runs over 256 words, and the 128-word banks skip
       words 128 to 255.
   * - Byte-mask test, five passes up the words (specification, Memories and
       MBIST)
     - 1,024
     - The 16 banks only. The table macros have no write mask.

Each collar compares the whole output word with the expected background in the
cycle after each read, and keeps the fail flag and the address of the first
failing read in a 9-bit result segment. After the last operation the segments
shift out over one result chain per partition (72 bits) and one in the top
(18 bits) into the sequencer, and the status builder answers with an MBIST
RESULT packet (0xA2): a header whose bit 2 is set when any macro failed, then
34 words, one per macro, in the format of the interface (Status packets).

.. list-table:: Macro numbers in the result packet
   :header-rows: 1
   :widths: 25 75

   * - Macro
     - Instance
   * - 8p to 8p+3
     - AGU tables of lanes 4p to 4p+3 (``u_partition<p>`` ``g_lane[i].u_agu``)
   * - 8p+4 to 8p+7
     - Banks 4p to 4p+3 (``u_partition<p>`` ``g_bank[i].u_bank``)
   * - 32, 33
     - Top tables of blocks 0 and 1 (``g_table[b].u_table``)

The first failing address is that of the first read that fails, in the order in
which the test runs, and not the lowest failing address. For example, a table
with bit 3 stuck at 0 in word 100 and bit 30 stuck at 1 in word 150 reports
word 150, because up (r0, w1) finds the stuck-at-1 before up (r1, w0) reaches
word 100. A write-mask bit stuck enabled shows only in the byte-mask test, so a
bank with such a fault and a stuck bit reports the stuck bit's word.

The result packet leaves 3,678 cycles after the MBIST word is accepted, against
the specification's limit of 4,000, in bench ``test=mbist`` on the RTL and in
every gate-level run below. The 3,584 operation cycles
take most of the time, and the rest is the commit, the lead command, the
command and compare pipeline and the 72-cycle shift of the result chains.
After MBIST the tables are invalid until the next CONFIG.

Gate-level runs
~~~~~~~~~~~~~~~

``make check-mbist-gate`` (``checks/gate_mbist.py``) writes the netlists of
both final databases, places the partition's final netlist under all four
partition instances of the top, and simulates the whole block in Verilator
with the 34 macro models. Each run sends one MBIST packet and
reads the result packet. The script works out the expected macro and first
failing address of every fault itself, from the macro numbering above and a
model of the March order, and fails on any other result, a missing word or a
run past 4,000 cycles. The faults are options of the macro models: a bit that
reads stuck in a range of words (``+stuckN``), and a write-mask bit stuck
enabled in one word (``+maskN``, banks only).

.. list-table:: Gate-level MBIST on the final netlists (run ``reset_close``; model built in 371 s)
   :header-rows: 1
   :widths: 18 42 25 15

   * - Run
     - Faults
     - Failing macros (macro at word)
     - Cycles
   * - clean
     - none
     - none
     - 3,678
   * - bank_stuck
     - bank 6, bit 37 stuck at 1 in word 77
     - 14 at 77
     - 3,678
   * - bank_mask_odd
     - bank 9, mask bit 13 (odd byte) in word 45
     - 21 at 45
     - 3,678
   * - bank_mask_even
     - bank 3, mask bit 50 (even byte) in word 100
     - 7 at 100
     - 3,678
   * - table_stuck
     - AGU table of lane 12, bit 20 stuck at 0 in words 200 to 210
     - 24 at 200
     - 3,678
   * - top_table_stuck
     - top table of block 1, bit 5 stuck at 1 in word 255
     - 33 at 255
     - 3,678
   * - several
     - seven macros at once, with two faults in the table of lane 7, and a
       stuck bit and a mask fault in bank 4
     - 4 at 0, 11 at 150, 12 at 90, 23 at 127, 27 at 0, 30 at 64, 32 at 128
     - 3,678

Every run read back exactly the expected result, and every macro without a
fault passed. The self-test (``make check-mbist-gate-selftest``) expects word 78
in bank_stuck and fails there.

The simulation is two-state and without delays, so it shows the function of
the netlists and not their timing. The mbist and shift modes are timed in the
sign-off runs of both levels and in the flat timing check, which ran in func,
mbist and shift on the databases of run ``reset_close``.

Scan
----

Every flop is a scan flop (``SDFHx1``), swapped in after floorplan and stitched
after global placement. The stitch orders each level's flops along a
serpentine of 2 um bands and cuts the order into chains of equal length, so
each chain covers a compact region of one partition or of the top strip. A
partition's chains use its own scan ports, and the top connects chain i of
partition p to its ports ``scan_in[16p+i]`` and ``scan_out[16p+i]`` through
buffers only. The top's own chains use ports 64 to 71.

.. list-table:: Scan chains of the final databases (run ``reset_close``, RTL of ``838d44a``)
   :header-rows: 1
   :widths: 20 12 28 15 25

   * - Level
     - Chains
     - Length (flops)
     - Flops
     - Top ports
   * - each partition
     - 16
     - 388 and 389
     - 6,222
     - 16p to 16p+15
   * - top strip
     - 8
     - 360 and 361
     - 2,881
     - 64 to 71
   * - block
     - 72
     - 360 to 389
     - 27,769
     -

.. list-table:: Scan limits
   :header-rows: 1

   * - Limit
     - Measured (``reset_close``)
   * - At most 400 flops a chain
     - 389
   * - Lengths within 10% of each other
     - 360 to 389, the longest 8.1% over the shortest
   * - Each chain within one partition or the top
     - All 72 chains, traced pin to pin through the final databases

``make check-scan-report`` (``checks/scan_report.py``) traces every chain from
its ``scan_in`` port to its ``scan_out`` port through the final databases,
checks these limits, and compares the chains with the flow's own chain
reports, which agree. It also lists the sequential cells that are on no chain:
the clock gates (250 in each partition and 65 in the top, run ``reset_close``)
and the SRAM macros.
No other sequential cell is off the chains.

The shift itself is simulated by ``make check-scan`` (``checks/scan_shift.py``)
in Icarus with the kit's cell models: a random bit stream goes into every chain
for 485 cycles, and each ``scan_out`` must give it back after exactly the
chain's length, inverted for an odd length because the scan flops have only a
QN output. On the final netlists of run ``reset_close`` all 16 chains of the
partition and all 72 chains of the top with its partitions shift at their
lengths.

Test mode
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Control
     - Effect in the final netlists
   * - ``scan_en`` high
     - Every scan flop takes its scan input, and every clock gate is open, so
       every flop shifts. The test enable of every clock gate traces back
       to ``scan_en``.
   * - ``scan_en`` low, ``test_mode`` high
     - Capture. Each clock gate follows its functional enable, which comes from
       scan flops, and the SRAM macros stay idle.
   * - ``test_mode`` high
     - The SRAM wrappers hold the chip enable of each table macro and the read
       and write enables of each bank low, so neither shift nor capture reads
       or writes an SRAM.

The clock gates are the kit's ICG cells that synthesis infers, and the flow
connects their test enable to ``scan_en`` when it swaps in the scan flops.
``test_mode`` therefore does not hold the clock gates open, and the interface
(Top-level ports) and the specification (Clock, reset and modes) say so. The
``clock_gate`` wrapper, whose test enable is ``scan_en | test_mode``, is
instantiated nowhere, since every gate is inferred.

Because the macros are idle in test mode, their outputs cannot be set from the
chains and their inputs are captured by no flop. The logic between the macros
and the first and last flops around them (read data into the read-data
registers and the collars' compare, address and data into the macro pins) is
therefore not tested by scan. MBIST exercises those paths only in the way the
test drives them.

No ATPG tool is installed, so no patterns have been generated and no fault
coverage is claimed for scan. The shift simulation shows that every chain
shifts, and nothing about capture.

Mutant survivors
----------------

Sign-off's ``mutants`` check draws 30 mutants over all modules and 20 more
in control logic at each level, and the bars are 26 and 14 caught. The draws
below are the default ones, run on the RTL of ``838d44a`` with the bench that
follows it, before that bench's MBIST header checks were added
(``signoff --only lock,design,bench,coverage,mutants``), and again by CI on
``e0c8902``. Both levels pass in both. Each survivor
is given with the reason that no test catches it. No reason has been proved,
so every one of them rests on reasoning from the RTL, and where a run
supports it, that run is named.

The bench checks every grant that ``lane_wr_ready`` shows. In a start in the
predicted direction without pauses (LTE, and HSPA+ in the natural order), a
lane that has been granted for a few cycles and gets no ready must find its
bank with four grants already, or without room in the occupancy model, which
the bench rebuilds from the readies (interface, Where requests meet). This
catches top mutant 17, a term of lane 8's rank count stuck at 1
(``saturating_count.sv`` line 22). It only moved grants, and it lengthened
the HSPA+ 5,114 half-iteration from 342 to 345 cycles, still inside the
limit of 352.

``test=sizes`` with seed 1 ends with K = 4434 and a skip pattern that fills
the write buffer of bank 0 in each partition past slot 20, so that a drain
merges an entry held there. This catches partition mutant 28 (27 in the draw
before), bit 7 of the merged byte of slot 20 in byte lane 5 stuck at 0
(``bank_fifo.sv`` line 195), as a wrong value read back. The pattern came
from a search of random skip patterns over HSPA+ sizes, with a monitor of
the buffers on the RTL.

Top: 26 of 30 and 17 of 20 caught on ``838d44a``, and 27 of 30 and 17 of 20
on ``e0c8902``, whose rewritten busy clear changes that expression's draw and
leaves survivor 10 out.

- 10 (``838d44a`` only): ``mbist_seq.sv`` line 348, the state term of the busy flag's clear
  stuck at 1, so the flag clears one cycle late after each MBIST. In that
  cycle the decoder is still waiting for the sequencer's done, and no status
  header is formed until two cycles later, so no port differs. All twelve
  bench runs, with the MBIST header checks, pass on the mutant, and a copy of
  the bench that ran an unmutated top beside it on the same inputs found no
  port difference in any run (one cycle of differing busy per MBIST). The
  flag's assertion would catch it, but the mutants check leaves assertions
  out.
- 27: ``preproc.sv`` line 506, bit 1 of the ``HSPA_BASE`` case constant
  inverted, so the first pass over the table never yields the port to the
  slot writer. The row unit's slot writes then wait for the second pass,
  which yields as before, and every table word ends up the same. Only the
  time to CONFIG DONE changes: 9, 10 and 48 cycles later for the HSPA+ pairs
  40 and 78, 93 and 150, 160 and 530 of ``test=small``, and no later for
  5,114. The specification gives the preprocessing time only roughly, so no
  check at the ports can tell the two apart.
- 28: ``preproc.sv`` line 1150, ``modulus[5]`` stuck at 0 in the prime
  compare. When p-1 has bit 5 set, a candidate prime up to 32 below p-1
  makes the row unit start a needless division, but it moves on to
  Euclid's algorithm all the same, and the first division there starts the
  divider again one cycle later with its own operands. Results and timing
  stay the same. ``test=small`` reaches the case with K = 530 (p-1 = 52),
  and the readies, ``lane_done`` and the status stream match the RTL's in
  every cycle. The divider's assertion against a start while busy would
  flag it, but the mutants check leaves assertions out.
- 30: ``sram_256x32_1p.sv`` line 91, ``macro_ce`` of the table of lane 3 in
  partition 0 stuck at 1. In functional use this only adds reads in idle
  cycles, and nothing takes their data, because the address generator keeps
  its own copy of each table word it uses. It also lets the macro work while
  ``test_mode`` is high, which only a scan capture with the tables in use
  could show. The bench keeps ``test_mode`` low, as the interface asks for
  functional use.
- 92 (control): ``cfg_decoder.sv`` line 305, ``configured`` stuck at 1 in
  ``half_active``. An unconfigured decoder waits to commit only after a reset
  or an MBIST, when the start level is closed, and it commits one cycle after
  it enters the wait, before a level opened by the waiting CONFIG can take a
  start. So no input reaches a cycle in which the term decides, and the term
  stays as a guard.
- 96 (control): ``agu_lane.sv`` line 503, the S6 read term of
  ``table_read`` stuck at 1 (lane 2 of partition 1), so the table is read in
  every cycle in which it is not written. The address generator takes a
  table word only in the cycle after the read that its own item made, or
  from its held copy after a stall, so the extra reads reach no output.
- 97 (control): ``agu_lane.sv`` line 265, ``table_write`` stuck at 1 in the
  load of the lane slots (lane 3 of partition 1), which then load whenever
  the bus address matches a slot. The reload puts a slot address on the bus
  only as a valid table word, and between writes the bus rests on the status
  word (address 0x101). Only a reset can hold a table word's address and data
  on the bus without its valid bit, and a reset clears tables-valid, so the
  next reload rewrites the slot before any address generator uses it.

Partition: 27 of 30 and 19 of 20 caught.

- 18: ``agu_lane.sv`` line 510, ``table_held`` set instead of cleared by
  reset and flush (lane 1). A flush clears every valid bit of the pipeline
  and the output register, so in the next cycle the stage advances with no
  valid item in S1 or L1 and clears the flag before any table word is used.
- 19: ``bank_fifo.sv`` line 89, the first term of the "two or more" bit of
  the free-slot count over slots 16 to 21 inverted (bank 3 of each
  partition). It moves a write only to or from slot 22, when at most one of
  slots 16 to 19 and at most one of slots 20 and 21 is free and the slots
  below 16 are nearly full, so the buffer holds about 19 entries or more in
  that pattern, and no run of the bench reaches it. The search that found the pattern for mutant 28 met this one
  twice in about 6,900 half-iterations with skip patterns, in banks 0 and 6
  but never in banks 3, 7, 11 or 15, so no directed run for it is known.
- 22 (23 in the runs with ``--only``): ``bank_fifo.sv`` line 163, the reset of ``merge_slots`` lost (bank 3).
  The register loads from the valid bits in every cycle, and the reset
  clears those, so it differs only in the first cycle of a reset, while the
  drain's write enable, whose reset is kept, is low.
- 103 (control): ``agu_params.sv`` line 118, ``word_write`` stuck at 1 as
  the condition of the slot case, so ``modulus`` loads whenever the bus
  address is 4. As for top mutant 97, the bus carries address 4 only as a
  valid table word, or held through a reset, which the next reload follows.
