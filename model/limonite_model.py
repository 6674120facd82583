"""Limonite-MAP reference model"""

import os
import re
import sys
from collections import namedtuple

from line_code import BRANCH_TABLE, PAIRS, STATES, SUBSETS, TYPE_PATTERN, gray, level, unpack_samples

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(ROOT, "rtl", "limonite_pkg.sv")


def read_window(path=PACKAGE):
    with open(path) as source:
        found = re.findall(r"^\s*localparam\s+int\s+WINDOW\s*=\s*(\d+)\s*;", source.read(), re.MULTILINE)
    if len(found) != 1:
        raise RuntimeError(f"expected one WINDOW parameter in {path}, found {len(found)}")
    return int(found[0])


WINDOW = read_window()
LATENCY = 4 * WINDOW + 16

# arithmetic limits derived in the specification
SUBSET_METRIC_MAX = 31
FORWARD_INIT = 248
METRIC_MIN = -248
METRIC_MAX = 372
DIFFERENCE_MIN = -256
DIFFERENCE_MAX = 255
TOTAL_MIN = -504
TOTAL_MAX = 751
LLR_MAX = 15
LLR_COUNT = 15

# configuration registers
ADDRESS_ID = 0x00
ADDRESS_WINDOW = 0x01
ADDRESS_FRAME_LENGTH = 0x02
ADDRESS_LLR_SCALE = 0x03
ADDRESS_STATUS = 0x04
ADDRESS_DROP_COUNT = 0x05
ID_VALUE = 0x4C4D
FRAME_LENGTH_RESET = 0x0200
LLR_SCALE_RESET = 4
STATUS_DROPPED = 1
STATUS_SHORT_FRAME = 2
STATUS_BAD_ADDRESS = 4

Cycle = namedtuple("Cycle", "rst_n valid type frame_start data")
Output = namedtuple("Output", "valid type frame_start llr")
IDLE_OUTPUT = Output(0, 0, 0, 0)


class SpecificationFault(AssertionError):
    """A value left the range that the specification derives for it."""


def check_range(value, low, high, what):
    if not low <= value <= high:
        raise SpecificationFault(f"{what} = {value} outside {low}..{high}")


# distance tables, indexed by subset (0 A, 1 B) and sample + 128
def _distance(sample, subset_1d, keep):
    return min(SUBSET_METRIC_MAX, min((sample - level(subset_1d, j)) ** 2 >> 3 for j in range(8) if keep(j)))


SUBSET_METRIC = tuple(
    tuple(_distance(sample, subset_1d, lambda j: True) for sample in range(-128, 128)) for subset_1d in (0, 1)
)
LABEL_METRIC = tuple(
    tuple(
        tuple(
            tuple(
                _distance(sample, subset_1d, lambda j, bit=bit, value=value: (gray(j) >> bit) & 1 == value)
                for sample in range(-128, 128)
            )
            for value in (0, 1)
        )
        for bit in range(3)
    )
    for subset_1d in (0, 1)
)

PREDECESSORS = tuple(
    tuple((state, subset) for state, _, subset, target in BRANCH_TABLE if target == goal) for goal in range(STATES)
)
SUCCESSORS = tuple(
    tuple((subset, target) for state, _, subset, target in BRANCH_TABLE if state == source) for source in range(STATES)
)
FORWARD_START = (0,) + (FORWARD_INIT,) * (STATES - 1)
ZERO_METRICS = (0,) * STATES


# subset metric unit
def subset_metrics(samples):
    """Return ((m_A, m_B) for each pair)."""
    return tuple((SUBSET_METRIC[0][x + 128], SUBSET_METRIC[1][x + 128]) for x in samples)


def register_file_entry(metrics):
    entry = 0
    for pair, (metric_a, metric_b) in enumerate(metrics):
        entry |= metric_a << (10 * pair)
        entry |= metric_b << (10 * pair + 5)
    return entry


# branch metrics
def type_metrics(metrics):
    """Return T[k][t], the sum of the pair metrics of type t of subset k."""
    return tuple(
        tuple(sum(metrics[pair][pattern[pair]] for pair in range(PAIRS)) for pattern in TYPE_PATTERN[subset])
        for subset in range(SUBSETS)
    )


def branch_metrics(types):
    return tuple(min(pair) for pair in types)


# state metric recursions
def forward_step(metrics, branch):
    base = metrics[0]
    result = tuple(
        min(metrics[state] + branch[subset] for state, subset in PREDECESSORS[goal]) - base for goal in range(STATES)
    )
    for value in result:
        check_range(value, METRIC_MIN, METRIC_MAX, "forward state metric")
    return result


def backward_step(metrics, branch):
    base = metrics[0]
    result = tuple(
        min(branch[subset] + metrics[target] for subset, target in SUCCESSORS[source]) - base
        for source in range(STATES)
    )
    for value in result:
        check_range(value, METRIC_MIN, METRIC_MAX, "backward state metric")
    return result


def stored_differences(metrics):
    """Return F(0..7) with F(0) = 0 and the others saturated to 9 bits."""
    return tuple(max(DIFFERENCE_MIN, min(DIFFERENCE_MAX, value - metrics[0])) for value in metrics)


