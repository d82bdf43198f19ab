# LTE turbo interleaver (QPP) and its least-degree inverse polynomial

import math
from functools import lru_cache

import numpy as np

# Multiplexing and channel coding, 3GPP TS 36.212, section 5.1.3.2.3,
# Table 5.1.3-3: turbo code internal interleaver parameters (K, f1, f2)
QPP_TABLE = (
    (40, 3, 10), (48, 7, 12), (56, 19, 42), (64, 7, 16),
    (72, 7, 18), (80, 11, 20), (88, 5, 22), (96, 11, 24),
    (104, 7, 26), (112, 41, 84), (120, 103, 90), (128, 15, 32),
    (136, 9, 34), (144, 17, 108), (152, 9, 38), (160, 21, 120),
    (168, 101, 84), (176, 21, 44), (184, 57, 46), (192, 23, 48),
    (200, 13, 50), (208, 27, 52), (216, 11, 36), (224, 27, 56),
    (232, 85, 58), (240, 29, 60), (248, 33, 62), (256, 15, 32),
    (264, 17, 198), (272, 33, 68), (280, 103, 210), (288, 19, 36),
    (296, 19, 74), (304, 37, 76), (312, 19, 78), (320, 21, 120),
    (328, 21, 82), (336, 115, 84), (344, 193, 86), (352, 21, 44),
    (360, 133, 90), (368, 81, 46), (376, 45, 94), (384, 23, 48),
    (392, 243, 98), (400, 151, 40), (408, 155, 102), (416, 25, 52),
    (424, 51, 106), (432, 47, 72), (440, 91, 110), (448, 29, 168),
    (456, 29, 114), (464, 247, 58), (472, 29, 118), (480, 89, 180),
    (488, 91, 122), (496, 157, 62), (504, 55, 84), (512, 31, 64),
    (528, 17, 66), (544, 35, 68), (560, 227, 420), (576, 65, 96),
    (592, 19, 74), (608, 37, 76), (624, 41, 234), (640, 39, 80),
    (656, 185, 82), (672, 43, 252), (688, 21, 86), (704, 155, 44),
    (720, 79, 120), (736, 139, 92), (752, 23, 94), (768, 217, 48),
    (784, 25, 98), (800, 17, 80), (816, 127, 102), (832, 25, 52),
    (848, 239, 106), (864, 17, 48), (880, 137, 110), (896, 215, 112),
    (912, 29, 114), (928, 15, 58), (944, 147, 118), (960, 29, 60),
    (976, 59, 122), (992, 65, 124), (1008, 55, 84), (1024, 31, 64),
    (1056, 17, 66), (1088, 171, 204), (1120, 67, 140), (1152, 35, 72),
    (1184, 19, 74), (1216, 39, 76), (1248, 19, 78), (1280, 199, 240),
    (1312, 21, 82), (1344, 211, 252), (1376, 21, 86), (1408, 43, 88),
    (1440, 149, 60), (1472, 45, 92), (1504, 49, 846), (1536, 71, 48),
    (1568, 13, 28), (1600, 17, 80), (1632, 25, 102), (1664, 183, 104),
    (1696, 55, 954), (1728, 127, 96), (1760, 27, 110), (1792, 29, 112),
    (1824, 29, 114), (1856, 57, 116), (1888, 45, 354), (1920, 31, 120),
    (1952, 59, 610), (1984, 185, 124), (2016, 113, 420), (2048, 31, 64),
    (2112, 17, 66), (2176, 171, 136), (2240, 209, 420), (2304, 253, 216),
    (2368, 367, 444), (2432, 265, 456), (2496, 181, 468), (2560, 39, 80),
    (2624, 27, 164), (2688, 127, 504), (2752, 143, 172), (2816, 43, 88),
    (2880, 29, 300), (2944, 45, 92), (3008, 157, 188), (3072, 47, 96),
    (3136, 13, 28), (3200, 111, 240), (3264, 443, 204), (3328, 51, 104),
    (3392, 51, 212), (3456, 451, 192), (3520, 257, 220), (3584, 57, 336),
    (3648, 313, 228), (3712, 271, 232), (3776, 179, 236), (3840, 331, 120),
    (3904, 363, 244), (3968, 375, 248), (4032, 127, 168), (4096, 31, 64),
    (4160, 33, 130), (4224, 43, 264), (4288, 33, 134), (4352, 477, 408),
    (4416, 35, 138), (4480, 233, 280), (4544, 357, 142), (4608, 337, 480),
    (4672, 37, 146), (4736, 71, 444), (4800, 71, 120), (4864, 37, 152),
    (4928, 39, 462), (4992, 127, 234), (5056, 39, 158), (5120, 39, 80),
    (5184, 31, 96), (5248, 113, 902), (5312, 41, 166), (5376, 251, 336),
    (5440, 43, 170), (5504, 21, 86), (5568, 43, 174), (5632, 45, 176),
    (5696, 45, 178), (5760, 161, 120), (5824, 89, 182), (5888, 323, 184),
    (5952, 47, 186), (6016, 23, 94), (6080, 47, 190), (6144, 263, 480),
)

