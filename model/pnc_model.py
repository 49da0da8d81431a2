import bisect
import itertools
from dataclasses import dataclass

import numpy as np

# STREAM CONSTANTS
EPOCH_CYCLES = 64
LATENCY_CYCLES = 208
DRAIN_CYCLES = 208
COUNTER_LIMIT = 0xFFFF

# COUNTER CLEAR TIMING
# The clear is applied in the cycle that ends at the third or fourth clk edge
# after the pclk edge W that samples the write.
CLEAR_EDGES = (3, 4)

# FIXED-POINT LIMITS
PHASOR_LIMIT = 255
FILTERED_LIMIT = 1023
POINT_LIMIT = 2047
# Each output component saturates to [-127, 127], in bypass too, since the
# equalizer negates it and -128 has no positive counterpart.
OUTPUT_LIMIT = 127
FREQUENCY_SHIFT = 6
TIME_SHIFT = 7
RAMP_SHIFT = 6
DEROTATION_SHIFT = 10

# RESET COEFFICIENTS
RESET_FREQUENCY = (
    (32, 64, 64, 64, 32),
    (0, 0, 128, 80, 48),
    (0, 48, 96, 64, 48),
    (48, 64, 96, 48, 0),
    (48, 80, 128, 0, 0),
)
RESET_TIME = (0, 64, 128, 64)

# REGISTER MAP
CONTROL = 0x000
COMMIT = 0x004
STATUS = 0x008
PILOT_BASE = 0x010
FREQUENCY_BASE = 0x040
TIME_BASE = 0x0C0
PARITY_ERRORS = 0x100
HISTORY_ERRORS = 0x104
FRAME_ERRORS = 0x108
REJECTED_FRAMES = 0x10C
COUNTER_CLEAR = 0x110
COUNTER_ADDRESSES = (PARITY_ERRORS, HISTORY_ERRORS, FRAME_ERRORS, REJECTED_FRAMES)
PARITY, HISTORY, FRAME, REJECTED = range(4)
COEFFICIENT_MASK = 0x3FF
CLEAR_MASK = 0xF
# CONTROL bit 1, LOCK, from release 1.7
LOCK_BIT = 0x2

# EVENT TIMING
# The model counts an event at one edge: a frame event at its own edge, a
# parity error when its symbol leaves, a history error at the grid edge of its
# pass. The specification does not say in which cycle the counter takes it, so
# each counter has a window of edges, relative to that edge, in which the event
# may be applied. A frame event is applied at its edge or up to four edges
# later. A parity error is found when the symbol is read, before it leaves. A
# pass reads the history up to 60 edges after its grid edge.
EVENT_WINDOW = {PARITY: (-32, 16), HISTORY: (0, 72), FRAME: (0, 4), REJECTED: (0, 4)}
# Latest edge, from the model's edge, at which the event itself happens. The
# 16 pclk cycles in which a count reaches its register run from there.
EVENT_LATEST = {PARITY: 0, HISTORY: 60, FRAME: 0, REJECTED: 0}


# ARITHMETIC

def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, limit):
    return np.minimum(np.maximum(value, -limit), limit)


def clamp(value, low, high):
    return np.minimum(np.maximum(value, low), high)


def pilot_signs(pattern, subbands):
    pairs = np.array([(pattern >> (2 * s)) & 3 for s in range(subbands)], dtype=np.int64)
    a = np.where(pairs & 2, -1, 1)
    b = np.where(pairs & 1, -1, 1)
    return a, b


def remove_pilot(symbol_i, symbol_q, a, b):
    phasor_i = saturate(a * symbol_i + b * symbol_q, PHASOR_LIMIT)
    phasor_q = saturate(a * symbol_q - b * symbol_i, PHASOR_LIMIT)
    return phasor_i, phasor_q


def coefficient_set_index(subbands):
    index = np.zeros(subbands, dtype=np.int64)
    index[0] = 1
    index[1] = 2
    index[subbands - 2] = 3
    index[subbands - 1] = 4
    return index


def frequency_pass(phasor_i, phasor_q, frequency):
    phasor_i = np.asarray(phasor_i, dtype=np.int64)
    phasor_q = np.asarray(phasor_q, dtype=np.int64)
    subbands = len(phasor_i)
    taps = np.asarray(frequency, dtype=np.int64)[coefficient_set_index(subbands)]

    def filter_component(phasor):
        padded = np.concatenate([np.zeros(2, dtype=np.int64), phasor, np.zeros(2, dtype=np.int64)])
        window = np.stack([padded[t:t + subbands] for t in range(5)], axis=1)
        total = (taps * window).sum(axis=1)
        return saturate(round_shift(total, FREQUENCY_SHIFT), FILTERED_LIMIT)

    return filter_component(phasor_i), filter_component(phasor_q)


