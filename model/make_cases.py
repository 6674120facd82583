"""Limonite-MAP bench case generator"""

import os
import sys
import time

import limonite_model as model
from limonite_model import (
    ADDRESS_DROP_COUNT,
    ADDRESS_FRAME_LENGTH,
    ADDRESS_ID,
    ADDRESS_LLR_SCALE,
    ADDRESS_STATUS,
    ADDRESS_WINDOW,
    LATENCY,
    WINDOW,
)
from stimulus import StimulusBuilder

CASES = os.path.join(model.ROOT, "tests", "cases")
EXTREMES = (-128, 127)


# workload at line rate
def workload(builder):
    builder.reset(4)
    builder.read(ADDRESS_WINDOW)
    builder.read(ADDRESS_ID)
    builder.read(ADDRESS_FRAME_LENGTH)
    builder.read(ADDRESS_LLR_SCALE)

    # one idle or configuration slot in 17, frames of 512 back to back
    gap_words = [
        lambda: builder.idle(),
        lambda: builder.read(ADDRESS_STATUS),
        lambda: builder.read(ADDRESS_DROP_COUNT),
        lambda: builder.idle(),
        lambda: builder.read(ADDRESS_LLR_SCALE),
    ]

    def line_rate(symbols, gaps=True):
        for number in range(symbols):
            if builder.remaining == 0:
                builder.sigma = builder.random.choice([3.5, 4.0, 4.5, 5.0, 6.0])
                builder.symbol(frame_start=True)
            else:
                builder.symbol()
            if gaps and number % 16 == 15:
                builder.random.choice(gap_words)()

    line_rate(16 * 80)
    builder.write(ADDRESS_LLR_SCALE, 3)

    # stretch of in-frame symbols for the throughput figure
    line_rate(1216, gaps=False)
    builder.write(ADDRESS_LLR_SCALE, 5)
    line_rate(16 * 20)
    builder.write(ADDRESS_LLR_SCALE, 4)
    line_rate(16 * 58)
    builder.read(ADDRESS_STATUS)
    builder.read(ADDRESS_DROP_COUNT)
    builder.idle(LATENCY + 4)


# idle slots, words and frame ends at window edges
def window_edges(builder):
    builder.reset(4)
    builder.sigma = 4.5
    builder.write(ADDRESS_FRAME_LENGTH, 0)
    builder.symbol(frame_start=True)

    # edge slots inside one long frame
    patterns = [
        ("idle", None), (None, "idle"), ("idle", "idle"), ("read", None), (None, "read"),
        ("write", "read"), ("read", "write"), ("idle", "read"), ("write", None), (None, "write"),
    ]
    for repeat in range(3):
        for last, first in patterns:
            builder.until_position(WINDOW - 1, filler="symbol")
            for kind, slot in ((last, WINDOW - 1), (first, 0)):
                if kind is None:
                    builder.symbol()
                elif kind == "idle":
                    builder.idle()
                elif kind == "read":
                    builder.read(builder.random.choice([ADDRESS_STATUS, ADDRESS_LLR_SCALE, ADDRESS_ID]))
                else:
                    builder.write(ADDRESS_LLR_SCALE, builder.random.between(1, 15))
            if repeat == 2:
                builder.idle(builder.random.between(1, 3))

    # a frame start at position 0 and at WINDOW - 1
    builder.write(ADDRESS_FRAME_LENGTH, 3 * WINDOW)
    builder.until_position(0, filler="symbol")
    builder.symbol(frame_start=True)
    builder.until_position(WINDOW - 1, filler="symbol")
    builder.symbol(frame_start=True)

    # a counted frame ending at every position, then dropped symbols
    for length in (2 * WINDOW + 3, 5):
        builder.write(ADDRESS_FRAME_LENGTH, length)
        for position in range(WINDOW):
            while builder.remaining:
                builder.symbol()
            builder.symbols(builder.random.between(1, 3))
            builder.until_position((position - length + 1) % WINDOW)
            builder.frame(length)
            builder.symbols(builder.random.between(1, 2 * WINDOW if position % 4 == 0 else 3))
            builder.idle(builder.random.between(0, 2))

    # a frame ended early by a start at every position
    builder.write(ADDRESS_FRAME_LENGTH, 0)
    builder.symbol(frame_start=True)
    for position in range(WINDOW):
        builder.symbols(WINDOW + builder.random.between(0, 5))
        builder.until_position(position, filler="symbol")
        builder.symbol(frame_start=True)

    # an early start right after an idle slot or a word, so that the restart
    # flag must survive a slot without a step
    for position in range(1, WINDOW):
        builder.symbols(WINDOW + builder.random.between(0, 5))
        builder.until_position(position - 1, filler="symbol")
        if position % 2:
            builder.idle()
        else:
            builder.read(ADDRESS_STATUS)
        builder.symbol(frame_start=True)

    # frame end at WINDOW - 1 with the next window starting idle
    builder.write(ADDRESS_FRAME_LENGTH, 20)
    builder.until_position((WINDOW - 20) % WINDOW)
    builder.frame(20)
    builder.idle()
    builder.symbols(3)
    builder.read(ADDRESS_DROP_COUNT)
    builder.read(ADDRESS_STATUS)
    builder.idle(LATENCY + 4)


