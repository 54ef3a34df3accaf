import collections

import numpy as np

from constants import G, P, TABLE, from_word16

SAMPLES = 256
BINS = 1024
PEAKS = 8
FIT_SPAN = 2
SUBTRACT_SPAN = 15

saturation_counts = collections.Counter()


# ROUNDING POINTS

def sat16(value, point="other"):
    value = np.asarray(value, dtype=np.int64)
    clamped = np.clip(value, -32768, 32767)
    saturation_counts[point] += int(np.count_nonzero(clamped != value))
    return clamped


def rnd15(value, point="rot"):
    return sat16((np.asarray(value, dtype=np.int64) + (1 << 14)) >> 15, point)


def negate16(value):
    """Negation in 16 bits, as the twiddle fold forms it: -32768 stays -32768."""
    value = np.asarray(value, dtype=np.int64)
    return np.where(value == -32768, -32768, -value)


def rot(xi, xq, c, s, point="rot", minus_s=None):
    xi = np.asarray(xi, dtype=np.int64)
    xq = np.asarray(xq, dtype=np.int64)
    minus_s = -np.asarray(s, dtype=np.int64) if minus_s is None else minus_s
    return rnd15(xi * c + xq * s, point), rnd15(xq * c + xi * minus_s, point)


def rotc(xi, xq, c, s, point="rotc"):
    xi = np.asarray(xi, dtype=np.int64)
    xq = np.asarray(xq, dtype=np.int64)
    return rnd15(xi * c - xq * s, point), rnd15(xq * c + xi * s, point)


# INPUT SCALING

def scale_input(value):
    value = np.asarray(value, dtype=np.int64)
    scaled = (value + 256) >> 9
    clamped = np.clip(scaled, -16384, 16383)
    saturation_counts["input"] += int(np.count_nonzero(clamped != scaled))
    return clamped


# TABLE DECODING

