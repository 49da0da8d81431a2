import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import generate_cases as cases  # noqa: E402

from pnc_model import (  # noqa: E402
    COMMIT, CONTROL, COUNTER_CLEAR, COUNTER_LIMIT, FRAME, FRAME_ERRORS, HISTORY, PARITY, REJECTED, STATUS,
    Configuration, Core, CounterTrace, RegisterFile, derotate, frequency_address, frequency_pass,
    interpolate, pack_bus, pilot_address, remove_pilot, round_shift, time_address, time_pass,
    unpack_bus,
)

SUBBANDS_PER_PART = 2
SUBBANDS = 4 * SUBBANDS_PER_PART


# ARITHMETIC STEPS

def test_rounding_is_half_up_on_negative_numbers():
    assert round_shift(-1, 1) == 0
    assert round_shift(-3, 1) == -1
    assert round_shift(-5, 1) == -2
    assert round_shift(-6, 2) == -1
    assert round_shift(-7, 2) == -2
    assert round_shift(5, 1) == 3
    assert round_shift(6, 2) == 2


def test_clipped_pilot_is_held_at_255():
    assert remove_pilot(-128, -128, -1, -1) == (255, 0)
    assert remove_pilot(-128, -128, 1, 1) == (-255, 0)
    assert remove_pilot(-128, -128, -1, 1) == (0, 255)
    assert remove_pilot(127, 127, 1, 1) == (254, 0)
    assert remove_pilot(64, 64, 1, 1) == (128, 0)


def test_frequency_pass_scale_and_saturation():
    interior = np.full(SUBBANDS, 100)
    filtered_i, filtered_q = frequency_pass(interior, -interior, Configuration().frequency)
    assert list(filtered_i) == [400] * SUBBANDS
    assert list(filtered_q) == [-400] * SUBBANDS

    strong = ((0, 0, 511, 0, 0),) * 5
    filtered_i, filtered_q = frequency_pass(np.full(SUBBANDS, 255), np.full(SUBBANDS, -255), strong)
    assert list(filtered_i) == [1023] * SUBBANDS
    assert list(filtered_q) == [-1023] * SUBBANDS


def test_frequency_pass_zero_outside_the_band():
    phasor = np.zeros(SUBBANDS, dtype=np.int64)
    phasor[0] = 64
    flat = ((64, 64, 64, 64, 64),) * 5
    filtered_i, _ = frequency_pass(phasor, phasor, flat)
    assert list(filtered_i) == [64, 64, 64, 0, 0, 0, 0, 0]


def test_time_pass_scale_and_saturation():
    point = (400, -400)
    assert time_pass(point, point, point, point, Configuration().time) == (800, -800)
    full = (1023, -1023)
    assert time_pass(full, full, full, full, (0, 0, 511, 0)) == (2047, -2047)
    assert time_pass((128, 0), (0, 0), (0, 0), (0, 0), (-1, 0, 0, 0)) == (-1, 0)


def test_interpolation_ramp():
    for position in range(64):
        assert interpolate((100, -50), (164, 14), position) == (100 + position, -50 + position)
    assert interpolate((0, 0), (1, -1), 31) == (0, 0)
    assert interpolate((0, 0), (1, -1), 32) == (1, 0)
    assert interpolate((0, 0), (1, -1), 33) == (1, -1)


def test_derotation_gain_rounding_and_saturation():
    assert derotate(96, -32, 1024, 0) == (96, -32)
    assert derotate(32, 96, 0, 1024) == (96, -32)
    assert derotate(1, 0, 512, -512) == (1, 1)
    assert derotate(-1, 0, 512, 0) == (0, 0)
    assert derotate(127, 127, 2047, 2047) == (127, 0)
    assert derotate(-128, 127, 2047, -2047) == (-127, -2)


# Symbol and phasor gain that round to each value around the clamp: a gain of
# 1032 / 1024 takes 127 to 128 and -128 to -129.
CLAMP_EDGES = (
    (127, 1032, 128, 127),
    (127, 1024, 127, 127),
    (126, 1032, 127, 127),
    (-126, 1032, -127, -127),
    (-127, 1024, -127, -127),
    (-128, 1024, -128, -127),
    (-128, 1032, -129, -127),
)


