"""Strap and bump plan of the top's supply grid, read from its routed layout.

Everything comes from the layout by query: the straps of each layer and net from the DEF's special
wiring, grouped into runs of one width and pitch, with where they are left out; the bumps as the
square groups of top-layer strips; the partition's supply pins from its LEF; and the M7 landing points
as the M6 to M7 vias over each partition copy that sit on a partition pin of their own net. Only each
bump's current comes from elsewhere, a table of net, bump centre and current at 1.25 times the
specification's peak power, which must name every bump and no other.

The plan is written as reStructuredText tables, in the exact form that the integration notes carry,
and the bumps once more as CSV for scripts.
"""
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SUPPLY_NETS = ["VDD", "VSS"]
STRAP_SHAPES = {"STRIPE", "FOLLOWPIN"}
# A run of straps ends where two neighbours stand more than this many pitches apart.
RUN_BREAK_PITCHES = 4
# A gap in a strap on a layer that a macro uses counts as over the macro where it lies within the
# macro's box grown by this much, which covers the halo and the clearance to the macro's own grid. A
# gap counts as at a bump where it lies within the pad grown by the pad's clearance.
MACRO_MARGIN_UM = 5.0
PAD_MARGIN_UM = 1.5
# Gaps at the ends of a run no longer than this are the straps' own ends, which stop at their last via.
END_GAP_UM = 2.0
# Bumps are matched to the current table within this distance.
MATCH_UM = 0.01
# A bump pad is a group of parallel strips with the same ends, about as wide as it is long.
PAD_ASPECT = (0.75, 1.34)


class PlanError(Exception):
    pass


# LAYOUT

def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        raise PlanError(f"{path} has no {name} section")
    return text[start:end]


def read_layout(path, masters):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise PlanError(f"{path} gives no units")
    layout = {"units": int(units.group(1))}

    vias = {}
    for body in section(text, "VIAS", path).split("\n    - ")[1:]:
        name = body.split()[0]
        rule = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", body)
        if rule:
            vias[name] = {rule.group(1), rule.group(2)}
        else:
            vias[name] = {layer for layer in re.findall(r"\+ RECT (\S+)", body) if layer.startswith("M")}
    layout["vias"] = vias

    macros = []
    pattern = r"\n    - (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)"
    for name, master, x, y, orient in re.findall(pattern, section(text, "COMPONENTS", path)):
        if master in masters:
            macros.append({"name": name.replace("\\", ""), "master": master, "x": int(x), "y": int(y),
                           "orient": orient})
    layout["macros"] = macros

    segments = []
    via_points = []
    for body in section(text, "SPECIALNETS", path).split("\n    - ")[1:]:
        net = body.split()[0]
        for chunk in re.split(r"\s(?:\+ ROUTED|NEW)\s", body)[1:]:
            chunk = chunk.strip().rstrip(";").strip()
            found = re.fullmatch(r"(\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) "
                                 r"(?:\( (-?\d+|\*) (-?\d+|\*) \)|(\S+))", chunk)
            if not found:
                raise PlanError(f"unparsed special wiring of {net} in {path}: {chunk[:80]}")
            layer, width, shape, x1, y1, x2, y2, via = found.groups()
            if via:
                if via not in vias:
                    raise PlanError(f"via {via} of {net} is not defined in {path}")
                via_points.append({"net": net, "via": via, "layers": vias[via], "x": int(x1), "y": int(y1)})
                continue
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
            if x1 != x2 and y1 != y2:
                raise PlanError(f"diagonal special wire of {net} in {path}: {chunk[:80]}")
            segment = {"net": net, "layer": layer, "width": int(width), "shape": shape}
            if y1 == y2:
                segment.update(direction="horizontal", centre=y1, low=min(x1, x2), high=max(x1, x2))
            else:
                segment.update(direction="vertical", centre=x1, low=min(y1, y2), high=max(y1, y2))
            segments.append(segment)
    layout["segments"] = segments
    layout["via_points"] = via_points
    for net in SUPPLY_NETS:
        if not any(segment["net"] == net for segment in segments):
            raise PlanError(f"no special wiring of {net} in {path}")
    return layout