def time_pass(older, old, current, following, time):
    h0, h1, h2, h3 = (int(h) for h in time)
    result = []
    for component in range(2):
        total = (h0 * older[component] + h1 * old[component]
                 + h2 * current[component] + h3 * following[component])
        result.append(saturate(round_shift(total, TIME_SHIFT), POINT_LIMIT))
    return tuple(result)


def interpolate(point, following, position):
    return tuple(round_shift(64 * point[k] + position * (following[k] - point[k]), RAMP_SHIFT)
                 for k in range(2))


def derotate(symbol_i, symbol_q, phasor_i, phasor_q):
    out_i = saturate(round_shift(symbol_i * phasor_i + symbol_q * phasor_q, DEROTATION_SHIFT), OUTPUT_LIMIT)
    out_q = saturate(round_shift(symbol_q * phasor_i - symbol_i * phasor_q, DEROTATION_SHIFT), OUTPUT_LIMIT)
    return out_i, out_q


def pass_through(symbol_i, symbol_q):
    return saturate(symbol_i, OUTPUT_LIMIT), saturate(symbol_q, OUTPUT_LIMIT)


# BUS PACKING

def unpack_bus(value, subbands):
    raw = np.frombuffer(int(value).to_bytes(2 * subbands, "little"), dtype=np.int8).astype(np.int64)
    return raw[1::2].copy(), raw[0::2].copy()


def pack_bus(symbol_i, symbol_q):
    symbol_i = np.asarray(symbol_i, dtype=np.int64)
    symbol_q = np.asarray(symbol_q, dtype=np.int64)
    raw = np.empty(2 * len(symbol_i), dtype=np.uint8)
    raw[0::2] = symbol_q & 0xFF
    raw[1::2] = symbol_i & 0xFF
    return int.from_bytes(raw.tobytes(), "little")


# CONFIGURATION

def signed_coefficient(raw):
    raw &= COEFFICIENT_MASK
    return raw - 1024 if raw & 0x200 else raw


def pilot_address(index):
    return PILOT_BASE + 4 * index


def frequency_address(coefficient_set, tap):
    return FREQUENCY_BASE + 20 * coefficient_set + 4 * tap


def time_address(tap):
    return TIME_BASE + 4 * tap


def pilot_register_count(subbands):
    return (2 * subbands + 31) // 32


@dataclass(frozen=True)
class Configuration:
    bypass: int = 0
    pilot: int = 0
    frequency: tuple = RESET_FREQUENCY
    time: tuple = RESET_TIME

    def registers(self, subbands):
        values = {CONTROL: self.bypass & 1}
        for index in range(pilot_register_count(subbands)):
            values[pilot_address(index)] = (self.pilot >> (32 * index)) & 0xFFFFFFFF
        for coefficient_set in range(5):
            for tap in range(5):
                values[frequency_address(coefficient_set, tap)] = (
                    self.frequency[coefficient_set][tap] & COEFFICIENT_MASK)
        for tap in range(4):
            values[time_address(tap)] = self.time[tap] & COEFFICIENT_MASK
        return values


# APB SIDE

