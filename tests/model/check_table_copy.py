#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import eq_detector_model as model  # noqa: E402

FRAME = model.FRAME_LENGTH
COPY = model.SWEEP_CYCLES
ROWS = model.TABLE_ROWS
LOAD_CYCLE = 600        # first host access after the init sweep
SWAP_MARKER = 700
ENTER_CYCLE = 620
TEST_MARKER = 1000
LEAVE_CYCLE = 1500
ENABLE_DELAY = 5        # TABLE_ADAPT is set this many cycles after the copy
RISING_ROW = 37
FALLING_ROW = 300
RISING_ERROR = 6
FALLING_ERROR = -40
TABLE_STEP = 1


class StaleCopy(model.TableAdaptation):
    def copy_table(self):
        pass


def host_table(seed=17):
    generator = random.Random(seed)
    return [int(generator.random() * (1 << 32)) for _ in range(ROWS)]


def record_of(cycle):
    """A hit on one row every fourth cycle and on another two cycles later."""
    phase = cycle & 3
    if phase == 0:
        return 1, RISING_ROW, RISING_ERROR
    if phase == 2:
        return 1, FALLING_ROW, FALLING_ERROR
    return 0, 0, 0


def drive(markers, end, actions):
    """Decision-stage records straight into the table unit, with host accesses at the end of a cycle.

    A table access runs at the end of its port request cycle, and a register access at the end of the
    cycle in which the channel side takes it."""
    block = model.EqDetector()
    for cycle in range(end):
        block.cycle = cycle
        gate, row, error = record_of(cycle)
        block.table.record(cycle, cycle in markers, gate, row, error, block.control & model.TABLE_ADAPT,
                           block.table_step)
        for action in actions.get(cycle, ()):
            action(block, cycle)
    return block


def load(words, control):
    def action(block, cycle):
        responses = [block.write(model.STEP, TABLE_STEP << 8)]
        responses += [block.write(model.TABLE_BASE + 4 * row, word) for row, word in enumerate(words)]
        responses.append(block.write(model.CONTROL, control))
        if any(responses):
            raise AssertionError("host load refused at cycle %d" % cycle)
    return action


def shadow_rows(block):
    return [block.read(model.TABLE_BASE + 4 * row) for row in range(ROWS)]


def expected_update(word, first, step):
    """Sweep rule applied to the hits of the frame that starts at first."""
    hits = {RISING_ROW: [0, 0], FALLING_ROW: [0, 0]}
    for cycle in range(first + model.FIRST_ACCUMULATED, first + FRAME):
        gate, row, error = record_of(cycle)
        if gate:
            hits[row][0] += 1
            hits[row][1] += error
    updated = list(word)
    for row, (count, total) in hits.items():
        shift = count.bit_length() - 1 + step
        value = model.to_signed(word[row], 16) + ((total * 64) >> shift)
        updated[row] = max(-32768, min(32767, value)) & 0xFFFF
    return updated


def table_read(row, outcomes, key):
    def action(block, cycle):
        outcomes[key] = block.read(model.TABLE_BASE + 4 * row)
    return action


def table_write(row, word, outcomes, key):
    def action(block, cycle):
        outcomes[key] = block.write(model.TABLE_BASE + 4 * row, word)
    return action


def compare(label, reads, expected, failures):
    wrong = [row for row in range(ROWS) if reads[row] != (model.OKAY, expected[row])]
    if wrong:
        row = wrong[0]
        failures.append("%s: %d rows differ, row %d reads %s, expected 0x%08X"
                        % (label, len(wrong), row, reads[row], expected[row]))


