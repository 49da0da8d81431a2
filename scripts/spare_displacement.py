import argparse
import math
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def components(path):
    cells = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    cells[name] = (master, int(x) / 1000.0, int(y) / 1000.0)
    if not cells:
        raise ValueError(f"no placed components in {path}")
    return cells


def group_points(path):
    points = []
    with open(path) as stream:
        next(stream)
        for line in stream:
            fields = line.split()
            if len(fields) >= 4:
                points.append((float(fields[2]), float(fields[3])))
    if not points:
        raise ValueError(f"no group points in {path}")
    return points


def nearest(points, x, y):
    return min(math.hypot(x - px, y - py) for px, py in points)


def is_register(name, master):
    return master.startswith(("SDF", "DFF")) and not name.startswith("spare_group")


def summary(label, moves):
    if not moves:
        return f"{label} 0"
    moved = [move for move in moves if move > 0.0]
    ordered = sorted(moves)
    return (
        f"{label} {len(moves)} moved {len(moved)} mean_um {sum(moves) / len(moves):.3f} "
        f"median_um {ordered[len(ordered) // 2]:.3f} max_um {ordered[-1]:.2f} "
        f"over_1um {sum(1 for move in moves if move > 1.0)} total_um {sum(moves):.1f}"
    )


def main():
    parser = argparse.ArgumentParser(
        description="Register moves from global to detailed placement, near the spare groups and away from them"
    )
    parser.add_argument("build", help="build folder")
    parser.add_argument("--run", default="main")
    parser.add_argument("--points", help="spare report whose group points count as the groups")
    parser.add_argument("--near", type=float, default=10.0, help="radius around a group point, um")
    arguments = parser.parse_args()

    base = Path(arguments.build) / "flow/pnc_part" / arguments.run
    results = base / "results/asap7/pnc_part/base"
    points_file = Path(arguments.points) if arguments.points else base / "reports/asap7/pnc_part/base/3_3_spares.rpt"
    try:
        placed_globally = components(results / "3_3_place_gp.def")
        placed = components(results / "3_place.def")
        points = group_points(points_file)
    except (OSError, ValueError, StopIteration) as error:
        print(f"SPARE DISPLACEMENT FAIL {error}")
        return 1

    # REGISTERS
    # A register's move is the Manhattan distance between its two lower left corners, and its distance
    # from a group is taken at global placement.
    near, away = [], []
    for name, (master, x, y) in placed_globally.items():
        if not is_register(name, master):
            continue
        if name not in placed:
            print(f"SPARE DISPLACEMENT FAIL register {name} is missing after detailed placement")
            return 1
        _, new_x, new_y = placed[name]
        move = abs(new_x - x) + abs(new_y - y)
        (near if nearest(points, x, y) <= arguments.near else away).append(move)
    if not near and not away:
        print("SPARE DISPLACEMENT FAIL no registers")
        return 1

    # ALL CELLS
    others_near, others_away = [], []
    for name, (master, x, y) in placed_globally.items():
        if is_register(name, master) or name.startswith("spare_group") or name not in placed:
            continue
        if master.startswith(("TAPCELL", "fakeram")):
            continue
        _, new_x, new_y = placed[name]
        move = abs(new_x - x) + abs(new_y - y)
        (others_near if nearest(points, x, y) <= arguments.near else others_away).append(move)

    spares = sum(1 for name in placed_globally if name.startswith("spare_group"))
    print(f"build {arguments.build} points {len(points)} near_um {arguments.near} spare_cells {spares}")
    print(summary("registers_near", near))
    print(summary("registers_away", away))
    print(summary("other_cells_near", others_near))
    print(summary("other_cells_away", others_away))
    print("SPARE DISPLACEMENT DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
