# HSPA+ turbo interleaver (prime-field rectangular interleaver) and its hardware tables
#
# Multiplexing and channel coding (FDD), 3GPP TS 25.212, section 4.2.3.2.3.
# Indices are 0-based: natural index n = row * C + column in the matrix that is
# written row by row, interleaved index k = position in the column-wise read-out.

import math
from dataclasses import dataclass
from functools import lru_cache

import numpy as np

SIZE_MIN = 40
SIZE_MAX = 5114
SIZES = range(SIZE_MIN, SIZE_MAX + 1)

LANES = 16
BANK_CAPACITY = 384
TABLE_WORDS = 256
MAP_GROUP = 16

# inter-row permutation patterns, section 4.2.3.2.3.2, table 3
PATTERN_5 = (4, 3, 2, 1, 0)
PATTERN_10 = (9, 8, 7, 6, 5, 4, 3, 2, 1, 0)
PATTERN_20_A = (19, 9, 14, 4, 0, 2, 5, 7, 12, 18, 16, 13, 17, 15, 3, 1, 6, 11, 8, 10)
PATTERN_20_B = (19, 9, 14, 4, 0, 2, 5, 7, 12, 18, 10, 8, 13, 17, 3, 1, 16, 6, 15, 11)


def is_prime(n):
    return n > 1 and all(n % d for d in range(2, math.isqrt(n) + 1))


PRIMES = tuple(n for n in range(7, 258) if is_prime(n))


def number_of_rows(size):
    if size <= 159:
        return 5
    if size <= 200 or 481 <= size <= 530:
        return 10
    return 20


def prime_and_columns(size, rows):
    if 481 <= size <= 530:
        return 53, 53
    p = next(q for q in PRIMES if size <= rows * (q + 1))
    if size <= rows * (p - 1):
        return p, p - 1
    if size <= rows * p:
        return p, p
    return p, p + 1


