Interface
=========

The block has one clock, ``clk`` at 1.0 GHz, and one synchronous active-low
reset, ``rst_n``. Every input is sampled on the rising edge of ``clk``, and every
output changes only after it. Cycle ``c`` is the clock period that starts at edge
``c``. A signal "in cycle c" is its value sampled at the end of that cycle.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - west
     - Clock, 1.0 GHz in the functional and MBIST modes, 100 MHz in scan shift.
   * - ``rst_n``
     - in
     - 1
     - west
     - Synchronous reset, active low.
   * - ``test_mode``
     - in
     - 1
     - west
     - Scan test mode. Holds the SRAMs idle. 0 in functional use.
   * - ``scan_en``
     - in
     - 1
     - west
     - Scan shift enable. 0 in functional use.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 72
     - west
     - Scan chain ends: chains 0 to 63 lie in the partitions (16 each, partition
       p holds chains 16p to 16p+15), chains 64 to 71 in the top.
   * - ``cfg_in_valid``, ``cfg_in_ready``, ``cfg_in_data``, ``cfg_in_last``
     - in, out, in, in
     - 1, 1, 32, 1
     - west
     - Configuration stream. A word moves in a cycle where valid and ready are
       both high. ``cfg_in_last`` marks a packet's last word.
   * - ``cfg_out_valid``, ``cfg_out_ready``, ``cfg_out_data``, ``cfg_out_last``
     - out, in, out, out
     - 1, 1, 32, 1
     - west
     - Status stream, same handshake. Valid and data hold until the word moves.
   * - ``lane_wr_valid``, ``lane_wr_value``, ``lane_wr_ready``
     - in, in, out
     - 16, 128, 16
     - south
     - Extrinsic writes, one 8-bit value per lane and cycle. Lane i uses bit i
       and value bits [8i+7:8i].
   * - ``lane_rd_en``, ``lane_rd_offset``
     - in
     - 16, 144
     - south
     - Reads from the lane's own bank, offset bits [9i+8:9i].
   * - ``lane_rd_data``, ``lane_rd_valid``
     - out
     - 128, 16
     - south
     - Read data, three cycles after the read.
   * - ``lane_start``, ``lane_dir``, ``lane_block``
     - in
     - 1, 1, 1
     - south
     - Start of a half-iteration, its direction and the code block it uses.
   * - ``lane_done``
     - out
     - 1
     - south
     - The half-iteration has finished.
   * - ``llr_in``, ``llr_out``
     - in, out
     - 288, 288
     - north, south
     - LLR buffer bus, passed through one register stage. Bits [72p+71:72p]
       cross partition p.

The port budgets are 400 ps for the lane ports, 500 ps for the LLR bus and
550 ps for the configuration streams, in and out, counted from the clock at the
registers. Each lane's ports lie on the south edge above the partition that
holds the lane, lanes in order from west to east.

Lanes and blocks
----------------

A code block of size K is processed by the lanes in equal shares. Lane i, at its
step t, processes index x = iW + t.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Standard
     - Lanes
     - Share width W
   * - LTE, K divisible by 16
     - 0 to 15
     - W = K/16
   * - LTE, other K
     - 0 to 7
     - W = K/8; lanes 8 to 15 are idle
   * - HSPA+
     - 0 to 15
     - the smallest W at or above ceil(K/16) that has no common factor with the
       number of rows R. Lane i has min(W, max(0, K - iW)) values.

At K = 6,144 (LTE) every lane has 384 values. At K = 5,114 (HSPA+) W is 321,
lanes 0 to 14 have 321 values and lane 15 has 299.

In a half-iteration with ``lane_dir`` = 1 the lanes process the interleaved
order and x is an interleaved index. The value goes to natural index
d = pi(x). With ``lane_dir`` = 0 the lanes process the natural order, and the
value goes to d = pi^-1(x). Here pi is the standard's internal interleaver, the
interleaved sequence being c'(k) = c(pi(k)): 3GPP TS 36.212, section
5.1.3.2.3, for LTE and 3GPP TS 25.212, section 4.2.3.2.3, for HSPA+. Index d
lands in bank d / W at offset d mod W. In the next half-iteration lane j then
reads its own bank j in order, offsets 0 to its share less one.

Writes
------

A write moves in a cycle where ``lane_wr_valid[i]`` and ``lane_wr_ready[i]`` are
both high. Each value that moves is the lane's next value in its processing
order. ``lane_wr_ready`` comes from a register. The block raises it only for
cycles that the spine has reserved for the lane's next value, and never for more
values than the lane's share.

