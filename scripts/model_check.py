"""Compares a block's Liberty model with the flat timing of its routed netlist, port by port.

scripts/model_check.tcl times the same constraints twice for each level, mode and corner: once on the
routed netlist with its sign-off extraction, once on a wrapper around one instance of the model. This
script writes that wrapper from the netlist's ports, and compares the two port tables. The difference
is the model's slack less the flat slack. A positive one is optimism: the model promises slack that the
layout lacks, for setup by a later check or an earlier output, for hold by an earlier check or a later
output. A path that the flat netlist times and the model leaves untimed counts as optimism too.
"""
import argparse
import re
import sys
from pathlib import Path

LEVELS = ["pnc_top", "pnc_part"]
MODES = ["func", "shift"]
HEADER = ["direction", "port", "kind", "slack_ps", "clock", "inner"]
ARCS = {("from", "max"): "setup", ("from", "min"): "hold", ("to", "max"): "output max",
        ("to", "min"): "output min"}

# PORT GROUPS
# As the constraints group the ports. A port that falls in none fails the check.
GROUPS = {
    "pnc_top": [
        ("stream inputs", "din_data din_valid din_frame"),
        ("APB inputs", "psel penable pwrite paddr pwdata"),
        ("resets", "rst_n presetn"),
        ("test controls", "scan_en test_mode"),
        ("scan inputs", "scan_in"),
        ("stream outputs", "dout_data dout_valid dout_frame"),
        ("APB outputs", "prdata pready pslverr"),
        ("scan outputs", "scan_out"),
    ],
    "pnc_part": [
        ("west data", "din_data"),
        ("stripe inputs", "din_valid din_frame srf_point srf_index srf_valid cfg_pilot cfg_bypass rst_n"),
        ("test controls", "scan_en test_mode"),
        ("scan inputs", "scan_in"),
        ("east data", "dout_data"),
        ("stripe outputs", "pil_phasor pil_valid sts_parity_count"),
        ("scan outputs", "scan_out"),
    ],
}


def group_of(level, port):
    base = port.split("[")[0]
    for name, members in GROUPS[level]:
        if base in members.split():
            return name
    return None


# WRAPPER


def read_ports(netlist, module):
    """The (direction, range, name) of each port of the module, in declaration order."""
    text = Path(netlist).read_text()
    start = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"{netlist}: no module {module}")
    end = text.find("endmodule", start.end())
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^;]+);", text[start.end():end], re.M):
        direction, bits, names = match.groups()
        for name in names.split(","):
            ports.append((direction, (bits or "").strip(), name.strip()))
    if not ports:
        raise SystemExit(f"{netlist}: module {module} declares no ports")
    return ports


def write_wrapper(arguments):
    ports = read_ports(arguments.netlist, arguments.module)
    lines = [f"module {arguments.module}_wrapper ({', '.join(name for _, _, name in ports)});"]
    for direction, bits, name in ports:
        lines.append(f"  {direction} {bits + ' ' if bits else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines.append(f"  {arguments.module} u_model (\n    {connections});")
    lines.append("endmodule")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"{arguments.out}: {len(ports)} port declarations")
    return 0


# COMPARISON


