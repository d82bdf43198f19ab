# Lane shares and expected bank contents

import numpy as np

from . import hspa, lte

LANES = 16
STANDARDS = ("lte", "hspa")


def standard_name(text):
    name = str(text).lower().rstrip("+")
    if name in ("0", "lte"):
        return "lte"
    if name in ("1", "hspa"):
        return "hspa"
    raise ValueError("unknown standard %r" % text)


def sizes(standard):
    return lte.SIZES if standard == "lte" else hspa.SIZES


def geometry(standard, size):
    """Bank width W and the share of every lane."""
    if standard == "lte" and size not in lte.QPP:
        raise ValueError("K=%d is not an LTE size" % size)
    if standard == "lte":
        active, width = lte.lanes(size)
        return width, [width if lane < active else 0 for lane in range(LANES)]
    return hspa.lane_width(size), hspa.lane_shares(size)


def destinations(standard, size, direction):
    """Destination index of every processed index x: pi(x) in direction 1, pi^-1(x) in direction 0."""
    if standard == "lte":
        forward = lte.interleaver(size)
        return forward if direction == 1 else lte.inverse(forward)
    return hspa.interleaver(size) if direction == 1 else hspa.deinterleaver(size)


def lane_destinations(standard, size, direction):
    """Per lane, the destination index of each step t (x = i W + t)."""
    width, shares = geometry(standard, size)
    target = destinations(standard, size, direction)
    return [target[lane * width:lane * width + shares[lane]] for lane in range(LANES)]


def bank_contents(standard, size, direction):
    """Per bank j, the source (lane, step) of each offset, in offset order (None if unwritten)."""
    width, shares = geometry(standard, size)
    contents = [[None] * width for _ in range(LANES)]
    for lane, targets in enumerate(lane_destinations(standard, size, direction)):
        for step, target in enumerate(targets.tolist()):
            bank, offset = divmod(target, width)
            if contents[bank][offset] is not None:
                raise ValueError("bank %d offset %d written twice" % (bank, offset))
            contents[bank][offset] = (lane, step)
    return contents


def check_contents(standard, size, direction):
    """Every bank offset below the bank's share is written exactly once and nothing else."""
    width, shares = geometry(standard, size)
    target = destinations(standard, size, direction)
    sources = np.concatenate([np.arange(lane * width, lane * width + shares[lane]) for lane in range(LANES)])
    banks, offsets = np.divmod(target[sources], width)
    if banks.max(initial=0) >= LANES:
        return False
    if (offsets >= np.asarray(shares)[banks]).any():
        return False
    slots = banks * width + offsets
    return len(np.unique(slots)) == len(slots) == sum(shares)


def contention_free(standard, size, direction):
    """True if at every step the active lanes write to different banks."""
    width, shares = geometry(standard, size)
    per_lane = lane_destinations(standard, size, direction)
    active = [targets for targets in per_lane if len(targets)]
    steps = min(len(targets) for targets in active)
    banks = np.stack([targets[:steps] // width for targets in active])
    ordered = np.sort(banks, axis=0)
    return bool((np.diff(ordered, axis=0) != 0).all())
