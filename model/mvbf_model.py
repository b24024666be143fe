#!/usr/bin/env python3
"""Bit-exact reference model of the Silicate-MVBF beamformer engine."""

import argparse
import math
import random
import sys

CHANNELS = 32
SUBARRAY = 8
SUBARRAYS = 25
HALF_WINDOW = 4
STEPS = 35

ENTRY_W = 20
TRIG_W = 16
OUT_W = 24
VECTOR_W = 16
QUOTIENT_W = 40
CORDIC_VECTOR_W = 26
CORDIC_ROTATE_W = 21
CORDIC_ANGLE_W = 19

ONE_V = 1 << 18
ONE_TRIG = 1 << 14
CORDIC_X0 = 159188
AVERAGE_SCALE = 2621

ATAN_V = [51472, 30386, 16055, 8150, 4091, 2047, 1024, 512,
          256, 128, 64, 32, 16, 8, 4, 2]
ATAN_R = [102944, 60771, 32110, 16299, 8181, 4095, 2048, 1024,
          512, 256, 128, 64, 32, 16, 8, 4]

# exchange permutation, P[b] for b = 0..7
P = [0, 2, 4, 1, 6, 3, 7, 5]

TERMS = [(i, j) for i in range(SUBARRAY) for j in range(i, SUBARRAY)]
TERM_INDEX = {term: t for t, term in enumerate(TERMS)}

ID_VALUE = 0x4D564246
LOADING_RESET = 0x0400
KEEP_RESET = 0x0800


