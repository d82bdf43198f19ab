#!/usr/bin/env python3
"""Address streams for the datapath unit bench, written to tests/cases/dp/."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import banks  # noqa: E402

LANES = 16
STEPS = 512
OUT = os.path.join(os.path.dirname(__file__), "..", "..", "cases", "dp")


def model_case(standard, size):
    width, shares = banks.geometry(standard, size)
    streams = {}
    for direction in (0, 1):
        targets = banks.lane_destinations(standard, size, direction)
        streams[direction] = [[divmod(int(d), width) for d in targets[lane]] for lane in range(LANES)]
    return shares, streams


def random_case(seed, width=384):
    generator = random.Random(seed)
    streams = {}
    for direction in (0, 1):
        slots = [(bank, offset) for bank in range(LANES) for offset in range(width)]
        generator.shuffle(slots)
        streams[direction] = [slots[lane * width:(lane + 1) * width] for lane in range(LANES)]
    return [width] * LANES, streams


def hotspot_case(width=384):
    # every lane writes the same bank in a step, the bank moving on each step
    stream = [[(step % LANES, (step // LANES) * LANES + lane) for step in range(width)] for lane in range(LANES)]
    return [width] * LANES, {0: stream, 1: stream}


def spread_offset(index, width=384):
    # consecutive indices fall in different words
    words = width // 8
    return 8 * (index % words) + index // words


def crowded_case(width=384):
    # Every lane's first 24 writes go to bank 0, each to a word of its own, so that bank 0
    # takes four writes a cycle, drains one and fills up to its depth. The other writes
    # spread over banks 1 to 15.
    stream = [[None] * width for _ in range(LANES)]
    first = width // LANES
    filled = [0] * LANES
    for step in range(width):
        for lane in range(LANES):
            bank = 0 if step < first else 1 + (lane + step) % (LANES - 1)
            stream[lane][step] = (bank, spread_offset(filled[bank]))
            filled[bank] += 1
    return [width] * LANES, {0: stream, 1: stream}


def tail_case(width=384):
    # Lane l writes bank (l + t) mod 16 in step t, free of contention, and lanes 1 to 3
    # swap their last write with one to bank 15 two rounds earlier. The last step then
    # brings four words into bank 15 at once, while every other buffer holds at most one
    # entry. Banks 0 to 2 give their last offset the word of those earlier steps, so that
    # the write moved there merges instead of backing up.
    last = width - 1
    early = last - 2 * LANES

    def offset(bank, step):
        if bank == LANES - 1:
            return spread_offset(step)
        if bank < 3 and step in (last, early):
            return last + early - step
        return step

    stream = [[((lane + step) % LANES, offset((lane + step) % LANES, step)) for step in range(width)]
              for lane in range(LANES)]
    for lane in (1, 2, 3):
        step = last - lane - 2 * LANES
        stream[lane][step], stream[lane][last] = stream[lane][last], stream[lane][step]
    return [width] * LANES, {0: stream, 1: stream}


CASES = [
    ("lte 6144", lambda: model_case("lte", 6144)),
    ("hspa 5114", lambda: model_case("hspa", 5114)),
    ("random", lambda: random_case(1)),
    ("hotspot", hotspot_case),
    ("lte 40", lambda: model_case("lte", 40)),
    ("hspa 40", lambda: model_case("hspa", 40)),
    ("crowded", crowded_case),
    ("tail", tail_case),
]


def main():
    os.makedirs(OUT, exist_ok=True)
    words = [[0] * (len(CASES) * 2 * STEPS) for _ in range(LANES)]
    share_words = []
    for index, (name, build) in enumerate(CASES):
        shares, streams = build()
        share_words.extend(shares)
        for direction in (0, 1):
            for lane in range(LANES):
                for step, (bank, offset) in enumerate(streams[direction][lane]):
                    words[lane][(index * 2 + direction) * STEPS + step] = (bank << 9) | offset
    for lane in range(LANES):
        with open(os.path.join(OUT, "lane%02d.hex" % lane), "w") as handle:
            handle.write("\n".join("%04x" % word for word in words[lane]) + "\n")
    with open(os.path.join(OUT, "shares.hex"), "w") as handle:
        handle.write("\n".join("%03x" % share for share in share_words) + "\n")
    with open(os.path.join(OUT, "cases.txt"), "w") as handle:
        handle.write("\n".join("%d %s" % (index, name) for index, (name, _) in enumerate(CASES)) + "\n")


if __name__ == "__main__":
    main()
