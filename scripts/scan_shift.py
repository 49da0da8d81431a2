import glob
import os
import re
import subprocess
import sys

USAGE = "usage: scan_shift.py NETLIST OUT_DIR (PLATFORM_DIR set)"
TOP = "pnc_part"
CHAINS = 4
EXTRA_CYCLES = 64

# Project models of the cells that Liberty leaves without a function, and of the macro.
MODELS = ["tb/models/ICGx1_ASAP7_75t_L.sv", "tb/pnc_fault_pkg.sv", "tb/models/fakeram7_256x34.sv"]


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
    start = text.find(f"module {TOP}")
    if start < 0:
        fail(f"no module {TOP} in {path}")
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
        instances.append((found.group(1), found.group(2).strip(), pins))
    return instances, aliases


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def trace_chains(instances, aliases):
    drivers = {}
    flops = {}
    for cell, name, pins in instances:
        if cell.startswith("SDFH"):
            flops[name] = pins
            drivers[pins.get("QN", "")] = ("flop", name)
        elif re.match(r"^(BUF|HB|INV|CKINV)", cell):
            kind = "buffer" if cell.startswith(("BUF", "HB")) else "inverter"
            drivers[pins.get("Y", "")] = (kind, pins.get("A", ""))
    for target, source in aliases.items():
        drivers[target] = ("buffer", source)

    # Walks back from a net through buffers and inverters to a flop or a scan input.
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
            if kind == "inverter":
                inverted += 1
            net = what
        return None, inverted

    following = {}
    for name, pins in flops.items():
        source, inverted = source_of(pins.get("SI", ""))
        if source is None:
            fail(f"the scan input of {name} traces to no flop and no scan_in")
        if source in following:
            fail(f"{source[1]} feeds the scan inputs of {following[source][0]} and {name}")
        following[source] = (name, inverted)

    chains = []
    seen = set()
    for chain in range(CHAINS):
        end, end_inverted = source_of(f"scan_out[{chain}]")
        if end is None or end[0] != "flop":
            fail(f"scan_out[{chain}] is driven by no scan flop")
        node = ("port", chain)
        length = 0
        inverted = 0
        while node != end:
            if node not in following:
                fail(f"chain {chain} stops after {length} flops at {node[1]}")
            name, hop = following[node]
            if name in seen:
                fail(f"chain {chain} runs into {name} a second time")
            seen.add(name)
            inverted += hop
            length += 1
            node = ("flop", name)
        inverted += end_inverted
        chains.append((length, inverted % 2))
    missing = len(flops) - len(seen)
    if missing:
        fail(f"{missing} of {len(flops)} scan flops are on no chain")
    return chains, len(flops)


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
def write_bench(out_dir, chains):
    lengths = ", ".join(str(length) for length, _ in chains)
    inversions = "".join(str(inverted) for _, inverted in reversed(chains))
    cycles = max(length for length, _ in chains) + EXTRA_CYCLES
    bench = f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {CHAINS};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] INVERTED = {CHAINS}'b{inversions};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  int errors = 0;
  int checked = 0;

  // Shift at 100 MHz.
  always #5 clk = ~clk;

  {TOP} dut (
    .clk (clk), .rst_n (1'b1), .din_data ('0), .din_valid (1'b0), .din_frame (1'b0),
    .dout_data (), .pil_phasor (), .pil_valid (), .srf_point ('0), .srf_index ('0), .srf_valid (1'b0),
    .cfg_pilot ('0), .cfg_bypass (1'b0), .sts_parity_count (), .scan_en (1'b1), .test_mode (1'b1),
    .scan_in (scan_in), .scan_out (scan_out)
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


def main():
    if len(sys.argv) != 3:
        fail(USAGE)
    netlist, out_dir = sys.argv[1:]
    os.makedirs(out_dir, exist_ok=True)
    instances, aliases = read_netlist(netlist)
    chains, flops = trace_chains(instances, aliases)
    for chain, (length, inverted) in enumerate(chains):
        print(f"chain {chain}: {length} flops, {'inverting' if inverted else 'not inverting'}")
    print(f"scan flops {flops}, all on chains")
    cells = write_cells(out_dir)
    bench = write_bench(out_dir, chains)
    for model in MODELS:
        if not os.path.exists(model):
            fail(f"no {model}")
    with open(f"{out_dir}/files.f", "w") as files:
        files.write("\n".join(os.path.abspath(path) for path in MODELS + [cells, netlist, bench]) + "\n")


main()
