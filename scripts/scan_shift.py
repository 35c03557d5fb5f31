#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys
import threading
import time

# First top-level chain of each part
TOP_PARTS = [
    ("top", "basenji_lme", 0),
    ("fitter", "lme_fitter", 10),
    ("lane 0", "lme_lane", 22),
    ("lane 1", "lme_lane", 30),
    ("lane 2", "lme_lane", 38),
    ("lane 3", "lme_lane", 46),
]
CLOCK_PORTS = ("clk", "reg_clk")
HIGH_PORTS = ("rst_n", "reg_rst_n", "scan_en", "test_mode")
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
CELL_NAME = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_(L|R|SL))\s")


class CheckError(Exception):
    pass


def say(message):
    print(f"scan-shift: {message}", flush=True)


def read_order(path):
    if not os.path.isfile(path):
        raise CheckError(f"order file {path} is missing")
    chains = []
    with open(path) as order_file:
        for number, line in enumerate(order_file, 1):
            header = re.match(r"^chain (\d+) (\S+) (\d+) inverted=(yes|no)$", line.rstrip("\n"))
            if header:
                chains.append({"chain": int(header.group(1)), "clock": header.group(2),
                               "length": int(header.group(3)), "inverted": header.group(4) == "yes",
                               "flops": []})
            elif re.match(r"^  \S+$", line.rstrip("\n")) and chains:
                chains[-1]["flops"].append(line.strip())
            elif line.strip():
                raise CheckError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
    if not chains:
        raise CheckError(f"{path} holds no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"{path}: chain {chain['chain']} lists {len(chain['flops'])} flops, "
                             f"its header says {chain['length']}")
    return chains