# frame starts, lengths and dropped symbols
def frames(builder):
    builder.reset(4)
    builder.sigma = 4.5

    # symbols before the first frame start, and flags on words and idle slots
    builder.symbols(21)
    builder.idle(frame_start=True)
    builder.read(ADDRESS_DROP_COUNT, frame_start=True)
    builder.write(ADDRESS_LLR_SCALE, 6, frame_start=True)
    builder.symbols(2)
    builder.read(ADDRESS_STATUS)
    builder.read(ADDRESS_DROP_COUNT)

    # frames starting at every window position
    builder.write(ADDRESS_FRAME_LENGTH, 23)
    for position in range(WINDOW):
        builder.until_position(position)
        builder.frame(23)
        builder.symbols(builder.random.between(0, 2))

    # back-to-back frames with idle slots and words inside
    builder.write(ADDRESS_FRAME_LENGTH, 40)
    for _ in range(12):
        builder.symbol(frame_start=True)
        while builder.remaining:
            builder.symbol()
            if builder.random.chance(0.1):
                builder.idle(frame_start=True)
            if builder.random.chance(0.05):
                builder.read(ADDRESS_STATUS, frame_start=True)

    # early starts
    builder.write(ADDRESS_STATUS, 0x7)
    for count in (1, 2, 5, 15, 16, 17, 33, 39):
        builder.frame(count)
    builder.symbols(40)
    builder.read(ADDRESS_STATUS)
    builder.write(ADDRESS_STATUS, 0x7)

    # FRAME_LENGTH of 1
    builder.write(ADDRESS_FRAME_LENGTH, 1)
    for number in range(3 * WINDOW):
        builder.symbol(frame_start=True)
        if number % 5 == 4:
            builder.symbols(builder.random.between(1, 2))
        if number % 7 == 6:
            builder.idle()
    builder.read(ADDRESS_STATUS)

    # FRAME_LENGTH of 0, one long frame ended by the next start
    builder.write(ADDRESS_STATUS, 0x7)
    builder.write(ADDRESS_FRAME_LENGTH, 0)
    builder.frame(300)
    builder.idle(3)
    builder.symbols(50)
    builder.frame(70)
    builder.read(ADDRESS_STATUS)

    # symbols after FRAME_LENGTH, then counted drops
    builder.write(ADDRESS_FRAME_LENGTH, 50)
    builder.write(ADDRESS_DROP_COUNT, 0)
    builder.frame(50)
    builder.symbols(37)
    builder.read(ADDRESS_DROP_COUNT)
    builder.frame(50)
    builder.symbols(1)
    builder.read(ADDRESS_DROP_COUNT)
    builder.read(ADDRESS_STATUS)
    builder.idle(LATENCY + 4)


