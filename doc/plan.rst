Interleaver and extrinsic memory: specification
================================================

The block is the parallel interleaver and extrinsic memory of one turbo
decoder in the multimode modem. It sits between the SISO array, sixteen radix-2
lanes, and the LLR buffer. Every cycle each lane writes one 8-bit extrinsic
value and reads one back by offset. Writes go out interleaved in one
half-iteration and deinterleaved in the next, so that every read is sequential
in the lane's own bank (Parallel Interleaver Architecture with New Scheduling
Scheme for High Throughput Configurable Turbo Decoder, section III-A). The block
supports LTE (3GPP TS 36.212, section 5.1.3.2.3) and HSPA+ (3GPP TS 25.212,
section 4.2.3.2.3) code blocks, and is built in ASAP7 for 1.0 GHz at the slow
corner (0.63 V, 100 C).

Ports, packets and the visible behaviour are specified in the interface
document. This document explains how the block works inside and where its
sizes come from.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Level
     - Contents
   * - ``interleaver_top``
     - Packet decoder and status builder on the ``cfg`` streams, the
       preprocessing unit with its two 256x32 tables, the table reload, the
       write broadcast spine with the reservation logic and the per-bank
       occupancy models, the MBIST sequencer, the reset stages and four
       partitions ``u_partition0`` to ``u_partition3``.
   * - ``interleaver_partition``
     - Four lanes and four banks: four address generators (AGUs), each with
       its 256x32 table, one parameter file shared by them, the lane ports
       with their address queues and reservation state, the crossbar slice,
       four write FIFOs, four banks with a 128x64 masked two-port SRAM each,
       and the 72-bit LLR register stage.

Lane i and bank i live in partition i/4. Bank i is the bank that lane i reads.
The block holds 34 SRAMs: 16 ``fakeregfile_128x64`` banks, 16
``fakeram7_256x32`` AGU tables and 2 ``fakeram7_256x32`` top tables. Each sits
behind a wrapper (``sram_128x64_2p``, ``sram_256x32_1p``) that holds its BIST
collar.

Clock, reset and modes
----------------------

There is one clock, ``clk``, and no asynchronous domain. It enters on the
top's west edge, runs as a trunk along the top strip and drops to each
partition's clock pin in the middle of its north edge. Each partition builds
its own tree. The partition's port budgets count from its mean register
arrival, so the top is balanced to that mean and not to the partition's latest
register. The abstract stage writes the mean register latency behind the clock
pin beside each Liberty view (392.9 ps at the slow corner for the routed
partition). The top builds its own tree without the partitions, which hang
from a trunk of BUFx12 buffers along the strip. Delay buffers at the root of
the top's tree and at each partition's tap then bring every partition's mean
register arrival to within 10 ps of the top's mean at the slow corner. Flat
timing with extracted parasitics checks the paths between the levels.

``rst_n`` is synchronous and active low (the kit's scan flops have no
asynchronous reset). It is registered at the top's west edge and again at each
partition's north edge before it fans out. The top's registers take the same
two stages, so every register leaves reset on the same edge. A one-cycle pulse
therefore resets everything together, and no request or occupancy count from
before the pulse survives it. A reset clears the configuration, the FIFOs, the
reservations and the occupancy models. SRAM contents are kept.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Mode
     - Period
     - Setting
   * - ``func``
     - 1.0 ns
     - Collars on the functional paths, ``scan_en`` = ``test_mode`` = 0.
   * - ``mbist``
     - 1.0 ns
     - Collars select the sequencer (case analysis on the collar select
       registers), ``scan_en`` = ``test_mode`` = 0.
   * - ``shift``
     - 10.0 ns
     - ``scan_en`` = ``test_mode`` = 1.

Clock gates are the kit's ICG behind the ``clock_gate`` wrapper. Their test
enable is ``scan_en | test_mode``, so that scan shifts through every gated
register.

Write path
----------

A write request is 22 bits: valid, bank (4), offset in the bank (9) and value
(8). Sixteen of them form the 352-bit write broadcast. A write that the lane
port accepts takes exactly five edges to its FIFO:

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Edge
     - Where
     - What
   * - 1
     - partition p, south
     - Lane input register: value, valid, and the address at the head of the
       lane's address queue.
   * - 2
     - partition p, north
     - Partition request output register (``wr_req``, 88 bits).
   * - 3
     - top strip
     - Spine register (352 bits).
   * - 4
     - every partition, north
     - Broadcast input register.
   * - 5
     - partition q
     - The crossbar slice takes at most four requests for each of its banks and
       writes them into the bank's FIFO with the tail update.
   * - 6
     - spare
     - Kept for a repeater stage if the spine wires need one.

