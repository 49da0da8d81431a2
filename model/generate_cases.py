import argparse
import functools
import heapq
import itertools
import math
import pathlib
import random
import sys
from collections import defaultdict
from dataclasses import dataclass

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from pnc_model import (  # noqa: E402
    CLEAR_EDGES, CLEAR_MASK, COMMIT, CONTROL, COUNTER_ADDRESSES, COUNTER_CLEAR, DEROTATION_SHIFT,
    DRAIN_CYCLES, EPOCH_CYCLES, FRAME, FRAME_ERRORS, HISTORY, HISTORY_ERRORS, LATENCY_CYCLES, LOCK_BIT,
    OUTPUT_LIMIT, PARITY, PARITY_ERRORS, REJECTED, REJECTED_FRAMES, RESET_FREQUENCY, STATUS, Configuration,
    Core, RegisterFile, clamp, frequency_address, frequency_pass, pack_bus, pilot_address,
    pilot_register_count, pilot_signs, remove_pilot, round_shift, time_address, time_pass,
    unpack_bus,
)

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
COMMAND = "python3 model/generate_cases.py"

# BENCH TIMING
CLOCK_PERIOD_PS = 930
APB_PERIOD_PS = 10_000
# The bench rounds its half period to whole picoseconds, so +period_ns=0.833
# for the 1.2 GHz grade gives 417 ps and a clk period of 834 ps.
GRADE_PERIOD_PS = 834
TAIL_EDGES = 260

# CROSSING BOUNDS
COMMIT_CROSSING_PS = 40_000
AUTOMATIC_COMMIT_PS = 80_000
# PENDING falls 4 to 7 pclk cycles after the clk edge that applies the set
# (interface specification, Configuration).
ACKNOWLEDGE_PS = (40_000, 70_000)
# The waits for a crossing were first counted in edges at 930 ps against a
# 40 ns acknowledge. wait_edges adds the rest of the bound to them.
WAIT_ACKNOWLEDGE_PS = 40_000
SETTLE_PS = 200_000
COMMIT_MARGIN = 6
COPY_EDGES = 8
COPY_PCLK_CYCLES = 4
# The fetch leaves at the first clk edge with rst_n low. A request that stands
# at the core when rst_n rises, that fetch or a commit that waited, is applied
# at the fourth edge after the release, once the partitions have left reset.
STANDING_COPY_EDGE = 3
REJECT_WINDOW = 8
ACCEPT_AFTER = 200

# FAULT ACTION TIMING
# The bench sets and checks the memories' fault settings at pclk edges, and the
# memories take them at their own clock pins, up to 339 ps after the clk pin at
# SS (Simulation with routed delays, Cause of the misses). Every F and C action
# starts at least 400 ps after a clk edge, that depth and some 60 ps for
# another layout's tree, so that it falls between the same two writes with
# delays as without them. Before an edge no margin is needed, since the
# memories' clock comes only later than the pin. At 834 ps pclk moves 40 to
# 48 ps against clk from one epoch to the next, so fault windows look up to 16
# epochs on for such edges.
FAULT_CLEARANCE_PS = 400
WINDOW_SHIFTS = 16

# COUNTER READ TIMING
# A count reaches its register within 16 pclk cycles of the event, and a read
# whose setup phase comes 17 pclk edges after a clear's write sees the clear.
COUNT_CYCLES = 16
CLEAR_READ_CYCLES = 17

# APB RESET
# Counted in pclk edges after presetn rises, the edge that samples a transfer's
# setup phase. From the second edge only the access phase is served, from the
# third the whole transfer.
ACCESS_SERVED_EDGE = 2
SETUP_SERVED_EDGE = 3

# Every case is simulated with each uncertain crossing at these points of its
# window; an output line that differs between them is written as open.
VARIANTS = (0.0, 0.25, 0.5, 0.75, 1.0)

# COEFFICIENT SETS
SHARP_FREQUENCY = (
    (16, 64, 96, 64, 16),
    (0, 0, 160, 64, 32),
    (0, 32, 128, 64, 32),
    (32, 64, 128, 32, 0),
    (32, 64, 160, 0, 0),
)
WIDE_FREQUENCY = (
    (48, 56, 48, 56, 48),
    (0, 0, 96, 96, 64),
    (0, 64, 64, 64, 64),
    (64, 96, 96, 0, 0),
    (64, 96, 96, 0, 0),
)
SHARP_TIME = (-16, 80, 144, 48)
STEP_TIME = (0, 0, 256, 0)
SLOW_TIME = (32, 64, 96, 64)
ODD_TIME = (-15, 79, 145, 47)

QAM_LEVELS = np.array([-96, -32, 32, 96])


# CLOCKS

