#!/usr/bin/env python3
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import eq_detector_model as model  # noqa: E402
import generate_cases as cases  # noqa: E402

PREROLL = 4


def unreversed_index(slicer_bits, label):
    index = 0
    for age, bit in enumerate(slicer_bits):
        index |= bit << (8 - age)
    return index | (label & 7)


def smallest_metric_state(metrics):
    distances = [model.to_signed(metric - metrics[0], 12) for metric in metrics]
    lowest = min(distances)
    return distances.index(lowest), max(distances) - lowest


def expected_index(traces, at):
    """idx(m) rebuilt from the table of index bits: sl(m)..sl(m-5), then a(m-6), a(m-7), a(m-8)."""
    index = 0
    for age in range(6):
        index |= int(traces["y"][at - age + 2] > 0) << (8 - age)
    state, _ = smallest_metric_state(traces["metrics"][at - 6])
    label = model.STATE_LABELS[state]
    return index | (label & 1) << 2 | (label >> 1 & 1) << 1 | (label >> 2 & 1)


def main():
    parser = argparse.ArgumentParser(description="Loop index against its bit table and the transmitted bits.")
    parser.add_argument("--break-index", action="store_true",
                        help="form the index with the label bits in label order, which must fail")
    arguments = parser.parse_args()
    if arguments.break_index:
        model.loop_index = unreversed_index

    case = cases.CASES["workload"]
    stimulus = case.stimulus()
    block, _ = cases.simulate(case, stimulus, cases.EARLY_WRITE_LINE, None, PREROLL, trace=True)
    traces = block.traces
    offset = block.base + PREROLL
    bits = stimulus.bits
    first = stimulus.leadin + 64
    last = stimulus.markers[-2]
    count = last - first

    failures = []
    mismatches = 0
    widest = 0
    for line in range(first, last):
        at = line + offset
        if traces["index"][at] != expected_index(traces, at):
            mismatches += 1
        widest = max(widest, smallest_metric_state(traces["metrics"][at - 6])[1])
    print("samples %d (lines %d to %d of the workload)" % (count, first, last - 1))
    print("index against its bit table: %d mismatches" % mismatches)
    print("widest path metric spread: %d (tree order is free below 2048)" % widest)
    if mismatches:
        failures.append("index differs from its bit table at %d samples" % mismatches)
    if widest >= 2048:
        failures.append("path metric spread reaches %d" % widest)

    agreement = [0] * 9
    best_all = 0
    fixed_all = [0] * 10
    for line in range(first, last):
        index = traces["index"][line + offset]
        for position in range(9):
            agreement[position] += (index >> position & 1) == bits[line - 8 + position]
        sent = bits[line - 8] | bits[line - 7] << 1 | bits[line - 6] << 2
        best_all += (index & 7) == sent
        for state, label in enumerate(model.STATE_LABELS):
            fixed = (label >> 2 & 1) | (label >> 1 & 1) << 1 | (label & 1) << 2
            fixed_all[state] += fixed == sent

    print("index bit agreement with the transmitted bits:")
    for position in range(8, -1, -1):
        source = "slicer" if position >= 3 else "best state"
        print("  bit %d  a(m-%d)  %-10s %.4f" % (position, 8 - position, source, agreement[position] / count))
    print("a(m-8)..a(m-6) all right: best state %.4f" % (best_all / count))
    for state, label in enumerate(model.STATE_LABELS):
        print("  fixed state %d (%s) %.4f" % (state, format(label, "04b"), fixed_all[state] / count))
    margin = best_all / count - max(fixed_all) / count
    if best_all / count < 0.95:
        failures.append("best-state bits right in only %.4f of samples" % (best_all / count))
    if margin < 0.4:
        failures.append("best state leads the best fixed state by only %.4f" % margin)

    for failure in failures:
        print("FAIL: " + failure)
    print("R1 index check " + ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
