# Cycle-level estimate of one half-iteration, lane_start to lane_done

from collections import deque

import numpy as np

from . import banks, hspa, package

FIFO_DEPTHS = (8, 16, 24, 32)
UNLIMITED = 1 << 20
LIMITS = {"lte": 400, "hspa": 352}
CASES = (("lte", 6144, 1), ("lte", 6144, 0), ("hspa", 5114, 1), ("hspa", 5114, 0))

# partition side
# The address queue is full at lane_start, because the AGU precomputes the
# predicted direction while idle.
ADDRESS_QUEUE = package.constant("AGU_QUEUE_DEPTH")
OUTSTANDING = 4

# spine side
RESERVATION_QUEUE = package.constant("RES_QUEUE_DEPTH")
GRANTS_PER_BANK = 4

# Pipeline in cycles, lane_start in cycle 0. The request logic first runs in
# cycle 1 on the registered lane_start, so the first request leaves at edge 2.
FIRST_REQUEST = 1
REQUEST_TO_SPINE = 2
GRANT_TO_OUTSTANDING = 2
GRANT_TO_TRANSFER = 3
TRANSFER_TO_FIFO = 5
DRAIN_TO_DONE = 2

# other assumptions
# Lanes are always valid, so no grant is missed and no lane rewinds.
# Priority rotates by one lane every cycle.
# A grant needs the bank's occupancy plus its grants this cycle, this one
# included, to stay within the FIFO depth.
# A pruned position costs its AGU one cycle (HSPA+ interleave direction only).
# The result is the first cycle in which lane_done is high.


def walk_gaps(standard, size, direction, width, shares):
    """Pruned positions the AGU walks over before each address of each lane."""
    gaps = [np.zeros(share, dtype=np.int64) for share in shares]
    if standard != "hspa" or direction != 1:
        return gaps
    rows, columns = hspa.interleaved_positions(size)
    walk = columns * hspa.parameters(size).rows + rows
    for lane, share in enumerate(shares):
        if share:
            position = walk[lane * width:lane * width + share]
            gaps[lane][1:] = np.diff(position) - 1
    return gaps


def table_reads(size, direction):
    """Largest and mean number of local table reads per address over all lanes."""
    width, shares = banks.geometry("hspa", size)
    counts = []
    for lane, share in enumerate(shares):
        memory = hspa.Table(size)
        if direction == 1:
            walk = hspa.walk_interleaved(size, lane * width, share, memory)
        else:
            walk = hspa.walk_natural(size, lane * width, share, memory)
        before = 0
        for _ in walk:
            counts.append(memory.reads - before)
            before = memory.reads
    return max(counts), sum(counts) / len(counts)