Each bank's write buffer holds up to 24 entries (the FIFO depth) in slots with
valid bits. The order of the entries does not matter, because every destination
is written once in a half-iteration. In each cycle the drain picks the lowest
valid slot and, in the same cycle, every other entry for the same SRAM word
(half and word address). One cycle later they leave as a single masked write of
up to eight bytes: word {half, offset[8:3]}, byte offset[2:0]. Half 0 uses words
0 to 47 and half 1 words 64 to 111.

The merge matters for HSPA+. A bank receives 321 writes and drains at least one
entry per cycle, so any cycle in which its buffer is empty is lost for good, and
the natural-order direction leaves about 20 cycles of backlog at the end. With
the merge the model gives 339 cycles at depth 24 (352 at depth 16) against 354
with unlimited plain FIFOs. Merges of two to five entries are common near the
end of a half-iteration.

Reservations
------------

Only the spine sees all sixteen lanes, and a write that the port has accepted
may not wait. So a lane reserves its bank ahead of the data. The AGU computes
each lane's addresses in advance into an address queue in the lane port. The
lane port keeps two pointers into that queue: the write pointer (the address of
the next value to be accepted) and the request pointer (the next address to
reserve). It sends the spine the bank of the address at the request pointer,
with the lane's one-bit epoch tag, as long as fewer than four requests are
waiting for a grant.

The spine keeps a queue of up to four requested banks per lane. In each cycle
it looks at the sixteen queue heads. A head is granted when its bank has had
fewer than four grants in this cycle and the bank's occupancy model stays within
the FIFO depth. The lanes are ranked in a priority order that rotates by one
lane per cycle. A granted head leaves the queue, so grants return in address
order. The occupancy model of bank b follows the FIFO exactly, only earlier:
``occ_b <= occ_b + grants_b - (occ_b > 0)``. Every grant counts as a write,
because the spine cannot know whether the lane will use it. The real buffer
sees the same writes six cycles later, or fewer of them, and frees at least one
entry in every cycle in which it holds any, so its occupancy never exceeds the
model's and a buffer can never overflow. No credits travel back. The priority
rotation restarts at every accepted ``lane_start``, so a half-iteration's length
does not depend on the time since reset.

A grant leaves the spine from a register and goes straight into the lane
port's ready register at the south edge, through one gate. The lane port
registers ``lane_wr_ready`` as

``ready <= grant & (grant_tag == epoch) & ~(ready & ~lane_wr_valid)``

so a lane that leaves a granted cycle unused (ready high, valid low) gets no
ready in the next cycle. At that moment the lane port flips its epoch, sets the
request pointer back to the write pointer and clears its count of waiting
requests. Grants that are still on their way carry the old tag and are ignored.
The first request with the new tag empties the lane's queue in the spine.
A grant with the new tag can only come after every grant with the old tag, so
one bit of tag is enough. The slots that the ignored grants reserved pass
through the pipeline empty, and the occupancy models drain them like real
writes.

Example: lane 0 holds grants for cycles 10 and 11, for banks 3 and 7. It
presents no value in cycle 10. Ready is low in cycle 11, the grant for bank 7 is
ignored, and the lane requests bank 3 and then bank 7 again. The value meant
for bank 3 is accepted later in a cycle reserved for bank 3.

Half-iteration control
----------------------

``lane_start``, ``lane_dir`` and ``lane_block`` are registered at each
partition's south edge and in the top strip, so all partitions see them on the
same edge. At that edge each bank swaps its halves. The lane ports start
requesting one cycle later, once the partition's tables are valid and hold the
block that ``lane_block`` names. If they do not, the top's reload unit rewrites
the local tables first.

The packet decoder in the west uses only the registered ``lane_start``, because
the pin is on the south edge and has 400 ps of its budget spent. A CONFIG or
MBIST packet that waits for the block is therefore committed only after the
block has looked idle for two cycles, so that a ``lane_start`` in the first of
them still goes first. A ``lane_start`` in the commit cycle itself is not seen
by the decoder in time. The partitions see it, and the invalidation that the
commit sends reaches their bus registers one cycle after the accepted start.
The lane ports wait the extra cycle for that reason, and such a start is held
until the CONFIG has reloaded the tables, like a ``lane_start`` during
preprocessing. After an MBIST commit the top drops it.

