"""Manifest of the hand-off views, with the commit and the runs that they come from.

Every file in the views folder is listed with its level, kind, corner or mode, size and sha256. Each
level must hold its full set of views, none of them empty, and no file of a kind the manifest does not
know. Both sign-off runs must have passed, and every layout and view file that a sign-off run recorded
as its input must still be the file it judged: the manifest checks each given source against the
sha256 in that run's report. A release built by an ECO names its change, with the sha256 of the
patch. The manifest names the earlier release's views that these were compared with, and that
comparison must have passed.
"""
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

LEVELS = ["pnc_top", "pnc_part"]
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ["func", "shift"]
PLAN = {"pnc_top_grid_plan.rst": ("grid plan", "tables"), "pnc_top_bumps.csv": ("grid plan", "bumps")}


def kind_of(level, name):
    """Kind and corner or mode of a view, from its name, or None for a name the hand-off does not use."""
    if name in PLAN and level == "pnc_top":
        return PLAN[name]
    patterns = [
        (rf"{level}\.gds", lambda found: ("GDS", "")),
        (rf"{level}\.lef", lambda found: ("LEF abstract", "")),
        (rf"{level}\.v", lambda found: ("netlist", "")),
        (rf"{level}_({'|'.join(CORNERS)})\.lib", lambda found: ("Liberty", found.group(1))),
        (rf"{level}_({'|'.join(MODES)})_({'|'.join(CORNERS)})\.lib",
         lambda found: ("Liberty", f"{found.group(2)} {found.group(1)}")),
        (rf"{level}_({'|'.join(CORNERS)})\.spef",
         lambda found: ("SPEF", f"{found.group(1)} ({CORNERS[found.group(1)]} extraction)")),
        (rf"{level}_({'|'.join(MODES)})\.sdc", lambda found: ("SDC", found.group(1))),
    ]
    for pattern, describe in patterns:
        found = re.fullmatch(pattern, name)
        if found:
            return describe(found)
    return None


