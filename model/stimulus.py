"""Limonite-MAP stimulus builder"""

from line_code import Channel, Encoder, Stream, pack_samples
from limonite_model import (
    ADDRESS_FRAME_LENGTH,
    ADDRESS_LLR_SCALE,
    FRAME_LENGTH_RESET,
    LLR_SCALE_RESET,
    WINDOW,
)


class Sent:
    __slots__ = ("bits", "subset", "type_bit", "levels", "samples")

    def __init__(self, bits, subset, type_bit, levels, samples):
        self.bits = bits
        self.subset = subset
        self.type_bit = type_bit
        self.levels = levels
        self.samples = samples


class StimulusBuilder:
    """Builds a cycle list and follows the frame count, so that a test can place events by slot."""

    def __init__(self, seed, sigma=0.0, window=WINDOW):
        self.random = Stream(seed)
        self.channel = Channel(Stream(seed + 7919), sigma)
        self.encoder = Encoder()
        self.window = window
        self.cycles = []
        self.sent = {}
        self.slot = None
        self._reset_state()

    def _reset_state(self):
        self.frame_length = FRAME_LENGTH_RESET
        self.llr_scale = LLR_SCALE_RESET
        self.in_frame = False
        self.count = 0
        self.length = 0

    @property
    def sigma(self):
        return self.channel.sigma

    @sigma.setter
    def sigma(self, value):
        self.channel.sigma = value

    @property
    def position(self):
        return self.slot % self.window

    @property
    def remaining(self):
        """Symbols left in the running frame, None without a limit, 0 outside a frame."""
        if not self.in_frame:
            return 0
        if self.length == 0:
            return None
        return self.length - self.count

    def _garbage(self):
        return self.random.below(2), self.random.below(2), self.random.below(1 << 32)

    def _push(self, rst_n, valid, word_type, frame_start, data):
        self.cycles.append((rst_n, valid, word_type, frame_start, data))
        if rst_n:
            self.slot += 1
        return len(self.cycles) - 1

    # reset, with random words on the other inputs
    def reset(self, count=1):
        for _ in range(count):
            word_type, frame_start, data = self._garbage()
            self._push(0, self.random.below(2), word_type, frame_start, data)
        self.slot = 0
        self._reset_state()

    # idle slots, with random type, data and frame start
    def idle(self, count=1, frame_start=None):
        for _ in range(count):
            word_type, flag, data = self._garbage()
            self._push(1, 0, word_type, flag if frame_start is None else int(frame_start), data)

    # configuration words, with random ignored bits
    def read(self, address, frame_start=None):
        data = (self.random.below(128) << 24) | ((address & 0xFF) << 16) | self.random.below(1 << 16)
        flag = self.random.below(2) if frame_start is None else int(frame_start)
        return self._push(1, 1, 1, flag, data)

    def write(self, address, value, frame_start=None):
        data = (1 << 31) | (self.random.below(128) << 24) | ((address & 0xFF) << 16) | (value & 0xFFFF)
        flag = self.random.below(2) if frame_start is None else int(frame_start)
        if address == ADDRESS_FRAME_LENGTH:
            self.frame_length = value & 0xFFFF
        elif address == ADDRESS_LLR_SCALE:
            self.llr_scale = value & 0xF
        return self._push(1, 1, 1, flag, data)

    # symbols: coded through the encoder unless samples are given
    def symbol(self, frame_start=False, samples=None):
        if frame_start:
            self.encoder.start_frame()
            self.in_frame = True
            self.count = 1
            self.length = self.frame_length
        elif self.in_frame:
            self.count += 1
        in_frame = self.in_frame or frame_start
        if self.in_frame and self.length != 0 and self.count == self.length:
            self.in_frame = False

        record = None
        if samples is None:
            bits = self.random.bits(15)
            subset, type_bit, levels = self.encoder.send(bits)
            samples = self.channel.receive(levels)
            record = Sent(bits, subset, type_bit, levels, samples)
        index = self._push(1, 1, 0, int(frame_start), pack_samples(samples))
        if in_frame and record is not None:
            self.sent[index] = record
        return index

    def symbols(self, count, frame_start=False):
        for number in range(count):
            self.symbol(frame_start and number == 0)

    def frame(self, count):
        self.symbols(count, frame_start=True)

    def until_position(self, position, filler="idle"):
        """Fill slots until the next slot is at the given window position."""
        while self.position != position:
            if filler == "idle":
                self.idle()
            else:
                self.symbol()
