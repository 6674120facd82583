"""Limonite-MAP reference model self-check"""

import itertools
import sys
import time

import numpy

import limonite_model as model
from line_code import BRANCH_TABLE, STATES, TYPE_PATTERN, Stream, gray, level, pack_samples
from stimulus import StimulusBuilder

WINDOW = model.WINDOW
LATENCY = model.LATENCY


class CheckFailed(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CheckFailed(message)


# stream building
def in_frame_slots(detector):
    """Yield (edge, slot) for every in-frame symbol of every segment."""
    for start, segment in detector.segments:
        for number, slot in enumerate(segment.slots):
            if slot.kind == "symbol":
                yield start + number, slot


def noiseless_stream(seed, frames, scale):
    builder = StimulusBuilder(seed)
    builder.reset(3)
    builder.symbols(3)
    builder.write(model.ADDRESS_LLR_SCALE, scale)
    for length, early in frames:
        builder.write(model.ADDRESS_FRAME_LENGTH, length)
        if length == 0:
            count = builder.random.between(1, 60)
        elif early:
            count = builder.random.between(1, length)
        else:
            count = length
        for number in range(count):
            builder.symbol(frame_start=number == 0)
            while builder.random.chance(0.15):
                kind = builder.random.below(3)
                if kind == 0:
                    builder.idle()
                elif kind == 1:
                    builder.read(builder.random.below(8))
                else:
                    builder.write(model.ADDRESS_FRAME_LENGTH, builder.random.between(0, 40))
        if builder.random.chance(0.3):
            builder.symbols(builder.random.between(1, 5))
    builder.idle(2 * LATENCY)
    return builder


def decode_errors(builder, detector):
    """Count in-frame symbols whose LLR signs or decided subset differ from what was sent."""
    errors = 0
    checked = 0
    for edge, slot in in_frame_slots(detector):
        sent = builder.sent[edge]
        checked += 1
        llr = slot.combined.llr
        signs = all((value > 0) if bit == 0 else (value < 0) for value, bit in zip(llr, sent.bits))
        hard = all(int(value < 0) == bit for value, bit in zip(llr, sent.bits))
        if not (signs and hard and slot.combined.decided == sent.subset):
            errors += 1
    return checked, errors


def noiseless_frames(combiner=model.combine):
    total = 0
    errors = 0
    for seed in range(12):
        stream = Stream(1000 + seed)
        frames = []
        for _ in range(30):
            length = stream.choice([1, 2, 3, 5, 16, 17, 40, 0])
            frames.append((length, stream.chance(0.3)))
        scale = 1 + seed % 15
        builder = noiseless_stream(2000 + seed, frames, scale)
        detector = model.Detector(combiner=combiner)
        detector.run(builder.cycles)
        checked, wrong = decode_errors(builder, detector)
        total += checked
        errors += wrong
    return total, errors


# metric range recording
class Bounds:
    def __init__(self):
        self.extremes = {}
        self.original = {}

    def note(self, name, values):
        low, high = self.extremes.get(name, (None, None))
        value_low = min(values)
        value_high = max(values)
        self.extremes[name] = (
            value_low if low is None else min(low, value_low),
            value_high if high is None else max(high, value_high),
        )

    def __enter__(self):
        for name in ("forward_step", "backward_step", "combine"):
            self.original[name] = getattr(model, name)
        forward = self.original["forward_step"]
        backward = self.original["backward_step"]
        combine = self.original["combine"]

        def forward_step(metrics, branch):
            result = forward(metrics, branch)
            self.note("forward", result)
            return result

        def backward_step(metrics, branch):
            result = backward(metrics, branch)
            self.note("backward", result)
            return result

        def combined(differences, branch, types, backward_metrics, samples, scale):
            result = combine(differences, branch, types, backward_metrics, samples, scale)
            self.note("difference", differences)
            self.note("total", result.totals)
            self.note("raw", result.raw)
            return result

        model.forward_step = forward_step
        model.backward_step = backward_step
        self.combiner = combined
        return self

    def __exit__(self, *exception):
        for name, function in self.original.items():
            setattr(model, name, function)
        return False

    def summary(self):
        return ", ".join(f"{name} {low}..{high}" for name, (low, high) in sorted(self.extremes.items()))


def noisy_run(seed, symbols, sigma_choices, lengths, combiner):
    builder = StimulusBuilder(seed)
    builder.reset(2)
    sent = 0
    while sent < symbols:
        builder.sigma = builder.random.choice(sigma_choices)
        length = builder.random.choice(lengths)
        builder.write(model.ADDRESS_FRAME_LENGTH, length)
        builder.write(model.ADDRESS_LLR_SCALE, builder.random.below(16))
        count = length if length else builder.random.between(1, 300)
        for number in range(count):
            builder.symbol(frame_start=number == 0)
            if builder.random.chance(0.05):
                builder.idle()
        sent += count
    builder.idle(2 * LATENCY)
    detector = model.Detector(combiner=combiner)
    detector.run(builder.cycles)
    return sent


EXTREME_SAMPLES = (-128, -127, -121, -120, -112, -105, -104, -97, -8, 0, 8, 97, 104, 105, 112, 119, 120, 127)


def extreme_word(stream):
    return tuple(stream.choice(EXTREME_SAMPLES) for _ in range(4))


def branch_pool(stream, count):
    return [model.branch_metrics(model.type_metrics(model.subset_metrics(extreme_word(stream)))) for _ in range(count)]


def adversarial_walk(stream, pool, steps, step, start, restart_every):
    """Greedy walk: each step takes the candidate word that pushes one state metric furthest."""
    metrics = start
    for number in range(steps):
        if number % restart_every == 0:
            metrics = start
        goal = stream.below(STATES)
        upward = stream.chance(0.5)
        best = None
        for _ in range(32):
            candidate = step(metrics, stream.choice(pool))
            score = candidate[goal] if upward else -candidate[goal]
            spread = max(candidate) - min(candidate)
            if best is None or (score, spread) > best[0]:
                best = ((score, spread), candidate)
        metrics = best[1]


# independent path search for frames that the windows decode exactly
PATH_CACHE = {}


def paths(length):
    if length not in PATH_CACHE:
        rows = []
        for start in range(STATES):
            for inputs in itertools.product(range(4), repeat=length):
                state = start
                branches = []
                for u in inputs:
                    branches.append(4 * state + u)
                    state = BRANCH_TABLE[4 * state + u][3]
                rows.append((start, branches))
        starts = numpy.array([row[0] for row in rows])
        branch_index = numpy.array([row[1] for row in rows])
        subset = numpy.array([[BRANCH_TABLE[b][2] for b in row[1]] for row in rows])
        PATH_CACHE[length] = (starts, branch_index, subset)
    return PATH_CACHE[length]


def nearest_metrics(sample):
    """Saturated metric of every point of A and B, indexed [subset][point]."""
    return numpy.array([[min(31, (sample - level(x, j)) ** 2 >> 3) for j in range(8)] for x in (0, 1)])


def point_llrs(samples, decided, scale):
    """Uncoded-bit LLRs by search over all 2 x 8^4 points of the decided subset."""
    tables = [nearest_metrics(sample) for sample in samples]
    costs = []
    for type_bit in (0, 1):
        pattern = TYPE_PATTERN[decided][type_bit]
        grid = numpy.zeros((8, 8, 8, 8), dtype=int)
        for pair in range(4):
            shape = [1, 1, 1, 1]
            shape[pair] = 8
            grid = grid + tables[pair][pattern[pair]].reshape(shape)
        costs.append(grid)
    raw = [int(costs[1].min()) - int(costs[0].min())]
    labels = numpy.array([gray(j) for j in range(8)])
    for pair in range(4):
        for bit in range(3):
            best = []
            for value in (0, 1):
                select = ((labels >> bit) & 1) == value
                best.append(min(int(numpy.compress(select, cost, axis=pair).min()) for cost in costs))
            raw.append(best[1] - best[0])
    return raw


def spec_scale(raw, scale):
    magnitude = min(15, (abs(raw) * scale) >> 3)
    return magnitude if raw >= 0 else -magnitude


def path_search_frame(slots):
    """Coded-bit raw LLRs and decided subsets of a whole frame by path enumeration."""
    starts, branch_index, subset = paths(len(slots))
    branch = numpy.array([slot.branch for slot in slots])
    steps = numpy.arange(len(slots))
    cost = numpy.where(starts == 0, 0, model.FORWARD_INIT) + branch[steps, subset].sum(axis=1)
    results = []
    for step in steps:
        best = numpy.full(32, numpy.iinfo(int).max)
        numpy.minimum.at(best, branch_index[:, step], cost)
        raw = []
        for bit in (1, 2):
            mask = (numpy.arange(32) & bit) != 0
            raw.append(int(best[mask].min()) - int(best[~mask].min()))
        decided = BRANCH_TABLE[int(numpy.argmin(best))][2]
        results.append((raw, decided))
    return results


def path_search_compare(seed, frames, combiner=model.combine, segment_patch=None):
    """Compare the model with path search on short noisy frames. Returns (compared, skipped, mismatches)."""
    builder = StimulusBuilder(seed)
    builder.reset(2)
    for _ in range(frames):
        builder.sigma = builder.random.choice([3.0, 6.0, 10.0, 20.0])
        length = builder.random.between(1, 5)
        builder.write(model.ADDRESS_FRAME_LENGTH, builder.random.choice([length, length, 0, 9]))
        builder.write(model.ADDRESS_LLR_SCALE, builder.random.between(1, 15))
        for number in range(length):
            builder.symbol(frame_start=number == 0)
            while builder.random.chance(0.2):
                builder.idle()
        if builder.random.chance(0.3):
            builder.symbols(builder.random.between(1, 3))
        if builder.random.chance(0.3):
            builder.idle(builder.random.between(1, WINDOW))
    builder.idle(2 * LATENCY)

    original = model.Segment._backward_window
    if segment_patch is not None:
        model.Segment._backward_window = segment_patch
    try:
        detector = model.Detector(combiner=combiner)
        detector.run(builder.cycles)
    finally:
        model.Segment._backward_window = original

    compared = skipped = mismatches = 0
    for _, segment in detector.segments:
        frames_found = []
        for number, slot in enumerate(segment.slots):
            if slot.kind != "symbol":
                continue
            if slot.first:
                frames_found.append([])
            frames_found[-1].append((number, slot))
        for members in frames_found:
            if len(members) > 6:
                skipped += len(members)
                continue
            last_window = members[-1][0] // WINDOW
            slots = [slot for _, slot in members]
            expected = path_search_frame(slots)
            for (number, slot), (raw, decided) in zip(members, expected):
                clipped = any(value in (model.DIFFERENCE_MIN, model.DIFFERENCE_MAX) for value in slot.differences)
                if last_window > number // WINDOW + 1 or clipped:
                    skipped += 1
                    continue
                compared += 1
                points = point_llrs(slot.samples, decided, slot.scale)
                want = [spec_scale(value, slot.scale) for value in raw + points]
                if list(slot.combined.llr) != want or slot.combined.decided != decided:
                    mismatches += 1
    return compared, skipped, mismatches


# configuration and alignment
def read_values(builder, detector, reads):
    outputs = detector.run(builder.cycles)
    values = []
    for index in reads:
        shown = outputs[index + LATENCY]
        require(shown.valid == 1 and shown.type == 1 and shown.frame_start == 0, f"read at {index} not shown")
        values.append(shown.llr)
    return values


def check_registers():
    builder = StimulusBuilder(5)
    builder.reset(1)
    script = []

    def expect(address, value):
        script.append((builder.read(address), (address << 16) | value))

    # reset values
    for address, value in ((0, 0x4C4D), (1, WINDOW), (2, 0x0200), (3, 4), (4, 0), (5, 0)):
        expect(address, value)

    # writes, read in the next slot, read-only registers
    builder.write(2, 0x1234)
    expect(2, 0x1234)
    builder.write(3, 0xFFFF)
    expect(3, 0xF)
    builder.write(0, 0)
    builder.write(1, 3)
    expect(0, 0x4C4D)
    expect(1, WINDOW)
    expect(4, 0)

    # bad addresses, then write-1-to-clear
    expect(0x06, 0)
    expect(4, 4)
    builder.write(4, 0x0003)
    expect(4, 4)
    builder.write(4, 0x0004)
    expect(4, 0)
    builder.write(0xFF, 1)
    expect(4, 4)
    builder.write(4, 0xFFFF)

    # drops and short frames
    builder.write(2, 3)
    builder.symbols(2)
    expect(5, 2)
    expect(4, 1)
    builder.symbol(frame_start=True)
    builder.symbol(frame_start=True)
    expect(4, 3)
    builder.write(4, 2)
    expect(4, 1)
    builder.write(5, 0)
    expect(5, 0)
    builder.symbols(2)
    builder.symbol()
    expect(5, 1)

    # a frame without a count limit ends at the next start without SHORT_FRAME
    builder.write(4, 7)
    builder.write(2, 0)
    builder.frame(4)
    builder.frame(2)
    expect(4, 0)

    # saturation of DROP_COUNT
    builder.write(2, 1)
    builder.frame(1)
    for _ in range(0x10002):
        builder.symbol(samples=(0, 0, 0, 0))
    expect(5, 0xFFFF)
    builder.write(5, 0x5A5A)
    expect(5, 0)
    builder.idle(LATENCY + 1)

    detector = model.Detector()
    values = read_values(builder, detector, [index for index, _ in script])
    for (index, want), got in zip(script, values):
        require(got == want, f"read at cycle {index}: {got:#010x}, expected {want:#010x}")
    return len(script)


def check_alignment():
    # a stream alone, then after garbage and a one-cycle reset
    alone = noiseless_stream(77, [(20, False), (0, False), (7, True)], 6)
    prefix = StimulusBuilder(78, sigma=20.0)
    prefix.reset(4)
    prefix.write(model.ADDRESS_LLR_SCALE, 9)
    prefix.frame(50)
    prefix.read(0)
    prefix.idle(5)
    shift = len(prefix.cycles) + 1
    combined = prefix.cycles + [(0, 1, 1, 0, 0x00000000)] + alone.cycles[3:]
    reference = model.Detector().run(alone.cycles)
    shifted = model.Detector().run(combined)
    words = 0
    for edge in range(3, len(alone.cycles)):
        require(shifted[edge - 3 + shift] == reference[edge], f"edge {edge} differs after a reset")
        words += reference[edge].valid if reference[edge] else 0

    # slots in flight at the reset give no output, and the first reset edge is unknown
    require(shifted[0] is None, "output at the first reset edge should be unknown")
    for edge in range(shift, shift + LATENCY - 1):
        require(shifted[edge] == model.IDLE_OUTPUT, f"slot in flight shown at edge {edge}")

    # a reset on the output edge itself does not hide the word
    builder = StimulusBuilder(79)
    builder.reset(1)
    index = builder.read(0)
    builder.idle(LATENCY - 1)
    builder.reset(1)
    builder.idle(3)
    outputs = model.Detector().run(builder.cycles)
    require(outputs[index + LATENCY].valid == 1, "read lost at a reset on its output edge")
    builder = StimulusBuilder(80)
    builder.reset(1)
    index = builder.read(0)
    builder.idle(LATENCY - 2)
    builder.reset(1)
    builder.idle(3)
    outputs = model.Detector().run(builder.cycles)
    require(outputs[index + LATENCY] == model.IDLE_OUTPUT, "read shown after a reset one edge before its output")
    return words


def check_frame_isolation():
    builder = StimulusBuilder(90, sigma=6.0)
    builder.reset(2)
    builder.write(model.ADDRESS_FRAME_LENGTH, 37)
    marks = []
    for frame in range(6):
        start = len(builder.cycles)
        builder.frame(37)
        marks.append((start, len(builder.cycles)))
        builder.idle(frame)
    builder.idle(2 * LATENCY)
    reference = model.Detector().run(builder.cycles)

    # change the samples of every other frame
    other = StimulusBuilder(91, sigma=30.0)
    changed = list(builder.cycles)
    first, last = marks[2]
    for index, cycle in enumerate(changed):
        if cycle[1] and not cycle[2] and not first <= index < last:
            samples = tuple(other.random.between(-128, 127) for _ in range(4))
            changed[index] = cycle[:4] + (pack_samples(samples),)
    result = model.Detector().run(changed)
    for index in range(first, last):
        require(result[index + LATENCY] == reference[index + LATENCY], f"frame 2 changed at cycle {index}")
    return last - first


# checks
def flipped_combiner(*arguments):
    result = model.combine(*arguments)
    llr = list(result.llr)
    llr[0] = -llr[0]
    return result._replace(llr=tuple(llr))


def backward_without_restart(self, index, metrics, restart, keep):
    slots = self.slots
    for position in range(self.window - 1, -1, -1):
        number = index * self.window + position
        slot = slots[number] if number < len(slots) else model.IDLE_SLOT
        if slot.kind != "symbol":
            continue
        start = model.ZERO_METRICS if slot.last else metrics
        if keep:
            slot.backward = start
        metrics = model.backward_step(start, slot.branch)
    return metrics, False


def main():
    passed = 0
    failed = 0

    def run(name, function):
        nonlocal passed, failed
        began = time.time()
        print(f"running {name}", flush=True)
        try:
            detail = function()
        except (CheckFailed, model.SpecificationFault) as fault:
            failed += 1
            print(f"FAIL {name}: {fault}", flush=True)
            return
        passed += 1
        print(f"PASS {name}: {detail} ({time.time() - began:.1f} s)", flush=True)

    print(f"WINDOW {WINDOW}, LATENCY {LATENCY}")

    def noiseless():
        total, errors = noiseless_frames()
        require(errors == 0, f"{errors} of {total} noiseless symbols decoded wrong")
        return f"{total} symbols, every LLR sign, hard decision and decided subset correct"

    def noiseless_negative():
        total, errors = noiseless_frames(combiner=flipped_combiner)
        require(errors > 0, "a combiner with a flipped b0 sign passed the noiseless check")
        return f"seen to fail: flipped b0 sign gave {errors} of {total} symbols wrong"

    def noisy_bounds():
        with Bounds() as bounds:
            symbols = 0
            for seed in range(6):
                symbols += noisy_run(
                    300 + seed, 12000, [2.0, 5.0, 10.0, 20.0, 40.0, 90.0], [0, 1, 2, 3, 16, 100, 700], bounds.combiner
                )
        return f"{symbols} symbols, {bounds.summary()}"

    def extreme_bounds():
        with Bounds() as bounds:
            stream = Stream(400)
            pool = branch_pool(stream, 4000)
            for restart in (1, 2, 3, 5, 40, 4000):
                adversarial_walk(stream, pool, 800, model.forward_step, model.FORWARD_START, restart)
                adversarial_walk(stream, pool, 800, model.backward_step, model.ZERO_METRICS, restart)
            builder = StimulusBuilder(401)
            builder.reset(1)
            for _ in range(300):
                builder.write(model.ADDRESS_FRAME_LENGTH, builder.random.choice([0, 1, 2, 5, 30]))
                builder.write(model.ADDRESS_LLR_SCALE, 15)
                for number in range(builder.random.between(1, 40)):
                    builder.symbol(frame_start=number == 0, samples=extreme_word(builder.random))
            builder.idle(2 * LATENCY)
            model.Detector(combiner=bounds.combiner).run(builder.cycles)
        return bounds.summary()

    def bounds_negative():
        original = model.FORWARD_START
        model.FORWARD_START = (0,) + (400,) * 7
        try:
            noisy_run(500, 2000, [20.0], [0, 3], model.combine)
        except model.SpecificationFault as fault:
            return f"seen to fail: start metric 400 gave '{fault}'"
        finally:
            model.FORWARD_START = original
        raise CheckFailed("a start metric of 400 passed the range assertions")

    def path_search():
        compared = skipped = 0
        for seed in range(4):
            count, skip, mismatches = path_search_compare(600 + seed, 120)
            require(mismatches == 0, f"{mismatches} of {count} symbols differ from path search (seed {600 + seed})")
            compared += count
            skipped += skip
        return f"{compared} symbols equal to path search, {skipped} skipped (window or clipped difference)"

    def path_search_negative():
        count, _, mismatches = path_search_compare(600, 120, segment_patch=backward_without_restart)
        require(mismatches > 0, "a backward recursion without the restart flag matched path search")
        return f"seen to fail: no restart flag gave {mismatches} of {count} symbols different"

    run("noiseless frames", noiseless)
    run("noiseless frames, flipped combiner", noiseless_negative)
    run("metric ranges, noisy runs", noisy_bounds)
    run("metric ranges, extreme samples", extreme_bounds)
    run("metric ranges, wrong start metric", bounds_negative)
    run("short frames against path search", path_search)
    run("path search, no restart flag", path_search_negative)
    run("configuration registers", lambda: f"{check_registers()} reads as expected")
    run("latency and reset", lambda: f"{check_alignment()} words equal after a one-cycle reset")
    run("frame isolation", lambda: f"{check_frame_isolation()} slots unchanged")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
