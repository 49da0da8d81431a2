import argparse
import glob
import json
import os
import subprocess
import sys

parser = argparse.ArgumentParser(description="Point a patched copy's design files at the copy and write its cases again.")
parser.add_argument("--source", required=True)
parser.add_argument("--root", required=True)
parser.add_argument("--cases", nargs="*", default=[], help="cases to write (default: every case the copy holds)")
parser.add_argument("--new-cases", nargs="*", default=[], help="cases that the patch adds, written besides")
arguments = parser.parse_args()

source = os.path.relpath(os.path.abspath(arguments.source), os.path.abspath(arguments.root))
if source.startswith(".."):
    sys.exit(f"the copy {arguments.source} is not inside {arguments.root}")


def moved(path):
    return os.path.join(source, path)


# DESIGN FILES
for name in ("pnc_top.json", "pnc_part.json"):
    path = os.path.join(arguments.source, "designs", name)
    design = json.load(open(path))
    design["files"] = [moved(file) for file in design["files"]]
    design["inc"] = [moved(folder) for folder in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(file) for file in bench["files"]]
    bench["inc"] = [moved(folder) for folder in bench["inc"]]
    bench["data"] = [moved(folder) for folder in bench["data"]]
    bench["plusargs"] = [f"{run} +case_root={moved('tests/cases')}" for run in bench["plusargs"]]
    for file in design["files"] + bench["files"]:
        if not os.path.isfile(os.path.join(arguments.root, file)):
            sys.exit(f"{name} names {file}, which the copy lacks")
    json.dump(design, open(path, "w"), indent=2)
    print(f"{path}: {len(design['files'])} RTL files, {len(bench['plusargs'])} runs")

# CASES
# The clamp changes the outputs of more than one case, so by default the
# patched generator writes again every case that the copy holds.
cases = arguments.cases or sorted(os.path.basename(os.path.dirname(path)) for path in
                                  glob.glob(os.path.join(arguments.source, "tests", "cases", "*", "stimulus.txt")))
if not cases:
    sys.exit(f"no cases in {arguments.source}")
cases += [case for case in arguments.new_cases if case not in cases]
subprocess.run([sys.executable, "model/generate_cases.py", *cases], cwd=arguments.source, check=True)
for case in arguments.new_cases:
    if not os.path.isfile(os.path.join(arguments.source, "tests", "cases", case, "stimulus.txt")):
        sys.exit(f"the generator wrote no case {case}")
