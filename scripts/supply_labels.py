import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db

# Five strips 3 um apart make one pad, as the floorplan draws it. The middle strip holds the label.
STRIP_PITCH_UM = 3.0
STRIPS_PER_PAD = 5
TOLERANCE_UM = 0.01


class LabelError(Exception):
    pass


# INPUTS

def read_settings(path, names):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(\S+)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    missing = [name for name in names if name not in settings]
    if missing:
        raise LabelError(f"{path} sets no {' '.join(missing)}")
    return {name: float(settings[name]) for name in names}


def read_layer_map(path, names):
    layers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", Path(path).read_text()):
        layers[name] = (int(layer), int(datatype))
    missing = [name for name in names if name not in layers]
    if missing:
        raise LabelError(f"{path} maps no {' '.join(missing)}")
    return layers


def read_def_wires(path, layer):
    text = Path(path).read_text()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    start = text.find("\nSPECIALNETS ")
    end = text.find("\nEND SPECIALNETS", start)
    if not design or not units or start < 0 or end < 0:
        raise LabelError(f"{path} lacks its design name, units or special wiring")
    units = int(units.group(1))
    wires = defaultdict(set)
    pattern = rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)"
    for body in text[start:end].split("\n    - ")[1:]:
        net = body.split()[0]
        for width, x1, y1, x2, y2 in re.findall(pattern, body):
            half = int(width) / 2
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            if y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            wires[rounded(value / units for value in box)].add(net)
    return design.group(1), wires


def rounded(values):
    return tuple(round(value, 3) for value in values)


# PADS

def find_pads(cell, index, strip_width, pad_length):
    rows = defaultdict(list)
    for shape in cell.shapes(index).each():
        box = shape.dbbox()
        if abs(box.width() - strip_width) < TOLERANCE_UM and abs(box.height() - pad_length) < TOLERANCE_UM:
            rows[round(box.center().y, 3)].append(box)
    pads = []
    broken = []
    for y, boxes in sorted(rows.items()):
        group = []
        for box in sorted(boxes, key=lambda box: box.center().x) + [None]:
            if group and (box is None or abs(box.center().x - group[-1].center().x - STRIP_PITCH_UM) > TOLERANCE_UM):
                if len(group) == STRIPS_PER_PAD:
                    pads.append(group)
                else:
                    broken.append(f"{len(group)} strips at ({group[0].center().x:.3f}, {y:.3f})")
                group = []
            if box is not None:
                group.append(box)
    return pads, broken


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the merged GDS")
    parser.add_argument("--def", dest="layout", required=True, help="the final DEF, whose special wiring names the nets")
    parser.add_argument("--config", required=True, help="the flow's design settings with the bump plan")
    parser.add_argument("--lyt", required=True, help="KLayout technology file with the GDS layer map")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.config, ["BUMP_PAD", "GRID_M9_WIDTH", "BUMP_COLUMNS", "BUMP_ROWS"])
        label_name = f"{arguments.layer}.LABEL"
        layers = read_layer_map(arguments.lyt, [arguments.layer, label_name])
        design, wires = read_def_wires(arguments.layout, arguments.layer)

        layout = db.Layout()
        layout.read(arguments.gds)
        cell = layout.cell(design)
        if cell is None:
            raise LabelError(f"{arguments.gds} has no cell {design}")
        metal = layout.find_layer(*layers[arguments.layer])
        if metal is None:
            raise LabelError(f"{arguments.gds} has no {arguments.layer} shapes")
        label_index = layout.layer(*layers[label_name])

        # PADS AND NETS
        pads, broken = find_pads(cell, metal, settings["GRID_M9_WIDTH"], settings["BUMP_PAD"])
        failures = [f"broken pad: {text}" for text in broken]
        if not pads:
            raise LabelError(f"no {arguments.layer} pad in {design}")
        expected = int(settings["BUMP_COLUMNS"] * settings["BUMP_ROWS"])
        if len(pads) != expected:
            failures.append(f"{len(pads)} pads, the bump plan has {expected}")
        labels = []
        for strips in pads:
            strip_nets = [wires.get(rounded((box.left, box.bottom, box.right, box.top)), set()) for box in strips]
            nets = set().union(*strip_nets)
            bare = sum(1 for found in strip_nets if not found)
            centre = strips[STRIPS_PER_PAD // 2].center()
            where = f"({centre.x:.3f}, {centre.y:.3f})"
            if bare:
                failures.append(f"pad at {where} has {bare} of {STRIPS_PER_PAD} strips with no net in the DEF")
            elif len(nets) > 1:
                failures.append(f"pad at {where} has strips of {' and '.join(sorted(nets))}")
            else:
                labels.append((nets.pop(), centre))

        # EARLIER LABELS
        present = [shape.text_string for shape in cell.shapes(label_index).each(db.Shapes.STexts)
                   if shape.text_string in {net for net, _ in labels}]
        if present:
            failures.append(f"{arguments.gds} already holds {len(present)} supply labels on {label_name}")
        if failures:
            raise LabelError("; ".join(failures))

        # LABELS
        for net, centre in labels:
            cell.shapes(label_index).insert(db.DText(net, db.DTrans(centre.x, centre.y)))
            print(f"{net} pad at ({centre.x:.3f}, {centre.y:.3f})")
        temporary = f"{arguments.out}.partial"
        options = db.SaveLayoutOptions()
        options.format = "GDS2"
        layout.write(temporary, options)
        os.replace(temporary, arguments.out)
    except (OSError, RuntimeError, LabelError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    counts = {net: sum(1 for name, _ in labels if name == net) for net in sorted({net for net, _ in labels})}
    print(f"SUPPLY LABELS PASS: {len(labels)} pads of {design} labelled on {label_name} "
          f"{layers[label_name][0]}/{layers[label_name][1]}, "
          + ", ".join(f"{count} {net}" for net, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
