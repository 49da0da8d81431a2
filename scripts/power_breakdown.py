"""Peak power of the workload with the memories at the specification's figures, beside sign-off's.

Each level's sign-off gives every instance's power from the gate-level activity of the workload run
(power/instances.tsv). Sign-off counts a memory at the kit's placeholder power in that table plus the
fixed power of the limits (macro_mw). The requirements give the memories no more than that fixed
figure, so the specification's breakdown takes each memory at macro_mw alone, and the difference from
sign-off's power_mw is exactly the memories' table power. A partition copy counts with its own run's
power, as sign-off counts it at the top.

The breakdown must hold four partition copies of eight fakeram7_256x34 each and the stripe's two
fakeregfile_32x46. The sign-off column must add up to each level's power_mw within 1%, and the
difference must equal the memories' table power.

Every cell but the memories is the logic power, given by class and by unit at each level. The block's
logic power, four partition copies and the stripe, must stay within a limit, and the memories' table
power in sign-off's figures within 1% of a reference, so that a saving is in the logic.
"""
import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
PARTITION_MEMORY = ("fakeram7_256x34", 8)
STRIPE_MEMORY = ("fakeregfile_32x46", 2)
TOLERANCE = 0.01
EXACT_MW = 1e-3
CLASSES = ["clock tree", "clock gates", "flops", "hold buffers", "port buffers", "repair buffers", "combinational",
           "fill, tap, decap and tie"]
CLASS_HEADERS = ["clock_tree", "clock_gates", "flops", "hold", "ports", "repair", "combinational", "fill_tie"]
CLASS_RULES = [
    "fill, tap, decap and tie: cells FILLER*, DECAP*, TAPCELL*, TIEHI*, TIELO*",
    "flops: cells DFF*, SDF*, ASYNC_DFF* and the latches DHL*, DLL*",
    "clock gates: cells ICG*",
    "clock tree: instances clkbuf*, clkload*, clock_*",
    "hold buffers: instances hold*",
    "port buffers: instances input*, output*",
    "repair buffers: instances rebuffer*, split*, load_slew*, max_*, wire*",
    "combinational: all other cells, the scan enable and chain buffers among them",
]
SIGNOFF_CLASSES = [
    ("clock_power_mw", ["clock tree", "clock gates"]),
    ("sequential_power_mw", ["flops"]),
    ("combinational_power_mw", ["hold buffers", "port buffers", "repair buffers", "combinational",
                                "fill, tap, decap and tie"]),
]


