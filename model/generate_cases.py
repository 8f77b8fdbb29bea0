#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import Channel, long_run_before, run_length_bits  # noqa: E402
from eq_detector_model import (  # noqa: E402
    BRANCH_PATTERNS, CAPTURE_BASE, CAPTURE_CONTROL, CHANNEL_STATUS, CONTROL, CORRECTION, EQ_ADAPT,
    FRAME_COUNT, FRAME_LENGTH, HISTOGRAM_BASE, HISTOGRAM_BINS, HISTOGRAM_CONTROL, ID, IRQ_ENABLE,
    IRQ_STATUS, LEVEL_ADAPT, LEVEL_BASE, LINEAR_BASE, OKAY, QUAD_BASE, SKIPPED_FRAMES, STATUS, STEP,
    SWAP_REQUEST, SWEEP_BUSY, COPY_BUSY, TABLE_ADAPT, TABLE_BASE, TABLE_ROWS, TRIM, EqDetector, ideal_sample,
    to_signed)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LINEAR_TAPS = 11
LEADIN = 1200
SETTLE_LINES = 200                  # decisions before LEADIN minus this depend on when the writes land
EARLY_WRITE_LINE = 600
LATE_WRITE_MARGIN = 300
QUIET_CYCLES = 1500                 # no boundary this long after the last line
TAIL_CYCLES = 1600
TAIL_SKIP = 1000                    # marker in the last sweep, so the counter restarts late
TAIL_LINES = 1200
QUIET_LINES = 64                    # zero samples at the end, so the last decisions do not depend on what follows
TABLE_READS = 32


def step_word(eq_step, level_step, table_step):
    return eq_step | level_step << 4 | table_step << 8


def trim_word(offset, gain):
    return (offset & 0xFF) | gain << 8


# STIMULUS
class Stimulus:
    def __init__(self, leadin, markers, lines, gate_lines, bits, samples):
        self.leadin = leadin
        self.markers = markers
        self.lines = lines
        self.bits = bits
        self.samples = samples
        self.frames = [0] * lines
        for marker in markers:
            self.frames[marker] = 1
        self.gates = [0] * lines
        for first, last in gate_lines:
            for line in range(first, last):
                self.gates[line] = 1


def frame_markers(frames, leadin=LEADIN):
    """Markers of full frames after the lead-in, then the closing boundary and a marker inside its sweep."""
    markers = [leadin + FRAME_LENGTH * number for number in range(frames + 1)]
    closing = markers[-1]
    return markers + [closing + TAIL_SKIP], closing, closing + TAIL_LINES


def channel_stimulus(channel, markers, lines, gate_lines, shortest=2, leadin=LEADIN, longest=8, ratio=0.55):
    bits = run_length_bits(channel.generator, lines + 8, shortest=shortest, longest=longest, ratio=ratio)
    samples = [0] * leadin + channel.samples(bits, leadin, lines - QUIET_LINES) + [0] * QUIET_LINES
    return Stimulus(leadin, markers, lines, gate_lines, bits, samples)


def transition_asymmetry(bits, line):
    """Offset on samples near the start of a run that follows a run of five or more."""
    offset = 0.0
    for position in (line - 2, line - 1):
        if long_run_before(bits, position, 5):
            offset += 5.0 if bits[position] else -4.0
    return offset


def workload_channel(seed):
    return Channel(seed, response=(0.06, 1.04, 2.0, 1.96, 2.0, 0.95, 0.05), dc=2.0,
                   quadratic=3.0 / 9216, noise=1.0, asymmetry=transition_asymmetry)


ADAPT_PATTERN = (0, 0, 0, 1, 1, 1)
ADAPT_OFFSET = 8.0
ADAPT_NOISE = 0.6
ADAPT_ROWS = [0b111000 << 3 | low for low in range(8)]


def adapt_asymmetry(bits, line):
    return ADAPT_OFFSET if tuple(bits[line - 5:line + 1]) == ADAPT_PATTERN else 0.0


# CASES
class Case:
    name = ""
    freeze_frame = None
    capture_reads = ()
    expected_boundaries = None

    def stimulus(self):
        raise NotImplementedError

    def writes(self):
        raise NotImplementedError

    def table_rows(self, block):
        return select_rows(block, [])


