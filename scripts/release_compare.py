import argparse
import csv
import difflib
import re
import sys
from pathlib import Path

from handoff_lef import LefError, parse_macro, pin_use, shapes_by_layer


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


def compare_shapes(label, release, views):
    differences = []
    for layer in sorted(set(release) | set(views)):
        old = release.get(layer, [])
        new = views.get(layer, [])
        if old != new:
            gone = [rect for rect in old if rect not in new]
            added = [rect for rect in new if rect not in old]
            differences.append(f"{label} on {layer}: {len(old)} shapes in the release, {len(new)} in the views"
                               + (f", release only {describe(gone)}" if gone else "")
                               + (f", views only {describe(added)}" if added else ""))
    return differences


def compare_lines(label, release, views):
    return [f"{label} line only in the {'views' if line[0] == '+' else 'release'}: {line[1:]}"
            for line in difflib.unified_diff(release, views, lineterm="", n=0)
            if line[:1] in "+-" and not line.startswith(("+++", "---"))]


def compare_abstracts(release_path, views_path):
    release = read_abstract(release_path)
    views = read_abstract(views_path)
    name = views["name"]
    differences = []
    if release["name"] != views["name"]:
        differences.append(f"macro {release['name']} in the release, {views['name']} in the views")
    if release["size"] != views["size"]:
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
    for pin in sorted(shared):
        old = release["pins"][pin]
        new = views["pins"][pin]
        for field in ("direction", "use"):
            if old[field] != new[field]:
                differences.append(f"{name} pin {pin}: {field} {old[field]} in the release, {new[field]} in the views")
        differences += compare_shapes(f"{name} pin {pin}", old["shapes"], new["shapes"])
    differences += compare_shapes(f"{name} obstructions", release["obstructions"], views["obstructions"])
    signal = sum(1 for pin in views["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    shapes = sum(len(rects) for pin in views["pins"].values() for rects in pin["shapes"].values())
    summary = (f"abstract {name} {views['size'][0]:g} x {views['size'][1]:g} um, {len(views['pins'])} pins "
               f"({signal} signal) of {shapes} shapes, obstructions on {' '.join(views['obstructions'])}")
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


def compare_plan(release_path, views_path, free):
    release = read_plan(release_path)
    views = read_plan(views_path)
    name = Path(views_path).name
    if not views:
        return f"plan {name} is empty", [f"{views_path} is empty"], set()
    headers = {column for entry in release + views for column in entry["header"] or []}
    old_keys = [masked(entry, free) for entry in release]
    new_keys = [masked(entry, free) for entry in views]
    differences = []
    free_cells = changed = 0
    matcher = difflib.SequenceMatcher(None, old_keys, new_keys, autojunk=False)
    for operation, old_start, old_end, new_start, new_end in matcher.get_opcodes():
        pairs = list(zip(release[old_start:old_end], views[new_start:new_end]))
        rows = (operation == "replace" and old_end - old_start == new_end - new_start
                and all(old_keys[old_start + index][:3] == new_keys[new_start + index][:3]
                        and old_keys[old_start + index][0] == "row" for index in range(len(pairs))))
        if operation == "equal" or rows:
            for old, new in pairs:
                for column, before, after in zip(new["header"] or [], old["row"] or [], new["row"] or []):
                    if column in free:
                        free_cells += 1
                        changed += before != after
                        if not after.strip():
                            differences.append(f"{name} line {new['number']}: {column} is empty in the views")
                    elif before != after:
                        table = f" ({new['title']})" if new["title"] else ""
                        differences.append(f"{name} line {new['number']}{table}: {column} {before} in the release, "
                                           f"{after} in the views")
            continue
        differences += [f"{name} line only in the release: {entry['text'].strip()}"
                        for entry in release[old_start:old_end]]
        differences += [f"{name} line only in the views: {entry['text'].strip()}"
                        for entry in views[new_start:new_end]]
    summary = f"plan {name} {len(views)} lines"
    if free_cells:
        summary += f", {changed} of {free_cells} cells in {', '.join(sorted(free & headers))} changed"
    return summary, differences, headers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs=2, metavar=("RELEASE", "VIEWS"), action="append", required=True,
                        help="a hand-off LEF of the release and the views' own")
    parser.add_argument("--plan", nargs=2, metavar=("RELEASE", "VIEWS"), action="append", required=True,
                        help="a grid plan file of the release and the views' own")
    parser.add_argument("--may-differ", nargs="+", action="extend", default=[], metavar="COLUMN",
                        help="headings of plan columns whose values may differ from the release")
    arguments = parser.parse_args()
    free = set(arguments.may_differ)
    try:
        summaries = []
        differences = []
        headers = set()
        for release, views in arguments.lef:
            summary, found = compare_abstracts(release, views)
            summaries.append(summary)
            differences += found
        for release, views in arguments.plan:
            summary, found, columns = compare_plan(release, views, free)
            summaries.append(summary)
            differences += found
            headers |= columns
    except (OSError, LefError) as error:
        print(f"FAIL {error}")
        return 1
    unknown = sorted(free - headers)
    if unknown:
        print(f"FAIL no plan table has the column {', '.join(unknown)}")
        return 1
    for line in summaries:
        print(line)
    for difference in differences:
        print(f"miss {difference}")
    print(f"RELEASE COMPARE {'FAIL' if differences else 'PASS'}: {len(differences)} differences from the release")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
