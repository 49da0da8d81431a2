"""Hand-off LEF of a block, rewritten from the router's abstract.

The abstract writer blocks every layer that the block uses, implant layers and the block's top metal
included, with rectangles that reach past the block's edge, and gives the supply pins as the pieces of
each rail and strap that touch the edge. The chip needs neither. This script keeps the signal pins as
written, keeps the obstructions of the named metal layers only, cut to the block's outline, and gives
each supply pin as every shape of that net on one layer: the straps of the top layer in the routed
layout's special wiring (--def), or the pin's own shapes on that layer where no layout is given.
"""
import argparse
import re
import sys
from pathlib import Path

SUPPLY_USES = {"POWER", "GROUND"}


class LefError(Exception):
    pass


def um(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def parse_macro(text, path):
    """The macro's lines split into its header, pins, obstructions and end."""
    lines = text.splitlines()
    starts = [index for index, line in enumerate(lines) if re.match(r"^MACRO \S+\s*$", line)]
    if len(starts) != 1:
        raise LefError(f"{path} holds {len(starts)} macros, expected one")
    start = starts[0]
    name = lines[start].split()[1]
    end = next((index for index in range(start, len(lines)) if lines[index].strip() == f"END {name}"), None)
    if end is None:
        raise LefError(f"{path} does not end macro {name}")
    header, pins, obstructions = [], [], []
    index = start + 1
    while index < end:
        line = lines[index]
        found = re.match(r"^\s*PIN (\S+)\s*$", line)
        if found:
            pin = found.group(1)
            close = next((k for k in range(index, end) if lines[k].strip() == f"END {pin}"), None)
            if close is None:
                raise LefError(f"{path} does not end pin {pin}")
            pins.append((pin, lines[index:close + 1]))
            index = close + 1
            continue
        if line.strip() == "OBS":
            close = next((k for k in range(index + 1, end) if lines[k].strip() == "END"), None)
            if close is None:
                raise LefError(f"{path} does not end its obstructions")
            obstructions.extend(lines[index + 1:close])
            index = close + 1
            continue
        if pins or obstructions:
            if line.strip():
                raise LefError(f"{path}: unparsed line after the pins: {line.strip()}")
        else:
            header.append(line)
        index += 1
    size = next((re.match(r"^\s*SIZE (\S+) BY (\S+) ;", line) for line in header
                 if re.match(r"^\s*SIZE ", line)), None)
    if not size:
        raise LefError(f"{path} gives macro {name} no SIZE")
    return {"lines": lines, "start": start, "end": end, "name": name, "header": header, "pins": pins,
            "obstructions": obstructions, "size": (float(size.group(1)), float(size.group(2)))}


def shapes_by_layer(lines):
    shapes = {}
    layer = None
    for line in lines:
        named = re.match(r"^\s*LAYER (\S+)", line)
        if named:
            layer = named.group(1)
            shapes.setdefault(layer, [])
            continue
        rect = re.match(r"^\s*RECT\s+(?:MASK \d+ )?(\S+) (\S+) (\S+) (\S+) ;", line)
        if rect:
            if layer is None:
                raise LefError(f"a RECT before any LAYER: {line.strip()}")
            shapes[layer].append(tuple(float(value) for value in rect.groups()))
        elif re.match(r"^\s*(POLYGON|VIA)\b", line):
            raise LefError(f"unhandled shape: {line.strip()}")
    return shapes


def pin_use(lines):
    found = next((re.match(r"^\s*USE (\S+) ;", line) for line in lines if re.match(r"^\s*USE ", line)), None)
    return found.group(1) if found else "SIGNAL"


def supply_from_def(path, layer, nets):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    start = text.find("\nSPECIALNETS ")
    end = text.find("\nEND SPECIALNETS", start)
    if start < 0 or end < 0:
        raise LefError(f"{path} has no special wiring")
    shapes = {net: [] for net in nets}
    for body in text[start:end].split("\n    - ")[1:]:
        net = body.split()[0]
        if net not in shapes:
            continue
        for found in re.finditer(rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
                                 body):
            width, x1, y1, x2, y2 = found.groups()
            half = int(width) / 2
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            if y1 == y2:
                rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            elif x1 == x2:
                rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                raise LefError(f"diagonal {layer} wire of {net} in {path}")
            shapes[net].append(tuple(value / units for value in rect))
    return shapes


def without_contained(rects):
    unique = sorted(set(rects), key=lambda rect: (rect[1], rect[0], rect[3], rect[2]))
    return [one for one in unique if not any(
        other != one and other[0] <= one[0] and other[1] <= one[1] and other[2] >= one[2] and other[3] >= one[3]
        for other in unique)]


def summary(label, macro):
    signal_layers = set()
    supply_layers = {}
    count = 0
    for pin, lines in macro["pins"]:
        layers = {layer for layer, rects in shapes_by_layer(lines).items() if rects}
        if pin_use(lines) in SUPPLY_USES:
            supply_layers[pin] = sorted(layers)
        else:
            count += 1
            signal_layers |= layers
    obstruction_layers = [layer for layer, rects in shapes_by_layer(macro["obstructions"]).items() if rects]
    supply = ", ".join(f"{pin} {' '.join(layers)}" for pin, layers in supply_layers.items())
    return (f"{label}: {macro['name']} {um(macro['size'][0])} x {um(macro['size'][1])}, {count} signal pins on "
            f"{' '.join(sorted(signal_layers))}, supply pins {supply}, obstructions on {' '.join(obstruction_layers)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the abstract as the router wrote it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--obstruct", required=True, help="the layers to block, such as M1-M7")
    parser.add_argument("--supply-layer", required=True, help="the layer of the supply pins")
    parser.add_argument("--def", dest="layout", help="the routed layout whose special wiring gives the supply pins")
    arguments = parser.parse_args()

    try:
        text = Path(arguments.lef).read_text()
        macro = parse_macro(text, arguments.lef)
        range_found = re.fullmatch(r"M(\d+)-M(\d+)", arguments.obstruct)
        if not range_found:
            raise LefError(f"--obstruct takes a range such as M1-M7, not {arguments.obstruct}")
        blocked = [f"M{index}" for index in range(int(range_found.group(1)), int(range_found.group(2)) + 1)]
        width, height = macro["size"]
        print(summary("abstract", macro))

        # SUPPLY PINS
        supply_pins = [pin for pin, lines in macro["pins"] if pin_use(lines) in SUPPLY_USES]
        if not supply_pins:
            raise LefError(f"{arguments.lef} has no supply pins")
        if arguments.layout:
            supply = supply_from_def(arguments.layout, arguments.supply_layer, supply_pins)
        else:
            supply = {pin: shapes_by_layer(lines).get(arguments.supply_layer, [])
                      for pin, lines in macro["pins"] if pin in supply_pins}
        pins = []
        for pin, lines in macro["pins"]:
            if pin not in supply_pins:
                if not any(shapes_by_layer(lines).values()):
                    raise LefError(f"signal pin {pin} has no shapes")
                pins.append(lines)
                continue
            rects = without_contained(supply[pin])
            if not rects:
                raise LefError(f"no {arguments.supply_layer} shapes for supply pin {pin}")
            outside = [rect for rect in rects if rect[0] < 0 or rect[1] < 0 or rect[2] > width or rect[3] > height]
            if outside:
                raise LefError(f"{len(outside)} {pin} shapes on {arguments.supply_layer} reach past the outline")
            indent = re.match(r"^(\s*)", lines[0]).group(1)
            head = [line for line in lines if re.match(r"^\s*(PIN|DIRECTION|USE|SHAPE)\b", line)]
            body = [f"{indent}  PORT", f"{indent}    LAYER {arguments.supply_layer} ;"]
            body += [f"{indent}      RECT  {' '.join(um(value) for value in rect)} ;" for rect in rects]
            pins.append(head + body + [f"{indent}  END", lines[-1]])

        # OBSTRUCTIONS
        written = shapes_by_layer(macro["obstructions"])
        obstructions = ["  OBS"]
        for layer in blocked:
            if not written.get(layer):
                raise LefError(f"the abstract has no obstruction on {layer}")
            obstructions.append(f"    LAYER {layer} ;")
            for x1, y1, x2, y2 in written[layer]:
                clipped = (max(x1, 0.0), max(y1, 0.0), min(x2, width), min(y2, height))
                if clipped[0] < clipped[2] and clipped[1] < clipped[3]:
                    obstructions.append(f"     RECT  {' '.join(um(value) for value in clipped)} ;")
        obstructions.append("  END")

        lines = macro["lines"]
        result = lines[:macro["start"] + 1] + macro["header"] + [line for pin in pins for line in pin] \
            + obstructions + lines[macro["end"]:]
        handed = parse_macro("\n".join(result) + "\n", arguments.out)
        print(summary("hand-off", handed))
    except (OSError, LefError, AttributeError) as error:
        print(f"FAIL {error}")
        return 1
    Path(arguments.out).write_text("\n".join(result) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
