FRAME_LENGTH = 1932
SWEEP_CYCLES = 1040
PORT_REQUEST_DELAY = 2              # from the cycle the channel side takes a table access
INIT_CYCLES = 520
FIRST_ACCUMULATED = 41
TABLE_ROWS = 512
HISTOGRAM_BINS = 256
CAPTURE_WORDS = 512
SURVIVOR_MASK = (1 << 32) - 1
IDENTIFIER = 0x45440001

# TRELLIS
STATE_LABELS = (0b0000, 0b0001, 0b0011, 0b0110, 0b0111,
                0b1000, 0b1001, 0b1100, 0b1110, 0b1111)
BRANCH_PATTERNS = (0b00000, 0b00001, 0b00011, 0b00110, 0b00111, 0b01100, 0b01110, 0b01111,
                   0b10000, 0b10001, 0b10011, 0b11000, 0b11001, 0b11100, 0b11110, 0b11111)
STATE_NUMBER = {label: number for number, label in enumerate(STATE_LABELS)}
BRANCH_NUMBER = {pattern: number for number, pattern in enumerate(BRANCH_PATTERNS)}

# Window positions of the quadratic terms, relative to the main tap.
QUAD_PAIRS = ((0, 0), (-1, 0), (0, 1), (-1, -1), (1, 1), (-1, 1))

# REGISTER MAP
ID = 0x000
IRQ_STATUS = 0x004
IRQ_ENABLE = 0x008
CAPTURE_CONTROL = 0x00C
HISTOGRAM_CONTROL = 0x010
CHANNEL_STATUS = 0x014
SYSTEM_MEMORY_TEST = 0x018
SYSTEM_MEMORY_ADDRESS = 0x01C
SYSTEM_MEMORY_RW_DATA = 0x020
SYSTEM_MEMORY_R_DATA = 0x024
CONTROL = 0x100
STATUS = 0x104
TRIM = 0x108
STEP = 0x10C
FRAME_COUNT = 0x110
SKIPPED_FRAMES = 0x114
MEMORY_TEST = 0x118
MEMORY_ADDRESS = 0x11C
MEMORY_RW_DATA = 0x120
MEMORY_R_DATA = 0x124
LINEAR_BASE = 0x200
QUAD_BASE = 0x280
LEVEL_BASE = 0x2C0
TABLE_BASE = 0x0800
CAPTURE_BASE = 0x1000
HISTOGRAM_BASE = 0x2000

EQ_ADAPT = 1 << 0
LEVEL_ADAPT = 1 << 1
TABLE_ADAPT = 1 << 2
CORRECTION = 1 << 3
SWAP_REQUEST = 1 << 8
SWEEP_BUSY = 1 << 2
COPY_BUSY = 1 << 3
MEMORY_ADDRESS_MASK = 0x301FF
NO_MACRO = 3                        # system MEMORY_ADDRESS.MACRO that names no macro

OKAY = 0
SLVERR = 2


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sign(value):
    return (value > 0) - (value < 0)


def ideal_sample(pattern):
    """PR(1,2,2,2,1) target of five bits a(m-4)..a(m), a(m-4) in bit 4."""
    weights = (1, 2, 2, 2, 1)
    total = 0
    for position, weight in enumerate(weights):
        bit = (pattern >> (4 - position)) & 1
        total += weight * (2 * bit - 1)
    return 16 * total


def modulo_greater(first, second):
    return to_signed(first - second, 12) > 0


def _transitions():
    table = []
    for label in STATE_LABELS:
        candidates = []
        for oldest in (0, 1):
            predecessor = (oldest << 3) | (label >> 1)
            if predecessor in STATE_NUMBER:
                pattern = (oldest << 4) | label
                candidates.append((STATE_NUMBER[predecessor], BRANCH_NUMBER[pattern], oldest))
        table.append(tuple(candidates))
    return tuple(table)


TRANSITIONS = _transitions()


