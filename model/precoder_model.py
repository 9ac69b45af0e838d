"""Bit-exact reference model of the precoder partition and top."""

import math

# CONSTANTS

FRAME_BEATS = 8
ANTENNAS = 32
MAX_VECTORS = 8
JACOBI_SWEEPS = 4
START_RE = 0x8F3A5C61
START_IM = 0x3C95E4B7
RSQRT_SEED_BITS = 6
GAIN_CAP_Q14 = 4 << 14
NORM_FLOOR = 16


def bitlen(x):
    return int(x).bit_length()


def mag(x):
    return x if x >= 0 else -x - 1


def clamp(x, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, x))


def clamp_sym(x, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top, min(top, x))


def wrap16(x):
    x &= 0xFFFF
    return x - 0x10000 if x & 0x8000 else x


def shift_right(x, n):
    """Arithmetic shift; a negative count shifts left."""
    return x >> n if n >= 0 else x << -n


def round_shift(x, n):
    """Round half up, then arithmetic shift right by n >= 1."""
    return (x + (1 << (n - 1))) >> n if n > 0 else x << -n


# RECIPROCAL SQUARE ROOT

def rsqrt_seed(index):
    return min((1 << 17) - 1, int(round(65536.0 / math.sqrt((index + 0.5) / 64.0))))


RSQRT_SEEDS = [rsqrt_seed(i) for i in range(64)]


def rsqrt(x):
    """Return (y, s) with 1/sqrt(x) ~= y * 2**(-32 - s); y in [2**16, 2**17)."""
    assert x > 0
    s = (bitlen(x) - 31) // 2
    m = shift_right(x, 2 * s)
    assert (1 << 30) <= m < (1 << 32)
    m18 = m >> 14
    y = RSQRT_SEEDS[m >> 26]
    for _ in range(2):
        y2 = (y * y) >> 16
        my2 = (m18 * y2) >> 18
        e = (3 << 16) - my2
        y = (y * e) >> 17
    y = min(y, (1 << 17) - 1)
    return y, s, m18


def isqrt_fixed(x):
    """sqrt(x) as (value, shift): sqrt(x) ~= value * 2**shift, from the rsqrt unit."""
    y, s, m18 = rsqrt(x)
    return m18 * y, s - 18


# COMPLEX HELPERS (pairs of ints)

def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj_a(a, b):
    """conj(a) * b"""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def split_beat(word):
    elements = []
    for k in range(4):
        lane = (word >> (32 * k)) & 0xFFFFFFFF
        re = lane & 0xFFFF
        im = lane >> 16
        elements.append((re - 0x10000 if re & 0x8000 else re,
                         im - 0x10000 if im & 0x8000 else im))
    return elements


def join_beat(elements):
    word = 0
    for k, (re, im) in enumerate(elements):
        word |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * k)
    return word


def beats_to_vector(beats):
    vector = []
    for word in beats:
        vector.extend(split_beat(word))
    return vector


