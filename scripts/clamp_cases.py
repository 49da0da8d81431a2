import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from pnc_model import (  # noqa: E402
    COMMIT, CONTROL, DEROTATION_SHIFT, EPOCH_CYCLES, LATENCY_CYCLES, RESET_FREQUENCY, RESET_TIME,
    frequency_address, frequency_pass, pilot_address, pilot_register_count, pilot_signs, remove_pilot,
    round_shift, signed_coefficient, time_address, time_pass, unpack_bus,
)

parser = argparse.ArgumentParser(
    description="Prove from a folder of bench cases that every subband reaches the output clamp's edges "
                "and that no output reads -128.")
parser.add_argument("--cases", type=pathlib.Path, required=True)
parser.add_argument("--subbands", type=int, default=32, help="subbands of the cases that count for coverage")
parser.add_argument("--minimum", type=int, default=10, help="fewest hits of each value per subband and component")
arguments = parser.parse_args()

LOW, HIGH = -127, 127
DEROTATED_VALUES = (-129, -128, -127, -126, 126, 127, 128)
BYPASS_VALUES = (-128, -127, 127)
# Outputs that differ from -128 in one of bits 1 to 6 or in the sign, where a
# miswired input of the layout ECO's bit-0 edit shows.
OUTPUT_VALUES = (-126, -124, -120, -112, -96, -64, 0)
# A stream counts only when its configuration was committed this many edges
# before its first symbol, past the crossing and the core's apply.
COMMIT_SETTLE = 60
SHOWN = 8
problems = []


# CASE FILES

def read_case(folder):
    rows = []
    for line in (folder / "stimulus.txt").read_text().split("\n"):
        if line:
            rst_n, valid, frame, data = line.split()
            rows.append((int(rst_n), int(valid), int(frame), data))
    expected = []
    for line in (folder / "expected.txt").read_text().split("\n"):
        if line == "?":
            expected.append(None)
        elif line:
            valid, frame, data = line.split()
            expected.append((int(valid), int(frame), data))
    actions = []
    for line in (folder / "apb.txt").read_text().split("\n"):
        if line and not line.startswith("#"):
            actions.append(line.split())
    return rows, expected, actions


def components(data):
    subbands = len(data) // 4
    return unpack_bus(int(data, 16), subbands)


# CONFIGURATION
# The set that a stream runs on is the shadow set of the last COMMIT served
# without pslverr, or the reset values after a later APB reset.
def decode(registers, subbands):
    pilot = 0
    for index in range(pilot_register_count(subbands)):
        pilot |= registers.get(pilot_address(index), 0) << (32 * index)
    frequency = tuple(tuple(signed_coefficient(registers.get(frequency_address(c, t), RESET_FREQUENCY[c][t]))
                            for t in range(5)) for c in range(5))
    time = tuple(signed_coefficient(registers.get(time_address(t), RESET_TIME[t])) for t in range(4))
    return registers.get(CONTROL, 0) & 1, pilot, frequency, time


def committed_sets(actions):
    """(edge, registers) of every set the core may run on, in order."""
    shadow = {}
    sets = [(-1, {})]
    for action in actions:
        edge, kind = int(action[0]), action[1]
        if kind == "W":
            address, data, error = int(action[2], 16), int(action[3], 16), action[4]
            if address == COMMIT and error == "0":
                sets.append((edge, dict(shadow)))
            elif address != COMMIT:
                shadow[address] = data
        elif kind in "PQ":
            shadow = {}
            sets.append((edge, {}))
    return sets


# STEADY STREAMS
# A stream whose pilots are all equal, with a frame at every grid edge and
# nowhere else, derotates every symbol by one phasor per subband. Streams
# without that, or with a commit, an APB reset or a core reset near them,
# are left to the bench.
def streams(rows):
    start = None
    for edge, (_, valid, _, _) in enumerate(rows + [(1, 0, 0, "")]):
        if valid and start is None:
            start = edge
        elif not valid and start is not None:
            yield start, edge
            start = None


def steady(rows, actions, start, stop):
    pilots = set()
    for edge in range(start, stop):
        rst_n, _, frame, data = rows[edge]
        on_grid = (edge - start) % EPOCH_CYCLES == 0
        if not rst_n or frame != on_grid:
            return False
        if on_grid:
            pilots.add(data)
    if len(pilots) != 1:
        return False
    last = min(len(rows), stop + LATENCY_CYCLES + 4)
    if not all(rows[edge][0] for edge in range(max(0, start - 16), last)):
        return False
    for action in actions:
        edge, kind = int(action[0]), action[1]
        if start - COMMIT_SETTLE <= edge < last and (kind in "PQ" or (kind == "W" and int(action[2], 16) == COMMIT)):
            return False
    return True