class Workload(Case):
    name = "workload"
    freeze_frame = 4
    capture_reads = tuple(range(256)) + tuple(range(1008, 1024))

    def stimulus(self):
        markers, closing, lines = frame_markers(8)
        return channel_stimulus(workload_channel(11), markers, lines, [(LEADIN, closing)])

    def writes(self):
        return [(TRIM, trim_word(-2, 85)),
                (STEP, step_word(0, 2, 1)),
                (IRQ_ENABLE, 3),
                (CAPTURE_CONTROL, 1),
                (CONTROL, EQ_ADAPT | LEVEL_ADAPT | TABLE_ADAPT | CORRECTION)]


class Adapt(Case):
    name = "adapt"

    def stimulus(self, noise=ADAPT_NOISE):
        markers, closing, lines = frame_markers(8)
        channel = Channel(23, noise=noise, asymmetry=adapt_asymmetry)
        # Runs of three or more, because the slicer cannot resolve a bit of a two-bit run.
        return channel_stimulus(channel, markers, lines, [(LEADIN, closing)], shortest=3)

    def writes(self):
        return [(TRIM, trim_word(0, 85)),
                (STEP, step_word(0, 0, 1)),
                (CONTROL, TABLE_ADAPT | CORRECTION)]

    def table_rows(self, block):
        return select_rows(block, ADAPT_ROWS)


def d1_rows():
    """Table rows whose nine bits contain no isolated bit."""
    rows = []
    for row in range(TABLE_ROWS):
        if all((row >> shift) & 7 not in (0b010, 0b101) for shift in range(7)):
            rows.append(row)
    return rows


BASIC_LEADIN = 1700
BASIC_LINEAR = {-3: 1, -2: -1, -1: -2, 0: 63, 1: -3, 2: 1, 5: -1}    # offsets from the main tap
BASIC_QUAD = {0: -1, 2: 1}
BASIC_LEVELS = {0: -124, 1: -94, 14: 95, 15: 124}