def primitive_root(p):
    # smallest v whose powers reach every non-zero residue
    for v in range(2, p):
        if all(pow(v, (p - 1) // f, p) != 1 for f in range(2, p) if (p - 1) % f == 0 and is_prime(f)):
            return v
    raise ValueError(p)


def base_sequence(p, v):
    s = [1]
    for _ in range(p - 2):
        s.append(v * s[-1] % p)
    return s


def prime_sequence(rows, p):
    q = [1]
    candidate = 7
    while len(q) < rows:
        if is_prime(candidate) and math.gcd(candidate, p - 1) == 1:
            q.append(candidate)
        candidate += 1
    return q


def inter_row_pattern(size, rows):
    if rows == 5:
        return PATTERN_5
    if rows == 10:
        return PATTERN_10
    if 2281 <= size <= 2480 or 3161 <= size <= 3210:
        return PATTERN_20_A
    return PATTERN_20_B


@dataclass(frozen=True, eq=False)
class Parameters:
    size: int
    rows: int
    columns: int
    p: int
    v: int
    s: tuple
    log: tuple
    q: tuple
    T: tuple
    T_inverse: tuple
    r: tuple
    r_inverse: tuple
    U: np.ndarray            # U[i][j] by original row i


@lru_cache(maxsize=16)
def parameters(size):
    if not SIZE_MIN <= size <= SIZE_MAX:
        raise ValueError("K=%d out of range" % size)
    rows = number_of_rows(size)
    p, columns = prime_and_columns(size, rows)
    v = primitive_root(p)
    s = base_sequence(p, v)
    log = [0] * p
    for j, value in enumerate(s):
        log[value] = j
    q = prime_sequence(rows, p)
    T = inter_row_pattern(size, rows)
    T_inverse = [0] * rows
    r = [0] * rows
    for i in range(rows):
        T_inverse[T[i]] = i
        r[T[i]] = q[i]
    r_inverse = [pow(value, -1, p - 1) for value in r]

    # intra-row permutation, three cases of C
    j = np.arange(p - 1, dtype=np.int64)
    U = np.array(s, dtype=np.int64)[(j[None, :] * np.array(r, dtype=np.int64)[:, None]) % (p - 1)]
    if columns == p - 1:
        U = U - 1
    elif columns == p:
        U = np.hstack([U, np.zeros((rows, 1), dtype=np.int64)])
    else:
        U = np.hstack([U, np.zeros((rows, 1), dtype=np.int64), np.full((rows, 1), p, dtype=np.int64)])
        if size == rows * columns:
            U[rows - 1, 0], U[rows - 1, p] = U[rows - 1, p], U[rows - 1, 0]
    U.setflags(write=False)

    return Parameters(size, rows, columns, p, v, tuple(s), tuple(log), tuple(q), tuple(T),
                      tuple(T_inverse), tuple(r), tuple(r_inverse), U)


def matrix(size):
    """Natural index held at each (row, column) after both permutations, padding included."""
    prm = parameters(size)
    original_rows = np.array(prm.T, dtype=np.int64)
    return original_rows[:, None] * prm.columns + prm.U[original_rows]


@lru_cache(maxsize=16)
def interleaver(size):
    """pi: interleaved index k -> natural index, read column by column with pruning."""
    read_out = matrix(size).T.reshape(-1)
    result = read_out[read_out < size]
    result.setflags(write=False)
    return result


@lru_cache(maxsize=16)
def deinterleaver(size):
    forward = interleaver(size)
    result = np.empty_like(forward)
    result[forward] = np.arange(size, dtype=np.int64)
    result.setflags(write=False)
    return result


def lane_width(size):
    """W: the smallest value >= ceil(K/16) coprime to R, so lanes stand on different rows."""
    rows = number_of_rows(size)
    width = -(-size // LANES)
    while math.gcd(width, rows) != 1:
        width += 1
    return width


def lane_shares(size):
    width = lane_width(size)
    return [min(width, max(0, size - lane * width)) for lane in range(LANES)]


# Local table, 256 words. The AGU reads one word per address: the column
# field in the interleave direction and the log field in the deinterleave
# direction. With C = p-1 both fields are stored for the value minus one,
# because p = 257 (K > 5100) needs log_v(256) and the table has no word 256.
@lru_cache(maxsize=16)
def table(size):
    """Column field and log field of every table word x."""
    prm = parameters(size)
    shift = 1 if prm.columns == prm.p - 1 else 0
    column = np.zeros(TABLE_WORDS, dtype=np.int64)
    column[:prm.p - 1] = np.array(prm.s, dtype=np.int64) - shift
    log = np.zeros(TABLE_WORDS, dtype=np.int64)
    value = np.arange(TABLE_WORDS) + shift
    valid = (value >= 1) & (value < prm.p)
    log[valid] = np.array(prm.log, dtype=np.int64)[value[valid]]
    column.setflags(write=False)
    log.setflags(write=False)
    return column, log


def table_word(size, x):
    column, log = table(size)
    return int(column[x]), int(log[x])


def row_file(size):
    """Per-row registers, index i: T(i), T^-1(i), r_i, r_i^-1 mod (p-1), row base i*C."""
    prm = parameters(size)
    return [dict(T=prm.T[i], T_inverse=prm.T_inverse[i], r=prm.r[i],
                 r_inverse=prm.r_inverse[i], row_base=i * prm.columns)
            for i in range(prm.rows)]


@dataclass(frozen=True)
class Pruning:
    whole_rows: int          # original rows that are padding only
    row_pruned: tuple        # per matrix row: 1 if the whole row is padding
    pruned_above: tuple      # per matrix row: whole pruned rows above it in each column
    partial_row: int         # original row holding the last bits, or -1
    partial_matrix_row: int  # its row after the inter-row permutation, or -1
    column_map: tuple        # per read-out column j: 1 if the partial row is pruned there
    running_count: tuple     # pruned columns of the partial row before column 16 m


@lru_cache(maxsize=16)
def pruning(size):
    prm = parameters(size)
    full_rows = -(-size // prm.columns)
    whole_rows = prm.rows - full_rows
    whole = [1 if prm.T[i] >= full_rows else 0 for i in range(prm.rows)]
    pruned_above = tuple(sum(whole[:i]) for i in range(prm.rows))
    column_map = [0] * TABLE_WORDS
    partial_row = -1
    partial_matrix_row = -1
    if size % prm.columns:
        partial_row = size // prm.columns
        partial_matrix_row = prm.T_inverse[partial_row]
        for j in range(prm.columns):
            if prm.U[partial_row, j] >= size % prm.columns:
                column_map[j] = 1
    running_count = tuple(sum(column_map[:MAP_GROUP * m]) for m in range(TABLE_WORDS // MAP_GROUP + 1))
    return Pruning(whole_rows, tuple(whole), pruned_above, partial_row, partial_matrix_row, tuple(column_map), running_count)


def pruned_before(size, row, column):
    """Pruned positions ahead of matrix position (row, column) in read-out order."""
    prn = pruning(size)
    group = column // MAP_GROUP
    in_group = sum(prn.column_map[MAP_GROUP * group:column])
    count = prn.whole_rows * column + prn.running_count[group] + in_group + prn.pruned_above[row]
    if prn.column_map[column] and prn.partial_matrix_row < row:
        count += 1
    return count


def is_pruned(size, row, column):
    prn = pruning(size)
    if prn.row_pruned[row]:
        return True
    return row == prn.partial_matrix_row and prn.column_map[column] == 1


def interleaved_index(size, row, column):
    return column * parameters(size).rows + row - pruned_before(size, row, column)


def reciprocal(width, limit=LANES * BANK_CAPACITY):
    """Multiplier M and shift S with (d * M) >> S == d // W for every d < limit."""
    d = np.arange(limit, dtype=np.int64)
    for shift in range(1, 40):
        multiplier = -(-(1 << shift) // width)
        if ((d * multiplier) >> shift == d // width).all():
            return multiplier, shift
    raise ValueError(width)


class Table:
    """Local table with a read counter, as the AGU sees it."""

    def __init__(self, size):
        self.column, self.log = table(size)
        self.reads = 0

    def read(self, x):
        self.reads += 1
        return int(self.column[x]), int(self.log[x])


def column_of(prm, row, column, table_memory):
    """Interleave direction: natural column U_T(row)(column), at most one table read."""
    original = prm.T[row]
    exchange = prm.columns == prm.p + 1 and prm.size == prm.rows * prm.columns and original == prm.rows - 1
    if exchange and column == 0:
        return prm.p
    if exchange and column == prm.p:
        return 1
    if column == prm.p - 1:
        return 0
    if column == prm.p:
        return prm.p
    return table_memory.read(column * prm.r[original] % (prm.p - 1))[0]


def walk_interleaved(size, start, count, table_memory):
    """Interleave-direction AGU: yields (natural index, bubbles before it) for
    interleaved indices start .. start+count-1, walking the matrix column by column."""
    prm = parameters(size)
    positions = interleaved_positions(size)
    row, column = int(positions[0][start]), int(positions[1][start])
    bubbles = 0
    produced = 0
    while produced < count:
        if is_pruned(size, row, column):
            bubbles += 1
        else:
            natural = prm.T[row] * prm.columns + column_of(prm, row, column, table_memory)
            yield natural, bubbles
            bubbles = 0
            produced += 1
        row += 1
        if row == prm.rows:
            row = 0
            column += 1


def walk_natural(size, start, count, table_memory):
    """Deinterleave-direction AGU: yields the interleaved index of natural
    indices start .. start+count-1, one table read per index."""
    prm = parameters(size)
    last_row_exchange = prm.columns == prm.p + 1 and size == prm.rows * prm.columns
    for natural in range(start, start + count):
        original, value = divmod(natural, prm.columns)
        if prm.columns == prm.p - 1:
            column = table_memory.read(value)[1] * prm.r_inverse[original] % (prm.p - 1)
        elif value == 0:
            column = prm.p - 1
        elif value == prm.p:
            column = 0 if original == prm.rows - 1 and last_row_exchange else prm.p
        elif value == 1 and original == prm.rows - 1 and last_row_exchange:
            column = prm.p
        else:
            column = table_memory.read(value)[1] * prm.r_inverse[original] % (prm.p - 1)
        yield interleaved_index(size, prm.T_inverse[original], column)


@lru_cache(maxsize=16)
def interleaved_positions(size):
    """Matrix (row, column) of every interleaved index, for the AGU start states."""
    columns, rows = np.nonzero((matrix(size) < size).T)
    return rows, columns


def start_states(size):
    """Per lane, the first matrix position in each direction.

    Direction 1 gives the (row, column) of interleaved index i W, direction 0
    the (original row, column) of natural index i W."""
    width = lane_width(size)
    rows, columns = interleaved_positions(size)
    states = []
    for lane, share in enumerate(lane_shares(size)):
        start = lane * width
        if share == 0:
            states.append(None)
            continue
        states.append({1: (int(rows[start]), int(columns[start])),
                       0: divmod(start, parameters(size).columns)})
    return states
