"""Limonite-MAP line code"""

import math
import random

BITS_PER_SYMBOL = 15
PAIRS = 4
STATES = 8
SUBSETS = 8
BRANCHES = 32

# 1D subset patterns of each 4D subset, pairs A to D, 0 for A and 1 for B
SUBSET_TYPES = (
    ("AAAA", "BBBB"),
    ("AAAB", "BBBA"),
    ("AABB", "BBAA"),
    ("AABA", "BBAB"),
    ("ABBA", "BAAB"),
    ("ABBB", "BAAA"),
    ("ABAB", "BABA"),
    ("ABAA", "BABB"),
)
TYPE_PATTERN = tuple(
    tuple(tuple(0 if letter == "A" else 1 for letter in pattern) for pattern in types)
    for types in SUBSET_TYPES
)


def level(subset_1d, j):
    return 32 * j - 120 + 16 * subset_1d


def gray(j):
    return j ^ (j >> 1)


GRAY_INVERSE = tuple(sorted(range(8), key=gray))


def next_state(state, u):
    s0 = state & 1
    s1 = (state >> 1) & 1
    s2 = (state >> 2) & 1
    b0 = u & 1
    b1 = (u >> 1) & 1
    return (s1 ^ b0) | ((s2 ^ b1) << 1) | (s0 << 2)


def subset_of(state, u):
    return (state & 1) | ((u & 1) << 1) | (((u >> 1) & 1) << 2)


# branch index 4*s + u gives (state, u, subset, next state)
BRANCH_TABLE = tuple(
    (index >> 2, index & 3, subset_of(index >> 2, index & 3), next_state(index >> 2, index & 3))
    for index in range(BRANCHES)
)


def symbol_levels(bits, state):
    """Return (subset, type, next state, four levels) for 15 bits sent from a state."""
    u = bits[0] | (bits[1] << 1)
    subset = subset_of(state, u)
    type_bit = bits[2]
    pattern = TYPE_PATTERN[subset][type_bit]
    levels = []
    for pair in range(PAIRS):
        label = bits[3 + 3 * pair] | (bits[4 + 3 * pair] << 1) | (bits[5 + 3 * pair] << 2)
        levels.append(level(pattern[pair], GRAY_INVERSE[label]))
    return subset, type_bit, next_state(state, u), tuple(levels)


class Encoder:
    def __init__(self):
        self.state = 0

    def start_frame(self):
        self.state = 0

    def send(self, bits):
        subset, type_bit, self.state, levels = symbol_levels(bits, self.state)
        return subset, type_bit, levels


def pack_samples(samples):
    word = 0
    for pair, sample in enumerate(samples):
        if not -128 <= sample <= 127:
            raise ValueError(f"sample {sample} outside 8-bit two's complement")
        word |= (sample & 0xFF) << (24 - 8 * pair)
    return word


def unpack_samples(word):
    samples = []
    for pair in range(PAIRS):
        byte = (word >> (24 - 8 * pair)) & 0xFF
        samples.append(byte - 256 if byte & 0x80 else byte)
    return tuple(samples)


class Stream:
    """Seeded source built on random() alone, whose sequence Python keeps across versions."""

    def __init__(self, seed):
        self.generator = random.Random(seed)
        self.spare = None

    def uniform(self):
        return self.generator.random()

    def below(self, count):
        return min(count - 1, int(self.generator.random() * count))

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def chance(self, probability):
        return self.generator.random() < probability

    def choice(self, items):
        return items[self.below(len(items))]

    def bits(self, count):
        return [self.below(2) for _ in range(count)]

    def gauss(self):
        # Box-Muller, second value kept for the next call
        if self.spare is not None:
            value, self.spare = self.spare, None
            return value
        radius = math.sqrt(-2.0 * math.log(1.0 - self.generator.random()))
        angle = 2.0 * math.pi * self.generator.random()
        self.spare = radius * math.sin(angle)
        return radius * math.cos(angle)


class Channel:
    """Gaussian noise on each pair, rounded and clipped to 8-bit two's complement."""

    def __init__(self, stream, sigma):
        self.stream = stream
        self.sigma = sigma

    def receive(self, levels):
        samples = []
        for value in levels:
            noisy = value + self.sigma * self.stream.gauss()
            samples.append(max(-128, min(127, int(math.floor(noisy + 0.5)))))
        return tuple(samples)