class Basic(Case):
    """A longer lead-in, because every host write crosses the register bridge."""
    name = "basic"

    def stimulus(self):
        markers, closing, lines = frame_markers(1, BASIC_LEADIN)
        channel = Channel(5, response=(0.06, 1.04, 2.0, 1.96, 2.0, 0.95, 0.05), dc=-3.0, noise=1.0,
                          asymmetry=transition_asymmetry)
        return channel_stimulus(channel, markers, lines, [(BASIC_LEADIN, closing)], leadin=BASIC_LEADIN)

    def host_rows(self):
        # Only random() keeps its sequence across Python versions.
        generator = random.Random(6)
        rows = {}
        for row in sorted(sorted(d1_rows(), key=lambda row: generator.random())[:12]):
            correction = int(generator.random() * 513) - 256
            rows[row] = int(generator.random() * 0x10000) << 16 | (correction & 0xFFFF)
        # Full-scale corrections on two seldom read rows, so that z saturates both ways.
        rows[0b000010001] = 0x00007FC0
        rows[0b110110001] = 0xFFFF8000
        return rows

    def writes(self):
        writes = [(TRIM, trim_word(3, 85)), (STEP, step_word(5, 5, 5))]
        writes += [(LINEAR_BASE + 4 * (LINEAR_TAPS // 2 + offset), value & 0xFFFFFFFF) for offset, value in BASIC_LINEAR.items()]
        writes += [(QUAD_BASE + 4 * term, value & 0xFFFFFFFF) for term, value in BASIC_QUAD.items()]
        writes += [(LEVEL_BASE + 4 * branch, value & 0xFFFFFFFF) for branch, value in BASIC_LEVELS.items()]
        writes += [(TABLE_BASE + 4 * row, word) for row, word in self.host_rows().items()]
        writes += [(CONTROL, CORRECTION | SWAP_REQUEST)]
        return writes

    def table_rows(self, block):
        return select_rows(block, sorted(self.host_rows()))


class Markers(Case):
    """Markers inside a sweep at its first, middle and last busy cycle, one just after it, and a missing one."""
    name = "markers"
    expected_boundaries = ["clear", "update", "skipped", "skipped", "skipped", "clear",
                           "update", "update", "update", "skipped"]

    def stimulus(self):
        first = LEADIN
        second = first + FRAME_LENGTH
        inside = [second + 1, second + 520, second + 1040]
        after = second + 1041
        clean = after + FRAME_LENGTH
        implicit = clean + FRAME_LENGTH
        closing = implicit + FRAME_LENGTH - 700
        markers = [first, second] + inside + [after, clean, closing, closing + TAIL_SKIP]
        lines = closing + TAIL_LINES
        return channel_stimulus(workload_channel(31), markers, lines, [(LEADIN, closing)])

    def writes(self):
        return [(TRIM, trim_word(-2, 85)),
                (STEP, step_word(0, 2, 1)),
                (CONTROL, EQ_ADAPT | LEVEL_ADAPT | TABLE_ADAPT | CORRECTION)]


NOISY_GATE = 0.6                    # share of gated samples


class Noisy(Case):
    """Strong noise, runs of up to 16 bits and a random gate.

    Within a long run the index stays on one row, and the gaps in the gate make that row repeat one,
    two or three records apart, which uses every forwarding path of the accumulators."""
    name = "noisy"
    freeze_frame = 3

    def stimulus(self):
        markers, closing, lines = frame_markers(5)
        channel = Channel(47, response=(0.06, 1.04, 2.0, 1.96, 2.0, 0.95, 0.05), dc=2.0,
                          quadratic=3.0 / 9216, noise=6.0, asymmetry=transition_asymmetry)
        stimulus = channel_stimulus(channel, markers, lines, [(LEADIN, closing)], longest=16, ratio=0.85)
        generator = random.Random(48)
        for line in range(LEADIN, closing):
            stimulus.gates[line] = int(generator.random() < NOISY_GATE)
        return stimulus

    def writes(self):
        return [(TRIM, trim_word(-2, 85)),
                (STEP, step_word(0, 0, 1)),
                (CONTROL, TABLE_ADAPT | CORRECTION)]


class Ties(Case):
    """Each branch level equal to that of the inverse pattern.

    Every state then ties with its inverse, and the tie rules of the add-compare-select and of the
    best-state search alone choose between them. The detector cannot tell a pattern from its inverse,
    so its bits are judged against the model only."""
    name = "ties"

    def stimulus(self):
        markers, closing, lines = frame_markers(2, BASIC_LEADIN)
        channel = Channel(53, response=(0.06, 1.04, 2.0, 1.96, 2.0, 0.95, 0.05), noise=3.0)
        return channel_stimulus(channel, markers, lines, [(BASIC_LEADIN, closing)], leadin=BASIC_LEADIN)

    def writes(self):
        writes = [(LEVEL_BASE + 4 * branch, abs(ideal_sample(pattern)))
                  for branch, pattern in enumerate(BRANCH_PATTERNS)]
        writes += [(STEP, step_word(0, 0, 1)), (CONTROL, TABLE_ADAPT | CORRECTION)]
        return writes


STEPPING_QUAD = (-60, -20, -60, -20, -60, 127)


class Stepping(Case):
    """The largest EQ_STEP, with the quadratic terms started far off and one at its maximum.

    An update moves a coefficient by several units and the loop never settles, so the coefficients
    sweep wide ranges, carry into every upper accumulator bit and saturate. The readback judges every
    update exactly."""
    name = "stepping"
    capture_reads = tuple(range(0, 1024, 16))

    def stimulus(self):
        markers, closing, lines = frame_markers(3)
        return channel_stimulus(workload_channel(43), markers, lines, [(LEADIN, closing)])

    def writes(self):
        writes = [(STEP, step_word(7, 0, 1)), (CAPTURE_CONTROL, 1)]
        writes += [(QUAD_BASE + 4 * term, value & 0xFFFFFFFF) for term, value in enumerate(STEPPING_QUAD)]
        writes += [(CONTROL, EQ_ADAPT)]
        return writes


SATURATION_RUNS = ((0, 1500), (1, 1500))


class Saturation(Case):
    """Trim gain and main tap at their maxima, which put y on its rails, then two long runs.

    With the largest level step the level of branch 0 reaches both of its limits, and rows 0 and 504
    gather enough errors in one frame for their sums to saturate."""
    name = "saturation"

    def stimulus(self):
        markers, closing, lines = frame_markers(3)
        channel = Channel(59, noise=1.0)
        bits = [0] * LEADIN
        for value, length in SATURATION_RUNS:
            bits += [value] * length
        bits += run_length_bits(random.Random(60), lines + 8 - len(bits))
        samples = [0] * LEADIN + channel.samples(bits, LEADIN, lines - QUIET_LINES) + [0] * QUIET_LINES
        return Stimulus(LEADIN, markers, lines, [(LEADIN, closing)], bits, samples)

    def writes(self):
        return [(TRIM, trim_word(0, 255)),
                (LINEAR_BASE + 4 * (LINEAR_TAPS // 2), 511),
                (STEP, step_word(0, 7, 1)),
                (CONTROL, LEVEL_ADAPT | TABLE_ADAPT | CORRECTION)]


CASES = {case.name: case for case in (Workload(), Adapt(), Basic(), Markers(), Noisy(), Ties(), Stepping(),
                                      Saturation())}


def select_rows(block, wanted):
    """Rows named by the case, the largest corrections, then rows never written."""
    table = block.table.tables[block.table.shadow()]
    rows = list(wanted)
    ranked = sorted(range(TABLE_ROWS), key=lambda row: (-abs(to_signed(table[row], 16)), row))
    for row in ranked:
        if len(rows) >= TABLE_READS - 8:
            break
        if row not in rows and table[row]:
            rows.append(row)
    empty = [row for row in range(0, TABLE_ROWS, 7) if not table[row] and row not in rows]
    return rows + empty[:TABLE_READS - len(rows)]


# SIMULATION
def simulate(case, stimulus, write_line, freeze_line, preroll, trace=False):
    block = EqDetector(LINEAR_TAPS, trace=trace)

    def host_writes(target):
        for address, data in case.writes():
            response = target.write(address, data)
            if response != OKAY:
                raise AssertionError("%s: write %04x failed" % (case.name, address))

    def freeze(target):
        target.write(HISTOGRAM_CONTROL, 1)

    actions = {preroll + write_line: [host_writes]}
    if freeze_line is not None:
        actions.setdefault(preroll + freeze_line, []).append(freeze)
    end = preroll + stimulus.lines
    snapshots = []
    boundary_reads = (STATUS, FRAME_COUNT, SKIPPED_FRAMES)
    for cycle in (end, end + QUIET_CYCLES):
        actions.setdefault(cycle, []).append(
            lambda target: snapshots.append([target.read(address) for address in boundary_reads]))

    padding = [0] * preroll
    tail = [0] * TAIL_CYCLES
    block.run(padding + stimulus.samples + tail, padding + stimulus.gates + tail,
              padding + stimulus.frames + tail, actions)

    late = [entry for entry in block.table.boundaries if entry[0] > end + 64]
    if late:
        raise AssertionError("%s: boundary %s after the stream" % (case.name, late[0]))
    if snapshots[0] != snapshots[1] or snapshots[0][0][1] & (SWEEP_BUSY | COPY_BUSY):
        raise AssertionError("%s: channel state moves after the stream" % case.name)
    decided = [block.detected[block.base + preroll + line] for line in range(stimulus.lines)]
    return block, decided


def decision_lines(stimulus, decided):
    """dec_frame, dec_gate and dec_bit at edge n + LATENCY: line n's own flags and bit n - 2."""
    lines = []
    for line in range(stimulus.lines):
        if line < stimulus.leadin - SETTLE_LINES:
            lines.append("x")
        else:
            lines.append("%X" % (stimulus.frames[line] << 2 | stimulus.gates[line] << 1 | decided[line - 2]))
    return lines


def read_list(case, block):
    reads = []

    def expect(address):
        response, data = block.read(address)
        if response != OKAY:
            raise AssertionError("%s: read %04x fails" % (case.name, address))
        reads.append((1, address, data))

    for address in (STATUS, FRAME_COUNT, SKIPPED_FRAMES, CONTROL):
        expect(address)
    for row in case.table_rows(block):
        expect(TABLE_BASE + 4 * row)
    for address in (TRIM, STEP):
        expect(address)
    for tap in range(LINEAR_TAPS):
        expect(LINEAR_BASE + 4 * tap)
    for term in range(6):
        expect(QUAD_BASE + 4 * term)
    for branch in range(16):
        expect(LEVEL_BASE + 4 * branch)
    for address in (ID, CHANNEL_STATUS, IRQ_STATUS, IRQ_ENABLE, CAPTURE_CONTROL, HISTOGRAM_CONTROL):
        expect(address)
    if case.freeze_frame is not None:
        for metric in range(HISTOGRAM_BINS):
            expect(HISTOGRAM_BASE + 4 * metric)
    for sample in case.capture_reads:
        expect(CAPTURE_BASE + 4 * sample)
    return reads


def freeze_window(case, stimulus):
    if case.freeze_frame is None:
        return 0, 0
    start = stimulus.markers[case.freeze_frame]
    return start + 200, stimulus.markers[case.freeze_frame + 1] - 200


def check_freeze(case, stimulus, block, preroll):
    if case.freeze_frame is None:
        return
    system = block.system
    if not system.frozen or system.frozen_frame_word is None:
        raise AssertionError("%s: histogram did not freeze" % case.name)
    cycle = system.words[system.frozen_frame_word][0]
    expected = preroll + stimulus.markers[case.freeze_frame + 1] + 1 + LINEAR_TAPS // 2 + 49
    if cycle != expected:
        raise AssertionError("%s: histogram froze at cycle %d, not %d" % (case.name, cycle, expected))


def bit_errors(stimulus, decided):
    """Decision errors per frame against the transmitted bits, while the channel carries data."""
    errors = []
    end = stimulus.lines - QUIET_LINES - 8
    markers = [marker for marker in stimulus.markers if marker < end]
    for first, last in zip(markers, markers[1:] + [end]):
        first = max(first, stimulus.leadin + 64)
        errors.append(sum(1 for line in range(first, last) if decided[line] != stimulus.bits[line]))
    return errors


def generate(case, output):
    stimulus = case.stimulus()
    first_freeze, last_freeze = freeze_window(case, stimulus)
    block, decided = simulate(case, stimulus, EARLY_WRITE_LINE, first_freeze or None, preroll=4)
    late_block, late_decided = simulate(case, stimulus, stimulus.leadin - LATE_WRITE_MARGIN,
                                        last_freeze or None, preroll=7)
    check_freeze(case, stimulus, block, 4)
    check_freeze(case, stimulus, late_block, 7)

    decisions = decision_lines(stimulus, decided)
    if decisions != decision_lines(stimulus, late_decided):
        raise AssertionError("%s: decisions depend on when the writes land" % case.name)
    reads = read_list(case, block)
    if reads != read_list(case, late_block):
        raise AssertionError("%s: reads depend on when the writes land" % case.name)
    kinds = [kind for _, kind, _ in block.table.boundaries]
    if case.expected_boundaries is not None and kinds != case.expected_boundaries:
        raise AssertionError("%s: boundaries %s, expected %s" % (case.name, kinds, case.expected_boundaries))

    os.makedirs(output, exist_ok=True)
    with open(os.path.join(output, "samples.hex"), "w") as handle:
        for line in range(stimulus.lines):
            word = stimulus.frames[line] << 9 | stimulus.gates[line] << 8 | (stimulus.samples[line] & 0xFF)
            handle.write("%03X\n" % word)
    with open(os.path.join(output, "decisions.hex"), "w") as handle:
        handle.write("\n".join(decisions) + "\n")
    with open(os.path.join(output, "writes.hex"), "w") as handle:
        for address, data in case.writes():
            handle.write("%04X%08X\n" % (address, data))
        handle.write("F" * 12 + "\n")
    with open(os.path.join(output, "reads.hex"), "w") as handle:
        for mask, address, data in reads:
            handle.write("%X%04X%08X\n" % (mask, address, data))
        handle.write("F" * 13 + "\n")
    params = {"LINEAR_TAPS": LINEAR_TAPS, "LATENCY": block.latency, "LEADIN": stimulus.leadin,
              "LINES": stimulus.lines, "FREEZE_FROM_LINE": first_freeze, "FREEZE_TO_LINE": last_freeze}
    with open(os.path.join(output, "params.txt"), "w") as handle:
        for key, value in params.items():
            handle.write("%s=%d\n" % (key, value))

    summary = " ".join("%s=%d" % item for item in params.items())
    print("%-9s %s writes=%d reads=%d" % (case.name, summary, len(case.writes()), len(reads)))
    print("%-9s boundaries %s" % ("", " ".join(kinds)))
    print("%-9s bit errors per frame %s" % ("", bit_errors(stimulus, decided)))
    return block, stimulus, decided


def main():
    parser = argparse.ArgumentParser(description="Writes the test cases of tests/cases from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases"), help="folder that holds the cases")
    arguments = parser.parse_args()
    names = arguments.names or list(CASES)
    for name in names:
        if name not in CASES:
            parser.error("unknown case %s (known: %s)" % (name, ", ".join(CASES)))
    for name in names:
        generate(CASES[name], os.path.join(arguments.output, name))


if __name__ == "__main__":
    main()