def steady_phasor(configuration, pilot, subbands):
    bypass, pattern, frequency, time = configuration
    if bypass:
        return np.full(subbands, 1024), np.zeros(subbands, dtype=np.int64)
    symbol_i, symbol_q = components(pilot)
    a, b = pilot_signs(pattern, subbands)
    filtered = frequency_pass(*remove_pilot(symbol_i, symbol_q, a, b), frequency)
    return time_pass(filtered, filtered, filtered, filtered, time)


# CHECKS
cases = sorted(folder for folder in arguments.cases.glob("*")
               if all((folder / name).is_file() for name in ("stimulus.txt", "expected.txt", "apb.txt")))
if not cases:
    print(f"no cases in {arguments.cases}")
    print("CLAMP CASES FAIL")
    sys.exit(1)

values = {"derotated": DEROTATED_VALUES, "bypass": BYPASS_VALUES, "output": OUTPUT_VALUES}
hits = {kind: np.zeros((len(levels), 2, arguments.subbands), dtype=np.int64) for kind, levels in values.items()}
for folder in cases:
    rows, expected, actions = read_case(folder)
    name = folder.name
    subbands = len(rows[0][3]) // 4
    found = []

    # NO OUTPUT AT -128
    outputs = 0
    for edge, value in enumerate(expected):
        if value is None:
            continue
        outputs += 1
        for component, levels in enumerate(components(value[2])):
            for subband in np.flatnonzero(levels == -128):
                found.append(f"output at edge {edge} reads -128 in subband {subband} {'IQ'[component]}")
            if value[0] == 1 and subbands == arguments.subbands:
                for index, level in enumerate(OUTPUT_VALUES):
                    hits["output"][index, component] += levels == level

    # CLAMP OF STEADY STREAMS
    sets = committed_sets(actions)
    derived = 0
    counted = 0
    for start, stop in streams(rows):
        if not steady(rows, actions, start, stop):
            continue
        registers = [registers for edge, registers in sets if edge < max(0, start - COMMIT_SETTLE)][-1]
        configuration = decode(registers, subbands)
        phasor_i, phasor_q = steady_phasor(configuration, rows[start][3], subbands)
        kind = "bypass" if configuration[0] else "derotated"
        for edge in range(start, min(stop, len(expected) - LATENCY_CYCLES)):
            output = expected[edge + LATENCY_CYCLES]
            if output is None:
                continue
            symbol_i, symbol_q = components(rows[edge][3])
            rounded = (round_shift(symbol_i * phasor_i + symbol_q * phasor_q, DEROTATION_SHIFT),
                       round_shift(symbol_q * phasor_i - symbol_i * phasor_q, DEROTATION_SHIFT))
            if output[0] != 1 or not all(np.array_equal(np.clip(value, LOW, HIGH), level)
                                         for value, level in zip(rounded, components(output[2]))):
                found.append(f"output at edge {edge + LATENCY_CYCLES} is not the {kind} symbol of edge "
                             f"{edge} clamped to [{LOW}, {HIGH}]")
                continue
            derived += 1
            if subbands == arguments.subbands:
                counted += 1
                for component in range(2):
                    for index, level in enumerate(values[kind]):
                        hits[kind][index, component] += rounded[component] == level
    print(f"{name}: {outputs} outputs, {derived} derived from steady streams and {counted} of them counted, "
          f"{len(found)} problems")
    for text in found[:SHOWN]:
        print(f"  {text}")
    problems += [f"{name}: {text}" for text in found]

# COVERAGE
for kind in values:
    short = []
    for index, level in enumerate(values[kind]):
        for component, name in enumerate("IQ"):
            for subband in np.flatnonzero(hits[kind][index, component] < arguments.minimum):
                short.append(f"{kind} {level} {hits[kind][index, component, subband]} times in subband {subband} {name}")
    fewest = ", ".join(f"{level} {hits[kind][index].min()}" for index, level in enumerate(values[kind]))
    print(f"{kind}: fewest hits in a subband and component {fewest}, {len(short)} below {arguments.minimum}")
    for text in short[:SHOWN]:
        print(f"  {text}")
    problems += short

if problems:
    print(f"CLAMP CASES FAIL: {len(problems)} problems in {len(cases)} cases")
    sys.exit(1)
print(f"CLAMP CASES PASS: {len(cases)} cases, {arguments.subbands} subbands reach "
      f"{', '.join(map(str, DEROTATED_VALUES))} derotated and {', '.join(map(str, BYPASS_VALUES))} in bypass "
      f"before the clamp and {', '.join(map(str, OUTPUT_VALUES))} at the output, on I and Q, no output at -128")
