import os
import sys

import numpy as np

import demod_model as model
from constants import TABLE, from_word16, to_word16

FULL_SCALE = 2 ** 23 - 1
CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
DEFAULT_THRESHOLD = 0x01000000


# SIGNALS

def uplink(freq, amplitude, phase):
    """Up-chirp whose dechirped tone sits at freq, in bins of the 1,024-point spectrum."""
    n = np.arange(model.SAMPLES)
    return amplitude * FULL_SCALE * np.exp(1j * (2.0 * np.pi * (n * n / 512.0 + freq * n / 1024.0) + phase))


def noise(rng, level):
    size = model.SAMPLES
    return level * FULL_SCALE * (rng.standard_normal(size) + 1j * rng.standard_normal(size)) / np.sqrt(2.0)


def quantize(signal):
    sample_i = np.clip(np.round(signal.real), -2 ** 23, 2 ** 23 - 1).astype(np.int64)
    sample_q = np.clip(np.round(signal.imag), -2 ** 23, 2 ** 23 - 1).astype(np.int64)
    return sample_i, sample_q


def mix(rng, users, noise_level=0.0):
    signal = np.zeros(model.SAMPLES, dtype=complex)
    for freq, amplitude in users:
        signal += uplink(freq, amplitude, rng.uniform(0.0, 2.0 * np.pi))
    if noise_level > 0.0:
        signal += noise(rng, noise_level)
    return quantize(signal)


def db(level):
    return 10.0 ** (level / 20.0)


def offset_units(freq):
    return int(round(64.0 * freq)) % 65536


# CASE FILES

class Case:
    def __init__(self, name, threshold=DEFAULT_THRESHOLD, table=None):
        self.name = name
        self.threshold = threshold
        self.table = table
        self.contexts = [0] * 32
        self.bursts = []

    def set_context(self, channel, offset, phase):
        self.contexts[channel] = model.context_word(offset % 65536, phase % 65536)

    def add(self, channel, samples):
        self.bursts.append((channel, samples[0], samples[1]))

    def write(self, directory):
        tables = None
        if self.table is not None:
            tables = model.Tables(self.table)
            write_lines(os.path.join(directory, self.name + "_table.hex"), ["%08x" % word for word in self.table])
        reports, final_contexts = model.run_block(self.bursts, self.contexts, self.threshold, tables)

        context_lines = ["%08x" % word for word in self.contexts]
        context_lines.append("%08x" % self.threshold)
        write_lines(os.path.join(directory, self.name + "_ctx.hex"), context_lines)

        input_lines = ["%016x" % len(self.bursts)]
        for (channel, sample_i, sample_q), report in zip(self.bursts, reports):
            input_lines.append("%016x" % ((channel << 32) | (report.offset << 16) | report.phase))
            for i, q in zip(sample_i, sample_q):
                input_lines.append("%016x" % (((int(q) & 0xFFFFFF) << 24) | (int(i) & 0xFFFFFF)))
            input_lines.extend(["%016x" % 0] * 7)
        write_lines(os.path.join(directory, self.name + "_in.hex"), input_lines)

        expected_lines = []
        for report in reports:
            expected_lines.extend("%016x" % beat for beat in report.beats)
            expected_lines.append("%016x" % model.context_word(report.new_offset, report.new_phase))
            expected_lines.append("%016x" % model.context_word(report.offset, report.phase))
        write_lines(os.path.join(directory, self.name + "_exp.hex"), expected_lines)

        return reports, final_contexts


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# WORKLOAD

