"""Inputs and bump currents of our own static drop analysis of both levels (scripts/static_drop.tcl).

setup writes each level's instance powers and sources for two cases:
  spec     1.25 times the peak power with the memories at the specification's figures (macro_mw, scaled
           with the clock at a faster grade), every other cell at its sign-off power, each partition
           copy at its own level's total. The top is fed over each bump's whole pad, the partition over
           a box at each M7 landing point.
  signoff  sign-off's own power (table power plus macro_mw) and sources, once, to compare our analysis
           with sign-off's voltage tables. Its sources are boxes that become each net's pin, a 2 um square
           at each of the top's contact points and a box at each partition landing point.
The memory counts are checked as the power breakdown checks them.

currents sums the current that enters the grid at each bump: every M9 node inside a pad is held at the
rail's voltage, so a bump's current is what crosses the edge of its pad on M9 and goes down its vias.
The bumps of a rail must carry the rail's whole current, P/V, within 3%.

pads checks that the specification's case holds every M9 node of each bump's pad, 14 x 16 um about the
bump's centre, at the rail's voltage, as currents assumes. The current tables give no node voltages, so a
node counts as held when M9 edges that carry no current join it to a node whose only current leaves it
on one edge, which only a source can feed.
"""
import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

from power_breakdown import (PARTITION_MEMORY, STRIPE_MEMORY, figure, is_memory, level_power, macro_mw,
                             read_instances)

SCALE = 1.25
NETS = {"VDD": 0.7, "VSS": 0.0}
CURRENT_TOLERANCE = 0.03
# An edge inside a pad carries no current when it carries less than this share of the pad's current.
QUIET_SHARE = 1e-6


def sources(path):
    with open(path, "rb") as source:
        points = tomllib.load(source)
    for key in ("power", "sources"):
        points = points[key]
    return points


def write_power(path, rows, power_of):
    total = 0.0
    with open(path, "w") as table:
        for instance, cell, power in rows:
            watts = power_of(instance, cell, power) * 1e-3
            total += watts
            table.write(f"{instance}\t{watts!r}\n")
    return total


def write_sources(path, points, size, volts):
    with open(path, "w") as table:
        for _, x, y in points:
            table.write(f"{x}, {y}, {size}, {volts}\n")


def write_boxes(path, points, width, height, die):
    """One box a landing point, on the point's layer, in um, cut at the die's edge."""
    with open(path, "w") as table:
        for layer, x, y in points:
            left, bottom = max(x - width / 2, die[0]), max(y - height / 2, die[1])
            right, top = min(x + width / 2, die[2]), min(y + height / 2, die[3])
            table.write(f"{layer} {left:.3f} {bottom:.3f} {right:.3f} {top:.3f}\n")


