import math

N = 8
HISTORY = 256 // N
STAGES = N.bit_length() - 1
FRAME_SIZES = (8, 16, 32)
CARRIERS = 4
CARRIER_POINTS = 16
POINTS = CARRIERS * CARRIER_POINTS
MIN_WINDOW = 256 // N           # a window lasts at least 256 cycles
MAX_HIST = HISTORY - 2
HIST_FIELD = 0x1F
TAPS = 8
BASIS_WORDS = 256
SAMPLE_BITS = 12
RESET_MAP = (3, 2, 1, 0)
RESET_EDGE = 0x04000000


# NUMBER OPERATORS

def rnd1(value):
    return (value + 1) >> 1


def rsr(value, shift):
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value << -shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def to_signed(value, width):
    value = to_unsigned(value, width)
    if value >> (width - 1):
        return value - (1 << width)
    return value


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def pack_pair(high, low, width):
    return (to_unsigned(high, width) << width) | to_unsigned(low, width)


def pack_sample(i, q):
    if not (fits(i, SAMPLE_BITS) and fits(q, SAMPLE_BITS)):
        raise ValueError("sample (%d, %d) is not 12-bit" % (i, q))
    # Choice: the 24-bit sample word is {i[11:0], q[11:0]}, I high as in every other word.
    return pack_pair(i, q, SAMPLE_BITS)


def unpack_sample(word):
    return to_signed(word >> SAMPLE_BITS, SAMPLE_BITS), to_signed(word, SAMPLE_BITS)


# FFT

def bitrev(value, bits):
    return int(format(value, "0%db" % bits)[::-1], 2)


def twiddle_table():
    table = []
    for m in range(32):
        angle = 2 * math.pi * m / 32
        table.append((math.floor(16384 * math.cos(angle) + 0.5),
                      math.floor(-16384 * math.sin(angle) + 0.5)))
    return table


TWIDDLE = tuple(twiddle_table())


def complex_multiply(value, twiddle):
    ar, ai = value
    tr, ti = twiddle
    return rsr(ar * tr - ai * ti, 14), rsr(ar * ti + ai * tr, 14)


def butterfly(data, size):
    half = size // 2
    result = []
    for base in range(0, len(data), size):
        upper = data[base:base + half]
        lower = data[base + half:base + size]
        result += [(rnd1(a[0] + b[0]), rnd1(a[1] + b[1])) for a, b in zip(upper, lower)]
        result += [(rnd1(a[0] - b[0]), rnd1(a[1] - b[1])) for a, b in zip(upper, lower)]
    return result


def rotate_minus_j(data, size):
    result = []
    for position, (re, im) in enumerate(data):
        if position % size >= 3 * size // 4:
            result.append((im, -re))
        else:
            result.append((re, im))
    return result