@pytest.mark.parametrize("symbol, gain, rounded, output", CLAMP_EDGES)
def test_derotation_clamp_is_symmetric(symbol, gain, rounded, output):
    assert round_shift(symbol * gain, 10) == rounded
    # each component at phase 0, then each turned onto the other
    assert derotate(symbol, 0, gain, 0) == (output, 0)
    assert derotate(0, symbol, gain, 0) == (0, output)
    assert derotate(0, symbol, 0, gain) == (output, 0)
    assert derotate(symbol, 0, 0, -gain) == (0, output)


def test_bus_packing():
    symbol_i = np.array([-128, -1, 0, 127, 5, -6, 7, -8])
    symbol_q = np.array([127, 0, -1, -128, -5, 6, -7, 8])
    value = pack_bus(symbol_i, symbol_q)
    assert value & 0xFFFF == 0x807F
    assert (value >> 16) & 0xFFFF == 0xFF00
    unpacked_i, unpacked_q = unpack_bus(value, SUBBANDS)
    assert list(unpacked_i) == list(symbol_i)
    assert list(unpacked_q) == list(symbol_q)


# REGISTERS

def test_registers_masks_commit_and_status():
    registers = RegisterFile(24)
    assert registers.read(frequency_address(1, 2)) == 128
    assert registers.read(time_address(3)) == 64
    registers.write(time_address(0) | 3, 0xFFFFFC10)
    assert registers.read(time_address(0)) == 0x010
    registers.write(frequency_address(0, 0), 0x3F0)
    assert registers.shadow().frequency[0][0] == -16
    registers.write(pilot_address(1), 0xFFFFFFFF)
    assert registers.read(pilot_address(1)) == 0xFFFF
    registers.write(0x800, 0xFFFFFFFF)
    assert registers.read(0x800) == 0
    registers.write(CONTROL, 0xFFFFFFFD)
    assert registers.read(CONTROL) == 1
    assert registers.read(COMMIT) == 0

    assert registers.write(COMMIT, 1) == (True, None)
    assert registers.read(STATUS) == 3
    registers.acknowledge()
    error, sent = registers.write(COMMIT, 1)
    assert not error and sent.bypass == 1 and sent.time[0] == 16
    assert registers.write(COMMIT, 1) == (True, None)
    registers.write(STATUS, 1)
    assert registers.read(STATUS) == 3
    registers.write(STATUS, 2)
    assert registers.read(STATUS) == 1


def test_setup_phase_in_the_apb_reset_serves_the_access_phase_only():
    registers = RegisterFile(SUBBANDS)
    assert registers.write(COMMIT, 1, setup_served=False) == (False, None)
    assert registers.read(STATUS) == 1
    registers.write(time_address(1), 0x3AB, setup_served=False)
    assert registers.read(time_address(1)) == 0x3AB
    assert registers.read(time_address(1), setup_served=False) == 0
    registers.write(COUNTER_CLEAR, 0x6, setup_served=False)
    assert registers.cleared == 0x6
    # served in full, the same COMMIT is refused while the reset values are pending
    assert registers.write(COMMIT, 1) == (True, None)
    assert registers.read(STATUS) == 3


# LOCK

LOCKED_ADDRESSES = ([pilot_address(0)] + [frequency_address(c, t) for c in range(5) for t in range(5)]
                    + [time_address(t) for t in range(4)])


def locked_registers():
    registers = RegisterFile(SUBBANDS)
    registers.acknowledge()
    assert registers.write(CONTROL, 2) == (False, None)
    return registers


def test_lock_reads_back_and_stays_until_the_apb_reset():
    registers = RegisterFile(SUBBANDS)
    assert registers.read(CONTROL) == 0
    registers.write(CONTROL, 0xFFFFFFFF)
    assert registers.read(CONTROL) == 3
    # a write with bit 1 clear leaves LOCK set and still writes BYPASS
    registers.write(CONTROL, 0)
    assert registers.read(CONTROL) == 2
    registers.write(CONTROL, 1)
    assert registers.read(CONTROL) == 3
    registers.reset()
    assert registers.read(CONTROL) == 0


@pytest.mark.parametrize("address", LOCKED_ADDRESSES)
def test_locked_write_changes_nothing_and_errs(address):
    registers = locked_registers()
    before = registers.read(address)
    assert registers.write(address, 0x155) == (True, None)
    assert registers.write(address | 3, 0x2AA) == (True, None)
    assert registers.read(address) == before
    assert registers.shadow() == Configuration()
    registers.reset()
    assert registers.write(address, 0x155) == (False, None)
    assert registers.read(address) == 0x155


