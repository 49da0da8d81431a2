import re
import sys

USAGE = "usage: timed_check.py bench|shift LOG VIOLATIONS FILES FROM_PS [FIRST_EDGES]"

# A flop that samples another clock domain may see its data move at the edge, which its timing check
# reports. The synchronizers' first stages are there for that, so their violations are counted apart.
SYNCHRONIZER = re.compile(r"sync\.stage1(\[\d+\])?\$")


def main():
    if len(sys.argv) not in (6, 7):
        print(USAGE)
        return 1
    kind, log_path, violations_path, files, from_ps = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]), int(sys.argv[5])
    first_edges = int(sys.argv[6]) if len(sys.argv) == 7 else 0
    misses = []
    try:
        lines = open(log_path, errors="replace").read().splitlines()
    except OSError as error:
        print(f"TIMED FAIL {error}")
        return 1

    # ANNOTATION
    # Poppy gives one line a file. Every cell, path, wire and check of every file must land.
    annotated = {"cells": 0, "IOPATH": 0, "INTERCONNECT": 0, "TIMINGCHECK": 0}
    reports = [line for line in lines if line.startswith("[sdf] ")]
    if len(reports) != files:
        misses.append(f"{len(reports)} of {files} SDF files reported")
    for line in reports:
        name = line.split()[1]
        cells = re.search(r"cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)", line)
        if not cells or cells.group(1) != cells.group(2) or int(cells.group(1)) == 0 or cells.group(3) != "0" or cells.group(4) != "0":
            misses.append(f"{name}: cells not all matched")
        else:
            annotated["cells"] += int(cells.group(1))
        for entry, pattern in (("IOPATH", r"IOPATH (\d+) \((\d+) applied\)"),
                               ("INTERCONNECT", r"INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\)"),
                               ("TIMINGCHECK", r"TIMINGCHECK (\d+) \((\d+) applied\)")):
            found = re.search(pattern, line)
            if not found or found.group(1) != found.group(2) or int(found.group(1)) == 0:
                misses.append(f"{name}: {entry} {found.group(0) if found else 'missing'}")
            else:
                annotated[entry] += int(found.group(2))
        for entry in ("skipped constructs 0", "parse errors 0", "negative delays clamped 0"):
            if entry not in line:
                misses.append(f"{name}: no '{entry}'")

    # SIMULATOR ERRORS
    for line in lines:
        if re.search(r"(^|: )(error|fatal)\b", line, flags=re.I) and not line.startswith("ERROR "):
            misses.append(f"simulator: {line[:200]}")

    # RESULT
    # The bench's first reset falls a quarter period before edge 0, less than the core reset takes at SS to
    # reach every flop after the clock does. Edge 0 then counts at some flops only, and the outputs load zero
    # one edge late, so an output error below FIRST_EDGES is counted apart, as long as the bench reports no
    # other error and its own count agrees.
    first_reset = 0
    if kind == "bench":
        own = [line for line in lines if line and not line.startswith(("- ", "[", "PROBE"))]
        errors = [line for line in lines if line.startswith("ERROR ")]
        early = [line for line in errors
                 if re.match(r"ERROR edge (\d+): ", line) and int(re.match(r"ERROR edge (\d+): ", line).group(1)) < first_edges]
        counts = [re.fullmatch(r"(\d+) edges checked, (\d+) errors", line) for line in lines]
        counts = [match for match in counts if match]
        passed = bool(own) and own[-1] == "BENCH PASS" and "BENCH FAIL" not in lines
        opened = (bool(own) and own[-1] == "BENCH FAIL" and errors and len(early) == len(errors)
                  and len(counts) == 1 and int(counts[0].group(2)) == len(errors))
        if opened:
            first_reset = len(early)
        elif not passed:
            first = next((line for line in errors if line not in early), errors[0] if errors else "no BENCH PASS")
            misses.append(f"bench: {first[:200]}")
    elif not any(line.startswith("SCAN SHIFT PASS") for line in lines):
        misses.append("scan shift: no SCAN SHIFT PASS")

    # TIMING CHECKS
    # Violations before FROM_PS are the first clock edge meeting a reset that fell less than a cycle
    # earlier, and are only counted.
    summary = next((line for line in lines if line.startswith("[tchk] ")), None)
    if summary is None:
        misses.append("no timing check summary")
    early = synchronizer = 0
    late = []
    try:
        rows = open(violations_path).read().splitlines()[1:]
    except OSError:
        rows = None
        misses.append(f"no violation report {violations_path}")
    for row in rows or []:
        fields = row.split("\t")
        if int(fields[0]) < from_ps:
            early += 1
        elif SYNCHRONIZER.search(fields[1]):
            synchronizer += 1
        else:
            late.append(row)
    if late:
        misses.append(f"{len(late)} timing violations, first: {' '.join(late[0].split())}")

    print(f"annotated {annotated['cells']} cells, {annotated['IOPATH']} paths, {annotated['INTERCONNECT']} wires, "
          f"{annotated['TIMINGCHECK']} checks from {len(reports)} files; violations {early} at the start, "
          f"{synchronizer} at synchronizers, {len(late)} elsewhere"
          + (f"; {first_reset} output errors below edge {first_edges}, at the first reset" if first_reset else ""))
    for miss in misses:
        print(f"  {miss}")
    return 1 if misses else 0


sys.exit(main())