def workload_case():
    rng = np.random.default_rng(101)
    case = Case("workload", threshold=0x00C00000)

    channels = [0, 31] + sorted(rng.choice(np.arange(1, 31), size=14, replace=False).tolist())
    doppler = {}
    for channel in channels:
        doppler[channel] = rng.uniform(-2.5, 2.5)
        estimate = doppler[channel] + rng.uniform(-0.6, 0.6)
        if rng.random() < 0.2:
            estimate = 0.0
        case.set_context(channel, offset_units(estimate), int(rng.integers(0, 65536)))

    # no channel twice within five consecutive bursts
    order = []
    while len(order) < 40:
        recent = order[-4:]
        choices = [channel for channel in channels if channel not in recent]
        order.append(int(rng.choice(choices)))

    kinds = ["strong", "strong", "pair", "weak", "noise", "crowd", "strong", "pair"]
    for number, channel in enumerate(order):
        kind = kinds[number % len(kinds)] if number >= 8 else kinds[number]
        own = 4 * int(rng.integers(0, 256)) + doppler[channel] + rng.uniform(-0.05, 0.05)
        users = []
        noise_level = 0.01
        if kind == "strong":
            users = [(own, rng.uniform(0.3, 0.7))]
        elif kind == "pair":
            users = [(own, rng.uniform(0.3, 0.5)), (rng.uniform(0.0, 1024.0), rng.uniform(0.05, 0.2))]
        elif kind == "weak":
            users = [(own, rng.uniform(0.04, 0.1))]
        elif kind == "noise":
            noise_level = 0.05
        else:
            users = [(own, 0.3)]
            for _ in range(int(rng.integers(2, 5))):
                users.append((rng.uniform(0.0, 1024.0), rng.uniform(0.03, 0.15)))
        case.add(channel, mix(rng, users, noise_level))
    return case


# TWO USERS

def adjacent_case():
    rng = np.random.default_rng(202)
    case = Case("adjacent")
    case.set_context(3, 0, 0)
    case.add(3, mix(rng, [(4 * 40, 0.4), (4 * 41, 0.4)]))
    case.set_context(4, offset_units(0.3), 0x1234)
    case.add(4, mix(rng, [(4 * 100 + 0.3, 0.4), (4 * 101 + 0.3, 0.4 * db(-3))], 0.005))
    case.set_context(5, 0, 0x8000)
    case.add(5, mix(rng, [(4 * 7 + 0.25, 0.4), (4 * 7 + 3.25, 0.3)]))
    case.set_context(6, offset_units(-1.2), 0x0F00)
    case.add(6, mix(rng, [(4 * 250 - 1.1, 0.35), (4 * 251 - 1.2, 0.35), (4 * 60, 0.1)], 0.01))
    return case


def farnear_case():
    rng = np.random.default_rng(303)
    case = Case("farnear")
    case.set_context(8, 0, 0)
    case.add(8, mix(rng, [(4 * 20, 0.5), (4 * 95, 0.5 * db(-20))]))
    case.set_context(9, offset_units(0.4), 0x4000)
    case.add(9, mix(rng, [(4 * 130 + 0.45, 0.5), (4 * 30 + 0.35, 0.5 * db(-20))], 0.002))
    case.set_context(10, offset_units(-2.0), 0xC000)
    case.add(10, mix(rng, [(4 * 3 - 2.0, 0.5), (4 * 131 - 2.1, 0.5 * db(-20))], 0.002))
    case.set_context(11, 0, 0x2222)
    case.add(11, mix(rng, [(4 * 200 + 0.125, 0.5), (4 * 180 - 0.25, 0.5 * db(-20))], 0.002))
    return case


# FULL SCALE

def corners(signal):
    sample_i = np.where(signal.real >= 0.0, FULL_SCALE, -FULL_SCALE - 1).astype(np.int64)
    sample_q = np.where(signal.imag >= 0.0, FULL_SCALE, -FULL_SCALE - 1).astype(np.int64)
    return sample_i, sample_q


def fullscale_case():
    rng = np.random.default_rng(404)
    case = Case("fullscale")

    # every sample on a diagonal at full scale
    case.set_context(12, 0, 0)
    case.add(12, corners(uplink(4 * 77, 1.0, np.pi / 4.0)))

    # overdriven chirp, clipped on both components
    case.set_context(13, offset_units(0.5), 0)
    case.add(13, quantize(uplink(4 * 150 + 0.5, np.sqrt(2.0), np.pi / 4.0)))

    case.set_context(14, 0, 0)
    case.add(14, (np.full(model.SAMPLES, FULL_SCALE, dtype=np.int64), np.full(model.SAMPLES, FULL_SCALE, dtype=np.int64)))

    case.set_context(15, offset_units(-0.25), 0x6000)
    case.add(15, corners(noise(rng, 1.0)))
    return case


# EIGHT USERS

