import argparse
import glob
import os
import re
import subprocess
import sys

PARTITION = "pnc_part"
SPARE_PREFIX = "spare_group"
CHAINS = {"pnc_part": 4, "pnc_top": 20}
PARTITION_INSTANCES = 4
STRIPE_CHAINS = range(PARTITION_INSTANCES * CHAINS[PARTITION], CHAINS["pnc_top"])
EXTRA_CYCLES = 64

# Project models of the cells that Liberty leaves without a function, and of the macros.
MODELS = ["tb/models/ICGx1_ASAP7_75t_L.sv", "tb/pnc_fault_pkg.sv", "tb/models/fakeram7_256x34.sv",
          "tb/models/fakeregfile_32x46.sv"]

# Ports of each level in shift: every chain shifts, nothing else moves.
HOLDS = {
    "pnc_part": ".rst_n (1'b1), .din_data ('0), .din_valid (1'b0), .din_frame (1'b0), .dout_data (), "
                ".pil_phasor (), .pil_valid (), .srf_point ('0), .srf_index ('0), .srf_valid (1'b0), "
                ".cfg_pilot ('0), .cfg_bypass (1'b0), .sts_parity_count ()",
    "pnc_top": ".rst_n (1'b1), .din_data ('0), .din_valid (1'b0), .din_frame (1'b0), .dout_data (), "
               ".dout_valid (), .dout_frame (), .pclk (1'b0), .presetn (1'b1), .psel (1'b0), "
               ".penable (1'b0), .pwrite (1'b0), .paddr ('0), .pwdata ('0), .prdata (), .pready (), "
               ".pslverr ()",
}


def fail(text):
    print(f"SCAN SHIFT FAIL {text}")
    sys.exit(1)


# NETLIST
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(error)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", text, flags=re.M)
    if not modules:
        fail(f"no module in {path}")
    top = modules[-1]
    start = text.rfind(f"module {top}")
    body = text[start:text.index("endmodule", start)]

    instances = []
    aliases = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        assign = re.match(r"^assign (\S+(?: )?) = (\S+(?: )?)$", statement)
        if assign:
            aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        found = re.match(r"^([A-Za-z_][\w$]*) (\\\S+ |[A-Za-z_][\w$\[\]\.]*) ?\((.*)\)$", statement)
        if not found or found.group(1) in ("input", "output", "wire", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^(){}]*)\)", found.group(3)):
            pins[pin] = net_name(net)
        # A bus pin joined to a concatenation gives one entry a bit, the last net as bit 0.
        for pin, nets in re.findall(r"\.(\w+)\(\{([^{}]*)\}\)", found.group(3)):
            bits = [net_name(net) for net in nets.split(",")]
            for index, net in enumerate(reversed(bits)):
                pins[f"{pin}[{index}]"] = net
        instances.append((found.group(1), found.group(2).strip(), pins))
    return top, instances, aliases


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def taken_spares():
    names = set()
    for path in os.environ.get("SPARES_TAKEN", "").split():
        try:
            names |= {line.split()[0] for line in open(path) if line.strip()}
        except OSError as error:
            fail(error)
    return names