def read_table(path):
    """{(direction, port, kind): (slack or None, clock, inner)} of one session's port table."""
    if not path.exists():
        raise ValueError(f"no port table {path.name}, see {path.with_suffix('.log').name}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise ValueError(f"{path}: no port table header")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or (fields[0], fields[2]) not in ARCS:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        slack = None if fields[3] == "none" else float(fields[3])
        rows[(fields[0], fields[1], fields[2])] = (slack, fields[4], fields[5])
    if not rows:
        raise ValueError(f"{path}: empty port table")
    if all(slack is None for slack, _, _ in rows.values()):
        raise ValueError(f"{path}: no port has a timed path")
    return rows


def compare(arguments):
    folder = Path(arguments.folder)
    limit = arguments.limit
    failures = []
    worst = {}
    missing = {}
    untimed = {}
    extra = {}
    for level in LEVELS:
        for mode in MODES:
            for corner in arguments.corners:
                session = (level, mode, corner)
                try:
                    flat = read_table(folder / f"{level}_flat_{mode}_{corner}.tsv")
                    model = read_table(folder / f"{level}_model_{mode}_{corner}.tsv")
                except (OSError, ValueError) as error:
                    failures.append(f"{' '.join(session)}: {error}")
                    continue
                if set(flat) != set(model):
                    failures.append(f"{' '.join(session)}: the two views have different ports")
                    continue
                for key in sorted(flat):
                    direction, port, kind = key
                    group = group_of(level, port)
                    if group is None:
                        failures.append(f"{' '.join(session)}: port {port} is in no group")
                        continue
                    arc = ARCS[(direction, kind)]
                    name = f"{port.split('[')[0]} {arc}"
                    flat_slack, _, inner = flat[key]
                    model_slack = model[key][0]
                    if flat_slack is None and model_slack is None:
                        counts = untimed.setdefault(session, {})
                        counts[name] = counts.get(name, 0) + 1
                    elif model_slack is None:
                        missing.setdefault((level, group, arc, mode, corner), []).append(port)
                    elif flat_slack is None:
                        extra.setdefault(session, set()).add(name)
                    else:
                        difference = model_slack - flat_slack
                        record = worst.setdefault((level, group, arc, mode, corner), {"ports": 0, "over": 0})
                        record["ports"] += 1
                        record["over"] += difference > limit
                        if difference > record.get("optimistic", (float("-inf"),))[0]:
                            record["optimistic"] = (difference, port, inner)
                        if difference < record.get("pessimistic", (float("inf"),))[0]:
                            record["pessimistic"] = (difference, port, inner)

    # REPORT
    lines = [f"Model slack less flat slack in ps by arc group; over {limit:g} ps optimistic fails",
             "\t".join(["level", "group", "arc", "mode", "corner", "ports", "most_optimistic", "port",
                        "flat_point", "most_pessimistic", "port", "flat_point"])]
    for key in sorted(worst):
        record = worst[key]
        high, high_port, inner = record["optimistic"]
        low, low_port, low_inner = record["pessimistic"]
        lines.append("\t".join(list(key) + [str(record["ports"]), f"{high:.2f}", high_port, inner, f"{low:.2f}",
                                            low_port, low_inner]))
        if record["over"]:
            failures.append(f"{' '.join(key)}: {record['over']} of {record['ports']} ports over {limit:g} ps "
                            f"optimistic, worst {high:.1f} ps at {high_port} ({inner})")
    for key, ports in sorted(missing.items()):
        failures.append(f"{' '.join(key)}: {len(ports)} ports timed flat and left untimed by the model, "
                        f"as {ports[0]}")
    for key in sorted(untimed):
        counts = untimed[key]
        lines.append(f"untimed in both, {' '.join(key)}: {', '.join(f'{name} ({counts[name]})' for name in sorted(counts))}")
    for key in sorted(extra):
        lines.append(f"timed by the model alone, {' '.join(key)}: {', '.join(sorted(extra[key]))}")
    if not worst:
        failures.append("no arc was compared")
    lines += [f"miss {failure}" for failure in failures]
    lines.append("MODEL CHECK " + ("FAIL" if failures else "PASS"))
    report = "\n".join(lines) + "\n"
    Path(arguments.report).write_text(report)
    print(report, end="")
    return 1 if failures else 0


# BAD INPUT


def quicken(arguments):
    """A copy of a Liberty model with the output arcs of one pin made faster by a fixed amount."""
    text = Path(arguments.lib).read_text()
    start = text.find(f'pin("{arguments.pin}")')
    if start < 0:
        raise SystemExit(f"{arguments.lib}: no pin {arguments.pin}")
    end = text.find("\n    }\n", start)
    block = text[start:end]

    def faster(match):
        values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) - arguments.ps:g}",
                        match.group(2))
        return match.group(1) + values

    changed, count = re.subn(r"((?:cell_rise|cell_fall)\(\w+\) \{\s*values\()([^;]*)", faster, block)
    if count == 0:
        raise SystemExit(f"{arguments.lib}: pin {arguments.pin} has no output arc")
    Path(arguments.out).write_text(text[:start] + changed + text[end:])
    print(f"{arguments.out}: {count} tables of {arguments.pin} {arguments.ps:g} ps faster")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="a wrapper around one instance of the model")
    wrapper.add_argument("netlist")
    wrapper.add_argument("module")
    wrapper.add_argument("out")
    wrapper.set_defaults(run=write_wrapper)
    check = commands.add_parser("compare", help="compare the port tables of both views")
    check.add_argument("folder")
    check.add_argument("--corners", nargs="+", default=["SS", "FF"])
    check.add_argument("--limit", type=float, default=5.0)
    check.add_argument("--report", required=True)
    check.set_defaults(run=compare)
    bad = commands.add_parser("quicken", help="a model copy with one pin's output arcs made faster")
    bad.add_argument("lib")
    bad.add_argument("pin")
    bad.add_argument("ps", type=float)
    bad.add_argument("out")
    bad.set_defaults(run=quicken)
    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