def read_macros(paths):
    """Size and highest metal layer of each macro that the LEFs define."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", body, re.M)
            layers = [int(index) for index in re.findall(r"^\s*LAYER M(\d+) ;", body, re.M)]
            if not size or not layers:
                raise PlanError(f"{path} gives {name} no size or no metal")
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "top": max(layers)}
    return macros


def read_supply_pins(path, layer):
    """Rectangles of each supply pin on one layer, in microns, less those inside a larger one."""
    text = Path(path).read_text()
    pins = {}
    for net in SUPPLY_NETS:
        body = re.search(rf"^\s*PIN {net}\n(.*?)^\s*END {net}\n", text, re.M | re.S)
        if not body:
            raise PlanError(f"{path} has no pin {net}")
        rects = []
        current = None
        for line in body.group(1).splitlines():
            named = re.match(r"\s*LAYER (\S+) ;", line)
            if named:
                current = named.group(1)
                continue
            rect = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if rect and current == layer:
                rects.append(tuple(float(value) for value in rect.groups()))
        kept = [one for one in rects if not any(
            other != one and other[0] <= one[0] and other[1] <= one[1] and other[2] >= one[2] and other[3] >= one[3]
            for other in rects)]
        if not kept:
            raise PlanError(f"{path} gives {net} no pin shapes on {layer}")
        pins[net] = sorted(set(kept), key=lambda rect: (rect[1], rect[0]))
    return pins


def read_currents(path):
    try:
        with open(path, newline="") as source:
            rows = list(csv.DictReader(source))
    except OSError as error:
        raise PlanError(f"no bump currents: {error}")
    if not rows:
        raise PlanError(f"{path} holds no bumps")
    currents = []
    for row in rows:
        try:
            currents.append((row["net"], float(row["x_um"]), float(row["y_um"]), float(row["current_ma"])))
        except (KeyError, TypeError, ValueError):
            raise PlanError(f"{path}: unreadable row {row}")
    return currents


# GEOMETRY

def transform(point, macro, size_dbu):
    """A point in the macro's own coordinates, placed as the macro is."""
    x, y = point
    width, height = size_dbu
    orient = macro["orient"]
    if orient == "N":
        return macro["x"] + x, macro["y"] + y
    if orient == "FS":
        return macro["x"] + x, macro["y"] + height - y
    if orient == "FN":
        return macro["x"] + width - x, macro["y"] + y
    if orient == "S":
        return macro["x"] + width - x, macro["y"] + height - y
    raise PlanError(f"{macro['name']} is placed {orient}, which the plan does not handle")


def macro_box(macro, sizes, units):
    width, height = sizes[macro["master"]]
    if macro["orient"] not in ("N", "S", "FN", "FS"):
        raise PlanError(f"{macro['name']} is placed {macro['orient']}, which the plan does not handle")
    return (macro["x"], macro["y"], macro["x"] + round(width * units), macro["y"] + round(height * units))


