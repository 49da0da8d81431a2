import re
import sys

import pya

ORIENTATIONS = {"N": pya.DTrans.R0, "S": pya.DTrans.R180, "FN": pya.DTrans.M90, "FS": pya.DTrans.M0}
SEGMENT = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER|SHIELD)|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) "
                     r"(?:\( (-?\d+|\*) (-?\d+|\*) \)|(\S+))( ;)?$")
COMPONENT = re.compile(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;$")


def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


# DEF AND LEF
def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = pya.DBox(0, 0, float(words[1]), float(words[3]))
    return sizes


def read_def(path, masters, layers):
    """Die box, placements of the named masters and special wires on the named layers, in microns."""
    die = None
    units = None
    places = []
    wires = []
    section = None
    net = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                corners = [float(value) / units for value in re.findall(r"-?\d+", line)]
                if len(corners) != 4:
                    fail(f"{path}:{number}: die area is not a rectangle")
                die = pya.DBox(*corners)
            elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and len(words) > 2 and words[2] in masters:
                match = COMPONENT.match(line)
                if not match:
                    fail(f"{path}:{number}: unparsed placement: {line}")
                name, master, x, y, orientation = match.groups()
                places.append((name, master, float(x) / units, float(y) / units, orientation))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                    continue
                if words == [";"] or words[:2] == ["+", "USE"]:
                    continue
                match = SEGMENT.match(line)
                if not match:
                    fail(f"{path}:{number}: unparsed special wire: {line}")
                layer, width, _, x1, y1, x2, y2, via, _ = match.groups()
                if via or layer not in layers:
                    continue
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                half = float(width) / units / 2.0
                x1, y1, x2, y2 = (float(value) / units for value in (x1, y1, x2, y2))
                if x1 == x2:
                    box = pya.DBox(x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                elif y1 == y2:
                    box = pya.DBox(min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                else:
                    fail(f"{path}:{number}: diagonal special wire: {line}")
                wires.append((net, layer, box))
    if die is None:
        fail(f"{path}: no die area")
    return die, places, wires


def placed(size, x, y, orientation):
    """DEF places the lower-left corner of the turned outline at the given point."""
    if orientation not in ORIENTATIONS:
        fail(f"orientation {orientation} is not drawn")
    turn = ORIENTATIONS[orientation]
    outline = turn * size
    return pya.DTrans(x - outline.left, y - outline.bottom) * turn