def best_state(metrics):
    """Tree of pairs, then of the five winners; the lower state wins a tie."""
    def pick(first, second):
        return second if modulo_greater(metrics[first], metrics[second]) else first

    pairs = [pick(2 * number, 2 * number + 1) for number in range(5)]
    return pick(pick(pick(pairs[0], pairs[1]), pick(pairs[2], pairs[3])), pairs[4])


def loop_index(slicer_bits, label):
    """idx(m) from sl(m)..sl(m-5) (slicer_bits[0] = sl(m)) and the best-state label of m-6."""
    index = 0
    for age, bit in enumerate(slicer_bits):
        index |= bit << (8 - age)
    index |= (label & 1) << 2
    index |= ((label >> 1) & 1) << 1
    index |= (label >> 2) & 1
    return index


def sweep_delta(total, hits, table_step):
    shift = hits.bit_length() - 1 + max(table_step, 1)
    return (total << 6) >> shift


class UndefinedBehaviour(Exception):
    pass


# TABLE ADAPTATION
class TableAdaptation:
    """Frame counter, accumulators, sweeps, copies and the two correction tables."""

    def __init__(self):
        self.tables = [[0] * TABLE_ROWS for _ in range(2)]
        self.sums = [[0] * TABLE_ROWS for _ in range(2)]
        self.counts = [[0] * TABLE_ROWS for _ in range(2)]
        self.active = 0
        self.collecting = 0
        self.busy_first = 0
        self.busy_last = INIT_CYCLES - 1
        self.sweeping = False
        self.copying = False
        self.started = None                 # cycle before the first busy cycle of the last sweep or copy
        self.before_update = None           # (cycle, shadow rows) when the last update sweep started
        self.swap_pending = False
        self.memory_test = False
        self.frame_count = 0
        self.skipped_frames = 0
        self.boundaries = []

        # Accumulator 0 collects the frame in progress at reset, which did not start at a boundary, so
        # it is never used. The first record after reset is number 0 and no boundary.
        self.dirty = [True, False]
        self.position = -1

    def busy(self, cycle):
        return self.busy_first <= cycle <= self.busy_last

    def init_done(self, cycle):
        return cycle >= INIT_CYCLES

    def sweep_busy(self, cycle):
        return self.sweeping and self.busy(cycle)

    def copy_busy(self, cycle):
        return self.copying and self.busy(cycle)

    def shadow(self):
        return 1 - self.active

    def copy_starts(self, cycle):
        return self.copying and self.started == cycle

    # HOST ACCESS
    # A table access is judged in its port request cycle, after any boundary in that cycle. A host swap
    # there refuses it, because the copy that follows would overwrite the row. The write that ends memory
    # test starts a copy in the same way, and its own cycle is still in memory test.
    def host_refused(self, cycle, write, table_adapt):
        return (self.busy(cycle) or self.memory_test or self.copy_starts(cycle)
                or bool(write and table_adapt))

    def shadow_row(self, cycle, row):
        # An update sweep that starts in the port request cycle writes the row only after the host has read it.
        if self.before_update is not None and self.before_update[0] == cycle:
            return self.before_update[1][row]
        return self.tables[self.shadow()][row]

    def enter_memory_test(self, cycle):
        if self.busy(cycle) or self.started == cycle:
            return False
        self.memory_test = True
        return True

    def leave_memory_test(self, cycle):
        # The host may have written either accumulator, and may have left different words in the tables.
        if self.memory_test:
            self.memory_test = False
            self.dirty = [True, True]
            self.copy_table()
            self.start(cycle, copy=True)

    def test_read(self, macro, row):
        if macro < 2:
            return self.tables[macro][row]
        accumulator = macro - 2
        return self.counts[accumulator][row] << 20 | self.sums[accumulator][row] & 0xFFFFF

    def test_write(self, macro, row, word):
        if macro < 2:
            self.tables[macro][row] = word
            return
        accumulator = macro - 2
        self.sums[accumulator][row] = to_signed(word, 20)
        self.counts[accumulator][row] = word >> 20

    def record(self, cycle, marker, gate, row, error, table_adapt, table_step):
        """One decision-stage record; returns the kind of boundary it starts, or None."""
        kind = None
        if marker or self.position == FRAME_LENGTH - 1:
            self.position = 0
            kind = self.boundary(cycle, table_adapt, table_step)
        else:
            self.position += 1
        # Samples at positions 0 to 40 were corrected from the previous frame's table.
        if (table_adapt and self.init_done(cycle) and not self.memory_test and gate
                and self.position >= FIRST_ACCUMULATED):
            self.accumulate(row, error)
        return kind

    def boundary(self, cycle, table_adapt, table_step):
        self.frame_count = (self.frame_count + 1) & 0xFFFFFFFF
        if self.memory_test:
            self.dirty[self.collecting] = True
            kind = "test"
        elif not table_adapt:
            kind = "plain"
            if self.swap_pending and not self.busy(cycle):
                self.active ^= 1
                self.swap_pending = False
                self.copy_table()
                self.start(cycle, copy=True)
                kind = "swap"
            self.dirty[self.collecting] = True
        elif self.busy(cycle):
            self.skipped_frames = (self.skipped_frames + 1) & 0xFFFF
            self.dirty[self.collecting] = True
            kind = "skipped"
        else:
            finished = self.collecting
            self.collecting ^= 1
            if self.dirty[finished]:
                kind = "clear"
            else:
                self.active ^= 1
                self.before_update = (cycle, list(self.tables[self.shadow()]))
                self.update_table(self.shadow(), finished, table_step)
                kind = "update"
            self.clear_accumulator(finished)
            self.dirty[finished] = False
            self.start(cycle, copy=False)
        self.boundaries.append((cycle, kind, self.active))
        return kind

    def start(self, cycle, copy):
        self.started = cycle
        self.busy_first = cycle + 1
        self.busy_last = cycle + SWEEP_CYCLES
        self.sweeping = not copy
        self.copying = copy

    def copy_table(self):
        # Applied whole when the copy starts. While it runs nothing reads the shadow table and nothing
        # writes the active one, so no access can tell.
        self.tables[self.shadow()] = list(self.tables[self.active])

    def update_table(self, table, accumulator, table_step):
        rows = self.tables[table]
        sums = self.sums[accumulator]
        counts = self.counts[accumulator]
        for row in range(TABLE_ROWS):
            if counts[row]:
                word = to_signed(rows[row], 16)
                rows[row] = saturate(word + sweep_delta(sums[row], counts[row], table_step), 16) & 0xFFFF

    def clear_accumulator(self, accumulator):
        self.sums[accumulator] = [0] * TABLE_ROWS
        self.counts[accumulator] = [0] * TABLE_ROWS

    def accumulate(self, row, error):
        sums = self.sums[self.collecting]
        counts = self.counts[self.collecting]
        sums[row] = saturate(sums[row] + error, 20)
        counts[row] = min(counts[row] + 1, 4095)