def vector_to_beats(vector):
    return [join_beat(vector[4 * b:4 * b + 4]) for b in range(len(vector) // 4)]


# COVARIANCE LAYOUT

def upper_pairs():
    return [(i, j) for i in range(ANTENNAS) for j in range(i + 1, ANTENNAS)]


UPPER_PAIRS = upper_pairs()


def start_vector(index):
    u = []
    for n in range(ANTENNAS):
        re_bit = (START_RE >> ((n + 7 * index) % 32)) & 1
        im_bit = (START_IM >> ((n + 13 * index) % 32)) & 1
        u.append((-16384 if re_bit else 16384, -16384 if im_bit else 16384))
    return u


# PARTITION

class Partition:
    def __init__(self, cov_shift=8, lanczos_steps=8, breakdown_level=0x10, null_level=0x800,
                 gain_cap_q14=GAIN_CAP_Q14, saturate=False):
        self.cov_shift = cov_shift
        self.lanczos_steps = lanczos_steps
        self.breakdown_level = breakdown_level
        self.null_level = null_level
        self.gain_cap_q14 = gain_cap_q14
        self.saturate = saturate
        self.shadow_diag = [0] * ANTENNAS
        self.shadow_off = {pair: (0, 0) for pair in UPPER_PAIRS}
        self.snapshots = 0
        self.basis = []
        self.q = []
        self.alpha = []
        self.beta = []
        self.ritz_values = []
        self.kept = 0
        self.last_snapshots = 0

    # snapshot accumulation into the shadow bank
    def snapshot(self, s):
        first = self.snapshots == 0
        shift = self.cov_shift
        for i in range(ANTENNAS):
            term = (s[i][0] * s[i][0] + s[i][1] * s[i][1]) >> shift
            old = 0 if first else self.shadow_diag[i]
            self.shadow_diag[i] = min(old + term, (1 << 31) - 1)
        for (i, j) in UPPER_PAIRS:
            product = cmul_conj_a(s[i], s[j])
            old = (0, 0) if first else self.shadow_off[(i, j)]
            self.shadow_off[(i, j)] = (clamp(old[0] + (product[0] >> shift), 32),
                                       clamp(old[1] + (product[1] >> shift), 32))
        self.snapshots = min(self.snapshots + 1, 0xFFFF)

    # window end: swap and run
    def window_end(self):
        self.last_snapshots = self.snapshots
        empty = self.snapshots == 0
        diag = list(self.shadow_diag)
        off = dict(self.shadow_off)
        self.snapshots = 0
        if empty or max(diag) == 0:
            self.basis, self.q, self.alpha, self.beta = [], [], [], []
            self.ritz_values, self.kept = [], 0
            return
        self.run(diag, off)

    def normalized(self, diag, off):
        top = max(diag)
        shift = max(0, bitlen(top) - 17)
        r_diag = [clamp(d >> shift, 18) for d in diag]
        r_off = {pair: (clamp(v[0] >> shift, 18), clamp(v[1] >> shift, 18)) for pair, v in off.items()}
        return r_diag, r_off, top >> shift

    @staticmethod
    def matvec(r_diag, r_off, v):
        w = [[0, 0] for _ in range(ANTENNAS)]
        for i in range(ANTENNAS):
            w[i][0] += r_diag[i] * v[i][0]
            w[i][1] += r_diag[i] * v[i][1]
        for (i, j) in UPPER_PAIRS:
            rij = r_off[(i, j)]
            a = cmul(rij, v[j])
            b = cmul_conj_a(rij, v[i])
            w[i][0] += a[0]
            w[i][1] += a[1]
            w[j][0] += b[0]
            w[j][1] += b[1]
        return [tuple(x) for x in w]

    @staticmethod
    def block_normalize(w):
        top = 0
        for re, im in w:
            top |= mag(re) | mag(im)
        e = max(0, bitlen(top) - 14)
        return [(re >> e, im >> e) for re, im in w], e

    @staticmethod
    def orthogonalize(w18, basis):
        """Modified Gram-Schmidt against every stored vector; returns coefficients."""
        coefficients = []
        for v in basis:
            acc = [0, 0]
            for n in range(ANTENNAS):
                p = cmul_conj_a(v[n], w18[n])
                acc[0] += p[0]
                acc[1] += p[1]
            h = (clamp(acc[0] >> 15, 18), clamp(acc[1] >> 15, 18))
            coefficients.append(h)
            for n in range(ANTENNAS):
                p = cmul(h, v[n])
                w18[n] = (w18[n][0] - (p[0] >> 15), w18[n][1] - (p[1] >> 15))
        return coefficients

    @staticmethod
    def norm2(w18):
        return sum(re * re + im * im for re, im in w18)

    def breakdown(self, b2, e, ref):
        if b2 == 0:
            return True
        return (b2 << (2 * e)) < ((self.breakdown_level * ref * ref) << 14)

    @staticmethod
    def unit_vector(w18, b2):
        y, s, _ = rsqrt(b2)
        v = []
        for re, im in w18:
            v.append((clamp_sym(round_shift(re * y, 17 + s), 16),
                      clamp_sym(round_shift(im * y, 17 + s), 16)))
        return v

    def run(self, diag, off):
        r_diag, r_off, ref = self.normalized(diag, off)
        steps = max(1, min(MAX_VECTORS, self.lanczos_steps))
        basis, alpha, beta = [], [], []
        starts = 0

        def start():
            nonlocal starts
            w = self.matvec(r_diag, r_off, start_vector(starts))
            starts += 1
            w18, e = self.block_normalize(w)
            self.orthogonalize(w18, basis)
            b2 = self.norm2(w18)
            if self.breakdown(b2, e, ref):
                return False
            basis.append(self.unit_vector(w18, b2))
            return True

        if start():
            while True:
                j = len(basis)
                w = self.matvec(r_diag, r_off, basis[-1])
                w18, e = self.block_normalize(w)
                h = self.orthogonalize(w18, basis)
                alpha.append(h[-1][0] << e)
                if j == steps:
                    break
                b2 = self.norm2(w18)
                if not self.breakdown(b2, e, ref):
                    root, shift = isqrt_fixed(b2)
                    beta.append(shift_right(root, -(shift + e)))
                    basis.append(self.unit_vector(w18, b2))
                    continue
                beta.append(0)
                if not start():
                    beta.pop()
                    break
        self.basis, self.alpha, self.beta = basis, alpha, beta
        self.ritz(len(basis), alpha, beta)

    # Ritz step: cyclic Jacobi on the tridiagonal matrix
    def ritz(self, k, alpha, beta):
        if k == 0:
            self.q, self.ritz_values, self.kept = [], [], 0
            return
        t = [[0] * k for _ in range(k)]
        for i in range(k):
            t[i][i] = alpha[i]
        for i in range(k - 1):
            t[i][i + 1] = beta[i]
            t[i + 1][i] = beta[i]
        top = 0
        for row in t:
            for x in row:
                top |= mag(x)
        e = max(0, bitlen(top) - 14)
        a = [[x >> e for x in row] for row in t]
        s = [[(1 << 16) if i == j else 0 for j in range(k)] for i in range(k)]
        for _ in range(JACOBI_SWEEPS):
            for p in range(k - 1):
                for q in range(p + 1, k):
                    if a[p][q] == 0:
                        continue
                    c, sn = self.rotation(a[p][p], a[q][q], a[p][q])
                    for m in range(k):
                        ap, aq = a[m][p], a[m][q]
                        a[m][p] = clamp(round_shift(c * ap - sn * aq, 16), 18)
                        a[m][q] = clamp(round_shift(sn * ap + c * aq, 16), 18)
                    for m in range(k):
                        ap, aq = a[p][m], a[q][m]
                        a[p][m] = clamp(round_shift(c * ap - sn * aq, 16), 18)
                        a[q][m] = clamp(round_shift(sn * ap + c * aq, 16), 18)
                    a[p][q] = 0
                    a[q][p] = 0
                    for m in range(k):
                        sp, sq = s[m][p], s[m][q]
                        s[m][p] = clamp(round_shift(c * sp - sn * sq, 16), 18)
                        s[m][q] = clamp(round_shift(sn * sp + c * sq, 16), 18)
        values = [a[i][i] for i in range(k)]
        largest = max(values)
        keep = [i for i in range(k) if largest > 0 and (values[i] << 16) >= self.null_level * largest]
        q = [[0] * k for _ in range(k)]
        for i in range(k):
            for j in range(k):
                acc = sum(s[i][m] * s[j][m] for m in keep)
                q[i][j] = clamp(round_shift(acc, 16), 18)
        self.q, self.ritz_values, self.kept = q, values, len(keep)

    @staticmethod
    def rotation(app, aqq, apq):
        d = aqq - app
        b = 2 * apq
        y1, s1, _ = rsqrt(d * d + b * b)
        cos2 = (abs(d) * y1) >> (16 + s1)
        sin2 = ((b if d >= 0 else -b) * y1) >> (16 + s1)
        u = ((1 << 16) + cos2) >> 1
        y2, s2, _ = rsqrt(u)
        c = (u * y2) >> (24 + s2)
        sn = (sin2 * y2) >> (25 + s2)
        return c, sn

    # projector and regularizer for one column
    def project(self, x):
        nx = sum(re * re + im * im for re, im in x)
        k = len(self.basis)
        if self.kept == 0 or k == 0:
            xp = [(re << 14, im << 14) for re, im in x]
        else:
            d = []
            for v in self.basis:
                acc = [0, 0]
                for n in range(ANTENNAS):
                    p = cmul_conj_a(v[n], x[n])
                    acc[0] += p[0]
                    acc[1] += p[1]
                d.append((clamp_sym(round_shift(acc[0], 16), 18), clamp_sym(round_shift(acc[1], 16), 18)))
            e = []
            for i in range(k):
                re = sum(self.q[i][m] * d[m][0] for m in range(k))
                im = sum(self.q[i][m] * d[m][1] for m in range(k))
                e.append((clamp_sym(round_shift(re, 16), 18), clamp_sym(round_shift(im, 16), 18)))
            xp = []
            for n in range(ANTENNAS):
                re = x[n][0] << 14
                im = x[n][1] << 14
                for i in range(k):
                    p = cmul(self.basis[i][n], e[i])
                    re -= p[0]
                    im -= p[1]
                xp.append((re, im))
        xr = [(clamp_sym(round_shift(re, 14), 18), clamp_sym(round_shift(im, 14), 18)) for re, im in xp]
        np_ = sum(re * re + im * im for re, im in xr)
        gain = self.gain(nx, np_)
        out = []
        for re, im in xr:
            out.append((self.output(round_shift(re * gain, 14)), self.output(round_shift(im * gain, 14))))
        return out

    def gain(self, nx, np_):
        if np_ < NORM_FLOOR or nx == 0:
            return self.gain_cap_q14
        ya, sa, ma = rsqrt(nx)
        yb, sb, _ = rsqrt(np_)
        p1 = (ma * ya) >> 17
        shift = 19 - sa + sb
        if shift <= 0:
            return self.gain_cap_q14
        return min(p1 * yb >> shift, self.gain_cap_q14)

    def output(self, value):
        if self.saturate:
            return clamp(value, 16)
        return wrap16(value)

    def project_frame(self, beats, layers):
        out = []
        for layer in range(layers):
            column = beats_to_vector(beats[8 * layer:8 * layer + 8])
            out.extend(vector_to_beats(self.project(column)))
        return out


# TOP: FRAMING, DROPS AND ORDER

def frame_is_good_weight(beats_user_last):
    """beats_user_last: list of (data, user, last) up to and including a tlast."""
    layers = (beats_user_last[0][1] >> 5) + 1
    return len(beats_user_last) == 8 * layers


def split_frames(stream, weight):
    """Split a port's beats into frames as the ingress does; returns (frame, good)."""
    frames = []
    current = []
    expected = None
    discard = False
    for data, user, last in stream:
        if discard:
            if last:
                discard = False
            continue
        if not current:
            expected = 8 * ((user >> 5) + 1) if weight else 8
        current.append((data, user, last))
        if last:
            frames.append((current, len(current) == expected))
            current = []
        elif len(current) == expected:
            frames.append((current, False))
            current = []
            discard = True
    return frames