def die_area(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()
    return [float(value) / units for value in corners]


def setup(arguments):
    out = Path(arguments.out)
    top_rows = read_instances(Path(arguments.top) / "power" / "instances.tsv")
    part_rows = read_instances(Path(arguments.part) / "power" / "instances.tsv")
    top_figures = macro_mw(arguments.top_limits)
    part_figures = macro_mw(arguments.part_limits)
    spec_figures = {cell: value * arguments.memory_scale for cell, value in {**top_figures, **part_figures}.items()}
    failures = level_power(part_rows, part_figures, PARTITION_MEMORY)[2]
    failures += level_power(top_rows, top_figures, STRIPE_MEMORY)[2]
    if failures:
        raise SystemExit("\n".join(failures))
    part_signoff = figure(Path(arguments.part) / "report.json", "power_mw")
    part_spec = sum(spec_figures[cell] if is_memory(cell) else power for _, cell, power in part_rows)

    # POWER
    def power_of(case, figures, copy_mw):
        def power(instance, cell, table_mw):
            if cell == "pnc_part":
                own = copy_mw
            elif is_memory(cell):
                own = figures[cell] + table_mw if case == "signoff" else spec_figures[cell]
            else:
                own = table_mw
            return own * (SCALE if case == "spec" else 1.0)
        return power

    totals = {}
    for case, copy_mw in (("spec", part_spec), ("signoff", part_signoff)):
        for level, rows, figures in (("top", top_rows, top_figures), ("part", part_rows, part_figures)):
            folder = out / "setup" / level
            folder.mkdir(parents=True, exist_ok=True)
            totals.setdefault(case, {})[level] = write_power(folder / f"{case}.power", rows,
                                                             power_of(case, figures, copy_mw))

    # SOURCES
    bumps = sources(arguments.top_config)
    landing = sources(arguments.part_sources)
    part_die = die_area(Path(arguments.part) / "layout" / "final.def")
    top_die = die_area(Path(arguments.top) / "layout" / "final.def")
    for net, volts in NETS.items():
        write_sources(out / "setup" / "top" / f"spec_{net}.vsrc", bumps[net][::5], arguments.bump_pad, volts)
        write_boxes(out / "setup" / "top" / f"signoff_{net}.boxes", bumps[net], arguments.point_size,
                    arguments.point_size, top_die)
        for case in ("spec", "signoff"):
            write_boxes(out / "setup" / "part" / f"{case}_{net}.boxes", landing[net], arguments.landing_width,
                        arguments.landing_height, part_die)
    (out / "setup" / "totals.json").write_text(json.dumps({"scale": SCALE, "watts": totals}, indent=1) + "\n")
    for case, levels in totals.items():
        print(f"{case}: top {1e3 * levels['top']:.2f} mW, partition {1e3 * levels['part']:.2f} mW")
    return 0


def currents(arguments):
    out = Path(arguments.out)
    watts = json.loads((Path(arguments.setup) / "totals.json").read_text())["watts"]["spec"]["top"]
    supply = max(NETS.values())
    rows = []
    lines = ["BUMP CURRENTS at 1.25 times the specification's peak power "
             f"({1e3 * watts:.2f} mW, {1e3 * watts / supply:.1f} mA a rail)",
             f"{'net':4} {'x_um':>7} {'y_um':>7} {'current_ma':>10}"]
    failures = []
    for net in NETS:
        pads = []
        with open(Path(arguments.setup) / "top" / f"spec_{net}.vsrc") as table:
            for line in table:
                x, y, size, _ = (float(value) for value in line.split(","))
                pads.append((x, y, size / 2.0))
        flow = [0.0] * len(pads)

        def pad_of(layer, x, y):
            if layer != "M9":
                return None
            for index, (centre_x, centre_y, half) in enumerate(pads):
                if abs(x - centre_x) <= half + 1e-6 and abs(y - centre_y) <= half + 1e-6:
                    return index
            return None

        table_path = Path(arguments.tables) / f"{net}.current.csv"
        count = 0
        for first_node, second_node, current in current_edges(table_path):
            count += 1
            first = pad_of(*first_node)
            second = pad_of(*second_node)
            if first != second:
                for index in (first, second):
                    if index is not None:
                        flow[index] += current
        if not count:
            failures.append(f"{net}: {table_path} holds no currents")
        for (x, y, _), current in zip(pads, flow):
            rows.append((net, x, y, 1e3 * current))
            lines.append(f"{net:4} {x:7.2f} {y:7.2f} {1e3 * current:10.3f}")
        total = 1e3 * sum(flow)
        expected = 1e3 * watts / supply
        lines.append(f"{net} bumps {len(pads)}, sum {total:.2f} mA, P/V {expected:.2f} mA, "
                     f"{100.0 * (total - expected) / expected:+.2f}%")
        if abs(total - expected) > CURRENT_TOLERANCE * expected:
            failures.append(f"{net}: the bumps carry {total:.2f} mA, the rail draws {expected:.2f} mA")
    # Only currents that add up are written, since other flows read the table.
    out.unlink(missing_ok=True)
    if not failures:
        with open(out, "w", newline="") as table:
            writer = csv.writer(table)
            writer.writerow(["net", "x_um", "y_um", "current_ma"])
            for net, x, y, current in rows:
                writer.writerow([net, f"{x:.2f}", f"{y:.2f}", f"{current:.3f}"])
    for failure in failures:
        lines.append(f"miss {failure}")
    lines.append("BUMP CURRENTS " + ("FAIL" if failures else "PASS"))
    out.with_suffix(".rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def current_edges(table_path):
    """Each edge of a current table as its two nodes (layer, x, y) and its current in amperes."""
    with open(table_path, newline="") as table:
        for row in csv.reader(table):
            if row[0] == "Node0 Layer":
                continue
            yield (row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5])), float(row[6])


def pad_nodes(table_path, centres, width, height):
    """Each pad's M9 nodes and every edge that touches one of them, from a current table."""
    def pad_of(layer, x, y):
        if layer != "M9":
            return None
        for index, (centre_x, centre_y) in enumerate(centres):
            if abs(x - centre_x) <= width / 2 + 1e-6 and abs(y - centre_y) <= height / 2 + 1e-6:
                return index
        return None

    nodes = [set() for _ in centres]
    edges = [[] for _ in centres]
    count = 0
    for first, second, current in current_edges(table_path):
        count += 1
        first_pad, second_pad = pad_of(*first), pad_of(*second)
        for index in {first_pad, second_pad} - {None}:
            inner = first_pad == second_pad
            nodes[index].update(node for node, pad in ((first, first_pad), (second, second_pad)) if pad == index)
            edges[index].append((first, second, current, inner))
    return count, nodes, edges