# CAPTURE AND HISTOGRAM
class CaptureHistogram:
    def __init__(self):
        self.capture = [[0] * CAPTURE_WORDS for _ in range(2)]
        self.capture_armed = False
        self.capture_busy = False
        self.capture_done = False
        self.capture_row = 0
        self.histogram = [0] * HISTOGRAM_BINS
        self.valid = [False] * HISTOGRAM_BINS
        self.freeze_armed = False
        self.frozen = False
        self.waiting = True
        self.irq_status = 0
        self.irq_enable = 0
        self.words = []
        self.frozen_frame_word = None
        self.memory_test = False
        self.memory_address = 0

    def capture_running(self):
        return self.capture_armed or self.capture_busy

    def enter_memory_test(self):
        if self.capture_running():
            return False
        self.memory_test = True
        return True

    def leave_memory_test(self):
        # Counting restarts at the next frame-start word, as after RELEASE, unless the histogram is frozen.
        if self.memory_test:
            self.memory_test = False
            if not self.frozen:
                self.waiting = True

    def test_read(self, macro, row):
        if macro == 2:
            return self.histogram[row & 0xFF] & 0xFFFFFFFF
        return self.capture[macro][row]

    def test_write(self, macro, row, word):
        if macro == 2:
            self.histogram[row & 0xFF] = word
        else:
            self.capture[macro][row] = word

    def word(self, cycle, frame_start, even, odd):
        self.words.append((cycle, frame_start, even, odd))
        if frame_start and self.capture_armed:
            self.capture_armed = False
            self.capture_busy = True
            self.capture_row = 0
        if self.capture_busy:
            for buffer, (sample, error, _) in ((0, even), (1, odd)):
                self.capture[buffer][self.capture_row] = ((error & 0xFFFF) << 16) | (sample & 0xFFFF)
            self.capture_row += 1
            if self.capture_row == CAPTURE_WORDS:
                self.capture_busy = False
                self.capture_done = True
                self.irq_status |= 1

        # Counting starts, and restarts after a release, at a frame-start word.
        if self.frozen or self.memory_test:
            return
        if self.waiting:
            if not frame_start:
                return
            self.waiting = False
            self.valid = [False] * HISTOGRAM_BINS
        elif frame_start:
            if self.freeze_armed:
                self.freeze_armed = False
                self.frozen = True
                self.frozen_frame_word = len(self.words) - 1
                self.irq_status |= 2
                return
            self.valid = [False] * HISTOGRAM_BINS
        metric = odd[2]
        self.histogram[metric] = self.histogram[metric] + 1 if self.valid[metric] else 1
        self.valid[metric] = True


