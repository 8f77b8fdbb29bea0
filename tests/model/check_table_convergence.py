#!/usr/bin/env python3
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import eq_detector_model as model  # noqa: E402
import generate_cases as cases  # noqa: E402

PREROLL = 4
ROWS = cases.ADAPT_ROWS
STEP = 64               # one step of the correction, in table units
NOISE_ALLOWANCE = 32
MINIMUM_UPDATES = 3


class RecordingTables(model.TableAdaptation):
    def __init__(self):
        super().__init__()
        self.history = []

    def update_table(self, table, accumulator, table_step):
        super().update_table(table, accumulator, table_step)
        words = [model.to_signed(self.tables[table][row], 16) for row in ROWS]
        hits = [self.counts[accumulator][row] for row in ROWS]
        self.history.append((table, words, hits))


class StaleTables(RecordingTables):
    """The fault of design review finding R2: one table, updated in place from the sums of the frame before last."""

    def __init__(self):
        super().__init__()
        self.pending = None

    def boundary(self, cycle, table_adapt, table_step):
        if not table_adapt or self.busy(cycle) or self.dirty[self.collecting]:
            return super().boundary(cycle, table_adapt, table_step)
        self.frame_count += 1
        finished = self.collecting
        if self.pending is not None:
            self.sums[finished], self.pending[0] = self.pending[0], self.sums[finished]
            self.counts[finished], self.pending[1] = self.pending[1], self.counts[finished]
            self.update_table(self.active, finished, table_step)
            self.sums[finished], self.counts[finished] = self.pending
        self.pending = [list(self.sums[finished]), list(self.counts[finished])]
        self.collecting ^= 1
        self.clear_accumulator(finished)
        self.start(cycle, copy=False)
        self.boundaries.append((cycle, "update", self.active))
        return "update"


def pattern_target(stimulus, block):
    """Mean of y - y_ideal over samples of the asymmetric pattern, in table units."""
    offset = block.base + PREROLL
    total = 0
    count = 0
    for line in range(stimulus.leadin + 64, stimulus.markers[-2]):
        bits = stimulus.bits
        if tuple(bits[line - 5:line + 1]) == cases.ADAPT_PATTERN:
            pattern = 0
            for age in range(4, -1, -1):
                pattern = pattern << 1 | bits[line - age]
            total += block.traces["y"][line + offset] - model.ideal_sample(pattern)
            count += 1
    return 64.0 * total / count, count


def examine(label, noise, strict):
    """The correction (word >>> 6) only sees whole steps, so an entry settles anywhere below target + STEP.

    Without noise every update must be upward and stay under that limit. With noise the entry may
    dither by one step around it, and ringing shows as a larger overshoot or fall."""
    case = cases.CASES["adapt"]
    stimulus = case.stimulus(noise=noise)
    block, _ = cases.simulate(case, stimulus, cases.EARLY_WRITE_LINE, None, PREROLL, trace=True)
    target, samples = pattern_target(stimulus, block)
    print("%s: noise %.1f LSB, TABLE_STEP %d, target %.1f (1/64 step) from %d samples"
          % (label, noise, block.table_step, target, samples))

    failures = []
    checked = 0
    for table in (0, 1):
        updates = [(words, hits) for which, words, hits in block.table.history if which == table]
        for position, row in enumerate(ROWS):
            values = [0] + [words[position] for words, hits in updates if hits[position]]
            if len(values) - 1 < MINIMUM_UPDATES:
                continue
            checked += 1
            print("  table %d row %3d: %s" % (table, row, " ".join("%4d" % value for value in values)))
            ceiling = target + STEP if strict else target + STEP + NOISE_ALLOWANCE
            fall = 0 if strict else STEP
            if max(values) >= ceiling:
                failures.append("%s table %d row %d overshoots to %d" % (label, table, row, max(values)))
            drops = [earlier - later for earlier, later in zip(values, values[1:]) if later < earlier - fall]
            if drops:
                failures.append("%s table %d row %d falls back by %d" % (label, table, row, max(drops)))
            if not target - STEP <= values[-1] < ceiling:
                failures.append("%s table %d row %d ends at %d" % (label, table, row, values[-1]))
    if checked < 4:
        failures.append("%s: only %d rows were updated often enough" % (label, checked))
    frames = len(stimulus.markers) - 2
    print("  %d frames, %d row trajectories checked" % (frames, checked))
    return failures


def main():
    parser = argparse.ArgumentParser(
        description="A table entry under a constant asymmetry approaches its target without ringing.")
    parser.add_argument("--break-stale", action="store_true",
                        help="update one table in place from the frame before last, which must fail")
    arguments = parser.parse_args()
    model.TableAdaptation = StaleTables if arguments.break_stale else RecordingTables

    failures = examine("adapt case", cases.ADAPT_NOISE, False) + examine("noise-free", 0.0, True)
    for failure in failures:
        print("FAIL: " + failure)
    print("R2 convergence check " + ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
