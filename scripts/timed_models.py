import glob
import os
import re
import sys

USAGE = "usage: timed_models.py OUT_FILE NETLIST... (PLATFORM_DIR set)"
FLAVOURS = ("L", "SL")


def fail(text):
    print(f"TIMED MODELS FAIL {text}")
    sys.exit(1)


# KIT MODELS
# The kit ships models of its RVT cells only, with specify paths and timing checks. The netlists use the
# LVT and SLVT cells of the same names, so each module is written once for each flavour, and every
# primitive once.
def read_kit(platform):
    paths = sorted(glob.glob(f"{platform}/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v"))
    if not paths:
        fail(f"no cell models under {platform}/verilog/stdcell")
    primitives = {}
    modules = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^primitive\s+(\w+)\b(.*?)^endprimitive", text, flags=re.M | re.S):
            primitives.setdefault(name, f"primitive {name}{body}endprimitive\n")
        for name, body in re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b(.*?)^endmodule", text, flags=re.M | re.S):
            modules[name] = body
    return primitives, modules


# CELLS IN USE
def used_cells(netlists):
    cells = {}
    for path in netlists:
        try:
            text = open(path).read()
        except OSError as error:
            fail(error)
        for name, flavour in re.findall(r"^\s*(\w+)_ASAP7_75t_(\w+)\s", text, flags=re.M):
            cells.setdefault(flavour, set()).add(name)
    return cells


def main():
    if len(sys.argv) < 3:
        fail(USAGE)
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        fail("PLATFORM_DIR is not set")
    out, netlists = sys.argv[1], sys.argv[2:]
    primitives, modules = read_kit(platform)
    used = used_cells(netlists)
    if not used:
        fail("no kit cell in the netlists")
    unknown = sorted(set(used) - set(FLAVOURS))
    if unknown:
        fail(f"cells of flavours {', '.join(unknown)}, which no model is written for")
    missing = sorted(f"{name}_ASAP7_75t_{flavour}" for flavour in used for name in used[flavour] if name not in modules)
    if missing:
        fail(f"no kit model for {len(missing)} cells, such as {', '.join(missing[:5])}")

    # The kit's models resolve 10 ps. The copy resolves 1 ps, the bench's precision, so that the delays
    # from the SDF file are not rounded to 10 ps.
    with open(out, "w") as models:
        models.write("`timescale 1ns/1ps\n")
        models.write("".join(primitives[name] for name in sorted(primitives)))
        for flavour in FLAVOURS:
            for name in sorted(used.get(flavour, ())):
                models.write(f"`celldefine\nmodule {name}_ASAP7_75t_{flavour}{modules[name]}endmodule\n`endcelldefine\n")
    count = sum(len(names) for names in used.values())
    print(f"timed models: {count} cells ({', '.join(f'{len(used[f])} {f}' for f in FLAVOURS if f in used)}), "
          f"{len(primitives)} primitives, in {out}")


main()
