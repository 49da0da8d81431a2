"""Flat static drop map of each rail at 1.25 times peak power, at two powers.

Each level's analysis gives a voltage table a rail. The top's feeds each rail at its bumps and draws each
partition's current at its M6 supply pins. The partition's own analysis feeds it at the M7 landing
points. Static drop is linear in current, so the drop at a cell inside a partition copy is the top's
drop at that copy's supply pins plus the partition's own drop at the cell.

The map is made twice:
  specification  our own analysis of both levels (scripts/static_drop.tcl) at 1.25 times the peak power
                 with the memories at the specification's figures, the top fed over each bump's pad.
                 This is the specification's result.
  sign-off       sign-off's own voltage tables of both levels, scaled to 1.25 times sign-off's power,
                 whose memories count their table power as well: the conservative case.
Both are held to 3%.
Our analysis is also run at sign-off's power with sign-off's sources, and must agree with sign-off's
voltage tables. Each map names the worst instance of each rail and its nearest bump of that rail, and is
drawn as one PNG a rail, with a scale in mV, the bump pads by rail and the worst instance marked.
"""
import argparse
import csv
import json
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import klayout.db as db

SCALE = 1.25
LIMIT_PCT = 3.0
BIN_UM = 0.5
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
AGREEMENT_WORST = 0.02
AGREEMENT_CELL = 0.05
PHYSICAL = ("FILLER", "PHY_EDGE", "TAP", "DECAP")


def worst_of(drops):
    """The largest drop, naming a working cell before a fill or tap cell on the same node."""
    return max(drops, key=lambda entry: (round(entry[3], 7), not entry[0].split("/")[-1].startswith(PHYSICAL)))


