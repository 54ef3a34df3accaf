import math
import os
import re
import sys
import unittest
import unittest.mock

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import constants
import demod_model as model
import gen_cases

SPEC = os.path.join(ROOT, "doc", "spec.rst")
CASES = os.path.join(ROOT, "tests", "cases")
FULL_SCALE = 2 ** 23 - 1
SAMPLE_N = np.arange(256)


# SIGNAL HELPERS

def uplink(freq, amplitude, phase):
    return amplitude * FULL_SCALE * np.exp(1j * (2.0 * np.pi * (SAMPLE_N * SAMPLE_N / 512.0 + freq * SAMPLE_N / 1024.0) + phase))


def quantize(signal):
    sample_i = np.clip(np.round(signal.real), -2 ** 23, 2 ** 23 - 1).astype(np.int64)
    sample_q = np.clip(np.round(signal.imag), -2 ** 23, 2 ** 23 - 1).astype(np.int64)
    return sample_i, sample_q


def demodulate(users, offset=0, phase=0, threshold=0):
    signal = sum(uplink(*user) for user in users)
    sample_i, sample_q = quantize(signal)
    peaks, _, _ = model.process_burst(sample_i, sample_q, offset, phase, threshold)
    return peaks


def distance_eighths(freq, eighths):
    target = int(round(freq * 8.0)) % 8192
    return min((eighths - target) % 8192, (target - eighths) % 8192)


def reported(peaks, freqs, tolerance=15):
    """Users matched one to one with peaks within tolerance (1/8 bin); returns the set of matched users."""
    candidates = [[p for p, peak in enumerate(peaks) if distance_eighths(freq, peak.freq) <= tolerance] for freq in freqs]
    owner = {}

    def assign(user, seen):
        for p in candidates[user]:
            if p in seen:
                continue
            seen.add(p)
            if p not in owner or assign(owner[p], seen):
                owner[p] = user
                return True
        return False

    for user in range(len(freqs)):
        assign(user, set())
    return set(owner.values())


# SCALAR TRANSCRIPTION OF THE SPECIFICATION

def scalar_sat16(value):
    return max(-32768, min(32767, value))


def scalar_rnd15(value):
    return scalar_sat16((value + (1 << 14)) >> 15)


def scalar_rot(x, twiddle):
    c, s, minus_s = twiddle
    return scalar_rnd15(x[0] * c + x[1] * s), scalar_rnd15(x[1] * c + x[0] * minus_s)


def signed16(value):
    value &= 0xFFFF
    return value - 65536 if value >= 32768 else value


def scalar_tw(words, k):
    q = (k >> 8) & 3
    u = k & 255
    if u < 128:
        c0, s0 = signed16(words[u]), signed16(words[u] >> 16)
    elif u == 128:
        c0, s0 = 23170, 23170
    else:
        c0, s0 = signed16(words[256 - u] >> 16), signed16(words[256 - u])
    def neg16(v):
        return -32768 if v == -32768 else -v

    return [(c0, s0, neg16(s0)), (neg16(s0), c0, neg16(c0)), (neg16(c0), neg16(s0), s0), (s0, neg16(c0), c0)][q]


