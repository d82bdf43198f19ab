# Self-checks of the reference model

import math
import traceback

import numpy as np

from . import banks, cases, estimate, hspa, lte, package

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def is_permutation(values, size):
    return len(values) == size and np.array_equal(np.sort(values), np.arange(size))


def failures(items, limit=5):
    items = list(items)
    return "%d failing: %s" % (len(items), ", ".join(str(item) for item in items[:limit]))


# LTE

@check
def lte_table():
    sizes = lte.SIZES
    ordered = all(a < b for a, b in zip(sizes, sizes[1:]))
    ok = len(lte.QPP_TABLE) == 188 and ordered and sizes[0] == 40 and sizes[-1] == 6144
    ok = ok and all(size % 8 == 0 for size in sizes)
    return ok, "%d rows, K %d..%d" % (len(sizes), sizes[0], sizes[-1])


@check
def lte_permutation():
    bad = [size for size in lte.SIZES if not is_permutation(lte.interleaver(size), size)]
    return not bad, failures(bad) if bad else "188 sizes"


@check
def lte_inverse_polynomial():
    bad = []
    for size in lte.SIZES:
        degree, coefficients, newton = lte.inverse_polynomial(size)
        x = np.arange(size)
        inverts = np.array_equal(lte.evaluate(coefficients, lte.interleaver(size), size), x)
        exact = len(coefficients) == degree + 1 and coefficients[-1] % size != 0
        if not (inverts and exact):
            bad.append(size)
    return not bad, failures(bad) if bad else "every inverse polynomial inverts pi"


