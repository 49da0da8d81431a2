import re
import sys

MACRO = "fakeram7_256x34"
MACRO_WIDTH = 8.93


def top_setting(text, name):
    found = re.search(rf"^export {name}\s*[:?]?=\s*([0-9.]+)", text, re.M)
    if not found:
        sys.exit(f"FAIL the top's configuration sets no {name}")
    return float(found.group(1))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: landing_points.py PARTITION_DEF TOP_CONFIG OUT_TOML")
    def_path, top_config, out_path = sys.argv[1:]
    try:
        layout = open(def_path).read()
        top = open(top_config).read()
    except OSError as error:
        sys.exit(f"FAIL {error}")

    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", layout).group(1))
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", layout)
    width = int(die.group(3)) / units

    # PARTITION M6 STRAPS
    straps = {}
    special = layout[layout.index("\nSPECIALNETS"):layout.index("\nEND SPECIALNETS")]
    for net, body in re.findall(r"\n    - (VDD|VSS) (.*?);", special, re.S):
        rows = re.findall(r" M6 \d+ \+ SHAPE STRIPE \( 0 (\d+) \) \( \d+ \d+ \)", body)
        straps[net] = sorted({int(row) / units for row in rows})
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"FAIL no M6 straps of {net} in {def_path}")

    # TOP M7 STRAPS
    # The top's grid starts with ground on its offset from the partition's west edge, and power half a
    # pitch on, as its floorplan draws them.
    pitch = top_setting(top, "GRID_M7_PITCH")
    offset = top_setting(top, "GRID_M7_OFFSET")
    half_width = top_setting(top, "GRID_M7_WIDTH") / 2
    columns = {"VSS": [], "VDD": []}
    x = offset
    while x < width:
        columns["VSS"].append(x)
        if x + pitch / 2 < width:
            columns["VDD"].append(x + pitch / 2)
        x += pitch

    # CORRIDORS
    # Over the inner partitions the top keeps M7 clear above the first and last macro columns, so those
    # straps land nowhere there. The inner copies are the worst, and their points are the ones given.
    lefts = sorted({int(x) / units for x in re.findall(rf"- \S+ {MACRO} \+ \w+ \( (\d+) \d+ \)", layout)})
    if len(lefts) < 2:
        sys.exit(f"FAIL fewer than two macro columns in {def_path}")
    corridors = [(lefts[0], lefts[0] + MACRO_WIDTH), (lefts[-1], lefts[-1] + MACRO_WIDTH)]

    lines = [
        "# Written by scripts/landing_points.py from the routed partition and the top's grid settings.",
        "# Each point is a crossing of a top M7 strap with a partition M6 strap of the same net, on an inner",
        "# partition, whose corridors leave the straps over the first and last macro columns out.",
        "[power.sources]",
    ]
    counts = {}
    for net in ("VDD", "VSS"):
        points = []
        for x in columns[net]:
            if any(x - half_width < high and x + half_width > low for low, high in corridors):
                continue
            for y in straps[net]:
                points.append(f'["M6", {x:.3f}, {y:.3f}]')
        counts[net] = len(points)
        lines.append(f"{net} = [")
        lines.extend(f"  {point}," for point in points)
        lines.append("]")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"landing points: VDD {counts['VDD']}, VSS {counts['VSS']}, corridors {corridors}")


main()