class Clocks:
    def __init__(self, pclk_offset, period=CLOCK_PERIOD_PS):
        self.pclk_offset = pclk_offset
        self.period = period

    def edge_time(self, edge):
        return self.period // 2 + edge * self.period

    def edge_after(self, time):
        if time < self.period // 2:
            return 0
        return (time - self.period // 2) // self.period + 1

    def clear_of_edges(self, time, clearance):
        return (time - self.period // 2) % self.period >= clearance

    def pclk_after(self, time):
        if time < self.pclk_offset:
            return self.pclk_offset
        return self.pclk_offset + ((time - self.pclk_offset) // APB_PERIOD_PS + 1) * APB_PERIOD_PS


def between(low, high, fraction):
    return low + int(round(fraction * (high - low)))


# STIMULUS SOURCE

def drifting_phase(subbands, start=0.4, rate=0.0016, swing=0.35, period=1900.0):
    def phase(edge, subband):
        return (start + rate * edge
                + swing * np.sin(2 * np.pi * edge / period + 0.21 * subband)
                + 0.12 * np.cos(2 * np.pi * subband / subbands) * np.sin(2 * np.pi * edge / 3100.0))
    return phase


def constant_phase(angle):
    def phase(edge, subband):
        return np.full(len(subband), float(angle))
    return phase


class Sender:
    """The dispersion compensator: random 16QAM, QPSK pilots at 64 per component."""

    def __init__(self, rng, subbands, pattern=0, phase=None, noise=0.0):
        self.rng = rng
        self.subbands = subbands
        self.pattern = pattern
        self.phase = phase or constant_phase(0.0)
        self.noise = noise

    def symbol(self, edge, pilot, values=None):
        if values is not None:
            return pack_bus(*values)
        subband = np.arange(self.subbands)
        if pilot:
            a, b = pilot_signs(self.pattern, self.subbands)
            base = 64.0 * (a + 1j * b)
        else:
            base = self.rng.choice(QAM_LEVELS, self.subbands) + 1j * self.rng.choice(QAM_LEVELS, self.subbands)
        value = base * np.exp(1j * self.phase(edge, subband))
        if self.noise:
            value = value + self.noise * (self.rng.standard_normal(self.subbands)
                                          + 1j * self.rng.standard_normal(self.subbands))
        symbol_i = np.clip(np.rint(value.real), -128, 127).astype(np.int64)
        symbol_q = np.clip(np.rint(value.imag), -128, 127).astype(np.int64)
        return pack_bus(symbol_i, symbol_q)


# SCENARIO

@dataclass
class Action:
    edge: int
    kind: str
    address: int = 0
    data: int = 0
    length: int = 0
    check: bool = True
    start: int = 0
    end: int = 0


@dataclass
class Tag:
    generation: int
    kind: str


class Scenario:
    def __init__(self, name, seed, pclk_offset, subbands_per_part=8, purpose="", counter_sets=False,
                 period=CLOCK_PERIOD_PS):
        self.name = name
        self.counter_sets = counter_sets
        self.seed = seed
        self.purpose = purpose
        self.rng = np.random.default_rng(seed)
        self.bits = random.Random(seed)
        self.clocks = Clocks(pclk_offset, period)
        self.subbands_per_part = subbands_per_part
        self.subbands = 4 * subbands_per_part
        self.rows = []
        self.actions = []
        self.apb_free = 0
        self.shadow = Configuration()
        self.allowed_open = []
        self.delay_line_faults = defaultdict(int)
        self.history_faults = defaultdict(int)
        self.audit = None

    @property
    def now(self):
        return len(self.rows)

    # CLK SIDE
    def idle(self, count, rst_n=1):
        self.rows.extend([(rst_n, 0, 0, 0)] * count)

    def idle_until(self, edge, rst_n=1):
        assert edge >= self.now, (self.name, edge, self.now)
        self.idle(edge - self.now, rst_n)

    def send(self, count, sender, grid=None, skip=(), extra=(), rst_n=1, pilots=None):
        for _ in range(count):
            c = self.now
            on_grid = grid is not None and c >= grid and (c - grid) % EPOCH_CYCLES == 0
            frame = (on_grid and c not in skip) or c in extra
            values = pilots.get(c) if pilots else None
            self.rows.append((rst_n, 1, int(frame), sender.symbol(c, on_grid, values)))

    def send_until(self, edge, sender, **options):
        assert edge >= self.now, (self.name, edge, self.now)
        self.send(edge - self.now, sender, **options)

    # APB SIDE
    def _add(self, action):
        clocks = self.clocks
        requested = clocks.pclk_after(clocks.edge_time(action.edge))
        if self.actions:
            previous = self.actions[-1]
            assert action.edge >= previous.edge, (self.name, action)
            if previous.kind in "FC":
                assert requested > previous.start, (self.name, action)
        action.start = max(requested, self.apb_free)
        cycles = {"W": 2, "R": 2, "P": action.length, "Q": action.length, "F": 0, "C": 0}[action.kind]
        action.end = action.start + cycles * APB_PERIOD_PS
        self.apb_free = action.end
        if action.kind == "P":
            # The APB logic leaves reset two pclk edges after presetn rises.
            self.apb_free += 2 * APB_PERIOD_PS
        if action.kind == "Q":
            # the pulse leaves the bus to the next actions at once
            self.apb_free = action.start
        self.actions.append(action)
        return action

    def write(self, edge, address, data):
        return self._add(Action(edge, "W", address, data & 0xFFFFFFFF))

    def read(self, edge, address, check=True):
        return self._add(Action(edge, "R", address, check=check))

    def commit(self, edge):
        return self.write(edge, COMMIT, 1)

    def clear_counters(self, edge, bits):
        return self.write(edge, COUNTER_CLEAR, bits)

    def apb_reset(self, edge, length=4):
        self.shadow = Configuration()
        return self._add(Action(edge, "P", length=length))

    def apb_reset_under_transfers(self, edge, length=4):
        """presetn pulse that leaves the bus free, so that the following transfers meet it."""
        self.shadow = Configuration()
        return self._add(Action(edge, "Q", length=length))

    def inject(self, edge, delay_line_period, history_period):
        return self._add(Action(edge, "F", address=delay_line_period, data=history_period))

    def check_injected(self, edge, delay_line_flips, history_flips):
        return self._add(Action(self.fault_edge(edge), "C", address=delay_line_flips, data=history_flips))

    def fault_start(self, edge):
        return max(self.clocks.pclk_after(self.clocks.edge_time(edge)), self.apb_free)

    def fault_edge(self, earliest):
        """First edge from `earliest` whose fault action starts clear of the clk edges."""
        for edge in range(earliest, earliest + WINDOW_SHIFTS * EPOCH_CYCLES):
            if self.clocks.clear_of_edges(self.fault_start(edge), FAULT_CLEARANCE_PS):
                return edge
        raise CaseError(f"{self.name}: no fault action clear of the clk edges from {earliest}")

    def write_configuration(self, edge, configuration):
        old = self.shadow.registers(self.subbands)
        last = None
        for address, value in configuration.registers(self.subbands).items():
            if old[address] != value:
                last = self.write(edge, address, value)
        self.shadow = configuration
        return last

    # PLACEMENT
    def free_edge(self, slack=1):
        """First clk edge from which an action starts on its own edge, not chained."""
        return self.clocks.edge_after(self.apb_free) + slack

    def commit_window(self, action):
        return (self.clocks.edge_after(action.end),
                self.clocks.edge_after(action.end + COMMIT_CROSSING_PS))

    def place_commit(self, earliest, grid):
        """COMMIT whose crossing keeps its margin from the grid of a running stream.

        Returns the action and the grid edge at which the core applies it.
        """
        clocks = self.clocks
        for edge in itertools.count(max(earliest, self.free_edge())):
            start = clocks.pclk_after(clocks.edge_time(edge))
            if start < self.apb_free:
                continue
            end = start + 2 * APB_PERIOD_PS
            low = clocks.edge_after(end) - COMMIT_MARGIN
            high = clocks.edge_after(end + COMMIT_CROSSING_PS) + COMMIT_MARGIN
            following = grid + EPOCH_CYCLES * math.ceil((low - grid) / EPOCH_CYCLES)
            if following > high:
                action = self.commit(edge)
                return action, following

    def commit_after(self, edge):
        """COMMIT in idle whose crossing starts more than the margin after `edge`."""
        clocks = self.clocks
        for candidate in itertools.count(max(edge - 40, self.free_edge())):
            start = clocks.pclk_after(clocks.edge_time(candidate))
            if start >= self.apb_free and clocks.edge_after(start + 2 * APB_PERIOD_PS) > edge + COMMIT_MARGIN:
                return self.commit(candidate)

    def apb_reset_after(self, grid, low=3, high=10):
        """presetn pulse whose release lands a few edges after a grid edge."""
        clocks = self.clocks
        for edge in range(max(grid - 60, self.free_edge()), grid + EPOCH_CYCLES):
            start = clocks.pclk_after(clocks.edge_time(edge))
            release = clocks.edge_after(start + 4 * APB_PERIOD_PS)
            if start >= self.apb_free and low <= release - grid <= high:
                return self.apb_reset(edge)
        raise CaseError(f"{self.name}: no APB reset slot after {grid}")

    def edge_before_pclk(self, time):
        """Last clk edge before a pclk edge, so that an action on it starts at that pclk edge."""
        edge = self.clocks.edge_after(time) - 1
        assert self.clocks.pclk_after(self.clocks.edge_time(edge)) == time
        return edge

    def acknowledged_edge(self, applied):
        """First edge after the latest acknowledge of a set that the core applies at `applied`."""
        return self.clocks.edge_after(self.clocks.edge_time(applied) + ACKNOWLEDGE_PS[1])

    def release_edge(self, action):
        return self.clocks.edge_after(action.end)

    def fetch_window(self, assertion):
        """Edges at which the fetch of a core reset asserted at `assertion` can reach the core.

        Each crossing takes two or three edges of the clock that samples it, and
        the APB side sends the request a pclk edge after it has seen the fetch.
        """
        clocks = self.clocks
        first = clocks.pclk_after(clocks.edge_time(assertion))
        return (clocks.edge_after(first + 2 * APB_PERIOD_PS) + 1,
                clocks.edge_after(first + 3 * APB_PERIOD_PS) + 2)

    def fetch_served(self, assertion, release):
        """Whether that fetch surely stands at the core when the core applies after `release`."""
        return self.fetch_window(assertion)[1] <= release + STANDING_COPY_EDGE

    def wait_edges(self, edges):
        """A wait for a crossing to settle, given in edges at 930 ps with a 40 ns acknowledge.

        Returns the edges at this case's period and the acknowledge bound.
        """
        extra = ACKNOWLEDGE_PS[1] - WAIT_ACKNOWLEDGE_PS
        return math.ceil((edges * CLOCK_PERIOD_PS + extra) / self.clocks.period)


# SIMULATION WITH THE BENCH'S TIMING

class Run:
    def __init__(self, outputs, results, core, commit_windows, clears=(), fixed_copies=()):
        self.outputs = outputs
        self.results = results
        self.core = core
        self.commit_windows = commit_windows
        self.clears = list(clears)
        self.fixed_copies = set(fixed_copies)


def simulate(scenario, fraction):
    clocks = scenario.clocks
    core = Core(scenario.subbands_per_part)
    registers = RegisterFile(scenario.subbands)
    rows = scenario.rows + [(1, 0, 0, 0)] * TAIL_EDGES
    sequence = itertools.count()
    events = []

    def push(time, kind, payload=None):
        heapq.heappush(events, (time, next(sequence), kind, payload))

    pulses = []
    for index, action in enumerate(scenario.actions):
        if action.kind in "PQ":
            push(action.start, "assert", index)
            push(action.end, "release", index)
            pulses.append((action.start, action.end))
        elif action.kind in "WR":
            push(action.end, action.kind, index)

    receives = defaultdict(list)
    results = [None] * len(scenario.actions)
    history = [(-1, (0, 0, 0, 0))]
    uncertain = []
    commit_windows = []
    state = {"in_reset": True, "generation": 0, "release": None, "commits": 0}
    fetch = {}
    standing = [False]
    fixed_copies = set()
    clears = []
    counter_reads = []
    apb_resets = []

    def counter_value(time, index):
        value = 0
        changed = False
        for edge, counters in history:
            edge_time = clocks.edge_time(edge) if edge >= 0 else -1
            if edge_time <= time:
                if edge_time > time - SETTLE_PS and counters[index] != value:
                    changed = True
                value = counters[index]
        release = state["release"]
        if release is not None and time - release < SETTLE_PS:
            if time <= release + 2 * APB_PERIOD_PS:
                return 0
            stable_zero = all(counters[index] == 0 for edge, counters in history
                              if edge < 0 or clocks.edge_time(edge) > release - SETTLE_PS) and value == 0
            return 0 if stable_zero else None
        return None if changed else value

    def service(action):
        """The phases of a transfer that the APB logic serves: 'both', 'access' or None."""
        setup = action.start + APB_PERIOD_PS
        served = "both"
        for low, high in pulses:
            if action.end > low and setup < high + SETUP_SERVED_EDGE * APB_PERIOD_PS:
                if setup != high + ACCESS_SERVED_EDGE * APB_PERIOD_PS:
                    return None
                served = "access"
        return served

    def read_value(time, address, payload):
        address &= 0xFFC
        if address == STATUS:
            if any(low <= time <= high for low, high in uncertain):
                return None
            return registers.read(STATUS)
        if address in COUNTER_ADDRESSES:
            if scenario.counter_sets:
                # judged once the whole run is known, since events land after the read's edge
                counter_reads.append((payload, COUNTER_ADDRESSES.index(address)))
                return None
            return counter_value(time, COUNTER_ADDRESSES.index(address))
        return registers.read(address)

    def process(time, kind, payload):
        if kind == "assert":
            state["in_reset"] = True
            state["generation"] += 1
            assert core.waiting is None, (scenario.name, "APB reset while a commit waits in the core")
            for edge in list(receives):
                if clocks.edge_time(edge) > time:
                    del receives[edge]
            registers.reset()
            apb_resets.append([time, None])
        elif kind == "release":
            apb_resets[-1][1] = time
            state["in_reset"] = False
            state["release"] = time
            registers.reset()
            seen = between(clocks.edge_after(time), clocks.edge_after(time + AUTOMATIC_COMMIT_PS), fraction)
            receives[seen].append((Configuration(), Tag(state["generation"], "automatic")))
        elif kind in "WR" and service(scenario.actions[payload]) is None:
            results[payload] = 0
        elif kind == "R" and service(scenario.actions[payload]) == "access":
            results[payload] = registers.read(scenario.actions[payload].address, setup_served=False)
        elif kind == "W":
            action = scenario.actions[payload]
            error, configuration = registers.write(action.address, action.data,
                                                   setup_served=service(action) == "both")
            results[payload] = int(error)
            if registers.cleared:
                after = clocks.edge_after(time)
                first, last = (after + count - 1 for count in CLEAR_EDGES)
                core.clear(registers.cleared, first, last, time + CLEAR_READ_CYCLES * APB_PERIOD_PS,
                           between(first, last, fraction))
                clears.append((time, first, last))
            if configuration is not None:
                state["commits"] += 1
                # an accepted COMMIT shows that the last acknowledge has arrived
                uncertain[:] = [(low, min(high, time)) for low, high in uncertain]
                low = clocks.edge_after(time)
                high = clocks.edge_after(time + COMMIT_CROSSING_PS)
                receives[between(low, high, fraction)].append(
                    (configuration, Tag(state["generation"], "commit")))
                commit_windows.append((low, high, payload))
        elif kind == "R":
            results[payload] = read_value(time, scenario.actions[payload].address, payload)
        elif kind == "ack":
            if payload.generation == state["generation"]:
                registers.acknowledge()
        elif kind == "copy":
            if not state["in_reset"]:
                release = payload
                configuration = registers.request_copy()
                late = clocks.edge_after(clocks.edge_time(release) + COPY_PCLK_CYCLES * APB_PERIOD_PS)
                seen = between(release + COPY_EDGES, late + COPY_EDGES, fraction)
                receives[seen].append((configuration, Tag(state["generation"], "copy")))

    def fetch_served(release):
        return (fetch.get("clean") and fetch["generation"] == state["generation"]
                and fetch["commits"] == state["commits"] and not state["in_reset"]
                and scenario.fetch_served(fetch["edge"], release))

    outputs = []
    previous_rst_n = 1
    for c, row in enumerate(rows):
        now = clocks.edge_time(c)
        while events and events[0][0] < now:
            time, _, kind, payload = heapq.heappop(events)
            process(time, kind, payload)
        for request in receives.pop(c, []):
            core.receive(*request)
        if not row[0]:
            if previous_rst_n:
                fetch.update(edge=c, clean=not state["in_reset"] and not registers.pending,
                             generation=state["generation"], commits=state["commits"])
            if core.waiting is not None or core.incoming:
                standing[0] = True
        previous_rst_n = row[0]
        if c in scenario.delay_line_faults:
            core.corrupt_symbol(c, scenario.delay_line_faults[c])
        outputs.append(core.edge(*row))
        if c in scenario.history_faults:
            core.corrupt_history((c - core.stream.start) // EPOCH_CYCLES, scenario.history_faults[c])
        for tag in core.applied:
            delay = between(*ACKNOWLEDGE_PS, fraction)
            push(now + delay, "ack", tag)
            uncertain.append((now, now + ACKNOWLEDGE_PS[1] + SETTLE_PS))
        if core.released:
            if (standing[0] and not state["in_reset"]) or fetch_served(c):
                configuration = registers.request_copy()
                receives[c + STANDING_COPY_EDGE].append((configuration, Tag(state["generation"], "copy")))
                fixed_copies.add(c)
                uncertain.append((now, clocks.edge_time(c + STANDING_COPY_EDGE)
                                  + ACKNOWLEDGE_PS[1] + SETTLE_PS))
            else:
                if fetch.get("clean") and scenario.fetch_window(fetch["edge"])[0] < c + REJECT_WINDOW:
                    raise CaseError(f"{scenario.name}: the copy after the release at {c} may land "
                                    f"within {REJECT_WINDOW} edges")
                push(clocks.edge_time(c + 3), "copy", c)
                late = clocks.edge_after(now + COPY_PCLK_CYCLES * APB_PERIOD_PS) + COPY_EDGES
                uncertain.append((now, clocks.edge_time(late) + ACKNOWLEDGE_PS[1] + SETTLE_PS))
            standing[0] = False
        if tuple(core.counters) != history[-1][1]:
            history.append((c, tuple(core.counters)))
    while events:
        time, _, kind, payload = heapq.heappop(events)
        process(time, kind, payload)
    for payload, index in counter_reads:
        results[payload] = counter_set(scenario, core, apb_resets, scenario.actions[payload], index)
    return Run(outputs, results, core, commit_windows, clears, fixed_copies)


def counter_set(scenario, core, apb_resets, action, index):
    """Every count that a read may return, or None near a reset.

    The snapshot that the read returns holds every event from 16 pclk cycles
    or more before the edge that samples the setup phase.
    """
    clocks = scenario.clocks
    setup = action.start + APB_PERIOD_PS
    settle = action.end - SETTLE_PS
    first = clocks.edge_after(setup - COUNT_CYCLES * APB_PERIOD_PS)
    last = clocks.edge_after(action.end) - 1
    resets = core.trace.resets
    if any(clocks.edge_after(settle) <= edge <= last for edge in resets):
        return None
    if any(start <= action.end and (end is None or end >= settle) for start, end in apb_resets):
        return None
    values = core.trace.values(index, first, last, first - 1, setup)
    if not values:
        raise CaseError(f"{scenario.name}: read at edge {action.edge} has no possible count")
    return frozenset(values)


# CHECKS AND FILES

class CaseError(Exception):
    pass


def check_schedule(scenario, run, runs):
    core = run.core
    forbidden = sorted(set(core.grid_edges) | set(core.idle_frames) | set(core.drain_ends))
    for low, high, index in run.commit_windows:
        near = [e for e in forbidden if low - COMMIT_MARGIN <= e <= high + COMMIT_MARGIN]
        if near:
            raise CaseError(f"{scenario.name}: commit {index} crossing {low}..{high} meets edges {near}")
    for release in core.releases:
        if all(release in other.fixed_copies for other in runs):
            continue
        for edge in range(release + REJECT_WINDOW, release + ACCEPT_AFTER):
            if edge < len(scenario.rows):
                rst_n, valid, frame, _ = scenario.rows[edge]
                if rst_n and valid and frame:
                    raise CaseError(f"{scenario.name}: frame at {edge}, {edge - release} edges after release")
    period = scenario.clocks.period
    for write, first, last in run.clears:
        if (write - period // 2) % period == 0:
            raise CaseError(f"{scenario.name}: clear written at clk edge {first - CLEAR_EDGES[0]}")
    last = scenario.clocks.edge_time(len(scenario.rows) + TAIL_EDGES - 1)
    if scenario.actions and scenario.actions[-1].end >= last:
        raise CaseError(f"{scenario.name}: APB actions run past the end of the case")


def merge(scenario, runs):
    expected = []
    reset_open = 0
    crossing_open = 0
    for c in range(len(runs[0].outputs)):
        values = {run.outputs[c] for run in runs}
        if len(values) == 1 and None not in values:
            expected.append(values.pop())
            continue
        expected.append(None)
        if all(run.outputs[c] is None for run in runs):
            reset_open += 1
            continue
        if not any(first <= c <= last for first, last in scenario.allowed_open):
            raise CaseError(f"{scenario.name}: output at edge {c} depends on a crossing time")
        crossing_open += 1

    apb = []
    unchecked = 0
    for index, action in enumerate(scenario.actions):
        values = {run.results[index] for run in runs}
        if action.kind == "W":
            if len(values) != 1:
                raise CaseError(f"{scenario.name}: pslverr of action {index} depends on timing")
            apb.append(values.pop())
        elif action.kind == "R" and any(isinstance(value, frozenset) for value in values):
            # every crossing point of the variants is allowed, and so is each of their counts
            if None in values:
                if action.check:
                    raise CaseError(f"{scenario.name}: read {index} at edge {action.edge} "
                                    f"of {action.address:03x} is too close to a reset")
                apb.append(None)
                unchecked += 1
            else:
                allowed = frozenset().union(*values)
                apb.append(next(iter(allowed)) if len(allowed) == 1 else allowed)
        elif action.kind == "R":
            if len(values) == 1 and None not in values:
                apb.append(values.pop())
            elif action.check:
                raise CaseError(f"{scenario.name}: read {index} at edge {action.edge} "
                                f"of {action.address:03x} is not settled: {values}")
            else:
                apb.append(None)
                unchecked += 1
        else:
            apb.append(None)
    return expected, apb, {"reset_open": reset_open, "crossing_open": crossing_open, "unchecked": unchecked}


def read_text(value):
    """A read's DATA field: '-', one value, or values and LOW:HIGH ranges joined by commas."""
    if value is None:
        return "-"
    if not isinstance(value, frozenset):
        return f"{value:08x}"
    items = []
    for _, group in itertools.groupby(enumerate(sorted(value)), lambda pair: pair[1] - pair[0]):
        run = [number for _, number in group]
        items.append(f"{run[0]:08x}" if len(run) == 1 else f"{run[0]:08x}:{run[-1]:08x}")
    return ",".join(items)


def write_case(scenario, expected, apb, folder):
    folder.mkdir(parents=True, exist_ok=True)
    digits = 4 * scenario.subbands
    with open(folder / "stimulus.txt", "w") as stimulus:
        for rst_n, valid, frame, data in scenario.rows:
            stimulus.write(f"{rst_n} {valid} {frame} {data:0{digits}x}\n")
    with open(folder / "expected.txt", "w") as output:
        for value in expected:
            if value is None:
                output.write("?\n")
            else:
                output.write(f"{value[0]} {value[1]} {value[2]:0{digits}x}\n")
    with open(folder / "apb.txt", "w") as actions:
        actions.write(f"# generated by model/generate_cases.py, seed {scenario.seed}\n")
        actions.write(f"# pclk_offset_ps {scenario.clocks.pclk_offset}\n")
        actions.write(f"# clk_period_ps {scenario.clocks.period}\n")
        for action, value in zip(scenario.actions, apb):
            if action.kind == "W":
                actions.write(f"{action.edge} W {action.address:03x} {action.data:08x} {value}\n")
            elif action.kind == "R":
                actions.write(f"{action.edge} R {action.address:03x} {read_text(value)}\n")
            elif action.kind in "PQ":
                actions.write(f"{action.edge} {action.kind} {action.length}\n")
            else:
                actions.write(f"{action.edge} {action.kind} {action.address} {action.data}\n")
    with open(folder / "README", "w") as readme:
        readme.write(f"Generated by model/generate_cases.py (seed {scenario.seed}); "
                     f"rebuild with `{COMMAND} {scenario.name}`.\n")


def generate(scenario, output):
    runs = [simulate(scenario, fraction) for fraction in VARIANTS]
    check_schedule(scenario, runs[VARIANTS.index(0.5)], runs)
    expected, apb, counts = merge(scenario, runs)
    if scenario.audit is not None:
        counts["audit"] = scenario.audit(expected)
    write_case(scenario, expected, apb, output / scenario.name)
    counts["edges"] = len(scenario.rows)
    counts["actions"] = len(scenario.actions)
    return counts


# CASE BUILDING BLOCKS

def boot(scenario, reset_edges=16):
    """Both resets from time 0; returns the first edge at which a frame may start a stream."""
    reset = scenario.apb_reset(0, 4)
    scenario.idle(reset_edges, rst_n=0)
    automatic = scenario.clocks.edge_after(reset.end + AUTOMATIC_COMMIT_PS)
    scenario.first_commit = scenario.clocks.edge_after(
        reset.end + AUTOMATIC_COMMIT_PS + ACKNOWLEDGE_PS[1]) + 10
    return max(reset_edges + ACCEPT_AFTER, automatic + 40)


def random_pattern(scenario):
    return scenario.bits.getrandbits(2 * scenario.subbands)


def configure(scenario, configuration):
    """Shadow writes and a COMMIT in idle; returns the first edge clear of its crossing."""
    scenario.write_configuration(scenario.free_edge(0), configuration)
    action = scenario.commit(max(scenario.free_edge(), scenario.first_commit))
    return scenario.commit_window(action)[1] + COMMIT_MARGIN + 1


def read_counters(scenario, edge, check=True):
    for address in COUNTER_ADDRESSES:
        scenario.read(edge, address, check)


def grid_after(grid, edge):
    return grid + EPOCH_CYCLES * math.ceil((edge - grid) / EPOCH_CYCLES)


# CASES

def build_workload(name="workload", seed=101, subbands_per_part=8, length=3200):
    scenario = Scenario(name, seed, 2500, subbands_per_part,
                        "sustained random 16QAM on every subband, drifting phase surface, "
                        "non-default coefficients and pilot pattern")
    ready = boot(scenario)
    configuration = Configuration(0, random_pattern(scenario), SHARP_FREQUENCY, SHARP_TIME)
    start = max(ready, configure(scenario, configuration))
    scenario.idle_until(start)
    scenario.read(start + 300, STATUS)
    sender = Sender(scenario.rng, scenario.subbands, configuration.pilot,
                    drifting_phase(scenario.subbands), noise=1.2)
    scenario.send(length, sender, grid=start)
    scenario.idle(10)
    read_counters(scenario, scenario.now)
    scenario.idle(LATENCY_CYCLES + 30)
    return scenario


def build_start_stop():
    scenario = Scenario("start_stop", 102, 4130, 8,
                        "stop and restart 2 to 209 edges after the stop, mid-epoch drops, "
                        "a 40-symbol stream, one epoch plus five symbols")
    start = boot(scenario)
    sender = Sender(scenario.rng, scenario.subbands, 0, drifting_phase(scenario.subbands), noise=1.0)
    scenario.idle_until(start)
    scenario.send(3 * EPOCH_CYCLES + 20, sender, grid=start)
    lengths = (140, 150, 131, 145, 135, 129, 141)
    for gap, length in zip((2, 64, 128, 200, 207, 208, 209), lengths):
        stop = scenario.now
        scenario.idle(gap)
        restart = scenario.now
        accepted = grid_after(restart, stop + 208)
        scenario.send_until(accepted + length, sender, grid=restart)
    scenario.idle(212)
    short = scenario.now
    scenario.send(40, sender, grid=short)
    scenario.idle(215)
    single = scenario.now
    scenario.send(EPOCH_CYCLES + 5, sender, grid=single)
    scenario.idle(10)
    scenario.read(scenario.now, REJECTED_FRAMES)
    scenario.read(scenario.now, FRAME_ERRORS)
    scenario.idle(LATENCY_CYCLES + 20)
    return scenario


def build_frames():
    scenario = Scenario("frames", 103, 7370, 8,
                        "missing frame, frame one cycle late, misplaced frames in a drifting stream")
    ready = boot(scenario)
    configuration = Configuration(0, random_pattern(scenario), RESET_FREQUENCY, SLOW_TIME)
    start = max(ready, configure(scenario, configuration))
    scenario.idle_until(start)
    sender = Sender(scenario.rng, scenario.subbands, configuration.pilot,
                    drifting_phase(scenario.subbands, rate=0.002), noise=1.0)

    def grid(epoch):
        return start + EPOCH_CYCLES * epoch

    skip = {grid(8), grid(15), grid(33)}
    extra = {grid(15) + 1, grid(24) + 17, grid(26) + 63, grid(27) + 1, grid(29) + 32, grid(33) - 1}
    scenario.read(grid(20), FRAME_ERRORS)
    scenario.send(42 * EPOCH_CYCLES + 23, sender, grid=start, skip=skip, extra=extra)
    scenario.idle(10)
    scenario.read(scenario.now, FRAME_ERRORS)
    scenario.read(scenario.now, REJECTED_FRAMES)
    scenario.idle(LATENCY_CYCLES + 20)
    return scenario


def clipped_pilots(subbands):
    corner = np.array([-128, 127])
    subband = np.arange(subbands)
    return corner[subband % 2], corner[(subband // 2) % 2]


def cycling_pattern(subbands, shift=0):
    pattern = 0
    for s in range(subbands):
        pattern |= ((s + shift) % 4) << (2 * s)
    return pattern


def build_pilots():
    scenario = Scenario("pilots", 104, 1210, 8,
                        "all four pilot values, clipped pilots at -128 and +127, noise-free "
                        "constant phase at 0, 90, 180, 270 and 30 degrees, bypass at 30 degrees, "
                        "then bypass symbols at -128, -127, 127, -126, -124, -120, -112, -96, -64 and 0, "
                        "and pilots of amplitude 65 at "
                        "the same phases with data symbols whose rounded derotated components reach "
                        "125 to 128, -125 to -129 and beyond both clamps in every subband")
    subbands = scenario.subbands
    ready = boot(scenario)
    first = Configuration(pilot=cycling_pattern(subbands))
    second = Configuration(pilot=cycling_pattern(subbands, 1))
    start = max(ready, configure(scenario, first))
    scenario.idle_until(start)

    # stream at 0 degrees, clipped pilots, pattern change in traffic
    before = Sender(scenario.rng, subbands, first.pilot)
    after = Sender(scenario.rng, subbands, second.pilot)
    clipped = {start + 3 * EPOCH_CYCLES: clipped_pilots(subbands),
               start + 9 * EPOCH_CYCLES: clipped_pilots(subbands)[::-1]}
    scenario.write_configuration(scenario.free_edge(), second)
    action, change = scenario.place_commit(start + 4 * EPOCH_CYCLES, start)
    scenario.send_until(change, before, grid=start, pilots=clipped)
    scenario.send_until(start + 12 * EPOCH_CYCLES, after, grid=start, pilots=clipped)

    # bypass at 30 degrees, then 180, 270, 90 and 30 degrees
    plan = ((1, np.pi / 6, second, 3 * EPOCH_CYCLES + 10),
            (0, np.pi, second, 3 * EPOCH_CYCLES + 33),
            (0, 1.5 * np.pi, second, 3 * EPOCH_CYCLES),
            (0, np.pi / 2, first, 3 * EPOCH_CYCLES + 7),
            (0, np.pi / 6, first, 3 * EPOCH_CYCLES + 50))
    for bypass, angle, base, length in plan:
        stop = scenario.now
        configuration = Configuration(bypass, base.pilot, base.frequency, base.time)
        scenario.write_configuration(scenario.free_edge(), configuration)
        action = scenario.commit(max(stop + 215, scenario.free_edge()))
        begin = scenario.commit_window(action)[1] + COMMIT_MARGIN + 4
        scenario.idle_until(begin)
        sender = Sender(scenario.rng, subbands, configuration.pilot, constant_phase(angle))
        scenario.send(length, sender, grid=begin)

    # bypass symbols at -128, -127, 127 and the values of the ECO's edit on both components
    streams = []
    configuration = Configuration(1, cycling_pattern(subbands, 2))
    stop = scenario.now
    scenario.write_configuration(scenario.free_edge(), configuration)
    action = scenario.commit(max(stop + 215, scenario.free_edge()))
    begin = scenario.commit_window(action)[1] + COMMIT_MARGIN + 4
    scenario.idle_until(begin)
    sender = BypassClampSender(scenario.rng, configuration, subbands)
    scenario.send(3 * EPOCH_CYCLES, sender, grid=begin)
    streams.append((begin, scenario.now, None, True))

    # clamp edges: pilots of amplitude 65 at 0, 90, 180, 270 and 30 degrees
    configuration = Configuration(pilot=configuration.pilot)
    stop = scenario.now
    scenario.write_configuration(scenario.free_edge(), configuration)
    action = scenario.commit(max(stop + 215, scenario.free_edge()))
    begin = scenario.commit_window(action)[1] + COMMIT_MARGIN + 4
    for angle in (0.0, np.pi / 2, np.pi, 1.5 * np.pi, np.pi / 6):
        scenario.idle_until(begin)
        sender = ClampSender(scenario.rng, configuration, subbands, angle)
        scenario.send(4 * EPOCH_CYCLES, sender, grid=begin)
        streams.append((begin, scenario.now, sender.phasor, False))
        begin = scenario.now + DRAIN_CYCLES + 7
    scenario.idle(10)
    scenario.read(scenario.now, FRAME_ERRORS)
    scenario.read(scenario.now, STATUS)
    scenario.idle(LATENCY_CYCLES + 20)
    scenario.audit = functools.partial(clamp_edge_audit, scenario, streams)
    return scenario


def with_upper_bits(scenario, value, mask):
    return (scenario.bits.getrandbits(32) & ~mask & 0xFFFFFFFF) | (value & mask)


def build_config(name="config", period=CLOCK_PERIOD_PS, pclk_shift=0):
    scenario = Scenario(name, 105, 5550 + pclk_shift, 8,
                        "every register read at reset and written back, commits idle and in "
                        "traffic, refused commit, commit in drain and while idle, bypass switch, "
                        "then the register lock's steps",
                        period=period)
    subbands = scenario.subbands
    ready = boot(scenario)
    phase = drifting_phase(subbands)
    start = ready + 40

    # RESET VALUES
    edge = 50
    scenario.read(edge, CONTROL)
    scenario.read(edge, COMMIT)
    for address in Configuration().registers(subbands):
        if address != CONTROL:
            scenario.read(edge, address)
    for address in COUNTER_ADDRESSES:
        scenario.read(edge, address)
    for address in (0x00C, 0x018, 0x0A4, 0x0D0, 0x110, 0x800, 0xFFC):
        scenario.read(edge, address)
    scenario.read(edge, STATUS)

    # WRITE AND READ BACK
    target = Configuration(0, random_pattern(scenario), SHARP_FREQUENCY, SHARP_TIME)
    masks = RegisterFile(subbands).masks
    edge = scenario.free_edge(0)
    for address, value in target.registers(subbands).items():
        if address == time_address(0):
            # byte-address bits [1:0] are ignored
            scenario.write(edge, address | 3, with_upper_bits(scenario, value, masks[address]))
            scenario.read(edge, address | 2)
        elif address == CONTROL:
            # the upper bits stay random but for LOCK, which would refuse every later write
            scenario.write(edge, address, with_upper_bits(scenario, value, masks[address]) & ~LOCK_BIT)
            scenario.read(edge, address)
        else:
            scenario.write(edge, address, with_upper_bits(scenario, value, masks[address]))
            scenario.read(edge, address)
    scenario.shadow = target
    for address in (PARITY_ERRORS, REJECTED_FRAMES, 0x0D0):
        scenario.write(edge, address, 0xFFFFFFFF)
        scenario.read(edge, address)
    scenario.write(edge, STATUS, 1)
    scenario.read(edge, STATUS)

    # COMMIT IN TRAFFIC
    old = Sender(scenario.rng, subbands, 0, phase, noise=1.0)
    new = Sender(scenario.rng, subbands, target.pilot, phase, noise=1.0)
    _, applied = scenario.place_commit(scenario.free_edge(), start)
    scenario.idle_until(start)
    scenario.send_until(applied, old, grid=start)

    # BACK-TO-BACK COMMITS
    slow = Configuration(0, target.pilot, SHARP_FREQUENCY, SLOW_TIME)
    scenario.write_configuration(scenario.free_edge(), slow)
    first, slow_applied = scenario.place_commit(applied + EPOCH_CYCLES, start)
    scenario.commit(first.edge)
    scenario.read(first.edge, STATUS)

    # BYPASS ON AND OFF AT EPOCH EDGES
    bypassed = Configuration(1, slow.pilot, slow.frequency, slow.time)
    scenario.write_configuration(scenario.free_edge(), bypassed)
    _, bypass_on = scenario.place_commit(scenario.acknowledged_edge(slow_applied), start)
    scenario.write_configuration(scenario.free_edge(), slow)
    _, bypass_off = scenario.place_commit(bypass_on + 2 * EPOCH_CYCLES, start)
    stop = bypass_off + 2 * EPOCH_CYCLES + 29
    scenario.send_until(stop, new, grid=start)

    # COMMIT IN DRAIN
    drained = Configuration(0, slow.pilot, SHARP_FREQUENCY, STEP_TIME)
    scenario.write_configuration(scenario.free_edge(), drained)
    assert scenario.free_edge() < stop, "shadow writes for the drain commit run late"
    scenario.commit(stop + 1)
    scenario.read(stop + 60, STATUS)
    scenario.idle(100)
    scenario.send(1, new, extra={scenario.now})
    scenario.idle(63)
    scenario.send(1, new, extra={scenario.now})

    # COMMIT WHILE THE SENDER WAITS IN IDLE
    waiting = Configuration(0, slow.pilot, SHARP_FREQUENCY, SHARP_TIME)
    scenario.write_configuration(scenario.free_edge(), waiting)
    # the drain commit is acknowledged within the acknowledge bound after the drain ends
    commit = scenario.commit_after(stop + DRAIN_CYCLES + scenario.wait_edges(50))
    begin = scenario.commit_window(commit)[1] + COMMIT_MARGIN + 3
    scenario.idle_until(stop + DRAIN_CYCLES - 10)
    scenario.send_until(begin, new)
    scenario.read(begin + scenario.wait_edges(230), STATUS)
    scenario.write(scenario.free_edge(), STATUS, 2)
    scenario.read(scenario.free_edge(), STATUS)
    scenario.send(2 * EPOCH_CYCLES + 17, new, grid=begin)
    scenario.idle(10)
    scenario.read(scenario.free_edge(), REJECTED_FRAMES)
    scenario.read(scenario.free_edge(), FRAME_ERRORS)
    scenario.idle(LATENCY_CYCLES + 20)

    # REGISTER LOCK
    # From release 1.7 the case goes on with the register lock's steps, so
    # that sign-off's bench, which holds twelve runs at most, runs them too.
    lock_steps(scenario, scenario.free_edge() + 20)
    return scenario


def core_reset_in_traffic(scenario, sender, grid, release, frames_after, length=4):
    """rst_n low for `length` edges before `release` while the sender keeps streaming on `grid`.

    Grid frames that would fall where acceptance is open are dropped; returns the
    grid edge of the first stream after the copy.
    """
    scenario.send_until(release - length, sender, grid=grid)
    scenario.send(length, sender, grid=grid, rst_n=0)
    accepted = grid_after(grid, release + ACCEPT_AFTER)
    skip = set(range(release + REJECT_WINDOW, accepted))
    extra = {release + offset for offset in frames_after}
    scenario.send_until(accepted, sender, grid=grid, skip=skip, extra=extra)
    return accepted


def build_core_reset():
    scenario = Scenario("core_reset", 106, 8880, 8,
                        "rst_n low four edges in traffic, frames in the first eight edges after "
                        "release, next streams on the committed set")
    subbands = scenario.subbands
    ready = boot(scenario)
    committed = Configuration(0, random_pattern(scenario), SHARP_FREQUENCY, SHARP_TIME)
    start = max(ready, configure(scenario, committed))
    scenario.idle_until(start)
    phase = drifting_phase(subbands)
    sender = Sender(scenario.rng, subbands, committed.pilot, phase, noise=1.0)

    scenario.send(2 * EPOCH_CYCLES, sender, grid=start)
    scenario.send(4 * EPOCH_CYCLES, sender, grid=start, skip={start + 2 * EPOCH_CYCLES})
    scenario.read(scenario.now, FRAME_ERRORS)
    release = start + 7 * EPOCH_CYCLES
    second = core_reset_in_traffic(scenario, sender, start, release, (0, 3, 7))
    scenario.read(release + 260, REJECTED_FRAMES)
    scenario.read(release + 260, FRAME_ERRORS)
    scenario.read(release + 330, STATUS)

    # commit in traffic, then a second reset on another epoch position
    later = Configuration(0, random_pattern(scenario), WIDE_FREQUENCY, SLOW_TIME)
    scenario.write_configuration(scenario.free_edge(), later)
    _, change = scenario.place_commit(second + EPOCH_CYCLES, second)
    scenario.send_until(change, sender, grid=start)
    sender = Sender(scenario.rng, subbands, later.pilot, phase, noise=1.0)
    release = change + 2 * EPOCH_CYCLES + 45
    third = core_reset_in_traffic(scenario, sender, start, release, (1,))
    scenario.read(release + 260, REJECTED_FRAMES)
    scenario.read(release + 330, STATUS)
    scenario.send(4 * EPOCH_CYCLES + 11, sender, grid=third)
    scenario.idle(LATENCY_CYCLES + 20)
    return scenario


def long_core_reset(scenario, sender, grid, first_frame, length=40):
    """rst_n low `length` edges in traffic, late enough in the pclk cycle that the fetch lands while it is low.

    After the release din_valid stays low until E`first_frame` (E1 is the first
    edge with rst_n high), where a stream with a frame every 64th edge begins.
    Returns the release edge and that first frame's edge.
    """
    while not scenario.fetch_served(scenario.now, scenario.now + length):
        scenario.send(1, sender, grid=grid)
    scenario.send(length, sender, grid=grid, rst_n=0)
    release = scenario.now
    scenario.idle(first_frame - 1)
    return release, scenario.now


def build_reset_release(name="reset_release", period=CLOCK_PERIOD_PS, pclk_shift=0, subbands_per_part=8):
    scenario = Scenario(name, 114, 6170 + pclk_shift, subbands_per_part,
                        "a request that stands at the core when rst_n rises: the fetch served during a "
                        "40-edge reset and a COMMIT that waits for its grid edge, each with a frame at "
                        "the third, fourth or fifth edge after the release and a stream after it",
                        period=period)
    subbands = scenario.subbands
    ready = boot(scenario)
    committed = Configuration(0, random_pattern(scenario), SHARP_FREQUENCY, SHARP_TIME)
    start = max(ready, configure(scenario, committed))
    scenario.idle_until(start)
    phase = drifting_phase(subbands)
    sender = Sender(scenario.rng, subbands, committed.pilot, phase, noise=1.0)
    scenario.send(3 * EPOCH_CYCLES + 10, sender, grid=start)

    # FETCH SERVED WHILE RST_N IS LOW
    grid = start
    for first_frame in (3, 4, 5):
        _, restart = long_core_reset(scenario, sender, grid, first_frame)
        scenario.send(3 * EPOCH_CYCLES + 21, sender, grid=restart)
        scenario.idle(DRAIN_CYCLES + 12)
        scenario.read(scenario.now, REJECTED_FRAMES)
        scenario.read(scenario.now, FRAME_ERRORS)
        grid = scenario.now
        scenario.send(2 * EPOCH_CYCLES + 30, sender, grid=grid)

    # COMMIT WAITING FOR ITS GRID EDGE
    # rst_n falls once the commit has surely reached the core and rises
    # before the grid edge that it waits for.
    for first_frame in (3, 4, 5):
        later = Configuration(0, random_pattern(scenario), WIDE_FREQUENCY if first_frame % 2 else SHARP_FREQUENCY,
                              SLOW_TIME if first_frame % 2 else SHARP_TIME)
        scenario.write_configuration(scenario.free_edge(), later)
        action, _ = scenario.place_commit(scenario.free_edge(), grid)
        landed = scenario.commit_window(action)[1]
        scenario.send_until(landed + 2, sender, grid=grid)
        scenario.send(4, sender, grid=grid, rst_n=0)
        scenario.idle(first_frame - 1)
        restart = scenario.now
        sender = Sender(scenario.rng, subbands, later.pilot, phase, noise=1.0)
        scenario.send(3 * EPOCH_CYCLES + 21, sender, grid=restart)
        scenario.idle(DRAIN_CYCLES + 12)
        scenario.read(scenario.now, REJECTED_FRAMES)
        scenario.read(scenario.now, STATUS)
        grid = scenario.now
        scenario.send(2 * EPOCH_CYCLES + 30, sender, grid=grid)
    scenario.idle(LATENCY_CYCLES + 20)
    return scenario


def build_apb_reset():
    scenario = Scenario("apb_reset", 107, 3330, 8,
                        "presetn low four pclk cycles in traffic and in idle: refused COMMIT, "
                        "reset values read and applied, counters zero until the snapshot")
    subbands = scenario.subbands
    ready = boot(scenario)
    committed = Configuration(0, 0, SHARP_FREQUENCY, STEP_TIME)
    start = max(ready, configure(scenario, committed))
    scenario.idle_until(start)
    sender = Sender(scenario.rng, subbands, 0, drifting_phase(subbands), noise=1.0)
    skip = {start + 2 * EPOCH_CYCLES}
    extra = {start + 3 * EPOCH_CYCLES + 1}
    scenario.read(start + 7 * EPOCH_CYCLES, FRAME_ERRORS)

    # APB RESET IN TRAFFIC
    grid = start + 9 * EPOCH_CYCLES
    reset = scenario.apb_reset_after(grid)
    edge = reset.edge
    release = scenario.release_edge(reset)
    scenario.commit(edge)
    # PENDING may already have fallen here in the fastest crossings; BUSY is read below.
    scenario.read(edge, STATUS, check=False)
    scenario.read(edge, CONTROL)
    scenario.read(edge, pilot_address(0))
    scenario.read(edge, frequency_address(0, 0))
    scenario.read(edge, time_address(2))
    scenario.read(edge, FRAME_ERRORS, check=False)
    # the automatic commit reaches the core before one of two grid edges
    scenario.allowed_open.append((grid - 3 * EPOCH_CYCLES + LATENCY_CYCLES,
                                  grid + 5 * EPOCH_CYCLES + LATENCY_CYCLES))
    scenario.read(release + 300, FRAME_ERRORS)
    scenario.read(release + 450, STATUS)
    scenario.write(scenario.free_edge(), STATUS, 2)
    scenario.read(scenario.free_edge(), STATUS)

    # handshake works again after the reset
    scenario.write_configuration(scenario.free_edge(), committed)
    _, change = scenario.place_commit(scenario.free_edge(), start)
    stop = change + 3 * EPOCH_CYCLES + 21
    scenario.send_until(stop, sender, grid=start, skip=skip, extra=extra)

    # APB RESET IN IDLE
    scenario.idle(LATENCY_CYCLES + 40)
    reset = scenario.apb_reset(scenario.now)
    release = scenario.release_edge(reset)
    # The first served transfer comes three pclk edges after release, when a
    # snapshot may already have landed, so only the later reads are checked.
    scenario.read(scenario.now, FRAME_ERRORS, check=False)
    scenario.read(scenario.now, REJECTED_FRAMES, check=False)
    scenario.read(release + 300, FRAME_ERRORS)
    scenario.read(release + 400, STATUS)
    begin = release + 120
    scenario.idle_until(begin)
    scenario.send(3 * EPOCH_CYCLES + 40, sender, grid=begin)
    scenario.idle(LATENCY_CYCLES + 20)
    return scenario


def build_both_resets():
    scenario = Scenario("both_resets", 108, 6640, 8,
                        "both resets together at minimum length, then each alone at other "
                        "offsets, first access after each, clean streams after")
    subbands = scenario.subbands
    ready = boot(scenario)
    committed = Configuration(0, 0, SHARP_FREQUENCY, SHARP_TIME)
    start = max(ready, configure(scenario, committed))
    scenario.idle_until(start)
    sender = Sender(scenario.rng, subbands, 0, drifting_phase(subbands), noise=1.0)

    # BOTH TOGETHER
    release = start + 5 * EPOCH_CYCLES + 23
    scenario.send_until(release - 4, sender, grid=start)
    reset = scenario.apb_reset(release - 5)
    scenario.read(release - 5, frequency_address(0, 1))
    scenario.read(release - 5, REJECTED_FRAMES, check=False)
    apb_release = scenario.release_edge(reset)
    scenario.send(4, sender, grid=start, rst_n=0)
    accepted = grid_after(start, max(release, apb_release + 100) + ACCEPT_AFTER)
    skip = set(range(release + REJECT_WINDOW, accepted))
    scenario.send_until(accepted, sender, grid=start, skip=skip, extra={release})
    scenario.read(release + 300, REJECTED_FRAMES)

    # APB RESET ALONE IN TRAFFIC
    reset = scenario.apb_reset_after(accepted + 2 * EPOCH_CYCLES, high=14)
    scenario.read(reset.edge, pilot_address(0))
    # PENDING may already have fallen here in the fastest crossings.
    scenario.read(reset.edge, STATUS, check=False)
    apb_release = scenario.release_edge(reset)
    scenario.read(apb_release + 450, STATUS)

    # CORE RESET ALONE IN TRAFFIC, AFTER A COMMIT
    committed = Configuration(0, 0, WIDE_FREQUENCY, SLOW_TIME)
    scenario.write_configuration(scenario.free_edge(), committed)
    _, change = scenario.place_commit(scenario.free_edge(), start)
    release = change + EPOCH_CYCLES + 45
    third = core_reset_in_traffic(scenario, sender, start, release, (0,))
    scenario.read(release + 260, REJECTED_FRAMES)
    scenario.read(release + 330, STATUS)
    stop = third + 4 * EPOCH_CYCLES + 13
    scenario.send_until(stop, sender, grid=start)

    # APB RESET ALONE IN DRAIN
    scenario.apb_reset(stop + 50)
    scenario.read(stop + 50, time_address(0))
    scenario.read(stop + 50, FRAME_ERRORS)
    begin = stop + 260
    scenario.idle_until(begin)

    # CORE RESET ALONE, NINE EDGES INTO AN EPOCH
    release = begin + 2 * EPOCH_CYCLES + 9
    fourth = core_reset_in_traffic(scenario, sender, begin, release, (0,))
    scenario.read(release + 260, REJECTED_FRAMES)
    scenario.send(3 * EPOCH_CYCLES + 30, sender, grid=fourth)
    scenario.idle(10)
    scenario.read(scenario.now, STATUS)
    scenario.read(scenario.now, FRAME_ERRORS)
    scenario.idle(LATENCY_CYCLES + 20)
    return scenario


def build_reset_sweep():
    scenario = Scenario("reset_sweep", 109, 9990, 8,
                        "COMMIT then presetn at each pclk cycle 0 to 7 after it, and rst_n at "
                        "each clk edge 0 to 40 after it, each followed by a four-symbol stream")
    subbands = scenario.subbands
    boot(scenario)
    first = Configuration(0, random_pattern(scenario), RESET_FREQUENCY, SLOW_TIME)
    second = Configuration(0, random_pattern(scenario), RESET_FREQUENCY, SHARP_TIME)
    drain_end = scenario.first_commit

    # APB RESET AFTER A COMMIT
    scenario.write_configuration(scenario.free_edge(0), second)
    for cycle in range(8):
        commit = scenario.commit_after(drain_end)
        if cycle == 0:
            reset = scenario.apb_reset(commit.edge)
        else:
            reset = scenario.apb_reset(scenario.edge_before_pclk(commit.end + cycle * APB_PERIOD_PS))
        assert reset.start == commit.end + cycle * APB_PERIOD_PS
        scenario.write_configuration(reset.edge, second if cycle % 2 else first)
        release = scenario.release_edge(reset)
        scenario.read(release + scenario.wait_edges(345), STATUS)
        begin = scenario.clocks.edge_after(reset.end + AUTOMATIC_COMMIT_PS) + 40
        scenario.idle_until(begin)
        sender = Sender(scenario.rng, subbands, 0, constant_phase(0.3 * cycle))
        scenario.send(4, sender, grid=begin)
        drain_end = scenario.now + DRAIN_CYCLES

    # CORE RESET AFTER A COMMIT
    for offset in range(41):
        configuration = scenario.shadow
        commit = scenario.commit_after(drain_end)
        # shadow writes for the next round go on while the handshake runs
        scenario.write_configuration(commit.edge, first if configuration == second else second)
        landing = scenario.clocks.edge_after(commit.end)
        scenario.idle_until(landing + offset)
        scenario.idle(4, rst_n=0)
        release = scenario.now
        scenario.read(release + scenario.wait_edges(330), STATUS)
        begin = release + ACCEPT_AFTER
        scenario.idle_until(begin)
        sender = Sender(scenario.rng, subbands, configuration.pilot, constant_phase(0.15 * offset))
        scenario.send(4, sender, grid=begin)
        drain_end = scenario.now + DRAIN_CYCLES
    scenario.idle_until(drain_end + 20)
    return scenario


def injection_edges(scenario, grid):
    """F action edges whose first affected clk edge falls where no history write can be.

    History writes of the pass at grid edge G lie between G + 5 and G + 60, so the
    first affected edge may be anywhere from G - 3 to G + 5.
    """
    clocks = scenario.clocks
    choices = []
    for edge in range(grid - 16, grid + 5):
        start = clocks.pclk_after(clocks.edge_time(edge))
        first = clocks.edge_after(start)
        clear = clocks.clear_of_edges(start, FAULT_CLEARANCE_PS)
        if clear and start > scenario.apb_free and -3 <= first - grid <= 5:
            choices.append((edge, first))
    return choices


def place_window(scenario, start_grid, stop_grid, accept):
    for (on, first), (off, last) in itertools.product(injection_edges(scenario, start_grid),
                                                      injection_edges(scenario, stop_grid)):
        if accept(last - first):
            return on, first, off, last
    return None


def split_writes(width):
    """Delay-line period for a window of `width` edges: a divisor of the writes per macro."""
    if width % 2:
        return None
    writes = width // 2
    for flips in (4, 5, 3, 6, 2, 7, 8):
        if writes % flips == 0:
            return writes // flips
    return None


def history_flips(subbands, first_epoch, last_epoch, period):
    if not period:
        return []
    # slots 0 and 1 sit in the first macro of the pair, 2 and 3 in the second
    writes = {0: [], 1: []}
    for epoch in range(first_epoch, last_epoch):
        writes[(epoch % 4) // 2].extend([epoch] * subbands)
    flips = []
    for macro_writes in writes.values():
        assert len(macro_writes) % period == 0
        flips.extend(macro_writes[period - 1::period])
    return flips


def fault_window(scenario, start, injected, first_epoch, last_epoch, delay_line, history_period,
                 stretches=WINDOW_SHIFTS):
    """Parity faults over whole epochs of the stream on grid `start`; returns the last epoch.

    `injected` holds the running delay-line and history flip counts that the C action checks.
    """
    subbands = scenario.subbands

    def grid(epoch):
        return start + EPOCH_CYCLES * epoch

    if delay_line == "split":
        accept = lambda width: split_writes(width) is not None
    elif delay_line:
        accept = lambda width: width % 2 == 0
    else:
        accept = lambda width: True
    for shift, stretch in itertools.product(range(WINDOW_SHIFTS), range(stretches)):
        placed = place_window(scenario, grid(first_epoch + shift),
                              grid(last_epoch + shift + stretch), accept)
        if placed:
            first_epoch += shift
            last_epoch += shift + stretch
            break
    else:
        raise CaseError(f"{scenario.name}: no injection window from epoch {first_epoch}")
    on, first, off, last = placed
    period = split_writes(last - first) if delay_line == "split" else int(delay_line)
    scenario.inject(on, period, history_period)
    close_faults(scenario, start, injected, (first_epoch, first, period, history_period), last_epoch, off, last)
    return last_epoch


def close_faults(scenario, start, injected, opened, last_epoch, off, last):
    """Fault bookkeeping of a window opened as `opened`, and its closing and check actions."""
    first_epoch, first, period, history_period = opened
    subbands = scenario.subbands
    if period:
        writes = (last - first) // 2
        for flip in range(writes // period):
            scenario.delay_line_faults[first + 2 * period * (flip + 1) - 1] += subbands
        injected[0] += subbands * (writes // period)
    flips = history_flips(subbands, first_epoch, last_epoch, history_period)
    for epoch in flips:
        scenario.history_faults[start + EPOCH_CYCLES * epoch] += 1
    injected[1] += len(flips)
    scenario.inject(off, 0, 0)
    scenario.check_injected(off + 12, *injected)


class OpenFaults:
    """A fault window that stays open while other APB actions run.

    It opens and closes near grid edges as `fault_window` does, with a whole
    number of delay-line periods.
    """

    def __init__(self, scenario, start, injected, epoch, period, history_period):
        self.scenario = scenario
        self.start = start
        self.injected = injected
        for shift in range(WINDOW_SHIFTS):
            choices = injection_edges(scenario, start + EPOCH_CYCLES * (epoch + shift))
            if choices:
                on, first = choices[0]
                break
        else:
            raise CaseError(f"{scenario.name}: no injection start from epoch {epoch}")
        self.opened = (epoch + shift, first, period, history_period)
        scenario.inject(on, period, history_period)

    def close(self, epoch):
        _, first, period, _ = self.opened
        for shift in range(WINDOW_SHIFTS):
            for off, last in injection_edges(self.scenario, self.start + EPOCH_CYCLES * (epoch + shift)):
                if (last - first) % (2 * period) == 0:
                    close_faults(self.scenario, self.start, self.injected, self.opened, epoch + shift, off, last)
                    return epoch + shift
        raise CaseError(f"{self.scenario.name}: no injection stop from epoch {epoch}")


def build_parity():
    scenario = Scenario("parity", 110, 5170, 8,
                        "parity bits inverted in delay-line and history writes inside a stream, "
                        "counters against the injected counts, no count from random start contents")
    subbands = scenario.subbands
    ready = boot(scenario)
    configuration = Configuration(0, random_pattern(scenario), SHARP_FREQUENCY, SHARP_TIME)
    start = max(ready, configure(scenario, configuration))
    scenario.idle_until(start)
    sender = Sender(scenario.rng, subbands, configuration.pilot, drifting_phase(subbands), noise=1.0)
    injected = [0, 0]

    def grid(epoch):
        return start + EPOCH_CYCLES * epoch

    window = functools.partial(fault_window, scenario, start, injected)

    scenario.read(grid(3), PARITY_ERRORS)
    scenario.read(grid(3), HISTORY_ERRORS)

    # eight epochs, a few flips in every macro
    end = window(4, 12, "split", 32)
    scenario.read(grid(end + 7), PARITY_ERRORS)
    scenario.read(grid(end + 7), HISTORY_ERRORS)

    # every write inverted for four epochs
    end = window(end + 8, end + 12, 1, 1)
    scenario.read(grid(end + 7), PARITY_ERRORS)
    scenario.read(grid(end + 7), HISTORY_ERRORS)

    # History alone over the last two epochs. Their slots are used only by the
    # passes left in the stream, the final pass included.
    last_epoch = window(end + 8, end + 10, 0, 1, stretches=1) - 1
    scenario.send_until(grid(last_epoch) + 30, sender, grid=start)
    scenario.idle(LATENCY_CYCLES + 20)
    scenario.read(grid(last_epoch + 5), PARITY_ERRORS)
    scenario.read(grid(last_epoch + 5), HISTORY_ERRORS)

    # a second stream uses only words and slots that it wrote itself
    begin = scenario.now + 40
    scenario.idle_until(begin)
    scenario.send(5 * EPOCH_CYCLES + 20, sender, grid=begin)
    scenario.idle(LATENCY_CYCLES + 20)
    scenario.read(scenario.now - 10, PARITY_ERRORS)
    scenario.read(scenario.now - 10, HISTORY_ERRORS)
    scenario.idle(40)
    return scenario


# COUNTER CLEAR CASES

def clear_window(scenario, action):
    """First and last clk edge at which a COUNTER_CLEAR write may be applied."""
    after = scenario.clocks.edge_after(action.end)
    return after + CLEAR_EDGES[0] - 1, after + CLEAR_EDGES[1] - 1


def cleared_first(index):
    address = COUNTER_ADDRESSES[index]
    return [address] + [other for other in COUNTER_ADDRESSES if other != address]


def read_at_bound(scenario, clear, addresses):
    """Reads from the 17th pclk edge after the clear's write on, the first one at that edge."""
    bound = clear.end + CLEAR_READ_CYCLES * APB_PERIOD_PS
    edge = scenario.edge_before_pclk(bound - APB_PERIOD_PS)
    reads = [scenario.read(edge, address) for address in addresses]
    assert reads[0].start + APB_PERIOD_PS == bound, (scenario.name, clear)
    return reads


class Traffic:
    """One stream on a fixed grid, with its misplaced and missing frames."""

    def __init__(self, scenario, sender, start):
        self.scenario = scenario
        self.sender = sender
        self.start = start
        self.extra = set()
        self.skip = set()

    def grid(self, epoch):
        return self.start + EPOCH_CYCLES * epoch

    def epoch_after(self, edge):
        return (edge - self.start) // EPOCH_CYCLES + 1

    def misplaced(self, *edges):
        for edge in edges:
            self.extra.add(edge + 1 if (edge - self.start) % EPOCH_CYCLES == 0 else edge)

    def missing(self, *epochs):
        self.skip.update(self.grid(epoch) for epoch in epochs)

    def send_until(self, edge):
        self.scenario.send_until(edge, self.sender, grid=self.start, skip=self.skip, extra=self.extra)


def quiet_reads(scenario, traffic, epochs=7):
    """Counter reads late enough after the last fault window that every count has settled."""
    read_counters(scenario, max(scenario.free_edge(), traffic.grid(epochs)))


def build_counter_clear(name="counter_clear", period=CLOCK_PERIOD_PS, pclk_shift=0):
    scenario = Scenario(name, 113, 4470 + pclk_shift, 8,
                        "COUNTER_CLEAR in traffic: each counter alone and all four, writes that clear "
                        "nothing, events in the clear's cycle, back-to-back clears, reads up to the read "
                        "bound, a saturated counter cleared", counter_sets=True, period=period)
    subbands = scenario.subbands
    ready = boot(scenario)
    configuration = Configuration(0, random_pattern(scenario), SHARP_FREQUENCY, SLOW_TIME)
    start = max(ready, configure(scenario, configuration))
    scenario.read(scenario.free_edge(), COUNTER_CLEAR)
    scenario.idle_until(start)
    sender = Sender(scenario.rng, subbands, configuration.pilot, drifting_phase(subbands), noise=1.0)

    # REJECTED FRAMES ALONE
    # A short stream, then frames through its drain and a clear among them.
    # The frames around the clear's window put one in its cycle.
    traffic = Traffic(scenario, sender, start)
    traffic.misplaced(traffic.grid(1) + 30)
    stop = traffic.grid(2) + 50
    traffic.send_until(stop)
    scenario.idle(3)
    scenario.send(24, sender, extra=set(range(scenario.now, scenario.now + 24)))
    clear = scenario.clear_counters(stop + 90, 1 << REJECTED)
    first, last = clear_window(scenario, clear)
    assert last + 5 < stop + DRAIN_CYCLES
    scenario.idle_until(first - 12)
    scenario.send(last + 5 - scenario.now, sender, extra=set(range(first - 12, last + 5)))
    read_at_bound(scenario, clear, cleared_first(REJECTED))
    scenario.idle_until(stop + DRAIN_CYCLES + 20)

    # SATURATION
    # Every delay-line write is inverted for 70 epochs, which overflows
    # PARITY_ERRORS, while the frame counter is cleared in the ways below.
    begin = max(scenario.now, scenario.free_edge()) + 40
    scenario.idle_until(begin)
    traffic = Traffic(scenario, sender, begin)
    grid = traffic.grid
    injected = [0, 0]
    traffic.missing(4, 11)
    traffic.misplaced(grid(1) + 17, grid(3) + 40)
    saturation = OpenFaults(scenario, begin, injected, 2, 1, 16)
    saturated = saturation.opened[0] + 70

    # FRAME ERRORS ALONE
    # Upper data bits are random.
    edge = max(grid(5), scenario.free_edge())
    clear = scenario.clear_counters(edge, with_upper_bits(scenario, 1 << FRAME, CLEAR_MASK))
    first, last = clear_window(scenario, clear)
    traffic.misplaced(last + 3)
    read_at_bound(scenario, clear, [FRAME_ERRORS, REJECTED_FRAMES])

    # SECOND CLEAR WHILE THE FIRST CROSSES, OTHER BITS
    # The frame between the two clears stays.
    edge = scenario.free_edge() + 30
    first_clear = scenario.clear_counters(edge, 1 << FRAME)
    second_clear = scenario.clear_counters(edge, 1 << REJECTED)
    assert second_clear.end == first_clear.end + 2 * APB_PERIOD_PS
    traffic.misplaced(clear_window(scenario, first_clear)[1] + 6)
    read_at_bound(scenario, second_clear, [REJECTED_FRAMES, FRAME_ERRORS])

    # WRITES THAT CLEAR NOTHING
    # Other registers take writes with low bits set while the counters are in use.
    edge = scenario.free_edge() + 30
    scenario.clear_counters(edge, 0)
    scenario.clear_counters(edge, 0xFFFFFFF0)
    scenario.read(edge, COUNTER_CLEAR)
    # LOCK stays clear, so that the configuration below is committed
    scenario.write(edge, CONTROL, 0xFFFFFFFC)
    scenario.write(edge, STATUS, 0xF)
    changed = Configuration(0, configuration.pilot, SHARP_FREQUENCY, ODD_TIME)
    scenario.write_configuration(edge, changed)
    _, applied = scenario.place_commit(scenario.free_edge(), begin)
    traffic.misplaced(applied + 20)
    scenario.read(applied + 2 * EPOCH_CYCLES, FRAME_ERRORS)
    scenario.read(scenario.free_edge(), CONTROL)
    scenario.read(scenario.free_edge(), time_address(1))
    scenario.read(applied + scenario.wait_edges(300), STATUS)

    # EVENTS IN THE CLEAR'S CYCLE
    # A misplaced frame at every edge around the window, so that one always
    # meets the clear.
    clear = scenario.clear_counters(scenario.free_edge() + 20, 1 << FRAME)
    first, last = clear_window(scenario, clear)
    traffic.misplaced(*range(first - 12, last + 5))
    read_at_bound(scenario, clear, [FRAME_ERRORS])

    # SECOND CLEAR WHILE THE FIRST CROSSES, SAME BITS
    # Frames between the two clears go with the second.
    edge = scenario.free_edge() + 30
    first_clear = scenario.clear_counters(edge, 1 << FRAME)
    second_clear = scenario.clear_counters(edge, with_upper_bits(scenario, 1 << FRAME, CLEAR_MASK))
    _, last = clear_window(scenario, first_clear)
    first, last_second = clear_window(scenario, second_clear)
    traffic.misplaced(last + 2, last + 9, first - 5, last_second + 3)
    read_at_bound(scenario, second_clear, [FRAME_ERRORS])

    # READS UP TO THE BOUND
    # Nine reads follow each clear back to back, the last at the 17th pclk
    # edge, so that reads before the bound see the old count or the new one.
    # Each clear lands 1.5 pclk cycles later against the snapshot loop, and a
    # frame comes at the clear's window each time.
    for step in range(6):
        edge = scenario.free_edge()
        traffic.misplaced(*range(edge + 2, edge + 10, 2))
        clear = scenario.clear_counters(edge + 20 + 16 * step, 1 << FRAME)
        first, last = clear_window(scenario, clear)
        traffic.misplaced(first - step % 3, last + 3)
        reads = [scenario.read(clear.edge, FRAME_ERRORS) for _ in range(9)]
        assert reads[-1].start == clear.end + (CLEAR_READ_CYCLES - 1) * APB_PERIOD_PS
    # the clears above take more edges at a faster clk, and the window outlasts them
    saturated = max(saturated, traffic.epoch_after(scenario.free_edge()))

    # SATURATED COUNTER ALONE
    # PARITY_ERRORS is read while the last inverted symbols still leave.
    end = saturation.close(saturated)
    scenario.read(scenario.free_edge() + 60, PARITY_ERRORS)
    read_counters(scenario, grid(end + 6))

    # PARITY AND HISTORY ERRORS ALONE
    # HISTORY_ERRORS is cleared at byte address 0x112. Reads of the cleared
    # counter fill the time up to the bound.
    edge = scenario.free_edge()
    for index, address in ((PARITY, COUNTER_CLEAR), (HISTORY, COUNTER_CLEAR | 2)):
        clear = scenario.write(edge, address, with_upper_bits(scenario, 1 << index, CLEAR_MASK))
        for _ in range(CLEAR_READ_CYCLES // 2):
            scenario.read(edge, COUNTER_ADDRESSES[index])
        read_at_bound(scenario, clear, cleared_first(index))
        edge = scenario.free_edge() + 20
        traffic.misplaced(edge - 10)

    # COUNTING AGAIN FROM ZERO
    epoch = traffic.epoch_after(scenario.free_edge())
    end = fault_window(scenario, begin, injected, epoch + 1, epoch + 4, "split", 16)
    read_counters(scenario, grid(end + 6))

    # ALL FOUR AT ONCE
    # In the drain of the stream, after a few rejected frames.
    stop = scenario.free_edge() + 20
    traffic.send_until(stop)
    scenario.idle(10)
    scenario.send(5, sender, extra=set(range(scenario.now, scenario.now + 5, 2)))
    read_counters(scenario, stop + 190)
    clear = scenario.clear_counters(scenario.free_edge(), 0xF)
    read_at_bound(scenario, clear, COUNTER_ADDRESSES)
    scenario.read(scenario.free_edge(), COUNTER_CLEAR)
    scenario.idle_until(max(scenario.now, scenario.free_edge()) + 20)
    read_counters(scenario, scenario.now)
    scenario.read(scenario.now, STATUS)
    scenario.idle(40)
    return scenario


def build_clear_resets(name="clear_resets", period=CLOCK_PERIOD_PS, pclk_shift=0):
    scenario = Scenario(name, 114, 7230 + pclk_shift, 8,
                        "COUNTER_CLEAR against the resets: a clear while rst_n is low, rst_n falling "
                        "and rising while a clear crosses, presetn after a clear, both resets at minimum "
                        "length, a clear first after each reset, a clear, a shadow write, a COMMIT and "
                        "a read at the second pclk edge after presetn rises", counter_sets=True,
                        period=period)
    subbands = scenario.subbands
    ready = boot(scenario)
    committed = Configuration(0, random_pattern(scenario), WIDE_FREQUENCY, SHARP_TIME)
    start = max(ready, configure(scenario, committed))
    scenario.idle_until(start)
    sender = Sender(scenario.rng, subbands, committed.pilot, drifting_phase(subbands), noise=1.0)
    traffic = Traffic(scenario, sender, start)
    grid = traffic.grid
    traffic.misplaced(grid(1) + 20, grid(2) + 7)
    traffic.missing(3)

    def clear_in_reset(edge, before, length, frames_after=(0, 3, 7)):
        """A clear whose window starts `before` edges after rst_n falls; returns the grid after."""
        clear = scenario.clear_counters(edge, 0xF)
        first, _ = clear_window(scenario, clear)
        release = first - before + length
        traffic.send_until(release - length)
        return core_reset_in_traffic(scenario, sender, start, release, frames_after, length), release

    # CLEAR WHILE RST_N IS LOW
    # rst_n is low for twelve edges around the whole window, and the frames
    # rejected after release all count.
    read_counters(scenario, grid(5))
    accepted, release = clear_in_reset(grid(6), 5, 12)
    read_counters(scenario, release + 260)
    traffic.misplaced(accepted + 70, accepted + 100)

    # RST_N FALLS WHILE A CLEAR CROSSES
    # rst_n falls two edges before the window and stays low through it.
    accepted, release = clear_in_reset(scenario.free_edge() + 20, 2, 4)
    read_counters(scenario, release + 260)
    traffic.misplaced(accepted + 70)

    # RST_N RISES WHILE A CLEAR CROSSES
    # The window holds the first two edges after release, so the frames
    # there may go either way and those after it count.
    accepted, release = clear_in_reset(scenario.free_edge() + 20, 4, 4, (0, 1, 5, 7))
    read_counters(scenario, release + 260)

    # CLEAR FIRST AFTER A CORE RESET
    # The write's access phase is sampled at the first pclk edge after rst_n
    # rises, once early in that pclk cycle and once late, where the frames
    # rejected after release come before the clear.
    for late in (False, True):
        traffic.misplaced(accepted + 40)
        release = scenario.free_edge() + 2 * EPOCH_CYCLES
        while True:
            rise = scenario.clocks.edge_time(release - 1) + scenario.clocks.period // 4
            access = scenario.clocks.pclk_after(rise)
            if (access - rise > 7 * scenario.clocks.period) == late:
                break
            release += 1
        scenario.read(release - 120, FRAME_ERRORS)
        clear = scenario.write(scenario.edge_before_pclk(access - 2 * APB_PERIOD_PS), COUNTER_CLEAR,
                               (1 << REJECTED) | (1 << FRAME))
        assert clear.end == access, (clear, access)
        accepted = core_reset_in_traffic(scenario, sender, start, release, (0, 3) if late else (0, 5, 7))
        read_counters(scenario, release + 260)

    # PRESETN WHILE A CLEAR CROSSES
    # Parity faults first give every counter a count. In the drain of the
    # stream, presetn falls a quarter cycle after the write. The clear still
    # applies and the APB reset starts none.
    traffic.misplaced(accepted + 30, accepted + 90)
    epoch = traffic.epoch_after(accepted)
    end = fault_window(scenario, start, [0, 0], epoch, epoch + 3, "split", 16)
    stop = grid(end + 7) + 10
    traffic.send_until(stop)
    read_counters(scenario, stop - 20)
    scenario.idle(5)
    scenario.send(4, sender, extra={scenario.now, scenario.now + 2})
    clear = scenario.clear_counters(stop + 40, 1 << REJECTED)
    reset = scenario.apb_reset(clear.edge)
    assert reset.start == clear.end
    first, last = clear_window(scenario, clear)
    scenario.idle_until(last + 5)
    scenario.send(4, sender, extra={last + 5, last + 8})
    scenario.idle_until(stop + DRAIN_CYCLES + 20)
    read_counters(scenario, scenario.release_edge(reset) + scenario.wait_edges(250))
    # the automatic commit waits for the end of the drain
    scenario.read(stop + DRAIN_CYCLES + scenario.wait_edges(300), STATUS)
    scenario.read(scenario.free_edge(), time_address(0))

    # TRANSFERS WHILE PRESETN IS LOW
    # Clears written while presetn is low and with the setup phase at the
    # first pclk edge after it rises are not served. Reads there give zero,
    # and the read after them, the first one served, a reset value.
    pulse = scenario.apb_reset_under_transfers(scenario.free_edge())
    scenario.clear_counters(pulse.edge, 0xF)
    scenario.read(pulse.edge, time_address(1))
    scenario.clear_counters(pulse.edge, 0xF)
    served = scenario.read(pulse.edge, time_address(1))
    assert served.start + APB_PERIOD_PS == pulse.end + 3 * APB_PERIOD_PS
    read_counters(scenario, scenario.release_edge(pulse) + scenario.wait_edges(250))
    scenario.read(scenario.free_edge(), STATUS)

    # CLEAR IN THE FIRST SERVED TRANSFER AFTER AN APB RESET
    begin = max(scenario.now, scenario.free_edge()) + 20
    scenario.idle_until(begin)
    traffic = Traffic(scenario, Sender(scenario.rng, subbands, 0, drifting_phase(subbands), noise=1.0), begin)
    traffic.misplaced(traffic.grid(1) + 9)
    stop = traffic.grid(2) + 30
    traffic.send_until(stop)
    scenario.idle(5)
    scenario.send(4, sender, extra={scenario.now + 1, scenario.now + 3})
    reset = scenario.apb_reset(stop + 20)
    clear = scenario.clear_counters(stop + 20, 1 << REJECTED)
    assert clear.start == reset.end + 2 * APB_PERIOD_PS
    first, last = clear_window(scenario, clear)
    scenario.idle_until(last + 5)
    scenario.send(4, sender, extra={last + 5, last + 7})
    scenario.idle_until(stop + DRAIN_CYCLES + 20)
    read_counters(scenario, scenario.release_edge(reset) + scenario.wait_edges(250))
    scenario.read(stop + DRAIN_CYCLES + scenario.wait_edges(300), STATUS)

    # CORE RESET WITHOUT A CLEAR
    # Every counter holds a count, and the reset alone takes all four to zero.
    release = max(scenario.now, scenario.free_edge()) + 40
    scenario.idle_until(release - 4)
    scenario.idle(4, rst_n=0)
    scenario.send(4, sender, extra={release, release + 3})
    read_counters(scenario, release + 260)

    # BOTH RESETS AT MINIMUM LENGTH WHILE A CLEAR CROSSES
    # presetn falls a quarter cycle after the write and rst_n two edges
    # before the window, each for its minimum length.
    begin = max(scenario.now, scenario.free_edge()) + 20
    scenario.idle_until(begin)
    traffic = Traffic(scenario, traffic.sender, begin)
    traffic.misplaced(traffic.grid(1) + 33)
    clear = scenario.clear_counters(traffic.grid(3), 0xF)
    reset = scenario.apb_reset(clear.edge)
    first, last = clear_window(scenario, clear)
    release = first + 2
    traffic.send_until(release - 4)
    scenario.send(4, traffic.sender, grid=begin, rst_n=0)
    accepted = grid_after(begin, max(release, scenario.release_edge(reset) + 100) + ACCEPT_AFTER)
    skip = set(range(release + REJECT_WINDOW, accepted))
    scenario.send_until(accepted, traffic.sender, grid=begin, skip=skip, extra={release, release + 4})
    read_counters(scenario, max(release, scenario.release_edge(reset)) + scenario.wait_edges(260))
    scenario.read(scenario.free_edge(), STATUS)
    traffic.start = accepted
    traffic.misplaced(accepted + 50)
    traffic.send_until(accepted + 3 * EPOCH_CYCLES + 20)
    scenario.idle(LATENCY_CYCLES + 20)
    read_counters(scenario, max(scenario.now - 10, scenario.free_edge()))

    # TRANSFERS AT THE SECOND PCLK EDGE AFTER PRESETN RISES
    # Each of four pulses in idle has one transfer whose setup phase is
    # sampled at the second edge, where only the access phase is served. A
    # clear of REJECTED_FRAMES and a TIME_1 write take effect. A COMMIT is
    # ignored with pslverr low, where a served one would be refused and set
    # BUSY. A read gives zero, and the same read right after it the reset value.
    def second_edge():
        scenario.idle_until(max(scenario.now, scenario.free_edge()) + 20)
        pulse = scenario.apb_reset_under_transfers(scenario.now)
        edge = scenario.edge_before_pclk(pulse.end + (ACCESS_SERVED_EDGE - 1) * APB_PERIOD_PS)
        return pulse, edge

    def settle(pulse):
        read_counters(scenario, scenario.release_edge(pulse) + scenario.wait_edges(250))
        scenario.read(scenario.release_edge(pulse) + scenario.wait_edges(300), STATUS)
        scenario.idle_until(scenario.free_edge())

    pulse, edge = second_edge()
    clear = scenario.clear_counters(edge, 1 << REJECTED)
    assert clear.start + APB_PERIOD_PS == pulse.end + ACCESS_SERVED_EDGE * APB_PERIOD_PS
    settle(pulse)

    pulse, edge = second_edge()
    taps = list(Configuration().time)
    taps[1] = ODD_TIME[1]
    scenario.write_configuration(edge, Configuration(time=tuple(taps)))
    scenario.read(edge, time_address(1))
    settle(pulse)

    pulse, edge = second_edge()
    scenario.commit(edge)
    settle(pulse)

    pulse, edge = second_edge()
    scenario.read(edge, time_address(1))
    scenario.read(edge, time_address(1))
    settle(pulse)
    scenario.idle(120)
    return scenario


# REGISTER LOCK
# From release 1.7 CONTROL bit 1 locks the pilots, the coefficients and COMMIT
# until the next APB reset. The unmapped words include aliases of locked words
# that differ only in the upper address bits (0x101 to 0x333).
UNMAPPED_WORDS = (0x003, 0x006, 0x00F, 0x029, 0x02F, 0x034, 0x03F, 0x045, 0x046, 0x0FF, 0x3FF,
                  0x101, 0x104, 0x128, 0x210, 0x333)


def build_lock(name="lock", period=CLOCK_PERIOD_PS, pclk_shift=0):
    scenario = Scenario(name, 115, 6180 + pclk_shift, 8,
                        "LOCK set in a drain while a commit waits, a locked COMMIT in the next access "
                        "and while pending, BUSY cleared while locked, every pilot, frequency and time "
                        "word and COMMIT written while locked and read back, BYPASS written, CONTROL "
                        "written with bit 1 clear, COUNTER_CLEAR, counters and unmapped words while "
                        "locked, a core reset that keeps LOCK, an APB reset in traffic that clears it "
                        "with a write in the first served transfer, LOCK set at the second pclk edge "
                        "after presetn rises", period=period)
    lock_steps(scenario, boot(scenario))
    return scenario


def lock_steps(scenario, ready):
    """The register lock's steps from `ready`, an edge at which the block is out of both resets."""
    subbands = scenario.subbands
    registers = RegisterFile(subbands)
    locked = sorted(registers.locked - {COMMIT})
    committed = Configuration(0, random_pattern(scenario), SHARP_FREQUENCY, SHARP_TIME)
    start = max(ready, configure(scenario, committed))
    scenario.idle_until(start)
    phase = drifting_phase(subbands)
    sender = Sender(scenario.rng, subbands, committed.pilot, phase, noise=1.0)

    def flipped(address, value):
        return with_upper_bits(scenario, ~value, registers.masks[address])

    # LOCK WHILE A COMMIT WAITS FOR THE END OF A DRAIN
    # The reset values are committed in the drain and stay pending until it
    # ends. A second COMMIT is refused and sets BUSY. LOCK is set, the next
    # access is a locked COMMIT, BUSY is cleared, and a locked COMMIT while the
    # commit is pending leaves BUSY clear.
    traffic = Traffic(scenario, sender, start)
    traffic.misplaced(traffic.grid(1) + 20, traffic.grid(2) + 41)
    scenario.write_configuration(scenario.free_edge(), Configuration())
    stop = traffic.grid(max(3, traffic.epoch_after(scenario.free_edge()))) + 37
    traffic.send_until(stop)
    scenario.commit(stop + 1)
    scenario.commit(stop + 1)
    scenario.write(stop + 1, CONTROL, LOCK_BIT)
    scenario.commit(stop + 1)
    scenario.write(stop + 1, STATUS, 2)
    scenario.commit(stop + 1)
    status = scenario.read(stop + 1, STATUS)
    assert status.end < scenario.clocks.edge_time(stop + DRAIN_CYCLES), "the drain ends before the last read"

    # LOCKED WRITES
    # Every field bit of each locked register is written inverted, and each
    # reads back as it was. COMMIT is refused whether the shadow BYPASS is
    # set or not, and PENDING stays low.
    edge = stop + DRAIN_CYCLES + scenario.wait_edges(300)
    scenario.idle_until(edge)
    scenario.read(edge, CONTROL)
    scenario.read(edge, STATUS)
    reset_values = Configuration().registers(subbands)
    for address in locked:
        if address == time_address(0):
            scenario.write(edge, address | 3, flipped(address, reset_values[address]))
            scenario.read(edge, address | 1)
        else:
            scenario.write(edge, address, flipped(address, reset_values[address]))
            scenario.read(edge, address)
    scenario.commit(edge)
    scenario.read(edge, COMMIT)
    scenario.read(edge, STATUS)
    scenario.write(edge, CONTROL, with_upper_bits(scenario, 1, 1) & ~LOCK_BIT)
    scenario.read(edge, CONTROL)
    scenario.commit(edge)
    scenario.read(edge, COMMIT)
    scenario.read(edge, STATUS)

    # WHAT LOCK LEAVES ALONE
    # Unmapped words inside and beside the locked ranges, the counters,
    # COUNTER_CLEAR, STATUS and CONTROL with bit 1 clear.
    for word in UNMAPPED_WORDS:
        scenario.write(edge, 4 * word, 0xFFFFFFFF)
        scenario.read(edge, 4 * word)
    scenario.read(edge, FRAME_ERRORS)
    scenario.write(edge, FRAME_ERRORS, 0xFFFFFFFF)
    scenario.write(edge, STATUS, 0xFFFFFFFF)
    scenario.read(edge, STATUS)
    clear = scenario.clear_counters(edge, 0xF)
    scenario.read(edge, COUNTER_CLEAR)
    scenario.write(edge, CONTROL, 0)
    scenario.read(edge, CONTROL)
    scenario.read(scenario.release_edge(clear) + scenario.wait_edges(260), FRAME_ERRORS)

    # CORE RESET WHILE LOCKED
    # rst_n low in traffic for longer than a pclk cycle, so that the APB side
    # sees the core in reset at one of its edges. LOCK stays, and the stream
    # after the copy runs on the set committed in the drain.
    begin = max(scenario.now, scenario.free_edge()) + 20
    scenario.idle_until(begin)
    sender = Sender(scenario.rng, subbands, 0, phase, noise=1.0)
    release = begin + 2 * EPOCH_CYCLES + 30
    accepted = core_reset_in_traffic(scenario, sender, begin, release, (0, 4), length=16)
    scenario.read(release + 40, CONTROL)
    scenario.write(release + 40, time_address(2), flipped(time_address(2), reset_values[time_address(2)]))
    scenario.read(release + 40, time_address(2))
    scenario.read(release + 40, FRAME_ERRORS)
    scenario.read(release + 40, COMMIT)

    # APB RESET IN TRAFFIC
    # The reset values are the set already applied, so the automatic commit
    # leaves the stream as it was. The first served transfer writes a pilot.
    traffic = Traffic(scenario, sender, begin)
    traffic.send_until(accepted + 2 * EPOCH_CYCLES + 10)
    reset = scenario.apb_reset(scenario.now)
    pilot = flipped(pilot_address(1), 0)
    write = scenario.write(reset.edge, pilot_address(1), pilot)
    assert write.start + APB_PERIOD_PS == reset.end + SETUP_SERVED_EDGE * APB_PERIOD_PS
    scenario.read(reset.edge, CONTROL)
    scenario.read(reset.edge, pilot_address(1))
    scenario.write(reset.edge, frequency_address(4, 2), 0x155)
    scenario.read(reset.edge, frequency_address(4, 2))
    stop = accepted + 6 * EPOCH_CYCLES + 21
    traffic.send_until(stop)
    # the automatic commit waits for a grid edge
    scenario.read(scenario.release_edge(reset) + scenario.wait_edges(450), STATUS)

    # LOCK AT THE SECOND PCLK EDGE AFTER PRESETN RISES
    # Only the access phase is served there, and CONTROL loads at it, so LOCK
    # is set and the next access is refused.
    scenario.idle_until(max(stop + DRAIN_CYCLES + 20, scenario.free_edge()))
    pulse = scenario.apb_reset_under_transfers(scenario.now)
    edge = scenario.edge_before_pclk(pulse.end + (ACCESS_SERVED_EDGE - 1) * APB_PERIOD_PS)
    action = scenario.write(edge, CONTROL, LOCK_BIT)
    assert action.start + APB_PERIOD_PS == pulse.end + ACCESS_SERVED_EDGE * APB_PERIOD_PS
    scenario.write(edge, pilot_address(0), flipped(pilot_address(0), 0))
    scenario.read(edge, CONTROL)
    scenario.read(edge, pilot_address(0))
    scenario.read(scenario.release_edge(pulse) + scenario.wait_edges(400), STATUS)
    scenario.commit(scenario.free_edge())
    scenario.read(scenario.free_edge(), STATUS)
    scenario.idle_until(scenario.free_edge() + 40)


def build_n6_workload():
    return build_workload("n6_workload", 111, 6, 400)


def build_n10_workload():
    return build_workload("n10_workload", 112, 10, 400)


# CLAMP EDGES
# Target ranges of the rounded derotated value before the clamp, and the
# fewest hits of each reported range that every subband and component must see.
# A bypass symbol reaches the clamp as it is.
CLAMP_TARGETS = ((125, 125), (126, 126), (127, 127), (128, 128), (129, 1 << 20),
                 (-125, -125), (-126, -126), (-127, -127), (-128, -128), (-129, -129), (-(1 << 20), -130))
CLAMP_REPORT = (("125", 125, 125), ("126", 126, 126), ("127", 127, 127), ("128", 128, 128),
                ("above 128", 129, 1 << 20), ("-125", -125, -125), ("-126", -126, -126),
                ("-127", -127, -127), ("-128", -128, -128), ("-129", -129, -129),
                ("below -129", -(1 << 20), -130))
# In bypass the stage-204 register also takes each value that differs from
# -128 in one of bits 1 to 6 or in the sign, where a miswired input of the
# layout ECO's bit-0 edit shows.
BYPASS_LEVELS = (-128, -127, 127, -126, -124, -120, -112, -96, -64, 0)
BYPASS_REPORT = tuple((str(level), level, level) for level in BYPASS_LEVELS)
CLAMP_MINIMUM = 10
CLAMP_AMPLITUDE = 65


def rounded_derotation(symbol_i, symbol_q, phasor_i, phasor_q):
    """The derotator's two rounded components before the clamp."""
    return (round_shift(symbol_i * phasor_i + symbol_q * phasor_q, DEROTATION_SHIFT),
            round_shift(symbol_q * phasor_i - symbol_i * phasor_q, DEROTATION_SHIFT))


def steady_phasor(configuration, pilot_i, pilot_q):
    """Phasor of every symbol of a stream whose pilots are all the same.

    Every filtered phasor of such a stream is equal, so the surface points and
    the interpolated phasors between them equal the time pass of four copies.
    """
    a, b = pilot_signs(configuration.pilot, len(pilot_i))
    filtered = frequency_pass(*remove_pilot(pilot_i, pilot_q, a, b), configuration.frequency)
    return time_pass(filtered, filtered, filtered, filtered, configuration.time)


@functools.lru_cache(maxsize=None)
def clamp_edge_symbols(phasor_i, phasor_q):
    """Every symbol, and for each component the indices of those in each reachable target range."""
    symbol_i, symbol_q = (grid.ravel() for grid in np.meshgrid(np.arange(-128, 128), np.arange(-128, 128),
                                                                indexing="ij"))
    pools = []
    for value in rounded_derotation(symbol_i, symbol_q, phasor_i, phasor_q):
        ranges = (np.flatnonzero((value >= low) & (value <= high)) for low, high in CLAMP_TARGETS)
        pools.append([pool for pool in ranges if len(pool)])
    return symbol_i, symbol_q, pools


class ClampSender:
    """Noise-free pilots at one phase, and data symbols that derotate onto the clamp edges.

    Each data symbol aims one component, alternating by edge and subband, at a
    target range drawn at random, and the other component falls where it may.
    """

    def __init__(self, rng, configuration, subbands, angle, amplitude=CLAMP_AMPLITUDE):
        self.rng = rng
        a, b = pilot_signs(configuration.pilot, subbands)
        pilot = amplitude * (a + 1j * b) * np.exp(1j * angle)
        self.pilot_i = np.rint(pilot.real).astype(np.int64)
        self.pilot_q = np.rint(pilot.imag).astype(np.int64)
        self.phasor = steady_phasor(configuration, self.pilot_i, self.pilot_q)
        self.choices = [clamp_edge_symbols(int(self.phasor[0][s]), int(self.phasor[1][s]))
                        for s in range(subbands)]

    def symbol(self, edge, pilot, values=None):
        if pilot:
            return pack_bus(self.pilot_i, self.pilot_q)
        symbol_i = np.empty(len(self.choices), dtype=np.int64)
        symbol_q = np.empty(len(self.choices), dtype=np.int64)
        for s, (all_i, all_q, pools) in enumerate(self.choices):
            ranges = pools[(edge + s) % 2]
            pool = ranges[self.rng.integers(len(ranges))]
            chosen = pool[self.rng.integers(len(pool))]
            symbol_i[s], symbol_q[s] = all_i[chosen], all_q[chosen]
        return pack_bus(symbol_i, symbol_q)


class BypassClampSender:
    """Pilots of amplitude 64, and data components that cycle through the bypass levels and any other value."""

    def __init__(self, rng, configuration, subbands):
        self.rng = rng
        a, b = pilot_signs(configuration.pilot, subbands)
        self.pilot_i = 64 * a
        self.pilot_q = 64 * b

    def symbol(self, edge, pilot, values=None):
        if pilot:
            return pack_bus(self.pilot_i, self.pilot_q)
        subband = np.arange(len(self.pilot_i))
        # the last slot of the cycle takes a random value
        levels = np.array(BYPASS_LEVELS + (0,))
        symbols = []
        for step in (edge + subband, edge + 2 * subband + 1):
            slot = step % len(levels)
            other = self.rng.integers(-128, 128, len(subband))
            symbols.append(np.where(slot == len(levels) - 1, other, levels[slot]))
        return pack_bus(*symbols)


def range_counts(report, values):
    return np.array([(values >= low) & (values <= high) for _, low, high in report], dtype=np.int64)


def short_ranges(report, counts):
    return [name for (name, _, _), number in zip(report, counts.min(axis=(1, 2))) if number < CLAMP_MINIMUM]


def count_ranges(report, counts):
    return ", ".join(f"{name} {low}..{high}" for (name, _, _), low, high
                     in zip(report, counts.min(axis=(1, 2)), counts.max(axis=(1, 2))))


def clamp_edge_audit(scenario, streams, expected):
    """Counts of values at the clamp edges per subband and component, from the first clamp stream on.

    The phasor of each derotated stream is derived here from the model's
    steps, and every output is checked against the clamp of the value derived
    from it, so that the counts rest on the expected output itself. A bypass
    stream's value before the clamp is its symbol.
    """
    subbands = scenario.subbands
    counts = np.zeros((len(CLAMP_REPORT), 2, subbands), dtype=np.int64)
    bypass_counts = np.zeros((len(BYPASS_REPORT), 2, subbands), dtype=np.int64)
    checked = 0
    for edge, value in enumerate(expected):
        if value is None or not value[0]:
            continue
        source = edge - LATENCY_CYCLES
        if source < streams[0][0]:
            continue
        stream = next(((p, bypass) for first, stop, p, bypass in streams if first <= source < stop), None)
        if stream is None:
            raise CaseError(f"{scenario.name}: output at edge {edge} comes from no clamp stream")
        phasor, bypass = stream
        symbol_i, symbol_q = unpack_bus(scenario.rows[source][3], subbands)
        rounded = (symbol_i, symbol_q) if bypass else rounded_derotation(symbol_i, symbol_q, *phasor)
        output = unpack_bus(value[2], subbands)
        for component in range(2):
            if not np.array_equal(clamp(rounded[component], -OUTPUT_LIMIT, OUTPUT_LIMIT), output[component]):
                raise CaseError(f"{scenario.name}: output at edge {edge} differs from the derived derotation")
            if bypass:
                bypass_counts[:, component] += range_counts(BYPASS_REPORT, rounded[component])
            else:
                counts[:, component] += range_counts(CLAMP_REPORT, rounded[component])
        checked += 1
    short = short_ranges(CLAMP_REPORT, counts)
    short += [f"bypass {name}" for name in short_ranges(BYPASS_REPORT, bypass_counts)]
    if short:
        raise CaseError(f"{scenario.name}: fewer than {CLAMP_MINIMUM} hits of {', '.join(short)} "
                        f"in a subband and component")
    return (f"{checked} outputs derived, per subband and component: {count_ranges(CLAMP_REPORT, counts)}; "
            f"in bypass {count_ranges(BYPASS_REPORT, bypass_counts)}")


BUILDERS = {
    "workload": build_workload,
    "start_stop": build_start_stop,
    "frames": build_frames,
    "pilots": build_pilots,
    "config": build_config,
    "core_reset": build_core_reset,
    "apb_reset": build_apb_reset,
    "both_resets": build_both_resets,
    "reset_sweep": build_reset_sweep,
    "parity": build_parity,
    "counter_clear": build_counter_clear,
    "clear_resets": build_clear_resets,
    "lock": build_lock,
    "reset_release": build_reset_release,
    "n6_workload": build_n6_workload,
    "n10_workload": build_n10_workload,
    "n10_reset_release": functools.partial(build_reset_release, "n10_reset_release", subbands_per_part=10),
}

# 1.2 GHZ GRADE
# The APB cases again at the grade's period, at their own pclk phase and with
# pclk half a clk period later, since the two clocks keep no fixed phase.
for case in ("config", "counter_clear", "clear_resets", "lock", "reset_release"):
    for suffix, shift in (("", 0), ("_shifted", GRADE_PERIOD_PS // 2)):
        BUILDERS[f"p833_{case}{suffix}"] = functools.partial(
            BUILDERS[case], f"p833_{case}{suffix}", GRADE_PERIOD_PS, shift)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--output", type=pathlib.Path, default=CASES)
    arguments = parser.parse_args()
    names = arguments.names or list(BUILDERS)
    for name in names:
        scenario = BUILDERS[name]()
        counts = generate(scenario, arguments.output)
        print(f"{name:14} {counts['edges']:6} edges {counts['actions']:4} APB actions "
              f"{counts['reset_open']:3} open after reset {counts['crossing_open']:4} open by crossing "
              f"{counts['unchecked']:2} unchecked reads: {scenario.purpose}")
        if "audit" in counts:
            print(f"{'':14} {counts['audit']}")


if __name__ == "__main__":
    main()
