# ============================================================================
# lane_model.py : cycle-exact reference model of tsa_lane
# ============================================================================

from lane_table import PHASES, default_table

TAPS = 6

POSITION_BITS = 21
FRACTION_BITS = 14
POSITION_MASK = (1 << POSITION_BITS) - 1
SAMPLE = 1 << FRACTION_BITS

RING_SIZE = 64
FILL_CYCLES = 32
BEHIND = 4
PERIOD_MIN = 1 << 28
PERIOD_MAX = (3 << 28) - 1
PERIOD_RESET = 1 << 29
LOCK_START = (1 << 14) - 1
DELAY_MAX = 1023

INPUT_FIELDS = (
    ("core_rst_n", 1),
    ("adc_sample", 14),
    ("seq_capture", 1),
    ("seq_acquire", 1),
    ("cap_read", 1),
    ("cap_addr", 6),
    ("set_load", 1),
    ("set_delta", 12),
    ("cfg_select", 1),
    ("cfg_write", 1),
    ("cfg_read", 1),
    ("cfg_index", 10),
    ("cfg_wdata", 8),
    ("cfg_gain_p", 4),
    ("cfg_gain_i", 4),
    ("cfg_slice", 8),
    ("cfg_rate", 12),
    ("cfg_lock", 8),
)

OUTPUT_FIELDS = (
    ("cap_rdata", 28),
    ("out_data0", 8),
    ("out_data1", 8),
    ("out_valid", 2),
    ("out_index0", 3),
    ("out_index1", 3),
    ("out_delay", 10),
    ("out_locked", 1),
    ("out_overrun", 1),
    ("out_clamp", 1),
    ("cfg_rdata", 8),
    ("scan_out", 4),
)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def negative(value):
    return (value >> (POSITION_BITS - 1)) & 1


def slicer(y, half_level):
    if y > half_level:
        return 1
    if y < -half_level:
        return -1
    return 0


def pattern(phase):
    return (1, 0, -1, 0)[phase & 3]


def saturate(value, low, high):
    return max(low, min(high, value))


class Stage:
    """One pipeline register of both output slots."""

    __slots__ = ("valid", "index", "data", "sliced")

    def __init__(self):
        self.valid = [0, 0]
        self.index = [0, 0]
        self.data = [0, 0]
        self.sliced = [0, 0]

    def copy(self):
        other = Stage()
        other.valid = list(self.valid)
        other.index = list(self.index)
        other.data = list(self.data)
        other.sliced = list(self.sliced)
        return other