A lane may hold ``lane_wr_valid`` low at any time. If it does so in a cycle c
where ready is high, that reservation is lost. Ready is then low in cycles c+1
to c+4 at least, whatever was granted for them, and stays low until the lane's
reservations have been made again, starting from the value that did not move.
A value that moved is never lost or repeated.

An accepted write is in its bank's write FIFO six edges after the cycle in which
it moved (the edge that ends that cycle is the first), and in the bank SRAM
after the FIFO drains it.

Reads
-----

``lane_rd_en[i]`` high in cycle c with ``lane_rd_offset`` reads one value from
bank i. ``lane_rd_valid[i]`` is high in cycle c+3 with the value on
``lane_rd_data``. Reads never stall and never conflict with writes, because
they use the bank SRAM's other port and the other half.

Each bank holds two halves of 384 values. The writes of a half-iteration go to
one half, and reads return the other half, which holds the values written in
the previous half-iteration. The halves swap at ``lane_start``. A read in the
``lane_start`` cycle itself already returns the new read half. An offset of 384
or more returns an undefined value, with ``lane_rd_valid`` high. A read of a
value that was never written returns an undefined value.

Half-iterations
---------------

``lane_start`` is a one-cycle pulse, with ``lane_dir`` and ``lane_block`` valid
in the same cycle. A ``lane_start`` in cycle e is taken when the block admits
starts in cycle e, no start was taken in cycle e-1, and either ``lane_done`` is
high in cycle e or no start has been taken since reset. A ``lane_start`` at any
other time is ignored. Counting the cycle in which a packet's last word moves as
cycle 0, the block admits starts

- from cycle 4 after a CONFIG packet that is not discarded, configured or not,
  until cycle 3 after the next MBIST packet that is not discarded;
- not at all after reset until such a CONFIG, and not from cycle 4 after such an
  MBIST packet until the next CONFIG.

The block takes the words of a packet only once the last word of its answer to
the packet before has moved, so at most one CONFIG or MBIST is in progress.
Such a packet commits in cycle 4 after its last word if the block is not
configured (status bit 0 clear).
A configured block commits it in the first cycle k from cycle 4 on such that
neither cycle k-1 nor cycle k lies in a busy span, which runs from
the cycle after a taken ``lane_start`` to the cycle after the one in which its
``lane_done`` rises. A start taken before k runs its whole half-iteration first,
and the packet waits for its ``lane_done``. A start taken in cycle k or later
(CONFIG only) waits until the tables of its block are loaded. Its
``lane_wr_ready`` can therefore rise up to 13 cycles before the CONFIG DONE
header is valid on ``cfg_out``.

Example: with the block configured and idle, an MBIST packet's only word moves
in cycle 10. A ``lane_start`` in cycle 13 is taken, and the MBIST runs after its
``lane_done``. One in cycle 14 is ignored, and the MBIST commits in cycle 14.
Had a CONFIG's last word moved in cycle 10 instead, the start in cycle 14 would
be taken and would wait for the tables of its block.

``lane_block`` selects the code block: 0 for the first code-block size of the
transport block, 1 for the second. ``lane_block`` must be 0 unless the CONFIG
gave two code-block sizes. When the partitions' local tables already
hold that block, the half-iteration starts at once. Otherwise the block first
reloads the local tables from the top table of that block, which takes
about 260 cycles, and ``lane_wr_ready`` stays low until the reload has ended.

``lane_done`` goes high when every lane has written its whole share and every
written value is in its bank SRAM by the end of the first cycle in which
``lane_done`` is high. It stays high through the cycle after the next accepted
``lane_start`` and is low from the second cycle after it. It is low after
reset. It never rises before the last
value of every share has moved. The next half-iteration must not start before
``lane_done``.

The half-iteration length is counted from the ``lane_start`` cycle to the first
cycle in which ``lane_done`` is high, with every lane writing whenever ready is
high. The targets are 400 cycles for LTE 6,144 and 352 cycles for HSPA+ 5,114.

Configuration packets
---------------------

Packets arrive on the ``cfg_in`` stream as 32-bit words. The first word is the
header, and ``cfg_in_last`` marks the last word.

.. list-table:: Header word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [31:24]
     - Opcode
   * - [23:16]
     - Number of words that follow the header
   * - [15:0]
     - Opcode fields

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 12 14 74

   * - Opcode
     - Name
     - Payload
   * - 0x10
     - CONFIG
     - Field bit 0: standard (0 LTE, 1 HSPA+). Field bit 1: the transport block
       has two code-block sizes. Then one group per code block, block 0 first.
       HSPA+: one word, K in bits [12:0] (40 to 5,114). LTE: seven words, each
       value in bits [12:0]: K, d1, d2, e1, e2, e3, e4.
   * - 0x20
     - STATUS
     - None. The block answers with a status packet.
   * - 0x30
     - MBIST
     - None. The block runs the memory test and answers with the result packet.

