# ============================================================================
# estimator_model.py : bit-exact reference model of the skew estimator
# ============================================================================

WINDOW_START = 48
WINDOW_LENGTH = 160
FIRST_WORD = WINDOW_START // 4
SECOND_WORDS = 42
NOMINAL_LIMIT = 29
DELAY_MAX = 1023

# Cycle offsets from the cycle after est_start, or from the fit start
PEAK_READY = 49
FIT_INTERVAL = 6
FIT_TO_OUTPUT = 9
FLOOR_BEFORE_FIT = 2
DELAY_BEFORE_OUTPUT = 4

ABORTED_ENTRY = 1 << 21


# ----------------------------------------------------------------------------
# Number formats
# ----------------------------------------------------------------------------

def signed(value, width):
    value &= (1 << width) - 1
    if value >= 1 << (width - 1):
        value -= 1 << width
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


def sample(buffer, index):
    word = buffer[index // 4]
    return signed(word >> (7 * (index % 4)), 7)


def nominal_offset(raw):
    return saturate(signed(raw, 6), -NOMINAL_LIMIT, NOMINAL_LIMIT)


# ----------------------------------------------------------------------------
# One estimate
# ----------------------------------------------------------------------------

def correlate(first, second, d):
    sums = {}
    for lag in range(d - 2, d + 3):
        total = 0
        for n in range(WINDOW_START, WINDOW_START + WINDOW_LENGTH):
            total += sample(first, n) * sample(second, n + lag)
        sums[lag] = total
    return sums


def peak_points(sums, d):
    # Index 0 is the merged end point (lags d-2 and d+2), then d-1, d, d+1.
    merged = (sums[d - 2] + sums[d + 2]) >> 1
    return [merged, sums[d - 1], sums[d], sums[d + 1]]


def fit(points, floor):
    winner = 0
    for index in range(1, 4):
        if points[index] > points[winner]:
            winner = index
    centre = points[winner]
    lower = points[(winner - 1) % 4]
    upper = points[(winner + 1) % 4]

    numerator = upper - lower
    divisor = 2 * centre - lower - upper
    guard = divisor <= 0 or (centre >> 6) < floor

    fraction = 0
    if not guard:
        quotient = (32 * abs(numerator) + divisor) // (2 * divisor)
        fraction = quotient if numerator >= 0 else -quotient
    return winner, centre, fraction, guard


def settings(offset, delay_first, delay_second):
    """Increments of the first and second lane."""
    first_leads = offset >= 0
    leading = delay_first if first_leads else delay_second
    other = delay_second if first_leads else delay_first
    magnitude = abs(offset)

    target_leading = other + magnitude
    target_other = other
    if target_leading > DELAY_MAX:
        target_other = DELAY_MAX - magnitude
        target_leading = DELAY_MAX

    increment_leading = target_leading - leading
    increment_other = target_other - other
    if first_leads:
        return increment_leading, increment_other
    return increment_other, increment_leading


def estimate(first, second, nominal_raw, floor, delay_first, delay_second):
    """Result of one estimate from the two capture buffers of a head.

    Buffers are lists of 64 words of 28 bits. The delays are the lanes'
    out_delay values, from 0 to 1023.
    """
    for delay in (delay_first, delay_second):
        if not 0 <= delay <= DELAY_MAX:
            raise ValueError("delay %d outside 0 to %d" % (delay, DELAY_MAX))

    d = nominal_offset(nominal_raw)
    sums = correlate(first, second, d)
    points = peak_points(sums, d)
    winner, centre, fraction, guard = fit(points, floor)

    offset = 32 * (d + winner - 2) + fraction
    if winner == 0 and fraction < 0:
        offset += 128

    result = {
        "d": d,
        "sums": sums,
        "points": points,
        "winner": winner,
        "fraction": fraction,
        "offset": offset,
        "peak": centre,
        "guard": guard,
        "load": not guard,
        "delta_first": 0,
        "delta_second": 0,
    }
    if not guard:
        delta_first, delta_second = settings(offset, delay_first, delay_second)
        result["delta_first"] = delta_first
        result["delta_second"] = delta_second
    result["entry"] = log_entry(offset, centre, False, guard)
    return result


def log_entry(offset, peak, aborted, guard):
    entry = offset & 0x7FF
    entry |= ((peak >> 12) & 0x3FF) << 11
    entry |= int(aborted) << 21
    entry |= int(guard) << 22
    return entry


# ----------------------------------------------------------------------------
# Cycle behaviour
# ----------------------------------------------------------------------------

class Inputs:
    """Port values of one cycle."""

    def __init__(self):
        self.reset_n = 1
        self.start = [0, 0]
        self.abort = [0, 0]
        self.nominal = [0, 0]
        self.floor = 0
        self.delay = [0, 0, 0, 0]


class Outputs:
    """Port values of one cycle, as the bench compares them."""

    def __init__(self):
        self.busy = [0, 0]
        self.loaded = [0, 0]
        self.log_valid = [0, 0]
        self.log_data = 0
        self.set_load = [0, 0, 0, 0]
        self.set_delta = [0, 0, 0, 0]
        self.cap_read = [0, 0, 0, 0]
        self.cap_addr = [0, 0, 0, 0]


class Estimator:
    """The estimator at its ports, one clock edge per step.

    step(cycle, inputs) takes the inputs of a cycle and returns the
    outputs of the next one. buffers holds the four capture buffers.
    """

    def __init__(self):
        self.buffers = [[0] * 64 for _ in range(4)]
        self.history = {}
        self.reset_registered = 0
        self.clear()

    def clear(self):
        self.running = [False, False]
        self.started = [None, None]
        self.nominal = [0, 0]
        self.snapshot = [None, None]
        self.fit_start = [None, None]
        self.start_registered = [0, 0]
        self.abort_registered = [0, 0]
        self.abort_pending = [False, False]
        self.fit_free = 0

    def value(self, cycle, name, index=None):
        if cycle not in self.history:
            raise ValueError("no %s input recorded for cycle %d" % (name, cycle))
        item = getattr(self.history[cycle], name)
        return item if index is None else item[index]

    def step(self, cycle, inputs):
        self.history[cycle] = inputs
        edge = cycle + 1
        out = Outputs()

        # The partition's own reset lags core_rst_n by a cycle, while the
        # request registers take core_rst_n directly.
        if not self.reset_registered:
            self.clear()
            self.register_inputs(inputs)
            return out

        # Aborts take effect while the head is still busy
        abort_now = [self.abort_registered[a] and self.running[a] for a in range(2)]
        busy_before = list(self.running)

        # Completion leaving in the next cycle
        done = None
        for a in range(2):
            if self.fit_start[a] is not None and self.fit_start[a] + FIT_TO_OUTPUT == edge:
                if not abort_now[a]:
                    done = a

        # Fit unit grant, head 0 first. Head 1 also waits while head 0
        # requests in its abort cycle.
        ready = [self.running[a] and self.fit_start[a] is None
                 and cycle >= self.started[a] + PEAK_READY for a in range(2)]
        if edge >= self.fit_free:
            granted = None
            if ready[0] and not abort_now[0]:
                granted = 0
            elif ready[1] and not abort_now[1] and not ready[0]:
                granted = 1
            if granted is not None:
                self.fit_start[granted] = edge
                self.fit_free = edge + FIT_INTERVAL

        for a in range(2):
            if abort_now[a]:
                self.running[a] = False
                self.fit_start[a] = None
                self.abort_pending[a] = True

        # Log and loads, a completion before any aborted entry
        if done is not None:
            self.complete(done, out)
        else:
            for a in range(2):
                if self.abort_pending[a]:
                    self.abort_pending[a] = False
                    out.log_valid[a] = 1
                    out.log_data = ABORTED_ENTRY
                    break

        # Starts, registered at the partition edge
        for a in range(2):
            if self.start_registered[a] and not busy_before[a]:
                self.running[a] = True
                self.started[a] = cycle
                self.fit_start[a] = None
                self.nominal[a] = self.value(cycle - 1, "nominal", a)
                self.snapshot[a] = (list(self.buffers[2 * a]),
                                    list(self.buffers[2 * a + 1]))

        self.register_inputs(inputs)
        out.busy = [int(r) for r in self.running]
        self.reads(edge, out)
        return out

    def register_inputs(self, inputs):
        self.reset_registered = inputs.reset_n
        if inputs.reset_n:
            self.start_registered = list(inputs.start)
            self.abort_registered = list(inputs.abort)
        else:
            self.start_registered = [0, 0]
            self.abort_registered = [0, 0]

    def reads(self, edge, out):
        for a in range(2):
            if not self.running[a]:
                continue
            since = edge - self.started[a]
            first_word = (46 + nominal_offset(self.nominal[a])) // 4
            if 1 <= since <= SECOND_WORDS:
                out.cap_read[2 * a + 1] = 1
                out.cap_addr[2 * a + 1] = first_word + since - 1
            if 3 <= since <= SECOND_WORDS:
                out.cap_read[2 * a] = 1
                out.cap_addr[2 * a] = FIRST_WORD + since - 3

    def complete(self, a, out):
        output_cycle = self.fit_start[a] + FIT_TO_OUTPUT
        floor = self.value(self.fit_start[a] - FLOOR_BEFORE_FIT, "floor")
        delay_cycle = output_cycle - DELAY_BEFORE_OUTPUT
        delay_first = self.value(delay_cycle, "delay", 2 * a)
        delay_second = self.value(delay_cycle, "delay", 2 * a + 1)
        first, second = self.snapshot[a]
        result = estimate(first, second, self.nominal[a], floor,
                          delay_first, delay_second)

        out.log_valid[a] = 1
        out.log_data = result["entry"]
        if result["load"]:
            out.loaded[a] = 1
            out.set_load[2 * a] = 1
            out.set_load[2 * a + 1] = 1
            out.set_delta[2 * a] = result["delta_first"] & 0xFFF
            out.set_delta[2 * a + 1] = result["delta_second"] & 0xFFF
        self.running[a] = False
        self.fit_start[a] = None
