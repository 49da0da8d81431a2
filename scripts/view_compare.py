"""Compares two Liberty timing views of one block, pin by pin and arc by arc.

Each pair of views is read whole: every pin's capacitances and limits, and every timing arc's tables,
with each table taken at the reference's index points (the other view's table interpolated there, as a
timer would). A difference beyond the tolerance, a pin or an arc that only one view has, or a view that
does not parse fails the comparison. The report lists each difference and sums them up by port group.
"""
import argparse
import bisect
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

from model_check import GROUPS, group_of


class LibertyError(Exception):
    pass


# READING

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(items, position):
    """One group's statements up to its closing brace, as (attributes, subgroups, next position)."""
    attributes = {}
    groups = []
    while position < len(items):
        name = items[position]
        if name == "}":
            return attributes, groups, position + 1
        following = items[position + 1] if position + 1 < len(items) else None
        if following == ":":
            end = items.index(";", position)
            attributes[name] = " ".join(items[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = items.index(")", position)
            arguments = [item.strip('"') for item in items[position + 2:end] if item != ","]
            position = end + 1
            if position < len(items) and items[position] == "{":
                inner, children, position = parse_group(items, position + 1)
                groups.append({"kind": name, "arguments": arguments, "attributes": inner, "groups": children})
            else:
                if position < len(items) and items[position] == ";":
                    position += 1
                attributes.setdefault(name, arguments)
        elif name == ";":
            position += 1
        else:
            raise LibertyError(f"unexpected '{name}' near token {position}")
    raise LibertyError("the file ends inside a group")


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def read_view(path):
    path = Path(path)
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(path, "rt") as source:
            items = tokens(source.read())
    except OSError as error:
        raise LibertyError(f"{path}: {error}")
    if items[:2] != ["library", "("] or ")" not in items[:5] or items[items.index(")") + 1] != "{":
        raise LibertyError(f"{path} holds no library")
    try:
        _, groups, _ = parse_group(items, items.index(")") + 2)
    except (LibertyError, ValueError) as error:
        raise LibertyError(f"{path}: {error}")
    templates = {}
    cells = []
    for group in groups:
        if group["kind"] in ("lu_table_template", "power_lut_template"):
            templates[group["arguments"][0]] = group["attributes"]
        elif group["kind"] == "cell":
            cells.append(group)
    if len(cells) != 1:
        raise LibertyError(f"{path} holds {len(cells)} cells, expected one")
    try:
        return cell_view(cells[0], templates)
    except (KeyError, ValueError) as error:
        raise LibertyError(f"{path}: cannot read {error}")


PIN_FIGURES = ("capacitance", "rise_capacitance", "fall_capacitance", "max_transition", "max_capacitance")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def table_of(group, templates):
    values = numbers(group["attributes"]["values"])
    template = templates.get(group["arguments"][0], {}) if group["arguments"] else {}
    axes = []
    for key in ("index_1", "index_2"):
        index = group["attributes"].get(key, template.get(key))
        if index is not None:
            axes.append(numbers(index))
    size = 1
    for axis in axes:
        size *= len(axis)
    if size != len(values):
        raise ValueError(f"a {group['kind']} table of {len(values)} values on axes of {size}")
    return axes, values


def cell_view(cell, templates):
    """Pins as {name: {figure: value}} and arcs as {(pin, related, type, timing): {table: (axes, values)}}."""
    view = {"area": float(cell["attributes"].get("area", 0)), "pins": {}, "arcs": {}}
    pins = [group for group in cell["groups"] if group["kind"] == "pin"]
    for bus in (group for group in cell["groups"] if group["kind"] == "bus"):
        pins.extend(group for group in bus["groups"] if group["kind"] == "pin")
    for pin in pins:
        name = pin["arguments"][0]
        figures = {"direction": pin["attributes"].get("direction", "")}
        for figure in PIN_FIGURES:
            if figure in pin["attributes"]:
                figures[figure] = float(pin["attributes"][figure])
        view["pins"][name] = figures
        for arc in (group for group in pin["groups"] if group["kind"] == "timing"):
            attributes = arc["attributes"]
            timing = "early" if "sdf_cond" in attributes else "late"
            key = (name, attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"), timing)
            if key in view["arcs"]:
                raise ValueError(f"pin {name}: the arc {key[1:]} twice")
            view["arcs"][key] = {table["kind"]: table_of(table, templates)
                                 for table in arc["groups"] if table["kind"] in TABLES}
    return view


# INTERPOLATION


def bracket(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    span = axis[upper] - axis[lower]
    return lower, upper, (value - axis[lower]) / span if span else 0.0


def lookup(table, point):
    """The table at a point, linear between index points and extended linearly beyond them."""
    axes, values = table
    if not axes:
        return values[0]
    if len(axes) == 1:
        lower, upper, fraction = bracket(axes[0], point[0])
        return values[lower] + fraction * (values[upper] - values[lower])
    width = len(axes[1])
    row_low, row_high, row_fraction = bracket(axes[0], point[0])
    column_low, column_high, column_fraction = bracket(axes[1], point[1])

    def row(index):
        low = values[index * width + column_low]
        high = values[index * width + column_high]
        return low + column_fraction * (high - low)

    return row(row_low) + row_fraction * (row(row_high) - row(row_low))


def points(axes):
    if not axes:
        return [()]
    if len(axes) == 1:
        return [(value,) for value in axes[0]]
    return [(first, second) for first in axes[0] for second in axes[1]]


def table_difference(reference, other):
    """The largest difference, other less reference, over the reference's index points, and where."""
    if len(reference[0]) != len(other[0]):
        raise ValueError("tables of different dimension")
    worst = (0.0, ())
    for point, value in zip(points(reference[0]), reference[1]):
        difference = lookup(other, point) - value
        if abs(difference) > abs(worst[0]):
            worst = (difference, point)
    return worst


# COMPARISON

ARC_NAMES = {"rising_edge": "clock to output", "falling_edge": "clock to output", "setup_rising": "setup",
             "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold",
             "combinational": "combinational", "min_pulse_width": "pulse width", "minimum_period": "period",
             "min_clock_tree_path": "clock tree", "max_clock_tree_path": "clock tree"}


def compare(reference, other, time_tolerance, capacitance_tolerance, level):
    """Every difference beyond tolerance as (group, pin, item, reference, other, difference, where)."""
    def group_name(pin):
        return group_of(level, pin) or "clock"

    found = []
    if abs(other["area"] - reference["area"]) > 0.01:
        found.append(("cell", "", "area", reference["area"], other["area"], other["area"] - reference["area"], ""))
    for pin in sorted(set(reference["pins"]) | set(other["pins"])):
        if pin not in other["pins"] or pin not in reference["pins"]:
            side = "reference" if pin in reference["pins"] else "view"
            found.append((group_name(pin), pin, f"pin only in the {side}", None, None, None, ""))
            continue
        first, second = reference["pins"][pin], other["pins"][pin]
        if first["direction"] != second["direction"]:
            found.append((group_name(pin), pin, "direction", first["direction"], second["direction"], None, ""))
        for figure in PIN_FIGURES:
            tolerance = time_tolerance if figure == "max_transition" else capacitance_tolerance
            if (figure in first) != (figure in second):
                found.append((group_name(pin), pin, f"{figure} in one view only",
                              first.get(figure), second.get(figure), None, ""))
            elif figure in first and abs(second[figure] - first[figure]) > tolerance:
                found.append((group_name(pin), pin, figure, first[figure], second[figure],
                              second[figure] - first[figure], ""))
    for key in sorted(set(reference["arcs"]) | set(other["arcs"])):
        pin, related, timing_type, timing = key
        name = f"{ARC_NAMES.get(timing_type, timing_type)} {timing} from {related or '-'} ({timing_type})"
        if key not in other["arcs"] or key not in reference["arcs"]:
            side = "reference" if key in reference["arcs"] else "view"
            found.append((group_name(pin), pin, f"{name} only in the {side}", None, None, None, ""))
            continue
        first, second = reference["arcs"][key], other["arcs"][key]
        for table in sorted(set(first) | set(second)):
            if table not in first or table not in second:
                found.append((group_name(pin), pin, f"{name} {table} in one view only", None, None, None, ""))
                continue
            try:
                difference, point = table_difference(first[table], second[table])
            except ValueError as error:
                found.append((group_name(pin), pin, f"{name} {table}: {error}", None, None, None, ""))
                continue
            if abs(difference) > time_tolerance:
                where = ", ".join(f"{value:g}" for value in point)
                at = lookup(first[table], point)
                found.append((group_name(pin), pin, f"{name} {table}", at, at + difference, difference, where))
    return found


def figure(value):
    if value is None:
        return "-"
    return f"{value:.3f}" if isinstance(value, float) else str(value)


def summary(found):
    """Differences counted by port group and item, with the range of each."""
    table = defaultdict(list)
    for group, pin, item, _, _, difference, _ in found:
        kind = re.sub(r" \(.*\)", "", item)
        table[(group, kind)].append((difference, pin))
    lines = []
    for (group, kind), entries in sorted(table.items()):
        known = [entry for entry in entries if entry[0] is not None]
        if known:
            low = min(known)
            high = max(known)
            lines.append(f"  {group:15s} {kind:55s} {len(entries):4d} pins  {low[0]:+9.3f} ({low[1]}) "
                         f"to {high[0]:+9.3f} ({high[1]})")
        else:
            lines.append(f"  {group:15s} {kind:55s} {len(entries):4d} pins")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("NAME", "REFERENCE", "VIEW"),
                        help="a name for the pair, the reference view and the view compared with it")
    parser.add_argument("--time-tolerance", type=float, default=1.0, help="in the views' time unit, ps")
    parser.add_argument("--capacitance-tolerance", type=float, default=0.01, help="in the views' unit, fF")
    parser.add_argument("--level", choices=sorted(GROUPS), default="pnc_part", help="the block, for its port groups")
    parser.add_argument("--report", help="also write the report here")
    arguments = parser.parse_args()

    lines = [f"Views compared at {arguments.time_tolerance:g} ps and {arguments.capacitance_tolerance:g} fF; "
             "the difference is the view's figure less the reference's"]
    failed = False
    for name, reference_path, view_path in arguments.pair:
        lines.append("")
        lines.append(f"{name}: {view_path} against {reference_path}")
        try:
            reference = read_view(reference_path)
            view = read_view(view_path)
        except LibertyError as error:
            lines.append(f"FAIL {name}: {error}")
            failed = True
            continue
        found = compare(reference, view, arguments.time_tolerance, arguments.capacitance_tolerance,
                        arguments.level)
        lines.append(f"{len(reference['pins'])} and {len(view['pins'])} pins, "
                     f"{len(reference['arcs'])} and {len(view['arcs'])} arcs, {len(found)} differences")
        if found:
            failed = True
            lines.append("By group:")
            lines.extend(summary(found))
            lines.append("Each:")
            for group, pin, item, first, second, difference, where in found:
                at = f" at ({where})" if where else ""
                lines.append(f"  {pin:24s} {item}{at}: {figure(first)} -> {figure(second)} ({figure(difference)})")
    lines.append("")
    lines.append("VIEW COMPARE " + ("FAIL" if failed else "PASS"))
    text = "\n".join(lines) + "\n"
    if arguments.report:
        Path(arguments.report).write_text(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
