"""Checks a block's LEF abstract against its GDS and its netlist's ports.

Every signal port of the netlist must be a LEF pin and a labelled pin shape in the GDS, with the same
direction, on the same layer and the same side of the die, and the LEF pin must overlap the GDS shape.
The side is the die edge nearest to the pin shape. The LEF's size must equal the GDS die area, and
each of a supply pin's LEF shapes must lie on the GDS's metal of that layer. On every layer of a supply
pin, a GDS text of its net, on that layer's label or pin datatype, must lie inside or on one of the
pin's shapes there, and no text of another supply may lie on them. Needs KLayout's Python module.
"""
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

from model_check import read_ports

EDGE_REACH_UM = 0.5
SIZE_TOLERANCE_UM = 0.001
SUPPLY_USES = {"POWER", "GROUND"}

# LEF


def read_lef(path, macro):
    """The macro's size, origin and pins: {name: {direction, use, shapes: [(layer, box)]}}."""
    size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = None
    layer = None
    inside = False
    section = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == macro:
            inside = False
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
            section = "pin"
        elif words[0] == "OBS":
            section = "obstruction"
        elif section == "pin":
            if words[0] == "END" and len(words) > 1 and words[1] in pins:
                section = None
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pin["shapes"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif words[0] not in ("PORT", "END", "SHAPE", "CLASS", "ANTENNADIFFAREA", "ANTENNAGATEAREA",
                                  "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL"):
                raise SystemExit(f"{path}:{number}: unparsed pin line '{line.strip()}'")
    if size is None:
        raise SystemExit(f"{path}: no macro {macro} with a SIZE")
    if origin != (0.0, 0.0):
        raise SystemExit(f"{path}: macro {macro} has ORIGIN {origin}, the check takes 0 0 alone")
    return size, pins


# GDS


def read_layer_names(lyt):
    """{(layer, datatype): name} from the layer map of a KLayout technology file."""
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", Path(lyt).read_text()):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise SystemExit(f"{lyt}: no layer map")
    return names


def read_gds(path, cell_name, names):
    """The die box in um, the labels {name: [(layer, point)]}, the texts on label and pin datatypes
    alike {name: [(layer, point)]}, pin boxes {layer: [box]} and metal {layer: Region} of the top cell."""
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(cell_name)
    if cell is None:
        raise SystemExit(f"{path}: no cell {cell_name}")
    die = None
    labels = {}
    texts = {}
    boxes = {}
    metal = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype), "")
        # Only the cell's own shapes: the merged partitions carry pins of their own.
        shapes = cell.shapes(index)
        if name == "DIEAREA":
            for shape in shapes.each():
                box = shape.dbbox()
                die = box if die is None else die + box
        elif name.endswith(".LABEL"):
            for shape in shapes.each(db.Shapes.STexts):
                text = shape.dtext
                labels.setdefault(text.string, []).append((name[:-6], (text.x, text.y)))
        elif name.endswith(".PIN"):
            for shape in shapes.each():
                if shape.is_text():
                    continue
                box = shape.dbbox()
                boxes.setdefault(name[:-4], []).append((box.left, box.bottom, box.right, box.top))
        if name.endswith((".LABEL", ".PIN")):
            for shape in shapes.each(db.Shapes.STexts):
                text = shape.dtext
                texts.setdefault(text.string, []).append((name.rsplit(".", 1)[0], (text.x, text.y)))
        if name and "." not in name:
            metal.setdefault(name, db.Region()).insert(db.Region(shapes))
        elif name.endswith(".PIN"):
            metal.setdefault(name[:-4], db.Region()).insert(db.Region(shapes))
    if die is None:
        raise SystemExit(f"{path}: cell {cell_name} has no die area shape")
    return (die.left, die.bottom, die.right, die.top), labels, texts, boxes, metal, layout.dbu


# CHECKS


def side_of(box, width, height):
    distances = {"W": box[0], "E": width - box[2], "S": box[1], "N": height - box[3]}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_REACH_UM else "inside"


