# ============================================================================
# fit.py : attitude fit from counters and vectors, bit-exact
# ============================================================================
#
# Functions and the unit outputs they give:
#   scan(cc, n, stars)             best previous star of every current star
#   correspondences(best, stars)   accepted pairs after the owner rule, and the top three
#   triangle(...)                  triangle check on the top three
#   profile_matrix(...)            attitude profile matrix B
#   shifted_matrix(B, m)           Davenport matrix plus the weight sum, normalized
#   iterate(M)                     24 squarings of the shifted matrix
#   quaternion(M)                  normalized quaternion with the sign rule
#   fit(...)                       quaternion, match_count and result_code
#   pack_quaternion(q)             the 96-bit quaternion port, {q3, q2, q1, q0}
#   cycles(...)                    cycle of fit_done counted from vote_done
#   worst_case_cycles(N)           the same with n = m = N

import math
import random
import sys

ONE = 1 << 17
QUAT_ONE = 1 << 22
MIN_VOTES = 2
ITERATIONS = 24
MATRIX_BITS = 29
STORE_SHIFT = 27

SOLVED = 0
FEW_MATCHES = 1
TRIANGLE_FAILED = 2
NO_PREVIOUS = 3

# Entry order of the symmetric 4 x 4 matrices
ENTRIES = ((0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3))


def entry(i, j):
    return ENTRIES.index((min(i, j), max(i, j)))


# ----------------------------------------------------------------------------
# Counter scan and correspondences
# ----------------------------------------------------------------------------


def counter(cc, index):
    return (cc[index >> 2] >> (8 * (index & 3))) & 0xFF


def row_words(i, stars):
    first = (i * stars) >> 2
    last = (i * stars + stars - 1) >> 2
    return first, last


def scan(cc, n, stars):
    best = []
    for i in range(n):
        top_count = 0
        top_k = 0
        for k in range(stars):
            value = counter(cc, i * stars + k)
            if value > top_count:
                top_count = value
                top_k = k
        best.append((top_count, top_k))
    return best


def correspondences(best, stars):
    owner = [(0, 0)] * stars
    for i, (count, k) in enumerate(best):
        if count >= MIN_VOTES and count > owner[k][0]:
            owner[k] = (count, i)
    pairs = [(i, k, count) for k, (count, i) in enumerate(owner) if count]
    top = []
    for i, k, count in pairs:
        top.append((i, k, count))
        top.sort(key=lambda p: (-p[2], p[0]))
        top = top[:3]
    return pairs, top


# ----------------------------------------------------------------------------
# Triangle check
# ----------------------------------------------------------------------------


def cosine(u, v):
    dot = u[0] * v[0] + u[1] * v[1] + u[2] * v[2]
    rounded = (dot + (1 << 16)) >> 17
    return min(max(rounded, -ONE), ONE)


def triangle(top, current, previous, angle_step):
    a, b, c = top
    tolerance = 2 * angle_step
    for p, q in ((a, b), (a, c), (b, c)):
        now = cosine(current[p[0]], current[q[0]])
        before = cosine(previous[p[1]], previous[q[1]])
        if abs(now - before) > tolerance:
            return False
    return True


# ----------------------------------------------------------------------------
# Matrices
# ----------------------------------------------------------------------------


def profile_matrix(pairs, current, previous):
    B = [[0] * 3 for _ in range(3)]
    for i, k, _ in pairs:
        b = current[i]
        r = previous[k]
        for x in range(3):
            for y in range(3):
                B[x][y] += b[x] * r[y]
    return B


def davenport_terms(B, weight):
    """Signed terms of every entry of K + weight I, in entry order."""
    return (
        (B[0][0], B[1][1], B[2][2], weight),
        (B[1][2], -B[2][1]),
        (B[2][0], -B[0][2]),
        (B[0][1], -B[1][0]),
        (B[0][0], -B[1][1], -B[2][2], weight),
        (B[0][1], B[1][0]),
        (B[0][2], B[2][0]),
        (-B[0][0], B[1][1], -B[2][2], weight),
        (B[1][2], B[2][1]),
        (-B[0][0], -B[1][1], B[2][2], weight),
    )


def normalize_shift(values, floor_bits):
    length = 0
    for v in values:
        length = max(length, abs(v).bit_length())
    return max(length - floor_bits, 0)


def round_shift(value, shift):
    if shift == 0:
        return value
    return ((value >> (shift - 1)) + 1) >> 1


def shifted_matrix(B, m):
    weight = m << 34
    raw = [sum(t) for t in davenport_terms(B, weight)]
    shift = normalize_shift(raw, MATRIX_BITS)
    return [round_shift(v, shift) for v in raw]


