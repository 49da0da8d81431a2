"""Flat static drop map of each rail at 1.25 times the workload's power, from both levels' sign-off.

The top's analysis feeds each rail at its bumps and draws each partition's current at its M6 supply
pins. The partition's own analysis feeds it at the M7 landing points. Static drop is linear in current,
so the drop at a cell inside a partition copy is the top's drop at that copy's supply pins plus the
partition's own drop at the cell, and both scale with power. The map names the worst instance of each
rail and its nearest bump of that rail, and draws one PNG a rail.
"""
import argparse
import csv
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

SCALE = 1.25
LIMIT_PCT = 3.0
BIN_UM = 0.5


def read_voltages(path):
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            yield row["Instance"], float(row["X location"]), float(row["Y location"]), float(row["Voltage"])


def partition_places(def_path):
    """Origin (um), orientation and height of every partition copy, from the top's DEF."""
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for name, x, y, orientation in re.findall(
            r"-\s+(\S+)\s+pnc_part\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
        places[name] = (float(x) / units, float(y) / units, orientation)
    return places


def bump_centres(config, net):
    """Centres of a rail's bumps: the first of each five source points."""
    with open(config, "rb") as source:
        points = tomllib.load(source)["power"]["sources"][net]
    return [(x, y) for _, x, y in points[::5]]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                           + chunk(b"IEND", b""))


def colour(fraction):
    """Blue through green and yellow to red."""
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 180, 80)), (0.7, (240, 210, 40)), (1.0, (220, 40, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def draw_map(path, drops, die, bumps, top_drop):
    width = int(die[0] / BIN_UM) + 1
    height = int(die[1] / BIN_UM) + 1
    grid = [None] * (width * height)
    for _, x, y, drop in drops:
        column = min(max(int(x / BIN_UM), 0), width - 1)
        row = min(max(height - 1 - int(y / BIN_UM), 0), height - 1)
        index = row * width + column
        if grid[index] is None or drop > grid[index]:
            grid[index] = drop
    pixels = bytearray([255] * (width * height * 3))
    for index, drop in enumerate(grid):
        if drop is not None:
            pixels[index * 3:index * 3 + 3] = bytes(colour(drop / top_drop))
    half = int(8.0 / BIN_UM)
    for x, y in bumps:
        centre_column = int(x / BIN_UM)
        centre_row = height - 1 - int(y / BIN_UM)
        for offset in range(-half, half + 1):
            for column, row in ((centre_column + offset, centre_row - half), (centre_column + offset, centre_row + half),
                                (centre_column - half, centre_row + offset), (centre_column + half, centre_row + offset)):
                if 0 <= column < width and 0 <= row < height:
                    pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = b"\x00\x00\x00"
    write_png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's sign-off folder")
    parser.add_argument("--part", required=True, help="the partition's sign-off folder")
    parser.add_argument("--top-ir", help="folder of the top's voltage tables, in place of its sign-off's")
    parser.add_argument("--config", required=True, help="the top's sign-off configuration, for its bumps")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    top_ir = Path(arguments.top_ir) if arguments.top_ir else Path(arguments.top) / "ir"
    places = partition_places(Path(arguments.top) / "layout" / "final.def")
    if sorted(places) != ["u_part0", "u_part1", "u_part2", "u_part3"]:
        raise SystemExit(f"partition copies in the top's DEF: {sorted(places)}")
    part_def = (Path(arguments.part) / "layout" / "final.def").read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", part_def).group(1))
    die_numbers = [float(value) / units for value in
                   re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", part_def).groups()]
    part_height = die_numbers[3] - die_numbers[1]
    top_def = (Path(arguments.top) / "layout" / "final.def").read_text()
    top_units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", top_def).group(1))
    top_die = [float(value) / top_units for value in
               re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", top_def).groups()]
    die = (top_die[2] - top_die[0], top_die[3] - top_die[1])

    lines = ["net level worst_pct worst_mv instance x_um y_um nearest_bump_x_um nearest_bump_y_um bump_distance_um"]
    failures = []
    for net in ("VDD", "VSS"):
        def drop_of(voltage):
            return (arguments.supply - voltage) if net == "VDD" else voltage

        # TOP
        drops = []
        copy_drop = {}
        for instance, x, y, voltage in read_voltages(top_ir / f"{net}.voltage.csv"):
            drop = SCALE * drop_of(voltage)
            if instance in places:
                copy_drop[instance] = max(copy_drop.get(instance, 0.0), drop)
            else:
                drops.append((instance, x, y, drop))
        missing = sorted(set(places) - set(copy_drop))
        if missing:
            failures.append(f"{net}: the top's analysis gives no voltage at {', '.join(missing)}")
        top_worst = max(drops, key=lambda entry: entry[3]) if drops else None

        # PARTITION COPIES
        own = [(instance, x, y, SCALE * drop_of(voltage))
               for instance, x, y, voltage in read_voltages(Path(arguments.part) / "ir" / f"{net}.voltage.csv")]
        for copy, (origin_x, origin_y, orientation) in places.items():
            for instance, x, y, drop in own:
                flat_y = origin_y + (part_height - y if orientation in ("FS", "MX") else y)
                drops.append((f"{copy}/{instance}", origin_x + x, flat_y, copy_drop.get(copy, 0.0) + drop))
        if not drops:
            failures.append(f"{net}: no voltages")
            continue

        worst = max(drops, key=lambda entry: entry[3])
        bumps = bump_centres(arguments.config, net)
        bump = min(bumps, key=lambda centre: abs(centre[0] - worst[1]) + abs(centre[1] - worst[2]))
        distance = ((bump[0] - worst[1]) ** 2 + (bump[1] - worst[2]) ** 2) ** 0.5
        percent = 100.0 * worst[3] / arguments.supply
        lines.append(f"{net} flat {percent:.2f} {1e3 * worst[3]:.2f} {worst[0]} {worst[1]:.2f} {worst[2]:.2f} "
                     f"{bump[0]:.2f} {bump[1]:.2f} {distance:.1f}")
        if top_worst:
            lines.append(f"{net} top {100.0 * top_worst[3] / arguments.supply:.2f} {1e3 * top_worst[3]:.2f} "
                         f"{top_worst[0]} {top_worst[1]:.2f} {top_worst[2]:.2f} - - -")
        for copy, drop in sorted(copy_drop.items()):
            lines.append(f"{net} pins_of_{copy} {100.0 * drop / arguments.supply:.2f} {1e3 * drop:.2f} {copy} - - - - -")
        own_worst = max(own, key=lambda entry: entry[3])
        lines.append(f"{net} partition_alone {100.0 * own_worst[3] / arguments.supply:.2f} {1e3 * own_worst[3]:.2f} "
                     f"{own_worst[0]} {own_worst[1]:.2f} {own_worst[2]:.2f} - - -")
        if percent > LIMIT_PCT:
            failures.append(f"{net}: {percent:.2f}% at {worst[0]}, over {LIMIT_PCT}%")
        draw_map(out / f"ir_{net}.png", drops, die, bumps, max(worst[3], 1e-9))

    for failure in failures:
        lines.append(f"miss {failure}")
    lines.append("IR MAP " + ("FAIL" if failures else "PASS"))
    (out / "ir_map.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
