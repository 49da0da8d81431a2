import argparse
import csv
import difflib
import math
import re
import sys
import tomllib
from pathlib import Path

from handoff_lef import LefError, parse_macro, pin_use, shapes_by_layer


# PLANNED CHANGES

SELECTIONS = ("east", "west", "south", "north", "supply")
RULE_KEYS = {"select", "move_x", "x", "free_west_of", "free_east_of"}
TABLE_KEYS = {"table", "move", "free", "kept", "appear_or_go"}


class ChangesError(Exception):
    pass


def number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool)


def read_changes(path):
    """The planned differences from the release, checked for keys and values that the comparison knows."""
    try:
        changes = tomllib.loads(Path(path).read_text())
    except tomllib.TOMLDecodeError as error:
        raise ChangesError(f"{path} does not parse: {error}")
    unknown = set(changes) - {"abstract", "tables"}
    if unknown:
        raise ChangesError(f"{path} has the unknown entries {', '.join(sorted(unknown))}")
    for macro, planned in changes.get("abstract", {}).items():
        unknown = set(planned) - {"size", "obstructions", "pins"}
        if unknown:
            raise ChangesError(f"{path}: macro {macro} has the unknown entries {', '.join(sorted(unknown))}")
        size = planned.get("size", [1.0, 1.0])
        if len(size) != 2 or not all(number(value) and value > 0 for value in size):
            raise ChangesError(f"{path}: macro {macro} size is not a width and a height")
        if planned.get("obstructions", "free") != "free":
            raise ChangesError(f"{path}: macro {macro} obstructions may only be free")
        for rule in planned.get("pins", []):
            unknown = set(rule) - RULE_KEYS
            if (unknown or rule.get("select") not in SELECTIONS
                    or rule.get("x", "free") not in ("free", "free extents")
                    or not all(number(rule.get(key, 0)) for key in ("move_x", "free_west_of", "free_east_of"))):
                raise ChangesError(f"{path}: macro {macro} has a pin change it cannot read: {rule}")
    for table in changes.get("tables", []):
        unknown = set(table) - TABLE_KEYS
        if (unknown or "table" not in table or not all(number(value) for value in table.get("move", {}).values())
                or not all(isinstance(column, str) for column in table.get("free", []))):
            raise ChangesError(f"{path}: a table change it cannot read: {table}")
        for kept in table.get("kept", []):
            if set(kept) != {"where", "columns"}:
                raise ChangesError(f"{path}: table {table['table']} has a kept entry it cannot read: {kept}")
    return changes


def selected(pin, rule, size):
    if rule["select"] == "supply" or pin["use"] in ("POWER", "GROUND"):
        return rule["select"] == "supply" and pin["use"] in ("POWER", "GROUND")
    width, height = size
    on_edge = {"west": lambda rect: rect[0] <= 0, "east": lambda rect: rect[2] >= width,
               "south": lambda rect: rect[1] <= 0, "north": lambda rect: rect[3] >= height}[rule["select"]]
    return any(on_edge(rect) for rects in pin["shapes"].values() for rect in rects)


def planned_shapes(shapes, rule, move):
    """Shapes as a pin change compares them, with the count of those left in the free bands."""
    west = rule.get("free_west_of", -math.inf)
    east = rule.get("free_east_of", math.inf)
    result = {}
    set_aside = 0
    for layer, rects in shapes.items():
        kept = []
        for x1, y1, x2, y2 in rects:
            x1, x2 = round(x1 + move, 4), round(x2 + move, 4)
            if x2 <= west or x1 >= east:
                set_aside += 1
                continue
            if rule.get("x") == "free":
                x1, x2 = 0.0, round(x2 - x1, 4)
            elif rule.get("x") == "free extents":
                x1 = x2 = 0.0
            kept.append((x1, round(y1, 4), x2, round(y2, 4)))
        if kept:
            result[layer] = sorted(kept)
    return result, set_aside