For LTE, d1 = (f1 + f2) mod K and d2 = 2 f2 mod K are the forward differences of
pi at 0, and e1 to e4 the forward differences at 0 of the least-degree inverse
polynomial of pi, all reduced mod K (unused higher differences are 0). They
follow from f1 and f2 of 3GPP TS 36.212, Table 5.1.3-3. For example, K = 40
(f1 = 3, f2 = 10) gives d1 = 13, d2 = 20.

A CONFIG packet has 1 or 2 payload words for HSPA+ and 7 or 14 for LTE. Bits
that no field names are ignored. After a CONFIG the block derives both code
blocks' tables into the two top tables, loads block 0 into the partitions, lets
the address generators fill their queues for a first half-iteration with
``lane_dir`` = 0, and then sends a CONFIG DONE packet.
A ``lane_start`` taken before CONFIG DONE waits until the tables of its block
are loaded (Half-iterations). Preprocessing takes about 6,200 cycles per LTE
6,144 block and about 2,100 per HSPA+ 5,114 block.

Status packets
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Opcode
     - Name
     - Meaning
   * - 0xA0
     - STATUS
     - Answer to STATUS, no payload words.
   * - 0xA1
     - CONFIG DONE
     - Tables derived and block 0 loaded, no payload words.
   * - 0xA2
     - MBIST RESULT
     - 34 payload words, one per macro.
   * - 0xAE
     - ERROR
     - A packet was discarded, no payload words.

.. list-table:: Status header fields [15:0]
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 0
     - Configured. Set with CONFIG DONE, and clear from the commit of a
       CONFIG or MBIST packet and after reset. A ``lane_block`` reload leaves
       it set.
   * - 1
     - Busy. Set when, in the cycle before the header is first valid, a
       half-iteration runs (from the second cycle after its taken
       ``lane_start``, also while it waits for its tables, to the cycle after
       its ``lane_done`` rises), or preprocessing or a reload runs.
   * - 2
     - MBIST found a failing macro (0xA2 only)
   * - [11:8]
     - Error code (0xAE only): 1 unknown opcode, 2 wrong length, 3 K out of
       range (HSPA+ outside 40 to 5,114, LTE not one of the sizes of 3GPP TS
       36.212, Table 5.1.3-3). A packet with several faults gets the lowest of
       their codes.

MBIST result word m is {m[7:0], 15 zero bits, fail, first failing address[7:0]}.
Macros 8p to 8p+3 are the AGU tables of lanes 4p to 4p+3, macros 8p+4 to 8p+7 the
banks 4p to 4p+3, and macros 32 and 33 the top tables of blocks 0 and 1. The
address is 0 for a macro that passed.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - More than four lanes reserve one bank in one cycle
     - The spine grants at most four. Lanes refused in the previous cycle come
       first, then a priority order that rotates by one lane each cycle and
       restarts at every ``lane_start``. The others stay at the head of their
       lanes' queues.
   * - A bank's modelled FIFO occupancy would pass its depth
     - The reservation waits; granted writes never overflow a FIFO.
   * - A lane leaves a granted cycle unused
     - The reserved slot passes empty; ready falls, and the lane's later
       reservations are made again from the unused value.
   * - ``lane_start`` while a reload or preprocessing runs
     - The half-iteration waits until the tables of its block are loaded, and
       ``lane_wr_ready`` stays low until then. After a CONFIG that can be up
       to 13 cycles before the CONFIG DONE header (Half-iterations).
   * - ``lane_start`` while a half-iteration runs
     - Ignored.
   * - ``lane_start`` around a CONFIG or MBIST packet
     - A start taken before the packet commits runs first (Half-iterations). A
       later start waits for the tables of its block after a CONFIG, and is
       ignored from cycle 4 after an MBIST packet's last word until the next
       CONFIG.
   * - A CONFIG or MBIST packet, malformed or not, while a half-iteration or a
       reload runs
     - Held. ``cfg_in_ready`` stays low after its header while a
       half-iteration or reload runs, also one that starts after the header,
       so a CONFIG waits for a pause between half-iterations. The ERROR for a
       malformed packet follows the hold.
   * - A status packet is pending and ``cfg_out_ready`` is low
     - The status word holds. No word of a further packet is taken until the
       last word of the answer has moved.
   * - A malformed packet
     - Discarded up to its last word, then an ERROR packet.
   * - Reads in the first cycles after ``lane_start``
     - Served from the new read half from the ``lane_start`` cycle on.
   * - A read and a FIFO drain on one bank in one cycle
     - Both served: they use the SRAM's two ports and different halves.
   * - MBIST while a half-iteration runs
     - The MBIST waits for ``lane_done``. After MBIST the tables are invalid
       until the next CONFIG.
   * - Reads during MBIST
     - Answered as at any other time, with undefined data. MBIST overwrites
       every SRAM word.