def eight_users(rng, weak_level, weak_place):
    base = rng.uniform(0.0, 1024.0)
    strong = [base + 36.0 * j + rng.uniform(-0.5, 0.5) for j in range(7)]
    if weak_place == "middle":
        weak = (strong[2] + strong[3]) / 2.0 + rng.uniform(-0.5, 0.5)
    else:
        weak = strong[6] + 36.0 + rng.uniform(-0.5, 0.5)
    users = [(freq % 1024.0, 0.13) for freq in strong]
    users.append((weak % 1024.0, 0.13 * db(-weak_level)))
    return users


def eight_case():
    rng = np.random.default_rng(505)
    case = Case("eight")
    for channel, level, place in [(16, 6.0, "middle"), (17, 10.0, "middle"), (18, 12.0, "edge"), (19, 15.0, "middle")]:
        case.set_context(channel, 0, int(rng.integers(0, 65536)))
        case.add(channel, mix(rng, eight_users(rng, level, place), 0.001))
    return case


# SHORT

def short_case():
    rng = np.random.default_rng(606)
    case = Case("short")
    for channel, value in [(1, 17), (2, 201), (30, 99)]:
        freq = 4 * value + rng.uniform(-0.4, 0.4)
        case.set_context(channel, offset_units(freq - 4 * value + rng.uniform(-0.3, 0.3)), int(rng.integers(0, 65536)))
        case.add(channel, mix(rng, [(freq, 0.5)], 0.01))
    return case


# SATURATION

def clamp16(value):
    return max(-32767, min(32767, int(value)))


def saturating_table():
    """Twiddles turned by 45 degrees and grown by up to 1.41, and a kernel of +1 over the fit's offsets and -1 beyond."""
    words = list(TABLE)
    for j in range(128):
        c = from_word16(TABLE[j])
        s = from_word16(TABLE[j] >> 16)
        words[j] = to_word16(clamp16(c - s)) | (to_word16(clamp16(c + s)) << 16)
    for w in range(192, 256):
        halves = [32767 if 2 * (w - 192) + half <= 20 else -32767 for half in range(2)]
        words[w] = to_word16(halves[0]) | (to_word16(halves[1]) << 16)
    return words


def saturate_case():
    rng = np.random.default_rng(707)
    case = Case("saturate", threshold=0, table=saturating_table())
    channels = [20, 21, 22, 23, 24, 25]
    for number, channel in enumerate(channels):
        case.set_context(channel, offset_units(rng.uniform(-1.0, 1.0)), int(rng.integers(0, 65536)))
        if number % 3 == 1:
            samples = mix(rng, [(rng.uniform(0.0, 1024.0), 0.8), (rng.uniform(0.0, 1024.0), 0.5)], 0.05)
        elif number % 3 == 2:
            samples = corners(noise(rng, 1.0))
        else:
            samples = corners(uplink(rng.uniform(0.0, 1024.0), 1.0, rng.uniform(0.0, 2.0 * np.pi)))
        case.add(channel, samples)
    return case


# LAST SUBTRACTION AGAINST THE NEXT SCAN

FIRST_SCAN_BINS = (0, 1, 4, 5)            # word 0 of the four banks, read in the scan's first cycle


def rescan_case():
    """Peak 0 at bin 1014 or 1010, so that its last two subtracted bins (k+14, k+15) are in the first word that the next scan reads."""
    rng = np.random.default_rng(808)
    case = Case("rescan")

    # The tone sits 0.4 bin above k, so the unsubtracted tail at k+14 and k+15 stands above every bin left
    # after the subtraction. A write that landed after the scan read it would move peak 1 onto that bin.
    for channel, peak, carrier in [(26, 1014, 0.0), (27, 1010, -0.3), (28, 1014, 0.2)]:
        case.set_context(channel, offset_units(carrier), int(rng.integers(0, 65536)))
        case.add(channel, mix(rng, [(peak + 0.4 + carrier, 0.5)], 0.002))
    return case


CASES = [workload_case, adjacent_case, farnear_case, fullscale_case, eight_case, short_case, saturate_case, rescan_case]


def main(directory):
    os.makedirs(directory, exist_ok=True)
    write_lines(os.path.join(directory, "table.hex"), ["%08x" % word for word in TABLE])
    for make in CASES:
        case = make()
        reports, _ = case.write(directory)
        print("%-10s %3d bursts" % (case.name, len(reports)))


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else CASE_DIR)