def scalar_spectrum(words, sample_i, sample_q, offset, phase):
    def scale(v):
        return max(-16384, min(16383, (int(v) + 256) >> 9))

    inputs = [[None] * 256 for _ in range(4)]
    for n in range(256):
        chirp = (words[128 + n // 4] >> (8 * (n % 4))) & 255
        acc = (phase + n * offset) % 65536
        idx = ((acc + chirp * 256) % 65536) >> 6
        y = scalar_rot((scale(sample_i[n]), scale(sample_q[n])), scalar_tw(words, idx))
        for r in range(4):
            if r > 0:
                y = scalar_rot(y, scalar_tw(words, n))
            inputs[r][n] = y

    result = [None] * 1024
    for r in range(4):
        data = [None] * 256
        for n in range(256):
            data[int("{:08b}".format(n)[::-1], 2)] = inputs[r][n]
        for stage in range(8):
            h = 1 << stage
            for g in range(0, 256, 2 * h):
                for j in range(h):
                    a = data[g + j]
                    b = data[g + j + h]
                    c, s, minus_s = scalar_tw(words, 512 * j // h)
                    t = (b[0] * c + b[1] * s, b[1] * c + b[0] * minus_s)
                    data[g + j] = tuple(scalar_sat16((a[m] * 32768 + t[m] + 32768) >> 16) for m in range(2))
                    data[g + j + h] = tuple(scalar_sat16((a[m] * 32768 - t[m] + 32768) >> 16) for m in range(2))
        for m in range(256):
            result[4 * m + r] = data[m]
    return result


# CONSTANTS

class ConstantsTest(unittest.TestCase):
    def spec_text(self):
        with open(SPEC) as handle:
            return handle.read()

    def test_gains_match_spec(self):
        match = re.search(r"``G\[c\]`` for ``c`` = 0 to 8:([-\d,\s]+)\.", self.spec_text())
        self.assertIsNotNone(match, "G figures not found in the specification")
        figures = [int(value) for value in match.group(1).replace(",", " ").split()]
        self.assertEqual(len(figures), 9)
        self.assertEqual(constants.G, figures)

    def test_rotations_match_spec(self):
        text = self.spec_text()
        start = text.index("``P[i]`` (cos, sin)")
        block = text[start:text.index("model/constants.py", start)]
        cells = [int(value) for value in re.findall(r"^\s+(?:\*\s)?-\s+(-?\d+)\s*$", block, re.MULTILINE)]
        self.assertEqual(len(cells), 48)
        rows = [cells[6 * r:6 * r + 6] for r in range(8)]
        checked = 0
        for row in rows:
            for i, c, s in (row[0:3], row[3:6]):
                self.assertEqual(constants.P[i], (c, s), "P[%d]" % i)
                self.assertEqual(constants.P[-i], (c, -s), "P[-%d]" % i)
                checked += 1
        self.assertEqual(checked, 16)

    def test_twiddles_follow_cos_sin(self):
        tables = model.Tables()
        for k in range(1024):
            c, s, minus_s = tables.tw(k)
            self.assertEqual(minus_s, -s, k)
            self.assertLessEqual(abs(c - 32767 * math.cos(2 * math.pi * k / 1024)), 0.5001, k)
            self.assertLessEqual(abs(s - 32767 * math.sin(2 * math.pi * k / 1024)), 0.5001, k)

    def test_kernel_and_chirp(self):
        self.assertEqual(constants.SK[0], 32767)
        self.assertEqual(constants.SK[32], 0)
        self.assertEqual(constants.SK[8], round(32767 * math.sin(math.pi / 4) / (256 * math.sin(math.pi / 1024))))
        self.assertLess(constants.SK[48], 0)
        self.assertEqual(constants.CHIRP[:8], [0, 0, 2, 4, 8, 12, 18, 24])

    def test_table_image_layout(self):
        words = constants.TABLE
        self.assertEqual(len(words), 256)
        self.assertEqual(words[0], 32767)
        self.assertEqual(words[1], 32766 | (201 << 16))
        self.assertEqual(words[128], (0 << 0) | (0 << 8) | (2 << 16) | (4 << 24))
        self.assertEqual(words[192], 32767 | (32714 << 16))
        tables = model.Tables(words)
        self.assertEqual(tables.kernel.tolist(), constants.SK)
        self.assertEqual(tables.chirp.tolist(), constants.CHIRP)
        self.assertEqual(read_words("table.hex"), words)


# TRANSFORM

class TransformTest(unittest.TestCase):
    def test_matches_scalar_transcription(self):
        rng = np.random.default_rng(7)
        sample_i = rng.integers(-2 ** 23, 2 ** 23, 256)
        sample_q = rng.integers(-2 ** 23, 2 ** 23, 256)
        offset, phase = 12345, 54321
        spectrum_i, spectrum_q = model.spectrum(sample_i, sample_q, offset, phase)
        reference = scalar_spectrum(constants.TABLE, sample_i, sample_q, offset, phase)
        self.assertEqual(list(zip(spectrum_i.tolist(), spectrum_q.tolist())), reference)

    def test_close_to_float_transform(self):
        rng = np.random.default_rng(8)
        signal = uplink(301.3, 0.5, 1.0) + 0.2 * FULL_SCALE * (rng.standard_normal(256) + 1j * rng.standard_normal(256))
        sample_i, sample_q = quantize(signal)
        spectrum_i, spectrum_q = model.spectrum(sample_i, sample_q, 0, 0)

        scaled = np.clip((sample_i + 256) >> 9, -16384, 16383) + 1j * np.clip((sample_q + 256) >> 9, -16384, 16383)
        dechirped = scaled * np.exp(-2j * np.pi * np.array(constants.CHIRP) / 256.0)
        expected = np.fft.fft(dechirped, 1024) / 256.0
        error = np.abs(spectrum_i + 1j * spectrum_q - expected)
        self.assertLess(error.max(), 40.0)
        self.assertLess(np.sqrt(np.mean(error ** 2)), 4.0)


# SINGLE TONE

class SingleToneTest(unittest.TestCase):
    def test_integer_bin(self):
        for value, phase in [(0, 0.0), (37, 1.0), (255, -2.0)]:
            peaks = demodulate([(4 * value, 0.5, phase)])
            first = peaks[0]
            self.assertEqual(first.freq, 32 * value)
            self.assertEqual(first.candidate, 4)
            self.assertAlmostEqual(math.hypot(first.ai, first.aq) / (0.5 * 16384), 1.0, delta=0.005)
            self.assertAlmostEqual(math.atan2(first.aq, first.ai), math.atan2(math.sin(phase), math.cos(phase)), delta=0.01)

    def test_fractional_bin(self):
        for freq in [100.125, 100.25, 100.375, 100.5, 513.75, 1023.625]:
            first = demodulate([(freq, 0.4, 0.3)])[0]
            self.assertEqual(first.freq, int(round(freq * 8)) % 8192, freq)
            self.assertAlmostEqual(math.hypot(first.ai, first.aq) / (0.4 * 16384), 1.0, delta=0.01)
        for freq in np.linspace(700.0, 701.0, 23):
            first = demodulate([(freq, 0.4, 2.0)])[0]
            self.assertLessEqual(distance_eighths(freq, first.freq), 1, freq)
            self.assertAlmostEqual(math.hypot(first.ai, first.aq) / (0.4 * 16384), 1.0, delta=0.03)


# TWO USERS

class TwoUserTest(unittest.TestCase):
    def test_adjacent_bins(self):
        # two users in neighbouring data bins, 4 bins apart, 6 dB apart
        for fraction in [0.0, 0.25, 0.5, 0.75]:
            for degrees in range(0, 360, 30):
                first = 4 * 60 + fraction
                users = [(first, 0.4, 0.0), (first + 4.0, 0.2, math.radians(degrees))]
                self.assertEqual(reported(demodulate(users), [first, first + 4.0]), {0, 1}, (fraction, degrees))

        # equal users in neighbouring data bins merge for about one relative phase in seven
        missed = 0
        runs = 0
        for fraction in [0.0, 0.25, 0.5, 0.75]:
            for degrees in range(0, 360, 10):
                first = 300.0 + fraction
                users = [(first, 0.4, 0.0), (first + 4.0, 0.4, math.radians(degrees))]
                missed += reported(demodulate(users), [first, first + 4.0]) != {0, 1}
                runs += 1
        self.assertGreater(missed, runs // 12)
        self.assertLess(missed, runs // 5)

    def test_far_near(self):
        rng = np.random.default_rng(21)
        for separation in [32.0, 47.5, 100.25, 300.0, 511.0]:
            for degrees in range(0, 360, 45):
                strong = rng.uniform(0.0, 1024.0)
                weak = (strong + rng.choice([-1.0, 1.0]) * separation) % 1024.0
                peaks = demodulate([(strong, 0.5, 0.0), (weak, 0.05, math.radians(degrees))])
                self.assertEqual(reported(peaks, [strong, weak]), {0, 1}, (separation, degrees))

        peaks = demodulate([(200.0, 0.5, 0.0), (600.0, 0.05, 1.0)])
        self.assertEqual(peaks[0].freq, 1600)
        self.assertLessEqual(distance_eighths(600.0, peaks[1].freq), 1)
        self.assertAlmostEqual(math.hypot(peaks[1].ai, peaks[1].aq) / (0.05 * 16384), 1.0, delta=0.05)

    def test_fifteen_db(self):
        rng = np.random.default_rng(22)
        for separation in np.arange(6.0, 40.0, 1.25):
            for degrees in range(0, 360, 60):
                strong = rng.uniform(0.0, 1024.0)
                weak = (strong + rng.choice([-1.0, 1.0]) * separation) % 1024.0
                peaks = demodulate([(strong, 0.5, 0.0), (weak, 0.5 * 10 ** (-15 / 20), math.radians(degrees))])
                self.assertEqual(reported(peaks, [strong, weak]), {0, 1}, (separation, degrees))


# FULL SCALE

class FullScaleTest(unittest.TestCase):
    def corners(self, phase):
        signal = uplink(4 * 77, 1.0, phase)
        sample_i = np.where(signal.real >= 0.0, FULL_SCALE, -FULL_SCALE - 1).astype(np.int64)
        sample_q = np.where(signal.imag >= 0.0, FULL_SCALE, -FULL_SCALE - 1).astype(np.int64)
        return sample_i, sample_q

    def test_diagonal_no_wrap(self):
        for phase, sign in [(math.pi / 4, 1), (5 * math.pi / 4, -1)]:
            model.saturation_counts.clear()
            sample_i, sample_q = self.corners(phase)
            peaks, _, _ = model.process_burst(sample_i, sample_q, 0, 0, 0)
            first = peaks[0]
            self.assertEqual(first.freq, 32 * 77)
            self.assertGreater(sign * first.ai, 14000)
            self.assertGreater(sign * first.aq, 14000)
            self.assertGreater(math.hypot(first.ai, first.aq), 0.85 * 23170)
            if sign > 0:
                self.assertGreater(model.saturation_counts["input"], 0)
            internal = sum(count for point, count in model.saturation_counts.items() if point != "input")
            self.assertEqual(internal, 0)

    def test_overdriven(self):
        model.saturation_counts.clear()
        sample_i, sample_q = quantize(uplink(4 * 150 + 0.5, math.sqrt(2.0), math.pi / 4))
        peaks, _, _ = model.process_burst(sample_i, sample_q, 32, 0, 0)
        self.assertEqual(peaks[0].freq, 32 * 150)
        self.assertGreater(math.hypot(peaks[0].ai, peaks[0].aq), 0.7 * 23170)
        self.assertGreater(model.saturation_counts["input"], 0)

    def test_saturation_points(self):
        self.assertEqual(model.rnd15(2 ** 31).tolist(), 32767)
        self.assertEqual(model.rnd15(-2 ** 31).tolist(), -32768)
        self.assertEqual(model.scale_input(FULL_SCALE).tolist(), 16383)
        self.assertEqual(model.scale_input(-FULL_SCALE - 1).tolist(), -16384)

        # rot at 45 degrees with both components at full scale
        self.assertEqual([int(v) for v in model.rot(32767, 32767, 23170, 23170)], [32767, 0])
        self.assertEqual([int(v) for v in model.rot(-32768, -32768, 23170, 23170)], [-32768, 0])
        self.assertEqual([int(v) for v in model.rotc(32767, 32767, 23170, 23170)], [0, 32767])

        # butterfly sum past full scale
        self.assertEqual([int(v) for v in model.butterfly(32767, 32767, 32767, 32767, 23170, -23170)], [16384, 32767, 16384, -6786])
        self.assertEqual([int(v) for v in model.butterfly(-32768, -32768, -32768, -32768, 23170, -23170)], [-16384, -32768, -16384, 6786])

        # fit and subtraction from a crafted spectrum
        tables = model.default_tables()
        spectrum_i = np.zeros(1024, dtype=np.int64)
        spectrum_q = np.zeros(1024, dtype=np.int64)
        for i in range(-2, 3):
            c, s = constants.P[i]
            spectrum_i[(5 + i) % 1024], spectrum_q[(5 + i) % 1024] = model.rot(32767, 0, c, s)
        candidate, ai, aq = model.fit(spectrum_i, spectrum_q, 5, tables)
        self.assertEqual(ai, 32767)
        self.assertLessEqual(abs(aq), 2)
        # C saturates from candidate 1 to 7, so the tie goes to the lowest of them
        self.assertEqual(candidate, 1)

        spectrum_i[:] = -30000
        model.subtract(spectrum_i, spectrum_q, 500, 4, 32767, 0, tables)
        self.assertEqual(int(spectrum_i[500]), -32768)
        self.assertEqual(int(spectrum_i[520]), -30000)


# NEAR-FAR

def tail_margin(spectra, strong, weak, phases, weak_amplitude):
    """Float estimate of the last scan: the weaker user's own peak less the best tail elsewhere."""
    total = sum(spectrum * np.exp(1j * phase) for spectrum, phase in zip(spectra[:7], phases[:7]))
    total = total + weak_amplitude * spectra[7] * np.exp(1j * phases[7])
    for user, freq in enumerate(strong):
        bins = (int(round(freq)) + np.arange(-15, 16)) % 1024
        total[bins] -= spectra[user][bins] * np.exp(1j * phases[user])
    magnitude = np.abs(total)
    distance = np.abs((np.arange(1024) - weak + 512) % 1024 - 512)
    return magnitude[distance < 2].max() - magnitude[distance >= 2].max()


def near_far_search(rng, level, middle, steps=100):
    """Phases are searched towards the worst case; False as soon as one searched case misses a user."""
    base = rng.uniform(0.0, 1024.0)
    strong = [base + 36.0 * j + rng.uniform(-0.5, 0.5) for j in range(7)]
    if middle:
        gap = int(rng.integers(0, 6))
        weak = (strong[gap] + strong[gap + 1]) / 2.0 + rng.uniform(-0.5, 0.5)
    else:
        weak = strong[0]
        while min(abs(weak - freq) for freq in strong) < 6.0:
            weak = rng.uniform(base - 30.0, base + 246.0)
    spectra = [np.fft.fft(np.exp(2j * np.pi * freq * SAMPLE_N / 1024.0), 1024) / 256.0 for freq in strong + [weak]]
    weak_amplitude = 10 ** (-level / 20.0)
    freqs = [freq % 1024.0 for freq in strong + [weak]]

    def holds(phases):
        users = [(freq, 0.13, phase) for freq, phase in zip(freqs[:7], phases[:7])]
        users.append((freqs[7], 0.13 * weak_amplitude, phases[7]))
        return reported(demodulate(users), freqs) == set(range(8))

    phases = rng.uniform(0.0, 2.0 * math.pi, 8)
    best = tail_margin(spectra, strong, weak, phases, weak_amplitude)
    if not holds(phases):
        return False
    for _ in range(steps):
        trial = phases.copy()
        user = int(rng.integers(0, 7))
        trial[user] = rng.uniform(0.0, 2.0 * math.pi) if rng.random() < 0.5 else trial[user] + rng.normal(0.0, 0.3)
        margin = tail_margin(spectra, strong, weak, trial, weak_amplitude)
        if margin < best:
            best, phases = margin, trial
            if not holds(phases):
                return False
    return True


class NearFarTest(unittest.TestCase):
    RANGE_DB = 6.0

    def test_eight_users_at_range(self):
        rng = np.random.default_rng(31)
        for trial in range(24):
            self.assertTrue(near_far_search(rng, self.RANGE_DB, middle=trial % 2 == 0), trial)

    def test_eight_users_below_range(self):
        # 4 dB below the range a worst-phase search finds a miss, so the range is not understated by more
        rng = np.random.default_rng(32)
        missed = sum(not near_far_search(rng, self.RANGE_DB + 4.0, middle=True) for _ in range(10))
        self.assertGreater(missed, 0)


# CONTEXT UPDATE

class ContextTest(unittest.TestCase):
    def burst(self, freq, amplitude=0.5):
        return quantize(uplink(freq, amplitude, 0.4))

    def test_threshold(self):
        sample_i, sample_q = self.burst(4 * 90 + 0.25 + 100 / 64.0)
        peaks, _, _ = model.process_burst(sample_i, sample_q, 100, 0, 0)
        level = peaks[0].magnitude
        self.assertEqual(peaks[0].candidate, 6)
        self.assertEqual(model.process_burst(sample_i, sample_q, 100, 0, level)[1], 108)
        self.assertEqual(model.process_burst(sample_i, sample_q, 100, 0, level + 1)[1], 100)
        self.assertEqual(model.process_burst(sample_i, sample_q, 100, 0, 0xFFFFFFFF)[1], 100)

    def test_fraction_gain_and_sign(self):
        for freq, step in [(4 * 10 + 0.25, 8), (4 * 200 + 0.25, 8), (4 * 7 - 0.375, -12), (4 * 100, 0), (4 * 33 + 1.125, 4), (4 * 33 + 1.625, -12)]:
            sample_i, sample_q = self.burst(freq)
            _, new_offset, _ = model.process_burst(sample_i, sample_q, 0, 0, 0)
            self.assertEqual(new_offset, step % 65536, freq)

    def test_phase_and_tracking(self):
        doppler = 1.3
        contexts = [0] * 32
        contexts[5] = model.context_word(60, 777)
        bursts = [(5,) + self.burst(4 * value + doppler) for value in (3, 250, 17, 99, 180, 61)]
        reports, final = model.run_block(bursts, contexts, 0x01000000)
        for previous, report in zip(reports, reports[1:]):
            self.assertEqual((report.offset, report.phase), (previous.new_offset, previous.new_phase))
        for report in reports:
            self.assertEqual(report.new_phase, (report.phase + 256 * report.offset) % 65536)
        residual = [abs(((64 * doppler - report.offset) + 32768) % 65536 - 32768) for report in reports]
        self.assertGreater(residual[0], 20)
        self.assertLess(residual[-1], 5)
        self.assertEqual(final[5], model.context_word(reports[-1].new_offset, reports[-1].new_phase))

    def test_beats(self):
        sample_i, sample_q = self.burst(4 * 250 + 0.5, 0.3)
        peaks, _, _ = model.process_burst(sample_i, sample_q, 0, 0, 0)
        beat = model.peak_beat(peaks[3])
        self.assertEqual(beat >> 59, 0)
        self.assertEqual((beat >> 56) & 7, 3)
        self.assertEqual((beat >> 40) & 0x1FFF, peaks[3].freq)
        self.assertEqual((beat >> 53) & 7, 0)
        self.assertEqual((beat >> 32) & 0xFF, 0)
        self.assertEqual(model.header_beat(256 + 7, 31, 2, 0xBEEF, 0x1234), 0xA5071F02BEEF1234)


# CASE FILES

def read_words(name):
    with open(os.path.join(CASES, name)) as handle:
        return [int(line, 16) for line in handle.read().splitlines() if not line.startswith("//")]


class CaseFileTest(unittest.TestCase):
    NAMES = ["workload", "adjacent", "farnear", "fullscale", "eight", "short", "rescan", "threshold"]

    def test_files_match_model(self):
        tables = model.Tables(read_words("table.hex"))
        for name in self.NAMES:
            context_words = read_words(name + "_ctx.hex")
            inputs = read_words(name + "_in.hex")
            expected = read_words(name + "_exp.hex")
            self.assertEqual(len(context_words), 33)
            count = inputs[0]
            self.assertEqual(len(inputs), 1 + 264 * count, name)
            self.assertEqual(len(expected), 10 * count, name)

            bursts = []
            for b in range(count):
                words = inputs[1 + 264 * b:265 + 264 * b]
                self.assertEqual(words[257:], [0] * 7)
                self.assertEqual(words[0] >> 40, 0)
                samples = np.array(words[1:257], dtype=np.int64)
                self.assertTrue(np.all(samples >> 48 == 0))
                sample_i = ((samples & 0xFFFFFF) ^ 0x800000) - 0x800000
                sample_q = (((samples >> 24) & 0xFFFFFF) ^ 0x800000) - 0x800000
                bursts.append(((words[0] >> 32) & 0xFF, sample_i, sample_q))

            reports, _ = model.run_block(bursts, context_words[:32], context_words[32], tables)
            for b, report in enumerate(reports):
                header = inputs[1 + 264 * b]
                self.assertEqual((header >> 16) & 0xFFFF, report.offset)
                self.assertEqual(header & 0xFFFF, report.phase)
                block = expected[10 * b:10 * b + 10]
                self.assertEqual(block[:8], report.beats, (name, b))
                self.assertEqual(block[8], model.context_word(report.new_offset, report.new_phase))
                self.assertEqual(block[9], model.context_word(report.offset, report.phase))

    def test_files_are_regenerated_identically(self):
        for make in gen_cases.CASES:
            case = make()
            inputs = read_words(case.name + "_in.hex")
            self.assertEqual(inputs[0], len(case.bursts))
            for b, (channel, sample_i, sample_q) in enumerate(case.bursts):
                samples = inputs[2 + 264 * b:258 + 264 * b]
                self.assertEqual(samples, [((int(q) & 0xFFFFFF) << 24) | (int(i) & 0xFFFFFF) for i, q in zip(sample_i, sample_q)])
                self.assertEqual((inputs[1 + 264 * b] >> 32) & 0xFF, channel)

    def test_workload_shape(self):
        inputs = read_words("workload_in.hex")
        expected = read_words("workload_exp.hex")
        count = inputs[0]
        channels = [(inputs[1 + 264 * b] >> 32) & 0xFF for b in range(count)]
        self.assertGreaterEqual(count, 16)
        self.assertGreaterEqual(len(set(channels)), 12)
        for b in range(count):
            self.assertEqual(len(set(channels[b:b + 5])), len(channels[b:b + 5]))
        updated = [expected[10 * b + 8] & 0xFFFF != expected[10 * b + 9] & 0xFFFF for b in range(count)]
        self.assertTrue(any(updated) and not all(updated))
        self.assertTrue(any(inputs[1 + 264 * b] >> 16 & 0xFFFF for b in range(count)))

    def test_total_size(self):
        size = sum(os.path.getsize(os.path.join(CASES, name)) for name in os.listdir(CASES))
        self.assertLess(size, 3 * 1024 * 1024)


# LAST SUBTRACTION AGAINST THE NEXT SCAN

def bank_place(bin_number):
    r, m = bin_number % 4, bin_number // 4
    parity = bin(m).count("1") % 2
    return 2 * (r % 2) + parity, ((r // 2) << 7) | (m >> 1)


class RescanCaseTest(unittest.TestCase):
    def test_first_word_of_each_bank(self):
        first = sorted(b for b in range(1024) if bank_place(b)[1] == 0)
        self.assertEqual(first, sorted(gen_cases.FIRST_SCAN_BINS))
        self.assertEqual(sorted(bank_place(b)[0] for b in first), [0, 1, 2, 3])

    def test_stale_bins_move_the_next_peak(self):
        tables = model.Tables(read_words("table.hex"))
        context_words = read_words("rescan_ctx.hex")
        inputs = read_words("rescan_in.hex")
        expected = read_words("rescan_exp.hex")
        self.assertGreaterEqual(inputs[0], 2)
        for b in range(inputs[0]):
            words = inputs[1 + 264 * b:265 + 264 * b]
            samples = np.array(words[1:257], dtype=np.int64)
            sample_i = ((samples & 0xFFFFFF) ^ 0x800000) - 0x800000
            sample_q = (((samples >> 24) & 0xFFFFFF) ^ 0x800000) - 0x800000
            offset, phase = (words[0] >> 16) & 0xFFFF, words[0] & 0xFFFF
            spectrum_i, spectrum_q = model.spectrum(sample_i, sample_q, offset, phase, tables)
            peak, _ = model.scan(spectrum_i, spectrum_q)
            candidate, ai, aq = model.fit(spectrum_i, spectrum_q, peak, tables)
            after_i, after_q = spectrum_i.copy(), spectrum_q.copy()
            model.subtract(after_i, after_q, peak, candidate, ai, aq, tables)
            next_peak, _ = model.scan(after_i, after_q)
            peaks = model.peak_loop(spectrum_i, spectrum_q, tables)
            self.assertEqual(peaks[1].bin, next_peak, b)
            self.assertEqual(expected[10 * b + 1], model.peak_beat(peaks[1]), b)

            # the last two subtracted bins, each left unsubtracted in turn
            last = [(peak + 14) % 1024, (peak + 15) % 1024]
            self.assertTrue(set(last) <= set(gen_cases.FIRST_SCAN_BINS), (b, peak))
            for stale in last:
                stale_i, stale_q = after_i.copy(), after_q.copy()
                stale_i[stale], stale_q[stale] = spectrum_i[stale], spectrum_q[stale]
                self.assertNotEqual(stale, next_peak, (b, stale))
                self.assertEqual(model.scan(stale_i, stale_q)[0], stale, (b, stale))


# SATURATING TABLE

class SaturateCaseTest(unittest.TestCase):
    def case_inputs(self):
        context_words = read_words("saturate_ctx.hex")
        inputs = read_words("saturate_in.hex")
        bursts = []
        for b in range(inputs[0]):
            words = inputs[1 + 264 * b:265 + 264 * b]
            samples = np.array(words[1:257], dtype=np.int64)
            sample_i = ((samples & 0xFFFFFF) ^ 0x800000) - 0x800000
            sample_q = (((samples >> 24) & 0xFFFFFF) ^ 0x800000) - 0x800000
            bursts.append(((words[0] >> 32) & 0xFF, sample_i, sample_q))
        return context_words, inputs, bursts

    def test_table(self):
        words = read_words("saturate_table.hex")
        self.assertEqual(words, gen_cases.saturating_table())
        halves = [signed16(word >> shift) for word in words[:128] + words[192:] for shift in (0, 16)]
        self.assertNotIn(-32768, halves)
        grown = [math.hypot(signed16(word), signed16(word >> 16)) for word in words[:128]]
        self.assertGreater(min(grown), 32767.0)
        self.assertEqual(words[128:192], constants.TABLE[128:192])

    def test_files_match_model(self):
        tables = model.Tables(read_words("saturate_table.hex"))
        context_words, inputs, bursts = self.case_inputs()
        expected = read_words("saturate_exp.hex")
        self.assertGreaterEqual(len(bursts), 5)
        self.assertEqual(len(set(tag for tag, _, _ in bursts)), len(bursts))
        reports, _ = model.run_block(bursts, context_words[:32], context_words[32], tables)
        for b, report in enumerate(reports):
            block = expected[10 * b:10 * b + 10]
            self.assertEqual(block[:8], report.beats, b)
            self.assertEqual(block[8], model.context_word(report.new_offset, report.new_phase))
            self.assertEqual(block[9], model.context_word(report.offset, report.phase))
            self.assertEqual(inputs[1 + 264 * b] & 0xFFFFFFFF, (report.offset << 16) | report.phase)

    def test_saturates_both_ways(self):
        counts = {}
        plain_sat16 = model.sat16
        plain_butterfly = model.butterfly

        def tally(point, raw):
            raw = np.asarray(raw, dtype=np.int64)
            counts[(point, 1)] = counts.get((point, 1), 0) + int(np.count_nonzero(raw > 32767))
            counts[(point, -1)] = counts.get((point, -1), 0) + int(np.count_nonzero(raw < -32768))

        def counting_sat16(value, point="other"):
            tally(point, value)
            return plain_sat16(value, point)

        # Sub-transforms 1 and 3 run on the second butterfly, so their sums are counted apart.
        def counting_butterfly(ai, aq, bi, bq, c, s, minus_s):
            ti = bi * c + bq * s
            tq = bq * c + bi * minus_s
            for a, t in ((ai, ti), (aq, tq)):
                upper = (a * (1 << 15) + t + (1 << 15)) >> 16
                lower = (a * (1 << 15) - t + (1 << 15)) >> 16
                tally("upper", upper)
                tally("lower", lower)
                tally("upper_odd", upper[[1, 3]])
                tally("lower_odd", lower[[1, 3]])
            return plain_butterfly(ai, aq, bi, bq, c, s, minus_s)

        tables = model.Tables(read_words("saturate_table.hex"))
        context_words, _, bursts = self.case_inputs()
        with unittest.mock.patch.object(model, "sat16", counting_sat16), \
                unittest.mock.patch.object(model, "butterfly", counting_butterfly):
            model.run_block(bursts, context_words[:32], context_words[32], tables)

        for point in ["upper", "lower", "upper_odd", "lower_odd", "pretwiddle", "subtract_rot", "subtract_x", "fit_rotc", "fit_c", "fit_a"]:
            for sign in (1, -1):
                self.assertGreater(counts.get((point, sign), 0), 0, (point, sign))

        # Inputs clamped to 16,384 cannot clip the dechirp while no twiddle holds -32768.
        self.assertEqual(counts.get(("dechirp", 1), 0) + counts.get(("dechirp", -1), 0), 0)
        # With no kernel word at -32768, D cannot clip either.
        self.assertEqual(counts.get(("subtract_d", 1), 0) + counts.get(("subtract_d", -1), 0), 0)


# TWIDDLE HALF-WORDS OF -32,768

class ExactNegationTables(model.Tables):
    """Tables whose fold negates without the 16-bit wrap, as the specification read before it stated the wrap."""

    @staticmethod
    def negate(value):
        return -value


def case_bursts(name):
    inputs = read_words(name + "_in.hex")
    bursts = []
    for b in range(inputs[0]):
        words = inputs[1 + 264 * b:265 + 264 * b]
        samples = np.array(words[1:257], dtype=np.int64)
        sample_i = ((samples & 0xFFFFFF) ^ 0x800000) - 0x800000
        sample_q = (((samples >> 24) & 0xFFFFFF) ^ 0x800000) - 0x800000
        bursts.append(((words[0] >> 32) & 0xFF, sample_i, sample_q))
    return inputs, bursts


class WrapCaseTest(unittest.TestCase):
    def setUp(self):
        self.words = read_words("wrap_table.hex")
        self.tables = model.Tables(self.words)
        self.context_words = read_words("wrap_ctx.hex")
        self.inputs, self.bursts = case_bursts("wrap")

    def test_table(self):
        self.assertEqual(self.words, gen_cases.wrapping_table())
        minimum = [(w, half) for w in range(128) for half in (0, 1) if signed16(self.words[w] >> (16 * half)) == -32768]
        self.assertEqual(sorted(minimum), sorted(gen_cases.WRAP_HALVES))
        changed = [w for w in range(256) if self.words[w] != constants.TABLE[w]]
        self.assertEqual(changed, sorted(set(w for w, _ in gen_cases.WRAP_HALVES)))

    def test_wrap_reaches_every_quadrant(self):
        # Each quadrant holds a twiddle whose -s or c comes out of a wrapped negation.
        wrapped = set()
        for k in range(1024):
            c, s, minus_s = self.tables.tw(k)
            exact = ExactNegationTables(self.words).tw(k)
            if (c, s, minus_s) != exact:
                wrapped.add(k >> 8)
                self.assertIn(-32768, (c, s, minus_s), k)
        self.assertEqual(wrapped, {0, 1, 2, 3})

    def test_matches_scalar_transcription(self):
        tag, sample_i, sample_q = self.bursts[0]
        offset, phase = model.split_context(self.context_words[tag])
        spectrum_i, spectrum_q = model.spectrum(sample_i, sample_q, offset, phase, self.tables)
        reference = scalar_spectrum(self.words, sample_i, sample_q, offset, phase)
        self.assertEqual([(int(i), int(q)) for i, q in zip(spectrum_i, spectrum_q)], reference)

    def test_files_match_model(self):
        expected = read_words("wrap_exp.hex")
        reports, _ = model.run_block(self.bursts, self.context_words[:32], self.context_words[32], self.tables)
        self.assertEqual(len(expected), 10 * len(reports))
        for b, report in enumerate(reports):
            block = expected[10 * b:10 * b + 10]
            self.assertEqual(block[:8], report.beats, b)
            self.assertEqual(block[8], model.context_word(report.new_offset, report.new_phase))
            self.assertEqual(block[9], model.context_word(report.offset, report.phase))
            self.assertEqual(self.inputs[1 + 264 * b] & 0xFFFFFFFF, (report.offset << 16) | report.phase)

    def test_case_depends_on_the_wrap(self):
        # Exact negation in the ingest alone, and in the transform alone, must change every burst's report.
        exact = ExactNegationTables(self.words)
        plain_spectrum = model.spectrum
        for stage, use_exact in (("ingest", "dechirp"), ("transform", "sub_transforms")):
            plain = getattr(model, use_exact)

            def swapped(*args, plain=plain):
                return plain(*args[:-1], exact)

            with unittest.mock.patch.object(model, use_exact, swapped):
                reports, _ = model.run_block(self.bursts, self.context_words[:32], self.context_words[32], self.tables)
            expected = read_words("wrap_exp.hex")
            for b, report in enumerate(reports):
                self.assertNotEqual(expected[10 * b:10 * b + 8], report.beats, (stage, b))
        self.assertIs(model.spectrum, plain_spectrum)


# THRESHOLD WRITTEN DURING A BURST

class ThresholdCaseTest(unittest.TestCase):
    def setUp(self):
        self.context_words = read_words("threshold_ctx.hex")
        self.expected = read_words("threshold_exp.hex")
        self.inputs, self.bursts = case_bursts("threshold")
        self.threshold = self.context_words[32]

    def first_peaks(self):
        peaks = []
        for tag, sample_i, sample_q in self.bursts:
            offset, phase = model.split_context(self.context_words[tag])
            peaks.append(model.process_burst(sample_i, sample_q, offset, phase, 0)[0][0])
        return peaks

    def test_levels_around_the_threshold(self):
        magnitudes = [peak.magnitude for peak in self.first_peaks()]
        self.assertEqual(magnitudes[gen_cases.THRESHOLD_AT], self.threshold)
        self.assertTrue(any(level < self.threshold for level in magnitudes))
        self.assertTrue(any(level > self.threshold for level in magnitudes))
        self.assertGreaterEqual(magnitudes[-1], self.threshold)
        self.assertEqual(len(set(tag for tag, _, _ in self.bursts)), len(self.bursts))

    def test_every_burst_turns_over(self):
        # THRESHOLD at all ones or at zero reverses each burst's update, so a write that counts shows in the context.
        for b, ((tag, sample_i, sample_q), peak) in enumerate(zip(self.bursts, self.first_peaks())):
            self.assertNotEqual(peak.candidate, 4, b)
            offset, phase = model.split_context(self.context_words[tag])
            updated = self.expected[10 * b + 8] & 0xFFFF != offset
            self.assertEqual(updated, peak.magnitude >= self.threshold, b)
            flipped = 0xFFFFFFFF if updated else 0
            _, new_offset, new_phase = model.process_burst(sample_i, sample_q, offset, phase, flipped)
            self.assertEqual(new_offset != offset, not updated, b)
            self.assertEqual(self.expected[10 * b + 8] >> 16, new_phase, b)

            # the bench's expectation for an updated burst whose THRESHOLD rose before its first scan
            if updated:
                self.assertEqual(model.context_word(new_offset, new_phase), (self.expected[10 * b + 8] & 0xFFFF0000) | offset)


def main():
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=2).run(suite)
    failed = len(result.failures) + len(result.errors) + len(result.unexpectedSuccesses)
    passed = result.testsRun - failed - len(result.skipped) - len(result.expectedFailures)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