# configuration registers in stream order
def config(builder):
    builder.reset(4)
    builder.sigma = 5.0

    # reset values, then every register written and read in the next slot
    for address in range(6):
        builder.read(address)
    for address, value in (
        (ADDRESS_ID, 0xFFFF), (ADDRESS_WINDOW, 0x0000), (ADDRESS_FRAME_LENGTH, 0x0031),
        (ADDRESS_LLR_SCALE, 0xFFF7), (ADDRESS_STATUS, 0x0000), (ADDRESS_DROP_COUNT, 0xFFFF),
    ):
        builder.write(address, value)
        builder.read(address)

    # LLR_SCALE changed inside windows, 0 to 15
    builder.write(ADDRESS_FRAME_LENGTH, 0)
    builder.symbol(frame_start=True)
    for scale in (0, 15, 1, 8, 3, 14, 2, 9, 4, 11, 5, 13, 6, 7, 10, 12, 15, 0, 4):
        builder.symbols(builder.random.between(2, 9))
        builder.write(ADDRESS_LLR_SCALE, scale)
        if builder.random.chance(0.5):
            builder.read(ADDRESS_LLR_SCALE)

    # FRAME_LENGTH changed inside a counted frame
    builder.write(ADDRESS_FRAME_LENGTH, 30)
    builder.symbol(frame_start=True)
    builder.symbols(10)
    builder.write(ADDRESS_FRAME_LENGTH, 12)
    builder.read(ADDRESS_FRAME_LENGTH)
    builder.symbols(25)
    builder.read(ADDRESS_DROP_COUNT)
    builder.frame(12)
    builder.symbols(2)
    builder.write(ADDRESS_FRAME_LENGTH, 0x0200)
    builder.symbols(3)
    builder.read(ADDRESS_DROP_COUNT)
    builder.read(ADDRESS_STATUS)

    # a long run of words, unmapped addresses among them
    addresses = [0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0x10, 0x7F, 0x80, 0xFF, 0x45, 0x25]
    for number in range(64):
        address = builder.random.choice(addresses)
        if builder.random.chance(0.4):
            builder.write(address, builder.random.below(1 << 16) if address != ADDRESS_LLR_SCALE else number % 16)
        else:
            builder.read(address)
    builder.read(ADDRESS_STATUS)

    # STATUS write-1-to-clear, bit by bit
    builder.write(ADDRESS_FRAME_LENGTH, 4)
    builder.frame(2)
    builder.frame(4)
    builder.symbols(2)
    builder.read(0x09)
    for mask in (0x0000, 0x0001, 0x0002, 0x0004, 0xFFF8, 0x0007):
        builder.read(ADDRESS_STATUS)
        builder.write(ADDRESS_STATUS, mask)
        builder.read(ADDRESS_STATUS)
        builder.frame(1)
        builder.symbol(frame_start=True)
        builder.symbols(4)
        builder.write(0x33, 0)

    # drops read in the next slot, then cleared by any write
    builder.write(ADDRESS_DROP_COUNT, 0x1234)
    builder.read(ADDRESS_DROP_COUNT)
    for count in (1, 2, 17):
        builder.symbols(count)
        builder.read(ADDRESS_DROP_COUNT)
        builder.symbol()
        builder.read(ADDRESS_STATUS)
    builder.write(ADDRESS_DROP_COUNT, 0)
    builder.read(ADDRESS_DROP_COUNT)

    # line rate with words in between
    builder.write(ADDRESS_FRAME_LENGTH, 0x0200)
    builder.write(ADDRESS_LLR_SCALE, 4)
    builder.frame(100)
    for number in range(30):
        builder.symbols(builder.random.between(1, 20))
        address = builder.random.choice([ADDRESS_LLR_SCALE, ADDRESS_FRAME_LENGTH, ADDRESS_STATUS, 0x06])
        if builder.random.chance(0.5):
            builder.write(address, builder.random.between(1, 15) if address == ADDRESS_LLR_SCALE else 0x0200)
        builder.read(address)
    builder.idle(LATENCY + 4)


