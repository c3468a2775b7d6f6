import argparse
import re
import subprocess
import sys
import traceback
from collections import defaultdict
from pathlib import Path

from gate_models import SRAM_MODELS, write_models, write_netlist

ROOT = Path(__file__).resolve().parent.parent
CHAIN_CLOCKS = ["clk"] * 8 + ["reg_clk"]
EXTRA_CYCLES = 256


def finish(figure, verdict, note=""):
    print(f"CHECK scan_shift_bad_chains {figure} 0 {verdict}{f' ({note})' if note else ''}")
    sys.exit(0 if verdict == "PASS" else 1)


def crashed(kind, error, trace):
    traceback.print_exception(kind, error, trace)
    finish("-", "FAIL", f"the check stopped: {kind.__name__}: {error}")


sys.excepthook = crashed


def run(command, log, **options):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, text=True, **options)
    return result.returncode


parser = argparse.ArgumentParser()
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--odb", type=Path, help="database whose netlist is written by OpenROAD")
source.add_argument("--netlist", type=Path, help="structural Verilog netlist")
parser.add_argument("--top", default="drawknife_kf")
parser.add_argument("--work", type=Path, default=ROOT / "build/checks/scan_shift")
parser.add_argument("--jobs", type=int, default=2)
arguments = parser.parse_args()
work = arguments.work.resolve()
work.mkdir(parents=True, exist_ok=True)

# NETLIST
if arguments.odb:
    if not arguments.odb.is_file():
        finish("-", "FAIL", f"no database {arguments.odb}")
    netlist = write_netlist(arguments.odb, work)
    if not netlist:
        finish("-", "FAIL", f"OpenROAD could not write the netlist, see {work / 'write_netlist.log'}")
else:
    netlist = arguments.netlist.resolve()
    if not netlist.is_file():
        finish("-", "FAIL", f"no netlist {netlist}")

# CELL MODELS
models = write_models(work)
if not models:
    finish("-", "FAIL", f"Yosys could not read the kit's Liberty, see {work / 'cells.log'}")
outputs = defaultdict(set)
for module, body in re.findall(r"^module (\S+)\(.*?\);(.*?)^endmodule", models[0].read_text(), re.M | re.S):
    outputs[module] = set(re.findall(r"^\s*output (?:\[\d+:\d+\] )?(\w+);", body, re.M))
outputs["sg13g2_slgcp_1"] = {"GCLK"}

# CONNECTIVITY
text = netlist.read_text()
body = re.search(rf"^module {re.escape(arguments.top)}\b.*?^endmodule", text, re.M | re.S)
if not body:
    finish("-", "FAIL", f"{netlist} has no module {arguments.top}")
net_pattern = r"\\\S+|[^\s(),.]+"
loads = defaultdict(list)
drivers = {}
instances = {}
for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body.group(0), re.M | re.S):
    if cell in ("module", "input", "output", "wire", "assign", "inout"):
        continue
    connections = {pin: net for pin, net in re.findall(rf"\.(\w+)\(\s*({net_pattern})?\s*\)", pins) if net}
    instances[name] = (cell, connections)
    for pin, net in connections.items():
        if pin in outputs.get(cell, ()):
            drivers[net] = (name, pin)
        else:
            loads[net].append((name, pin))
aliases = dict(re.findall(rf"^\s*assign\s+({net_pattern})\s*=\s*({net_pattern})\s*;", body.group(0), re.M))
for target, origin in aliases.items():
    loads[origin].append((None, target))
unknown = sorted({cell for cell, _ in instances.values() if cell not in outputs and not cell.startswith("RM_IHPSG13")})
if unknown:
    finish("-", "FAIL", f"no model for {', '.join(unknown)}")
scan_flops = {name for name, (cell, connections) in instances.items() if "SCD" in connections}


def next_stage(net):
    """Follows a net through buffers and inverters to the scan inputs and ports that it reaches."""
    found, pending, seen = [], [(net, 0)], set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append((net, None, inverted))
        for name, pin in loads.get(net, ()):
            if name is None:
                pending.append((pin, inverted))
                continue
            cell, connections = instances[name]
            if pin == "SCD":
                found.append((name, cell, inverted))
            elif re.match(r"sg13g2_(buf|dlygate)", cell) and pin == "A":
                pending.append((connections.get("X"), inverted))
            elif re.match(r"sg13g2_inv_", cell) and pin == "A":
                pending.append((connections.get("Y"), inverted ^ 1))
    return found


clock_sources = {}


def clock_source(net):
    """The clock port behind a clock pin's net, through buffers, inverters and clock gates."""
    path = []
    while net not in clock_sources and net not in CHAIN_CLOCKS and net in drivers and len(path) < 1000:
        path.append(net)
        cell, connections = instances[drivers[net][0]]
        if cell == "sg13g2_slgcp_1":
            net = connections.get("CLK")
        elif re.match(r"sg13g2_(buf|inv|dlygate)", cell):
            net = connections.get("A")
        else:
            break
    source = clock_sources.get(net, net if net in CHAIN_CLOCKS else None)
    for step in path:
        clock_sources[step] = source
    return source