def quadratic_inverse_exists(size):
    # exhaustive over c2, with c1 fixed by g(pi(1)) = 1
    forward = lte.interleaver(size)
    a = int(forward[1])
    g = math.gcd(a, size)
    c2 = np.arange(size, dtype=np.int64)
    rhs = (1 - c2 * a * a) % size
    keep = rhs % g == 0
    c2, rhs = c2[keep], rhs[keep]
    reduced = size // g
    base = (rhs // g) * (pow(a // g, -1, reduced) if reduced > 1 else 0) % reduced
    candidates = np.concatenate([np.stack([base + reduced * t, c2], 1) for t in range(g)])
    x = np.arange(size, dtype=np.int64)
    for points in (x[2:10], x):
        y = forward[points][None, :]
        value = (candidates[:, :1] * y + candidates[:, 1:] * y * y) % size
        candidates = candidates[(value == points[None, :]).all(1)]
        if len(candidates) == 0:
            return False
    return True


@check
def lte_least_degree():
    # a degree d polynomial has zero differences above d, so the difference
    # degree is a lower bound; the search confirms the quadratic boundary
    bad = [size for size in lte.SIZES
           if (lte.inverse_polynomial(size)[0] <= 2) != quadratic_inverse_exists(size)]
    degrees = [lte.inverse_polynomial(size)[0] for size in lte.SIZES]
    counts = ", ".join("degree %d: %d" % (d, degrees.count(d)) for d in sorted(set(degrees)))
    return not bad, failures(bad) if bad else counts


@check
def lte_difference_registers():
    largest = lte.max_inverse_degree()
    return largest <= lte.CONFIG_DIFFERENCES, "largest inverse degree %d, CONFIG carries %d" % (
        largest, lte.CONFIG_DIFFERENCES)


@check
def lte_config_recursion():
    # run the AGU recursion from the CONFIG words and compare with pi and pi^-1
    bad = []
    for size in lte.SIZES:
        words = lte.config_words(size)
        if words[0] != size or any(not 0 <= w < size or w >= 1 << 13 for w in words[1:]):
            bad.append(size)
            continue
        forward = lte.interleaver(size)
        for state, expected in (([0] + words[1:3], forward), ([0] + words[3:], lte.inverse(forward))):
            state = list(state)
            produced = []
            for _ in range(size):
                produced.append(state[0])
                state = [(state[k] + (state[k + 1] if k + 1 < len(state) else 0)) % size
                         for k in range(len(state))]
            if produced != expected.tolist():
                bad.append(size)
                break
    return not bad, failures(bad) if bad else "188 sizes, both directions"


@check
def lte_contention_free():
    bad = [(size, d) for size in lte.SIZES for d in (0, 1) if not banks.contention_free("lte", size, d)]
    return not bad, failures(bad) if bad else "16 (or 8) different banks at every step"


@check
def lte_bank_contents():
    bad = [(size, d) for size in lte.SIZES for d in (0, 1) if not banks.check_contents("lte", size, d)]
    return not bad, failures(bad) if bad else "188 sizes, both directions"


# HSPA+

@check
def hspa_primitive_roots():
    known = {7: 3, 191: 19, 257: 3}
    ok = all(hspa.primitive_root(p) == v for p, v in known.items())
    for p in hspa.PRIMES:
        v = hspa.primitive_root(p)
        ok = ok and len({pow(v, e, p) for e in range(1, p)}) == p - 1
    return ok, "p=7: %d, p=191: %d, p=257: %d" % tuple(hspa.primitive_root(p) for p in known)


@check
def hspa_matrix_sizes():
    cases = {40: (5, 7, 8), 5114: (20, 257, 256), 481: (10, 53, 53), 530: (10, 53, 53),
             531: (20, 29, 28), 159: (5, 31, 32), 160: (10, 17, 16), 201: (20, 11, 11)}
    bad = []
    for size, expected in cases.items():
        prm = hspa.parameters(size)
        if (prm.rows, prm.p, prm.columns) != expected:
            bad.append(size)
    for size in hspa.SIZES:
        prm = hspa.parameters(size)
        if not (prm.rows * prm.columns >= size and prm.columns in (prm.p - 1, prm.p, prm.p + 1)
                and prm.columns <= hspa.TABLE_WORDS):
            bad.append(size)
    return not bad, failures(bad) if bad else "R, p, C for every K"


@check
def hspa_last_row_at_40():
    row = hspa.parameters(40).U[4].tolist()
    return row == [7, 3, 2, 6, 4, 5, 0, 1], "K=40 U_4 = %s" % row


@check
def hspa_known_answers():
    # pi(k) at a few k, one size for each pattern and for the 481..530 case
    known = {481: {1: 425, 7: 107, 19: 39, 250: 232, 480: 0},
             530: {1: 425, 7: 107, 19: 39, 250: 503, 529: 0},
             2281: {1: 1764, 7: 1512, 19: 1242, 250: 833, 2280: 1326},
             3161: {1: 1458, 7: 1134, 19: 1620, 250: 2561, 3160: 1778},
             5114: {1: 2304, 7: 1792, 19: 2816, 250: 2699, 5113: 3066}}
    at_40 = [39, 25, 17, 9, 1, 35, 27, 21, 11, 5, 34, 26, 20, 10, 4, 38, 30, 22, 14, 6,
             36, 28, 18, 12, 2, 37, 29, 19, 13, 3, 32, 24, 16, 8, 0, 33, 31, 23, 15, 7]
    bad = [size for size, values in known.items()
           if any(int(hspa.interleaver(size)[k]) != n for k, n in values.items())]
    if hspa.interleaver(40).tolist() != at_40:
        bad.append(40)
    return not bad, failures(bad) if bad else "K = 40, 481, 530, 2281, 3161, 5114"


@check
def hspa_permutation():
    bad = [size for size in hspa.SIZES if not is_permutation(hspa.interleaver(size), size)]
    return not bad, failures(bad) if bad else "K = 40..5114"


@check
def hspa_lane_width():
    bad = []
    for size in hspa.SIZES:
        width = hspa.lane_width(size)
        shares = hspa.lane_shares(size)
        if not (width * 16 >= size and width <= hspa.BANK_CAPACITY and sum(shares) == size
                and math.gcd(width, hspa.number_of_rows(size)) == 1):
            bad.append(size)
    at_5114 = hspa.lane_shares(5114)
    ok = not bad and hspa.lane_width(5114) == 321 and at_5114 == [321] * 15 + [299]
    return ok, failures(bad) if bad else "W(5114) = %d, lane 15 share %d" % (hspa.lane_width(5114), at_5114[15])


def hardware_interleave(size):
    # column field, row file and pruning map against the direct matrix
    prm = hspa.parameters(size)
    prn = hspa.pruning(size)
    column_field, _ = hspa.table(size)
    rows = np.arange(prm.rows)[:, None]
    columns = np.arange(prm.columns)[None, :]
    original = np.array(prm.T)[rows]
    r = np.array(prm.r)[original]
    value = column_field[np.minimum(columns, prm.p - 2) * r % (prm.p - 1)]
    value = np.where(columns == prm.p - 1, 0, value)
    value = np.where(columns == prm.p, prm.p, value)
    if prm.columns == prm.p + 1 and size == prm.rows * prm.columns:
        last = original == prm.rows - 1
        value = np.where(last & (columns == 0), prm.p, np.where(last & (columns == prm.p), 1, value))
    natural = original * prm.columns + value
    pruned = (np.array(prn.row_pruned)[rows] == 1) | (
        (rows == prn.partial_matrix_row) & (np.array(prn.column_map)[columns] == 1))
    if not np.array_equal(pruned, natural >= size):
        return False
    return np.array_equal(natural.T[~pruned.T], hspa.interleaver(size))


def hardware_deinterleave(size):
    # log field, r^-1, T^-1 and the pruned-position count against pi^-1
    prm = hspa.parameters(size)
    prn = hspa.pruning(size)
    _, log_field = hspa.table(size)
    natural = np.arange(size)
    original, value = np.divmod(natural, prm.columns)
    column = log_field[np.minimum(value, hspa.TABLE_WORDS - 1)] * np.array(prm.r_inverse)[original] % (prm.p - 1)
    if prm.columns != prm.p - 1:
        column = np.where(value == 0, prm.p - 1, np.where(value == prm.p, prm.p, column))
        if prm.columns == prm.p + 1 and size == prm.rows * prm.columns:
            last = original == prm.rows - 1
            column = np.where(last & (value == prm.p), 0, np.where(last & (value == 1), prm.p, column))
    row = np.array(prm.T_inverse)[original]
    column_map = np.array(prn.column_map)
    prefix = np.concatenate([[0], np.cumsum(column_map)])
    group = column // hspa.MAP_GROUP
    in_group = prefix[column] - prefix[group * hspa.MAP_GROUP]
    before = (prn.whole_rows * column + np.array(prn.running_count)[group] + in_group
              + np.array(prn.pruned_above)[row] + (column_map[column] & (prn.partial_matrix_row < row)))
    return np.array_equal(column * prm.rows + row - before, hspa.deinterleaver(size))


@check
def hspa_hardware_tables():
    bad = [(size, d) for size in hspa.SIZES for d, test in ((1, hardware_interleave), (0, hardware_deinterleave))
           if not test(size)]
    widest = max(int(max(field.max() for field in hspa.table(size))) for size in hspa.SIZES)
    if widest >= 256:
        bad.append("field value %d" % widest)
    return not bad, failures(bad) if bad else \
        "table fields (8 bits, largest %d), row file and pruning map, every K, both directions" % widest


@check
def hspa_agu_walks():
    sizes = sorted({40, 41, 159, 160, 200, 201, 480, 481, 530, 531, 2280, 2281, 2480, 2481, 3160, 3161,
                    3210, 3211, 5100, 5101, 5114} | set(range(40, 5115, 151)))
    bad = []
    for size in sizes:
        width, shares = banks.geometry("hspa", size)
        for direction in (1, 0):
            for lane, share in enumerate(shares):
                if not share:
                    continue
                memory = hspa.Table(size)
                start = lane * width
                if direction == 1:
                    got = [natural for natural, _ in hspa.walk_interleaved(size, start, share, memory)]
                    expected = hspa.interleaver(size)[start:start + share]
                else:
                    got = list(hspa.walk_natural(size, start, share, memory))
                    expected = hspa.deinterleaver(size)[start:start + share]
                if got != expected.tolist() or memory.reads > share:
                    bad.append((size, direction, lane))
    return not bad, failures(bad) if bad else "%d sizes, every lane, both directions" % len(sizes)


@check
def hspa_reciprocal():
    bad = []
    for width in sorted({hspa.lane_width(size) for size in hspa.SIZES}):
        multiplier, shift = hspa.reciprocal(width)
        d = np.arange(16 * width)
        if not np.array_equal((d * multiplier) >> shift, d // width):
            bad.append(width)
    return not bad, failures(bad) if bad else "every W, indices below 16 W"


@check
def hspa_bank_contents():
    bad = [(size, d) for size in hspa.SIZES for d in (0, 1) if not banks.check_contents("hspa", size, d)]
    return not bad, failures(bad) if bad else "K = 40..5114, both directions"


# estimate

@check
def estimate_table_reads():
    counts = [estimate.table_reads(5114, direction) for direction in (1, 0)]
    ok = all(most == 1 for most, _ in counts)
    return ok, "HSPA+ 5114: at most %d (dir 1), %d (dir 0) per address" % (counts[0][0], counts[1][0])


@check
def estimate_lte_ideal():
    # contention-free, so every lane writes once per cycle from its first grant
    depth = package.constant("FIFO_DEPTH")
    results = [estimate.simulate("lte", 6144, d, depth) for d in (0, 1)]
    ideal = estimate.FIRST_REQUEST + estimate.REQUEST_TO_SPINE + estimate.GRANT_TO_TRANSFER + 383 + \
        estimate.TRANSFER_TO_FIFO + estimate.DRAIN_TO_DONE
    ok = all(r["cycles"] == ideal and r["stalled_grants"] == 0 for r in results)
    return ok, "LTE 6144: %d and %d cycles, ideal %d" % (results[0]["cycles"], results[1]["cycles"], ideal)


@check
def estimate_fifo_bound():
    worst = 0
    for depth in estimate.FIFO_DEPTHS:
        for d in (0, 1):
            result = estimate.simulate("hspa", 5114, d, depth)
            worst = max(worst, result["max_fifo"] - depth)
    return worst <= 0, "no FIFO above its depth (fullest: depth %+d)" % worst


# test cases

@check
def cases_current():
    names = cases.stale()
    return not names, failures(names) + " (python3 -m model cases)" if names else "%d files in tests/cases" % len(cases.files())


def run(selected=None):
    passed = failed = 0
    for function in CHECKS:
        name = function.__name__
        if selected and name not in selected:
            continue
        try:
            ok, detail = function()
        except Exception:
            ok, detail = False, traceback.format_exc().strip().splitlines()[-1]
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            passed += 1
        else:
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return failed == 0