def read_voltages(path):
    rows = []
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            rows.append((row["Instance"], float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not rows:
        raise SystemExit(f"{path}: no voltages")
    return rows


def read_def_numbers(path):
    """Units, die (um) and partition copies (origin in um, orientation) of a DEF."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    places = {}
    for name, x, y, orientation in re.findall(
            r"-\s+(\S+)\s+pnc_part\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
        places[name] = (float(x) / units, float(y) / units, orientation)
    return die, places


def bump_centres(config, net):
    """Centres of a rail's bumps: the first of each five source points."""
    with open(config, "rb") as source:
        points = tomllib.load(source)["power"]["sources"][net]
    return [(x, y) for _, x, y in points[::5]]


def flat_drop(net, supply, scale, top_table, part_table, places, part_height):
    """Every cell's drop in V, the top's drop at each copy's pins, the top's worst and the partition's own."""
    def drop_of(voltage):
        return scale * ((supply - voltage) if net == "VDD" else voltage)

    drops = []
    copy_drop = {}
    for instance, x, y, voltage in read_voltages(top_table):
        if instance in places:
            copy_drop[instance] = max(copy_drop.get(instance, 0.0), drop_of(voltage))
        else:
            drops.append((instance, x, y, drop_of(voltage)))
    top_worst = worst_of(drops) if drops else None
    own = [(instance, x, y, drop_of(voltage)) for instance, x, y, voltage in read_voltages(part_table)]
    for copy, (origin_x, origin_y, orientation) in places.items():
        for instance, x, y, drop in own:
            flat_y = origin_y + (part_height - y if orientation in ("FS", "MX") else y)
            drops.append((f"{copy}/{instance}", origin_x + x, flat_y, copy_drop.get(copy, 0.0) + drop))
    own_worst = worst_of(own)
    return drops, copy_drop, top_worst, own_worst


def agreement(net, supply, ours, theirs):
    """Instances, both worst drops and the largest and mean difference per instance, all in mV."""
    def drops(path):
        return {instance: 1e3 * ((supply - voltage) if net == "VDD" else voltage)
                for instance, _, _, voltage in read_voltages(path)}

    our_drops = drops(ours)
    their_drops = drops(theirs)
    common = set(our_drops) & set(their_drops)
    differences = [abs(our_drops[name] - their_drops[name]) for name in common] or [float("inf")]
    return (len(common), len(their_drops), max(our_drops.values()), max(their_drops.values()), max(differences),
            sum(differences) / len(differences))


# PICTURE
# KLayout's built-in stroke font has capitals only, so the lower-case m and u of the units are drawn here,
# in its 0.6 by 0.8 um cell with its 0.1 um stroke.
def stroke(*points):
    return db.Region(db.Path([db.Point(x, y) for x, y in points], 100, 50, 50))


LOWER = {
    "m": lambda: stroke((50, 0), (50, 450)) + stroke((50, 350), (150, 450), (200, 450), (250, 400), (250, 0))
    + stroke((250, 400), (300, 450), (350, 450), (450, 350), (450, 0)),
    "u": lambda: stroke((50, 450), (50, 100), (150, 0), (300, 0), (450, 150)) + stroke((450, 450), (450, 0)),
}


def lettering(words):
    generator = db.TextGenerator.default_generator()
    region = db.Region()
    for index, char in enumerate(words):
        glyph = LOWER[char]() if char in LOWER else generator.glyph(ord(char.upper()))
        region += glyph.moved(index * generator.width(), 0)
    return region


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray([255] * (width * height * 3))

    def put(self, x, y, rgb, alpha=1.0):
        if 0 <= x < self.width and 0 <= y < self.height:
            index = (y * self.width + x) * 3
            for channel in range(3):
                old = self.pixels[index + channel]
                self.pixels[index + channel] = int(round(old + (rgb[channel] - old) * alpha))

    def box(self, left, top, right, bottom, rgb):
        for y in range(max(top, 0), min(bottom, self.height)):
            for x in range(max(left, 0), min(right, self.width)):
                self.put(x, y, rgb)

    def outline(self, left, top, right, bottom, rgb, thickness=1):
        for step in range(thickness):
            for x in range(left - step, right + step + 1):
                self.put(x, top - step, rgb)
                self.put(x, bottom + step, rgb)
            for y in range(top - step, bottom + step + 1):
                self.put(left - step, y, rgb)
                self.put(right + step, y, rgb)

    def line(self, x0, y0, x1, y1, rgb, dash=0):
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        for step in range(steps + 1):
            if dash and (step // dash) % 2:
                continue
            self.put(round(x0 + (x1 - x0) * step / steps), round(y0 + (y1 - y0) * step / steps), rgb)

    def ring(self, x, y, radius, rgb, thickness=2):
        for dy in range(-radius - thickness, radius + thickness + 1):
            for dx in range(-radius - thickness, radius + thickness + 1):
                if radius - thickness / 2 <= (dx * dx + dy * dy) ** 0.5 <= radius + thickness / 2:
                    self.put(x + dx, y + dy, rgb)

    def text(self, x, y, words, rgb=(0, 0, 0), size=11):
        """Words in capitals, units in lower case, the top left corner at (x, y), capitals size pixels tall."""
        sub = 4
        region = lettering(words).transformed(db.ICplxTrans(size * sub / 700.0)).sized(sub // 4)
        box = region.bbox()
        if box.empty():
            return
        columns = box.right // sub + 2
        bottom = (box.bottom // sub - 1) * sub
        rows = (size * sub - bottom) // sub + 1
        areas = region.rasterize(db.Point(0, bottom), db.Vector(sub, sub), db.Vector(sub, sub), columns, rows)
        for row in range(rows):
            for column in range(columns):
                alpha = min(areas[row][column] / (sub * sub), 1.0)
                if alpha > 0.05:
                    self.put(x + column, y + size - 1 - row - bottom // sub, rgb, alpha)

    def save(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[row * self.width * 3:(row + 1) * self.width * 3])
                        for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        note = b"Software\x00generated by scripts/ir_map.py (make top-ir-map)"
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"tEXt", note)
                               + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def colour(fraction):
    """Blue through green and yellow to red."""
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 180, 80)), (0.7, (240, 210, 40)), (1.0, (220, 40, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


PAD_COLOURS = {"VDD": (0, 0, 0), "VSS": (255, 255, 255)}
MARK = (230, 0, 230)


def draw_pad(canvas, rail, left, top, right, bottom):
    if rail == "VSS":
        canvas.outline(left - 2, top - 2, right + 2, bottom + 2, (0, 0, 0))
        canvas.outline(left + 1, top + 1, right - 1, bottom - 1, (0, 0, 0))
    canvas.outline(left, top, right, bottom, PAD_COLOURS[rail], 2)


def draw_map(path, titles, net, drops, footprints, die, bumps, worst, bump, full_mv, supply):
    map_width = int(die[0] / BIN_UM) + 1
    map_height = int(die[1] / BIN_UM) + 1
    left, top, panel = 8, 44, 200
    canvas = Canvas(left + map_width + panel, top + map_height + 8)

    def place(x, y):
        return left + int(x / BIN_UM), top + map_height - 1 - int(y / BIN_UM)

    # MAP
    # A memory has one voltage in the tables, drawn over its whole footprint.
    grid = {}
    for name, x, y, drop in drops:
        if name in footprints:
            x0, y0, x1, y1 = footprints[name]
            (column0, row1), (column1, row0) = place(x0, y0), place(x1, y1)
            canvas.box(column0, row0, column1 + 1, row1 + 1, colour(1e3 * drop / full_mv))
            canvas.outline(column0, row0, column1, row1, (90, 90, 90))
            continue
        cell = place(x, y)
        if drop > grid.get(cell, -1.0):
            grid[cell] = drop
    for (x, y), drop in grid.items():
        canvas.put(x, y, colour(1e3 * drop / full_mv))
    canvas.outline(left - 1, top - 1, left + map_width, top + map_height, (0, 0, 0))

    # BUMPS
    half = int(8.0 / BIN_UM)
    for rail, centres in bumps.items():
        for x, y in centres:
            column, row = place(x, y)
            draw_pad(canvas, rail, column - half, row - half, column + half, row + half)

    # WORST AND ITS BUMP
    worst_column, worst_row = place(worst[1], worst[2])
    bump_column, bump_row = place(*bump)
    canvas.line(worst_column, worst_row, bump_column, bump_row, MARK, dash=3)
    canvas.ring(worst_column, worst_row, 7, MARK)
    canvas.outline(bump_column - half - 4, bump_row - half - 4, bump_column + half + 4, bump_row + half + 4, MARK, 2)

    # TITLE
    for index, words in enumerate(titles):
        canvas.text(left, 6 + 18 * index, words, size=11 if index == 0 else 10)

    # SCALE
    x0 = left + map_width + 14
    bar_top, bar_height = top + 14, 300
    canvas.text(x0, top - 4, "DROP, mV", size=10)
    for row in range(bar_height):
        canvas.box(x0, bar_top + row, x0 + 18, bar_top + row + 1, colour(1.0 - row / (bar_height - 1)))
    canvas.outline(x0 - 1, bar_top - 1, x0 + 18, bar_top + bar_height, (0, 0, 0))
    step = next(value for value in (0.5, 1, 2, 2.5, 5, 10, 20) if full_mv / value <= 8)
    value = 0.0
    while value <= full_mv + 1e-9:
        row = bar_top + bar_height - 1 - int(round((bar_height - 1) * value / full_mv))
        canvas.line(x0 + 18, row, x0 + 23, row, (0, 0, 0))
        canvas.text(x0 + 27, row - 5, f"{value:g}", size=10)
        value += step
    canvas.text(x0, bar_top + bar_height + 10, f"{full_mv:g} mV = {100.0 * full_mv / 1e3 / supply:.2f}%", size=10)
    canvas.text(x0, bar_top + bar_height + 26, f"LIMIT {10.0 * LIMIT_PCT * supply:.0f} mV = {LIMIT_PCT:g}%", size=10)

    # LEGEND
    y = bar_top + bar_height + 54
    for rail in ("VDD", "VSS"):
        canvas.box(x0 - 1, y - 1, x0 + 14, y + 14, (150, 150, 150))
        draw_pad(canvas, rail, x0, y, x0 + 13, y + 13)
        canvas.text(x0 + 24, y + 2, f"{rail} BUMP PAD", size=10)
        y += 24
    canvas.ring(x0 + 6, y + 6, 6, MARK)
    canvas.text(x0 + 24, y + 2, "WORST INSTANCE", size=10)
    y += 24
    canvas.outline(x0, y, x0 + 13, y + 13, MARK, 2)
    canvas.text(x0 + 24, y + 2, "ITS NEAREST BUMP", size=10)
    y += 24
    canvas.box(x0, y, x0 + 14, y + 14, colour(0.5))
    canvas.outline(x0, y, x0 + 13, y + 13, (90, 90, 90))
    canvas.text(x0 + 24, y + 2, "MEMORY", size=10)
    y += 36
    distance = ((bump[0] - worst[1]) ** 2 + (bump[1] - worst[2]) ** 2) ** 0.5
    for words in (f"WORST {1e3 * worst[3]:.2f} mV", f"= {100.0 * worst[3] / supply:.2f}% OF {supply:g} V",
                  f"AT ({worst[1]:.1f}, {worst[2]:.1f}) um", f"NEAREST {net} BUMP",
                  f"({bump[0]:.1f}, {bump[1]:.1f}) um", f"{distance:.1f} um AWAY"):
        canvas.text(x0, y, words, size=10)
        y += 18
    canvas.save(path)


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;",
                                              Path(lef).read_text(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def footprints_of(def_path, sizes):
    """Box (um) of every instance of a macro of known size in a DEF, by its name in the voltage tables."""
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = {}
    for name, cell, x, y, orientation in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
        if cell in sizes:
            width, height = sizes[cell]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height)
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's sign-off folder")
    parser.add_argument("--part", required=True, help="the partition's sign-off folder")
    parser.add_argument("--top-ir", help="folder of the top's voltage tables, in place of its sign-off's")
    parser.add_argument("--spec", required=True, help="folder of our own analysis (scripts/spec_drop.py setup)")
    parser.add_argument("--spec-top-ir", help="folder of the top's voltage tables at the specification's power, "
                                              "in place of our analysis's")
    parser.add_argument("--config", required=True, help="the top's sign-off configuration, for its bumps")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a memory, to draw its footprint")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    spec = Path(arguments.spec)
    top_die, places = read_def_numbers(Path(arguments.top) / "layout" / "final.def")
    if sorted(places) != PARTITIONS:
        raise SystemExit(f"partition copies in the top's DEF: {sorted(places)}")
    part_die, _ = read_def_numbers(Path(arguments.part) / "layout" / "final.def")
    part_height = part_die[3] - part_die[1]
    die = (top_die[2] - top_die[0], top_die[3] - top_die[1])
    sizes = macro_sizes(arguments.lef)
    footprints = footprints_of(Path(arguments.top) / "layout" / "final.def", sizes)
    for name, (x0, y0, x1, y1) in footprints_of(Path(arguments.part) / "layout" / "final.def", sizes).items():
        for copy, (origin_x, origin_y, orientation) in places.items():
            low, high = (part_height - y1, part_height - y0) if orientation in ("FS", "MX") else (y0, y1)
            footprints[f"{copy}/{name}"] = (origin_x + x0, origin_y + low, origin_x + x1, origin_y + high)
    watts = json.loads((spec / "setup" / "totals.json").read_text())["watts"]
    bumps = {net: bump_centres(arguments.config, net) for net in ("VDD", "VSS")}
    limit_mv = 10.0 * LIMIT_PCT * arguments.supply

    spec_top = Path(arguments.spec_top_ir) if arguments.spec_top_ir else spec / "top" / "spec"
    signoff_top = Path(arguments.top_ir) if arguments.top_ir else Path(arguments.top) / "ir"
    cases = [("specification", "spec", 1.0, spec_top, spec / "part" / "spec",
              f"1.25 x the specification's peak power, {1e3 * watts['spec']['top']:.1f} mW"),
             ("sign-off", "signoff", SCALE, signoff_top, Path(arguments.part) / "ir",
              f"1.25 x sign-off's power, {1.25e3 * watts['signoff']['top']:.1f} mW")]
    flat_lines = []
    level_lines = []
    failures = []
    for case, stem, scale, top_tables, part_tables, power in cases:
        results = {}
        for net in ("VDD", "VSS"):
            drops, copy_drop, top_worst, own_worst = flat_drop(
                net, arguments.supply, scale, top_tables / f"{net}.voltage.csv", part_tables / f"{net}.voltage.csv",
                places, part_height)
            missing = sorted(set(places) - set(copy_drop))
            if missing:
                failures.append(f"{case} {net}: the top's analysis gives no voltage at {', '.join(missing)}")
            worst = worst_of(drops)
            bump = min(bumps[net], key=lambda centre: (centre[0] - worst[1]) ** 2 + (centre[1] - worst[2]) ** 2)
            distance = ((bump[0] - worst[1]) ** 2 + (bump[1] - worst[2]) ** 2) ** 0.5
            percent = 100.0 * worst[3] / arguments.supply
            results[net] = (drops, worst, bump)
            flat_lines.append([case, net, f"{percent:.2f}", f"{1e3 * worst[3]:.2f}", worst[0], f"{worst[1]:.2f}",
                               f"{worst[2]:.2f}", f"{bump[0]:.2f}", f"{bump[1]:.2f}", f"{distance:.1f}"])
            if top_worst:
                level_lines.append([case, net, "stripe cells", f"{100.0 * top_worst[3] / arguments.supply:.2f}",
                                    f"{1e3 * top_worst[3]:.2f}", top_worst[0]])
            for copy, drop in sorted(copy_drop.items()):
                level_lines.append([case, net, f"pins of {copy}", f"{100.0 * drop / arguments.supply:.2f}",
                                    f"{1e3 * drop:.2f}", copy])
            level_lines.append([case, net, "partition alone", f"{100.0 * own_worst[3] / arguments.supply:.2f}",
                                f"{1e3 * own_worst[3]:.2f}", own_worst[0]])
            if percent > LIMIT_PCT:
                failures.append(f"{case} {net}: {percent:.2f}% at {worst[0]}, over {LIMIT_PCT}%")

        full_mv = max(1.0, float(int(1e3 * max(worst[3] for _, worst, _ in results.values())) + 1))
        for net, (drops, worst, bump) in results.items():
            name = f"drop_{net.lower()}.png" if stem == "spec" else f"ir_{net}.png"
            titles = [f"{net} STATIC DROP, FLAT, {case.upper()} CASE", power.upper().replace("MW", "mW")]
            draw_map(out / name, titles, net, drops, footprints, die, bumps, worst, bump, full_mv, arguments.supply)

    # AGREEMENT
    agreement_lines = []
    for level, ours, theirs in (("top", spec / "top" / "signoff", cases[1][3]),
                                ("partition", spec / "part" / "signoff", cases[1][4])):
        for net in ("VDD", "VSS"):
            common, count, our_worst, their_worst, largest, mean = agreement(
                net, arguments.supply, ours / f"{net}.voltage.csv", theirs / f"{net}.voltage.csv")
            agreement_lines.append([level, net, f"{common}/{count}", f"{our_worst:.3f}", f"{their_worst:.3f}",
                                    f"{our_worst - their_worst:+.3f}", f"{largest:.3f}", f"{mean:.4f}"])
            if common != count:
                failures.append(f"agreement {level} {net}: {count - common} of sign-off's instances are not in ours")
            if abs(our_worst - their_worst) > AGREEMENT_WORST * their_worst:
                failures.append(f"agreement {level} {net}: worst {our_worst:.3f} mV, "
                                f"sign-off's {their_worst:.3f} mV")
            if largest > AGREEMENT_CELL * their_worst:
                failures.append(f"agreement {level} {net}: an instance differs by {largest:.3f} mV")

    # REPORT
    def table(title, header, rows):
        widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
        lines = [title, "  ".join(word.ljust(width) for word, width in zip(header, widths)).rstrip(),
                 "  ".join("-" * width for width in widths)]
        lines += ["  ".join(word.ljust(width) for word, width in zip(line, widths)).rstrip() for line in rows]
        return lines + [""]

    lines = [f"FLAT STATIC DROP at 1.25 times peak power, supply {arguments.supply:g} V, "
             f"limit {LIMIT_PCT:g}% ({limit_mv:.1f} mV) judged on both cases",
             f"specification: {cases[0][5]}, our analysis of both levels, the top fed over each bump's pad",
             f"sign-off: {cases[1][5]}, sign-off's voltage tables of both levels scaled by {SCALE}", ""]
    lines += table("WORST INSTANCE", ["power", "net", "worst_pct", "worst_mv", "instance", "x_um", "y_um",
                                      "bump_x_um", "bump_y_um", "bump_distance_um"], flat_lines)
    lines += table("BY LEVEL", ["power", "net", "part", "worst_pct", "worst_mv", "where"], level_lines)
    lines += table("AGREEMENT of our analysis with sign-off's, both at sign-off's power and sources",
                   ["level", "net", "instances", "our_worst_mv", "signoff_worst_mv", "worst_difference_mv",
                    "largest_difference_mv", "mean_difference_mv"], agreement_lines)
    for failure in failures:
        lines.append(f"miss {failure}")
    lines.append("IR MAP " + ("FAIL" if failures else "PASS"))
    (out / "ir_map.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