class RegisterFile:
    """Shadow, hold and status registers as seen from the APB port."""

    def __init__(self, subbands):
        self.subbands = subbands
        self.masks = {CONTROL: 1}
        for index in range(pilot_register_count(subbands)):
            width = min(32, 2 * subbands - 32 * index)
            self.masks[pilot_address(index)] = (1 << width) - 1
        for coefficient_set in range(5):
            for tap in range(5):
                self.masks[frequency_address(coefficient_set, tap)] = COEFFICIENT_MASK
        for tap in range(4):
            self.masks[time_address(tap)] = COEFFICIENT_MASK
        # LOCK refuses writes to COMMIT and to every shadow register but CONTROL
        self.locked = {COMMIT} | (set(self.masks) - {CONTROL})
        self.reset()

    def reset(self):
        self.fields = Configuration().registers(self.subbands)
        self.hold = Configuration()
        self.pending = True
        self.busy = False
        self.lock = False
        self.counters = [0, 0, 0, 0]
        self.cleared = 0

    def shadow(self):
        pilot = 0
        for index in range(pilot_register_count(self.subbands)):
            pilot |= self.fields[pilot_address(index)] << (32 * index)
        frequency = tuple(
            tuple(signed_coefficient(self.fields[frequency_address(c, t)]) for t in range(5))
            for c in range(5))
        time = tuple(signed_coefficient(self.fields[time_address(t)]) for t in range(4))
        return Configuration(self.fields[CONTROL] & 1, pilot, frequency, time)

    def write(self, address, data, setup_served=True):
        """Return (pslverr, configuration sent to the core or None).

        The bits of a COUNTER_CLEAR write stay in `cleared` until the next write.
        Without `setup_served`, the setup phase fell in the APB reset and only
        the access phase is served, so a COMMIT is ignored with pslverr low.
        While LOCK is set, a write to COMMIT or to a pilot or coefficient
        register changes nothing, sets no BUSY and gives pslverr high.
        """
        address &= 0xFFC
        self.cleared = data & CLEAR_MASK if address == COUNTER_CLEAR else 0
        if address == COMMIT and not setup_served:
            return False, None
        if self.lock and address in self.locked:
            return True, None
        if address == CONTROL:
            self.lock = self.lock or bool(data & LOCK_BIT)
        if address == COMMIT:
            if self.pending:
                self.busy = True
                return True, None
            self.hold = self.shadow()
            self.pending = True
            return False, self.hold
        if address == STATUS:
            if data & 2:
                self.busy = False
            return False, None
        if address in self.masks:
            self.fields[address] = data & self.masks[address]
        return False, None

    def read(self, address, setup_served=True):
        """Read data, registered at the setup phase and so zero if that phase fell in the APB reset."""
        if not setup_served:
            return 0
        address &= 0xFFC
        if address == STATUS:
            return int(self.pending) | (int(self.busy) << 1)
        if address in COUNTER_ADDRESSES:
            return self.counters[COUNTER_ADDRESSES.index(address)]
        if address == CONTROL:
            return self.fields[CONTROL] | (LOCK_BIT if self.lock else 0)
        return self.fields.get(address, 0)

    def request_copy(self):
        self.pending = True
        return self.hold

    def acknowledge(self):
        self.pending = False

    def snapshot(self, counters):
        self.counters = list(counters)


# COUNTER TRACE

@dataclass(frozen=True)
class Clear:
    first: int
    last: int
    bound: int


class CounterTrace:
    """Events, clears and core resets of the four counters, and the counts a snapshot may hold.

    An event may be applied anywhere in its counter's EVENT_WINDOW. A clear is
    applied at one edge of its window: a snapshot at that edge holds the count
    before the clear with that cycle's events, and the count after it holds only
    events applied later. A core reset drops every event before it.
    """

    def __init__(self):
        self.edges = [[] for _ in range(4)]
        self.amounts = [[] for _ in range(4)]
        self.totals = [[0] for _ in range(4)]
        self.clears = [[] for _ in range(4)]
        self.resets = []

    def event(self, index, edge, amount=1):
        assert not self.edges[index] or edge >= self.edges[index][-1]
        self.edges[index].append(edge)
        self.amounts[index].append(amount)
        self.totals[index].append(self.totals[index][-1] + amount)

    def clear(self, index, first, last, bound):
        self.clears[index].append(Clear(first, last, bound))

    def reset(self, edge):
        if not self.resets or self.resets[-1] != edge:
            self.resets.append(edge)

    def values(self, index, first, last, forced_until, setup):
        """Counts that a snapshot taken at an edge from `first` to `last` may hold.

        Events whose own edge is at or before `forced_until` are in the snapshot.
        A clear whose bound is at or before `setup` is applied before it.
        """
        clears = self.clears[index]
        certain = [c.first for c in clears if c.last < first]
        floor = max(certain) if certain else None
        relevant = [c for c in clears
                    if (floor is None or c.last >= floor) and (c.first <= last or c.bound <= setup)]
        results = set()
        for choice in itertools.product(*(range(c.first, c.last + 1) for c in relevant)):
            for snapshot in range(first, last + 1):
                if any(edge >= snapshot and c.bound <= setup for c, edge in zip(relevant, choice)):
                    continue
                before = [edge for edge in choice if edge < snapshot]
                sums = self._snapshot(index, snapshot, max(before) if before else None, forced_until)
                if sums is not None:
                    results |= sums
        return results

    def _snapshot(self, index, snapshot, cleared, forced_until):
        low, high = EVENT_WINDOW[index]
        edges = self.edges[index]
        reset_at = bisect.bisect_right(self.resets, snapshot)
        reset = self.resets[reset_at - 1] if reset_at else None
        if reset == snapshot:
            return {0}
        if cleared is None or (reset is not None and reset >= cleared):
            # events after the reset count once applied
            zero, start = None, (reset + 1 if reset is not None else -(1 << 60))
        else:
            zero = cleared
            start = max(cleared - high + 1, reset + 1 if reset is not None else -(1 << 60))
        stop = snapshot - low
        if start > stop:
            return {0}
        middle_low = start if zero is None else max(start, zero - low + 1)
        middle_high = snapshot - high
        certain = 0
        if middle_low <= middle_high:
            a = bisect.bisect_left(edges, middle_low)
            b = bisect.bisect_right(edges, middle_high)
            certain = self.totals[index][b] - self.totals[index][a]
        else:
            middle_low, middle_high = 0, -1
        uncertain = []
        first_event = bisect.bisect_left(edges, start)
        last_event = bisect.bisect_right(edges, stop)
        for position in range(first_event, last_event):
            edge = edges[position]
            if middle_low <= edge <= middle_high:
                continue
            applied_low, applied_high = edge + low, edge + high
            if edge + EVENT_LATEST[index] <= forced_until:
                applied_high = min(applied_high, snapshot)
                if applied_low > applied_high:
                    return None
            floor = zero if zero is not None else -(1 << 60)
            can_count = max(applied_low, floor + 1) <= min(applied_high, snapshot)
            can_miss = applied_low <= floor or applied_high > snapshot
            if can_count and can_miss:
                uncertain.append(self.amounts[index][position])
            elif can_count:
                certain += self.amounts[index][position]
        sums = {certain}
        for amount in uncertain:
            sums |= {value + amount for value in sums}
        return {min(value, COUNTER_LIMIT) for value in sums}