def simulate(standard, size, direction, depth, width=None):
    """Return the half-iteration length in cycles and a few counters."""
    if width is None:
        width, shares = banks.geometry(standard, size)
    else:
        shares = [min(width, max(0, size - lane * width)) for lane in range(banks.LANES)]
    target = banks.destinations(standard, size, direction)
    lanes = range(banks.LANES)
    bank_of = [target[lane * width:lane * width + shares[lane]] // width for lane in lanes]
    if max(int(b.max(initial=0)) for b in bank_of) >= banks.LANES:
        raise ValueError("W=%d leaves indices beyond bank 15" % width)
    gaps = walk_gaps(standard, size, direction, width, shares)

    # AGU idle precomputation fills the address queue before lane_start
    produced = [min(ADDRESS_QUEUE, share) for share in shares]
    bubbles = [int(gaps[lane][produced[lane]]) if produced[lane] < shares[lane] else 0 for lane in lanes]
    requested = [0] * banks.LANES
    granted_seen = [0] * banks.LANES
    written = [0] * banks.LANES
    spine_queue = [deque() for _ in lanes]
    occupancy = [0] * banks.LANES

    # future events by cycle
    grant_arrivals = {}
    freed = {}
    fifo_arrivals = {}

    fifo = [0] * banks.LANES
    remaining = sum(shares)
    last_drain = 0
    stalled_grants = 0
    max_fifo = 0
    cycle = 0
    while remaining:
        if cycle > 20000:
            raise RuntimeError("no progress")

        # a write frees its address queue entry in the cycle after the transfer
        for lane in freed.pop(cycle, ()):
            written[lane] += 1
        for lane in grant_arrivals.pop(cycle, ()):
            granted_seen[lane] += 1

        # spine: queue heads in rotating priority, one grant per lane
        grants = [0] * banks.LANES
        for offset in lanes:
            lane = (cycle + offset) % banks.LANES
            if not spine_queue[lane] or spine_queue[lane][0][0] > cycle:
                continue
            bank = spine_queue[lane][0][1]
            if grants[bank] < GRANTS_PER_BANK and occupancy[bank] + grants[bank] + 1 <= depth:
                spine_queue[lane].popleft()
                grants[bank] += 1
                grant_arrivals.setdefault(cycle + GRANT_TO_OUTSTANDING, []).append(lane)
                freed.setdefault(cycle + GRANT_TO_TRANSFER + 1, []).append(lane)
                fifo_arrivals.setdefault(cycle + GRANT_TO_TRANSFER + TRANSFER_TO_FIFO, []).append(bank)
            else:
                stalled_grants += 1
        for bank in lanes:
            occupancy[bank] += grants[bank] - (1 if occupancy[bank] else 0)

        # partition: one request per lane per cycle from the address queue
        if cycle >= FIRST_REQUEST:
            for lane in lanes:
                if requested[lane] < produced[lane] and requested[lane] - granted_seen[lane] < OUTSTANDING:
                    bank = int(bank_of[lane][requested[lane]])
                    spine_queue[lane].append((cycle + REQUEST_TO_SPINE, bank))
                    if len(spine_queue[lane]) > RESERVATION_QUEUE:
                        raise RuntimeError("spine queue overflow")
                    requested[lane] += 1

            # AGU: one walk position per cycle, a pruned position costs a cycle
            for lane in lanes:
                if produced[lane] >= shares[lane]:
                    continue
                if bubbles[lane]:
                    bubbles[lane] -= 1
                elif produced[lane] + 1 - written[lane] <= ADDRESS_QUEUE:
                    produced[lane] += 1
                    if produced[lane] < shares[lane]:
                        bubbles[lane] = int(gaps[lane][produced[lane]])

        # bank FIFOs: writes from edge 5 are visible now, one drain per cycle
        for bank in fifo_arrivals.pop(cycle, ()):
            fifo[bank] += 1
        max_fifo = max(max_fifo, max(fifo))
        for bank in lanes:
            if fifo[bank]:
                fifo[bank] -= 1
                remaining -= 1
                last_drain = cycle
        cycle += 1

    if max_fifo > depth:
        raise RuntimeError("FIFO overflow: %d entries in a FIFO of %d" % (max_fifo, depth))
    return dict(cycles=last_drain + DRAIN_TO_DONE, stalled_grants=stalled_grants, max_fifo=max_fifo,
                width=width, longest_share=max(shares))


def line(standard, size, direction, depths, width=None):
    cycles = [simulate(standard, size, direction, depth, width)["cycles"] for depth in depths + (UNLIMITED,)]
    limit = LIMITS[standard]
    if width is None:
        width, _ = banks.geometry(standard, size)
    marks = " ".join("%6d%s" % (c, " " if c <= limit else "!") for c in cycles)
    return "%-6s %5d %4d %4d %s %6d" % (standard, size, direction, width, marks, limit)


def report(depths=FIFO_DEPTHS):
    header = "%-6s %5s %4s %4s " % ("std", "K", "dir", "W") + " ".join("%7s" % ("d=%d" % d) for d in depths)
    header += " %7s" % "d=inf"
    lines = ["half-iteration, lane_start to lane_done (cycles), by FIFO depth d", header + "   limit"]
    for standard, size, direction in CASES:
        lines.append(line(standard, size, direction, depths))

    # ceil(K/16) = 320 is a multiple of R = 20
    lines.append("")
    lines.append("HSPA+ 5114 with W = ceil(K/16), not coprime to R")
    for direction in (1, 0):
        lines.append(line("hspa", 5114, direction, depths, width=320))

    lines.append("")
    lines.append("local table reads per address, HSPA+ 5114")
    for direction in (1, 0):
        most, mean = table_reads(5114, direction)
        lines.append("dir %d: at most %d, mean %.3f" % (direction, most, mean))
    return "\n".join(lines)