def test_locked_commit_neither_commits_nor_sets_busy():
    registers = locked_registers()
    assert registers.write(COMMIT, 1) == (True, None)
    assert registers.read(STATUS) == 0
    # while a commit is pending a locked COMMIT is refused by the lock alone
    registers.request_copy()
    assert registers.write(COMMIT, 1) == (True, None)
    assert registers.read(STATUS) == 1


def test_lock_leaves_control_status_counters_and_unmapped_words():
    registers = RegisterFile(SUBBANDS)
    assert registers.write(COMMIT, 1) == (True, None)
    registers.write(CONTROL, 2)
    assert registers.read(STATUS) == 3
    assert registers.write(STATUS, 2) == (False, None)
    assert registers.read(STATUS) == 1
    assert registers.write(CONTROL, 3) == (False, None)
    assert registers.shadow().bypass == 1
    assert registers.write(COUNTER_CLEAR, 0xF) == (False, None)
    assert registers.cleared == 0xF
    registers.snapshot([1, 2, 3, 4])
    assert registers.write(FRAME_ERRORS, 0) == (False, None)
    assert registers.read(FRAME_ERRORS) == 3
    for word in (0x003, 0x006, 0x00F, 0x029, 0x02F, 0x034, 0x03F, 0x045, 0x200, 0x3FF):
        assert registers.write(4 * word, 0xFFFFFFFF) == (False, None)
        assert registers.read(4 * word) == 0


# TRANSFERS AFTER PRESETN RISES

def transfer_after_presetn(setup_edge, transfer, fraction=0.5):
    """One transfer whose setup phase is sampled `setup_edge` pclk edges after presetn rises.

    Returns the run, the transfer's result, and TIME_1 and STATUS read once the
    automatic commit has settled.
    """
    scenario = cases.Scenario("after_presetn", 1, 7230, SUBBANDS_PER_PART)
    scenario.apb_reset(0)
    pulse = scenario.apb_reset_under_transfers(200)
    edge = scenario.edge_before_pclk(pulse.end + (setup_edge - 1) * cases.APB_PERIOD_PS)
    index = len(scenario.actions)
    action = transfer(scenario, edge)
    assert action.start + cases.APB_PERIOD_PS == pulse.end + setup_edge * cases.APB_PERIOD_PS
    later = scenario.release_edge(pulse) + 400
    scenario.read(later, time_address(1))
    scenario.read(later, STATUS)
    scenario.idle_until(scenario.free_edge() + 40)
    run = cases.simulate(scenario, fraction)
    return run, run.results[index], run.results[-2:]


@pytest.mark.parametrize("setup_edge, value", [(1, 0x40), (2, 0x4F), (3, 0x4F)])
def test_shadow_write_after_presetn_rises(setup_edge, value):
    _, error, (time_1, _) = transfer_after_presetn(setup_edge, lambda s, e: s.write(e, time_address(1), 0x4F))
    assert error == 0
    assert time_1 == value


@pytest.mark.parametrize("setup_edge, clears", [(1, 0), (2, 1), (3, 1)])
def test_counter_clear_after_presetn_rises(setup_edge, clears):
    run, error, _ = transfer_after_presetn(setup_edge, lambda s, e: s.clear_counters(e, 1 << REJECTED))
    assert error == 0
    assert len(run.clears) == clears
    assert len(run.core.trace.clears[REJECTED]) == clears


@pytest.mark.parametrize("setup_edge, value", [(1, 0), (2, 0), (3, 0x40)])
def test_read_after_presetn_rises(setup_edge, value):
    _, read, _ = transfer_after_presetn(setup_edge, lambda s, e: s.read(e, time_address(1)))
    assert read == value


@pytest.mark.parametrize("setup_edge, refused", [(1, 0), (2, 0), (3, 1)])
def test_commit_after_presetn_rises(setup_edge, refused):
    # the automatic commit arrives late, so a served COMMIT finds it pending
    _, error, (_, status) = transfer_after_presetn(setup_edge, lambda s, e: s.commit(e), fraction=1.0)
    assert error == refused
    assert status == 2 * refused