# CHAIN TRACE
chains = []
problems = []
chained = set()
for index in range(len(CHAIN_CLOCKS)):
    net, inverted, length, foreign = f"scan_in[{index}]", 0, 0, []
    while True:
        found = next_stage(net)
        if len(found) != 1:
            problems.append(f"chain {index} forks or breaks after {length} flops: "
                            f"{net} reaches {len(found)} scan inputs or ports")
            break
        name, cell, parity = found[0]
        inverted ^= parity
        if cell is None:
            if name != f"scan_out[{index}]":
                problems.append(f"chain {index} ends at {name}")
            break
        if name in chained:
            problems.append(f"chain {index} meets {name} a second time")
            break
        chained.add(name)
        length += 1
        connections = instances[name][1]
        clock = clock_source(connections.get("CLK"))
        if clock != CHAIN_CLOCKS[index]:
            foreign.append(f"{name} ({clock or 'no clock port'})")
        if "Q" in connections:
            net = connections["Q"]
        elif "Q_N" in connections:
            net, inverted = connections["Q_N"], inverted ^ 1
        else:
            problems.append(f"chain {index} stops at {name}, whose output is open")
            break
    if foreign:
        problems.append(f"chain {index} holds {len(foreign)} flops not clocked by {CHAIN_CLOCKS[index]}, such as {foreign[0]}")
    chains.append((length, inverted))
    print(f"  chain {index} on {CHAIN_CLOCKS[index]}: {length} flops{', inverted' if inverted else ''}")
left_out = scan_flops - chained
if left_out:
    problems.append(f"{len(left_out)} scan flops are on no chain, such as {sorted(left_out)[0]}")
for problem in problems:
    print(f"  {problem}")
if not scan_flops:
    finish("-", "FAIL", f"{netlist} holds no scan flop")

# SHIFT BENCH
# Both clocks run at the shift period. Each chain must give back its own pattern after exactly its traced length.
lengths = ", ".join(str(length) for length, _ in chains)
inversions = "".join(str(inverted) for _, inverted in reversed(chains))
cycles = max(length for length, _ in chains) + EXTRA_CYCLES
(work / "scan_shift_tb.sv").write_text(f"""`timescale 1ns / 1ps
module scan_shift_tb;
  localparam int CYCLES = {cycles};
  localparam int LENGTH [9] = '{{{lengths}}};
  localparam logic [8:0] INVERTED = 9'b{inversions};

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic hit_valid = 1'b0;
  logic hit_ready;
  logic [39:0] hit_data = '0;
  logic seed_valid = 1'b0;
  logic seed_ready;
  logic [63:0] seed_data = '0;
  logic roi_valid;
  logic roi_ready = 1'b0;
  logic [47:0] roi_data;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  {arguments.top} dut (.*);

  logic [8:0] applied [CYCLES];
  int checked [9];
  int wrong [9];

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = 9'($urandom);
      applied[cycle] = scan_in;
      #20 clk = 1'b1;
      reg_clk = 1'b1;
      #20 clk = 1'b0;
      reg_clk = 1'b0;
      for (int chain = 0; chain < 9; chain++) begin
        if (cycle + 1 >= LENGTH[chain] && LENGTH[chain] > 0) begin
          checked[chain]++;
          if ((scan_out[chain] ^ INVERTED[chain]) !== applied[cycle + 1 - LENGTH[chain]][chain]) wrong[chain]++;
        end
      end
    end
    for (int chain = 0; chain < 9; chain++) begin
      $display("SHIFT chain %0d length %0d checked %0d wrong %0d", chain, LENGTH[chain], checked[chain], wrong[chain]);
    end
    $finish;
  end
endmodule
""")

# BUILD AND RUN
binary = work / "obj" / "Vscan_shift_tb"
command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--build-jobs", str(arguments.jobs),
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-DFUNCTIONAL",
           "--top-module", "scan_shift_tb", "--Mdir", str(work / "obj"), "-CFLAGS", "-O1",
           *map(str, [*models, *SRAM_MODELS, netlist, work / "scan_shift_tb.sv"])]
if run(command, work / "build.log") or not binary.is_file():
    finish("-", "FAIL", f"Verilator could not build the shift bench, see {work / 'build.log'}")
try:
    status = run([str(binary)], work / "run.log", timeout=1800)
except subprocess.TimeoutExpired:
    finish("-", "FAIL", "the shift simulation timed out")
results = re.findall(r"^SHIFT chain (\d+) length (\d+) checked (\d+) wrong (\d+)$", (work / "run.log").read_text(), re.M)
if status or len(results) != len(CHAIN_CLOCKS):
    finish("-", "FAIL", f"the shift simulation ended without its results, see {work / 'run.log'}")

bad = set()
for chain, length, checked, wrong in results:
    if int(wrong) or not int(checked):
        bad.add(int(chain))
        print(f"  chain {chain}: {wrong} of {checked} bits at scan_out[{chain}] differ from scan_in after {length} cycles")
bad |= {int(m) for problem in problems for m in re.findall(r"^chain (\d+)", problem)}
verdict = "PASS" if not bad and not problems else "FAIL"
lengths_note = " ".join(str(length) for length, _ in chains)
finish(len(bad), verdict, f"lengths {lengths_note}")