The spine counts the accepted writes of each lane in the spine register and
compares them with the lane's share. Each partition reports ``banks_idle`` from
a register at its north edge: every write buffer holds at most one entry and the
broadcast register at most one write per bank. The spine pairs that flag with the
write counts of the same cycle, so a flag from before the last writes arrived
cannot end a half-iteration. ``lane_done`` is set when both hold, and every value
is then in its SRAM by the closing edge of the first ``lane_done`` cycle. A read
issued in that cycle reaches the SRAM one edge later, so it already sees the
value. ``lane_done`` is cleared by the next accepted ``lane_start``.

Address generation
------------------

Each lane has its own AGU in its partition. The AGU produces one (bank, offset)
pair per cycle into the lane's address queue. While idle it fills the queue with
the first addresses of the next half-iteration in the expected direction, which
is the opposite of the last one (0 after a reload). A start in the other
direction empties the queue and begins again, which costs the AGU's pipeline
latency once.

LTE
~~~

For K divisible by 16 all sixteen lanes run with W = K/16, otherwise eight lanes
run with W = K/8. The QPP is contention-free for any W that divides K, so in
every cycle the sixteen writes go to sixteen different banks. With
``lane_dir`` = 1 the AGU evaluates pi(x) = f1 x + f2 x^2 mod K by forward
differences: the value and its first difference advance by one addition each
per step, and the second difference 2 f2 is constant. With ``lane_dir`` = 0 the
AGU evaluates the least-degree inverse polynomial of pi the same way, with four
difference registers (the largest degree over the 188 sizes is four). All
values are kept in mixed radix, (bank, offset) with offset < W, so an addition
is an offset addition, a compare with W and a bank increment, and no division
is needed. The starting value and differences of each lane come from the
preprocessing unit.

HSPA+
~~~~~

The standard writes the K bits row by row into an R x C matrix, permutes each
row, permutes the rows and reads the matrix column by column, pruning the
positions whose original index is K or more. R is 5, 10 or 20, p is the
smallest prime with K <= R (p + 1) (p = 53 for K from 481 to 530), and C is
p - 1, p or p + 1. The intra-row permutation of original row r is

- C = p - 1: U_r(j) = s((j r_r) mod (p - 1)) - 1, j = 0 .. p - 2;
- C = p: U_r(j) = s((j r_r) mod (p - 1)) for j < p - 1, and U_r(p - 1) = 0;
- C = p + 1: as for C = p, with U_r(p) = p, and when K = R C the last row
  exchanges U_(R-1)(p) with U_(R-1)(0).

Here s is the base sequence s(j) = v^j mod p for the primitive root v, and r is
the prime sequence q placed by the inter-row pattern T (r_T(i) = q_i).

Example: at K = 40, R = 5, p = 7 and C = 8. The last row's prime is 1, so
s((j r) mod 6) gives 1, 3, 2, 6, 4, 5, then U(6) = 0 and U(7) = 7, and the
exchange makes the row 7, 3, 2, 6, 4, 5, 0, 1. Without the exchange two lanes
would write one address.

The interleave direction (``lane_dir`` = 1) walks the matrix column by column:
the permuted row i gives the original row T(i), one table read gives s at
(j r_T(i)) mod (p - 1), and the natural index is T(i) C + U. Positions at K or
beyond are skipped, which costs the lane a cycle each. The deinterleave
direction walks the natural order: for natural n = r C + c one table read gives
log_v of c (or c + 1), the column is j = log r_r^-1 mod (p - 1), with the
special columns of the C = p and C = p + 1 cases taken directly, and the
interleaved index is j R + T^-1(r) less the pruned positions ahead of it. Those
are the whole pruned rows times j, the pruned columns of the partial row before
j (from a 256-bit map and a count every 16 columns), and the pruned rows above
in column j.

W is not simply ceil(K/16). At K = 5,114, R = 20 and ceil(K/16) = 320 is a
multiple of R, so in the interleave direction all sixteen lanes would stand on
one matrix row in every cycle and all sixteen writes would fall into one or two
banks. We therefore take the smallest W at or above ceil(K/16) that has no
common factor with R, which is 321 at K = 5,114.