def read_instances(path):
    """Instance, cell and total power in mW of each row of a sign-off instance table."""
    rows = []
    with open(path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            rows.append((row["instance"], row["cell"], float(row["total_w"]) * 1e3))
    if not rows:
        raise SystemExit(f"{path}: no instances")
    return rows


def read_components(path):
    """Internal, switching and leakage power in mW of all rows of a sign-off instance table."""
    sums = [0.0, 0.0, 0.0]
    with open(path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            for index, column in enumerate(("internal_w", "switching_w", "leakage_w")):
                sums[index] += float(row[column]) * 1e3
    return sums


def macro_mw(limits):
    with open(limits, "rb") as source:
        return tomllib.load(source).get("power", {}).get("macro_mw", {})


def figure(report, name):
    return json.loads(Path(report).read_text())["figures"][name]


def is_memory(cell):
    return cell.startswith("fakeram") or cell.startswith("fakeregfile")


def group_of(instance, cell):
    """Group of a cell that is neither a memory nor a partition copy."""
    if instance.startswith(("clkbuf", "clkload", "clock_")):
        return "clock tree"
    if instance.startswith("scan_"):
        return "scan enable and chain ports"
    if instance.startswith("hold"):
        return "hold buffers"
    path = [re.sub(r"\\?\[[^]]*\]", "", part) for part in instance.split(".")]
    if len(path) > 1 and path[0].startswith("g_"):
        units = [part for part in path[1:-1] if part.startswith("u_")][:2]
        return "unit " + ".".join([path[0] + "[*]"] + units)
    if len(path) > 1 and path[0].startswith("u_"):
        return "unit " + path[0]
    if re.fullmatch(r"_\d+_", instance) or instance.startswith("remap"):
        return "logic without a unit name"
    if re.match(r"(rebuffer|load_slew|max_length|max_cap|split|wire|input|output|reset_delay)\d*", instance):
        return "repair and port buffers"
    if cell.startswith("TIE"):
        return "tie cells"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")):
        return "registers of the level's own module"
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill, tap and decap cells"
    return "other cells"


def class_of(instance, cell):
    if cell.startswith(("FILLER", "DECAP", "TAPCELL", "TIEHI", "TIELO")):
        return "fill, tap, decap and tie"
    if cell.startswith(("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")):
        return "flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if instance.startswith(("clkbuf", "clkload", "clock_")):
        return "clock tree"
    if instance.startswith("hold"):
        return "hold buffers"
    if instance.startswith(("input", "output")):
        return "port buffers"
    if instance.startswith(("rebuffer", "split", "load_slew", "max_", "wire")):
        return "repair buffers"
    return "combinational"


def unit_of(instance, cell_class, registers):
    if instance.startswith("spare_group"):
        return "spare cells"
    path = [re.sub(r"\[[^]]*\]", "", part) for part in instance.lstrip("\\").split(".")]
    if len(path) > 1 and path[0].startswith("g_"):
        return ".".join([path[0] + "[*]"] + [part for part in path[1:-1] if part.startswith("u_")][:2])
    if len(path) > 1 and path[0].startswith("u_"):
        return path[0]
    if re.fullmatch(r"_\d+_", instance) or instance.startswith("remap"):
        return "logic without a unit name"
    if cell_class == "fill, tap, decap and tie":
        return "fill, tap, decap and tie cells"
    if cell_class in ("flops", "clock gates"):
        return registers
    if instance.startswith("eco_"):
        return "ECO cells"
    if instance.startswith("scan_"):
        return "scan enable and chain buffers"
    if cell_class in ("clock tree", "hold buffers", "port buffers", "repair buffers") or \
            instance.startswith("reset_delay"):
        return "buffers added in layout"
    return "other cells"


def logic_power(rows, registers):
    """Cells and mW of a level's logic, every cell but memories and partition copies, by class and by unit."""
    classes = {name: [0, 0.0] for name in CLASSES}
    units = defaultdict(lambda: {name: [0, 0.0] for name in CLASSES})
    for instance, cell, power in rows:
        if cell == "pnc_part" or is_memory(cell):
            continue
        cell_class = class_of(instance, cell)
        for entry in (classes[cell_class], units[unit_of(instance, cell_class, registers)][cell_class]):
            entry[0] += 1
            entry[1] += power
    return classes, units


def level_power(rows, figures, expected, memory_scale=1.0):
    """Groups (cells, mW) of a level's cells, and its memories by type at table and at figure power."""
    groups = defaultdict(lambda: [0, 0.0])
    memories = defaultdict(lambda: {"count": 0, "table_mw": 0.0})
    failures = []
    for instance, cell, power in rows:
        if cell == "pnc_part":
            continue
        if is_memory(cell):
            memories[cell]["count"] += 1
            memories[cell]["table_mw"] += power
            continue
        group = groups[group_of(instance, cell)]
        group[0] += 1
        group[1] += power
    name, count = expected
    for cell, entry in memories.items():
        if cell != name:
            failures.append(f"{entry['count']} {cell} where only {name} is expected")
        if cell not in figures:
            failures.append(f"the limits give no macro_mw for {cell}")
        entry["figure_mw"] = figures.get(cell, 0.0)
        entry["spec_mw"] = entry["figure_mw"] * memory_scale
    if memories.get(name, {}).get("count", 0) != count:
        failures.append(f"{memories.get(name, {}).get('count', 0)} {name}, expected {count}")
    return groups, memories, failures


def table(title, header, rows, text_columns=(0,)):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    lines = [title]
    for index, line in enumerate([header] + rows):
        cells = [str(value).ljust(width) if column in text_columns else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(line, widths))]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's sign-off folder")
    parser.add_argument("--part", required=True, help="the partition's sign-off folder")
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--part-limits", required=True)
    parser.add_argument("--instances", help="the top's instance table, in place of its sign-off's")
    parser.add_argument("--part-instances", help="the partition's instance table, in place of its sign-off's")
    parser.add_argument("--logic-limit-mw", type=float, required=True,
                        help="most logic power of the block, four partition copies and the stripe")
    parser.add_argument("--memory-table-mw", type=float, required=True,
                        help="reference for the memories' table power in sign-off's figures")
    parser.add_argument("--memory-scale", type=float, default=1.0,
                        help="factor on the specification's memory figures, the clock's ratio to 1.075 GHz")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    top_rows = read_instances(arguments.instances or Path(arguments.top) / "power" / "instances.tsv")
    part_rows = read_instances(arguments.part_instances or Path(arguments.part) / "power" / "instances.tsv")
    top_figures = macro_mw(arguments.top_limits)
    part_figures = macro_mw(arguments.part_limits)
    part_signoff = figure(Path(arguments.part) / "report.json", "power_mw")
    top_signoff = figure(Path(arguments.top) / "report.json", "power_mw")
    part_components = read_components(arguments.part_instances or Path(arguments.part) / "power" / "instances.tsv")
    top_components = read_components(arguments.instances or Path(arguments.top) / "power" / "instances.tsv")
    part_report = json.loads((Path(arguments.part) / "report.json").read_text())["figures"]
    top_report = json.loads((Path(arguments.top) / "report.json").read_text())["figures"]

    # PARTITION
    scale = arguments.memory_scale
    part_groups, part_memories, failures = level_power(part_rows, part_figures, PARTITION_MEMORY, scale)
    part_logic = sum(power for _, power in part_groups.values())
    part_spec = part_logic + sum(entry["count"] * entry["spec_mw"] for entry in part_memories.values())
    part_sum = part_logic + sum(entry["table_mw"] + entry["count"] * entry["figure_mw"]
                                for entry in part_memories.values())
    if abs(part_sum - part_signoff) > TOLERANCE * part_signoff:
        failures.append(f"the partition's cells add up to {part_sum:.2f} mW at sign-off's power, "
                        f"its power_mw is {part_signoff:.2f} mW")

    # STRIPE
    stripe_groups, stripe_memories, stripe_failures = level_power(top_rows, top_figures, STRIPE_MEMORY, scale)
    failures += stripe_failures
    copies = sorted(instance for instance, cell, _ in top_rows if cell == "pnc_part")
    if copies != PARTITIONS:
        failures.append(f"partition copies {', '.join(copies) or 'none'}, expected {', '.join(PARTITIONS)}")
    stripe_logic = sum(power for _, power in stripe_groups.values())

    # MACROS
    macros = []
    for level, memories, copies_of in (("partitions", part_memories, len(copies)), ("stripe", stripe_memories, 1)):
        for cell, entry in sorted(memories.items()):
            count = entry["count"] * copies_of
            table_mw = entry["table_mw"] * copies_of
            macros.append((cell, level, count, entry["spec_mw"], count * entry["spec_mw"], table_mw,
                           table_mw + count * entry["figure_mw"]))
    fakerams = sum(macro[2] for macro in macros if macro[0] == PARTITION_MEMORY[0])
    if fakerams != len(PARTITIONS) * PARTITION_MEMORY[1]:
        failures.append(f"{fakerams} {PARTITION_MEMORY[0]} in all, expected {len(PARTITIONS) * PARTITION_MEMORY[1]}")

    # BLOCK
    register_spec = sum(entry["count"] * entry["spec_mw"] for entry in stripe_memories.values())
    register_signoff = sum(entry["table_mw"] + entry["count"] * entry["figure_mw"]
                           for entry in stripe_memories.values())
    block = [(name, part_spec, part_signoff) for name in copies]
    block.append(("stripe logic", stripe_logic, stripe_logic))
    block.append(("stripe register files", register_spec, register_signoff))
    spec_total = sum(spec for _, spec, _ in block)
    signoff_total = sum(signoff for _, _, signoff in block)
    memory_table = sum(macro[5] for macro in macros)
    if abs(signoff_total - top_signoff) > TOLERANCE * top_signoff:
        failures.append(f"the parts add up to {signoff_total:.2f} mW at sign-off's power, "
                        f"the top's power_mw is {top_signoff:.2f} mW")
    # Sign-off adds the limits' figures unscaled, so at a faster clock it holds less than the specification.
    scaled_gap = sum(macro[4] for macro in macros) * (1.0 - 1.0 / scale)
    if abs((top_signoff - spec_total) - (memory_table - scaled_gap)) > EXACT_MW:
        failures.append(f"sign-off's power_mw less the specification's total is {top_signoff - spec_total:.4f} mW, "
                        f"the memories' table power less the scaled figures' gain {memory_table - scaled_gap:.4f} mW")
    part_table = sum(entry["table_mw"] for entry in part_memories.values())
    part_gap = sum(entry["count"] * (entry["spec_mw"] - entry["figure_mw"]) for entry in part_memories.values())
    if abs((part_signoff - part_spec) - (part_table - part_gap)) > EXACT_MW:
        failures.append(f"the partition's power_mw less its specification's total is "
                        f"{part_signoff - part_spec:.4f} mW, its memories' table power less the scaled figures' "
                        f"gain {part_table - part_gap:.4f} mW")

    # LOGIC POWER
    part_classes, part_units = logic_power(part_rows, "partition port and stage registers")
    stripe_classes, stripe_units = logic_power(top_rows, "stripe's own registers")
    part_class_logic = sum(power for _, power in part_classes.values())
    stripe_class_logic = sum(power for _, power in stripe_classes.values())
    block_logic = len(copies) * part_class_logic + stripe_class_logic
    if block_logic > arguments.logic_limit_mw:
        failures.append(f"logic power {block_logic:.2f} mW over the limit of {arguments.logic_limit_mw:g} mW")

    # MEMORIES' TABLE POWER
    memory_signoff = sum(macro[6] for macro in macros)
    reference = arguments.memory_table_mw
    if abs(memory_table - reference) > TOLERANCE * reference:
        failures.append(f"memories' table power {memory_table:.2f} mW, "
                        f"{100 * (memory_table - reference) / reference:+.1f}% from the reference "
                        f"{reference:.2f} mW, over 1%")

    # SIGN-OFF'S CLASS FIGURES
    def comparison(level, report, classes, memories, copy_power, components):
        rows = []
        for name, members in SIGNOFF_CLASSES:
            rows.append((name, sum(classes[member][1] for member in members),
                         ", ".join(CLASS_HEADERS[CLASSES.index(member)] for member in members)))
        macro = sum(entry["table_mw"] + entry["count"] * entry["figure_mw"] for entry in memories.values())
        if copy_power:
            rows.append(("macro_power_mw", macro + copy_power, "memories at sign-off's power, partition copies"))
        else:
            rows.append(("macro_power_mw", macro, "memories at sign-off's power"))
        for name, value in zip(("internal_power_mw", "switching_power_mw", "leakage_power_mw"), components):
            rows.append((name, value, "all rows of the level's instance table"))
        lines = []
        for name, ours, members in rows:
            value = report.get(name)
            if not isinstance(value, (int, float)):
                failures.append(f"the {level}'s sign-off report gives no {name}")
                lines.append([name, "missing", f"{ours:.4f}", "", members])
            else:
                lines.append([name, f"{value:.4f}", f"{ours:.4f}", f"{round(ours - value, 4) + 0.0:+.4f}", members])
        return lines

    # REPORT
    def mw(value):
        return f"{value:.3f}"

    lines = ["PEAK POWER AT THE WORKLOAD'S ACTIVITY",
             "Cells at sign-off's gate-level power of the workload run. Memories at the specification's figures "
             "(the limits' macro_mw" + (f" times {scale:g} for the clock" if scale != 1.0 else "") + "): " +
             ", ".join(f"{cell} {value * scale:.3f} mW" for cell, value in
                       sorted({**part_figures, **top_figures}.items())) + ".",
             "Sign-off's power adds each memory's table power to that figure.", ""]
    rows = [[group, cells, mw(power)] for group, (cells, power) in
            sorted(part_groups.items(), key=lambda item: -item[1][1]) if cells and power > 0]
    for cell, entry in sorted(part_memories.items()):
        rows.append([f"memories {cell} ({entry['count']} x {entry['spec_mw']:.3f})", entry["count"],
                     mw(entry["count"] * entry["spec_mw"])])
    rows.append(["partition copy", "", mw(part_spec)])
    lines += table(f"PARTITION COPY (each of {', '.join(PARTITIONS)}), specification's figures",
                   ["group", "cells", "power_mw"], rows)
    rows = [[group, cells, mw(power)] for group, (cells, power) in
            sorted(stripe_groups.items(), key=lambda item: -item[1][1]) if cells and power > 0]
    for cell, entry in sorted(stripe_memories.items()):
        rows.append([f"register files {cell} ({entry['count']} x {entry['spec_mw']:.3f})", entry["count"],
                     mw(entry["count"] * entry["spec_mw"])])
    rows.append(["stripe", "", mw(stripe_logic + register_spec)])
    lines += table("STRIPE, specification's figures", ["group", "cells", "power_mw"], rows)
    rows = [[cell, level, count, mw(each), mw(spec), mw(table_mw / count if count else 0.0), mw(signoff),
             mw(signoff - spec), mw(table_mw)] for cell, level, count, each, spec, table_mw, signoff in macros]
    lines += table("MACROS",
                   ["type", "level", "count", "spec_each_mw", "spec_mw", "table_each_mw", "signoff_mw",
                    "difference_mw", "table_mw"], rows)
    lines += ["LOGIC POWER BY CLASS", "Every cell but the memories, at sign-off's power, by cell and instance name, "
              "each cell in the first class that it matches."]
    lines += [f"  {rule}" for rule in CLASS_RULES] + [""]
    rows = []
    for name in CLASSES + ["logic"]:
        if name == "logic":
            part_entry = [sum(entry[0] for entry in part_classes.values()), part_class_logic]
            stripe_entry = [sum(entry[0] for entry in stripe_classes.values()), stripe_class_logic]
        else:
            part_entry, stripe_entry = part_classes[name], stripe_classes[name]
        rows.append([name, part_entry[0], mw(part_entry[1]), stripe_entry[0], mw(stripe_entry[1]),
                     len(copies) * part_entry[0] + stripe_entry[0], mw(len(copies) * part_entry[1] + stripe_entry[1])])
    lines += table(f"By level, the block being {len(copies)} partition copies and the stripe",
                   ["class", "copy_cells", "copy_mw", "stripe_cells", "stripe_mw", "block_cells", "block_mw"], rows)
    for title, units in ((f"LOGIC POWER BY UNIT, PARTITION COPY (each of {', '.join(PARTITIONS)}), mW", part_units),
                         ("LOGIC POWER BY UNIT, STRIPE, mW", stripe_units)):
        rows = []
        for unit, entries in sorted(units.items(), key=lambda item: -sum(power for _, power in item[1].values())):
            rows.append([unit, sum(cells for cells, _ in entries.values())] +
                        [mw(entries[name][1]) for name in CLASSES] + [mw(sum(power for _, power in entries.values()))])
        total = [sum(units[unit][name][1] for unit in units) for name in CLASSES]
        rows.append(["logic", sum(cells for entries in units.values() for cells, _ in entries.values())] +
                    [mw(value) for value in total] + [mw(sum(total))])
        lines += table(title, ["unit", "cells"] + CLASS_HEADERS + ["total"], rows)
    for level, report, classes, memories, copy_power, components in (
            ("partition", part_report, part_classes, part_memories, 0.0, part_components),
            ("top", top_report, stripe_classes, stripe_memories, len(copies) * part_signoff, top_components)):
        lines += table(f"SIGN-OFF'S FIGURES BESIDE THE CLASS SUMS, {level.upper()}",
                       ["figure", "signoff_mw", "classes_mw", "difference_mw", "classes"],
                       comparison(level, report, classes, memories, copy_power, components), text_columns=(0, 4))
    rows = [[name, mw(spec), mw(signoff), mw(signoff - spec)] for name, spec, signoff in block]
    rows.append(["block", mw(spec_total), mw(signoff_total), mw(signoff_total - spec_total)])
    rows.append(["sign-off's power_mw", "", mw(top_signoff), mw(top_signoff - spec_total)])
    rows.append(["memories' table power", "", "", mw(memory_table)])
    lines += table("BLOCK", ["part", "spec_mw", "signoff_mw", "difference_mw"], rows)
    lines.append(f"peak power at the specification's figures {spec_total:.2f} mW, "
                 f"1.25 times {1.25 * spec_total:.2f} mW; sign-off's {top_signoff:.2f} mW")
    lines.append(f"logic power {block_logic:.2f} mW (limit {arguments.logic_limit_mw:g} mW): "
                 f"{len(copies)} x {part_class_logic:.2f} mW partition copies, {stripe_class_logic:.2f} mW stripe")
    lines.append(f"memories' table power {memory_table:.2f} mW (reference {reference:.2f} mW, tolerance 1%): " +
                 ", ".join(f"{macro[2]} {macro[0]} {macro[5]:.2f} mW" for macro in macros) +
                 f"; with the specification's figures {memory_signoff:.2f} mW at sign-off's power")
    for failure in failures:
        lines.append(f"miss {failure}")
    lines.append("POWER BREAKDOWN " + ("FAIL" if failures else "PASS"))
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