class Tables:
    def __init__(self, words=None):
        words = list(TABLE if words is None else words)
        if len(words) != 256:
            raise ValueError("table image must hold 256 words")
        self.words = [word & 0xFFFFFFFF for word in words]
        self.octant = [(from_word16(word), from_word16(word >> 16)) for word in self.words[0:128]]
        self.chirp = np.array([(self.words[128 + n // 4] >> (8 * (n % 4))) & 0xFF for n in range(SAMPLES)], dtype=np.int64)
        kernel = []
        for o in range(128):
            word = self.words[192 + o // 2]
            kernel.append(from_word16(word >> (16 * (o % 2))))
        self.kernel = np.array(kernel, dtype=np.int64)
        twiddles = [self.tw(k) for k in range(BINS)]
        self.tw_cos = np.array([twiddle[0] for twiddle in twiddles], dtype=np.int64)
        self.tw_sin = np.array([twiddle[1] for twiddle in twiddles], dtype=np.int64)
        self.tw_minus_sin = np.array([twiddle[2] for twiddle in twiddles], dtype=np.int64)

    @staticmethod
    def negate(value):
        return int(negate16(value))

    def tw(self, k):
        quadrant = (k >> 8) & 3
        u = k & 0xFF
        if u < 128:
            c0, s0 = self.octant[u]
        elif u == 128:
            c0, s0 = 23170, 23170
        else:
            c_mirror, s_mirror = self.octant[256 - u]
            c0, s0 = s_mirror, c_mirror
        # (c, s) and the value that the products take for -s
        negate = self.negate
        if quadrant == 0:
            return c0, s0, negate(s0)
        if quadrant == 1:
            return negate(s0), c0, negate(c0)
        if quadrant == 2:
            return negate(c0), negate(s0), s0
        return s0, negate(c0), c0


DEFAULT_TABLES = None


def default_tables():
    global DEFAULT_TABLES
    if DEFAULT_TABLES is None:
        DEFAULT_TABLES = Tables()
    return DEFAULT_TABLES


# DECHIRP AND PRE-TWIDDLE

def dechirp(sample_i, sample_q, offset, phase, tables):
    n = np.arange(SAMPLES, dtype=np.int64)
    xi = scale_input(sample_i)
    xq = scale_input(sample_q)

    acc = (phase + n * offset) % 65536
    idx = ((acc + tables.chirp * 256) % 65536) >> 6
    y0 = rot(xi, xq, tables.tw_cos[idx], tables.tw_sin[idx], "dechirp", tables.tw_minus_sin[idx])

    c = tables.tw_cos[n]
    s = tables.tw_sin[n]
    minus_s = tables.tw_minus_sin[n]
    y1 = rot(y0[0], y0[1], c, s, "pretwiddle", minus_s)
    y2 = rot(y1[0], y1[1], c, s, "pretwiddle", minus_s)
    y3 = rot(y2[0], y2[1], c, s, "pretwiddle", minus_s)

    inputs_i = np.stack([y0[0], y1[0], y2[0], y3[0]])
    inputs_q = np.stack([y0[1], y1[1], y2[1], y3[1]])
    return inputs_i, inputs_q


# PRUNED TRANSFORM

def bitrev8(n):
    n = np.asarray(n, dtype=np.int64)
    result = np.zeros_like(n)
    for bit in range(8):
        result |= ((n >> bit) & 1) << (7 - bit)
    return result


def butterfly(ai, aq, bi, bq, c, s, minus_s=None):
    minus_s = -np.asarray(s, dtype=np.int64) if minus_s is None else minus_s
    ti = bi * c + bq * s
    tq = bq * c + bi * minus_s
    upper_i = sat16((ai * (1 << 15) + ti + (1 << 15)) >> 16, "butterfly")
    upper_q = sat16((aq * (1 << 15) + tq + (1 << 15)) >> 16, "butterfly")
    lower_i = sat16((ai * (1 << 15) - ti + (1 << 15)) >> 16, "butterfly")
    lower_q = sat16((aq * (1 << 15) - tq + (1 << 15)) >> 16, "butterfly")
    return upper_i, upper_q, lower_i, lower_q


def sub_transforms(inputs_i, inputs_q, tables):
    positions = bitrev8(np.arange(SAMPLES))
    data_i = np.zeros_like(inputs_i)
    data_q = np.zeros_like(inputs_q)
    data_i[:, positions] = inputs_i
    data_q[:, positions] = inputs_q

    for stage in range(8):
        span = 1 << stage
        group = np.arange(0, SAMPLES, 2 * span)
        j = np.arange(span)
        top = (group[:, None] + j[None, :]).ravel()
        bottom = top + span
        k = np.tile(j * (512 // span), group.size)
        c = tables.tw_cos[k]
        s = tables.tw_sin[k]
        minus_s = tables.tw_minus_sin[k]
        upper_i, upper_q, lower_i, lower_q = butterfly(data_i[:, top], data_q[:, top], data_i[:, bottom], data_q[:, bottom], c, s, minus_s)
        data_i[:, top] = upper_i
        data_q[:, top] = upper_q
        data_i[:, bottom] = lower_i
        data_q[:, bottom] = lower_q

    return data_i, data_q


def spectrum(sample_i, sample_q, offset, phase, tables=None):
    tables = tables or default_tables()
    inputs_i, inputs_q = dechirp(sample_i, sample_q, offset, phase, tables)
    data_i, data_q = sub_transforms(inputs_i, inputs_q, tables)

    # bin 4m+r is output m of sub-transform r
    spectrum_i = data_i.T.reshape(BINS).copy()
    spectrum_q = data_q.T.reshape(BINS).copy()
    return spectrum_i, spectrum_q


# PEAK LOOP

def scan(spectrum_i, spectrum_q):
    magnitude = spectrum_i * spectrum_i + spectrum_q * spectrum_q
    peak = int(np.argmax(magnitude))
    return peak, int(magnitude[peak])


def fit_offsets(candidate, indices):
    return np.abs(candidate - 4 - 8 * np.asarray(indices, dtype=np.int64))


def fit(spectrum_i, spectrum_q, peak, tables):
    indices = np.arange(-FIT_SPAN, FIT_SPAN + 1)
    bins = (peak + indices) % BINS
    pc = np.array([P[i][0] for i in indices], dtype=np.int64)
    ps = np.array([P[i][1] for i in indices], dtype=np.int64)
    yi, yq = rotc(spectrum_i[bins], spectrum_q[bins], pc, ps, "fit_rotc")

    best = None
    for candidate in range(9):
        weights = tables.kernel[fit_offsets(candidate, indices)]
        ci = sat16((int(np.sum(yi * weights)) + (1 << 16)) >> 17, "fit_c")
        cq = sat16((int(np.sum(yq * weights)) + (1 << 16)) >> 17, "fit_c")
        ai = sat16((ci * G[candidate] + (1 << 12)) >> 13, "fit_a")
        aq = sat16((cq * G[candidate] + (1 << 12)) >> 13, "fit_a")
        energy = int(ai) * int(ci) + int(aq) * int(cq)
        if best is None or energy > best[0]:
            best = (energy, candidate, int(ai), int(aq))

    return best[1], best[2], best[3]


def subtract(spectrum_i, spectrum_q, peak, candidate, ai, aq, tables):
    indices = np.arange(-SUBTRACT_SPAN, SUBTRACT_SPAN + 1)
    bins = (peak + indices) % BINS
    pc = np.array([P[i][0] for i in indices], dtype=np.int64)
    ps = np.array([P[i][1] for i in indices], dtype=np.int64)
    bi, bq = rot(ai, aq, pc, ps, "subtract_rot")

    weights = tables.kernel[fit_offsets(candidate, indices)]
    di = sat16((bi * weights + (1 << 14)) >> 15, "subtract_d")
    dq = sat16((bq * weights + (1 << 14)) >> 15, "subtract_d")
    spectrum_i[bins] = sat16(spectrum_i[bins] - di, "subtract_x")
    spectrum_q[bins] = sat16(spectrum_q[bins] - dq, "subtract_x")


Peak = collections.namedtuple("Peak", "order freq ai aq bin candidate magnitude")


def peak_loop(spectrum_i, spectrum_q, tables=None):
    tables = tables or default_tables()
    spectrum_i = spectrum_i.copy()
    spectrum_q = spectrum_q.copy()
    peaks = []
    for order in range(PEAKS):
        peak, magnitude = scan(spectrum_i, spectrum_q)
        candidate, ai, aq = fit(spectrum_i, spectrum_q, peak, tables)
        subtract(spectrum_i, spectrum_q, peak, candidate, ai, aq, tables)
        freq = (8 * peak + candidate - 4) % 8192
        peaks.append(Peak(order, freq, ai, aq, peak, candidate, magnitude))
    return peaks


# REPORT AND CONTEXT

def update_context(offset, phase, peaks, threshold):
    first = peaks[0]
    new_offset = offset
    if first.magnitude >= (threshold & 0xFFFFFFFF):
        new_offset = (offset + 4 * (first.candidate - 4)) % 65536
    new_phase = (phase + 256 * offset) % 65536
    return new_offset, new_phase


def peak_beat(peak):
    return ((peak.order & 7) << 56) | ((peak.freq & 0x1FFF) << 40) | ((peak.aq & 0xFFFF) << 16) | (peak.ai & 0xFFFF)


def header_beat(sequence, channel, lane, offset, phase):
    return (0xA5 << 56) | ((sequence & 0xFF) << 48) | ((channel & 0x1F) << 40) | ((lane & 3) << 32) | ((offset & 0xFFFF) << 16) | (phase & 0xFFFF)


def context_word(offset, phase):
    return ((phase & 0xFFFF) << 16) | (offset & 0xFFFF)


def split_context(word):
    return word & 0xFFFF, (word >> 16) & 0xFFFF


# BLOCK

Report = collections.namedtuple("Report", "sequence channel offset phase new_offset new_phase peaks beats")


def process_burst(sample_i, sample_q, offset, phase, threshold, tables=None):
    tables = tables or default_tables()
    spectrum_i, spectrum_q = spectrum(sample_i, sample_q, offset, phase, tables)
    peaks = peak_loop(spectrum_i, spectrum_q, tables)
    new_offset, new_phase = update_context(offset, phase, peaks, threshold)
    return peaks, new_offset, new_phase


def run_block(bursts, contexts, threshold, tables=None, first_sequence=0):
    """Bursts are (tag, I samples, Q samples). Contexts are the 32 CONTEXT register words."""
    tables = tables or default_tables()
    contexts = list(contexts)
    reports = []
    for number, (tag, sample_i, sample_q) in enumerate(bursts):
        if not 0 <= tag < 32:
            raise ValueError("bad tag %d" % tag)
        if len(sample_i) != SAMPLES or len(sample_q) != SAMPLES:
            raise ValueError("a burst holds 256 samples")
        offset, phase = split_context(contexts[tag])
        peaks, new_offset, new_phase = process_burst(sample_i, sample_q, offset, phase, threshold, tables)
        contexts[tag] = context_word(new_offset, new_phase)
        beats = [peak_beat(peak) for peak in peaks]
        sequence = (first_sequence + number) % 256
        reports.append(Report(sequence, tag, offset, phase, new_offset, new_phase, peaks, beats))
    return reports, contexts
