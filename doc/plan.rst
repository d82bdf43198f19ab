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
top's west edge at the height of the strip and reaches each partition's clock
pin in the middle of its north edge. Each partition builds its own tree. The
partition's port budgets count from its mean register arrival, so the top is
balanced to that mean and not to the partition's latest register. The
abstract stage writes the mean register latency behind the clock pin beside
each Liberty view.

Inside the partition the tree is built from SLVT buffers (BUFx12f, BUFx16f at
the root), which cut the insertion delay by about a third against RVT at the
slow corner. Before the tree each clock gate is moved to the middle of the
registers it clocks, since the placer leaves a gate by its enable logic, up to
30 um away. After the tree, two passes over the gates even out the gated
branches. A gate whose enable misses moves to a later tap of the same tree, as
far as the paths its registers launch allow. A gate whose registers arrive
more than 30 ps after the mean moves to an earlier tap, as far as its enable's
slack allows, because a gated branch comes out later than a free-running one
by the gate and its own subtree. The scan chains start and end on
free-running flops, since a chain's first and last flop are port registers,
which must lie within 50 ps of the mean. The SRAMs' clock pins hang from leaf
buffers of the register tree, beside their pins.

At the top, the partitions' clock pins leave the clock net before the tree and
hang from an H-tree in the strip: SLVT repeaters from the port to the middle
of the four pins, a branch buffer between each pair of partitions and a tap
buffer above each pin, so that every pin sees the same six buffers. The top's
own registers hang from a top tap beside each partition's tap, the registers
of each quarter of the strip from the nearest one. The spine's queues, arbiter
and grant tags are one timing cone across two quarters, so they all hang from
the tap nearest their mean position: split between two taps, their paths lost
the derating of about 400 ps of clock path that the taps do not share
(``runs/top_skid.rst``). Delay buffers in front of
each top tap, by its own quarter's mean, and at a partition's tap then bring
every quarter's and every partition's mean register arrival to within 10 ps
of a common mean at the slow corner, as measured on a trial global route of
the tree stage (the tree's own estimate reads 50 to 100 ps early there, the
largest quarter most). The gates that the tree stage moves up the tree collect
on a quarter's root net, 48 of them over 60 x 40 um in the west quarter, and
their clock pins came out 130 ps apart as routed. Any net with more than six
gates is therefore split: the gates are grouped by location and each group
hangs from a buffer at its centre, before the quarters are balanced. The top's
global route assigns layers by resistance, with the worst 10% of nets first,
since the strip's nets run a few hundred um and M2 and M3 have two to four
times the resistance of M6 and M7. Flat timing with extracted parasitics
checks the paths between the levels.

On the route of ``runs/top_commit_idle.rst`` some of the top's groups still
sat off the mean: the spine's queue entries, then behind their clock gates,
about 24 ps late at SS, and the status builder's port registers 30 ps late at
FF. A stage after the route was written to regroup the top's clock. For each register on a failing path it
takes the clock gate or one of the two tree buffers above it, and tries every
net of the same tree within 25 um that one of the tree's own buffers drives.
The group's registers are taken to move by the difference in extracted
arrival at each corner, and the move that gives the best worst slack over the
paths they launch and capture is kept if it gains at least 3 ps. Two moves in
opposite directions never share a register or a near-critical path, and the
changed clock nets are routed again. On that route it took the ECO from
-19.5 ps to -12.7 ps. On the two later routes (``runs/top_skid.rst`` and
``runs/top_tap_cluster.rst``) it made the extracted setup worse although its
estimates gained, so the ECO starts from the route and the stage stays outside
the flow's path (``make build/top/7_skew.odb``).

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