# BLOCK
class EqDetector:
    def __init__(self, linear_taps=11, trace=False):
        assert linear_taps % 2 == 1 and 11 <= linear_taps <= 19
        self.taps = linear_taps
        self.main = (linear_taps - 1) // 2
        self.latency = self.main + 47
        self.trace = trace

        self.control = 0
        self.trim_offset = 0
        self.trim_gain = 64
        self.eq_step = 0
        self.level_step = 0
        self.table_step = 2
        self.linear = [0] * linear_taps
        self.linear[self.main] = 64 << 12
        self.quad = [0] * 6
        self.levels = [ideal_sample(pattern) << 6 for pattern in BRANCH_PATTERNS]

        self.table = TableAdaptation()
        self.system = CaptureHistogram()
        self.memory_address = 0
        self.cycle = 0

    # HOST ACCESS
    def channel_ready(self):
        return self.table.init_done(self.cycle)

    @staticmethod
    def test_location(address_word):
        return address_word >> 16 & 3, address_word & 0x1FF

    def write(self, address, data):
        data &= 0xFFFFFFFF
        system = self.system
        if address == IRQ_STATUS:
            system.irq_status &= ~data & 3
            return OKAY
        if address == IRQ_ENABLE:
            system.irq_enable = data & 3
            return OKAY
        if address == CAPTURE_CONTROL:
            if data & 1 and system.memory_test:
                return SLVERR
            if data & 1:
                system.capture_armed = True
                system.capture_busy = False
                system.capture_done = False
            return OKAY
        if address == HISTOGRAM_CONTROL:
            if data & 1:
                system.freeze_armed = True
            if data & 4 and system.frozen:
                system.frozen = False
                system.waiting = True
            return OKAY
        if address == SYSTEM_MEMORY_TEST:
            if not data & 1:
                system.leave_memory_test()
                return OKAY
            return OKAY if system.memory_test or system.enter_memory_test() else SLVERR
        if address == SYSTEM_MEMORY_ADDRESS:
            system.memory_address = data & MEMORY_ADDRESS_MASK
            return OKAY
        if address == SYSTEM_MEMORY_RW_DATA:
            macro, row = self.test_location(system.memory_address)
            if not system.memory_test or macro == NO_MACRO:
                return SLVERR
            system.test_write(macro, row, data)
            return OKAY
        if address in (ID, CHANNEL_STATUS, SYSTEM_MEMORY_R_DATA):
            return OKAY
        if not 0x100 <= address < 0x1000:
            return SLVERR
        if not self.channel_ready():
            return SLVERR

        if address == CONTROL:
            self.control = data & 0xF
            if data & SWAP_REQUEST:
                self.table.swap_pending = True
            return OKAY
        if address == TRIM:
            self.trim_offset = to_signed(data, 8)
            self.trim_gain = (data >> 8) & 0xFF
            return OKAY
        if address == STEP:
            self.eq_step = data & 7
            self.level_step = (data >> 4) & 7
            self.table_step = (data >> 8) & 7
            return OKAY
        if address == MEMORY_TEST:
            if not data & 1:
                self.table.leave_memory_test(self.cycle)
                return OKAY
            return OKAY if self.table.memory_test or self.table.enter_memory_test(self.cycle) else SLVERR
        if address == MEMORY_ADDRESS:
            self.memory_address = data & MEMORY_ADDRESS_MASK
            return OKAY
        if address == MEMORY_RW_DATA:
            if not self.table.memory_test:
                return SLVERR
            self.table.test_write(*self.test_location(self.memory_address), data)
            return OKAY
        if address in (STATUS, FRAME_COUNT, SKIPPED_FRAMES, MEMORY_R_DATA):
            return OKAY
        if LINEAR_BASE <= address < LINEAR_BASE + 4 * self.taps and address % 4 == 0:
            if self.control & EQ_ADAPT:
                return SLVERR
            self.linear[(address - LINEAR_BASE) // 4] = to_signed(data, 10) << 12
            return OKAY
        if QUAD_BASE <= address < QUAD_BASE + 24 and address % 4 == 0:
            if self.control & EQ_ADAPT:
                return SLVERR
            self.quad[(address - QUAD_BASE) // 4] = to_signed(data, 8) << 12
            return OKAY
        if LEVEL_BASE <= address < LEVEL_BASE + 64 and address % 4 == 0:
            if self.control & LEVEL_ADAPT:
                return SLVERR
            self.levels[(address - LEVEL_BASE) // 4] = to_signed(data, 10) << 6
            return OKAY
        if TABLE_BASE <= address < TABLE_BASE + 4 * TABLE_ROWS and address % 4 == 0:
            if self.table.host_refused(self.cycle, True, self.control & TABLE_ADAPT):
                return SLVERR
            self.table.tables[self.table.shadow()][(address - TABLE_BASE) // 4] = data
            return OKAY
        return SLVERR

    def read(self, address):
        system = self.system
        table = self.table
        if address == ID:
            return OKAY, IDENTIFIER
        if address == IRQ_STATUS:
            return OKAY, system.irq_status
        if address == IRQ_ENABLE:
            return OKAY, system.irq_enable
        if address == CAPTURE_CONTROL:
            return OKAY, system.capture_running() << 1 | system.capture_done << 2
        if address == HISTOGRAM_CONTROL:
            return OKAY, system.freeze_armed | system.frozen << 1
        if address == CHANNEL_STATUS:
            return OKAY, int(self.channel_ready())
        if address == SYSTEM_MEMORY_TEST:
            return OKAY, int(system.memory_test)
        if address == SYSTEM_MEMORY_ADDRESS:
            return OKAY, system.memory_address
        if address in (SYSTEM_MEMORY_RW_DATA, SYSTEM_MEMORY_R_DATA):
            macro, row = self.test_location(system.memory_address)
            if not system.memory_test or macro == NO_MACRO:
                return SLVERR, 0
            return OKAY, system.test_read(macro, row)
        if CAPTURE_BASE <= address < CAPTURE_BASE + 8 * CAPTURE_WORDS and address % 4 == 0:
            if system.capture_running() or system.memory_test:
                return SLVERR, 0
            sample = (address - CAPTURE_BASE) // 4
            return OKAY, system.capture[sample & 1][sample >> 1]
        if HISTOGRAM_BASE <= address < HISTOGRAM_BASE + 4 * HISTOGRAM_BINS and address % 4 == 0:
            if system.memory_test:
                return SLVERR, 0
            metric = (address - HISTOGRAM_BASE) // 4
            return OKAY, system.histogram[metric] if system.valid[metric] else 0
        if not 0x100 <= address < 0x1000 or not self.channel_ready():
            return SLVERR, 0

        if address == CONTROL:
            return OKAY, self.control | table.swap_pending << 8
        if address == STATUS:
            cycle = self.cycle
            return OKAY, 1 | table.active << 1 | table.sweep_busy(cycle) << 2 | table.copy_busy(cycle) << 3
        if address == TRIM:
            return OKAY, (self.trim_offset & 0xFF) | self.trim_gain << 8
        if address == STEP:
            return OKAY, self.eq_step | self.level_step << 4 | self.table_step << 8
        if address == FRAME_COUNT:
            return OKAY, table.frame_count
        if address == SKIPPED_FRAMES:
            return OKAY, table.skipped_frames
        if address == MEMORY_TEST:
            return OKAY, int(table.memory_test)
        if address == MEMORY_ADDRESS:
            return OKAY, self.memory_address
        if address in (MEMORY_RW_DATA, MEMORY_R_DATA):
            if not table.memory_test:
                return SLVERR, 0
            return OKAY, table.test_read(*self.test_location(self.memory_address))
        if LINEAR_BASE <= address < LINEAR_BASE + 4 * self.taps and address % 4 == 0:
            return OKAY, (self.linear[(address - LINEAR_BASE) // 4] >> 12) & 0xFFFFFFFF
        if QUAD_BASE <= address < QUAD_BASE + 24 and address % 4 == 0:
            return OKAY, (self.quad[(address - QUAD_BASE) // 4] >> 12) & 0xFFFFFFFF
        if LEVEL_BASE <= address < LEVEL_BASE + 64 and address % 4 == 0:
            return OKAY, (self.levels[(address - LEVEL_BASE) // 4] >> 6) & 0xFFFFFFFF
        if TABLE_BASE <= address < TABLE_BASE + 4 * TABLE_ROWS and address % 4 == 0:
            if table.host_refused(self.cycle, False, False):
                return SLVERR, 0
            return OKAY, table.shadow_row(self.cycle, (address - TABLE_BASE) // 4)
        return SLVERR, 0

    # CYCLE LOOP
    def run(self, samples, gates, frames, actions=None):
        """Runs one cycle per input sample; sample i is taken by the port register at edge i.

        actions maps a cycle to callables taking the block, run at the end of that cycle
        (a host write there is seen from the next cycle on). That cycle is the one in which the channel
        side takes a register access, and the port request cycle of a table access."""
        actions = actions or {}
        count = len(samples)
        taps = self.taps
        main = self.main
        base = main + 64
        size = count + base + 64

        def array(value=0):
            return [value] * size

        adc = array()
        gate = array()
        frame = array()
        for number in range(count):
            adc[number + base] = to_signed(samples[number], 8)
            gate[number + base] = gates[number]
            frame[number + base] = frames[number]
        trim_sum = array()
        x = array()
        y = array()
        products = [None] * size
        slicer = array()
        best_label = array()
        index = array()
        correction = array()
        z = array()
        metric_difference = array()
        detected = array()
        errors = array()
        self.detected = detected
        self.base = base

        if self.trace:
            traces = {name: array() for name in ("label", "index", "slicer", "y", "z", "correction", "error")}
            traces["metrics"] = [None] * size
            traces["active"] = array()
            self.traces = traces

        metrics = [0] * 10
        survivors = [0] * 10
        branch_metrics = [0] * 16
        even_fields = (0, 0, 0)
        table = self.table
        system = self.system

        for cycle in range(count + main + 50):
            self.cycle = cycle
            sample_index = cycle + base

            # TRIM
            trim_sum[sample_index] = adc[sample_index] + self.trim_offset
            x[sample_index - 1] = saturate((trim_sum[sample_index - 1] * self.trim_gain) >> 6, 8)

            # EQUALIZER, linear products then quadratic terms one cycle later
            newest = sample_index - 3
            linear_sum = 0
            for tap in range(taps):
                linear_sum += (self.linear[tap] >> 12) * x[newest - tap]
            y[newest - main] = linear_sum
            current = sample_index - main - 4
            pair_products = [(x[current - first] * x[current - second]) >> 7 for first, second in QUAD_PAIRS]
            products[current] = pair_products
            quad_sum = 0
            for term in range(6):
                quad_sum += (self.quad[term] >> 12) * pair_products[term]
            y[current] = saturate((y[current] + quad_sum) >> 6, 10)

            # LOOP STAGE 1, index and table read
            current = sample_index - main - 9
            slicer[current] = int(y[current + 2] > 0)
            label = best_label[current - 6]
            index[current] = loop_index([slicer[current - age] for age in range(6)], label)
            if self.control & CORRECTION and table.init_done(cycle) and not table.memory_test:
                correction[current] = to_signed(table.tables[table.active][index[current]] >> 6, 10)
            else:
                correction[current] = 0
            if self.trace:
                traces["label"][current] = label
                traces["active"][current] = table.active

            # LOOP STAGE 3, correction and branch metrics
            current = sample_index - main - 11
            z[current] = saturate(y[current] - correction[current], 10)
            next_branch_metrics = [min(abs(z[current] - (level >> 6)), 255) for level in self.levels]

            # LOOP STAGE 4, add-compare-select and survivors
            current = sample_index - main - 12
            new_metrics = [0] * 10
            new_survivors = [0] * 10
            for state, candidates in enumerate(TRANSITIONS):
                if len(candidates) == 1:
                    predecessor, branch, oldest = candidates[0]
                else:
                    first_sum = (metrics[candidates[0][0]] + branch_metrics[candidates[0][1]]) & 0xFFF
                    second_sum = (metrics[candidates[1][0]] + branch_metrics[candidates[1][1]]) & 0xFFF
                    if state == 0:
                        metric_difference[current] = min(abs(to_signed(first_sum - second_sum, 12)), 255)
                    winner = 1 if modulo_greater(first_sum, second_sum) else 0
                    predecessor, branch, oldest = candidates[winner]
                new_metrics[state] = (metrics[predecessor] + branch_metrics[branch]) & 0xFFF
                new_survivors[state] = ((survivors[predecessor] << 1) | oldest) & SURVIVOR_MASK
            metrics = new_metrics
            survivors = new_survivors
            branch_metrics = next_branch_metrics
            best_label[current] = STATE_LABELS[best_state(metrics)]
            detected[current - 35] = survivors[0] >> 31
            if self.trace:
                traces["metrics"][current] = tuple(metrics)

            # DECISION STAGE
            current = sample_index - main - 49
            pattern = 0
            for age in range(4, -1, -1):
                pattern = (pattern << 1) | detected[current - age]
            error = z[current] - ideal_sample(pattern)
            errors[current] = error
            record_gate = gate[current]
            error_sign = sign(error)

            if self.control & EQ_ADAPT and record_gate and error_sign:
                for tap in range(taps):
                    update = x[current + main - tap] << self.eq_step
                    self.linear[tap] = saturate(self.linear[tap] - error_sign * update, 22)
                for term, product in enumerate(products[current]):
                    self.quad[term] = saturate(self.quad[term] - error_sign * (product << self.eq_step), 20)

            if self.control & LEVEL_ADAPT and record_gate:
                branch = BRANCH_NUMBER.get(pattern)
                if branch is None:
                    raise UndefinedBehaviour("decided bits %s at sample %d form no branch"
                                             % (format(pattern, "05b"), current - base))
                level = self.levels[branch]
                self.levels[branch] = saturate(level + sign(z[current] - (level >> 6)) * (1 << self.level_step), 16)

            table.record(cycle, frame[current], record_gate, index[current], error,
                         self.control & TABLE_ADAPT, self.table_step)

            fields = (y[current], error, metric_difference[current])
            if table.position & 1:
                system.word(cycle, table.position == 1, even_fields, fields)
            else:
                even_fields = fields

            if self.trace:
                traces["index"][current] = index[current]
                traces["slicer"][current] = slicer[current]
                traces["y"][current] = y[current]
                traces["z"][current] = z[current]
                traces["correction"][current] = correction[current]
                traces["error"][current] = error

            for action in actions.get(cycle, ()):
                action(self)

        self.cycle = count + main + 50
        return [detected[number + base] for number in range(count)]
