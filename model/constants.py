import math


def round_half_up(value):
    return int(math.floor(value + 0.5))


def to_word16(value):
    return value & 0xFFFF


def from_word16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


# TWIDDLE OCTANT

def twiddle_octant():
    octant = []
    for j in range(128):
        angle = 2.0 * math.pi * j / 1024.0
        octant.append((round_half_up(32767.0 * math.cos(angle)), round_half_up(32767.0 * math.sin(angle))))
    return octant


TWIDDLE_OCTANT = twiddle_octant()
TWIDDLE_45 = (23170, 23170)


# BASE CHIRP

def base_chirp():
    return [(n * n // 2) % 256 for n in range(256)]


CHIRP = base_chirp()


# KERNEL

def kernel_shape(x):
    if x == 0:
        return 1.0
    return math.sin(math.pi * x / 4.0) / (256.0 * math.sin(math.pi * x / 1024.0))


def kernel():
    return [round_half_up(32767.0 * kernel_shape(o / 8.0)) for o in range(128)]


SK = kernel()


# FIT GAINS

def fit_offset(candidate, i):
    return abs(candidate - 4 - 8 * i)


def fit_gains():
    gains = []
    for candidate in range(9):
        energy = sum((SK[fit_offset(candidate, i)] / 32767.0) ** 2 for i in range(-2, 3))
        gains.append(round_half_up(2.0 ** 15 / energy))
    return gains


G = fit_gains()


# ROTATION CONSTANTS

def rotation_constants():
    constants = {}
    for i in range(-15, 16):
        theta = math.pi * i * 255.0 / 1024.0
        constants[i] = (round_half_up(32767.0 * math.cos(theta)), round_half_up(32767.0 * math.sin(theta)))
    return constants


P = rotation_constants()


# TABLE IMAGE

def table_image():
    words = []
    for c, s in TWIDDLE_OCTANT:
        words.append(to_word16(c) | (to_word16(s) << 16))
    for word in range(64):
        value = 0
        for byte in range(4):
            value |= CHIRP[4 * word + byte] << (8 * byte)
        words.append(value)
    for word in range(64):
        words.append(to_word16(SK[2 * word]) | (to_word16(SK[2 * word + 1]) << 16))
    return words


TABLE = table_image()