def square(M):
    stored = []
    for i, j in ENTRIES:
        total = 0
        for k in range(4):
            total += M[entry(i, k)] * M[entry(k, j)]
        stored.append(total >> STORE_SHIFT)
    shift = normalize_shift(stored, MATRIX_BITS)
    return [round_shift(v, shift) for v in stored]


def iterate(M):
    for _ in range(ITERATIONS):
        M = square(M)
    return M


def column(M):
    j = 0
    for d in range(1, 4):
        if M[entry(d, d)] > M[entry(j, j)]:
            j = d
    return j


def divide(magnitude, root):
    quotient = (magnitude << 23) // root
    return (quotient + 1) >> 1


def quaternion(M):
    j = column(M)
    v = [M[entry(i, j)] for i in range(4)]
    root = math.isqrt(sum(x * x for x in v))
    negate = False
    for x in v:
        if x != 0:
            negate = x < 0
            break
    q = []
    for x in v:
        magnitude = divide(abs(x), root)
        q.append(-magnitude if (x < 0) != negate else magnitude)
    return tuple(q)


# ----------------------------------------------------------------------------
# Unit
# ----------------------------------------------------------------------------


def fit(cc, n, stars, current, previous, angle_step, previous_valid):
    """Result of one registration as (quaternion, match_count, result_code).

    cc holds the 512 counter words, current[i] and previous[k] the Q1.17 vectors
    (x, y, z) of the current and previous frame by rank.
    """
    zero = (0, 0, 0, 0)
    if not previous_valid:
        return zero, 0, NO_PREVIOUS
    pairs, top = correspondences(scan(cc, n, stars), stars)
    m = len(pairs)
    if m < 3:
        return zero, m, FEW_MATCHES
    if not triangle(top, current, previous, angle_step):
        return zero, m, TRIANGLE_FAILED
    M = iterate(shifted_matrix(profile_matrix(pairs, current, previous), m))
    return quaternion(M), m, SOLVED


def pack_quaternion(q):
    word = 0
    for k, x in enumerate(q):
        word |= (x & 0xFFFFFF) << (24 * k)
    return word


# ----------------------------------------------------------------------------
# Cycles
# ----------------------------------------------------------------------------

SCAN_START = 2          # vote_done to the first counter read
SCAN_TAIL = 4           # last counter read to the last owner update
COLLECT_TAIL = 2        # last owner entry read to the end of the collection
TRIANGLE_CYCLES = 40
PAIR_CYCLES = 13
ACCUMULATE_TAIL = 9
FORM_CYCLES = 69
SQUARE_CYCLES = 103
SOLVE_CYCLES = 18 + 32 + 4 * 25 + 1


def scan_reads(n, stars):
    total = 0
    for i in range(n):
        first, last = row_words(i, stars)
        total += last - first + 1
    return total


def cycles(n, stars, match_count, result_code):
    """Cycle of fit_done, with vote_done in cycle 0 and every UV read granted at once."""
    if result_code == NO_PREVIOUS:
        return 2
    t = SCAN_START + scan_reads(n, stars) + SCAN_TAIL
    t += stars + COLLECT_TAIL
    if result_code == FEW_MATCHES:
        return t + 1
    t += TRIANGLE_CYCLES
    if result_code == TRIANGLE_FAILED:
        return t + 1
    t += PAIR_CYCLES * match_count + ACCUMULATE_TAIL
    t += FORM_CYCLES + ITERATIONS * SQUARE_CYCLES + SOLVE_CYCLES
    return t + 1


def worst_case_cycles(stars):
    return cycles(stars, stars, stars, SOLVED)


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------


def rotation_matrix(q):
    w, x, y, z = q
    return (
        (1 - 2 * (y * y + z * z), 2 * (x * y - w * z), 2 * (x * z + w * y)),
        (2 * (x * y + w * z), 1 - 2 * (x * x + z * z), 2 * (y * z - w * x)),
        (2 * (x * z - w * y), 2 * (y * z + w * x), 1 - 2 * (x * x + y * y)),
    )


def random_rotation(rng, degrees):
    axis = [rng.gauss(0, 1) for _ in range(3)]
    norm = math.sqrt(sum(a * a for a in axis))
    angle = math.radians(degrees)
    s = math.sin(angle / 2) / norm
    return (math.cos(angle / 2), axis[0] * s, axis[1] * s, axis[2] * s)


def star_field(rng, count, field_degrees):
    half = math.tan(math.radians(field_degrees / 2))
    field = []
    for _ in range(count):
        x = rng.uniform(-half, half)
        y = rng.uniform(-half, half)
        norm = math.sqrt(x * x + y * y + 1)
        field.append((x / norm, y / norm, 1 / norm))
    return field


def to_q17(v):
    return tuple(int(round(c * ONE)) for c in v)


