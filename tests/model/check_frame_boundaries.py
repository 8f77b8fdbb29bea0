#!/usr/bin/env python3
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import eq_detector_model as model  # noqa: E402

FRAME = model.FRAME_LENGTH
SWEEP = model.SWEEP_CYCLES
ENABLE_CYCLE = 600      # host sets TABLE_ADAPT once the init sweep has ended
FIRST_MARKER = 700
CLEAN_ROW = 100
CUT_ROW = 200


class NoSkipTables(model.TableAdaptation):
    def busy(self, cycle):
        return False


def drive(markers, end, enable_cycle, cut_hits):
    """Decision-stage records straight into the table unit; a hit every fourth cycle."""
    unit = model.TableAdaptation()
    kinds = []
    first_cut, last_cut = cut_hits
    for cycle in range(end):
        phase = cycle & 3
        if phase == 0:
            gate, row, error = 1, CLEAN_ROW, 6
        elif phase == 2 and first_cut <= cycle < last_cut:
            gate, row, error = 1, CUT_ROW, 40
        else:
            gate, row, error = 0, 0, 0
        kind = unit.record(cycle, cycle in markers, gate, row, error, cycle >= enable_cycle, 1)
        if kind:
            kinds.append(kind)
    return unit, kinds


def rows_of(unit, row):
    return [unit.tables[table][row] for table in (0, 1)]


def sweep_offsets(failures):
    """A marker at offset k of the sweep that the boundary at FIRST_MARKER + FRAME started."""
    second = FIRST_MARKER + FRAME
    skipped = 0
    for offset in range(1, SWEEP + 3):
        cut = second + offset
        unit, kinds = drive({FIRST_MARKER, second, cut}, cut + 2 * FRAME + 1, ENABLE_CYCLE,
                            (second, cut + FRAME))
        inside = offset <= SWEEP
        if inside:
            expected = ["clear", "update", "skipped", "clear", "update"]
        else:
            expected = ["clear", "update", "update", "update", "update"]
        problems = []
        if kinds != expected:
            problems.append("boundaries %s" % kinds)
        if unit.skipped_frames != int(inside) or unit.frame_count != 5:
            problems.append("SKIPPED_FRAMES %d FRAME_COUNT %d" % (unit.skipped_frames, unit.frame_count))
        cut_words = rows_of(unit, CUT_ROW)
        if inside and any(cut_words):
            problems.append("cut frame reached the tables: %s" % cut_words)
        if not inside and not all(cut_words):
            problems.append("short frame after the sweep did not update both tables: %s" % cut_words)
        if not all(rows_of(unit, CLEAN_ROW)):
            problems.append("clean frames did not update both tables")
        if problems:
            failures.append("sweep offset %d: %s" % (offset, "; ".join(problems)))
        skipped += unit.skipped_frames
    print("markers at sweep offsets 1 to %d: %d skipped and counted, cut rows untouched in %s"
          % (SWEEP + 2, skipped, "every case" if not failures else "some cases only"))


def init_offsets(failures):
    """A marker in every cycle of the init sweep, with CONTROL at its reset value and with TABLE_ADAPT forced."""
    end = FIRST_MARKER + FRAME + 1
    unit, kinds = drive({FIRST_MARKER}, end, ENABLE_CYCLE, (0, FIRST_MARKER))
    if kinds != ["clear", "update"] or any(rows_of(unit, CUT_ROW)) or not any(rows_of(unit, CLEAN_ROW)):
        failures.append("frame in progress at reset: boundaries %s" % kinds)

    counts = {"reachable": 0, "forced": 0}
    for offset in range(model.INIT_CYCLES):
        for label, enable, expected in (("reachable", ENABLE_CYCLE, ["plain", "clear", "update"]),
                                        ("forced", 0, ["skipped", "clear", "update"])):
            unit, kinds = drive({offset, FIRST_MARKER}, end, enable, (0, FIRST_MARKER))
            problems = []
            if kinds != expected:
                problems.append("boundaries %s" % kinds)
            if unit.skipped_frames != int(label == "forced") or unit.frame_count != 3:
                problems.append("SKIPPED_FRAMES %d FRAME_COUNT %d" % (unit.skipped_frames, unit.frame_count))
            if any(rows_of(unit, CUT_ROW)):
                problems.append("cut frame reached the tables")
            if not any(rows_of(unit, CLEAN_ROW)):
                problems.append("clean frame did not update")
            if problems:
                failures.append("init cycle %d, %s: %s" % (offset, label, "; ".join(problems)))
            else:
                counts[label] += 1
    print("markers in init cycles 0 to %d: %d handled with CONTROL at reset (counted, not skipped), "
          "%d skipped and counted with TABLE_ADAPT forced"
          % (model.INIT_CYCLES - 1, counts["reachable"], counts["forced"]))


def main():
    parser = argparse.ArgumentParser(
        description="Markers during a sweep are skipped and counted, markers during the init sweep "
                    "are plain boundaries since TABLE_ADAPT is 0, and neither adapts a table.")
    parser.add_argument("--break-skip", action="store_true",
                        help="let a boundary switch accumulators during a sweep, which must fail")
    arguments = parser.parse_args()
    if arguments.break_skip:
        model.TableAdaptation = NoSkipTables

    failures = []
    sweep_offsets(failures)
    init_offsets(failures)
    for failure in failures[:20]:
        print("FAIL: " + failure)
    if len(failures) > 20:
        print("FAIL: %d more" % (len(failures) - 20))
    print("R3 boundary check " + ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