def rule_text(rule):
    text = f"{rule['select']} pins"
    if rule.get("move_x"):
        text += f" moved {rule['move_x']:g} um in x"
    if rule.get("x"):
        text += " with x free" if rule["x"] == "free" else " with x extents free"
    return text


def table_name(entry, path):
    return entry["title"] or Path(path).name


def row_cells(entry, free, rule, release):
    """A table row's cells as compared: free ones as None, moved ones as the number planned."""
    values = dict(zip(entry["header"], entry["row"]))
    planned_free = set(rule.get("free", []))
    for kept in rule.get("kept", []):
        if all(values.get(column) == value for column, value in kept["where"].items()):
            planned_free -= set(kept["columns"])
    result = []
    for column, value in zip(entry["header"], entry["row"]):
        if column in free or column in planned_free:
            result.append(None)
        elif column in rule.get("move", {}):
            try:
                result.append(f"{float(value) + (rule['move'][column] if release else 0):.4f}")
            except ValueError:
                result.append(value)
        else:
            result.append(value)
    return tuple(result)


def may_come_or_go(entry, rule):
    if entry["row"] is None or len(entry["row"]) != len(entry["header"] or []):
        return False
    values = dict(zip(entry["header"], entry["row"]))
    return any(all(values.get(column) == value for column, value in condition.items())
               for condition in rule.get("appear_or_go", []))


# LEF ABSTRACT

def read_abstract(path):
    text = Path(path).read_text()
    macro = parse_macro(text, path)
    preamble = [line.strip() for line in macro["lines"][:macro["start"]]
                if line.strip() and not line.lstrip().startswith("#")]
    pins = {}
    for name, lines in macro["pins"]:
        if name in pins:
            raise LefError(f"{path} has pin {name} twice")
        direction = next((re.match(r"^\s*DIRECTION (\S+) ;", line).group(1) for line in lines
                          if re.match(r"^\s*DIRECTION ", line)), None)
        pins[name] = {"direction": direction, "use": pin_use(lines),
                      "shapes": {layer: sorted(rects) for layer, rects in shapes_by_layer(lines).items() if rects}}
    obstructions = {layer: sorted(rects) for layer, rects in shapes_by_layer(macro["obstructions"]).items() if rects}
    header = [line.strip() for line in macro["header"] if line.strip()]
    return {"name": macro["name"], "size": macro["size"], "preamble": preamble, "header": header, "pins": pins,
            "order": [name for name, _ in macro["pins"]], "obstructions": obstructions}


def describe(rects):
    text = ", ".join(" ".join(f"{value:g}" for value in rect) for rect in rects[:2])
    return text + (f" and {len(rects) - 2} more" if len(rects) > 2 else "")


def compare_shapes(label, release, views, reference="release"):
    differences = []
    for layer in sorted(set(release) | set(views)):
        old = release.get(layer, [])
        new = views.get(layer, [])
        if old != new:
            gone = [rect for rect in old if rect not in new]
            added = [rect for rect in new if rect not in old]
            differences.append(f"{label} on {layer}: {len(old)} shapes in the {reference}, {len(new)} in the views"
                               + (f", {reference} only {describe(gone)}" if gone else "")
                               + (f", views only {describe(added)}" if added else ""))
    return differences


def compare_lines(label, release, views):
    return [f"{label} line only in the {'views' if line[0] == '+' else 'release'}: {line[1:]}"
            for line in difflib.unified_diff(release, views, lineterm="", n=0)
            if line[:1] in "+-" and not line.startswith(("+++", "---"))]