# LOAD, SWAP, COPY AND THE UPDATES THAT FOLLOW
def load_and_adapt(failures):
    words = host_table()
    markers = [SWAP_MARKER + FRAME * number for number in range(4)]
    end = markers[-1] + COPY + 10
    actions = {LOAD_CYCLE: [load(words, model.SWAP_REQUEST)]}
    seen = {}

    def observe(block, cycle):
        row = cycle % ROWS
        seen[cycle] = (block.read(model.STATUS)[1], block.read(model.CONTROL)[1],
                       block.read(model.TABLE_BASE + 4 * row), row)
    for cycle in range(SWAP_MARKER - 3, SWAP_MARKER + COPY + 4):
        actions.setdefault(cycle, []).append(observe)

    swap_cycle_write = []
    actions[SWAP_MARKER].append(
        lambda block, cycle: swap_cycle_write.append(block.write(model.TABLE_BASE + 4 * RISING_ROW, 0)))

    reads = {}

    def after_copy(block, cycle):
        reads["copy"] = shadow_rows(block)
        block.write(model.CONTROL, model.TABLE_ADAPT)
    actions.setdefault(SWAP_MARKER + COPY + ENABLE_DELAY, []).append(after_copy)
    for number in (2, 3):
        actions.setdefault(markers[number] + COPY + ENABLE_DELAY, []).append(
            lambda block, cycle, number=number: reads.setdefault(number, shadow_rows(block)))

    block = drive(set(markers), end, actions)

    # Busy window, status bits and refusals, with the table read in its port request cycle
    wrong = []
    for cycle in range(SWAP_MARKER - 3, SWAP_MARKER + COPY + 4):
        status, control, (response, data), row = seen[cycle]
        copying = SWAP_MARKER < cycle <= SWAP_MARKER + COPY
        refused = SWAP_MARKER <= cycle <= SWAP_MARKER + COPY
        expected_read = (model.SLVERR, 0) if refused else (model.OKAY, words[row])
        pending = cycle < SWAP_MARKER
        if (bool(status & model.COPY_BUSY) != copying or status & model.SWEEP_BUSY
                or (response, data) != expected_read or bool(control & model.SWAP_REQUEST) != pending):
            wrong.append(cycle - SWAP_MARKER)
    busy = sum(1 for entry in seen.values() if entry[0] & model.COPY_BUSY)
    refused = [cycle - SWAP_MARKER for cycle, entry in seen.items() if entry[2][0] == model.SLVERR]
    print("copy after the host swap: COPY_BUSY in %d cycles, %d table reads refused, offsets %d to %d"
          % (busy, len(refused), min(refused, default=0), max(refused, default=0)))
    if wrong:
        failures.append("status or table read wrong at %d offsets from the swap boundary, first %d"
                        % (len(wrong), wrong[0]))
    if swap_cycle_write != [model.SLVERR]:
        failures.append("table write in the cycle of the host swap ended with OKAY")

    # Shadow after the copy, then an update of each table
    compare("shadow after the copy", reads["copy"], words, failures)
    kinds = [kind for _, kind, _ in block.table.boundaries]
    if kinds != ["swap", "clear", "update", "update"]:
        failures.append("boundaries %s" % kinds)
    compare("host table after its own update", reads[2], expected_update(words, markers[1], TABLE_STEP),
            failures)
    compare("copy after its first update", reads[3], expected_update(words, markers[2], TABLE_STEP), failures)
    print("shadow rows checked after the copy and after the updates of both tables: %d each" % ROWS)


# TABLE ACCESSES TAKEN JUST BEFORE A BOUNDARY
def swap_collisions(words, lead):
    """A read and a write taken lead cycles before the boundary that applies a host swap."""
    port = SWAP_MARKER - lead + model.PORT_REQUEST_DELAY
    refused = port >= SWAP_MARKER
    after = SWAP_MARKER + COPY + 1
    problems = []

    outcomes = {}
    drive({SWAP_MARKER}, port + 1,
          {LOAD_CYCLE: [load(words, model.SWAP_REQUEST)], port: [table_read(RISING_ROW, outcomes, "read")]})
    expected = (model.SLVERR, 0) if refused else (model.OKAY, words[RISING_ROW])
    if outcomes["read"] != expected:
        problems.append("read %s" % (outcomes["read"],))

    # A write that goes ahead lands in the table that becomes active, so the copy carries it.
    word = 0x5A5A0000 | lead
    drive({SWAP_MARKER}, after + 1,
          {LOAD_CYCLE: [load(words, model.SWAP_REQUEST)], port: [table_write(RISING_ROW, word, outcomes, "write")],
           after: [table_read(RISING_ROW, outcomes, "after")]})
    expected = (model.OKAY, words[RISING_ROW] if refused else word)
    if outcomes["write"] != (model.SLVERR if refused else model.OKAY) or outcomes["after"] != expected:
        problems.append("write %s, shadow row after the copy %s" % (outcomes["write"], outcomes["after"]))
    return problems