Index to bank and offset: the AGU turns the destination index d into bank d / W
and offset d mod W by comparing d with the fifteen multiples of W, which the
parameter file holds.

HSPA+ pipeline
~~~~~~~~~~~~~~

An HSPA+ address takes eleven register stages from the walk to the address
queue, and the whole pipeline stalls when the queue is full. The LTE
recursion writes the output register directly. The reduction of j r (or
log r^-1) modulo p - 1 is restoring: the product of two values below p - 1 is
below (p - 1) 2^8, so eight steps (k = 7 down to 0) each subtract
(p - 1) 2^k when the 10-bit window at bit k allows it. Three steps in one
cycle missed 1.0 GHz at the slow corner, so each of S2 to S5 does two.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - W
     - Walk position to operands. A deinterleave item reads its table word
       here, and the special columns bypass the reduction.
   * - S1
     - Operand select from the table word.
   * - M
     - 8 x 8 multiply.
   * - S2 to S5
     - Two reduction steps each (k = 7 and 6, 5 and 4, 3 and 2, 1 and 0).
   * - S6
     - Pruning count of column j (deinterleave), or the row base T(i) C
       (interleave). An interleave item reads its table word here.
   * - L1
     - Destination index, and the skip of padding positions.
   * - L2, D
     - Two division steps by W each.
   * - Output
     - Bank and offset to the address queue.

Two items can meet on the table port, because a deinterleave run reads at W
and an interleave item at S6. A new deinterleave run therefore waits until
no interleave item is left in S1 to S6. The first address of a run is queued
12 cycles after the tables become valid, and the reload holds CONFIG DONE
back 13 cycles, so that the first half-iteration after a CONFIG also finds
its queue primed.

Every AGU keeps a registered copy of p - 1 next to its reduction, to avoid
the fanout of the shared parameter register on these paths. The copy is one
cycle late, which is safe because the reload writes p - 1 only while
tables-valid is low and sets tables-valid again about 250 cycles later.

Preprocessing and tables
------------------------

The preprocessing unit in the top derives, for each of the transport block's
two code-block sizes, R, C, p, v, the base sequence and its logarithm, the
primes r and their inverses, T and T^-1, the pruning data, W, the shares and
each lane's start state in both directions. It writes them into the block's
top 256x32 table, from which the reload unit broadcasts them to the partitions,
one word per cycle, in about 260 cycles. Each AGU table word x holds s(x) and
log_v(x) in 18 bits. The per-row parameters, the pruning map and the start
states go into the partition's parameter file.

Memories and MBIST
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 25 35

   * - Macro
     - Count
     - Where
     - Holds
   * - ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 16
     - 4 per partition
     - One bank, both halves
   * - ``fakeram7_256x32`` (8.36 x 42.0 um)
     - 18
     - 4 per partition, 2 in the top
     - An AGU table, or a code block's top table

The MBIST sequencer in the top runs March C- on all 34 macros in parallel:
up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0), ten
operations per word, 2,560 for the 256-word macros. The 128-word macros then get
the mask test, five more passes up the words, each reading the whole word and
then writing under a byte mask:

.. list-table::
   :header-rows: 1

   * - Pass
     - Reads (even bytes, odd bytes)
     - Writes (even, odd)
     - Bytes written
   * - 1
     - none
     - 1, 1
     - even
   * - 2
     - 1, 0
     - 0, 1
     - odd
   * - 3
     - 1, 1
     - 0, 0
     - even
   * - 4
     - 0, 1
     - 1, 0
     - odd
   * - 5
     - 0, 0
     - none
     -

Each pass offers the masked bytes the opposite of what they hold, so a
write-mask bit stuck enabled in either byte lane changes the word that the next
pass reads. The sequencer broadcasts the operation, address and data background
over registered lines. Each collar compares the macro's whole output word with
the expected value right at the macro's output and registers only a fail flag
and the first failing address, so no stage is added to the functional read or
write paths. The results return over one serial chain per partition and one in
the top, into the MBIST result packet.

Floorplan
---------

The partitions stand side by side along the south edge of the top, 10 um apart,
under a 48 um strip along the north edge.

Partition, 118.8 x 178.2 um (3:2, taller than wide). The plan's 90 x 135 um
assumed 24,000 cells; the partition synthesizes to about 53,000 with scan-ready
flops, the write buffers at depth 24 and the clock gates, and the clock-tree
run on the earlier 112.32 x 168.48 um outline ended at 58.7% of its core. The
larger outline gives about 53% after the tree (run ``partition_route``).