Synthesis infers the clock gates (the kit's ICG) from the register enables,
and the scan stage ties each gate's test enable to ``scan_en``, so that shift
clocks every gated register. In capture (``test_mode`` = 1, ``scan_en`` = 0) the
gates follow their functional enables. ``test_mode`` holds the SRAMs' chip,
read and write enables low in the wrappers, so that neither shift nor capture
reads or writes a macro.

Write path
----------

A write request is 22 bits: valid, bank (4), offset in the bank (9) and value
(8). Sixteen of them form the 352-bit write broadcast. A write that the lane
port accepts takes exactly six edges to its write buffer:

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
     - Broadcast input register (336 bits). For each lane it holds four match
       bits, one per local bank, with the offset and the value. The bank field
       and the valid bit are not kept.
   * - 5
     - partition q
     - Slot register of each bank's crossbar slice: up to four requests for the
       bank, packed into slots 0 to 3 in lane order, with their valid bits.
   * - 6
     - partition q
     - The write buffer takes the registered slots into its free entries with
       the tail update.

The match decode in front of the broadcast input register is a few gates: the
request's valid bit, bank[3:2] compared with the partition number and a decode
of bank[1:0]. The partition number is a register written by the reload, so the
decode sits inside the 350 ps that the partition keeps of the broadcast's
cycle (partition port budgets). Each crossbar slice then needs only the sixteen
match bits of its bank. It ranks them with a prefix count, selects the request
of rank k for slot k and registers the result. A payload bit of the broadcast
therefore reaches 16 slot registers (four slots in each of four banks) instead
of every entry of four write buffers, and the write buffer's free-entry ranking
and entry load start from the slot register and the buffer's own valid bits.

Each bank's write buffer holds up to 24 entries (the FIFO depth) in slots with
valid bits. The order of the entries does not matter, because every destination
is written once in a half-iteration. In each cycle the drain picks the lowest
valid slot and, in the same cycle, every other entry for the same SRAM word
(half and word address). One cycle later they leave as a single masked write of
up to eight bytes: word {half, offset[8:3]}, byte offset[2:0]. Half 0 uses words
0 to 47 and half 1 words 64 to 111. The picked entry is copied into the drain
register at the edge that ends its cycle, so a write may land in its slot at
the same edge. The other merged entries free their slots at that edge, and
writes can use them from the next cycle on.

The merge matters for HSPA+. A bank receives 321 writes and drains at least one
entry per cycle, so any cycle in which its buffer is empty is lost for good, and
the natural-order direction leaves about 20 cycles of backlog at the end. With
the merge the model gives 340 cycles at depth 24 and 353 at depth 16 (``python3
-m model estimate``). Plain FIFOs without the merge took 354 cycles even at
unlimited depth, before the slot register added a cycle to every figure (run
``fifo_depth``). Merges of two to five entries are common near the end of a
half-iteration.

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
order. A queue entry changes only on a request or a grant, and only a valid
head is granted. The entries load in every cycle and sit on no clock gate, so
they launch from the same leaves as the arbiter's registers. Each queue keeps
two registered copies of its head's bank, loaded with the head's next value in
every cycle: the arbiter's same-bank compares read one and its room select the
other, and the bank decode for the per-bank grant counts reads the head itself. The occupancy model of bank b follows the FIFO exactly, only earlier:
``occ_b <= occ_b + grants_b - (occ_b > 0)``. Every grant counts as a write,
because the spine cannot know whether the lane will use it. No credits travel
back.

The real buffer sees the same writes seven cycles later (one edge into the
lane's ready register and the six edges of the write path), or fewer of them,
and frees at least one entry in every cycle in which it holds any. Compare the
buffer in cycle t + 7 with the model in cycle t. Both start empty after reset.
If the model is empty, the buffer is too, and both then take at most the same
writes. If the model holds entries, it frees exactly one, and the buffer frees
at least one of its own or was empty, in which case it ends at most at the
model's writes. By induction the buffer never holds more than the model did
seven cycles earlier. The same step bounds the entries that the writes of
cycle t + 7 find taken, the ones the buffer holds less the one it drains (other
merged entries free their slots one edge later), by the model's next value,
which the grant test keeps within the FIFO depth. So a buffer can never
overflow. The argument needs only a fixed delay from grant to buffer, so the
slot register at edge 5 changed nothing in it but the delay (six cycles before).
The priority rotation restarts at every accepted ``lane_start``, so a
half-iteration's length does not depend on the time since reset.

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
partition's south edge and in the top strip (spine and packet decoder), so every
level sees a start on the same edge. In the next cycle each level decides on its
own whether to take it, from its registered start, its own view of the running
half-iteration and the start-enable level described below. A taken start swaps
each bank's halves at once. The lane ports start requesting one cycle later,
once the partition's tables are valid and hold the block that ``lane_block``
names. If they do not, the top's reload unit rewrites the local tables first.

Start enable
~~~~~~~~~~~~

The packet decoder forms the start-enable level in every cycle from its state:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Decoder state
     - Level
   * - Configured, no CONFIG or MBIST waiting for the block
     - Open
   * - A CONFIG waits for the block, or is being run (preprocessing, reload)
     - Open, also when not configured
   * - An MBIST waits for the block
     - Closed
   * - Not configured otherwise (after reset, during and after MBIST)
     - Closed

The decoder runs one packet at a time and takes no word of the next before it
has answered the last, so at most one row of the table applies.

The top registers the level in the strip (``start_enable``) and sends it to
every partition, which registers it again at its north edge. The spine and the
decoder register the same strip register once more, so every level holds the
level that the decoder formed two cycles earlier. A ``lane_start`` on the pin
in cycle e is registered at the end of cycle e, and in cycle e+1 every level
judges it by the level formed in cycle e-1. The spine and the partitions also
require that no half-iteration runs, which each judges from ``lane_done`` with
the same two registers. So every level takes the same starts, and a start that
one level drops is dropped everywhere. The pin meets the decoder's state nowhere,
so no path runs from the south edge into the strip and back to the partitions.

A CONFIG or MBIST packet that waits for the block commits in cycle k when it was
already waiting in cycle k-1 and the block looked idle in cycles k-1 and k.
Idle means that no taken start is registered in the decoder, no half-iteration
runs, and the preprocessing unit, the reload unit and the MBIST sequencer are
idle. The first two count only while the block is configured, because without
valid tables a taken start can only be one that waits for this CONFIG.

For an MBIST the level closes in the first waiting cycle w, so the last start
that can be taken is on the pin in cycle w, and the decoder sees it in cycle
w+1. The earliest commit is in cycle w+1, and it needs the block idle in cycles
w and w+1. A start from the pin in cycle w-1 or w is seen in one of them, and
any earlier start has raised ``half_running`` by then. An MBIST therefore never
commits under a taken start, and a start taken before the commit runs its whole
half-iteration first. Every start from the pin in cycle w+1 on is
ignored until the next CONFIG.

For a CONFIG the level stays open across the commit. A start seen in cycle k-1
or k holds the commit, and the CONFIG waits for its ``lane_done``. A start on
the pin in cycle k or later is taken by every level and waits in the partitions
until the CONFIG has reloaded the tables, like a ``lane_start`` during
preprocessing. The invalidation that the commit puts on the parameter bus
reaches the partitions' bus registers in cycle k+2, the first cycle in which
the address generators could start, and a partition holds a start while that
write is pending. When the block was not configured, the first start that the level lets
through is on the pin in cycle w+1, which is the commit cycle if the block is
idle.

Example: an MBIST packet reaches a configured, idle block, and its only word
moves in cycle 10. The last column gives the fate of a ``lane_start`` on the pin
in the cycle before.

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 14 14 30

   * - Cycle
     - Decoder
     - Level formed
     - ``start_enable``
     - Level judged
     - Start on the pin one cycle earlier
   * - 11
     - header in the word register
     - open
     - open
     - open
     - taken
   * - 12
     - CHECK
     - open
     - open
     - open
     - taken
   * - 13
     - waiting (w)
     - closed
     - open
     - open
     - taken, the decoder sees it
   * - 14
     - commits if idle in 13 and 14
     - closed
     - closed
     - open
     - taken, the decoder sees it and does not commit
   * - 15
     - MBIST runs (commit in 14)
     - closed
     - closed
     - closed
     - ignored by every level

A start on the pin in cycle 13 therefore holds the MBIST until its
``lane_done``, and one in cycle 14 is ignored everywhere while the MBIST commits
in that cycle. For a CONFIG in the same place the level stays open, so the
start in cycle 14 is taken and waits for the reload.

Done
~~~~

The spine counts the accepted writes of each lane at the edge at which they
leave the spine register and compares the counts with the lanes' shares. Each partition reports ``banks_idle`` from
a register at its north edge: every write buffer holds at most one entry, every
bank's slot register at most one write, and the broadcast input register no
write for the partition's banks. What the partition holds then reaches the
SRAMs within three edges. The spine pairs that flag with the write counts of the
same cycle, so a flag from before the last writes arrived cannot end a
half-iteration. ``lane_done`` is set when both hold, and every value is then in
its SRAM by the closing edge of the first ``lane_done`` cycle. A read issued in
that cycle reaches the SRAM one edge later, so it already sees the value.
``lane_done`` is cleared by the next accepted ``lane_start``. That start also
clears the counts and the registered result of their comparison, and
``lane_done`` is only set while a half-iteration runs, so the flags of the
finished half-iteration cannot raise it again.

The slot register adds one cycle from the last write to ``lane_done``. If the
last write is in the spine register in cycle c, it is in the broadcast input
register in cycle c+1, and the first flag that can be paired with the full
write counts describes cycle c+2, with the write in the slot register. The spine
sees it in cycle c+3 and raises ``lane_done`` in cycle c+4, and the write
reaches its SRAM at the closing edge of that cycle (buffer in c+3, drain
register in c+4).

Address generation
------------------

Each lane has its own AGU in its partition. The AGU produces one (bank, offset)
pair per cycle into the lane's address queue. While idle it fills the queue with
the first addresses of the next half-iteration in the expected direction. For
LTE that is the opposite of the last one, and for HSPA+ it is always direction 0
(also after a reload), because a cold start of the HSPA+ deinterleave run is the
slower of the two. A start in the other direction empties the queue and begins
again, which costs the AGU's pipeline latency once.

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

The unit's clock-gate enables and its next state come from registers. Every
compare that decides a step, such as the walk's target against the end of a
column, is registered a step ahead, so no enable passes through an adder. The
prime search therefore checks each table entry one cycle after reading it,
which adds one cycle to each HSPA+ block except those with K from 481 to 530.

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

Partition, 116.2 x 175.0 um (3:2, taller than wide, 20,332 um2 against the
specification's 20,400). The plan's 90 x 135 um assumed 24,000 cells. The
partition synthesizes to about 53,000 with scan-ready flops, the write buffers
at depth 24 and the clock gates, and the second routed pass held about
8,100 um2 of cells and taps and 2,528 um2 of SRAMs. At 54% of the core that
gives a core of 114.0 x 172.8 um, with a margin of 1.08 um on each side.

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
- LLR slice: 18 bits over the SRAM column of each lane slot, on M5, each bit's
  north entry and south exit at the same x, bits in order from west to east.

Top, about 496 x 224 um with the larger partitions: the west end of the strip holds the packet decoder, the
status builder, the preprocessing unit with its two SRAMs and the MBIST
sequencer. The spine sits at the strip's middle, with the broadcast running east
and west on M4 and M6 to each partition's north edge. Each partition's LLR bits
cross the strip straight down. Top-level signals cross the partitions on M7
only.

Power: the partitions use M1 and M2 rails and M5 and M6 straps, with supply pins
on M6. Over each SRAM the M5 straps stand at 1.8 um, a third of the core's
5.4 um, because a bank SRAM is only 8.4 um wide and the core pitch crossed it
with two straps a rail, through which its 3 mW dropped 1.05% (second routed
pass) against the partition's 1%. The rows between the SRAMs end at the
SRAMs' keep-out, and the core pitch left the rails of one gap 4.7 um past their
last strap, where two clock buffers dropped 1.29% on VSS (sixth pass). Every
row end farther than 1.5 um from a strap of either supply therefore gets its
own strap pair 0.5 um inside the end, five pairs in all. The top adds M8 and M9 straps over the whole die. The 3% static drop is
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
     - LTE needs at most one entry per bank. In any order of directions
       HSPA+ 5,114 takes at most 387, 352, 350 and 350 cycles at depths 8, 16,
       24 and 32, and direction 0, the slower one with a full queue, 387, 352,
       342 and 342. These are the top bench's workload on the RTL of
       ``838d44a`` with the depth changed in a copy (the bench's grant check,
       written for 24 entries, fails at 8 and 16). One entry costs about 180
       cells a bank. No depth brings the partition near the estimated 24,000
       cells, because the four AGUs alone take about 21,500, so the depth is
       set by the HSPA+ figure: 24 meets 352 in every order with 2 cycles of
       margin, 16 with none, and 8 misses it.
   * - Read latency
     - Offset register, SRAM read, read-data register: 3 cycles against 4.
   * - Power
     - About 115 mW: 84 mW in the macros (3 mW per bank SRAM, 2 mW per table
       SRAM) and about 30 mW of logic and clock.

Cells by unit
-------------

Cells at synthesis (``build/LEVEL/reports/synth_summary.txt``, fourth pass of
the partition and the top's synthesis on the same commit). The counts include
the scan-ready flops and the clock gates, and leave out the SRAMs.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - AGU, each of four
     - 5,578
     - 466
   * - Crossbar slice, each of four
     - 1,154
     - 72
   * - Write buffer, each of four banks
     - 4,500
     - 474
   * - Bank with its collar and read path, less its write buffer, each of four
     - 483
     - 56
   * - Lane port, each of four
     - 787
     - 192
   * - Partition's own logic (broadcast and parameter input registers, match
       bits, request and reservation outputs)
     - 2,792
     - 1,182
   * - Partition, total
     - 52,801
     - 6,222
   * - Spine
     - 10,860
     - 955
   * - Preprocessing unit
     - 8,131
     - 696
   * - Table reload
     - 1,086
     - 221
   * - Packet decoder
     - 987
     - 257
   * - Status builder
     - 312
     - 48
   * - MBIST sequencer
     - 1,475
     - 359
   * - Top's own logic
     - 434
     - 83
   * - Top, total
     - 23,285
     - 2,619

The AGUs and write buffers drive the partition's size. The plan's 24,000
cells for the partition and 13,000 for the top were estimates. The measured
sizes are 52,801 and 23,285 at synthesis, because each AGU carries both the
LTE recursion and the HSPA+ row and column permutation in its own pipeline,
and the write buffers of depth 24 merge writes to one word (about 180 cells an
entry). Routed cells by kind are given below for the partition. The top has
not been routed on this RTL.

.. list-table:: Routed partition, fourth pass (``make cells-partition``)
   :header-rows: 1

   * - Kind
     - Cells
   * - Logic
     - 44,977
   * - Scan flops
     - 6,222
   * - Clock gates
     - 250
   * - Clock tree buffers
     - 1,466
   * - Hold buffers and delay cells
     - 3,055
   * - Port buffers
     - 695
   * - Repair buffers
     - 1,201
   * - Taps and row ends
     - 3,780
   * - Ties
     - 13
   * - Total (SRAMs and fill left out)
     - 61,659

The routed partition is 17% over its synthesized count, most of it hold
buffers and taps.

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
   * - Lane read valid takes the registered reset. Lane ready also takes the
       partition's ``rst_n`` input, with an input budget of 620 ps.
     - The raw ``rst_n`` port crossed the partition to the south edge within
       the 250 ps that a 720 ps budget leaves. Ready must close from cycle c+2
       of a reset (interface, Reset), so ``rst_n`` now has the broadcast's
       share and the partition keeps 350 ps for that path.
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
   * - The broadcast input register holds four bank-match bits per lane in
       place of the valid bit and bank field, and each crossbar slice
       registers its four packed slots (edge 5), so the write buffer takes
       registered slots at edge 6. ``banks_idle`` covers the slot register.
     - Report: the routed partition misses setup by 171 ps at the slow corner
       (run ``partition_route``). The worst paths run from the broadcast input
       registers through the crossbar match, rank, lane select and slot mux
       into the write-buffer slots, about 985 ps of logic, and each request bit
       fans out to about 1,300 slot endpoints.
   * - The top registers the start-enable level and sends it to every
       partition (``start_enable``). The partitions, the spine and the decoder
       take a ``lane_start`` only under their own registered copy of it. The
       decoder's level closes while an MBIST waits and opens while a CONFIG
       waits.
     - Report: the ``lane_start & start_enable`` qualification formed from the
       decoder's state crossed the strip into partition 3 (-230 ps after the
       tree, run ``top_balanced``). A registered level removes that path and
       still gives every level the same decision.
   * - The lane port's address queue is a packed array.
     - Report: the partition's sign-off rtl check paired the queue's registers
       by name and started its random runs apart, because the netlist named
       the bits ``queue_bank[0..31]`` where the RTL reading has
       ``queue_bank[entry][bit]``.
   * - The preprocessing unit's clock-gate enables and next state come from
       registers: every compare that decides a step is registered a step
       ahead, the prime search checks the entry read in the cycle before, and
       the divider's registers load under an early enable. Each entry of a
       spine reservation queue loads in every cycle with a request or a valid
       head.
     - Report: on the routed top (run ``top_balanced``) the preprocessing
       unit's clock-gate enables missed setup by up to 260.6 ps, with about
       1,040 ps of logic from the column register and the gate clocked 220 ps
       before that register, and its ``slot_value`` and ``state`` registers by
       up to 228.5 ps from the same cones. The queue-entry gates in the spine
       missed by up to 223.5 ps, since their enables carried the arbiter's
       grant.
   * - Sixteen scan chains a partition in place of fifteen, and 71 scan
       ports at the top in place of 67.
     - Report: the target check on the third pass's placed partition found
       15 chains of 414 and 415 flops against the limit of 400, since the
       slot registers bring the partition to 6,222 flops.
   * - The partition's input budget on ``bcast``, ``spine_done`` and
       ``start_enable`` is 620 ps in place of 720 ps, so the partition keeps
       350 ps.
     - Report: the third pass's routed partition missed by up to 52.4 ps on
       the broadcast pins into the per-bank match registers, which now decode
       the bank before the register. The top's estimate for the same wire is
       270 ps.
   * - The bank's read offset register loads every cycle. It is used only
       in the cycle after ``lane_rd_en``, as before.
     - Report: the port-register step of the clock-tree stage left these
       registers 73 ps after the mean (against 50 ps), since they sat behind
       a clock gate whose enable came from ``lane_rd_en``, and the gate could
       not move up the tree.
   * - The packet decoder's word register loads every cycle and is read
       only under its valid bit, as before.
     - Report: the port-register step at the top left these registers
       150 ps after the mean, behind a clock gate enabled from
       ``cfg_in_valid``.
   * - The packet decoder keeps its own register of the spine's
       ``half_running``, loaded from the spine's next state, and its commit
       reads that copy; the status flag keeps the spine's register. An RTL
       assertion holds the two equal in every cycle after reset.
     - Report: the top's sign-off run of the seventh pass
       (``signoff_seventh_top``) missed setup by 24.7 ps from the spine's
       ``half_running`` register, through the decoder's commit logic, into the
       table reload's ``prm_valid`` registers: the wire ran from the strip's
       middle to its west end ahead of the commit logic.
   * - The spine arbiter registers each bank's room bits beside the
       occupancy model. The next room is formed from the drained occupancy
       for each number of grants in parallel with the grants, and picked by
       them; an RTL assertion holds it equal to the compare of the occupancy
       it replaces.
     - Report: the same run's other misses (-9.7 ps and less) ran through the
       arbiter's occupancy cone: the occupancy register, the room compare,
       the grant and the occupancy adder.
   * - Between writes the table reload's parameter bus rests on the status
       word with all bits low, so that the decoder's commit (the tables'
       invalidation) drives only the four valid bits and the unit's two
       flags, not the 44 address and data registers. The decoder commits
       only while the reload unit is idle; an RTL assertion holds that.
     - Report: the top's detailed route on the RTL of ``93e6cc5``
       (``runs/top_decoder_copy.rst``) missed by 85.1 ps from the
       preprocessing unit's ``busy`` register through the commit into the
       bus registers, the commit's fan-out being what the route lengthened.
   * - The status builder's result index is a register of its own, counted
       with the words left, and no longer their difference from the number
       of macros; an RTL assertion holds the two equal in every cycle.
     - Report: the same run missed by 39.7 ps (14.3 ps after its ECO) from
       the words-left register through the subtraction and the results
       multiplexer into ``cfg_out_data``.
   * - Each reservation queue's head valid bit is a register of its own,
       loaded with the count, and no longer a compare of the count; an RTL
       assertion holds it equal to that compare.
     - Report: the same run missed by 60.2 ps from a queue into its grant
       (14.2 ps after its ECO, into the arbiter's room and occupancy
       registers).
   * - The MBIST sequencer's busy flag is a register of its own, set and
       cleared with the state, and no longer a decode of the state; an RTL
       assertion holds the two equal in every cycle.
     - Report: the top's sign-off on the RTL of ``2a8731b``
       (``runs/top_bus_rest.rst``) missed setup by 3.4 ps on one endpoint,
       from the sequencer's state through the decode, the decoder's commit
       and the reload unit into ``prm_valid[3]``.
   * - The spine arbiter's rotating priority is a registered thermometer
       code (bit i set while lane i is at or after the rotation's pointer),
       shifted by one lane a cycle, in place of a binary pointer compared
       with each lane number. An RTL assertion holds the code equal to those
       compares of a pointer kept for it alone.
     - Report: the top on the RTL of ``43477c6``
       (``runs/top_busy_register.rst``) missed by 35.2 ps at placement and
       72.2 ps after the detailed route, with its worst paths from the
       pointer's four bits through the compares of all sixteen lanes into the
       ranks, the grants and the bank room and occupancy registers.
   * - The packet decoder's commit reads the half-iteration's activity and
       ``idle_last`` only; the busy flags of the preprocessing unit, the
       reload unit and the MBIST sequencer reach only ``idle_last``. None of
       the three becomes busy without a start from the decoder, which gives
       none while it waits, so once the block looked idle they stay idle. An
       RTL assertion holds the three flags low wherever the commit reads
       ``idle_last``.
     - Report: the top's route on the RTL of ``4fa3583``
       (``runs/top_thermometer.rst``) missed by 15.1 ps and its ECO by 15.8 ps
       from the preprocessing unit's ``busy`` register through the commit into
       ``prm_valid[3]``; the sign-off on the RTL of ``2a8731b`` missed by
       3.4 ps on the same cone from the MBIST sequencer's state.
   * - The partition's input budget on ``lane_start``, ``lane_dir`` and
       ``lane_block`` is 550 ps (420 ps inside) with a min of 30 ps, in place
       of 450 ps and 0 ps.
     - Report: flat timing across both levels on the top of
       ``runs/top_bus_rest.rst`` missed by 12.9 ps from ``lane_dir`` into
       partition 3: the top's tree from the middle of the south edge took
       124 ps against the 50 ps between the budgets, and the partition's two
       HB4 delay cells, put there for a min of 0 ps, took about 220 ps. The
       top's tree gave at least 34.3 ps at the fast corner.

   * - The status builder's output is a port register with a skid register
       behind it. The builder hands a word over while the skid register is
       empty, so ``cfg_out_ready`` reaches only the port register's load and
       the skid's valid bit. The port register loads in every cycle and sits
       on no clock gate. An RTL assertion holds a word that waits on
       ``cfg_out_ready`` unchanged on the port.
     - Report: the top with the clock regrouping stage
       (``runs/top_regroup.rst``) missed hold by 19.0 ps after its ECO, and
       its sign-off run (``signoff_regroup_top``) by 8.4 ps, from
       ``cfg_out_ready`` into the builder's counters and ``cfg_out_data``.
       Those registers, behind a clock gate enabled from the port, captured it
       with about 10 ps of setup, so no delay cell could close the hold.
   * - Each spine reservation queue's entries load in every cycle and sit on
       no clock gate. The existing assertion still holds every entry to its
       value outside a request or a valid head.
     - Report: the same sign-off run missed setup by 12.7 ps on 16 endpoints,
       from queue 10's entries through the ranks into the arbiter's room and
       occupancy registers. Behind their gate the entries were launched
       48.7 ps after the capturing registers' leaf at SS.
   * - Each spine reservation queue keeps two registered copies of its head's
       bank, one for the arbiter's same-bank compares and one for its room
       select, loaded with the head's next value in every cycle. Each copy is
       a unit that synthesis keeps, so that it is not merged with the head.
       An RTL assertion holds both copies equal to the head in every cycle
       after reset.
     - Report: the top's sign-off run ``signoff_tap_top`` missed setup by
       33.1 ps on 32 endpoints, from queue 6's head through the ranks and
       the grant into the same queue's entries and count. Each head bit
       drove about 64 arbiter loads through four buffers, 240 ps before the
       first compare, in about 860 ps of logic.
   * - Eight scan chains at the top in place of seven, and 72 scan ports
       in place of 71.
     - Report: the top's scan stitch on the RTL with the head copies
       (``runs/top_head_copy.rst``) made seven chains of 411 and 412 flops
       against the limit of 400, since the 128 copy registers bring the top
       to 2,881 flops.
   * - The partition's ``rst_n`` input closes every lane's ready register, so
       ``lane_wr_ready`` is low from cycle c+2 of a reset.
     - Failing test: with ``rst_n`` low in cycle c while all lanes write, the
       bench's reset run saw ``lane_wr_ready`` high in cycles c+1 and c+2. The
       writes taken in c+2 moved while the registered reset was high.
   * - For HSPA+ the AGU fills its queue for direction 0 after every run, in
       place of the opposite direction.
     - Failing test: an HSPA+ 5,114 half-iteration in direction 0 started
       after one in direction 0 took 354 cycles against the limit of 352 in
       the bench's workload, and 350 in direction 1 after direction 1.
   * - The MBIST sequencer sends one command with ``CMD_ACTIVE`` and no
       operation ahead of element 0.
     - Failing test: the func and mbist SDCs hold each collar's select
       constant, which was false in the cycle of the first w0, since the
       select rose together with the write. An assertion in each collar that
       no test operation comes with a rising select failed in the bench's
       MBIST run on the sequencer without that cycle.

The macro models in ``rtl/models`` are simulation views of the kit's SRAMs.
Their fault options, chosen by plusargs and off by default, are bench
infrastructure and not part of the frozen design.
