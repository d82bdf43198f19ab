"""Top table image of one code block, the parameter bus stream of a reload,
and the expected AGU addresses, all taken from the reference model."""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import banks, hspa, lte  # noqa: E402

WORDS = 256
SLOT_BITS = 14

# register image slots (bits [31:18] of table word a)
SLOT_FLAGS = 0
SLOT_SIZE = 1
SLOT_WIDTH = 2
SLOT_PRIME = 3
SLOT_MODULUS = 4
SLOT_COLUMNS = 5
SLOT_ROWS = 6
SLOT_LAST_ROW = 7
SLOT_LTE_D2 = 8
SLOT_LTE_E4 = 9
SLOT_ORIGINAL_ROW = 12
SLOT_MAP = 32
SLOT_ROW = 64
SLOT_LANE = 128

# parameter bus registers
PRM_PARTITION = 0x100
PRM_STATUS = 0x101


def mixed(value, width):
    return (value // width) << 9 | value % width


def lte_image(size):
    words = [0] * WORDS
    slots = [0] * WORDS
    active, width = lte.lanes(size)
    cfg = lte.config_words(size)
    slots[SLOT_FLAGS] = (1 if active == 8 else 0) << 1
    slots[SLOT_SIZE] = size
    slots[SLOT_WIDTH] = width
    slots[SLOT_LTE_D2] = mixed(cfg[2], width)
    slots[SLOT_LTE_E4] = mixed(cfg[6], width)
    for lane in range(16):
        base = SLOT_LANE + 8 * lane
        if lane >= active:
            continue
        forward = lte.differences_at(size, lane * width, 1)
        backward = list(lte.differences_at(size, lane * width, 0)) + [0] * 5
        slots[base + 0] = mixed(forward[0], width)
        slots[base + 1] = mixed(forward[1], width)
        for k in range(4):
            slots[base + 2 + k] = mixed(backward[k], width)
        slots[base + 6] = width
    return [w | s << 18 for w, s in zip(words, slots)]


def hspa_image(size):
    prm = hspa.parameters(size)
    prn = hspa.pruning(size)
    width = hspa.lane_width(size)
    shares = hspa.lane_shares(size)
    rows, columns, p = prm.rows, prm.columns, prm.p
    modulus = p - 1
    case = {p - 1: 0, p: 1, p + 1: 2}[columns]
    exchange = 1 if case == 2 and size == rows * columns else 0

    # table fields: column value at word k, log at word x
    column, log = hspa.table(size)
    column = [int(v) for v in column]
    log = [int(v) for v in log]
    if case >= 1:
        column[p - 1] = 0
    if case == 2:
        column[p] = p
    words = [column[x] | log[x] << 9 for x in range(WORDS)]

    slots = [0] * WORDS
    pattern = {hspa.PATTERN_5: 0, hspa.PATTERN_10: 1, hspa.PATTERN_20_A: 2, hspa.PATTERN_20_B: 3}[prm.T]
    slots[SLOT_FLAGS] = 1 | case << 2 | exchange << 4 | pattern << 5
    slots[SLOT_SIZE] = size
    slots[SLOT_WIDTH] = width
    slots[SLOT_PRIME] = p
    slots[SLOT_MODULUS] = modulus
    slots[SLOT_COLUMNS] = columns
    slots[SLOT_ROWS] = rows | (rows - prn.whole_rows) << 5
    slots[SLOT_LAST_ROW] = prm.T_inverse[rows - 1]

    for g in range(16):
        bits = sum(prn.column_map[16 * g + b] << b for b in range(16))
        slots[SLOT_MAP + 2 * g] = bits & 0x3FFF
        slots[SLOT_MAP + 2 * g + 1] = bits >> 14 | prn.running_count[g] << 2

    for i in range(rows):
        slots[SLOT_ROW + i] = prm.q[i] % modulus

    # deinterleave data of original row e: rank in its column, r^-1, partial row above
    def original_row(e):
        if e >= rows:
            return 0
        i = prm.T_inverse[e]
        rank = i - prn.pruned_above[i]
        above = 1 if 0 <= prn.partial_matrix_row < i else 0
        return rank | prm.r_inverse[e] << 5 | above << 13

    # original-row table, read back by the preprocessing unit for the lane slots
    for e in range(rows):
        slots[SLOT_ORIGINAL_ROW + e] = original_row(e)

    rows_of, columns_of = hspa.interleaved_positions(size)
    for lane in range(16):
        base = SLOT_LANE + 8 * lane
        share = shares[lane]
        if share == 0:
            continue
        start = lane * width
        i, j = int(rows_of[start]), int(columns_of[start])
        i_last, j_last = int(rows_of[start + share - 1]), int(columns_of[start + share - 1])
        length = (j_last * rows + i_last) - (j * rows + i) + 1
        r, c = divmod(start, columns)
        slots[base + 0] = i | j << 5
        slots[base + 1] = length
        slots[base + 2] = r | c << 5
        for k in range(3):
            slots[base + 3 + k] = original_row(r + k)
        slots[base + 6] = share
    return [w | s << 18 for w, s in zip(words, slots)]


def image(standard, size):
    return hspa_image(size) if standard == "hspa" else lte_image(size)


def reload_stream(words, block=0):
    """(address, data, partition mask) of every bus word of a reload."""
    stream = [(PRM_STATUS, 0, 0xF)]
    stream += [(PRM_PARTITION, p, 1 << p) for p in range(4)]
    stream += [(a, words[a], 0xF) for a in range(WORDS)]
    stream.append((PRM_STATUS, block << 1 | 1, 0xF))
    return stream


def expected(standard, size, direction):
    width, shares = banks.geometry(standard, size)
    lanes = banks.lane_destinations(standard, size, direction)
    return [[(int(d) // width, int(d) % width) for d in lane] for lane in lanes]


def write_case(standard, size, folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    words = image(standard, size)
    with open(folder / "image.hex", "w") as handle:
        for w in words:
            handle.write("%08x\n" % w)
    with open(folder / "stream.hex", "w") as handle:
        for address, data, mask in reload_stream(words):
            handle.write("%x%03x%08x\n" % (mask, address, data))
    for direction in (0, 1):
        lanes = expected(standard, size, direction)
        with open(folder / ("expect%d.hex" % direction), "w") as handle:
            # per lane: count, then {bank, offset} per step
            for lane in lanes:
                handle.write("%04x\n" % len(lane))
                for bank, offset in lane:
                    handle.write("%04x\n" % (bank << 9 | offset))
                handle.write("".join("0000\n" for _ in range(400 - len(lane))))


if __name__ == "__main__":
    write_case(sys.argv[1], int(sys.argv[2]), sys.argv[3])


def write_config(standard, sizes, folder):
    """CONFIG record of one or two code blocks and the top tables expected from it."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    words = [1 if standard == "hspa" else 0, 1 if len(sizes) == 2 else 0]
    for size in list(sizes) + [0] * (2 - len(sizes)):
        if size and standard == "lte":
            words += lte.config_words(size)
        else:
            words += [size] + [0] * 6
    with open(folder / "config.hex", "w") as handle:
        handle.write("".join("%04x\n" % w for w in words))
    for block, size in enumerate(sizes):
        with open(folder / ("table%d.hex" % block), "w") as handle:
            handle.write("".join("%08x\n" % w for w in image(standard, size)))


def write_streams(standard, sizes, folder):
    """Bus words of a reload of each block, as table_reload must send them."""
    folder = Path(folder)
    for block, size in enumerate(sizes):
        with open(folder / ("stream%d.hex" % block), "w") as handle:
            for address, data, mask in reload_stream(image(standard, size), block):
                handle.write("%x%03x%08x\n" % (mask, address, data))