- North band, 42 um: the four table SRAMs in a row, 10.8 um below the north
  edge, each in R0 with its pins facing a logic column on its west side that
  holds that lane's AGU. The rows above them let the north pins over an SRAM
  turn towards the logic.
- Middle band: the crossbar slice and the four FIFOs, fed from the broadcast on
  the north edge. The LLR register stage sits mid-height.
- South band, 34 um: the four bank SRAMs in a row, each in R0 with its pins
  facing its logic column (FIFO drain, read path, collar).
- Macros block M1 to M4 only, so the broadcast, request and LLR wires cross the
  macro bands on M5 and M6.

Top, about 496 x 224 um with the larger partitions: the west end of the strip holds the packet decoder, the
status builder, the preprocessing unit with its two SRAMs and the MBIST
sequencer. The spine sits at the strip's middle, with the broadcast running east
and west on M4 and M6 to each partition's north edge. Each partition's LLR bits
cross the strip straight down. Top-level signals cross the partitions on M7
only.

Power: the partitions use M1 and M2 rails and M5 and M6 straps, with supply pins
on M6. The top adds M8 and M9 straps over the whole die. The 3% static drop is
split as 1% in the partition and 2% at the top. The top is fed from the chip's
bump pads on M9: we assume 16 um pads at a 50 um pitch per rail, fed over each
pad's footprint.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Derivation
   * - Half-iteration, LTE 6,144
     - 384 writes per lane with no bank conflicts. The first grant reaches the
       lane port about six cycles after ``lane_start``, and the last write is in
       its SRAM six edges after it moves, so about 396 cycles against 400.
   * - Half-iteration, HSPA+ 5,114
     - 321 writes per lane, plus the same start and end, plus the cycles lost
       to bank conflicts and pruned positions, which the FIFO depth bounds.
   * - FIFO depth
     - LTE needs at most one entry per bank. HSPA+ 5,114 in natural order gives
       387, 352, 339 and 339 cycles at depths 8, 16, 24 and 32 (model and unit
       bench agree). One entry costs about 180 cells a bank. No depth brings the
       partition near the estimated 24,000 cells, because the four AGUs alone
       take about 21,500, so the depth is set by the HSPA+ figure: 24 gives 13
       cycles of margin where 16 gives none.
   * - Read latency
     - Offset register, SRAM read, read-data register: 3 cycles against 4.
   * - Power
     - About 115 mW: 84 mW in the macros (3 mW per bank SRAM, 2 mW per table
       SRAM) and about 30 mW of logic and clock.

RTL freeze
----------

The RTL is frozen at commit ``961dd36``. The last changes before it came from
the placed and clock-tree runs of the partition and the placed top:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Reason
   * - North input registers (broadcast payload, parameter bus) load every
       cycle
     - Their enables came straight from input ports and became clock gates
       with a 720 ps input budget against an early gate clock.
   * - Lane ready and read valid take the registered reset
     - The raw ``rst_n`` port crossed the partition to the south edge. The lane
       ports now close from cycle c+3 of a reset (interface, Reset).
   * - Reservation bank and tag in the lane port load every cycle
     - Their clock-gate enable cone was about 870 ps at the slow corner.
   * - The packet decoder uses only the registered ``lane_start``
     - The south-edge port crossed the die to the decoder and reload unit
       (-21.8 ps at the top's placement).
   * - HSPA+ reduction split 2-2-2-2 over one more AGU stage, local copy of
       p-1, row base formed in S6
     - The AGU's reduction stages missed by 76 ps with an ideal clock after
       synthesis and by 141 ps after the clock tree.

After freeze an RTL change needs a reason from a report, a review or a failing
test, and is added to the table below with it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change after freeze
     - Reason
   * - The byte-mask elements 7 and 9 write the opposite of the held value
       into the masked even bytes
     - Failing test: a bench run with a write-mask bit stuck enabled in an
       even byte of a bank passed MBIST, because both elements wrote the
       value that the even bytes already held. The odd bytes were covered.

The macro models in ``rtl/models`` are simulation views of the kit's SRAMs.
Their fault options, chosen by plusargs and off by default, are bench
infrastructure and not part of the frozen design.