def trace_chains(instances, aliases, chain_count, segments=None):
    """Chains of (length, inversion, taken spare flops) from scan_in[c] to scan_out[c]. A partition
    instance stands in for its own chains, which `segments` gives in the same form."""
    segments = segments or []
    taken = taken_spares()
    drivers = {}
    sinks = {}
    spare_flops = {}
    for cell, name, pins in instances:
        if cell.startswith("SDFH"):
            if pins.get("QN"):
                drivers[pins["QN"]] = ("flop", name)
            sinks[name] = pins.get("SI", "")
            if name.startswith(SPARE_PREFIX):
                spare_flops[name] = pins
        elif cell == PARTITION:
            if not segments:
                fail(f"{name} is a partition, but no partition netlist was given")
            for chain in range(len(segments)):
                drivers[pins.get(f"scan_out[{chain}]", "")] = ("segment", f"{name}/{chain}")
                sinks[f"{name}/{chain}"] = pins.get(f"scan_in[{chain}]", "")
        elif re.match(r"^(BUF|HB|INV|CKINV)", cell):
            kind = "buffer" if cell.startswith(("BUF", "HB")) else "inverter"
            drivers[pins.get("Y", "")] = (kind, pins.get("A", ""))
    for target, source in aliases.items():
        drivers[target] = ("buffer", source)

    # Walks back from a net through buffers and inverters to a flop, a partition or a scan input.
    def source_of(net):
        inverted = 0
        for _ in range(64):
            match = re.match(r"^scan_in\[(\d+)\]$", net)
            if match:
                return ("port", int(match.group(1))), inverted
            if net not in drivers:
                return None, inverted
            kind, what = drivers[net]
            if kind == "flop":
                return ("flop", what), inverted + 1
            if kind == "segment":
                return ("segment", what), inverted + segments[int(what.split("/")[1])][1]
            if kind == "inverter":
                inverted += 1
            net = what
        return None, inverted

    def segment(node):
        return segments[int(node[1].split("/")[1])] if node[0] == "segment" else None

    def weight(node):
        return segment(node)[0] if node[0] == "segment" else 1

    def spares_in(node):
        return segment(node)[2] if node[0] == "segment" else int(node[1] in spare_flops)

    # A spare flop whose scan input traces nowhere is taken to be off the chains, and must be tied.
    following = {}
    for name, net in sinks.items():
        source, inverted = source_of(net)
        if source is None and name in spare_flops:
            continue
        if source is None:
            fail(f"the scan input of {name} traces to no flop, partition or scan_in")
        if source in following:
            fail(f"{source[1]} feeds the scan inputs of {following[source][0][1]} and {name}")
        node = ("segment", name) if "/" in name else ("flop", name)
        following[source] = (node, inverted)

    chains = []
    on_chain = {}
    for chain in range(chain_count):
        end, end_inverted = source_of(f"scan_out[{chain}]")
        if end is None or end[0] not in ("flop", "segment"):
            fail(f"scan_out[{chain}] is driven by no scan flop or partition")
        node = ("port", chain)
        length = 0
        inverted = 0
        spares = 0
        while node != end:
            if node not in following:
                fail(f"chain {chain} stops after {length} flops at {node[1]}")
            following_node, hop = following[node]
            if following_node[1] in on_chain:
                fail(f"chain {chain} runs into {following_node[1]} a second time")
            on_chain[following_node[1]] = chain
            inverted += hop
            length += weight(following_node)
            spares += spares_in(following_node)
            node = following_node
        inverted += end_inverted
        chains.append((length, inverted % 2, spares))

    # SPARE FLOPS
    low_nets = {pins.get("L", "") for cell, _, pins in instances if cell.startswith("TIELO")}
    tied = 0
    for name, pins in spare_flops.items():
        if name in on_chain:
            if name not in taken:
                fail(f"spare flop {name} is on chain {on_chain[name]}, and SPARES_TAKEN does not name it")
            continue
        for pin in ("CLK", "D", "SE", "SI"):
            if pins.get(pin, "") not in low_nets:
                fail(f"spare flop {name} is on no chain and has {pin} on {pins.get(pin, 'nothing')}, "
                     f"not on a tie-low net")
        tied += 1
    missing = sorted(name for name in sinks if name not in on_chain and name not in spare_flops)
    if missing:
        fail(f"{len(missing)} of {len(sinks) - tied} scan flops and partition chains are on no chain, "
             f"{missing[0]} first")
    return chains, tied, sorted(name for name in spare_flops if name in on_chain)


# CELL MODELS
def write_cells(out_dir):
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        fail("PLATFORM_DIR is not set")
    libraries = []
    for flavour in ("LVT", "SLVT"):
        for path in sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_{flavour}_SS_nldm_*.lib*")):
            if "FAKE" not in path:
                libraries.append(path)
    if not libraries:
        fail(f"no Liberty files under {platform}")
    cells = f"{out_dir}/cells.v"
    script = f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {cells}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.getsize(cells):
        fail(f"yosys could not turn Liberty into models: {result.stderr[-500:]}")
    # The clock gate's own model replaces the empty one that Liberty leaves.
    text = open(cells).read()
    text = re.sub(r"module ICGx1_ASAP7_75t_L\(.*?endmodule\n", "", text, flags=re.S)
    open(cells, "w").write(text)
    return cells