# resets of one cycle and longer
def reset(builder):
    builder.reset(4)
    builder.sigma = 4.5

    # reset in mid-frame with a read in flight, read in the first cycle after
    builder.write(ADDRESS_FRAME_LENGTH, 0x0300)
    builder.write(ADDRESS_LLR_SCALE, 7)
    builder.frame(150)
    builder.read(ADDRESS_FRAME_LENGTH)
    builder.symbols(9)
    builder.reset(1)
    builder.read(ADDRESS_FRAME_LENGTH)
    builder.read(ADDRESS_LLR_SCALE)
    builder.read(ADDRESS_STATUS)
    builder.symbols(5)
    builder.read(ADDRESS_DROP_COUNT)
    builder.frame(120)

    # reset in mid-traffic, frame start in the first cycle after
    builder.read(ADDRESS_STATUS)
    builder.symbols(30)
    builder.reset(1)
    builder.frame(130)
    builder.read(ADDRESS_ID)

    # reset in a run of words, words in the first cycle after
    builder.idle(LATENCY)
    for number in range(20):
        if number % 3 == 0:
            builder.write(ADDRESS_LLR_SCALE, number % 16)
        else:
            builder.read(number % 7)
    builder.reset(1)
    for number in range(20):
        if number % 2:
            builder.read(number % 7)
        else:
            builder.write(ADDRESS_STATUS, 7)
    builder.frame(90)

    # symbol without a frame start in the first cycle after a reset
    builder.read(ADDRESS_DROP_COUNT)
    builder.symbols(7)
    builder.reset(1)
    builder.symbol()
    builder.read(ADDRESS_DROP_COUNT)
    builder.read(ADDRESS_STATUS)
    builder.frame(100)

    # reset on the output edge of a read, then one edge earlier
    builder.read(ADDRESS_ID)
    builder.idle(LATENCY - 1)
    builder.reset(1)
    builder.read(ADDRESS_WINDOW)
    builder.read(ADDRESS_ID)
    builder.idle(LATENCY - 2)
    builder.reset(1)
    builder.write(ADDRESS_LLR_SCALE, 2)
    builder.frame(60)

    # longer reset in mid-frame
    builder.reset(9)
    builder.symbol(frame_start=True)
    builder.symbols(99)
    builder.read(ADDRESS_FRAME_LENGTH)
    builder.reset(37)
    builder.read(ADDRESS_ID)
    builder.frame(200)
    builder.idle(LATENCY + 4)


# extreme samples and saturated LLRs
def extremes(builder):
    builder.reset(4)
    builder.write(ADDRESS_LLR_SCALE, 15)
    builder.write(ADDRESS_FRAME_LENGTH, 0)

    # every combination of -128 and +127 over the four pairs
    builder.symbol(frame_start=True, samples=(-128, -128, -128, -128))
    for repeat in range(4):
        for code in range(16):
            samples = tuple(EXTREMES[(code >> (3 - pair)) & 1] for pair in range(4))
            builder.symbol(samples=samples)
        builder.symbol(frame_start=True, samples=(127, 127, 127, 127))

    # random extremes, short frames and frame starts on extreme words
    values = (-128, -127, -121, -120, -113, -112, -104, -97, -8, 0, 8, 96, 104, 111, 112, 120, 126, 127)
    builder.write(ADDRESS_FRAME_LENGTH, 7)
    for number in range(400):
        samples = tuple(builder.random.choice(values) for _ in range(4))
        builder.symbol(frame_start=number % 9 == 0, samples=samples)
        if number % 50 == 49:
            builder.write(ADDRESS_LLR_SCALE, builder.random.choice([15, 1, 8]))

    # clean frames at full scale, then heavy noise
    builder.write(ADDRESS_LLR_SCALE, 15)
    builder.write(ADDRESS_FRAME_LENGTH, 64)
    builder.sigma = 0.0
    builder.frame(64)
    builder.sigma = 90.0
    builder.frame(64)
    builder.sigma = 30.0
    builder.frame(64)

    # constant extremes through whole windows
    builder.write(ADDRESS_FRAME_LENGTH, 0)
    for samples in ((-128,) * 4, (127,) * 4, (-128, 127, -128, 127), (127, 127, -128, -128)):
        builder.symbol(frame_start=True, samples=samples)
        for _ in range(2 * WINDOW + 5):
            builder.symbol(samples=samples)

    # all samples 0, where both types of D0 are equally likely
    builder.symbol(frame_start=True, samples=(0, 0, 0, 0))
    for _ in range(WINDOW + 3):
        builder.symbol(samples=(0, 0, 0, 0))

    # points midway between the subsets
    builder.write(ADDRESS_LLR_SCALE, 8)
    for number in range(3 * WINDOW):
        samples = tuple(16 * builder.random.between(-7, 7) for _ in range(4))
        builder.symbol(frame_start=number % 20 == 0, samples=samples)
    builder.read(ADDRESS_LLR_SCALE)
    builder.idle(LATENCY + 4)


RUNS = (
    ("workload", workload, 11),
    ("window_edges", window_edges, 12),
    ("frames", frames, 13),
    ("config", config, 14),
    ("reset", reset, 15),
    ("extremes", extremes, 16),
)