def covered(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


# BUMPS

def find_bumps(segments, layer):
    """Square groups of parallel strips on the top layer, each a bump's landing pad."""
    groups = defaultdict(list)
    for segment in segments:
        if segment["layer"] == layer and segment["width"] > 0:
            groups[(segment["net"], segment["direction"], segment["low"], segment["high"])].append(segment)
    bumps = []
    for (net, direction, low, high), strips in groups.items():
        strips.sort(key=lambda segment: segment["centre"])
        clusters = [[strips[0]]]
        for strip in strips[1:]:
            previous = clusters[-1][-1]
            if strip["centre"] - previous["centre"] <= strip["width"] + previous["width"]:
                clusters[-1].append(strip)
            else:
                clusters.append([strip])
        for cluster in clusters:
            if len(cluster) < 2:
                continue
            across_low = cluster[0]["centre"] - cluster[0]["width"] // 2
            across_high = cluster[-1]["centre"] + cluster[-1]["width"] // 2
            aspect = (high - low) / (across_high - across_low)
            if not PAD_ASPECT[0] <= aspect <= PAD_ASPECT[1]:
                continue
            if direction == "vertical":
                box = (across_low, low, across_high, high)
            else:
                box = (low, across_low, high, across_high)
            bumps.append({"net": net, "box": box, "strips": cluster})
    return bumps


# STRAPS

def runs_of(centres, width):
    """Split strap centres into runs of one pitch and phase, the commonest first."""
    runs = []
    left = sorted(set(centres))
    while left:
        steps = Counter(b - a for a, b in zip(left, left[1:]) if b - a > width)
        if not steps:
            runs.extend((None, [centre]) for centre in left)
            break
        pitch = min(steps, key=lambda step: (-steps[step], step))
        phases = Counter(centre % pitch for centre in left)
        phase = min(phases, key=lambda value: (-phases[value], min(c for c in left if c % pitch == value)))
        members = [centre for centre in left if centre % pitch == phase]
        run = [members[0]]
        for centre in members[1:]:
            if centre - run[-1] > RUN_BREAK_PITCHES * pitch:
                runs.append((pitch if len(run) > 1 else None, run))
                run = []
            run.append(centre)
        runs.append((pitch if len(run) > 1 else None, run))
        left = [centre for centre in left if centre % pitch != phase]
    return runs


def within(rect, box, margin):
    return (box[0] - margin <= rect[0] and box[1] - margin <= rect[1]
            and box[2] + margin >= rect[2] and box[3] + margin >= rect[3])


def strap_rows(layout, sizes, macro_top, bumps):
    units = layout["units"]
    boxes = [(macro, macro_box(macro, sizes, units)) for macro in layout["macros"]]
    pad_strips = {id(strip) for bump in bumps for strip in bump["strips"]}
    families = defaultdict(list)
    for segment in layout["segments"]:
        if segment["shape"] in STRAP_SHAPES and segment["width"] > 0 and id(segment) not in pad_strips:
            families[(segment["layer"], segment["net"], segment["width"], segment["direction"])].append(segment)

    rows = []
    for (layer, net, width, direction), segments in families.items():
        by_centre = defaultdict(list)
        for segment in segments:
            by_centre[segment["centre"]].append((segment["low"], segment["high"]))
        for pitch, centres in runs_of(by_centre, width):
            low = min(low for centre in centres for low, _ in by_centre[centre])
            high = max(high for centre in centres for _, high in by_centre[centre])
            missing = []
            if pitch:
                missing = [c for c in range(centres[0], centres[-1] + 1, pitch) if c not in by_centre]
            gaps = defaultdict(list)
            for centre in centres:
                reach = low
                for start, end in covered(by_centre[centre]):
                    if start > reach:
                        gaps[(reach, start)].append(centre)
                    reach = max(reach, end)
                if reach < high:
                    gaps[(reach, high)].append(centre)
            macros = defaultdict(set)
            pads = set()
            explicit = []
            for (start, end), where in sorted(gaps.items()):
                if (start == low or end == high) and end - start <= END_GAP_UM * units:
                    continue
                for centre in where:
                    if direction == "vertical":
                        rect = (centre - width // 2, start, centre + width // 2, end)
                    else:
                        rect = (start, centre - width // 2, end, centre + width // 2)
                    over = [macro for macro, box in boxes
                            if layer_index(layer) <= macro_top and within(rect, box, MACRO_MARGIN_UM * units)]
                    at = [index for index, bump in enumerate(bumps) if within(rect, bump["box"], PAD_MARGIN_UM * units)]
                    if over:
                        macros[over[0]["master"]].add(over[0]["name"])
                    elif at:
                        pads.add(at[0])
                    else:
                        explicit.append((start, end, centre))
            rows.append({"layer": layer, "net": net, "direction": direction, "width": width, "pitch": pitch,
                         "centres": centres, "low": low, "high": high, "missing": missing, "macros": macros,
                         "pads": pads, "explicit": explicit})
    rows.sort(key=lambda row: (layer_index(row["layer"]), SUPPLY_NETS.index(row["net"]), row["centres"][0]))
    return rows


def layer_index(name):
    found = re.fullmatch(r"M(\d+)", name)
    return int(found.group(1)) if found else 0


# LANDING POINTS

def landing_rows(layout, sizes, part_master, part_pins):
    units = layout["units"]
    rows = []
    stray = []
    for macro in layout["macros"]:
        if macro["master"] != part_master:
            continue
        box = macro_box(macro, sizes, units)
        size = (box[2] - box[0], box[3] - box[1])
        placed = {}
        for net, rects in part_pins.items():
            placed[net] = []
            for rect in rects:
                corners = [transform((round(rect[0] * units), round(rect[1] * units)), macro, size),
                           transform((round(rect[2] * units), round(rect[3] * units)), macro, size)]
                xs = sorted(point[0] for point in corners)
                ys = sorted(point[1] for point in corners)
                placed[net].append((xs[0], ys[0], xs[1], ys[1]))
        counts = Counter()
        for point in layout["via_points"]:
            if point["layers"] != {"M6", "M7"}:
                continue
            if not (box[0] <= point["x"] <= box[2] and box[1] <= point["y"] <= box[3]):
                continue
            on_pin = any(rect[0] <= point["x"] <= rect[2] and rect[1] <= point["y"] <= rect[3]
                         for rect in placed.get(point["net"], []))
            if on_pin:
                counts[point["net"]] += 1
            else:
                stray.append(f"{point['net']} via at {point['x'] / units:.3f}, {point['y'] / units:.3f} "
                             f"over {macro['name']} on no {point['net']} pin")
        crossings = Counter()
        for segment in layout["segments"]:
            if segment["layer"] != "M7" or segment["direction"] != "vertical" or segment["width"] == 0:
                continue
            for rect in placed.get(segment["net"], []):
                y = (rect[1] + rect[3]) // 2
                if rect[0] <= segment["centre"] <= rect[2] and segment["low"] <= y <= segment["high"]:
                    crossings[segment["net"]] += 1
        rows.append({"name": macro["name"], "x": box[0], "y": box[1], "orient": macro["orient"],
                     "counts": counts, "crossings": crossings})
    rows.sort(key=lambda row: row["name"])
    return rows, stray


# TABLES

def um(value, units=1):
    text = f"{value / units:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def csv_table(title, widths, header, rows):
    def cell(value):
        text = str(value)
        return f'"{text}"' if "," in text or '"' in text else text
    lines = [f".. csv-table:: {title}", "   :header: " + ", ".join(f'"{name}"' for name in header),
             "   :widths: " + ", ".join(str(width) for width in widths), ""]
    lines.extend("   " + ", ".join(cell(value) for value in row) for row in rows)
    return "\n".join(lines)


def pitch_text(pitch, units):
    return um(pitch, units) if pitch else "single"


def centres_text(centres, pitch, units):
    if len(centres) >= 3 and pitch and all(b - a == pitch for a, b in zip(centres, centres[1:])):
        return f"{len(centres)} straps from {um(centres[0], units)} to {um(centres[-1], units)}"
    return ", ".join(um(centre, units) for centre in centres)


def left_out_text(row, units):
    parts = []
    axis = "x" if row["direction"] == "vertical" else "y"
    along = "y" if row["direction"] == "vertical" else "x"
    if row["missing"]:
        parts.append(f"no strap at {axis} = " + ", ".join(um(c, units) for c in row["missing"]))
    if row["macros"]:
        counted = [f"{len(names)} {master}" for master, names in sorted(row["macros"].items(), key=lambda item: item[0])]
        parts.append("over " + " and ".join(counted))
    if row["pads"]:
        parts.append(f"at {len(row['pads'])} bump pads")
    spans = defaultdict(list)
    for start, end, centre in row["explicit"]:
        spans[centre].append((start, end))
    by_spans = defaultdict(list)
    for centre, found in spans.items():
        by_spans[tuple(sorted(found))].append(centre)
    for found, centres in sorted(by_spans.items(), key=lambda item: (min(item[1]), item[0])):
        ranges = [f"{um(start, units)} to {um(end, units)}" for start, end in found]
        text = ranges[0] if len(ranges) == 1 else ", ".join(ranges[:-1]) + " and " + ranges[-1]
        if sorted(centres) == row["centres"]:
            which = "every strap" if len(centres) > 1 else ""
        else:
            which = f"{axis} = {centres_text(sorted(centres), row['pitch'], units)}"
        parts.append(f"{which} from {along} {text}".strip())
    return "; ".join(parts) if parts else "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="the routed top's DEF")
    parser.add_argument("--part-lef", required=True, help="the partition LEF that the top was built with")
    parser.add_argument("--lef", action="append", default=[], help="a LEF that sizes the top's other macros")
    parser.add_argument("--currents", required=True, help="net,x_um,y_um,current_ma of every bump")
    parser.add_argument("--pin-layer", default="M6", help="the partition's supply pin layer")
    parser.add_argument("--rst", required=True, help="the plan's tables")
    parser.add_argument("--bumps-csv", required=True, help="the bump table for scripts")
    arguments = parser.parse_args()

    try:
        macros = read_macros([arguments.part_lef] + arguments.lef)
        sizes = {name: macro["size"] for name, macro in macros.items()}
        part_master = re.search(r"^MACRO (\S+)", Path(arguments.part_lef).read_text(), re.M).group(1)
        layout = read_layout(arguments.layout, set(sizes))
        units = layout["units"]
        part_pins = read_supply_pins(arguments.part_lef, arguments.pin_layer)
        currents = read_currents(arguments.currents)
    except (OSError, PlanError, AttributeError) as error:
        print(f"FAIL {error}")
        return 1
    failures = []

    # BUMPS
    top_layer = max({segment["layer"] for segment in layout["segments"]}, key=layer_index)
    bumps = find_bumps(layout["segments"], top_layer)
    if not bumps:
        failures.append(f"no bump pads found on {top_layer}")
    for bump in bumps:
        bump["x"] = (bump["box"][0] + bump["box"][2]) // 2
        bump["y"] = (bump["box"][1] + bump["box"][3]) // 2
    columns = sorted({bump["x"] for bump in bumps})
    rows = sorted({bump["y"] for bump in bumps})
    unmatched = list(currents)
    for bump in bumps:
        bump["column"] = columns.index(bump["x"])
        bump["row"] = rows.index(bump["y"])
        x, y = bump["x"] / units, bump["y"] / units
        match = [row for row in unmatched if abs(row[1] - x) <= MATCH_UM and abs(row[2] - y) <= MATCH_UM]
        bump["current"] = None
        if len(match) != 1:
            failures.append(f"the current table gives the {bump['net']} bump at {x:.2f}, {y:.2f} {len(match)} times")
            continue
        if match[0][0] != bump["net"]:
            failures.append(f"the current table puts {match[0][0]} on the {bump['net']} bump at {x:.2f}, {y:.2f}")
        bump["current"] = match[0][3]
        unmatched.remove(match[0])
    for net, x, y, _ in unmatched:
        failures.append(f"the current table names a {net} bump at {x}, {y} that the layout lacks")
    bumps.sort(key=lambda bump: (bump["column"], bump["row"]))

    # STRAPS
    placed_masters = {macro["master"] for macro in layout["macros"]}
    macro_top = max(macro["top"] for name, macro in macros.items() if name in placed_masters)
    straps = strap_rows(layout, sizes, macro_top, bumps)
    if not straps:
        failures.append("no supply straps in the layout")

    # PARTITION PINS
    pin_rows = []
    for net in SUPPLY_NETS:
        rects = part_pins[net]
        horizontal = all(rect[2] - rect[0] > rect[3] - rect[1] for rect in rects)
        if not horizontal and not all(rect[2] - rect[0] < rect[3] - rect[1] for rect in rects):
            failures.append(f"the partition's {net} pins on {arguments.pin_layer} run both ways")
            continue
        across = [(rect[1], rect[3]) if horizontal else (rect[0], rect[2]) for rect in rects]
        centres = sorted(round((low + high) / 2 * units) for low, high in across)
        widths = sorted({round((high - low) * units) for low, high in across})
        steps = sorted({b - a for a, b in zip(centres, centres[1:])})
        spans = sorted({(rect[0], rect[2]) if horizontal else (rect[1], rect[3]) for rect in rects})
        pin_rows.append([arguments.pin_layer, net, "horizontal" if horizontal else "vertical",
                         " and ".join(um(width, units) for width in widths),
                         " and ".join(um(step, units) for step in steps) or "single",
                         um(centres[0], units), len(centres),
                         " and ".join(f"{'x' if horizontal else 'y'} {um(a)} to {um(b)}" for a, b in spans)])

    # LANDING POINTS
    landing, stray = landing_rows(layout, sizes, part_master, part_pins)
    failures.extend(stray)
    if not landing:
        failures.append(f"no {part_master} copy in the layout")
    for row in landing:
        for net in SUPPLY_NETS:
            if row["counts"][net] == 0:
                failures.append(f"no {net} landing point on {row['name']}")

    # TABLES
    bump_rows = []
    for bump in bumps:
        pad = f"{um(bump['box'][2] - bump['box'][0], units)} x {um(bump['box'][3] - bump['box'][1], units)}"
        current = "missing" if bump["current"] is None else f"{bump['current']:.1f}"
        bump_rows.append([bump["column"], bump["row"], bump["net"], um(bump["x"], units), um(bump["y"], units), pad,
                          len(bump["strips"]), current])
    rail_rows = []
    for net in SUPPLY_NETS:
        values = [bump["current"] for bump in bumps if bump["net"] == net and bump["current"] is not None]
        if not values:
            failures.append(f"no bump currents of {net}")
            continue
        rail_rows.append([net, len(values), f"{sum(values):.1f}", f"{max(values):.1f}", f"{min(values):.1f}"])
    strap_table = []
    for row in straps:
        along = "y" if row["direction"] == "vertical" else "x"
        strap_table.append([row["layer"], row["net"], row["direction"], um(row["width"], units),
                            um(row["pitch"], units) if row["pitch"] else "single", um(row["centres"][0], units),
                            len(row["centres"]), f"{along} {um(row['low'], units)} to {um(row['high'], units)}",
                            left_out_text(row, units)])
    landing_table = []
    for row in landing:
        landed = row["counts"]["VDD"] + row["counts"]["VSS"]
        crossings = row["crossings"]["VDD"] + row["crossings"]["VSS"]
        landing_table.append([row["name"], f"{um(row['x'], units)}, {um(row['y'], units)}", row["orient"],
                              row["counts"]["VDD"], row["counts"]["VSS"], max(crossings - landed, 0)])

    tables = [
        csv_table("Bumps of pnc_top", [8, 8, 8, 10, 10, 12, 8, 12],
                  ["Column", "Row", "Net", "x (um)", "y (um)", "Pad (um)", "M9 strips", "Current (mA)"], bump_rows),
        csv_table("Bump current by rail", [10, 10, 15, 15, 15],
                  ["Net", "Bumps", "Total (mA)", "Highest (mA)", "Lowest (mA)"], rail_rows),
        csv_table("Supply straps of pnc_top", [6, 6, 10, 7, 7, 8, 6, 16, 34],
                  ["Layer", "Net", "Direction", "Width (um)", "Pitch (um)", "Offset (um)", "Count", "Extent (um)",
                   "Left out (um)"], strap_table),
        csv_table("Supply pins of pnc_part", [8, 8, 12, 10, 10, 10, 8, 20],
                  ["Layer", "Net", "Direction", "Width (um)", "Pitch (um)", "Offset (um)", "Count", "Extent (um)"],
                  pin_rows),
        csv_table("M7 landing points on the partitions", [12, 18, 12, 12, 12, 20],
                  ["Copy", "Origin (um)", "Orientation", "VDD", "VSS", "Crossings without a via"], landing_table),
    ]
    Path(arguments.rst).write_text("\n\n".join(tables) + "\n")
    with open(arguments.bumps_csv, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["column", "row", "net", "x_um", "y_um", "pad_width_um", "pad_height_um", "current_ma"])
        for bump, cells in zip(bumps, bump_rows):
            width, height = cells[5].split(" x ")
            writer.writerow(cells[:5] + [width, height, "" if bump["current"] is None else bump["current"]])

    print(f"bumps {len(bumps)} on {top_layer}, strap runs {len(straps)}, partition copies {len(landing)}, "
          f"landing points " + " ".join(f"{row['name']} {row['counts']['VDD']}/{row['counts']['VSS']}" for row in landing))
    for failure in failures:
        print(f"miss {failure}")
    print("GRID PLAN " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