QPP = {size: (f1, f2) for size, f1, f2 in QPP_TABLE}
SIZES = tuple(size for size, _, _ in QPP_TABLE)

# difference registers carried by the CONFIG packet (e1..e4)
CONFIG_DIFFERENCES = 4


def interleaver(size):
    f1, f2 = QPP[size]
    x = np.arange(size, dtype=np.int64)
    return (f1 * x + f2 * x * x) % size


def inverse(permutation):
    result = np.empty_like(permutation)
    result[permutation] = np.arange(len(permutation), dtype=permutation.dtype)
    return result


def differences_at_zero(sequence, modulus, count):
    values = [int(v) for v in sequence[:count + 1]]
    result = []
    for _ in range(count + 1):
        result.append(values[0] % modulus)
        values = [(b - a) % modulus for a, b in zip(values, values[1:])]
    return result


def difference_degree(sequence, modulus, limit=12):
    # Least d with every forward difference of order d+1 zero mod K, taken
    # around the whole cycle so that a start state at any x is valid.
    values = np.asarray(sequence, dtype=np.int64) % modulus
    for degree in range(limit + 1):
        values = (np.roll(values, -1) - values) % modulus
        if not values.any():
            return degree
    raise ValueError("no polynomial of degree <= %d" % limit)


def _stirling2(n, k):
    if n == k:
        return 1
    if k == 0 or k > n:
        return 0
    return k * _stirling2(n - 1, k) + _stirling2(n - 1, k - 1)


def _solve(a, b, modulus):
    # least c with a c = b (mod modulus), or None
    g = math.gcd(a, modulus)
    if b % g:
        return None
    reduced = modulus // g
    return (b // g) * pow(a // g, -1, reduced) % reduced if reduced > 1 else 0


def newton_to_monomial(newton, modulus):
    # Newton form sum e_k C(x, k) to sum c_k x^k, using
    # e_k = k! sum_j c_j S(j, k) and solving from the top coefficient down.
    degree = len(newton) - 1
    coefficients = [0] * (degree + 1)
    coefficients[0] = newton[0] % modulus
    for k in range(degree, 0, -1):
        rest = sum(coefficients[j] * _stirling2(j, k) for j in range(k + 1, degree + 1))
        c = _solve(math.factorial(k), (newton[k] - math.factorial(k) * rest) % modulus, modulus)
        if c is None:
            return None
        coefficients[k] = c
    return coefficients


def evaluate(coefficients, x, modulus):
    x = np.asarray(x, dtype=np.int64) % modulus
    result = np.zeros_like(x)
    for c in reversed(coefficients):
        result = (result * x + c) % modulus
    return result


@lru_cache(maxsize=None)
def inverse_polynomial(size):
    """Return (degree, monomial coefficients c0..cd, differences e0..ed)."""
    backward = inverse(interleaver(size))
    degree = difference_degree(backward, size)
    newton = differences_at_zero(backward, size, degree)
    coefficients = newton_to_monomial(newton, size)
    if coefficients is None:
        raise ValueError("K=%d: no integer polynomial of degree %d" % (size, degree))
    return degree, tuple(coefficients), tuple(newton)


def differences_at(size, x, direction):
    """AGU start state at index x: the value and its forward differences,
    of pi (direction 1) or of the inverse polynomial (direction 0)."""
    forward = interleaver(size)
    sequence = forward if direction == 1 else inverse(forward)
    degree = 2 if direction == 1 else inverse_polynomial(size)[0]
    return differences_at_zero(np.roll(sequence, -x), size, degree)


def config_words(size):
    """K, d1, d2, e1..e4 as the CONFIG packet carries them for one code block."""
    f1, f2 = QPP[size]
    _, _, newton = inverse_polynomial(size)
    e = list(newton[1:]) + [0] * CONFIG_DIFFERENCES
    return [size, (f1 + f2) % size, 2 * f2 % size] + e[:CONFIG_DIFFERENCES]


def lanes(size):
    """Active lanes and bank width W."""
    if size % 16 == 0:
        return 16, size // 16
    return 8, size // 8


def max_inverse_degree():
    return max(inverse_polynomial(size)[0] for size in SIZES)