class LaneModel:

    def __init__(self, taps=TAPS):
        self.taps = taps
        self.centre = (taps - 1) // 2
        self.reach = taps + 4 + BEHIND
        self.default = default_table(taps)

        # port registers
        self.reset_q = 0
        self.pair = 0
        self.capture_q = 0
        self.acquire_q = 0
        self.load_q = 0
        self.delta_q = 0
        self.table_write_q = 0
        self.table_read_q = 0
        self.table_index_q = 0
        self.table_wdata_q = 0
        self.gain_p_q = 0
        self.gain_i_q = 0
        self.slice_q = 0
        self.rate_q = 0
        self.lock_q = 0

        # capture
        self.capture_active = 0
        self.capture_count = 0
        self.capture_half = 0
        self.memory = [None] * 64
        self.memory_out = None
        self.read_pending = 0
        self.cap_rdata = None

        # ring and phase table
        self.ring = [0] * RING_SIZE
        self.newest = 127
        self.table = [list(row) for row in self.default]
        self.cfg_rdata = 0

        # phase accumulator
        self.filling = 1
        self.fill_count = FILL_CYCLES - 1
        self.reposition = 0
        self.startup = 0
        self.position = 0
        self.backlog = 0
        self.backlog_position = 0
        self.backlog_index = 0
        self.count = 0
        self.delay = 0
        self.divisor = 0
        self.distance = 0
        self.remainder = 0
        self.base = 0

        # slot, issue, products, tree and cell registers
        self.stages = [Stage() for _ in range(5)]

        # detector and loop filter
        self.error = 0
        self.history_valid = 0
        self.history_data = 0
        self.history_decision = 0
        self.expected_index = 0
        self.trained = 0
        self.pattern_base = 0
        self.lock_level = LOCK_START
        self.magnitude = 0
        self.proportional = 0
        self.integral_step = 0
        self.period = PERIOD_RESET
        self.period_step = PERIOD_RESET >> 15
        self.step = [0, 0, 0, 0]
        self.ready_step = [0, 0, 0]

        # outputs
        self.out = Stage()
        self.out_locked = 0
        self.out_overrun = 0
        self.out_clamp = 0

        self.reset_edges = 0
        self.events = {"backlog": 0, "overrun": 0, "clamp": 0, "reposition": 0,
                       "collision": 0, "three_ready": 0}

    # ------------------------------------------------------------------------
    # outputs of the current cycle
    # ------------------------------------------------------------------------

    def outputs(self):
        out = {
            "cap_rdata": self.cap_rdata,
            "out_data0": self.out.data[0] & 0xFF,
            "out_data1": self.out.data[1] & 0xFF,
            "out_valid": self.out.valid[0] | (self.out.valid[1] << 1),
            "out_index0": self.out.index[0],
            "out_index1": self.out.index[1],
            "out_delay": self.delay,
            "out_locked": self.out_locked,
            "out_overrun": self.out_overrun,
            "out_clamp": self.out_clamp,
            "cfg_rdata": self.cfg_rdata,
            # Undefined in functional use: the stitched chains drive it
            # (Reader Skew Aligner: Lane Partition, section 1), so no case compares it.
            "scan_out": None,
        }
        if self.reset_edges < 2:
            for name in out:
                out[name] = None
        return out

    # ------------------------------------------------------------------------
    # helpers
    # ------------------------------------------------------------------------


    def interpolate(self, position, table):
        whole = position >> FRACTION_BITS
        phase = (position >> (FRACTION_BITS - 5)) & (PHASES - 1)
        row = table[phase]
        oldest = whole - self.taps + 2
        total = 0
        for tap in range(self.taps):
            total += row[tap] * self.ring[(oldest + tap) % RING_SIZE]
        return saturate((total + 16) >> 5, -128, 127)

    # ------------------------------------------------------------------------
    # one clock cycle: returns this cycle's outputs, then takes the edge
    # ------------------------------------------------------------------------

    def cycle(self, inp):
        out = self.outputs()
        self.edge(inp)
        return out

    def edge(self, inp):
        running = self.reset_q
        taps = self.taps

        # phase accumulator
        start = running and ((self.load_q and not self.filling) or (self.filling and self.fill_count == 0))
        halted = self.filling or self.reposition != 0 or self.load_q
        period = self.period_step

        slots = [(0, 0, 0), (0, 0, 0)]
        position_next = self.position
        backlog_next = self.backlog
        backlog_position_next = self.backlog_position
        backlog_index_next = self.backlog_index
        count_next = self.count
        overrun_next = 0
        clamp_next = 0

        if not halted:
            candidate = [(self.position + self.step[k]) & POSITION_MASK for k in range(4)]
            ready = [negative(self.position + self.ready_step[k]) for k in range(3)]
            threshold = ((self.newest - 2 - BEHIND) << FRACTION_BITS) - (self.delay << 9)
            behind = negative(self.position - threshold)
            if behind:
                if self.backlog:
                    slots[0] = (1, self.backlog_position, self.backlog_index)
                backlog_next = 0
                whole = (self.newest - (self.delay >> 5) - BEHIND) & 127
                position_next = (whole << FRACTION_BITS) | (self.position & (SAMPLE - 1))
                clamp_next = 1
                self.events["clamp"] += 1
            else:
                number = ready[0] + ready[1] + ready[2]
                if number == 3:
                    self.events["three_ready"] += 1
                position_next = candidate[number]
                count_next = (self.count + number) & 7
                index = [self.count, (self.count + 1) & 7, (self.count + 2) & 7]
                if self.backlog:
                    slots[0] = (1, self.backlog_position, self.backlog_index)
                    if ready[0]:
                        slots[1] = (1, candidate[0], index[0])
                    backlog_next = ready[1]
                    backlog_position_next = candidate[1]
                    backlog_index_next = index[1]
                    if ready[2]:
                        overrun_next = 1
                        self.events["overrun"] += 1
                else:
                    if ready[0]:
                        slots[0] = (1, candidate[0], index[0])
                    if ready[1]:
                        slots[1] = (1, candidate[1], index[1])
                    backlog_next = ready[2]
                    backlog_position_next = candidate[2]
                    backlog_index_next = index[2]
                if backlog_next:
                    self.events["backlog"] += 1

        # reposition after a load or at start-up
        reposition_next = self.reposition
        startup_next = self.startup
        divisor_next = self.divisor
        distance_next = self.distance
        remainder_next = self.remainder
        base_next = self.base
        if start:
            reposition_next = 1
            startup_next = self.filling
            backlog_next = 0
            self.events["reposition"] += 1
        elif self.reposition == 1:
            divisor_next = period
            target = ((self.newest + 12) << FRACTION_BITS) - (self.delay << 9)
            base_next = (target - 2 * SAMPLE + 1) & POSITION_MASK
            distance_next = (self.position - target + 2 * SAMPLE) & POSITION_MASK
            reposition_next = 2
        elif self.reposition == 2:
            if self.startup:
                remainder_next = 0
            else:
                remainder_next = to_signed(self.distance, POSITION_BITS) - 1 + (self.divisor << 8)
                assert 0 <= remainder_next < (1 << 23)
            reposition_next = 3
        elif self.reposition in (3, 4, 5, 6):
            shift = 2 * (7 - self.reposition)
            remainder_next = self.remainder
            for j in (shift, shift - 1):
                if remainder_next >= self.divisor << j:
                    remainder_next -= self.divisor << j
            reposition_next = self.reposition + 1
        elif self.reposition == 7:
            remainder_last = self.remainder
            if remainder_last >= self.divisor:
                remainder_last -= self.divisor
            position_next = (self.base + remainder_last) & POSITION_MASK
            count_next = 0
            reposition_next = 0

        # delay
        delay_next = self.delay
        if self.load_q:
            delay_next = saturate(self.delay + to_signed(self.delta_q, 12), 0, DELAY_MAX)

        # phase table access
        table_tap = self.table_index_q & 31
        table_phase = self.table_index_q >> 5
        cfg_rdata_next = self.cfg_rdata
        if self.table_read_q:
            cfg_rdata_next = (self.table[table_phase][table_tap] & 0xFF) if table_tap < taps else 0
        if self.table_write_q and table_tap < taps:
            self.table[table_phase][table_tap] = to_signed(self.table_wdata_q, 8)

        # slot register; the cells' windows and coefficient rows are taken in
        # the next cycle, after that edge's table write, and every window lies
        # in the reach behind the release point
        issue = Stage()
        reach_start = self.newest - (self.delay >> 5) - self.reach
        for slot in range(2):
            valid, position, index = slots[slot]
            issue.valid[slot] = valid
            issue.index[slot] = index
            if valid:
                issue.data[slot] = self.interpolate(position, self.table)
                offset = ((position >> FRACTION_BITS) - taps + 2 - reach_start) & 127
                assert 0 <= offset <= self.reach - taps, (offset, slot)

        flush = start
        stages_next = [issue] + [stage.copy() for stage in self.stages[:-1]]
        last = self.stages[-1]

        # slicer, as a cell enters the cell register
        half_level = self.slice_q >> 1
        entering = stages_next[-1]
        entering.sliced = [slicer(y, half_level) for y in entering.data]

        # detector; the pattern phase is taken from the cell index, which
        # also counts cells dropped by an overrun
        trained = self.trained
        base = self.pattern_base
        decisions = [0, 0]
        for slot in range(2):
            if not last.valid[slot]:
                continue
            if self.acquire_q:
                if trained:
                    decisions[slot] = pattern(last.index[slot] + base)
                else:
                    decisions[slot] = last.sliced[slot]
                    if decisions[slot] != 0:
                        trained = 1
                        base = ((0 if decisions[slot] > 0 else 2) - last.index[slot]) & 3
            else:
                decisions[slot] = last.sliced[slot]
        if not self.acquire_q:
            trained = 0

        # timing error, only between cells of consecutive index
        follows = [self.history_valid and last.index[0] == self.expected_index,
                   last.index[1] == ((last.index[0] + 1) & 7)]
        error = 0
        if last.valid[0] and follows[0]:
            error += last.data[0] * self.history_decision - self.history_data * decisions[0]
        if last.valid[1] and follows[1]:
            error += last.data[1] * decisions[0] - last.data[0] * decisions[1]

        history_valid_next = self.history_valid | last.valid[0]
        history_data_next = self.history_data
        history_decision_next = self.history_decision
        expected_index_next = self.expected_index
        if last.valid[1]:
            history_data_next = last.data[1]
            history_decision_next = decisions[1]
            expected_index_next = (last.index[1] + 1) & 7
        elif last.valid[0]:
            history_data_next = last.data[0]
            history_decision_next = decisions[0]
            expected_index_next = (last.index[0] + 1) & 7

        # lock detector
        lock_level_next = self.lock_level - (self.lock_level >> 4) + self.magnitude
        magnitude_next = abs(self.error)
        locked_next = 1 if self.lock_level < (self.lock_q << 4) else 0

        # loop filter
        proportional_next = (self.error << 4) >> self.gain_p_q
        integral_step_next = self.error << (15 - self.gain_i_q)
        period_next = saturate(self.period + self.integral_step, PERIOD_MIN, PERIOD_MAX)
        period_step_next = self.period >> 15
        level = ((self.newest << FRACTION_BITS) - (self.delay << 9)) & POSITION_MASK
        step_next = [(self.proportional + k * period) & POSITION_MASK for k in range(4)]
        ready_step_next = [(step_next[k] - level - 1) & POSITION_MASK for k in range(3)]

        # output register
        out_next = Stage()
        for slot in range(2):
            if last.valid[slot]:
                out_next.valid[slot] = 1
                out_next.index[slot] = last.index[slot]
                out_next.data[slot] = last.data[slot]

        # capture buffer
        write_now = self.capture_active and (self.capture_count & 1)
        capture_active_next = self.capture_active
        capture_count_next = self.capture_count
        capture_half_next = self.capture_half
        if self.capture_active:
            if not (self.capture_count & 1):
                capture_half_next = self.pair
            capture_count_next = (self.capture_count + 1) & 127
            if self.capture_count == 127:
                capture_active_next = 0
        if running and self.capture_q:
            capture_active_next = 1
            capture_count_next = 0

        cap_rdata_next = self.memory_out if self.read_pending else self.cap_rdata
        memory_enable = write_now or inp["cap_read"]
        if memory_enable:
            if write_now:
                address = self.capture_count >> 1
                old = self.memory[address]
                self.memory[address] = (self.pair << 14) | self.capture_half
                self.memory_out = None if inp["cap_read"] else old
                if inp["cap_read"]:
                    self.events["collision"] += 1
            else:
                self.memory_out = self.memory[inp["cap_addr"]]

        # ring, written from the input register
        self.ring[(self.newest + 1) % RING_SIZE] = to_signed(self.pair, 7)
        self.ring[(self.newest + 2) % RING_SIZE] = to_signed(self.pair >> 7, 7)
        newest_next = (self.newest + 2) & 127

        fill_count_next = self.fill_count
        filling_next = self.filling
        if self.filling:
            if self.fill_count == 0:
                filling_next = 0
            else:
                fill_count_next = self.fill_count - 1

        # restart, flush and reset
        if self.capture_q:
            period_next = (16384 + self.rate_q) << 15
            lock_level_next = LOCK_START
        if self.capture_q or flush:
            error = 0
            proportional_next = 0
            integral_step_next = 0
            history_valid_next = 0
            trained = 0
        if flush:
            for stage in stages_next:
                stage.valid = [0, 0]
            out_next = Stage()

        if not running:
            self.reset_edges += 1
            newest_next = 127
            filling_next = 1
            fill_count_next = FILL_CYCLES - 1
            reposition_next = 0
            startup_next = 0
            position_next = 0
            backlog_next = 0
            count_next = 0
            delay_next = 0
            period_next = PERIOD_RESET
            for stage in stages_next:
                stage.valid = [0, 0]
            out_next = Stage()
            error = 0
            proportional_next = 0
            integral_step_next = 0
            history_valid_next = 0
            trained = 0
            lock_level_next = LOCK_START
            magnitude_next = 0
            locked_next = 0
            overrun_next = 0
            clamp_next = 0
            cfg_rdata_next = 0
            self.table = [list(row) for row in self.default]
            capture_active_next = 0

        # take the edge
        self.newest = newest_next
        self.filling = filling_next
        self.fill_count = fill_count_next
        self.reposition = reposition_next
        self.startup = startup_next
        self.divisor = divisor_next
        self.distance = distance_next
        self.remainder = remainder_next
        self.base = base_next
        self.position = position_next
        self.backlog = backlog_next
        self.backlog_position = backlog_position_next
        self.backlog_index = backlog_index_next
        self.count = count_next
        self.delay = delay_next
        self.stages = stages_next
        self.error = error
        self.history_valid = history_valid_next
        self.history_data = history_data_next
        self.history_decision = history_decision_next
        self.expected_index = expected_index_next
        self.trained = trained
        self.pattern_base = base
        self.lock_level = lock_level_next
        self.magnitude = magnitude_next
        self.out_locked = locked_next
        self.proportional = proportional_next
        self.integral_step = integral_step_next
        self.period = period_next
        self.period_step = period_step_next
        self.step = step_next
        self.ready_step = ready_step_next
        self.out = out_next
        self.out_overrun = overrun_next
        self.out_clamp = clamp_next
        self.capture_active = capture_active_next
        self.capture_count = capture_count_next
        self.capture_half = capture_half_next
        self.cap_rdata = cap_rdata_next
        self.cfg_rdata = cfg_rdata_next

        # port registers
        self.reset_q = inp["core_rst_n"]
        self.pair = inp["adc_sample"]
        self.capture_q = inp["seq_capture"] if running else 0
        self.acquire_q = inp["seq_acquire"]
        self.load_q = inp["set_load"] if running else 0
        self.delta_q = inp["set_delta"]
        self.table_write_q = (inp["cfg_write"] and inp["cfg_select"]) if running else 0
        self.table_read_q = (inp["cfg_read"] and inp["cfg_select"]) if running else 0
        self.read_pending = inp["cap_read"] if running else 0
        self.table_index_q = inp["cfg_index"]
        self.table_wdata_q = inp["cfg_wdata"]
        self.gain_p_q = inp["cfg_gain_p"]
        self.gain_i_q = inp["cfg_gain_i"]
        self.slice_q = inp["cfg_slice"]
        self.rate_q = inp["cfg_rate"]
        self.lock_q = inp["cfg_lock"]
