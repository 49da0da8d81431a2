import argparse
import difflib
import re
import sys
from pathlib import Path

from handoff_lef import LefError, parse_macro, pin_use, shapes_by_layer

SHOWN = 20


# LEF ABSTRACT

def read_abstract(path):
    macro = parse_macro(Path(path).read_text(), path)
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
    return {"name": macro["name"], "size": macro["size"], "header": header, "pins": pins,
            "obstructions": obstructions}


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


def compare_abstracts(release_path, views_path):
    release = read_abstract(release_path)
    views = read_abstract(views_path)
    differences = []
    if release["name"] != views["name"]:
        differences.append(f"macro {release['name']} in the release, {views['name']} in the views")
    if release["size"] != views["size"]:
        differences.append("size {:g} x {:g} um in the release, {:g} x {:g} um in the views".format(
            *release["size"], *views["size"]))
    for line in difflib.unified_diff(release["header"], views["header"], lineterm="", n=0):
        if line[:1] in "+-" and not line.startswith(("+++", "---")):
            differences.append(f"macro line {'only in the views' if line[0] == '+' else 'only in the release'}: "
                               f"{line[1:]}")
    for name in sorted(set(release["pins"]) - set(views["pins"])):
        differences.append(f"pin {name} is in the release alone")
    for name in sorted(set(views["pins"]) - set(release["pins"])):
        differences.append(f"pin {name} is in the views alone")
    for name in sorted(set(release["pins"]) & set(views["pins"])):
        old = release["pins"][name]
        new = views["pins"][name]
        for field in ("direction", "use"):
            if old[field] != new[field]:
                differences.append(f"pin {name}: {field} {old[field]} in the release, {new[field]} in the views")
        differences += compare_shapes(f"pin {name}", old["shapes"], new["shapes"])
    differences += compare_shapes("obstructions", release["obstructions"], views["obstructions"])
    signal = sum(1 for pin in views["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    summary = (f"abstract {views['name']} {views['size'][0]:g} x {views['size'][1]:g} um, {len(views['pins'])} pins "
               f"({signal} signal) of {sum(len(rects) for pin in views['pins'].values() for rects in pin['shapes'].values())} "
               f"shapes, "
               f"obstructions on {' '.join(views['obstructions'])}")
    return summary, differences


# GRID PLAN

def compare_text(release_path, views_path):
    release = Path(release_path).read_text().splitlines()
    views = Path(views_path).read_text().splitlines()
    if not views:
        return f"plan {Path(views_path).name} is empty", [f"{views_path} is empty"]
    changed = [line for line in difflib.unified_diff(release, views, "release", "views", lineterm="", n=0)
               if line[:1] in "+-" and not line.startswith(("+++", "---"))]
    differences = [f"{Path(views_path).name} line only in the {'views' if line[0] == '+' else 'release'}: "
                   f"{line[1:].strip()}" for line in changed]
    return f"plan {Path(views_path).name} {len(views)} lines", differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs=2, metavar=("RELEASE", "VIEWS"), required=True,
                        help="the release's hand-off LEF and the views' own")
    parser.add_argument("--plan", nargs=2, metavar=("RELEASE", "VIEWS"), action="append", required=True,
                        help="a grid plan file written from the release's layout and the same from the views'")
    arguments = parser.parse_args()
    try:
        summaries = []
        differences = []
        summary, found = compare_abstracts(*arguments.lef)
        summaries.append(summary)
        differences += found
        for release, views in arguments.plan:
            summary, found = compare_text(release, views)
            summaries.append(summary)
            differences += found
    except (OSError, LefError) as error:
        print(f"FAIL {error}")
        return 1
    for line in summaries:
        print(line)
    for difference in differences[:SHOWN]:
        print(f"miss {difference}")
    if len(differences) > SHOWN:
        print(f"miss and {len(differences) - SHOWN} more differences")
    print(f"RELEASE COMPARE {'FAIL' if differences else 'PASS'}: {len(differences)} differences from the release")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