def required(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS] + [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    if level == "pnc_top":
        names += list(PLAN) + [f"{level}_shift_{corner}.lib" for corner in CORNERS]
    return names


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout


def relative(path):
    return os.path.relpath(os.path.abspath(path), os.getcwd())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--top-results", required=True, help="the top's flow results folder")
    parser.add_argument("--part-results", required=True, help="the partition's flow results folder")
    parser.add_argument("--part-views", required=True, help="the partition views that the top was built with")
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--part-signoff", required=True)
    parser.add_argument("--source", action="append", default=[], help="a file that the views were made from")
    parser.add_argument("--currents", required=True, help="the bump currents that the grid plan gives")
    parser.add_argument("--eco", action="append", default=[],
                        help="a patch of the ECOs that the top's results come from, once for each in order")
    parser.add_argument("--reference", help="the earlier release's views that these were compared with")
    parser.add_argument("--reference-compare", help="the report of that comparison")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    failures = []

    # RUNS
    recorded = {}
    verdicts = {}
    run_names = {}
    for label, folder in (("top", arguments.top_signoff), ("partition", arguments.part_signoff)):
        try:
            report = json.loads((Path(folder) / "report.json").read_text())
        except (OSError, ValueError) as error:
            print(f"FAIL no sign-off report for the {label}: {error}")
            return 1
        verdicts[label] = report.get("verdict", "none")
        run_names[label] = report.get("name", "unnamed")
        if verdicts[label] != "PASS":
            failures.append(f"the {label}'s sign-off in {relative(folder)} gives {verdicts[label]}")
        for path, digest in report.get("inputs", {}).items():
            recorded.setdefault(path, []).append((label, digest))
    try:
        commit = git("rev-parse", "HEAD").strip()
        changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"FAIL no commit: {error}")
        return 1

    # SOURCES
    if Path(arguments.currents).is_file():
        currents = f"sha256 {sha256(arguments.currents)}"
    else:
        currents = "missing"
        failures.append(f"no bump currents in {relative(arguments.currents)}")
    sources = []
    for source in arguments.source:
        name = relative(source)
        if not Path(source).is_file() or Path(source).stat().st_size == 0:
            failures.append(f"source {name} is missing or empty")
            continue
        digest = sha256(source)
        runs = recorded.get(name, [])
        if not runs:
            failures.append(f"source {name} is not an input of either sign-off run")
            state = "not signed off"
        elif any(value != digest for _, value in runs):
            failures.append(f"source {name} has changed since the {runs[0][0]}'s sign-off")
            state = f"changed since the {runs[0][0]}'s sign-off"
        else:
            state = "as signed off (" + " and ".join(label for label, _ in runs) + ")"
        sources.append((name, digest, state))

    # ECO AND RELEASE
    ecos = []
    for patch in arguments.eco:
        if Path(patch).is_file():
            ecos.append(f"{relative(patch)} (sha256 {sha256(patch)})")
        else:
            failures.append(f"no ECO patch {relative(patch)}")
            ecos.append(f"{relative(patch)} (missing)")
    comparison = None
    if arguments.reference:
        try:
            verdict = Path(arguments.reference_compare).read_text().strip().splitlines()[-1]
        except (OSError, IndexError, TypeError):
            verdict = "no comparison report"
        if not Path(arguments.reference).is_dir():
            failures.append(f"no reference views in {relative(arguments.reference)}")
        if not verdict.startswith("RELEASE COMPARE PASS"):
            failures.append(f"the comparison with {relative(arguments.reference)} gives {verdict}")
        comparison = f"{relative(arguments.reference)} ({verdict})"

    # VIEWS
    views = Path(arguments.views)
    rows = []
    spef = {}
    for level in LEVELS:
        folder = views / level
        present = sorted(path.name for path in folder.iterdir()) if folder.is_dir() else []
        for name in required(level):
            if name not in present:
                failures.append(f"{level}/{name} is missing")
        for name in present:
            path = folder / name
            kind = kind_of(level, name)
            if kind is None or not path.is_file():
                failures.append(f"{level}/{name} is not a hand-off view")
                continue
            size = path.stat().st_size
            if size == 0:
                failures.append(f"{level}/{name} is empty")
            digest = sha256(path)
            if kind[0] == "SPEF":
                spef.setdefault(level, set()).add(digest)
            rows.append((f"{level}/{name}", level, kind[0], kind[1], size, digest))
    for entry in sorted(views.iterdir()) if views.is_dir() else []:
        if entry.name not in LEVELS and entry.name != Path(arguments.out).name:
            failures.append(f"{entry.name} is not a hand-off view")
    if not rows:
        failures.append(f"no views in {views}")

    # MANIFEST
    lines = [
        "Mauritius-PNC hand-off views",
        "",
        f"commit              {commit}" + (f", tree dirty ({len(changed)} files changed or new)" if changed else
                                               ", tree clean"),
    ]
    for eco in ecos:
        lines.append(f"top ECO             {eco}")
    lines += [
        f"top flow results    {relative(arguments.top_results)}",
        f"top sign-off        {relative(arguments.top_signoff)} (run {run_names['top']}, {verdicts['top']})",
    ]
    if comparison:
        lines.append(f"compared with       {comparison}")
    lines += [
        f"partition results   {relative(arguments.part_results)}",
        f"partition views     {relative(arguments.part_views)} (as the top was built and signed off with)",
        f"partition sign-off  {relative(arguments.part_signoff)} (run {run_names['partition']}, "
        f"{verdicts['partition']})",
        f"bump currents       {relative(arguments.currents)} ({currents})",
        "",
    ]
    for level, digests in sorted(spef.items()):
        if len(digests) == 1:
            lines.append(f"{level}: the kit's extraction rules give the same RC at SS, TT and FF, so its three SPEF "
                         "files are one extraction.")
        else:
            lines.append(f"{level}: its SPEF files differ by corner.")
    lines.append("")
    header = ("file", "level", "kind", "corner or mode", "bytes", "sha256")
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(5)]
    lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)) + "  " + header[5])
    for row in rows:
        cells = [str(cell).ljust(width) if index != 4 else str(cell).rjust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells) + "  " + row[5])
    lines += ["", "sources"]
    for name, digest, state in sources:
        lines.append(f"{name}  {digest}  {state}")
    for failure in failures:
        lines.append(f"miss {failure}")
    lines.append("VIEWS " + ("FAIL" if failures else "PASS"))
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