def read_ports(path, module):
    if not os.path.isfile(path):
        raise CheckError(f"netlist {path} is missing")
    ports = {}
    inside = False
    scan_cells = 0
    masters = set()
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
                continue
            if line.startswith("endmodule"):
                inside = False
                continue
            if not inside:
                continue
            declaration = re.match(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if declaration:
                high = int(declaration.group(2)) if declaration.group(2) else None
                low = int(declaration.group(3)) if declaration.group(3) else None
                ports[declaration.group(4)] = (declaration.group(1), high, low)
                continue
            cell = CELL_NAME.match(line)
            if cell:
                masters.add(cell.group(1))
                if cell.group(1).startswith("SDFH"):
                    scan_cells += 1
    if not ports:
        raise CheckError(f"netlist {path} has no module {module}")
    return ports, scan_cells, masters


def scan_width(ports, name):
    if name not in ports:
        raise CheckError(f"the netlist has no port {name}")
    direction, high, low = ports[name]
    return 1 if high is None else abs(high - low) + 1


# Build the cell models from the kit's Verilog
def write_cell_models(path, masters):
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    sources = []
    if os.path.isdir(kit):
        sources = sorted(os.path.join(kit, name) for name in os.listdir(kit)
                         if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    if not sources:
        raise CheckError(f"no cell models found in {kit}")
    text = "".join(open(source).read() for source in sources)

    # Delay every flop and latch output by 100 ps. With zero delays a flop on a
    # deeper clock branch can sample its neighbour's new value and skip a bit.
    text, count = re.subn(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #0.1 (\1, \2);", text)
    if count == 0:
        raise CheckError("found no flop output to delay in the kit's models")

    # Copy the RVT models to every threshold voltage in the netlists
    suffixes = {master.rsplit("_", 1)[1] for master in masters if not PHYSICAL_CELLS.match(master)}
    with open(path, "w") as models:
        for suffix in sorted(suffixes):
            models.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            models.write("\n")
        for master in sorted(master for master in masters if PHYSICAL_CELLS.match(master)):
            models.write(f"module {master};\nendmodule\n")
    return len(sources)


def write_testbench(path, level, ports, width, cycles):
    connections = []
    for name, (direction, high, low) in sorted(ports.items()):
        if name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction != "input":
            continue
        elif name in CLOCK_PORTS:
            value = "clk"
        elif name in HIGH_PORTS:
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{name}({value})")
    body = ",\n".join(connections)
    with open(path, "w") as bench:
        bench.write(f"""`timescale 1ns/10ps
module scan_shift_tb;

  localparam CYCLES = {cycles};

  reg clk = 1'b0;
  reg [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] stimulus [0:CYCLES - 1];
  integer cycle;
  integer out_file;

  {level} dut (
{body}
  );

  always #5 clk = ~clk;

  initial begin
    $readmemb("stimulus.txt", stimulus);
    out_file = $fopen("scan_out.txt", "w");
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      // Sample before the next rising edge, then drive the next bit
      @(negedge clk);
      $fdisplay(out_file, "%b", scan_out);
      scan_in = stimulus[cycle];
      if (cycle % 250 == 0) begin
        $display("scan_shift_tb: cycle %0d of %0d", cycle, CYCLES);
        $fflush;
      end
    end
    $fclose(out_file);
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
""")


def run(command, log_path, timeout, echo):
    say(" ".join(command[:3]) + (" ..." if len(command) > 3 else ""))
    started = time.time()
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=os.path.dirname(log_path))
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")

    # Stop the tool when it runs too long, even if it prints nothing
    expired = threading.Event()

    def stop():
        expired.set()
        process.kill()

    watchdog = threading.Timer(timeout, stop)
    watchdog.start()
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            if echo(line):
                print("  " + line.rstrip(), flush=True)
    process.wait()
    watchdog.cancel()
    if expired.is_set():
        raise CheckError(f"{command[0]} ran past {timeout} s")
    if process.returncode != 0:
        with open(log_path) as log:
            tail = log.readlines()[-15:]
        print("".join("  " + line for line in tail), end="", flush=True)
        raise CheckError(f"{command[0]} failed with status {process.returncode}, see {log_path}")
    return time.time() - started


def judge(chain, sequence, observed):
    length = chain["length"]
    polarity = 1 if chain["inverted"] else 0
    bit = chain["bit"]
    first_mismatch = None
    unknown = 0
    for cycle in range(length, len(observed)):
        value = observed[cycle][bit]
        expected = str(sequence[cycle - length] ^ polarity)
        if value not in "01":
            unknown += 1
        if value != expected and first_mismatch is None:
            first_mismatch = (cycle, expected, value)
    if first_mismatch is None:
        return True, "", unknown

    # Look for a stuck output, or the delay and polarity that the chain shows instead
    cycle, expected, value = first_mismatch
    detail = f"cycle {cycle} expected {expected} got {value}"
    flushed = {observed[index][bit] for index in range(length, len(observed))}
    if len(flushed) == 1:
        return False, f"{detail}, stuck at {flushed.pop()}", unknown
    for delay in range(0, len(sequence) // 2):
        for flipped in (0, 1):
            if all(observed[index][bit] == str(sequence[index - delay] ^ flipped)
                   for index in range(max(delay, length), len(observed))):
                inversion = "inverted" if flipped else "not inverted"
                return False, f"{detail}, shifts as {delay} flops {inversion}", unknown
    return False, detail, unknown


def main():
    parser = argparse.ArgumentParser(description="Shift a random sequence through every scan chain of a netlist.")
    parser.add_argument("level", choices=["lme_lane", "lme_fitter", "basenji_lme"])
    parser.add_argument("--build-root", default="build")
    parser.add_argument("--netlist", help="netlist of the level, build/LEVEL/6_final.v by default")
    parser.add_argument("--lane-netlist", help="lane netlist for the top, build/lme_lane/6_final.v by default")
    parser.add_argument("--fitter-netlist", help="fitter netlist for the top, build/lme_fitter/6_final.v by default")
    parser.add_argument("--work", help="simulation folder, build/sim/scan_shift_LEVEL by default")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for compile and for simulation")
    options = parser.parse_args()

    level = options.level
    root = options.build_root
    netlist = options.netlist or os.path.join(root, level, "6_final.v")
    work = os.path.abspath(options.work or os.path.join(root, "sim", f"scan_shift_{level}"))
    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.makedirs(work, exist_ok=True)
    say(f"{level} in {work}")

    # Read the chain order of the level and, for the top, of its partitions
    parts = TOP_PARTS if level == "basenji_lme" else [(level, level, 0)]
    orders = {}
    chains = []
    for label, module, first in parts:
        if module not in orders:
            order = os.path.join(root, module, "scan_chains.order")
            say(f"reading {order}")
            orders[module] = read_order(order)
        for chain in orders[module]:
            chains.append(dict(chain, part=label, bit=first + chain["chain"]))

    # Read ports and cells, and count the scan flops against the order files
    netlists = [(os.path.abspath(netlist), level)]
    if level == "basenji_lme":
        lane = options.lane_netlist or os.path.join(root, "lme_lane", "6_final.v")
        fitter = options.fitter_netlist or os.path.join(root, "lme_fitter", "6_final.v")
        netlists += [(os.path.abspath(lane), "lme_lane"), (os.path.abspath(fitter), "lme_fitter")]
    masters = set()
    for path, module in netlists:
        say(f"reading {path}")
        module_ports, scan_cells, module_masters = read_ports(path, module)
        masters |= module_masters
        if module == level:
            ports = module_ports
        listed = sum(chain["length"] for chain in orders[module])
        say(f"{module}: {scan_cells} scan flops in the netlist, {listed} in the order file")
        if scan_cells != listed:
            raise CheckError(f"the {module} netlist has {scan_cells} scan flops, but its chains hold {listed}")

    # Match every chain to a port bit, and every port bit to a chain
    width = scan_width(ports, "scan_in")
    if scan_width(ports, "scan_out") != width:
        raise CheckError("scan_in and scan_out differ in width")
    bits = sorted(chain["bit"] for chain in chains)
    missing = [chain for chain in chains if chain["bit"] >= width]
    for chain in missing:
        say(f"{chain['part']} chain {chain['chain']} would be port bit {chain['bit']}, which does not exist")
    unused = sorted(set(range(width)) - set(bits))
    if unused:
        say(f"port bits with no chain: {unused}")
    if len(bits) != len(set(bits)):
        raise CheckError("two chains share a port bit")
    if missing or unused:
        raise CheckError("the order files and the scan ports disagree")
    say(f"{len(chains)} chains on {width} port bits")

    # Drive an independent random sequence into each chain, so that two swapped
    # chains of one length cannot pass
    longest = max(chain["length"] for chain in chains)
    cycles = 3 * longest + 100
    generator = random.Random(options.seed)
    sequences = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(width)]
    with open(os.path.join(work, "stimulus.txt"), "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(str(sequences[bit][cycle]) for bit in reversed(range(width))) + "\n")
    say(f"longest chain {longest}, {cycles} cycles, at least {cycles - longest} bits out of every chain")

    # Compile the netlists with the kit's cell models and the macro models
    models = os.path.join(work, "cells.v")
    count = write_cell_models(models, masters)
    say(f"cell models from {count} kit files for {len(masters)} cell types")
    bench = os.path.join(work, "scan_shift_tb.v")
    write_testbench(bench, level, ports, width, cycles)
    macro_dir = os.path.join(repository, "tb", "macros")
    macros = sorted(os.path.join(macro_dir, name) for name in os.listdir(macro_dir) if name.endswith(".v"))
    program = os.path.join(work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", program, "-s", "scan_shift_tb", bench, models] + macros + \
        [path for path, module in netlists]
    seconds = run(command, os.path.join(work, "compile.log"), options.timeout,
                  lambda line: "error" in line.lower())
    say(f"compiled in {seconds:.0f} s")

    # Simulate
    observed_path = os.path.join(work, "scan_out.txt")
    if os.path.exists(observed_path):
        os.remove(observed_path)
    seconds = run(["vvp", "-n", program], os.path.join(work, "simulate.log"), options.timeout,
                  lambda line: line.startswith("scan_shift_tb:"))
    say(f"simulated in {seconds:.0f} s")

    # Compare each scan_out with its sequence, delayed by the chain length
    if not os.path.isfile(observed_path):
        raise CheckError("the simulation wrote no scan_out trace")
    with open(observed_path) as trace:
        observed = [line.strip()[::-1] for line in trace if line.strip()]
    if len(observed) != cycles or any(len(line) != width for line in observed):
        raise CheckError(f"the scan_out trace has {len(observed)} lines, {cycles} expected")
    failed = 0
    print(f"{'chain':>5}  {'part':<10} {'local':>5}  {'clock':<8} {'flops':>5}  {'inverted':<8}  result", flush=True)
    for chain in sorted(chains, key=lambda chain: chain["bit"]):
        passed, detail, unknown = judge(chain, sequences[chain["bit"]], observed)
        if unknown:
            detail = f"{detail}, {unknown} cycles unknown after the flush".lstrip(", ")
        result = "pass" if passed and not unknown else "FAIL " + detail
        failed += 0 if passed and not unknown else 1
        print(f"{chain['bit']:>5}  {chain['part']:<10} {chain['chain']:>5}  {chain['clock']:<8} "
              f"{chain['length']:>5}  {'yes' if chain['inverted'] else 'no':<8}  {result}", flush=True)
    print(f"scan-shift {level}: {len(chains) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan-shift: FAIL {error}", flush=True)
        sys.exit(1)