# LLR combiner
def scale_llr(raw, scale):
    magnitude = min(LLR_MAX, (abs(raw) * scale) >> 3)
    return magnitude if raw >= 0 else -magnitude


def pack_llrs(llrs):
    word = 0
    for index, value in enumerate(llrs):
        word |= (value & 0x1F) << (5 * index)
    return word


def unpack_llrs(word):
    values = []
    for index in range(LLR_COUNT):
        field = (word >> (5 * index)) & 0x1F
        values.append(field - 32 if field & 0x10 else field)
    return values


Combined = namedtuple("Combined", "raw llr decided totals")


def combine(differences, branch, types, backward, samples, scale):
    totals = []
    for state, _, subset, target in BRANCH_TABLE:
        total = differences[state] + branch[subset] + backward[target]
        check_range(total, TOTAL_MIN, TOTAL_MAX, "branch total")
        totals.append(total)

    # coded bits
    raw = []
    for bit in (1, 2):
        best_one = min(total for index, total in enumerate(totals) if index & bit)
        best_zero = min(total for index, total in enumerate(totals) if not index & bit)
        raw.append(best_one - best_zero)

    # decided subset, lowest branch index on a tie
    best = min(range(len(totals)), key=lambda index: (totals[index], index))
    decided = BRANCH_TABLE[best][2]

    # type bit
    type_sum = types[decided]
    raw.append(type_sum[1] - type_sum[0])

    # point bits over both types of the decided subset
    for pair, sample in enumerate(samples):
        position = sample + 128
        for bit in range(3):
            best_by_value = []
            for value in (0, 1):
                candidates = []
                for type_bit in (0, 1):
                    subset_1d = TYPE_PATTERN[decided][type_bit][pair]
                    candidates.append(
                        type_sum[type_bit]
                        - SUBSET_METRIC[subset_1d][position]
                        + LABEL_METRIC[subset_1d][bit][value][position]
                    )
                best_by_value.append(min(candidates))
            raw.append(best_by_value[1] - best_by_value[0])

    return Combined(tuple(raw), tuple(scale_llr(value, scale) for value in raw), decided, tuple(totals))


# configuration registers
class Registers:
    def __init__(self, window=WINDOW):
        self.window = window
        self.frame_length = FRAME_LENGTH_RESET
        self.llr_scale = LLR_SCALE_RESET
        self.status = 0
        self.drop_count = 0

    def read(self, address):
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_WINDOW:
            return self.window
        if address == ADDRESS_FRAME_LENGTH:
            return self.frame_length
        if address == ADDRESS_LLR_SCALE:
            return self.llr_scale
        if address == ADDRESS_STATUS:
            return self.status
        if address == ADDRESS_DROP_COUNT:
            return self.drop_count
        self.status |= STATUS_BAD_ADDRESS
        return 0

    def write(self, address, data):
        if address in (ADDRESS_ID, ADDRESS_WINDOW):
            return
        if address == ADDRESS_FRAME_LENGTH:
            self.frame_length = data
        elif address == ADDRESS_LLR_SCALE:
            self.llr_scale = data & 0xF
        elif address == ADDRESS_STATUS:
            self.status &= ~data & 0x7
        elif address == ADDRESS_DROP_COUNT:
            self.drop_count = 0
        else:
            self.status |= STATUS_BAD_ADDRESS

    def drop(self):
        self.status |= STATUS_DROPPED
        self.drop_count = min(0xFFFF, self.drop_count + 1)


class Slot:
    """One slot after the input stage, with its tags and, for symbols, its results."""

    __slots__ = (
        "kind", "samples", "first", "last", "scale", "read_word",
        "types", "branch", "differences", "backward", "combined",
    )

    def __init__(self, kind):
        self.kind = kind
        self.samples = None
        self.first = False
        self.last = False
        self.scale = 0
        self.read_word = 0
        self.types = None
        self.branch = None
        self.differences = None
        self.backward = None
        self.combined = None

    def output(self):
        if self.kind == "symbol":
            return Output(1, 0, int(self.first), pack_llrs(self.combined.llr))
        if self.kind == "read":
            return Output(1, 1, 0, self.read_word)
        return IDLE_OUTPUT


IDLE_SLOT = Slot("idle")