def update_collisions(words, lead):
    """A read and a write taken lead cycles before the boundary that starts an update sweep.

    Table 1 holds the host's words and table 0 zeros, so the read tells the old shadow table, the new
    one before the sweep writes it, and a refusal apart."""
    update_marker = SWAP_MARKER + FRAME
    port = update_marker - lead + model.PORT_REQUEST_DELAY
    after = update_marker + COPY + 1
    problems = []

    outcomes = {}
    block = drive({SWAP_MARKER, update_marker}, after + 1,
                  {LOAD_CYCLE: [load(words, model.TABLE_ADAPT)],
                   port: [table_read(RISING_ROW, outcomes, "read")],
                   after: [table_read(RISING_ROW, outcomes, "after")]})
    kinds = [kind for _, kind, _ in block.table.boundaries]
    if kinds != ["clear", "update"]:
        problems.append("boundaries %s" % kinds)
    if port < update_marker:
        expected = (model.OKAY, words[RISING_ROW])
    elif port == update_marker:
        expected = (model.OKAY, 0)
    else:
        expected = (model.SLVERR, 0)
    if outcomes["read"] != expected:
        problems.append("read %s" % (outcomes["read"],))
    updated = expected_update([0] * ROWS, SWAP_MARKER, TABLE_STEP)[RISING_ROW]
    if outcomes["after"] != (model.OKAY, updated):
        problems.append("shadow row after the sweep %s, expected 0x%08X" % (outcomes["after"], updated))

    drive({SWAP_MARKER, update_marker}, port + 1,
          {LOAD_CYCLE: [load(words, model.TABLE_ADAPT)], port: [table_write(RISING_ROW, 1, outcomes, "write")]})
    if outcomes["write"] != model.SLVERR:
        problems.append("write ended with %s" % outcomes["write"])
    return problems


def port_request_collisions(failures):
    words = host_table()
    checked = 0
    for name, collide in (("host swap", swap_collisions), ("update sweep", update_collisions)):
        for lead in (3, 2, 1, 0):
            problems = collide(words, lead)
            if problems:
                failures.append("%s boundary, access taken in cycle Dm-%d: %s"
                                % (name, lead, "; ".join(problems)))
            else:
                checked += 1
    print("table reads and writes taken 3, 2, 1 and 0 cycles before a host swap and an update sweep: "
          "%d of 8 handled as specified" % checked)


# LEAVING MEMORY TEST
def fill_macro(block, macro, words):
    responses = []
    for row, word in enumerate(words):
        responses.append(block.write(model.MEMORY_ADDRESS, macro << 16 | row))
        responses.append(block.write(model.MEMORY_RW_DATA, word))
    return [response for response in responses if response]


def leaving_memory_test(failures):
    """Different words left in the two tables and in both accumulators, with TABLE_ADAPT at 1."""
    active_words = host_table()
    stale_words = host_table(29)
    first = LEAVE_CYCLE + COPY + 60
    markers = [TEST_MARKER, LEAVE_CYCLE, LEAVE_CYCLE + COPY // 2] + [first + FRAME * number for number in range(3)]
    update_marker = markers[-1]
    responses = []

    def enter(block, cycle):
        responses.append(block.write(model.MEMORY_TEST, 1))
        responses.append(block.write(model.STEP, TABLE_STEP << 8))
        responses.append(block.write(model.CONTROL, model.TABLE_ADAPT))
        responses.extend(fill_macro(block, 0, active_words))
        responses.extend(fill_macro(block, 1, stale_words))
        for accumulator in (2, 3):
            responses.extend(fill_macro(block, accumulator, [0x100 << 20 | 0x400] * ROWS))

    seen = {}

    def observe(block, cycle):
        row = cycle % ROWS
        seen[cycle] = (block.read(model.STATUS)[1], block.read(model.TABLE_BASE + 4 * row), row)

    reads = {}
    refused_enable = []
    actions = {ENTER_CYCLE: [enter],
               LEAVE_CYCLE: [lambda block, cycle: responses.append(block.write(model.MEMORY_TEST, 0))],
               LEAVE_CYCLE + COPY // 3: [lambda block, cycle: refused_enable.append(
                   (block.write(model.MEMORY_TEST, 1), block.table.memory_test))],
               LEAVE_CYCLE + COPY + 5: [lambda block, cycle: reads.setdefault("copy", shadow_rows(block))],
               update_marker + COPY + 5: [lambda block, cycle: reads.setdefault("update", shadow_rows(block))]}
    for cycle in range(LEAVE_CYCLE - 3, LEAVE_CYCLE + COPY + 4):
        actions.setdefault(cycle, []).append(observe)
    block = drive(set(markers), update_marker + COPY + 10, actions)

    if any(responses):
        failures.append("memory test writes refused: %s" % responses)
    if refused_enable != [(model.SLVERR, False)]:
        failures.append("MEMORY_TEST set during the copy: %s" % refused_enable)

    # Busy window, status bits and refusals, with the table read in its port request cycle
    wrong = []
    for cycle in range(LEAVE_CYCLE - 3, LEAVE_CYCLE + COPY + 4):
        status, (response, data), row = seen[cycle]
        copying = LEAVE_CYCLE < cycle <= LEAVE_CYCLE + COPY
        expected_read = (model.SLVERR, 0) if cycle <= LEAVE_CYCLE + COPY else (model.OKAY, active_words[row])
        if (bool(status & model.COPY_BUSY) != copying or status & model.SWEEP_BUSY
                or (response, data) != expected_read):
            wrong.append(cycle - LEAVE_CYCLE)
    busy = sum(1 for entry in seen.values() if entry[0] & model.COPY_BUSY)
    print("copy after memory test: COPY_BUSY in %d cycles from offset %d"
          % (busy, min((cycle - LEAVE_CYCLE for cycle, entry in seen.items() if entry[0] & model.COPY_BUSY),
                       default=0)))
    if wrong:
        failures.append("after memory test, status or table read wrong at %d offsets from the write, first %d"
                        % (len(wrong), wrong[0]))

    kinds = [kind for _, kind, _ in block.table.boundaries]
    if kinds != ["test", "test", "skipped", "clear", "clear", "update"]:
        failures.append("after memory test, boundaries %s" % kinds)
    compare("shadow after the copy that ends memory test", reads["copy"], active_words, failures)
    compare("shadow after the first update that follows", reads["update"],
            expected_update(active_words, markers[-2], TABLE_STEP), failures)
    if block.table.tables[block.table.active] != active_words:
        failures.append("the table made active by that update is not the one the host left active")
    print("boundaries after memory test: %s" % " ".join(kinds))