def contains(box, point):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def overlaps(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def expand_ports(netlist, module):
    """{bit name: direction} of the module's ports."""
    ports = {}
    for direction, bits, name in read_ports(netlist, module):
        if bits:
            high, low = (int(value) for value in bits.strip("[]").split(":"))
            for index in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
    return ports


def check(arguments):
    names = read_layer_names(arguments.lyt)
    (width, height), pins = read_lef(arguments.lef, arguments.module)
    die, labels, texts, boxes, metal, dbu = read_gds(arguments.gds, arguments.module, names)
    ports = expand_ports(arguments.netlist, arguments.module)
    failures = []

    # DIE
    if abs(die[0]) > SIZE_TOLERANCE_UM or abs(die[1]) > SIZE_TOLERANCE_UM:
        failures.append(f"GDS die area starts at {die[0]:.3f} {die[1]:.3f}, not at the origin")
    gds_size = (die[2] - die[0], die[3] - die[1])
    if abs(gds_size[0] - width) > SIZE_TOLERANCE_UM or abs(gds_size[1] - height) > SIZE_TOLERANCE_UM:
        failures.append(f"LEF size {width:.3f} x {height:.3f} um, GDS die {gds_size[0]:.3f} x {gds_size[1]:.3f} um")

    # PIN SETS
    signals = {name for name, pin in pins.items() if pin["use"] not in SUPPLY_USES}
    supplies = {name for name, pin in pins.items() if pin["use"] in SUPPLY_USES}
    labelled = set(labels) - supplies
    for name in sorted(set(ports) - signals):
        failures.append(f"port {name} has no LEF pin")
    for name in sorted(signals - set(ports)):
        failures.append(f"LEF pin {name} is no port")
    for name in sorted(set(ports) - labelled):
        failures.append(f"port {name} has no GDS label")
    for name in sorted(labelled - set(ports)):
        failures.append(f"GDS label {name} is no port")

    # EACH PORT
    sides = {}
    for name in sorted(set(ports) & signals & labelled):
        pin = pins[name]
        expected = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[ports[name]]
        if pin["direction"] != expected:
            failures.append(f"{name}: LEF direction {pin['direction']}, netlist {expected}")
        if not pin["shapes"]:
            failures.append(f"{name}: LEF pin has no shape")
            continue
        lef_layers = sorted({layer for layer, _ in pin["shapes"]})
        lef_sides = sorted({side_of(box, width, height) for _, box in pin["shapes"]})
        gds_layers = sorted({layer for layer, _ in labels[name]})
        gds_shapes = []
        for layer, point in labels[name]:
            found = [box for box in boxes.get(layer, []) if contains(box, point)]
            if not found:
                failures.append(f"{name}: GDS label on {layer} at {point[0]:.3f} {point[1]:.3f} marks no pin shape")
            gds_shapes += [(layer, box) for box in found]
        gds_sides = sorted({side_of(box, gds_size[0], gds_size[1]) for _, box in gds_shapes})
        if lef_layers != gds_layers:
            failures.append(f"{name}: LEF layer {' '.join(lef_layers)}, GDS layer {' '.join(gds_layers)}")
        if gds_shapes and lef_sides != gds_sides:
            failures.append(f"{name}: LEF side {' '.join(lef_sides)}, GDS side {' '.join(gds_sides)}")
        if "inside" in lef_sides:
            failures.append(f"{name}: LEF pin lies on no die edge")
        if gds_shapes and not any(layer == gds_layer and overlaps(box, gds_box)
                                  for layer, box in pin["shapes"] for gds_layer, gds_box in gds_shapes):
            failures.append(f"{name}: LEF pin shape misses the GDS pin shape")
        key = (name.split("[")[0], " ".join(lef_sides), " ".join(lef_layers))
        sides[key] = sides.get(key, 0) + 1

    # SUPPLIES
    supply_lines = []
    for name in sorted(supplies):
        lef_layers = sorted({layer for layer, _ in pins[name]["shapes"]})
        gds_layers = sorted({layer for layer, _ in labels.get(name, [])})
        supply_lines.append(f"supply {name}: LEF shapes on {' '.join(lef_layers) or 'none'}, "
                            f"GDS labels on {' '.join(gds_layers) or 'none'}")
        if not gds_layers:
            failures.append(f"supply {name} has no GDS label")
        for layer in lef_layers:
            pin_boxes = [box for shape_layer, box in pins[name]["shapes"] if shape_layer == layer]
            marking = [point for text_layer, point in texts.get(name, []) if text_layer == layer
                       and any(contains(box, point) for box in pin_boxes)]
            supply_lines.append(f"supply {name} on {layer}: {len(marking)} GDS labels of {name} on its "
                                f"{len(pin_boxes)} LEF shapes")
            if not marking:
                failures.append(f"supply {name}: no GDS label of {name} on {layer} lies on its LEF shapes")
            for other in sorted(supplies - {name}):
                for text_layer, point in texts.get(other, []):
                    if text_layer == layer and any(contains(box, point) for box in pin_boxes):
                        failures.append(f"supply {name}: GDS label {other} on {layer} at "
                                        f"{point[0]:.3f} {point[1]:.3f} lies on its LEF shapes")
            shapes = db.Region([db.Box(*(round(value / dbu) for value in box))
                                for shape_layer, box in pins[name]["shapes"] if shape_layer == layer])
            bare = shapes.not_interacting(metal.get(layer, db.Region())).count()
            if bare:
                failures.append(f"supply {name}: {bare} of {shapes.count()} LEF shapes on {layer} lie on no GDS metal")

    # REPORT
    lines = [f"{arguments.module}: LEF {width:.3f} x {height:.3f} um, GDS die {gds_size[0]:.3f} x {gds_size[1]:.3f} um",
             f"{arguments.module}: {len(ports)} signal ports, {len(signals)} LEF signal pins, "
             f"{len(labelled)} GDS signal labels, supplies {' '.join(sorted(supplies)) or 'none'}",
             "\t".join(["port", "side", "layer", "bits"])]
    lines += ["\t".join(list(key) + [str(count)]) for key, count in sorted(sides.items())]
    lines += supply_lines
    lines += [f"miss {failure}" for failure in failures]
    lines.append(f"ABSTRACT CHECK {arguments.module} " + ("FAIL" if failures else "PASS"))
    report = "\n".join(lines) + "\n"
    if arguments.report:
        Path(arguments.report).write_text(report)
    print(report, end="")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology file with the GDS layer map")
    parser.add_argument("--report")
    return check(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