def observe(field, q):
    """Directions seen by a camera turned by q from the axes that saw field."""
    R = rotation_matrix(q)
    return [tuple(sum(R[a][b] * r[a] for a in range(3)) for b in range(3)) for r in field]


def synthetic_counters(n, stars, truth, rng, noise):
    cc = [0] * 512
    for i in range(n):
        for k in range(stars):
            value = rng.randint(0, noise)
            if truth.get(i) == k:
                value = n - 1 + rng.randint(0, noise)
            index = i * stars + k
            cc[index >> 2] |= min(value, 255) << (8 * (index & 3))
    return cc


def float_solution(pairs, current, previous):
    import numpy
    B = numpy.zeros((3, 3))
    for i, k, _ in pairs:
        B += numpy.outer(numpy.array(current[i], float), numpy.array(previous[k], float))
    sigma = numpy.trace(B)
    z = numpy.array([B[1, 2] - B[2, 1], B[2, 0] - B[0, 2], B[0, 1] - B[1, 0]])
    K = numpy.zeros((4, 4))
    K[0, 0] = sigma
    K[0, 1:] = z
    K[1:, 0] = z
    K[1:, 1:] = B + B.T - sigma * numpy.eye(3)
    values, vectors = numpy.linalg.eigh(K)
    q = vectors[:, -1]
    return q if q[0] >= 0 else -q


def self_test():
    # Rounding and sign rules
    assert round_shift(5, 1) == 3 and round_shift(-5, 1) == -2 and round_shift(7, 0) == 7
    assert divide(1 << 29, 1 << 29) == QUAT_ONE
    assert worst_case_cycles(32) == cycles(32, 32, 32, SOLVED)
    assert scan_reads(32, 32) == 256 and scan_reads(3, 3) == 5

    rng = random.Random(5)
    stars = 32

    # No rotation gives q0 = +1.0 exactly
    field = [to_q17(v) for v in star_field(rng, stars, 20.0)]
    truth = {i: i for i in range(stars)}
    cc = synthetic_counters(stars, stars, truth, rng, 3)
    q, m, code = fit(cc, stars, stars, field, field, 32, 1)
    assert code == SOLVED and m == stars and q == (QUAT_ONE, 0, 0, 0), (q, m, code)

    # Rotations against a floating-point eigenvector of the same data
    worst_float = 0
    worst_truth = 0
    for trial in range(40):
        count = rng.choice((8, 12, 16, 24, 32))
        field = star_field(rng, count + 4, 20.0)
        turn = random_rotation(rng, rng.uniform(0.0, 2.0))
        seen = observe(field, turn)
        previous = [to_q17(v) for v in field[:count]]
        current = [to_q17(v) for v in seen[4:] + seen[:4]][:count]
        truth = {i: i + 4 for i in range(count - 4)}
        cc = synthetic_counters(count, stars, truth, rng, 1)
        q, m, code = fit(cc, count, stars, current, previous, 32, 1)
        assert code == SOLVED and m == len(truth), (trial, q, m, code)
        pairs, _ = correspondences(scan(cc, count, stars), stars)
        reference = float_solution(pairs, current, previous)
        error = max(abs(q[a] - reference[a] * QUAT_ONE) for a in range(4))
        worst_float = max(worst_float, error)
        sign = 1 if turn[0] >= 0 else -1
        error = max(abs(q[a] - sign * turn[a] * QUAT_ONE) for a in range(4))
        worst_truth = max(worst_truth, error)
        assert abs(q[0] ** 2 + q[1] ** 2 + q[2] ** 2 + q[3] ** 2 - QUAT_ONE ** 2) < 8 * QUAT_ONE
    assert worst_float <= 4, worst_float
    assert worst_truth <= 1024, worst_truth
    print(f"largest error against the floating-point eigenvector: {worst_float:.2f} LSB")
    print(f"largest error against the true rotation: {worst_truth:.1f} LSB")

    # Failure codes
    previous = [to_q17(v) for v in star_field(rng, 8, 20.0)]
    cc = synthetic_counters(8, stars, {0: 0, 1: 1}, rng, 1)
    assert fit(cc, 8, stars, previous, previous, 32, 1)[1:] == (2, FEW_MATCHES)
    cc = synthetic_counters(8, stars, {i: i for i in range(8)}, rng, 1)
    cc[0] += 20
    moved = list(previous)
    moved[0] = previous[7]
    moved[7] = previous[0]
    assert fit(cc, 8, stars, moved, previous, 32, 1)[2] == TRIANGLE_FAILED
    assert fit(cc, 8, stars, previous, previous, 32, 0) == ((0, 0, 0, 0), 0, NO_PREVIOUS)

    for n in (24, 32, 40):
        print(f"worst case N = {n}: {worst_case_cycles(n)} cycles")
    print("model.fit self-test passed")
    return 0


if __name__ == "__main__":
    sys.exit(self_test())