# BOUNDARIES AND MEMORY TEST DURING THE COPY
def copy_offsets(failures):
    words = host_table()
    checked = 0
    for offset in (0, 1, COPY // 2, COPY, COPY + 1):
        inside = 1 <= offset <= COPY
        marker = SWAP_MARKER + offset
        problems = []

        # TABLE_ADAPT set as soon as SWAP_REQUEST reads 0
        if offset:
            def adapt(block, cycle):
                block.write(model.CONTROL, model.TABLE_ADAPT)
            block = drive({SWAP_MARKER, marker}, marker + 2,
                          {LOAD_CYCLE: [load(words, model.SWAP_REQUEST)], SWAP_MARKER: [adapt]})
            kinds = [kind for _, kind, _ in block.table.boundaries]
            if kinds != ["swap", "skipped" if inside else "clear"]:
                problems.append("with TABLE_ADAPT, boundaries %s" % kinds)
            if block.table.skipped_frames != int(inside):
                problems.append("SKIPPED_FRAMES %d" % block.table.skipped_frames)

            # A second host swap waits for the copy
            def request(block, cycle):
                block.write(model.CONTROL, model.SWAP_REQUEST)
            block = drive({SWAP_MARKER, marker}, marker + 2,
                          {LOAD_CYCLE: [load(words, model.SWAP_REQUEST)], SWAP_MARKER: [request]})
            kinds = [kind for _, kind, _ in block.table.boundaries]
            pending = block.read(model.CONTROL)[1] & model.SWAP_REQUEST
            if kinds != ["swap", "plain" if inside else "swap"] or bool(pending) != inside:
                problems.append("second swap: boundaries %s, pending %d" % (kinds, bool(pending)))

        # Entering memory test
        responses = []
        block = drive({SWAP_MARKER}, marker + 1,
                      {LOAD_CYCLE: [load(words, model.SWAP_REQUEST)],
                       marker: [lambda block, cycle: responses.append(block.write(model.MEMORY_TEST, 1))]})
        refused = offset <= COPY
        if responses != [model.SLVERR if refused else model.OKAY] or block.table.memory_test == refused:
            problems.append("MEMORY_TEST write ended with %s" % responses)

        if problems:
            failures.append("offset %d: %s" % (offset, "; ".join(problems)))
        else:
            checked += 1
    print("boundaries and MEMORY_TEST writes at copy offsets 0, 1, %d, %d and %d: %d handled as specified"
          % (COPY // 2, COPY, COPY + 1, checked))


def main():
    parser = argparse.ArgumentParser(
        description="A host swap and the end of memory test copy the active table into the shadow, and "
                    "adaptation goes on from it.")
    parser.add_argument("--break-copy", action="store_true",
                        help="leave the shadow table as it was when a copy starts, which must fail")
    arguments = parser.parse_args()
    if arguments.break_copy:
        model.TableAdaptation = StaleCopy

    failures = []
    load_and_adapt(failures)
    port_request_collisions(failures)
    leaving_memory_test(failures)
    copy_offsets(failures)
    for failure in failures:
        print("FAIL: " + failure)
    print("Copy check " + ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
