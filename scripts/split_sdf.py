import re
import sys

USAGE = "usage: split_sdf.py BLOCK_SDF OUT_DIR"
COPY = re.compile(r"^(u_part\d+)/")


def fail(text):
    print(f"SPLIT SDF FAIL {text}")
    sys.exit(1)


# The block's file holds every cell of the top and of the four partition copies, with names below the
# top. Each copy's cells and the wires inside it go to a file of its own, named from the copy, so that
# the simulator annotates each copy at its own scope. Wires that cross a copy's pins stay in the top's.
def copy_of(name):
    found = COPY.match(name)
    return found.group(1) if found else None


def main():
    if len(sys.argv) != 3:
        fail(USAGE)
    source, out_dir = sys.argv[1:]
    try:
        lines = open(source).read().split("\n")
    except OSError as error:
        fail(error)

    # HEADER
    start = next((index for index, line in enumerate(lines) if line == " (CELL"), None)
    if start is None:
        fail(f"no cell in {source}")
    header = lines[:start]
    if not any(line == ' (DESIGN "pnc_top")' for line in header):
        fail(f"{source} is not the top's")

    # CELLS
    cells = {"top": [], }
    wires = {"top": []}
    counts = {}
    block = []
    for line in lines[start:]:
        if line in (")", ""):
            continue
        block.append(line)
        if line != " )":
            continue
        instance = next((entry for entry in block if entry.startswith("  (INSTANCE")), None)
        if instance is None:
            fail(f"a cell without an instance line in {source}")
        name = instance[len("  (INSTANCE"):-1].strip()
        if name == "":
            for entry in block:
                if entry.lstrip().startswith("(INTERCONNECT"):
                    driver, load = entry.split()[1:3]
                    owner = copy_of(driver)
                    if owner and owner == copy_of(load):
                        entry = entry.replace(f" {owner}/", " ")
                    else:
                        owner = "top"
                    wires.setdefault(owner, []).append(entry)
        else:
            owner = copy_of(name) or "top"
            if owner != "top":
                block = [entry.replace(f"(INSTANCE {owner}/", "(INSTANCE ", 1) for entry in block]
            cells.setdefault(owner, []).extend(block)
            counts[owner] = counts.get(owner, 0) + 1
        block = []
    if block:
        fail(f"{source} ends inside a cell")

    # FILES
    for owner in sorted(set(cells) | set(wires)):
        design = "pnc_top" if owner == "top" else "pnc_part"
        text = [line.replace('"pnc_top"', f'"{design}"') if line.startswith(" (DESIGN") else line for line in header]
        text += [" (CELL", f'  (CELLTYPE "{design}")', "  (INSTANCE)", "  (DELAY", "   (ABSOLUTE"]
        text += wires.get(owner, []) + ["   )", "  )", " )"]
        text += cells.get(owner, []) + [")", ""]
        open(f"{out_dir}/{owner}.sdf", "w").write("\n".join(text))
        print(f"{owner}: {counts.get(owner, 0)} cells, {len(wires.get(owner, []))} wires")


main()