def compare_abstracts(release_path, views_path, changes=None):
    release = read_abstract(release_path)
    views = read_abstract(views_path)
    name = views["name"]
    planned = (changes or {}).get("abstract", {}).get(release["name"])
    differences = []
    if release["name"] != views["name"]:
        differences.append(f"macro {release['name']} in the release, {views['name']} in the views")
    if planned and "size" in planned:
        size = tuple(float(value) for value in planned["size"])
        if size != views["size"]:
            differences.append("{} size {:g} x {:g} um planned, {:g} x {:g} um in the views".format(
                name, *size, *views["size"]))
        for abstract in (release, views):
            abstract["header"] = [line for line in abstract["header"] if not line.startswith("SIZE ")]
    elif release["size"] != views["size"]:
        differences.append("{} size {:g} x {:g} um in the release, {:g} x {:g} um in the views".format(
            name, *release["size"], *views["size"]))
    differences += compare_lines(f"{name} file", release["preamble"], views["preamble"])
    differences += compare_lines(f"{name} macro", release["header"], views["header"])
    for pin in sorted(set(release["pins"]) - set(views["pins"])):
        differences.append(f"{name} pin {pin} is in the release alone")
    for pin in sorted(set(views["pins"]) - set(release["pins"])):
        differences.append(f"{name} pin {pin} is in the views alone")
    shared = set(release["pins"]) & set(views["pins"])
    old_order = [pin for pin in release["order"] if pin in shared]
    new_order = [pin for pin in views["order"] if pin in shared]
    if old_order != new_order:
        index = next(index for index, (old, new) in enumerate(zip(old_order, new_order)) if old != new)
        differences.append(f"{name} pin order differs from place {index + 1}: {old_order[index]} in the release, "
                           f"{new_order[index]} in the views")
    rules = planned.get("pins", []) if planned else []
    pins_of_rule = [0] * len(rules)
    set_aside = [0, 0]
    for pin in sorted(shared):
        old = release["pins"][pin]
        new = views["pins"][pin]
        for field in ("direction", "use"):
            if old[field] != new[field]:
                differences.append(f"{name} pin {pin}: {field} {old[field]} in the release, {new[field]} in the views")
        index = next((index for index, rule in enumerate(rules) if selected(old, rule, release["size"])), None)
        if index is None:
            differences += compare_shapes(f"{name} pin {pin}", old["shapes"], new["shapes"])
            continue
        rule = rules[index]
        pins_of_rule[index] += 1
        old_shapes, old_aside = planned_shapes(old["shapes"], rule, rule.get("move_x", 0.0))
        new_shapes, new_aside = planned_shapes(new["shapes"], rule, 0.0)
        set_aside[0] += old_aside
        set_aside[1] += new_aside
        differences += compare_shapes(f"{name} pin {pin}, one of the {rule_text(rule)},", old_shapes, new_shapes,
                                      "plan")
    for rule, count in zip(rules, pins_of_rule):
        if not count:
            differences.append(f"{name} has no {rule['select']} pin in the release for the planned {rule_text(rule)}")
    if not planned or "obstructions" not in planned:
        differences += compare_shapes(f"{name} obstructions", release["obstructions"], views["obstructions"])
    signal = sum(1 for pin in views["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    shapes = sum(len(rects) for pin in views["pins"].values() for rects in pin["shapes"].values())
    summary = (f"abstract {name} {views['size'][0]:g} x {views['size'][1]:g} um, {len(views['pins'])} pins "
               f"({signal} signal) of {shapes} shapes, obstructions on {' '.join(views['obstructions'])}")
    if planned:
        changed = [f"{count} {rule_text(rule)}" for rule, count in zip(rules, pins_of_rule)]
        if any(set_aside):
            changed.append(f"{set_aside[0]} shapes of the release and {set_aside[1]} of the views in the free bands")
        if "obstructions" in planned:
            changed.append("obstructions free")
        summary += f", planned: {', '.join(changed)}"
    return summary, differences


# GRID PLAN

def cells(text):
    return next(csv.reader([text.strip()], skipinitialspace=True), [])


def read_plan(path):
    """Each line of a plan file, with the title, heading and cells of the table row that it is, if any."""
    lines = Path(path).read_text().splitlines()
    entries = []
    if path.endswith(".csv"):
        header = cells(lines[0]) if lines else []
        for number, line in enumerate(lines, 1):
            row = cells(line) if number > 1 and line.strip() else None
            entries.append({"number": number, "text": line.rstrip(), "title": "", "header": header, "row": row})
        return entries
    title = header = None
    for number, line in enumerate(lines, 1):
        row = None
        directive = re.match(r"^\.\. csv-table:: (.+?)\s*$", line)
        if directive:
            title, header = directive.group(1), []
        elif title and line.strip() and not line.startswith("   "):
            title = header = None
        elif title and line.strip().startswith(":header:"):
            header = cells(line.strip()[len(":header:"):])
        elif title and line.strip() and not line.strip().startswith(":"):
            row = cells(line)
        entries.append({"number": number, "text": line.rstrip(), "title": title, "header": header, "row": row})
    return entries


def masked(entry, free):
    """The entry as compared: a table row with its free cells left out, any other line as its text."""
    row, header = entry["row"], entry["header"]
    if row is None or not header or len(row) != len(header):
        return ("line", entry["text"])
    return ("row", entry["title"], tuple(header),
            tuple(None if column in free else value for column, value in zip(header, row)))


def compare_plan(release_path, views_path, free, changes=None):
    release = read_plan(release_path)
    views = read_plan(views_path)
    name = Path(views_path).name
    if not views:
        return f"plan {name} is empty", [f"{views_path} is empty"], set(), set()
    headers = {column for entry in release + views for column in entry["header"] or []}
    rules = {table["table"]: table for table in (changes or {}).get("tables", [])}
    tables = {table_name(entry, views_path) for entry in release + views if entry["row"] is not None} & set(rules)
    for table in tables:
        columns = {column for entry in release + views if entry["row"] is not None
                   and table_name(entry, views_path) == table for column in entry["header"] or []}
        rule = rules[table]
        named = set(rule.get("move", {})) | set(rule.get("free", [])) | {
            column for kept in rule.get("kept", []) for column in list(kept["where"]) + kept["columns"]} | {
            column for condition in rule.get("appear_or_go", []) for column in condition}
        if named - columns:
            raise ChangesError(f"{name} table {table} has no column {', '.join(sorted(named - columns))}")

    def key(entry, in_release):
        rule = rules.get(table_name(entry, views_path))
        found = masked(entry, free)
        if rule is None or found[0] != "row":
            return found
        return found[:3] + (row_cells(entry, free, rule, in_release),)

    old_keys = [key(entry, True) for entry in release]
    new_keys = [key(entry, False) for entry in views]
    differences = []
    free_cells = changed = 0
    counts = {table: {"moved": 0, "free": 0, "changed": 0, "went": 0, "came": 0} for table in tables}
    matcher = difflib.SequenceMatcher(None, old_keys, new_keys, autojunk=False)
    for operation, old_start, old_end, new_start, new_end in matcher.get_opcodes():
        old_block = list(range(old_start, old_end))
        new_block = list(range(new_start, new_end))
        if operation != "equal" and rules:
            for block, entries, side in ((old_block, release, "went"), (new_block, views, "came")):
                for index in list(block):
                    rule = rules.get(table_name(entries[index], views_path))
                    if rule and may_come_or_go(entries[index], rule):
                        block.remove(index)
                        counts[rule["table"]][side] += 1
        rows = (operation != "equal" and len(old_block) == len(new_block) > 0
                and all(old_keys[old][:3] == new_keys[new][:3] and old_keys[old][0] == "row"
                        for old, new in zip(old_block, new_block)))
        if operation == "equal" or rows:
            for old_index, new_index in zip(old_block, new_block):
                old, new = release[old_index], views[new_index]
                rule = rules.get(table_name(new, views_path))
                if rule is None or old_keys[old_index][0] != "row":
                    rule = None
                    cells_before = cells_after = [None] * len(new["header"] or [])
                else:
                    cells_before, cells_after = old_keys[old_index][3], new_keys[new_index][3]
                    count = counts[rule["table"]]
                for column, before, after, planned_before, planned_after in zip(
                        new["header"] or [], old["row"] or [], new["row"] or [], cells_before, cells_after):
                    table = f" ({new['title']})" if new["title"] else ""
                    if column in free or (rule and planned_before is None):
                        if column in free:
                            free_cells += 1
                            changed += before != after
                        else:
                            count["free"] += 1
                            count["changed"] += before != after
                        if not after.strip():
                            differences.append(f"{name} line {new['number']}: {column} is empty in the views")
                    elif rule is None and before != after:
                        differences.append(f"{name} line {new['number']}{table}: {column} {before} in the release, "
                                           f"{after} in the views")
                    elif rule and planned_before != planned_after:
                        plan = ""
                        if column in rule.get("move", {}):
                            try:
                                plan = f", {float(planned_before):g} planned"
                            except ValueError:
                                plan = ", not a number to move"
                        differences.append(f"{name} line {new['number']}{table}: {column} {before} in the release, "
                                           f"{after} in the views{plan}")
                    elif rule and column in rule.get("move", {}):
                        count["moved"] += 1
            continue
        differences += [f"{name} line only in the release: {release[index]['text'].strip()}" for index in old_block]
        differences += [f"{name} line only in the views: {views[index]['text'].strip()}" for index in new_block]
    summary = f"plan {name} {len(views)} lines"
    if free_cells:
        summary += f", {changed} of {free_cells} cells in {', '.join(sorted(free & headers))} changed"
    for table in sorted(tables):
        count = counts[table]
        found = []
        if "move" in rules[table]:
            found.append(f"{count['moved']} cells moved as planned")
        if count["free"]:
            found.append(f"{count['changed']} of {count['free']} free cells changed")
        if "appear_or_go" in rules[table]:
            found.append(f"{count['went']} rows gone and {count['came']} new")
        summary += f", in {table} {', '.join(found)}"
    return summary, differences, headers, tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs=2, metavar=("RELEASE", "VIEWS"), action="append", required=True,
                        help="a hand-off LEF of the release and the views' own")
    parser.add_argument("--plan", nargs=2, metavar=("RELEASE", "VIEWS"), action="append", required=True,
                        help="a grid plan file of the release and the views' own")
    parser.add_argument("--may-differ", nargs="+", action="extend", default=[], metavar="COLUMN",
                        help="headings of plan columns whose values may differ from the release")
    parser.add_argument("--changes", metavar="FILE",
                        help="the planned differences from the release, which the views must show and may show")
    arguments = parser.parse_args()
    free = set(arguments.may_differ)
    try:
        changes = read_changes(arguments.changes) if arguments.changes else None
        summaries = []
        differences = []
        headers = set()
        macros = set()
        tables = set()
        for release, views in arguments.lef:
            summary, found = compare_abstracts(release, views, changes)
            summaries.append(summary)
            differences += found
            macros.add(read_abstract(release)["name"])
        for release, views in arguments.plan:
            summary, found, columns, named = compare_plan(release, views, free, changes)
            summaries.append(summary)
            differences += found
            headers |= columns
            tables |= named
    except (OSError, LefError, ChangesError) as error:
        print(f"FAIL {error}")
        return 1
    unknown = sorted(free - headers)
    if unknown:
        print(f"FAIL no plan table has the column {', '.join(unknown)}")
        return 1
    if changes:
        unused = sorted(set(changes.get("abstract", {})) - macros)
        unused += sorted({table["table"] for table in changes.get("tables", [])} - tables)
        if unused:
            print(f"FAIL the changes name {', '.join(unused)}, which no compared file holds")
            return 1
    for line in summaries:
        print(line)
    for difference in differences:
        print(f"miss {difference}")
    print(f"RELEASE COMPARE {'FAIL' if differences else 'PASS'}: {len(differences)} differences from the release")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