Reset
-----

``rst_n`` is registered at the west edge and again at every partition's north
edge. The top's own registers take the same two stages, so every register of the
block enters and leaves reset on one edge. With ``rst_n`` low in cycle c, the
registered reset is high from cycle c+2, and the first edge that resets the
registers ends that cycle. The ports close as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Ports
     - Low from
   * - ``cfg_in_ready``, ``cfg_out_valid``
     - cycle c+1
   * - ``lane_wr_ready``
     - cycle c+2
   * - ``lane_rd_valid``, ``lane_done``
     - cycle c+3

With ``rst_n`` high again in cycle r, they are low at least until cycle r+2.
``lane_wr_ready`` is also closed by the partition's reset input, the top's
first stage, so it is low from cycle c+2 and no write is taken while the logic
behind the port is in reset. A write that moves in cycle c or c+1 is dropped
like the rest of the FIFOs' contents. ``lane_rd_valid`` takes only the registered
reset, so it can still be high in cycles c+1 and c+2, and a read issued from
cycle c on is not answered. A reset empties the FIFOs and the reservations,
clears the configuration (a CONFIG is needed again) and leaves the SRAM
contents as they are. The first half-iteration after a reset reads the half
that the second, fourth (and so on) half-iterations after the previous reset
wrote. The LLR stage has no reset. Configuration words are accepted from edge
r+3. Reads are served from the first ``lane_start`` after the reset
on; before it ``lane_rd_valid`` stays low.

Partition ports
---------------

Each partition ``interleaver_partition`` holds lanes 4p to 4p+3 and banks 4p to
4p+3. Every port is registered next to its pin, except the LLR stage's input and
output, the grants, ``rst_n`` (which also closes the lane ready registers) and
the scan ports. ``bcast`` passes a bank-match decode of
three gate levels before its register, within the partition's 350 ps of the
broadcast cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 8 54

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``lane_wr_*``, ``lane_rd_*``
     - 
     - 4 lanes
     - south
     - The four local lanes' slices of the top's lane ports.
   * - ``lane_start``, ``lane_dir``, ``lane_block``
     - in
     - 1 each
     - south
     - As at the top, except that a start is taken only when ``start_enable``
       is high in the same cycle.
   * - ``llr_out``
     - out
     - 72
     - south
     - LLR stage output.
   * - ``llr_in``
     - in
     - 72
     - north
     - LLR stage input.
   * - ``clk``, ``rst_n``
     - in
     - 1
     - north
     - Clock, and the top's first reset stage.
   * - ``wr_req``
     - out
     - 88
     - north
     - The local lanes' accepted writes, 22 bits each:
       {valid, bank[3:0], offset[8:0], value[7:0]}.
   * - ``res_valid``, ``res_bank``, ``res_tag``
     - out
     - 4, 16, 4
     - north
     - Reservation requests: a bank and an epoch tag per local lane.
   * - ``grant``, ``grant_tag``
     - in
     - 4, 4
     - north
     - Grants from the spine, with the tag of the granted request. Not
       registered at the pin: they feed the ready registers through one gate.
   * - ``spine_done``, ``banks_idle``
     - in, out
     - 1, 1
     - north
     - ``lane_done`` from the spine, and the partition's report that its write
       buffers have drained.
   * - ``start_enable``
     - in
     - 1
     - north
     - The top's registered start-enable level. It is registered at the pin
       on the same edge as ``lane_start``, and the spine judges its starts by a
       copy with the same delay.
   * - ``bcast``
     - in
     - 352
     - north
     - All sixteen lanes' writes from the spine register.
   * - ``prm_valid``, ``prm_addr``, ``prm_data``
     - in
     - 1, 12, 32
     - north
     - Parameter bus: table words and registers written by the reload.
       Between writes the address and data rest on the status word with
       all bits low; the partition reads them only under ``prm_valid``.
   * - ``mbist_cmd``, ``mbist_chain_shift``, ``mbist_chain_out``
     - in, in, out
     - 16, 1, 1
     - north
     - MBIST command broadcast and the partition's result chain.
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 16, 16
     - north
     - Scan.