# file formats
def stimulus_line(cycle):
    rst_n, valid, word_type, frame_start, data = cycle
    return f"{(rst_n << 35) | (valid << 34) | (word_type << 33) | (frame_start << 32) | data:09x}"


def expected_line(output):
    if output is None:
        return f"{0:020x}"
    word = (1 << 79) | (output.valid << 77) | (output.type << 76) | (output.frame_start << 75) | output.llr
    return f"{word:020x}"


def longest_frame_run(detector):
    """Longest run of consecutive slots that carry in-frame symbols."""
    longest = 0
    for _, segment in detector.segments:
        run = 0
        for slot in segment.slots:
            run = run + 1 if slot.kind == "symbol" else 0
            longest = max(longest, run)
    return longest


def write_case(name, builder):
    detector = model.Detector()
    outputs = detector.run(builder.cycles)
    count = len(builder.cycles)
    with open(os.path.join(CASES, f"{name}.stim.hex"), "w") as stimulus:
        stimulus.write(f"{count:09x}\n")
        stimulus.writelines(stimulus_line(cycle) + "\n" for cycle in builder.cycles)
    with open(os.path.join(CASES, f"{name}.expect.hex"), "w") as expected:
        expected.write(f"{count:020x}\n")
        expected.writelines(expected_line(output) + "\n" for output in outputs)

    # summary
    symbols = sum(slot.kind == "symbol" for _, segment in detector.segments for slot in segment.slots)
    dropped = sum(slot.kind == "dropped" for _, segment in detector.segments for slot in segment.slots)
    frames_started = sum(slot.first for _, segment in detector.segments for slot in segment.slots)
    words = [output for output in outputs if output is not None and output.valid and output.type == 0]
    reads = sum(1 for output in outputs if output is not None and output.valid and output.type == 1)
    resets = sum(1 for edge, cycle in enumerate(builder.cycles) if not cycle[0] and (edge == 0 or builder.cycles[edge - 1][0]))
    values = [value for output in words for value in model.unpack_llrs(output.llr)]
    saturated = sum(abs(value) == model.LLR_MAX for value in values)
    share = 100.0 * saturated / len(values) if values else 0.0
    print(
        f"{name:13s} cycles {count:5d}  symbols {symbols:5d}  LLR words {len(words):5d}  reads {reads:4d}  "
        f"frames {frames_started:4d}  dropped {dropped:4d}  resets {resets:2d}  "
        f"saturated LLRs {share:4.1f}%  in-frame run {longest_frame_run(detector)}",
        flush=True,
    )
    return count


README = """\
Bench cases
===========

The files in this directory are generated by ``model/make_cases.py`` from the
reference model and must not be edited by hand. Regenerate them with::

    python3 model/make_cases.py

Each run ``NAME`` has a stimulus file ``NAME.stim.hex`` and an expected-output
file ``NAME.expect.hex``, both read with ``$readmemh``. Line 1 of each file is
the cycle count N in hex, and N lines follow, one for each rising edge of
``clk``.

=====================  ======  ======================================================================
file                   digits  line contents, most significant bit first
=====================  ======  ======================================================================
``NAME.stim.hex``      9       ``{rst_n, in_valid, in_type, in_frame_start, in_data[31:0]}``
``NAME.expect.hex``    20      ``{check, 1'b0, out_valid, out_type, out_frame_start, out_llr[74:0]}``
=====================  ======  ======================================================================

Line i of the expected file is what the testbench checks at the rising edge
that samples stimulus line i, so the result of the slot sampled at edge k is on
expected line k + LATENCY. ``check`` is 0 only up to and including the first
reset edge, where the outputs are still unknown. Every other line is checked,
and a line with ``out_valid`` at 0 expects every other output field at 0.
"""


def main():
    began = time.time()
    os.makedirs(CASES, exist_ok=True)
    print(f"WINDOW {WINDOW}, LATENCY {LATENCY}, writing {CASES}", flush=True)
    total = 0
    for name, build, seed in RUNS:
        builder = StimulusBuilder(seed)
        build(builder)
        total += write_case(name, builder)
    with open(os.path.join(CASES, "README.rst"), "w") as readme:
        readme.write(README)
    print(f"{len(RUNS)} cases, {total} cycles in {time.time() - began:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