@pytest.mark.parametrize("setup_edge, locked", [(1, 0), (2, 1), (3, 1)])
def test_lock_after_presetn_rises(setup_edge, locked):
    # CONTROL loads at the access phase, so a write served from there sets LOCK
    def lock_then_write(scenario, edge):
        action = scenario.write(edge, CONTROL, 2)
        scenario.write(edge, time_address(1), 0x4F)
        scenario.read(edge, CONTROL)
        return action

    run, error, (time_1, _) = transfer_after_presetn(setup_edge, lock_then_write)
    assert error == 0
    assert run.results[-4:-2] == [locked, 2 * locked]
    assert time_1 == (0x40 if locked else 0x4F)


def test_apb_reset_clears_lock_and_core_reset_does_not():
    scenario = cases.Scenario("lock_resets", 1, 7230, SUBBANDS_PER_PART)
    scenario.apb_reset(0)
    scenario.idle(16, rst_n=0)
    scenario.write(300, CONTROL, 2)
    scenario.idle_until(scenario.free_edge() + 10)
    scenario.idle(4, rst_n=0)
    scenario.write(scenario.now, time_address(1), 0x4F)
    scenario.read(scenario.now, CONTROL)
    scenario.apb_reset(scenario.free_edge())
    scenario.read(scenario.free_edge(0), CONTROL)
    scenario.write(scenario.free_edge(0), time_address(1), 0x4F)
    scenario.read(scenario.free_edge(0), time_address(1))
    scenario.idle_until(scenario.free_edge() + 40)
    results = cases.simulate(scenario, 0.5).results
    assert results[-6:] == [1, 2, None, 0, 0, 0x4F]


# CORE

def pilot_symbol(angle=0.0):
    value = 64 * (1 + 1j) * np.exp(1j * angle)
    return pack_bus(np.full(SUBBANDS, int(round(value.real))), np.full(SUBBANDS, int(round(value.imag))))


def data_symbol(rng):
    levels = np.array([-96, -32, 32, 96])
    return pack_bus(rng.choice(levels, SUBBANDS), rng.choice(levels, SUBBANDS))


def ready_core(configuration=Configuration()):
    core = Core(SUBBANDS_PER_PART)
    for _ in range(4):
        assert core.edge(0, 0, 0, 0) is None
    core.receive(configuration)
    assert core.edge(1, 0, 0, 0) == (0, 0, 0)
    return core


def run(core, rows, extra=300):
    outputs = [core.edge(*row) for row in rows]
    outputs += [core.edge(1, 0, 0, 0) for _ in range(extra)]
    return outputs


def test_stream_shorter_than_one_epoch():
    rng = np.random.default_rng(1)
    core = ready_core()
    symbols = [pilot_symbol()] + [data_symbol(rng) for _ in range(39)]
    rows = [(1, 1, int(k == 0), data) for k, data in enumerate(symbols)]
    outputs = run(core, rows)
    first = 208
    assert outputs[first - 1] == (0, 0, 0)
    for k, data in enumerate(symbols):
        assert outputs[first + k] == (1, int(k == 0), data)
    assert outputs[first + 40] == (0, 0, 0)
    assert list(core.stream.points) == [0]
    assert list(core.stream.points[0][0]) == [1024] * SUBBANDS
    assert list(core.stream.points[0][1]) == [0] * SUBBANDS
    assert core.counters == [0, 0, 0, 0]


def test_bypass_reads_minus_128_as_minus_127():
    core = ready_core(Configuration(bypass=1))
    values = np.array([-128, -127, -126, -1, 0, 1, 126, 127])
    symbols = [pack_bus(np.roll(values, k), np.roll(values, k + 3)) for k in range(2 * 64)]
    rows = [(1, 1, int(k % 64 == 0), data) for k, data in enumerate(symbols)]
    outputs = run(core, rows)
    for k, data in enumerate(symbols):
        symbol_i, symbol_q = unpack_bus(data, SUBBANDS)
        clamped = pack_bus(np.maximum(symbol_i, -127), np.maximum(symbol_q, -127))
        assert outputs[208 + k] == (1, int(k % 64 == 0), clamped)
    data = [value[2].to_bytes(2 * SUBBANDS, "little") for value in outputs[208:208 + len(symbols)]]
    assert not any(0x80 in value for value in data)


