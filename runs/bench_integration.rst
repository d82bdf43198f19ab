Top-level bench on the integrated RTL
=====================================

Run: ``signoff run signoff/interleaver_top.toml --only bench`` and local
Verilator builds of the same files, RTL from commits ``07cbc8d`` to ``9655514``.

The first integrated runs passed ``cfg`` and ``mbist`` only. Three faults were
found and fixed in the design, and one rule was settled in the interface:

- ``test=blocks``: a ``lane_start`` that the spine ignored, because a
  half-iteration was running, still reached the table reload unit, which then
  reloaded block 0 under a running block 1. The lanes received the wrong shares,
  ready went beyond the share and ``lane_done`` never rose. The reload unit now
  sees only the starts that the spine takes.
- ``test=blocks``: a ``lane_start`` right after a committed CONFIG started the
  AGUs on the old tables, because the partitions had not yet seen the tables
  become invalid. The invalidation now goes onto the parameter bus on the commit
  edge, and a partition holds a start while that write is pending.
- ``test=workload``: the first natural-order half-iteration after a CONFIG took
  348 cycles (HSPA+ 5,114) against 339 later, because an HSPA+ AGU queues its
  first address 11 cycles after its tables become valid. CONFIG DONE now waits
  12 more cycles.
- ``test=stalls``: ready came back five cycles after a missed grant, where an
  early draft of the interface promised six. The interface now states four
  cycles of low ready at least, which is what the reservation round trip gives.

Simulation speed: the whole bench took about 62 s (over the 40 s that the bench
may use), because the design simulated at about 5,500 cycles/s. Explicit clock
gates on every buffer slot and per-slot assertion loops were the cost. After the
change (enable flops, with the gates inserted in synthesis) the workload run
simulates at about 40,000 cycles/s and the eight runs take 6.8 s.

========================  ========  =======
figure                    before    after
========================  ========  =======
lte_half_cycles           394       394
hspa_half_cycles          348       339
read_latency_cycles       3         3
mbist_cycles              3,676     3,676
runs passing              2 of 8    8 of 8
========================  ========  =======
