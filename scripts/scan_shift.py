#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys

VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


def fail(message):
    print(f"scan_shift: FAIL ({message})")
    sys.exit(1)


def clean(name):
    return name.strip().lstrip("\\").strip()


# LIBRARY PINS
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# NETLIST
class Netlist:
    def __init__(self, path, top):
        self.ports = []          # (direction, name, width)
        self.instances = {}      # name -> (cell, {pin: net})
        self.assigns = []        # (target, source)
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            fail(f"no module {top} in {path}")
        body = match.group(1)
        statements = body.split(";")[1:]
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output", "inout"):
                declared = re.match(r"(input|output|inout)\s*(?:wire\s*)?(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                width = abs(int(declared.group(3)) - int(declared.group(4))) + 1 if declared.group(2) else 0
                for name in declared.group(5).split(","):
                    self.ports.append((declared.group(1), clean(name), width))
            elif keyword in ("wire", "supply0", "supply1", "tri"):
                continue
            elif keyword == "assign":
                target, source = statement[len("assign"):].split("=", 1)
                self.assigns.append((clean(target), clean(source)))
            else:
                found = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not found:
                    fail(f"cannot read statement: {statement[:80]}")
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", found.group(3), re.S):
                    if net:
                        pins[pin] = clean(net)
                self.instances[clean(found.group(2))] = (found.group(1), pins)


def base_cell(cell):
    return VT_SUFFIX.sub("", cell)


def build_drivers(netlist, directions):
    drivers = {}
    for direction, name, width in netlist.ports:
        if direction == "input":
            bits = [f"{name}[{bit}]" for bit in range(width)] if width else [name]
            for bit in bits:
                drivers[bit] = ("port", bit)
    for name, (cell, pins) in netlist.instances.items():
        if cell not in directions:
            fail(f"no LEF for cell {cell} of {name}")
        for pin, net in pins.items():
            if directions[cell].get(pin) == "OUTPUT":
                drivers[net] = ("pin", name, pin)
    for target, source in netlist.assigns:
        drivers[target] = ("assign", source)
    return drivers


# CHAINS
# A chain is traced back from its scan output. Each link counts the inversions
# between the value held in one flop (or the scan input) and the next flop, and
# the last link those between the last flop and the scan output.
def trace_chain(index, netlist, drivers):
    net = f"scan_out[{index}]"
    flops = []
    links = []
    inversions = 0
    seen = set()
    while True:
        driver = drivers.get(net)
        if driver is None:
            return flops, links, f"undriven net {net} after {len(flops)} flops"
        if driver[0] == "port":
            if driver[1] != f"scan_in[{index}]":
                return flops, links, f"reaches port {driver[1]}"
            links.append(inversions)
            return flops[::-1], links[::-1], ""
        if driver[0] == "assign":
            net = driver[1]
            continue
        _, name, pin = driver
        cell, pins = netlist.instances[name]
        base = base_cell(cell)
        if REPEATER.match(base):
            inversions += bool(INVERTER.match(base))
            inputs = [net for pin_name, net in pins.items() if pin_name == "A"]
            if not inputs:
                return flops, links, f"repeater {name} has no input A"
            net = inputs[0]
        elif "SI" in pins:
            if name in seen:
                return flops, links, f"loop at {name}"
            seen.add(name)
            flops.append(name)
            links.append(inversions + (pin == "QN"))
            inversions = 0
            net = pins["SI"]
        else:
            return flops, links, f"reaches {name}/{pin} ({cell})"


# TESTBENCH
def write_testbench(path, netlist, chains, cycles, seed):
    rng = random.Random(seed)
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    inputs = []
    for direction, name, width in netlist.ports:
        vector = f"[{width - 1}:0] " if width else ""
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{name};")
        if direction == "input":
            inputs.append((name, width))
    connections = ", ".join(f".{name}({name})" for _, name, _ in netlist.ports)
    lines.append(f"  rast dut ({connections});")
    lines.append(f"  reg [{cycles - 1}:0] pattern [0:{len(chains) - 1}];")
    lines.append(f"  integer length [0:{len(chains) - 1}];")
    lines.append(f"  integer parity [0:{len(chains) - 1}];")
    lines.append(f"  integer errors [0:{len(chains) - 1}];")
    lines.append("  integer cycle, chain, failed;")
    lines.append("  reg expected;")
    lines.append("  always #5 clk = ~clk;")
    lines.append("  always #5 apb_clk = ~apb_clk;")
    lines.append("  initial begin")
    for name, width in inputs:
        if name not in ("clk", "apb_clk", "scan_en", "scan_in"):
            lines.append(f"    {name} = 0;")
    lines.append("    clk = 0;")
    lines.append("    apb_clk = 0;")
    lines.append("    scan_en = 1;")
    lines.append("    scan_in = 0;")
    for index, (length, inversions) in enumerate(chains):
        bits = rng.getrandbits(cycles)
        lines.append(f"    pattern[{index}] = {cycles}'h{bits:x};")
        lines.append(f"    length[{index}] = {length};")
        lines.append(f"    parity[{index}] = {inversions % 2};")
        lines.append(f"    errors[{index}] = 0;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      for (chain = 0; chain < %d; chain = chain + 1)" % len(chains))
    lines.append("        scan_in[chain] = pattern[chain][cycle];")
    lines.append("      @(posedge clk);")
    lines.append("      @(negedge clk);")
    lines.append("      for (chain = 0; chain < %d; chain = chain + 1) begin" % len(chains))
    lines.append("        if (cycle + 1 >= length[chain]) begin")
    lines.append("          expected = pattern[chain][cycle + 1 - length[chain]] ^ parity[chain];")
    lines.append("          if (scan_out[chain] !== expected) begin")
    lines.append("            if (errors[chain] == 0)")
    lines.append('              $display("chain %0d: scan_out %b, expected %b after %0d shifts", chain, scan_out[chain], expected, cycle + 1);')
    lines.append("            errors[chain] = errors[chain] + 1;")
    lines.append("          end")
    lines.append("        end")
    lines.append("      end")
    lines.append("    end")
    lines.append("    failed = 0;")
    lines.append("    for (chain = 0; chain < %d; chain = chain + 1) begin" % len(chains))
    lines.append('      $display("chain %0d: %0d flops, %0d mismatches", chain, length[chain], errors[chain]);')
    lines.append("      if (errors[chain] != 0) failed = failed + 1;")
    lines.append("    end")
    lines.append('    if (failed == 0) $display("SHIFT PASS");')
    lines.append('    else $display("SHIFT FAIL %0d chains", failed);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# CELL MODELS
# The kit ships Verilog for its RVT cells only. Every threshold voltage has the
# same function, so combinational cells are renamed to RVT. Flops get a wrapper
# with 10 ps on the output instead, because with zero delays a flop behind a
# deeper clock branch would take its neighbour's new value in the same step.
def write_models(netlist, directions, build, cell_dir):
    models = [os.path.join(cell_dir, name) for name in sorted(os.listdir(cell_dir))
              if name.endswith(".v") and name.startswith("asap7sc7p5t_")]
    models.append(os.path.join(cell_dir, "empty.v"))
    known = set()
    for path in models:
        known.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    renamed = {}
    lines = []
    written = set()
    stubs = []
    for cell, _ in netlist.instances.values():
        if cell in written:
            continue
        written.add(cell)
        pins = directions.get(cell, {})
        target = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if target in known and "CLK" in pins and not base_cell(cell).startswith("ICG"):
            ports = [pin for pin in pins if pin not in ("VDD", "VSS")]
            outputs = [pin for pin in ports if pins[pin] == "OUTPUT"]
            lines.append(f"module {cell} ({', '.join(ports)});")
            for pin in ports:
                lines.append(f"  {'output' if pin in outputs else 'input'} {pin};")
            for pin in outputs:
                lines.append(f"  wire {pin}_model;")
                lines.append(f"  assign #0.01 {pin} = {pin}_model;")
            connections = ", ".join(f".{pin}({pin}_model)" if pin in outputs else f".{pin}({pin})" for pin in ports)
            lines.append(f"  {target} model ({connections});")
            lines.append("endmodule")
            continue
        if target in known:
            if target != cell:
                renamed[cell] = target
            continue
        if not pins:
            fail(f"no model or LEF for {cell}")
        stubs.append(cell)
        buses = {}
        for pin, direction in pins.items():
            if pin in ("VDD", "VSS"):
                continue
            found = re.match(r"(\w+)\[(\d+)\]$", pin)
            name, bit = (found.group(1), int(found.group(2))) if found else (pin, None)
            width, _ = buses.get(name, (-1, direction))
            buses[name] = (max(width, bit if bit is not None else -1), direction)
        lines.append(f"module {cell} ({', '.join(buses)});")
        for name, (width, direction) in buses.items():
            vector = f"[{width}:0] " if width >= 0 else ""
            lines.append(f"  {'output' if direction == 'OUTPUT' else 'input'} {vector}{name};")
        lines.append("endmodule")
    wrapper_path = os.path.join(build, "scan_shift_cells.v")
    with open(wrapper_path, "w") as out:
        out.write("`timescale 1ns/10ps\n" + "\n".join(lines) + "\n")
    return models + [wrapper_path], renamed, stubs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rast")
    parser.add_argument("--build", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stitch-log", help="log of the stitch step, with its chain lengths")
    arguments = parser.parse_args()

    os.makedirs(arguments.build, exist_ok=True)
    for path in [arguments.netlist] + arguments.lef:
        if not os.path.exists(path):
            fail(f"missing {path}")
    directions = read_lef_directions(arguments.lef)
    netlist = Netlist(arguments.netlist, arguments.top)
    drivers = build_drivers(netlist, directions)

    # Trace
    chains = []
    problems = []
    traced = []
    for index in range(arguments.chains):
        flops, links, problem = trace_chain(index, netlist, drivers)
        if problem:
            problems.append(f"chain {index}: {problem}")
        elif not flops:
            problems.append(f"chain {index}: no flops")
        chains.append((len(flops), sum(links)))
        traced.append(f"chain {index} {len(flops)} {sum(links) % 2} " + " ".join(flops))
    for problem in problems:
        print(problem)
    if problems:
        fail(f"{len(problems)} chains broken in the netlist")
    with open(os.path.join(arguments.build, "chains.txt"), "w") as out:
        out.write("\n".join(traced) + "\n")
    print("traced lengths: " + " ".join(str(length) for length, _ in chains))
    if arguments.stitch_log:
        if not os.path.exists(arguments.stitch_log):
            fail(f"missing {arguments.stitch_log}")
        stitched = {int(index): int(length) for index, length in
                    re.findall(r"^\s*chain\s+(\d+)\s+\S+\s+(\d+) flops", open(arguments.stitch_log).read(), re.M)}
        if len(stitched) != arguments.chains:
            fail(f"{len(stitched)} chains in {arguments.stitch_log}")
        wrong = [f"chain {index}: {chains[index][0]} traced, {length} stitched"
                 for index, length in sorted(stitched.items()) if chains[index][0] != length]
        for line in wrong:
            print(line)
        if wrong:
            fail("traced lengths differ from the stitch")

    # Simulate
    models, renamed, stubs = write_models(netlist, directions, arguments.build, arguments.cells)
    if stubs:
        print("without a model, outputs left open: " + " ".join(stubs))
    netlist_text = open(arguments.netlist).read()
    pattern = re.compile(r"\b(" + "|".join(re.escape(cell) for cell in sorted(renamed, key=len, reverse=True)) + r")\b")
    netlist_copy = os.path.join(arguments.build, "scan_shift_netlist.v")
    with open(netlist_copy, "w") as out:
        out.write(pattern.sub(lambda found: renamed[found.group(1)], netlist_text) if renamed else netlist_text)
    cycles = max(length for length, _ in chains) + 64
    bench = os.path.join(arguments.build, "scan_shift_tb.v")
    write_testbench(bench, netlist, chains, cycles, arguments.seed)
    binary = os.path.join(arguments.build, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench, netlist_copy] + models
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode != 0:
        print("\n".join((result.stdout + result.stderr).splitlines()[-20:]))
        fail("the testbench did not compile")
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    log = result.stdout + result.stderr
    with open(os.path.join(arguments.build, "scan_shift.log"), "w") as out:
        out.write(log)
    for line in log.splitlines():
        if line.startswith("chain "):
            print(line)
    if "SHIFT PASS" in log and "SHIFT FAIL" not in log:
        print(f"scan_shift: PASS ({len(chains)} chains, {sum(length for length, _ in chains)} flops)")
        return
    fail("a chain shifted wrongly" if "SHIFT FAIL" in log else "the simulation did not finish")


if __name__ == "__main__":
    main()