def test_missing_frame_reuses_previous_epoch():
    rng = np.random.default_rng(2)
    core = ready_core()
    rows = []
    for edge in range(5 * 64):
        position = edge % 64
        if position == 0 and edge // 64 == 2:
            # the pilot slot carries a pilot turned by 180 degrees but no frame
            rows.append((1, 1, 0, pilot_symbol(np.pi)))
        elif position == 0:
            rows.append((1, 1, 1, pilot_symbol()))
        else:
            rows.append((1, 1, 0, data_symbol(rng)))
    outputs = run(core, rows)
    stream = core.stream
    assert core.counters[FRAME] == 1
    assert all(np.array_equal(a, b) for a, b in zip(stream.filtered[2], stream.filtered[1]))
    for edge, (_, _, frame, data) in enumerate(rows):
        assert outputs[edge + 208] == (1, frame, data)


def test_misplaced_frame_passes_as_data():
    rng = np.random.default_rng(3)
    core = ready_core()
    rows = [(1, 1, int(edge % 64 == 0 or edge == 70), pilot_symbol() if edge % 64 == 0 else data_symbol(rng))
            for edge in range(3 * 64)]
    outputs = run(core, rows)
    assert core.counters[FRAME] == 1
    assert outputs[70 + 208] == (1, 0, rows[70][3])


def test_core_reset_opens_three_edges_then_zero():
    rng = np.random.default_rng(4)
    core = ready_core()
    rows = [(1, 1, int(edge % 64 == 0), pilot_symbol() if edge % 64 == 0 else data_symbol(rng))
            for edge in range(300)]
    rows += [(0, 1, 0, data_symbol(rng)) for _ in range(4)]
    outputs = run(core, rows, extra=20)
    fall = 300
    assert outputs[fall] == (1, 0, rows[fall - 208][3])
    assert outputs[fall + 1:fall + 4] == [None, None, None]
    assert all(value == (0, 0, 0) for value in outputs[fall + 4:])
    assert core.counters == [0, 0, 0, 0]


def test_frames_rejected_until_the_copy_is_applied():
    core = ready_core()
    rows = [(0, 0, 0, 0)] * 4 + [(1, 1, 1, pilot_symbol())] * 3
    run(core, rows, extra=0)
    assert core.counters[3] == 3 and core.state == "idle"
    core.receive(Configuration())
    core.edge(1, 0, 0, 0)
    core.edge(1, 1, 1, pilot_symbol())
    assert core.state == "active"


# COUNTER CLEAR

def test_counter_clear_register_reads_zero_and_keeps_four_bits():
    registers = RegisterFile(SUBBANDS)
    assert registers.write(COUNTER_CLEAR, 0xFFFFFFF5) == (False, None)
    assert registers.cleared == 0x5
    assert registers.read(COUNTER_CLEAR) == 0
    registers.write(COUNTER_CLEAR | 3, 0xA)
    assert registers.cleared == 0xA
    registers.write(COUNTER_CLEAR, 0xFFFFFFF0)
    assert registers.cleared == 0
    registers.write(COUNTER_CLEAR, 0x3)
    registers.write(CONTROL, 0xF)
    assert registers.cleared == 0
    registers.write(COUNTER_CLEAR, 0x3)
    registers.reset()
    assert registers.cleared == 0


def misplaced_rows(rng, count, frames):
    return [(1, 1, int(edge % 64 == 0 or edge in frames),
             pilot_symbol() if edge % 64 == 0 else data_symbol(rng)) for edge in range(count)]


def test_clear_wins_over_an_event_in_its_cycle():
    rng = np.random.default_rng(5)
    core = ready_core()
    start = core.edge_index
    rows = misplaced_rows(rng, 3 * 64, {10, 11, 12, 13, 40})
    for edge, row in enumerate(rows):
        if edge == 12:
            core.clear(1 << FRAME, start + 12, start + 13, 0)
        core.edge(*row)
    # frames at 10 and 11 are cleared, the one at 12 is lost, 13 and 40 count
    assert core.counters[FRAME] == 2


def test_clear_of_a_saturated_counter_then_counts_again():
    core = ready_core()
    core.counters[REJECTED] = COUNTER_LIMIT
    core.edge(1, 1, 1, pilot_symbol())
    assert core.counters[REJECTED] == COUNTER_LIMIT
    core.counters[REJECTED] = COUNTER_LIMIT
    core.clear(1 << REJECTED, core.edge_index, core.edge_index, 0)
    core.edge(1, 0, 0, 0)
    assert core.counters[REJECTED] == 0


