"""Spare cells of a routed level against the spare cell plan.

Reads the level's final DEF and the LEFs of its cells. Fails unless there are GROUPS complete groups of the
kit (pairs of cell and count, plus one TIELOx1 a group), every input of a spare is on its group's tie-low
net and that net reaches no other cell, no spare output is on a net, and every register of the level lies
within MAX_DISTANCE um of a group's centre (the mean of its cells' lower left corners). Spares that an ECO
has taken (USED) count in their group's kit, but must have every input off the tie net and drive a net.
"""
import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PREFIX = "spare_group"
REGISTERS = ("SDF", "DFF", "ASYNC_DFF")


def pin_directions(paths):
    directions = {}
    for path in paths:
        text = Path(path).read_text()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
                found = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                directions.setdefault(macro, {})[pin] = found.group(1) if found else "UNKNOWN"
    return directions


def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}")
    if start < 0 or end < 0:
        raise SystemExit(f"{path}: no {name} section")
    return text[start:end]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--kit", help="cell and count pairs, as SPARE_KIT")
    parser.add_argument("--config", help="a flow configuration whose SPARE_KIT gives the kit")
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--max-distance", type=float, required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--used", action="append", default=[],
                        help="a file naming the spares that an ECO has taken, one a line (once for each ECO)")
    arguments = parser.parse_args()

    if arguments.config:
        text = Path(arguments.config).read_text().replace("\\\n", " ")
        found = re.search(r"^export SPARE_KIT\s*=\s*(.*)$", text, re.M)
        if not found:
            raise SystemExit(f"{arguments.config}: no SPARE_KIT")
        arguments.kit = found.group(1)
    if not arguments.kit:
        raise SystemExit("give --kit or --config")
    used = set()
    for path in arguments.used:
        used |= {line.split()[0] for line in Path(path).read_text().splitlines() if line.strip()}
    directions = pin_directions(arguments.lef)
    text = Path(arguments.def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    failures = []

    # COMPONENTS
    spares = {}
    registers = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
    for name, master, rest in component.findall(section(text, "COMPONENTS", arguments.def_path)):
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if not place:
            failures.append(f"{name} is not placed")
            continue
        point = (int(place.group(1)) / units, int(place.group(2)) / units)
        if name.startswith(PREFIX):
            spares[name] = (master, point)
        elif master.startswith(REGISTERS):
            registers.append((name, point))
    if not registers:
        failures.append("no registers in the DEF")

    # GROUPS
    kit = Counter()
    pairs = arguments.kit.split()
    if len(pairs) % 2:
        raise SystemExit("--kit needs pairs of cell and count")
    for cell, number in zip(pairs[0::2], pairs[1::2]):
        kit[cell] += int(number)
    kit["TIELOx1"] += 1
    groups = defaultdict(list)
    for name, (master, point) in spares.items():
        found = re.match(rf"({PREFIX}\d+)_", name)
        if not found:
            failures.append(f"{name} names no group")
            continue
        groups[found.group(1)].append((name, master, point))
    if len(groups) != arguments.groups:
        failures.append(f"{len(groups)} groups, the plan has {arguments.groups}")
    centres = {}
    for group, cells in sorted(groups.items()):
        have = Counter(master.split("_ASAP7")[0] for _, master, _ in cells)
        if have != kit:
            missing = kit - have
            extra = have - kit
            failures.append(f"{group} differs from the kit: missing {dict(missing)}, extra {dict(extra)}")
        flavours = {master.split("_ASAP7_75t_")[-1] for _, master, _ in cells}
        if flavours != {"L"}:
            failures.append(f"{group} has flavours {sorted(flavours)}, not LVT alone")
        centres[group] = (sum(p[0] for _, _, p in cells) / len(cells), sum(p[1] for _, _, p in cells) / len(cells))

    # CONNECTIONS
    pins_of = defaultdict(list)
    net = re.compile(r"^\s*-\s+(\S+)(.*?);", re.M | re.S)
    for net_name, body in net.findall(section(text, "NETS", arguments.def_path)):
        connections = re.split(r"\s\+\s", body, maxsplit=1)[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            pins_of[net_name].append((instance, pin))
    net_of = {}
    for net_name, pins in pins_of.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net_name
    tied = 0
    held_low = []
    for name in sorted(used - set(spares)):
        failures.append(f"{name} is listed as used but is not in the DEF")
    for name, (master, _) in spares.items():
        group = re.match(rf"({PREFIX}\d+)_", name).group(1)
        low = f"{group}_low"
        if master not in directions:
            failures.append(f"{name}: no LEF for {master}")
            continue
        if name in used:
            # A used spare drives a net of the function and has an input on one. An input may stay on the
            # tie net where the edit holds it low, as an AO21 used as an AND2.
            inputs = [pin for pin, direction in directions[master].items() if direction == "INPUT"]
            moved = [pin for pin in inputs if net_of.get((name, pin)) not in (None, low)]
            for pin in inputs:
                if net_of.get((name, pin)) is None:
                    failures.append(f"used spare {name}/{pin} is on no net")
                elif net_of.get((name, pin)) == low:
                    held_low.append(f"{name}/{pin}")
            if inputs and not moved:
                failures.append(f"used spare {name} has every input on {low}")
            for pin, direction in directions[master].items():
                if direction == "OUTPUT" and net_of.get((name, pin)) is None:
                    failures.append(f"used spare {name}/{pin} drives nothing")
            continue
        for pin, direction in directions[master].items():
            where = net_of.get((name, pin))
            if direction == "INPUT":
                if where != low:
                    failures.append(f"{name}/{pin} is on {where or 'no net'}, not {low}")
                else:
                    tied += 1
            elif where is not None and not (master.startswith("TIELO") and where == low):
                failures.append(f"{name}/{pin} drives {where}")
        if master.startswith("TIELO"):
            others = sorted({i for i, _ in pins_of.get(low, []) if not i.startswith(group + "_")})
            if others:
                failures.append(f"{low} reaches cells outside its group: {others[:3]}")

    # DISTANCE
    farthest = (0.0, None, None)
    if centres:
        for name, (x, y) in registers:
            group, distance = min(((g, math.hypot(x - cx, y - cy)) for g, (cx, cy) in centres.items()),
                                  key=lambda item: item[1])
            if distance > farthest[0]:
                farthest = (distance, name, group)
        if farthest[0] > arguments.max_distance:
            failures.append(f"register {farthest[1]} is {farthest[0]:.1f} um from the nearest group, "
                            f"over {arguments.max_distance:g} um")

    kinds = Counter(master.split("_ASAP7")[0] for master, _ in spares.values())
    print(f"level {arguments.level}")
    print(f"groups {len(groups)} spares {len(spares)} used {len(used)} inputs_tied {tied} registers {len(registers)}")
    print("held_low " + (" ".join(held_low) if held_low else "none"))
    left = Counter(master.split("_ASAP7")[0] for name, (master, _) in spares.items() if name not in used)
    print("left " + " ".join(f"{kind} {number}" for kind, number in sorted(left.items())))
    print("kinds " + " ".join(f"{kind} {number}" for kind, number in sorted(kinds.items())))
    print(f"farthest_register_um {farthest[0]:.1f} {farthest[1]} nearest {farthest[2]}")
    for failure in failures[:40]:
        print(f"miss {failure}")
    if len(failures) > 40:
        print(f"miss and {len(failures) - 40} more")
    print("SPARE CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