def held_nodes(nodes, edges):
    """The pad's nodes joined by quiet edges to a node that a source feeds, and the pad's current."""
    current = sum(amps for _, _, amps, inner in edges if not inner)
    quiet = QUIET_SHARE * current
    group = {node: node for node in nodes}

    def root(node):
        while group[node] != node:
            group[node] = group[group[node]]
            node = group[node]
        return node

    carrying = {node: 0 for node in nodes}
    for first, second, amps, inner in edges:
        if inner and amps <= quiet:
            group[root(first)] = root(second)
        for node in (first, second):
            if node in carrying and amps > quiet:
                carrying[node] += 1
    # A node whose current leaves on one edge alone has a source of its own, since M9 draws no load.
    fed = {root(node) for node, count in carrying.items() if count == 1}
    return {node for node in nodes if root(node) in fed}, current


def pads(arguments):
    bumps = sources(arguments.top_config)
    lines = ["BUMP PADS held at the rail's voltage in the specification's case",
             f"{'net':4} {'x_um':>7} {'y_um':>7} {'nodes':>6} {'held':>6} {'untied':>6} {'current_ma':>10}"]
    failures = []
    for net in NETS:
        centres = [(x, y) for _, x, y in bumps[net][::5]]
        table_path = Path(arguments.tables) / f"{net}.current.csv"
        count, nodes, edges = pad_nodes(table_path, centres, arguments.pad_width, arguments.pad_height)
        if not count:
            failures.append(f"{net}: {table_path} holds no currents")
        untied_pads = 0
        for (x, y), pad, touching in zip(centres, nodes, edges):
            held, current = held_nodes(pad, touching)
            untied = len(pad) - len(held)
            lines.append(f"{net:4} {x:7.2f} {y:7.2f} {len(pad):6d} {len(held):6d} {untied:6d} {1e3 * current:10.3f}")
            if not pad:
                failures.append(f"{net} pad at ({x:.2f}, {y:.2f}) has no M9 node in the tables")
            elif untied:
                untied_pads += 1
                failures.append(f"{net} pad at ({x:.2f}, {y:.2f}): {untied} of {len(pad)} M9 nodes untied")
        lines.append(f"{net} pads {len(centres)}, nodes {sum(len(pad) for pad in nodes)}, "
                     f"pads with untied nodes {untied_pads}")
    for failure in failures:
        lines.append(f"miss {failure}")
    lines.append("BUMP PADS " + ("FAIL" if failures else "PASS"))
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("setup")
    first.add_argument("--top", required=True, help="the top's sign-off folder")
    first.add_argument("--part", required=True, help="the partition's sign-off folder")
    first.add_argument("--top-limits", required=True)
    first.add_argument("--part-limits", required=True)
    first.add_argument("--top-config", required=True, help="the top's sign-off configuration, for its bumps")
    first.add_argument("--part-sources", required=True, help="the partition's landing points")
    first.add_argument("--bump-pad", type=float, required=True, help="side of a bump's pad, um")
    first.add_argument("--point-size", type=float, required=True, help="side of each of sign-off's bump points, um")
    first.add_argument("--landing-width", type=float, required=True, help="a landing box along the M6 strap, um")
    first.add_argument("--landing-height", type=float, required=True, help="a landing box across the M6 strap, um")
    first.add_argument("--memory-scale", type=float, default=1.0,
                       help="factor on the specification's memory figures, the clock's ratio to 1.075 GHz")
    first.add_argument("--out", required=True)
    second = commands.add_parser("currents")
    second.add_argument("--setup", required=True, help="the setup folder")
    second.add_argument("--tables", required=True, help="folder of the top's current tables of the spec case")
    second.add_argument("--out", required=True, help="the CSV to write")
    third = commands.add_parser("pads")
    third.add_argument("--top-config", required=True, help="the top's sign-off configuration, for its bumps")
    third.add_argument("--tables", required=True, help="folder of the top's current tables of the spec case")
    third.add_argument("--pad-width", type=float, required=True, help="a bump pad's width, um")
    third.add_argument("--pad-height", type=float, required=True, help="a bump pad's height, um")
    third.add_argument("--out", required=True, help="the report to write")
    arguments = parser.parse_args()
    return {"setup": setup, "currents": currents, "pads": pads}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