def test_clear_while_core_reset_is_low_changes_nothing():
    core = Core(SUBBANDS_PER_PART)
    for _ in range(4):
        core.edge(0, 0, 0, 0)
    core.clear(0xF, 5, 6, 0)
    for _ in range(4):
        core.edge(0, 0, 0, 0)
    for _ in range(3):
        core.edge(1, 1, 1, pilot_symbol())
    assert core.counters[REJECTED] == 3
    trace = core.trace
    assert trace.values(REJECTED, 30, 40, 29, 0) == {3}


def frame_trace(edges, clears=(), resets=()):
    trace = CounterTrace()
    for edge in resets:
        trace.reset(edge)
    for edge in edges:
        trace.event(FRAME, edge)
    for first, last, bound in clears:
        trace.clear(FRAME, first, last, bound)
    return trace


def test_trace_without_clear_gives_the_running_count():
    trace = frame_trace([10, 20, 30])
    assert trace.values(FRAME, 100, 120, 99, 0) == {3}
    # the event at 30 may be applied up to four edges later
    assert trace.values(FRAME, 25, 32, 24, 0) == {2, 3}
    assert trace.values(FRAME, 5, 40, 4, 0) == {0, 1, 2, 3}
    # an event before the forced edge is in every snapshot
    assert trace.values(FRAME, 30, 31, 30, 0) == {3}


def test_trace_event_near_the_clear_goes_either_way():
    clear = (100, 101, 1000)
    far = frame_trace([50, 60, 150, 160], [clear])
    assert far.values(FRAME, 200, 220, 199, 1000) == {2}
    near = frame_trace([50, 60, 98, 150], [clear])
    # applied from 98 to 102 against a clear at 100 or 101
    assert near.values(FRAME, 200, 220, 199, 1000) == {1, 2}
    late = frame_trace([50, 102], [clear])
    assert late.values(FRAME, 200, 220, 199, 1000) == {1}
    early = frame_trace([50, 95], [clear])
    assert early.values(FRAME, 200, 220, 199, 1000) == {0}


def test_trace_snapshot_at_the_clear_holds_the_old_count():
    trace = frame_trace([40, 50, 60], [(100, 100, 1000)])
    assert trace.values(FRAME, 99, 100, 98, 0) == {3}
    assert trace.values(FRAME, 99, 101, 98, 0) == {0, 3}
    # from the read bound on, the old count is gone
    assert trace.values(FRAME, 99, 101, 98, 1000) == {0}
    assert trace.values(FRAME, 90, 110, 89, 999) == {0, 3}


def test_trace_second_clear_drops_events_between_the_two():
    trace = frame_trace([50, 110, 120, 140], [(100, 101, 500), (130, 131, 600)])
    assert trace.values(FRAME, 300, 320, 299, 700) == {1}
    assert trace.values(FRAME, 125, 126, 124, 550) == {2}


def test_trace_core_reset_drops_earlier_events_and_clears():
    trace = frame_trace([10, 20, 60, 61], [(45, 46, 100)], resets=range(40, 50))
    assert trace.values(FRAME, 200, 210, 199, 100) == {2}
    trace = frame_trace([10, 20, 52, 53, 70], [(58, 59, 100)], resets=range(40, 50))
    # the release is at 50; the clear comes after it and drops the frames at 52 and 53
    assert trace.values(FRAME, 200, 210, 199, 100) == {1}
    trace = frame_trace([10, 20, 52, 53, 70], [(54, 55, 100)], resets=range(40, 50))
    assert trace.values(FRAME, 200, 210, 199, 100) == {1, 2, 3}
    assert trace.values(FRAME, 45, 45, 44, 0) == {0}


def test_trace_saturates_and_uses_each_window():
    trace = CounterTrace()
    trace.event(PARITY, 100, 40000)
    trace.event(PARITY, 200, 40000)
    trace.clear(PARITY, 300, 301, 1000)
    trace.event(PARITY, 400, 32)
    assert trace.values(PARITY, 250, 260, 249, 0) == {COUNTER_LIMIT}
    assert trace.values(PARITY, 500, 510, 499, 1000) == {32}
    # a parity error may be applied up to 32 edges before the model's edge
    assert trace.values(PARITY, 370, 371, 300, 1000) == {0, 32}
    trace.event(HISTORY, 600, 3)
    assert trace.values(HISTORY, 650, 650, 500, 0) == {0, 3}
    assert trace.values(HISTORY, 672, 680, 500, 0) == {3}