class Segment:
    """The slots between one reset and the next, numbered from 0."""

    def __init__(self, window=WINDOW, combiner=combine):
        self.window = window
        self.combiner = combiner
        self.registers = Registers(window)
        self.in_frame = False
        self.count = 0
        self.length = 0
        self.slots = []

    # input stage, frames and configuration
    def accept(self, valid, word_type, frame_start, data):
        if not valid:
            slot = Slot("idle")
        elif word_type:
            address = (data >> 16) & 0xFF
            if (data >> 31) & 1:
                slot = Slot("write")
                self.registers.write(address, data & 0xFFFF)
            else:
                slot = Slot("read")
                slot.read_word = (address << 16) | self.registers.read(address)
        else:
            slot = self._symbol(frame_start)
            slot.samples = unpack_samples(data)
        slot.scale = self.registers.llr_scale
        self.slots.append(slot)
        return slot

    def _symbol(self, frame_start):
        registers = self.registers
        if frame_start:
            # A frame without a count limit ends normally at the next start, so only a counted frame is short.
            if self.in_frame and self.length != 0:
                registers.status |= STATUS_SHORT_FRAME
            slot = Slot("symbol")
            slot.first = True
            self.in_frame = True
            self.count = 1
            self.length = registers.frame_length
        elif self.in_frame:
            slot = Slot("symbol")
            self.count += 1
        else:
            registers.drop()
            return Slot("dropped")
        if self.length != 0 and self.count == self.length:
            slot.last = True
            self.in_frame = False
        return slot

    # recursions and combiner
    def compute(self):
        slots = self.slots
        window = self.window
        for slot in slots:
            if slot.kind == "symbol":
                slot.types = type_metrics(subset_metrics(slot.samples))
                slot.branch = branch_metrics(slot.types)

        # forward
        metrics = None
        for slot in slots:
            if slot.kind != "symbol":
                continue
            start = FORWARD_START if slot.first else metrics
            slot.differences = stored_differences(start)
            metrics = forward_step(start, slot.branch)

        # acquisition of window w + 1, then backward of window w
        windows = (len(slots) + window - 1) // window
        for index in range(windows):
            metrics, restart = self._backward_window(index + 1, ZERO_METRICS, False, False)
            self._backward_window(index, metrics, restart, True)

        for slot in slots:
            if slot.kind == "symbol":
                slot.combined = self.combiner(
                    slot.differences, slot.branch, slot.types, slot.backward, slot.samples, slot.scale
                )

    def _backward_window(self, index, metrics, restart, keep):
        slots = self.slots
        for position in range(self.window - 1, -1, -1):
            number = index * self.window + position
            slot = slots[number] if number < len(slots) else IDLE_SLOT
            if slot.kind != "symbol":
                continue
            start = ZERO_METRICS if restart or slot.last else metrics
            if keep:
                slot.backward = start
            metrics = backward_step(start, slot.branch)
            restart = slot.first
        return metrics, restart


class Detector:
    """Runs a cycle list and gives, for each edge, the outputs that the receiver samples there."""

    def __init__(self, window=WINDOW, combiner=combine):
        self.window = window
        self.latency = 4 * window + 16
        self.combiner = combiner
        self.segments = []

    def run(self, cycles):
        cycles = [Cycle(*cycle) for cycle in cycles]
        count = len(cycles)
        resets = [edge for edge, cycle in enumerate(cycles) if not cycle.rst_n]
        outputs = [None] * count
        if not resets:
            return outputs
        for edge in range(resets[0] + 1, count):
            outputs[edge] = IDLE_OUTPUT

        # split at every reset edge
        self.segments = []
        edge = resets[0]
        while edge < count:
            while edge < count and not cycles[edge].rst_n:
                edge += 1
            start = edge
            while edge < count and cycles[edge].rst_n:
                edge += 1
            if start == edge:
                break
            segment = Segment(self.window, self.combiner)
            for cycle in cycles[start:edge]:
                segment.accept(cycle.valid, cycle.type, cycle.frame_start, cycle.data)
            segment.compute()
            self.segments.append((start, segment))

            # a reset edge before the output edge discards the slot
            for number, slot in enumerate(segment.slots):
                shown = start + number + self.latency
                if shown < count and (edge == count or shown <= edge):
                    outputs[shown] = slot.output()
        return outputs


def read_stimulus(path):
    """Read a bench stimulus file: the cycle count, then {rst_n, in_valid, in_type, in_frame_start, in_data}."""
    with open(path) as source:
        lines = [line.strip() for line in source if line.strip()]
    count = int(lines[0], 16)
    cycles = []
    for line in lines[1:count + 1]:
        word = int(line, 16)
        cycles.append(Cycle((word >> 35) & 1, (word >> 34) & 1, (word >> 33) & 1, (word >> 32) & 1, word & 0xFFFFFFFF))
    return cycles


def trace(path, first, last):
    """Print the internal values of slots first to last of every segment, for comparison with the RTL."""
    detector = Detector()
    detector.run(read_stimulus(path))
    for start, segment in detector.segments:
        print(f"segment from edge {start}")
        for number, slot in enumerate(segment.slots[first:last + 1], start=first):
            line = (
                f"slot {number:5d} edge {start + number:5d} window {number // WINDOW:4d}"
                f" position {number % WINDOW:2d} {slot.kind:7s}"
            )
            if slot.kind == "symbol":
                entry = register_file_entry(subset_metrics(slot.samples))
                line += (
                    f" first {int(slot.first)} last {int(slot.last)} scale {slot.scale:2d} entry {entry:010x}"
                    f" F {list(slot.differences[1:])} B {list(slot.backward)} subset {slot.combined.decided}"
                    f" llr {list(slot.combined.llr)}"
                )
            elif slot.kind == "read":
                line += f" data {slot.read_word:08x}"
            print(line)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: limonite_model.py STIMULUS_HEX FIRST_SLOT LAST_SLOT")
    trace(sys.argv[1], int(sys.argv[2]), int(sys.argv[3]))
