import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from pnc_model import (  # noqa: E402
    COMMIT, CONTROL, FRAME, STATUS, Configuration, Core, RegisterFile, derotate,
    frequency_address, frequency_pass, interpolate, pack_bus, pilot_address,
    remove_pilot, round_shift, time_address, time_pass, unpack_bus,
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
    assert derotate(-128, 127, 2047, -2047) == (-128, -2)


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
    registers.write(CONTROL, 3)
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


# CORE

def pilot_symbol(angle=0.0):
    value = 64 * (1 + 1j) * np.exp(1j * angle)
    return pack_bus(np.full(SUBBANDS, int(round(value.real))), np.full(SUBBANDS, int(round(value.imag))))


def data_symbol(rng):
    levels = np.array([-96, -32, 32, 96])
    return pack_bus(rng.choice(levels, SUBBANDS), rng.choice(levels, SUBBANDS))


def ready_core():
    core = Core(SUBBANDS_PER_PART)
    for _ in range(4):
        assert core.edge(0, 0, 0, 0) is None
    core.receive(Configuration())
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
