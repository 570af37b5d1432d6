"""Bit-true reference model of the ABALONE-DPD datapath and adaptation."""

TERMS = 26
SLOTS = 1024
RECIP_GAIN = 39797
COEF_ONE = 4096
COEF_MAX = 8191
RESET_THRESHOLDS = tuple(4096 * k for k in range(1, 8))
RESET_LAMBDA = 0x400
RESET_LOOP_DELAY = 0
RESET_SWEEPS = 4

LANE_ROWS = {
    1: [list(range(TERMS))],
    2: [[0, 3, 4, 7, 8, 11, 12, 15, 16, 19, 20, 23, 24],
        [1, 2, 5, 6, 9, 10, 13, 14, 17, 18, 21, 22, 25]],
    3: [[0, 5, 6, 11, 12, 17, 18, 23, 24],
        [1, 4, 7, 10, 13, 16, 19, 22, 25],
        [2, 3, 8, 9, 14, 15, 20, 21]],
}


class RangeError(Exception):
    pass


def signed_range(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise RangeError("%s = %d does not fit %d bits signed" % (what, value, bits))
    return value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def cshr(a, n):
    return (a[0] >> n, a[1] >> n)


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def conj(a):
    return (a[0], -a[1])


# magnitude and phasor

def magnitude_phasor(i, q):
    fold = i < 0
    x = (-i if fold else i) << 3
    y = (-q if fold else q) << 3
    directions = []
    for k in range(16):
        down = y >= 0
        directions.append(down)
        if down:
            x, y = x + (y >> k), y - (x >> k)
        else:
            x, y = x - (y >> k), y + (x >> k)
        signed_range(x, 21, "vectoring x")
        signed_range(y, 21, "vectoring y")
    r = (x * RECIP_GAIN) >> 19

    px, py = RECIP_GAIN, 0
    for k in range(16):
        if directions[k]:
            px, py = px - (py >> k), py + (px >> k)
        else:
            px, py = px + (py >> k), py - (px >> k)
        signed_range(px, 18, "phasor x")
        signed_range(py, 18, "phasor y")
    u = (px >> 2, py >> 2)
    if fold:
        u = (-u[0], -u[1])

    if i == 0 and q == 0:
        u = (0, 0)
    return r, u


def region(r, thresholds):
    return sum(1 for t in thresholds if t <= r)


# region table

class Table:
    def __init__(self, thresholds, a, b, c24, c25):
        self.thresholds = tuple(thresholds)
        self.a = a
        self.b = b
        self.c24 = c24
        self.c25 = c25

    def key(self):
        return (self.thresholds, repr(self.a), repr(self.b), self.c24, self.c25)


def identity_coefs():
    return [(COEF_ONE, 0)] + [(0, 0)] * (TERMS - 1)


def build_table(coefs, thresholds):
    a = []
    b = []
    for m in range(3):
        slope = coefs[8 * m]
        ramp_sum = (0, 0)
        a_tap = [(0, 0)]
        b_tap = [slope]
        for j in range(1, 8):
            c = coefs[8 * m + j]
            slope = cadd(slope, c)
            ramp_sum = cadd(ramp_sum, (c[0] * thresholds[j - 1], c[1] * thresholds[j - 1]))
            a_tap.append((sat((2048 - ramp_sum[0]) >> 12, 18), sat((2048 - ramp_sum[1]) >> 12, 18)))
            b_tap.append((signed_range(slope[0], 18, "b"), signed_range(slope[1], 18, "b")))
        a.append(a_tap)
        b.append(b_tap)
    return Table(thresholds, a, b, coefs[24], coefs[25])


def identity_table():
    return build_table(identity_coefs(), RESET_THRESHOLDS)


# real-time path

class RealTimePath:
    """Tap history and output of one stream; a gap of two or more invalid samples clears the history."""

    def __init__(self):
        self.history = [((0, 0), 0, (0, 0)), ((0, 0), 0, (0, 0))]

    def step(self, i, q, env, valid, table):
        sample = (i, q) if valid else (0, 0)
        r, u = magnitude_phasor(*sample)
        taps = [(sample, r, u)] + self.history
        self.history = [taps[0], taps[1]]
        return output(taps, env, table) if valid else (0, 0)

    def peek(self, i, q, env, valid, table):
        sample = (i, q) if valid else (0, 0)
        r, u = magnitude_phasor(*sample)
        taps = [(sample, r, u)] + self.history
        return output(taps, env, table) if valid else (0, 0)


def output(taps, env, table):
    acc = (0, 0)
    for m, (s, r, u) in enumerate(taps):
        j = region(r, table.thresholds)
        acc = cadd(acc, cmul(table.a[m][j], u))
        gain = cmul(table.b[m][j], s)
        acc = cadd(acc, (gain[0] << 2, gain[1] << 2))
    s0, u0 = taps[0][0], taps[0][2]
    phi24 = ((env * u0[0]) >> 9, (env * u0[1]) >> 9)
    phi25 = ((env * s0[0]) >> 10, (env * s0[1]) >> 10)
    supply24 = cmul(table.c24, phi24)
    supply25 = cmul(table.c25, phi25)
    acc = cadd(acc, (supply24[0] << 2, supply24[1] << 2))
    acc = cadd(acc, (supply25[0] << 2, supply25[1] << 2))
    return (sat((acc[0] + 8192) >> 14, 16), sat((acc[1] + 8192) >> 14, 16))


def run_stream(records, table):
    """records: (i, q, env, valid); returns the dac output of each, history starting at zero."""
    path = RealTimePath()
    return [path.step(i, q, env, valid, table) for (i, q, env, valid) in records]


# capture

def capture_slots(reference, envelope, feedback):
    """reference: dac (I, Q) per slot, envelope: dac_env, feedback: fb (I, Q) already aligned by D."""
    slots = []
    for k in range(SLOTS):
        slots.append((reference[k], envelope[k] >> 2, feedback[k]))
    return slots


def pack_capture(slots):
    """Returns the four macro images (ref0, ref1, fb0, fb1), 256 words of 64 bits each."""
    images = {name: [0] * 256 for name in ("ref0", "ref1", "fb0", "fb1")}
    for k, (x, e8, y) in enumerate(slots):
        half = k >> 9
        address = (k >> 1) & 255
        shift = 32 if k & 1 else 0
        ref_slot = (x[0] & 0xFFFF) | ((x[1] & 0xFFFF) << 16)
        fb_slot = (y[0] & 0xFFF) | ((y[1] & 0xFFF) << 12) | ((e8 & 0xFF) << 24)
        images["ref%d" % half][address] |= ref_slot << shift
        images["fb%d" % half][address] |= fb_slot << shift
    return images


def unpack_capture(images):
    slots = []
    for k in range(SLOTS):
        half = k >> 9
        address = (k >> 1) & 255
        shift = 32 if k & 1 else 0
        ref_slot = (images["ref%d" % half][address] >> shift) & 0xFFFFFFFF
        fb_slot = (images["fb%d" % half][address] >> shift) & 0xFFFFFFFF
        x = (to_signed(ref_slot, 16), to_signed(ref_slot >> 16, 16))
        y = (to_signed(fb_slot, 12), to_signed(fb_slot >> 12, 12))
        slots.append((x, fb_slot >> 24, y))
    return slots


# correlation

def lane_of_rows(lanes):
    owner = {}
    for lane, rows in enumerate(LANE_ROWS[lanes]):
        for row in rows:
            owner[row] = lane
    return owner


def entry_map(lanes):
    """(row, col) -> (lane, bank, address); col = 26 is p."""
    placement = {}
    for lane, rows in enumerate(LANE_ROWS[lanes]):
        q = 0
        for row in sorted(rows):
            for col in list(range(row, TERMS)) + [TERMS]:
                if lanes == 1:
                    bank = q >> 7
                elif lanes == 2:
                    bank = 2 * lane + (q >> 7)
                else:
                    bank = lane
                placement[(row, col)] = (lane, bank, q & 127)
                q += 1
    return placement


def terms_of_slot(taps, e8, thresholds):
    """taps: [(y16, r, u)] for slots k, k-1, k-2; returns (phi by term, sorted active terms)."""
    phi = [None] * TERMS
    active = []
    for m, (y16, r, u) in enumerate(taps):
        phi[8 * m] = y16
        active.append(8 * m)
        for t in range(1, region(r, thresholds) + 1):
            excess = r - thresholds[t - 1]
            phi[8 * m + t] = ((excess * u[0]) >> 14, (excess * u[1]) >> 14)
            active.append(8 * m + t)
    e10 = e8 << 2
    y16, u0 = taps[0][0], taps[0][2]
    phi[24] = ((e10 * u0[0]) >> 9, (e10 * u0[1]) >> 9)
    phi[25] = ((e10 * y16[0]) >> 10, (e10 * y16[1]) >> 10)
    active += [24, 25]
    for t in active:
        signed_range(phi[t][0], 17, "term %d" % t)
        signed_range(phi[t][1], 17, "term %d" % t)
    return phi, sorted(active)


class Correlation:
    def __init__(self):
        self.R = {(i, j): (0, 0) for i in range(TERMS) for j in range(i, TERMS)}
        self.p = [(0, 0)] * TERMS
        self.active_counts = []
        self.lane_load = {lanes: [] for lanes in LANE_ROWS}


def correlate(slots, thresholds):
    corr = Correlation()
    owners = {lanes: lane_of_rows(lanes) for lanes in LANE_ROWS}
    zero_tap = ((0, 0), 0, (0, 0))
    history = [zero_tap, zero_tap]
    for (x, e8, y) in slots:
        y16 = (y[0] << 4, y[1] << 4)
        r, u = magnitude_phasor(*y16)
        taps = [(y16, r, u)] + history
        history = [taps[0], taps[1]]
        phi, active = terms_of_slot(taps, e8, thresholds)

        for n, i in enumerate(active):
            for j in active[n:]:
                product = cshr(cmul_conj(phi[i], phi[j]), 11)
                corr.R[(i, j)] = cadd(corr.R[(i, j)], product)
            product = cshr(cmul_conj(phi[i], x), 11)
            corr.p[i] = cadd(corr.p[i], product)

        corr.active_counts.append(len(active))
        for lanes, owner in owners.items():
            load = [0] * lanes
            for n, i in enumerate(active):
                load[owner[i]] += len(active) - n + 1
            corr.lane_load[lanes].append(max(load))

    for value in list(corr.R.values()) + corr.p:
        signed_range(value[0], 32, "R or p entry")
        signed_range(value[1], 32, "R or p entry")
    return corr


# solver

def divround(n, d):
    magnitude = (abs(n) + d // 2) // d
    return -magnitude if n < 0 else magnitude


def clamp_coef(value):
    return max(-COEF_MAX, min(COEF_MAX, value))


class SolverState:
    """Stored coefficients and the threshold set they were solved for; rst_n returns it to this state."""

    def __init__(self):
        self.coefs = identity_coefs()
        self.thresholds = None
        self.valid = False
        self.identity_start = False


def solve(corr, thresholds, lam, sweeps, state):
    if lam <= 0:
        raise ValueError("lambda must be positive")
    thresholds = tuple(thresholds)
    if state.valid and state.thresholds == thresholds:
        previous = list(state.coefs)
        state.identity_start = False
    else:
        previous = identity_coefs()
        state.identity_start = True
    c = list(previous)
    R = corr.R
    p = corr.p
    for _ in range(sweeps):
        for i in range(TERMS):
            n_re = (p[i][0] << 12) + lam * previous[i][0]
            n_im = (p[i][1] << 12) + lam * previous[i][1]
            for j in range(TERMS):
                if j == i:
                    continue
                entry = R[(i, j)] if j > i else conj(R[(j, i)])
                term = cmul(entry, c[j])
                n_re -= term[0]
                n_im -= term[1]
            d = R[(i, i)][0] + lam
            c[i] = (clamp_coef(divround(n_re, d)), clamp_coef(divround(n_im, d)))
    state.coefs = c
    state.thresholds = thresholds
    state.valid = True
    return build_table(c, thresholds)


def coef_register(coef):
    return (coef[0] & 0xFFFF) | ((coef[1] & 0xFFFF) << 16)


# power amplifier

def isqrt(n):
    if n < 0:
        raise ValueError("negative")
    if n == 0:
        return 0
    x = 1 << ((n.bit_length() + 1) // 2)
    while True:
        y = (x + n // x) // 2
        if y >= x:
            return x
        x = y


def round_div(n, d):
    return (2 * n + d) // (2 * d)


class PowerAmplifier:
    """Memoryless envelope-tracking PA: Rapp compression (p = 1) and AM/PM, integers only.

    The saturation level follows the supply, asat = sat_base + sat_slope * env. AM/PM uses the
    half-angle tangent t = A^2 / (pm_divider (A^2 + asat^2)) so cos and sin stay rational.
    fb = round(gain * PA / 16), saturated to 12 bits.
    """

    def __init__(self, sat_base=9000, sat_slope=16, gain=(15, 16), pm_divider=10, linear=False):
        self.sat_base = sat_base
        self.sat_slope = sat_slope
        self.gain = gain
        self.pm_divider = pm_divider
        self.linear = linear

    def feedback(self, i, q, env):
        gain_num, gain_den = self.gain
        if self.linear:
            return (sat(round_div(i * gain_num, 16 * gain_den), 12),
                    sat(round_div(q * gain_num, 16 * gain_den), 12))
        if i == 0 and q == 0:
            return (0, 0)
        power = i * i + q * q
        asat = self.sat_base + self.sat_slope * env
        root = isqrt((asat * asat + power) << 32)
        tn = power
        td = self.pm_divider * (power + asat * asat)
        cos_num = td * td - tn * tn
        sin_num = 2 * tn * td
        norm = td * td + tn * tn
        scale = asat * gain_num << 16
        den = norm * root * gain_den * 16
        re = round_div((i * cos_num - q * sin_num) * scale, den)
        im = round_div((i * sin_num + q * cos_num) * scale, den)
        return (sat(re, 12), sat(im, 12))


# stimulus

class XorShift:
    def __init__(self, seed):
        self.state = (seed & 0xFFFFFFFF) or 1

    def next(self):
        s = self.state
        s ^= (s << 13) & 0xFFFFFFFF
        s ^= s >> 17
        s ^= (s << 5) & 0xFFFFFFFF
        self.state = s
        return s

    def below(self, n):
        return self.next() % n

    def between(self, low, high):
        return low + self.below(high - low + 1)


def tracker_envelope(i, q):
    return min(1023, 64 + ((isqrt(i * i + q * q) * 960) >> 15))


def random_sample(rng, low, high):
    """A sample with magnitude in [low, high], uniform over the annulus, and its envelope."""
    while True:
        i = rng.between(-high, high)
        q = rng.between(-high, high)
        m2 = i * i + q * q
        if low * low <= m2 <= high * high:
            return i, q, tracker_envelope(i, q)