class Counters:
    """Saturation and wrap events, for the design-review checks."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.lane_saturations = 0
        self.scale_saturations = 0
        self.largest_matrix = 0


counters = Counters()


# integer primitives

def rne(v, n):
    if n <= 0:
        return v << -n
    q = v >> n
    r = v - (q << n)
    half = 1 << (n - 1)
    if r > half or (r == half and (q & 1)):
        q += 1
    return q


def rne_div(num, den):
    if den <= 0:
        raise ValueError("rne_div needs a positive divisor")
    q, r = divmod(num, den)
    if 2 * r > den or (2 * r == den and (q & 1)):
        q += 1
    return q


def sat(v, w):
    top = (1 << (w - 1)) - 1
    bottom = -(1 << (w - 1))
    return min(max(v, bottom), top)


def wrap(v, w):
    v &= (1 << w) - 1
    if v >> (w - 1):
        v -= 1 << w
    return v


def wrap_counted(v, w):
    result = wrap(v, w)
    if result != v:
        raise OverflowError("CORDIC register of %d bits wraps on %d" % (w, v))
    return result


def bitlen(v):
    return v.bit_length()


# angle unit

def angle(a_pp, a_qp, a_qq):
    if a_qp == 0:
        return ONE_TRIG, 0

    d = a_qq - a_pp
    x = wrap_counted(4 * abs(d), CORDIC_VECTOR_W)
    y = wrap_counted(8 * a_qp if d >= 0 else -8 * a_qp, CORDIC_VECTOR_W)
    z = 0
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_V[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_V[i]
        x = wrap_counted(x, CORDIC_VECTOR_W)
        y = wrap_counted(y, CORDIC_VECTOR_W)
        z = wrap_counted(z, CORDIC_ANGLE_W)

    x, y = CORDIC_X0, 0
    for i in range(16):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_R[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_R[i]
        x = wrap_counted(x, CORDIC_ROTATE_W)
        y = wrap_counted(y, CORDIC_ROTATE_W)
        z = wrap_counted(z, CORDIC_ANGLE_W)

    return sat(rne(x, 4), TRIG_W), sat(rne(y, 4), TRIG_W)


# rotation lane

def lane(u, v, c, s):
    first = rne(c * u - s * v, 14)
    second = rne(s * u + c * v, 14)
    u2 = sat(first, ENTRY_W)
    v2 = sat(second, ENTRY_W)
    if u2 != first:
        counters.lane_saturations += 1
    if v2 != second:
        counters.lane_saturations += 1
    return u2, v2


# eigen engine

def load(terms36):
    A = [[0] * SUBARRAY for _ in range(SUBARRAY)]
    for t, (i, j) in enumerate(TERMS):
        A[i][j] = terms36[t]
        A[j][i] = terms36[t]
    V = [[ONE_V if i == j else 0 for j in range(SUBARRAY)] for i in range(SUBARRAY)]
    return A, V


def exchange(A, V):
    A2 = [[0] * SUBARRAY for _ in range(SUBARRAY)]
    V2 = [[0] * SUBARRAY for _ in range(SUBARRAY)]
    for i in range(SUBARRAY):
        for b in range(SUBARRAY):
            A2[P[i]][P[b]] = A[i][b]
            V2[i][P[b]] = V[i][b]
    return A2, V2


def step(A, V):
    A = [row[:] for row in A]
    V = [row[:] for row in V]

    # angles from the matrix at the start of the step
    trig = []
    for k in range(4):
        p, q = 2 * k, 2 * k + 1
        trig.append(angle(A[p][p], A[q][p], A[q][q]))

    # column pass
    for k in range(4):
        p, q = 2 * k, 2 * k + 1
        c, s = trig[k]
        for i in range(SUBARRAY):
            A[i][p], A[i][q] = lane(A[i][p], A[i][q], c, s)
            V[i][p], V[i][q] = lane(V[i][p], V[i][q], c, s)

    # row pass on the column results
    for k in range(4):
        p, q = 2 * k, 2 * k + 1
        c, s = trig[k]
        for j in range(SUBARRAY):
            A[p][j], A[q][j] = lane(A[p][j], A[q][j], c, s)

    largest = max(abs(value) for row in A for value in row)
    counters.largest_matrix = max(counters.largest_matrix, largest)
    return exchange(A, V)


def jacobi(terms36):
    A, V = load(terms36)
    for _ in range(STEPS):
        A, V = step(A, V)
    return A, V


# covariance unit

def covariance(depth32):
    x = depth32
    terms = []
    for i, j in TERMS:
        terms.append(sum(x[l + i] * x[l + j] for l in range(SUBARRAYS)))
    return terms


def window_sums(terms_per_depth):
    count = len(terms_per_depth)
    sums = []
    for d in range(count):
        first = max(0, d - HALF_WINDOW)
        last = min(count - 1, d + HALF_WINDOW)
        total = [0] * len(TERMS)
        for k in range(first, last + 1):
            for t in range(len(TERMS)):
                total[t] += terms_per_depth[k][t]
        sums.append(total)
    return sums


def load_and_scale(S, loading):
    trace = sum(S[TERM_INDEX[(i, i)]] for i in range(SUBARRAY))
    extra = rne(trace * loading, 19)
    loaded = list(S)
    for i in range(SUBARRAY):
        loaded[TERM_INDEX[(i, i)]] += extra
    trace_loaded = trace + 8 * extra
    zero = trace_loaded == 0
    shift = bitlen(trace_loaded) - 19
    scaled = []
    for value in loaded:
        if shift > 0:
            entry = sat(rne(value, shift), ENTRY_W)
            if entry != rne(value, shift):
                counters.scale_saturations += 1
        else:
            entry = value << -shift
        scaled.append(entry)
    return scaled, zero


def averaged_vector(depth32):
    return [rne(AVERAGE_SCALE * sum(depth32[l + i] for l in range(SUBARRAYS)), 16)
            for i in range(SUBARRAY)]


# weight unit

def weight(A, V, a, keep, zero):
    lc = [max(A[k][k], 1) for k in range(SUBARRAY)]
    lmax = max(lc)
    kept = [k for k in range(SUBARRAY) if (lc[k] << 16) > keep * lmax]
    beta = [sum(V[i][k] for i in range(SUBARRAY)) for k in range(SUBARRAY)]
    g = [sat(rne(sum(V[i][k] * a[i] for i in range(SUBARRAY)), 18), ENTRY_W)
         for k in range(SUBARRAY)]
    u = [rne_div(beta[k] << 16, lc[k]) for k in range(SUBARRAY)]
    N = sum(u[k] * g[k] for k in kept)
    D = sum(u[k] * beta[k] for k in kept)
    if zero or D <= 0:
        return 0
    return sat(rne_div(N << 18, D), OUT_W)


# whole line

def beamform_line(depths, loading, keep, trace_windows=None):
    terms = [covariance(depth) for depth in depths]
    sums = window_sums(terms)
    outputs = []
    for d, depth in enumerate(depths):
        scaled, zero = load_and_scale(sums[d], loading)
        A, V = jacobi(scaled)
        y = weight(A, V, averaged_vector(depth), keep, zero)
        if trace_windows is not None:
            trace_windows.append((scaled, A, V))
        outputs.append(y)
    return outputs


# self checks

def check_permutation():
    position = list(range(SUBARRAY))
    current = list(range(SUBARRAY))
    order = None
    for power in range(1, 8):
        position = [P[b] for b in position]
        if position == list(range(SUBARRAY)):
            order = power
            break
    if order != 7:
        raise AssertionError("P has order %s, not 7" % order)

    # index held at each bank position, pivots are the position pairs
    met = {}
    for step_number in range(7):
        for k in range(4):
            pair = tuple(sorted((current[2 * k], current[2 * k + 1])))
            met[pair] = met.get(pair, 0) + 1
        moved = [0] * SUBARRAY
        for b in range(SUBARRAY):
            moved[P[b]] = current[b]
        current = moved
    pairs = [(i, j) for i in range(SUBARRAY) for j in range(i + 1, SUBARRAY)]
    missing = [pair for pair in pairs if met.get(pair, 0) != 1]
    if missing:
        raise AssertionError("pairs not met exactly once: %s" % missing)

    for b in range(SUBARRAY):
        if abs(P[b] // 2 - b // 2) > 1:
            raise AssertionError("bank %d moves beyond a neighbor pair" % b)
    return True


def off_diagonal_ratio(A):
    off = sum(A[i][j] ** 2 for i in range(SUBARRAY) for j in range(SUBARRAY) if i != j)
    total = sum(A[i][j] ** 2 for i in range(SUBARRAY) for j in range(SUBARRAY))
    return math.sqrt(off / total) if total else 0.0


def random_depth(rng, amplitude=20000):
    return [rng.randint(-amplitude, amplitude) for _ in range(CHANNELS)]


def noise_depth(rng, sigma=4000):
    return [max(-32768, min(32767, int(round(rng.gauss(0, sigma))))) for _ in range(CHANNELS)]


def echo_depth(value):
    return [value] * CHANNELS


def check_convergence(windows, rng):
    """Off-diagonal norm after five sweeps over random full windows."""
    worst = 0.0
    ratios = []
    for _ in range(windows):
        depths = [random_depth(rng) for _ in range(2 * HALF_WINDOW + 1)]
        sums = window_sums([covariance(d) for d in depths])
        scaled, _ = load_and_scale(sums[HALF_WINDOW], LOADING_RESET)
        A, _ = jacobi(scaled)
        ratio = off_diagonal_ratio(A)
        ratios.append(ratio)
        worst = max(worst, ratio)
    ratios.sort()
    return worst, ratios[len(ratios) // 2]


def check_saturation(name, depths, loading, keep):
    counters.clear()
    beamform_line(depths, loading, keep)
    return name, counters.lane_saturations, counters.scale_saturations, counters.largest_matrix


check_permutation()


def main(argv):
    parser = argparse.ArgumentParser(description="MVBF reference model")
    parser.add_argument("--check", action="store_true",
                        help="run the permutation, convergence and saturation checks")
    parser.add_argument("--windows", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)

    print("permutation P = %s: order 7, every pair meets once a sweep" % P)

    rng = random.Random(args.seed)
    depths = [random_depth(rng) for _ in range(5)]
    print("angle(300000, 10000, 200000) = %s" % (angle(300000, 10000, 200000),))
    print("angle(200000, 10000, 300000) = %s" % (angle(200000, 10000, 300000),))
    print("lane(100000, -50000, 11585, 11585) = %s" % (lane(100000, -50000, 11585, 11585),))
    print("averaged vector of depth 0 = %s" % averaged_vector(depths[0]))
    print("random line of 5 depths, loading 0x%04x keep 0x%04x: %s"
          % (LOADING_RESET, KEEP_RESET, beamform_line(depths, LOADING_RESET, KEEP_RESET)))

    if not args.check:
        return 0

    failed = False
    worst, median = check_convergence(args.windows, rng)
    print("R2: off-diagonal norm / norm after 5 sweeps over %d random windows: "
          "median %.2e, worst %.2e" % (args.windows, median, worst))
    if worst > 1e-3:
        print("R2: FAIL, off-diagonal norm is not small")
        failed = True

    cases = []
    for value in (32767, -32768, 1000, 181, 7):
        cases.append(("coherent echo %d, loading 0x%04x" % (value, LOADING_RESET),
                      [echo_depth(value)] * 9, LOADING_RESET))
    # trace after scaling within 8 LSB of 2^19, eigenvalue equal to the trace
    cases.append(("coherent echo 24715, loading 0", [echo_depth(24715)] * 9, 0))
    cases.append(("coherent echo 181, loading 0", [echo_depth(181)] * 9, 0))
    for sigma in (1000, 4000, 12000):
        for loading in (LOADING_RESET, 3277):
            cases.append(("noise sigma %d, loading 0x%04x" % (sigma, loading),
                          [noise_depth(rng, sigma) for _ in range(9)], loading))
    for name, line, loading in cases:
        _, lane_sat, scale_sat, largest = check_saturation(name, line, loading, KEEP_RESET)
        print("R1: %-40s lane saturations %d, scale saturations %d, largest |A| %d"
              % (name, lane_sat, scale_sat, largest))
        if lane_sat or scale_sat:
            failed = True

    print("MODEL CHECK %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