# BENCH
def write_bench(out_dir, top, chains):
    lengths = ", ".join(str(length) for length, _, _ in chains)
    inversions = "".join(str(inverted) for _, inverted, _ in reversed(chains))
    cycles = max(length for length, _, _ in chains) + EXTRA_CYCLES
    bench = f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {len(chains)};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] INVERTED = {len(chains)}'b{inversions};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  int errors = 0;
  int checked = 0;

  // Shift at 100 MHz.
  always #5 clk = ~clk;

  {top} dut (
    .clk (clk), {HOLDS[top]},
    .scan_en (1'b1), .test_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );

  // Bit c of cycle k enters on the k-th rising edge and leaves LENGTH[c] - 1 edges later.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          if (scan_out[chain] !== (sent[cycle - LENGTH[chain]][chain] ^ INVERTED[chain])) begin
            if (errors < 10) begin
              $display("chain %0d cycle %0d: scan_out %b, sent %b", chain, cycle, scan_out[chain],
                       sent[cycle - LENGTH[chain]][chain]);
            end
            errors++;
          end
          checked++;
        end
      end
      sent[cycle] = CHAINS'($urandom);
      scan_in = sent[cycle];
    end
    if (errors == 0 && checked > 0) begin
      $display("SCAN SHIFT PASS %0d bits over %0d chains", checked, CHAINS);
    end else begin
      $error("SCAN SHIFT FAIL %0d of %0d bits wrong", errors, checked);
    end
    $finish;
  end
endmodule
"""
    path = f"{out_dir}/scan_shift_tb.sv"
    open(path, "w").write(bench)
    return path


# COUNTS
# Taken spare flops shift on their chains but are no register of the design, so the flop counts leave
# them out and the chain lengths, which the spread compares, keep them.
def check_counts(top, chains, partition_chains, options):
    def flops(of):
        return sum(length - spares for length, _, spares in of)

    def lengths(of):
        return " ".join(str(length) for length, _, _ in of)

    def spares(of):
        return sum(spares for _, _, spares in of)

    words = []
    taken = []
    misses = []
    partition = partition_chains if top == "pnc_top" else chains
    if partition:
        words.append(f"partition {flops(partition)} on {len(partition)} chains ({lengths(partition)})")
        taken.append(f"partition {spares(partition)}")
        if options.partition_flops is not None and flops(partition) != options.partition_flops:
            misses.append(f"partition scan flops {flops(partition)}, expected {options.partition_flops}")
    if top == "pnc_top":
        stripe = [chains[chain] for chain in STRIPE_CHAINS]
        spread = max(length for length, _, _ in stripe) - min(length for length, _, _ in stripe)
        words.append(f"stripe {flops(stripe)} on chains {STRIPE_CHAINS[0]} to {STRIPE_CHAINS[-1]} "
                     f"({lengths(stripe)}, spread {spread})")
        words.append(f"block {flops(chains)} on {len(chains)} chains")
        taken.append(f"stripe {spares(stripe)}")
        if options.stripe_flops is not None and flops(stripe) != options.stripe_flops:
            misses.append(f"stripe scan flops {flops(stripe)}, expected {options.stripe_flops}")
        if options.stripe_spread is not None and spread > options.stripe_spread:
            misses.append(f"stripe chain spread {spread} ({lengths(stripe)}), expected "
                          f"{options.stripe_spread} at most")
        if options.partition_flops is not None and options.stripe_flops is not None:
            expected = PARTITION_INSTANCES * options.partition_flops + options.stripe_flops
            if flops(chains) != expected:
                misses.append(f"block scan flops {flops(chains)}, expected {expected}")
    elif options.stripe_flops is not None or options.stripe_spread is not None:
        misses.append(f"{top} has no stripe chains to count")
    print(f"SCAN COUNTS {', '.join(words)}, taken spare flops on chains: {', '.join(taken)}")

    for miss in misses:
        print(f"SCAN SHIFT FAIL {miss}")
    if misses:
        sys.exit(1)
    expected = [f"{name} {value}" for name, value in (("partition", options.partition_flops),
                                                         ("stripe", options.stripe_flops),
                                                         ("stripe spread at most", options.stripe_spread))
                if value is not None]
    if expected:
        print(f"SCAN COUNTS HELD {', '.join(expected)}")


class Arguments(argparse.ArgumentParser):
    def error(self, message):
        fail(f"{message} ({' '.join(self.format_usage().split())}, PLATFORM_DIR set, SPARES_TAKEN may name the lists "
             f"of spares that ECOs have taken)")


def main():
    parser = Arguments(prog="scan_shift.py")
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("partition_netlist", nargs="?")
    parser.add_argument("--partition-flops", type=int, help="scan flops expected on a partition's chains")
    parser.add_argument("--stripe-flops", type=int, help="scan flops expected on the stripe's chains")
    parser.add_argument("--stripe-spread", type=int, help="most flops between the stripe's chain lengths")
    options = parser.parse_args()
    netlist, out_dir, partition_netlist = options.netlist, options.out_dir, options.partition_netlist
    os.makedirs(out_dir, exist_ok=True)

    segments = None
    if partition_netlist:
        name, instances, aliases = read_netlist(partition_netlist)
        if name != PARTITION:
            fail(f"{partition_netlist} holds {name}, not {PARTITION}")
        segments, part_spares, _ = trace_chains(instances, aliases, CHAINS[PARTITION])
        print(f"spare flops of each partition {part_spares}, tied and on no chain")
    top, instances, aliases = read_netlist(netlist)
    if top not in CHAINS:
        fail(f"no chain count for {top}")
    chains, spares, taken = trace_chains(instances, aliases, CHAINS[top], segments)
    for chain, (length, inverted, _) in enumerate(chains):
        print(f"chain {chain}: {length} flops, {'inverting' if inverted else 'not inverting'}")
    print(f"scan flops {sum(length for length, _, _ in chains)}, all on chains")
    print(f"spare flops of {top} {spares}, tied and on no chain")
    print(f"spare flops of {top} taken by an ECO {len(taken)}, on chains: {' '.join(taken) or 'none'}")
    check_counts(top, chains, segments, options)

    cells = write_cells(out_dir)
    bench = write_bench(out_dir, top, chains)
    for model in MODELS:
        if not os.path.exists(model):
            fail(f"no {model}")
    netlists = [netlist] + ([partition_netlist] if partition_netlist else [])
    with open(f"{out_dir}/files.f", "w") as files:
        files.write("\n".join(os.path.abspath(path) for path in MODELS + [cells] + netlists + [bench]) + "\n")


main()