def apply_twiddles(data, size):
    quarter = size // 4
    step = 32 // size
    result = []
    for position, value in enumerate(data):
        u = position % size
        power = (u % quarter) * (0, 2, 1, 3)[u // quarter]
        result.append(complex_multiply(value, TWIDDLE[(power * step) % 32]))
    return result


def fft_stages(x):
    """Every intermediate frame, in position order, from the scaled input to the output."""
    size = len(x)
    if size not in FRAME_SIZES:
        raise ValueError("a frame holds 8, 16 or 32 samples, not %d" % size)
    stages = size.bit_length() - 1
    for i, q in x:
        if not (fits(i, SAMPLE_BITS) and fits(q, SAMPLE_BITS)):
            raise ValueError("sample (%d, %d) is not 12-bit" % (i, q))
    data = [(i << 3, q << 3) for i, q in x]
    steps = [data]
    for stage in range(stages):
        block = size >> stage
        data = butterfly(data, block)
        steps.append(data)
        if stage % 2 == 0 and stage + 1 < stages:
            data = rotate_minus_j(data, block)
            steps.append(data)
        if stage % 2 == 1 and block * 2 > 4:
            data = apply_twiddles(data, block * 2)
            steps.append(data)
    return steps


def fft_frame(x):
    output = fft_stages(x)[-1]
    bits = len(output).bit_length() - 1
    bins = [None] * len(output)
    for position, value in enumerate(output):
        bins[bitrev(position, bits)] = value
    return bins


# CROSS-CORRELATOR

def cross_term(own, received):
    ar, ai = own
    br, bi = received
    return ar * br - ai * bi, ar * bi + ai * br


def power_term(own):
    return own[0] * own[0] + own[1] * own[1]


# STATISTICS

class Window(list):
    """One closed window: a list of four carriers, each {"cross": [(i, q)] * N, "power": [p] * N}."""

    def __init__(self, index, carriers):
        super().__init__(carriers)
        self.index = index
        self.slot = index % HISTORY

    def address(self, k):
        return (self.slot << STAGES) | k

    def cross_word(self, c, k):
        cross_i, cross_q = self[c]["cross"][k]
        return pack_pair(cross_i, cross_q, 32)

    def power_word(self, c, k):
        return to_unsigned(self[c]["power"][k], 32)


def statistics_reads(newest, hs):
    """The reads of one job in issue order, as (window index, bin)."""
    reads = []
    for pair in range(N // 2 + 1):
        for age in range(hs):
            reads.append((newest - age, pair))
            if pair not in (0, N // 2):
                reads.append((newest - age, (N - pair) % N))
    return reads


# RESPONSE POINTS

def point_bin(g):
    return ((g % CARRIER_POINTS - 8) * N // CARRIER_POINTS) % N


def point_carrier(g):
    return g // CARRIER_POINTS


def bin_points(k):
    """The points j of a carrier that bin k gives, in increasing order."""
    signed = k if k < N // 2 else k - N
    span = CARRIER_POINTS // N
    return list(range(span * signed + 8, span * signed + 8 + span))


# SOLVER

def reciprocal(denominator):
    exponent = denominator.bit_length() - 1
    if exponent >= 23:
        mantissa = denominator >> (exponent - 23)
    else:
        mantissa = denominator << (23 - exponent)
    return exponent, ((1 << 47) - 1) // mantissa


def solve_point(cross, denominator):
    """Returns (w_i, w_q, flag) for one response point, w in Q30."""
    if denominator == 0:
        return 0, 0, True
    exponent, inverse = reciprocal(denominator)
    w_i = sat(rsr(cross[0] * inverse, exponent - 6), 32)
    w_q = sat(rsr(cross[1] * inverse, exponent - 6), 32)
    return w_i, w_q, False


def edge_error(w, flag, edge):
    for c in range(CARRIERS - 1):
        left = CARRIER_POINTS * c + CARRIER_POINTS - 1
        right = left + 1
        if flag[left] or flag[right]:
            continue
        for x in range(2):
            if abs(w[left][x] - w[right][x]) > edge:
                return True
    return False


# PROJECTION

def basis_word(coeffs):
    """coeffs[n][g] = (B.i, B.q) in Q15 for taps n = 0..7 and points g = 0..63."""
    words = [0] * BASIS_WORDS
    for q in range(TAPS // 2):
        for g in range(POINTS):
            word = 0
            for half in range(2):
                bi, bq = coeffs[2 * q + half][g]
                if not (fits(bi, 16) and fits(bq, 16)):
                    raise ValueError("basis coefficient (%d, %d) is not Q15" % (bi, bq))
                word |= pack_pair(bq, bi, 16) << (32 * half)
            words[(q << 6) | g] = word
    return words


def basis_coefficients(words):
    coeffs = [[None] * POINTS for _ in range(TAPS)]
    for q in range(TAPS // 2):
        for g in range(POINTS):
            word = words[(q << 6) | g]
            for half in range(2):
                part = word >> (32 * half)
                coeffs[2 * q + half][g] = (to_signed(part, 16), to_signed(part >> 16, 16))
    return coeffs


def w18(value):
    return sat(rsr(value, 14), 18)


def tap_round(accumulator):
    return sat(rsr(accumulator, 24), 8)


def project(w, coeffs):
    narrow = [(w18(w_i), w18(w_q)) for w_i, w_q in w]
    taps = []
    for n in range(TAPS):
        acc_i = 0
        acc_q = 0
        for g in range(POINTS):
            bi, bq = coeffs[n][g]
            wi, wq = narrow[g]
            acc_i += bi * wi - bq * wq
            acc_q += bi * wq + bq * wi
        assert fits(acc_i, 42) and fits(acc_q, 42)
        taps.append((tap_round(acc_i), tap_round(acc_q)))
    return taps


def taps_word(taps):
    word = 0
    for n, (t_i, t_q) in enumerate(taps):
        word |= pack_pair(t_q, t_i, 8) << (16 * n)
    return word


# REGISTER RULES

def is_involution(map):
    if len(map) != CARRIERS or any(m not in range(CARRIERS) for m in map):
        return False
    return all(map[map[c]] == c for c in range(CARRIERS))


def map_from_register(value):
    return tuple((value >> (2 * j)) & 3 for j in range(CARRIERS))


def map_register(map):
    return sum(m << (2 * j) for j, m in enumerate(map))


# Choice: bits above a register's field are ignored and the rule is applied to the field.
def map_write_ok(value, enable=False, busy=False):
    return not (enable or busy) and is_involution(map_from_register(value))


def window_write_ok(w, enable=False, busy=False):
    return not (enable or busy) and (w & 0xFF) >= MIN_WINDOW


def hist_write_ok(h, enable=False, busy=False):
    return not (enable or busy) and 1 <= (h & HIST_FIELD) <= MAX_HIST


# JOB AND TRACKER

class Job:

    def __init__(self, newest, number, hs):
        self.newest = newest
        self.number = number
        self.hs = hs
        self.slot = number % 4
        self.cross = None           # C_c(b), 38 bits
        self.power = None           # P_c(b), 38 bits
        self.w = []
        self.flag = []
        self.pair_err = False
        self.edge_err = False
        self.zero_den = False
        self.passed = True
        self.taps = []
        self.taps_word = 0
        self.history_words = []
        self.slot_words = {}


class Tracker:

    def __init__(self, map=RESET_MAP, window=MIN_WINDOW, shift=4, hist=4, edge=RESET_EDGE, basis=None):
        # Any map is accepted so that a test can make the pair check fail. The MAP register
        # refuses a map that is not an involution.
        if len(map) != CARRIERS or any(m not in range(CARRIERS) for m in map):
            raise ValueError("map %r" % (map,))
        if not MIN_WINDOW <= window <= 255:
            raise ValueError("window %d" % window)
        if not 0 <= shift <= 15:
            raise ValueError("shift %d" % shift)
        if not 1 <= hist <= MAX_HIST:
            raise ValueError("hist %d" % hist)
        if not 0 <= edge < (1 << 32):
            raise ValueError("edge %d" % edge)
        self.map = tuple(map)
        self.window = window
        self.shift = shift
        self.hist = hist
        self.edge = edge
        self.basis = list(basis) if basis is not None else [0] * BASIS_WORDS
        if len(self.basis) != BASIS_WORDS:
            raise ValueError("basis holds %d words" % BASIS_WORDS)
        self.coeffs = basis_coefficients(self.basis)
        self.windows = []
        self.frames = 0
        self.pending = [[] for _ in range(CARRIERS)]
        self.acc = [[[0, 0, 0] for _ in range(N)] for _ in range(CARRIERS)]

    def feed(self, samples):
        if len(samples) != CARRIERS or len({len(run) for run in samples}) != 1:
            raise ValueError("samples must hold four runs of equal length")
        for c in range(CARRIERS):
            self.pending[c].extend(samples[c])
        while len(self.pending[0]) >= N:
            frames = []
            for c in range(CARRIERS):
                frames.append(fft_frame(self.pending[c][:N]))
                del self.pending[c][:N]
            self.accumulate(frames)

    def accumulate(self, bins):
        first = self.frames % self.window == 0
        last = self.frames % self.window == self.window - 1
        for c in range(CARRIERS):
            mirror = bins[self.map[c]]
            for k in range(N):
                own = bins[c][k]
                cross_i, cross_q = cross_term(own, mirror[(N - k) % N])
                terms = (cross_i, cross_q, power_term(own))
                acc = self.acc[c][k]
                for x in range(3):
                    term = terms[x] >> self.shift
                    acc[x] = sat(term if first else acc[x] + term, 32)
        self.frames += 1

        # Choice: the window closes with its last frame, although the RTL needs N + D_FFT more samples.
        if last:
            carriers = []
            for c in range(CARRIERS):
                carriers.append({
                    "cross": [(acc[0], acc[1]) for acc in self.acc[c]],
                    "power": [acc[2] for acc in self.acc[c]],
                })
            self.windows.append(Window(len(self.windows), carriers))

    def job(self, newest, number=None):
        # Choice: without a job number the job is numbered newest, as with one job per window.
        if not 0 <= newest < len(self.windows):
            raise IndexError("window %d has not closed" % newest)
        result = Job(newest, newest if number is None else number, min(self.hist, newest + 1))

        # statistics read
        cross = [[[0, 0] for _ in range(N)] for _ in range(CARRIERS)]
        power = [[0] * N for _ in range(CARRIERS)]
        for index, k in statistics_reads(newest, result.hs):
            window = self.windows[index]
            for c in range(CARRIERS):
                cross[c][k][0] += window[c]["cross"][k][0]
                cross[c][k][1] += window[c]["cross"][k][1]
                power[c][k] += window[c]["power"][k]
        assert all(fits(value, 38) for carrier in cross for pair in carrier for value in pair)
        result.cross = [[tuple(value) for value in carrier] for carrier in cross]
        result.power = power

        # solver and pair check
        for g in range(POINTS):
            c = point_carrier(g)
            b = point_bin(g)
            m = self.map[c]
            mirror_bin = (N - b) % N
            denominator = power[c][b] + power[m][mirror_bin]
            assert 0 <= denominator < (1 << 39)
            w_i, w_q, flag = solve_point(result.cross[c][b], denominator)
            result.w.append((w_i, w_q))
            result.flag.append(flag)
            if result.cross[c][b] != result.cross[m][mirror_bin]:
                result.pair_err = True

        # checks and projection
        result.edge_err = edge_error(result.w, result.flag, self.edge)
        result.zero_den = any(result.flag)
        result.passed = not (result.pair_err or result.edge_err)
        result.taps = project(result.w, self.coeffs)
        result.taps_word = taps_word(result.taps)

        # Choice: every job writes its points to the history, also one whose checks fail.
        result.history_words = [pack_pair(w_i, w_q, 32) for w_i, w_q in result.w]
        result.slot_words = {(result.slot << 6) | g: word for g, word in enumerate(result.history_words)}
        return result

    def jobs_for_long_windows(self):
        return [self.job(newest) for newest in range(len(self.windows))]
