"""Instances of the routed block by level, and each level's SLVT share against its limit.

Counts each level's final DEF without fill and decap cells, and the block as four partition copies
plus the top level. Spare cells count as instances and are listed by kind; scan flops leave them out.
SLVT is held to SLVT_LIMIT percent of each level's instances. A DEF that names a
master with no LEF, or a level with no instances, fails.
"""
import argparse
import re
import sys
from pathlib import Path

SLVT_LIMIT = 32.0
SPARE_PREFIX = "spare_group"
COPIES = 4


def masters(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*MACRO\s+(\S+)", Path(path).read_text(), re.M))
    return names


def count(def_path, known):
    text = Path(def_path).read_text()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        raise SystemExit(f"{def_path}: no COMPONENTS section")
    totals = {"instances": 0, "fill": 0, "slvt": 0, "taps": 0, "scan_flops": 0, "macros": 0, "spares": 0,
              "spare_kinds": {}}
    unknown = set()
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M):
        if master.startswith(("FILLER", "DECAP")):
            totals["fill"] += 1
            continue
        totals["instances"] += 1
        if master not in known:
            unknown.add(master)
        if master.endswith("_ASAP7_75t_SL"):
            totals["slvt"] += 1
        if master.startswith("TAPCELL"):
            totals["taps"] += 1
        if name.startswith(SPARE_PREFIX):
            totals["spares"] += 1
            kind = master.split("_ASAP7")[0]
            totals["spare_kinds"][kind] = totals["spare_kinds"].get(kind, 0) + 1
        elif master.startswith("SDF"):
            totals["scan_flops"] += 1
        if master.startswith(("fakeram", "fakeregfile", "pnc_part")):
            totals["macros"] += 1
    if unknown:
        raise SystemExit(f"{def_path}: masters with no LEF: {', '.join(sorted(unknown))}")
    if totals["instances"] == 0:
        raise SystemExit(f"{def_path}: no instances")
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    known = masters(arguments.lef)
    levels = {"pnc_part": count(arguments.part_def, known), "pnc_top": count(arguments.top_def, known)}
    lines = ["level instances fill taps macros scan_flops slvt slvt_pct spares"]
    failures = []
    for level, totals in levels.items():
        share = 100.0 * totals["slvt"] / totals["instances"]
        lines.append(f"{level} {totals['instances']} {totals['fill']} {totals['taps']} {totals['macros']} "
                     f"{totals['scan_flops']} {totals['slvt']} {share:.2f} {totals['spares']}")
        if share > SLVT_LIMIT:
            failures.append(f"{level}: SLVT {share:.2f}% of instances, over {SLVT_LIMIT:g}%")
    for level, totals in levels.items():
        kinds = " ".join(f"{kind} {number}" for kind, number in sorted(totals["spare_kinds"].items()))
        lines.append(f"spares {level}: {kinds or 'none'}")
    block = COPIES * levels["pnc_part"]["instances"] + levels["pnc_top"]["instances"] - COPIES
    lines.append(f"block {block} instances without fill: {COPIES} partition copies and the top level's own")
    for failure in failures:
        lines.append(f"miss {failure}")
    lines.append("INSTANCE COUNT " + ("FAIL" if failures else "PASS"))
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