# CORE

class Stream:
    def __init__(self, start):
        self.start = start
        self.filtered = []
        self.points = {}
        self.bypass = []
        self.grid_count = 0
        self.end = None
        self.history_faults = {}

    def filtered_at(self, epoch):
        return self.filtered[max(epoch, 0)]


class Core:
    """Observable behaviour of the core clock domain, one call per rising edge of clk.

    Before an edge, receive() hands over each configuration that the core sees at
    that edge: a commit, the copy fetched after a core reset, or the automatic
    commit after an APB reset. edge() returns what the receiver samples at that
    edge: None where the output is open, else (dout_valid, dout_frame, dout_data).
    """

    def __init__(self, subbands_per_part=8):
        self.subbands = 4 * subbands_per_part
        self.edge_index = 0
        self.previous_rst_n = None
        self.defined_from = None
        self.open_edges = set()
        self.state = "idle"
        self.configured = False
        self.active = Configuration()
        self.waiting = None
        self.incoming = []
        self.stream = None
        self.outputs = {}
        self.counters = [0, 0, 0, 0]
        self.drain_end = None
        self.final_pass_edge = None
        self.delay_line_faults = {}
        self.applied = []
        self.released = False
        self.grid_edges = []
        self.idle_frames = []
        self.drain_ends = []
        self.releases = []
        self.trace = CounterTrace()
        self.clearing = {}

    # inputs from the APB side
    def receive(self, configuration, tag=None):
        self.incoming.append((configuration, tag))

    def clear(self, bits, first, last, bound, applied=None):
        """COUNTER_CLEAR bits applied at one edge from `first` to `last`.

        The trace keeps the whole window. The model's own counters take the
        clear at `applied`, or at `first`.
        """
        for index in range(4):
            if bits >> index & 1:
                self.trace.clear(index, first, last, bound)
        edge = first if applied is None else applied
        self.clearing[edge] = self.clearing.get(edge, 0) | bits

    def corrupt_symbol(self, edge, count):
        self.delay_line_faults[edge] = self.delay_line_faults.get(edge, 0) + count

    def corrupt_history(self, epoch, count):
        if self.stream is not None:
            faults = self.stream.history_faults
            faults[epoch] = faults.get(epoch, 0) + count

    # one rising edge
    def edge(self, rst_n, valid, frame, data):
        c = self.edge_index
        self.edge_index += 1
        self.applied = []
        self.released = False
        output = self._output(c)

        if not rst_n:
            if self.previous_rst_n != 0:
                if self.defined_from is None:
                    self.defined_from = c + 4
                else:
                    self.open_edges.update(range(c + 1, c + 4))
            self._reset()
            self.trace.reset(c)
            self.clearing.pop(c, None)
            self.previous_rst_n = 0
            return output
        if self.previous_rst_n == 0:
            self.released = True
            self.releases.append(c)
        self.previous_rst_n = 1

        applied_now = False
        if self.state == "drain" and c == self.final_pass_edge:
            self._final_pass()
        if self.state == "drain" and c == self.drain_end:
            self.state = "idle"
            if self.waiting is not None:
                self._apply(self.waiting)
                applied_now = True
        for configuration, tag in self.incoming:
            if self.state == "idle":
                self._apply((configuration, [tag]))
                applied_now = True
            elif self.waiting is None:
                self.waiting = (configuration, [tag])
            else:
                self.waiting = (configuration, self.waiting[1] + [tag])
        self.incoming = []

        if self.state == "active":
            self._active(c, valid, frame, data)
        elif self.state == "drain":
            if valid and frame:
                self._count(REJECTED)
        elif valid and frame:
            self.idle_frames.append(c)
            if self.configured and not applied_now:
                self.state = "active"
                self.stream = Stream(c)
                self._active(c, valid, frame, data)
            else:
                self._count(REJECTED)
        # the clear wins over this cycle's events
        bits = self.clearing.pop(c, 0)
        for index in range(4):
            if bits >> index & 1:
                self.counters[index] = 0
        return output

    # internals
    def _reset(self):
        self.state = "idle"
        self.configured = False
        self.active = Configuration()
        self.waiting = None
        self.incoming = []
        self.stream = None
        self.outputs = {}
        self.counters = [0, 0, 0, 0]
        self.drain_end = None
        self.final_pass_edge = None

    def _apply(self, request):
        configuration, tags = request
        self.active = configuration
        self.configured = True
        self.applied.extend(tags)
        self.waiting = None

    def _count(self, index, amount=1):
        self.counters[index] = min(COUNTER_LIMIT, self.counters[index] + amount)
        self.trace.event(index, self.edge_index - 1, amount)

    def _active(self, c, valid, frame, data):
        stream = self.stream
        epoch, position = divmod(c - stream.start, EPOCH_CYCLES)
        if not valid:
            stream.end = c
            self.state = "drain"
            self.drain_end = c + DRAIN_CYCLES
            self.drain_ends.append(self.drain_end)
            if position == 0:
                self._final_pass()
            else:
                self.final_pass_edge = stream.start + EPOCH_CYCLES * (epoch + 1)
            return

        captured = False
        if position == 0:
            if self.waiting is not None:
                self._apply(self.waiting)
            self.grid_edges.append(c)
            stream.grid_count = epoch + 1
            stream.bypass.append(self.active.bypass)
            if frame:
                captured = True
                symbol_i, symbol_q = unpack_bus(data, self.subbands)
                a, b = pilot_signs(self.active.pilot, self.subbands)
                phasor = remove_pilot(symbol_i, symbol_q, a, b)
                stream.filtered.append(frequency_pass(*phasor, self.active.frequency))
            else:
                self._count(FRAME)
                stream.filtered.append(stream.filtered[-1])
            if epoch >= 1:
                self._pass(stream, epoch, stream.filtered[epoch])
        elif frame:
            self._count(FRAME)
        self.outputs[c + LATENCY_CYCLES] = (stream, c, epoch, position, data, captured)

    def _pass(self, stream, number, following):
        # pass `number` yields S(number - 1) and reads the history slots written before it
        k = number - 1
        stream.points[k] = time_pass(stream.filtered_at(k - 2), stream.filtered_at(k - 1),
                                     stream.filtered_at(k), following, self.active.time)
        for slot in range(max(0, number - 3), number):
            faults = stream.history_faults.get(slot, 0)
            if faults:
                self._count(HISTORY, faults)

    def _final_pass(self):
        stream = self.stream
        self.final_pass_edge = None
        last = stream.grid_count - 1
        self._pass(stream, stream.grid_count, stream.filtered_at(last))

    def _output(self, c):
        if self.defined_from is None or c < self.defined_from or c in self.open_edges:
            self.outputs.pop(c, None)
            return None
        record = self.outputs.pop(c, None)
        if record is None:
            return (0, 0, 0)
        stream, edge, epoch, position, data, captured = record
        symbol_i, symbol_q = unpack_bus(data, self.subbands)
        if stream.bypass[epoch]:
            out_i, out_q = pass_through(symbol_i, symbol_q)
        else:
            if stream.grid_count > epoch + 1:
                phasor = interpolate(stream.points[epoch], stream.points[epoch + 1], position)
            else:
                phasor = stream.points[epoch]
            out_i, out_q = derotate(symbol_i, symbol_q, phasor[0], phasor[1])
        faults = self.delay_line_faults.pop(edge, 0)
        if faults:
            self._count(PARITY, faults)
        return (1, int(captured), pack_bus(out_i, out_q))
