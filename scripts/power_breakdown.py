"""Peak power of the workload by partition, top and macro, from both levels' sign-off power.

Each level's sign-off gives every instance's power from the gate-level activity of the workload run
(power/instances.tsv), without the fixed power that the limits add to each macro (macro_mw). A
partition copy counts with its own run's power, as sign-off counts it at the top. The breakdown must
hold all four partition copies and both register files, and must add up to the top's power_mw.
"""
import argparse
import csv
import json
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
REGISTER_FILES = 2
TOLERANCE = 0.01


def read_instances(path):
    rows = []
    with open(path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            rows.append((row["instance"], row["cell"], float(row["total_w"]) * 1e3))
    return rows


def macro_mw(limits):
    with open(limits, "rb") as source:
        return tomllib.load(source).get("power", {}).get("macro_mw", {})


def figure(report, name):
    return json.loads(Path(report).read_text())["figures"][name]


def group_of(instance, cell):
    if cell.startswith("fakeram") or cell.startswith("fakeregfile"):
        return "memories"
    if instance.startswith("clkbuf") or instance.startswith("clkload") or instance.startswith("clock_"):
        return "clock tree"
    if instance.startswith("scan_enable") or instance.startswith("scan_"):
        return "scan enable and chain ports"
    if instance.startswith("hold"):
        return "hold buffers"
    unit = instance.split(".")[0].split("/")[0]
    if unit.startswith("u_") or unit.startswith("g_"):
        return unit.split("[")[0] if unit.startswith("g_") else unit
    return "repair, port and tie cells"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's sign-off folder")
    parser.add_argument("--part", required=True, help="the partition's sign-off folder")
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--part-limits", required=True)
    parser.add_argument("--instances", help="the top's instance table, in place of its sign-off's")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    top_rows = read_instances(arguments.instances or Path(arguments.top) / "power" / "instances.tsv")
    part_rows = read_instances(Path(arguments.part) / "power" / "instances.tsv")
    top_macros = macro_mw(arguments.top_limits)
    part_macros = macro_mw(arguments.part_limits)
    part_total = figure(Path(arguments.part) / "report.json", "power_mw")
    top_total = figure(Path(arguments.top) / "report.json", "power_mw")

    # PARTITION
    part_groups = defaultdict(float)
    for instance, cell, power in part_rows:
        part_groups[group_of(instance, cell)] += power + part_macros.get(cell, 0.0)
    part_sum = sum(part_groups.values())

    # TOP
    failures = []
    top_groups = defaultdict(float)
    copies = {}
    register_files = 0
    for instance, cell, power in top_rows:
        if cell == "pnc_part":
            copies[instance] = part_total
            continue
        if cell in top_macros:
            register_files += 1
        top_groups[group_of(instance, cell)] += power + top_macros.get(cell, 0.0)
    for name in PARTITIONS:
        if name not in copies:
            failures.append(f"no power for partition {name}")
    if register_files != REGISTER_FILES:
        failures.append(f"{register_files} register files, expected {REGISTER_FILES}")
    if part_total <= 0:
        failures.append("the partition's own run gives no power")

    stripe = sum(power for group, power in top_groups.items() if group != "memories")
    partitions = sum(copies.values())
    memories = top_groups.get("memories", 0.0) + len(copies) * part_groups.get("memories", 0.0)
    total = partitions + sum(top_groups.values())
    if abs(total - top_total) > TOLERANCE * top_total:
        failures.append(f"the parts add up to {total:.2f} mW, the top's sign-off gives {top_total:.2f} mW")
    if abs(part_sum - part_total) > TOLERANCE * part_total:
        failures.append(f"the partition's parts add up to {part_sum:.2f} mW, its sign-off gives {part_total:.2f} mW")

    lines = ["level group power_mw"]
    for name in PARTITIONS:
        lines.append(f"partition {name} {copies.get(name, 0.0):.2f}")
    for group, power in sorted(part_groups.items(), key=lambda item: -item[1]):
        lines.append(f"partition_each {group.replace(' ', '_')} {power:.3f}")
    for group, power in sorted(top_groups.items(), key=lambda item: -item[1]):
        lines.append(f"top {group.replace(' ', '_')} {power:.3f}")
    lines.append(f"total partitions {partitions:.2f}")
    lines.append(f"total stripe_without_register_files {stripe:.2f}")
    lines.append(f"total memories_all_levels {memories:.2f}")
    lines.append(f"total block {total:.2f}")
    lines.append(f"total top_signoff {top_total:.2f}")
    for failure in failures:
        lines.append(f"miss {failure}")
    lines.append("POWER BREAKDOWN " + ("FAIL" if failures else "PASS"))
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
