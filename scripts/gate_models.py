#!/usr/bin/env python3
import argparse
import os
import re
import sys

VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def fail(message):
    print(f"gate_models: FAIL ({message})")
    sys.exit(1)


# MODEL FILES
def read_modules(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for name, ports, body in MODULE.findall(text):
            directions = {}
            for direction, names in DECLARATION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            order = [port.strip() for port in ports.split(",") if port.strip()]
            modules[name] = (path, [(port, directions.get(port, "input")) for port in order])
    return modules


# FLOP WRAPPERS
# The netlist keeps its clock buffers, which have no delay here. A flop behind
# a deeper branch would then take its neighbour's new value in the same step,
# so every flop drives its outputs 10 ps late. Clock gates are left without
# the delay, or the flops behind them would race in the same way.
def write_wrapper(lines, cell, target, ports):
    names = [port for port, _ in ports]
    lines.append(f"module {cell} ({', '.join(names)});")
    for port, direction in ports:
        lines.append(f"  {direction} {port};")
    for port, direction in ports:
        if direction == "output":
            lines.append(f"  wire {port}_model;")
            lines.append(f"  assign #0.01 {port} = {port}_model;")
    connections = ", ".join(f".{port}({port}_model)" if direction == "output" else f".{port}({port})"
                            for port, direction in ports)
    lines.append(f"  {target} model ({connections});")
    lines.append("endmodule")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rast")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="+", required=True, help="macro models of the project")
    parser.add_argument("--keep", nargs="*", default=[], help="cells simulated by the project's own model under their own name")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in [arguments.netlist] + arguments.models:
        if not os.path.exists(path):
            fail(f"missing {path}")
    kit_files = sorted(os.path.join(arguments.cells, name) for name in os.listdir(arguments.cells)
                       if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    if not kit_files:
        fail(f"no cell models in {arguments.cells}")
    kit = read_modules(kit_files)
    project = read_modules(arguments.models)

    # Map each cell
    text = open(arguments.netlist).read()
    cells = sorted(set(INSTANCE.findall(text)) - {"module", arguments.top})
    renamed = {}
    wrapped = []
    wrapper = []
    missing = []
    for cell in cells:
        if cell in arguments.keep:
            if cell not in project:
                missing.append(cell)
            continue
        target = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if target in kit:
            ports = kit[target][1]
            clocked = any(port == "CLK" for port, _ in ports)
            if clocked and not cell.startswith("ICG"):
                write_wrapper(wrapper, cell, target, ports)
                wrapped.append(cell)
            elif target != cell:
                renamed[cell] = target
        elif cell not in project:
            missing.append(cell)
    if missing:
        fail("no model for " + " ".join(missing))

    # Write
    os.makedirs(arguments.out, exist_ok=True)
    netlist_copy = os.path.join(arguments.out, "netlist.v")
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, sorted(renamed, key=len, reverse=True))) + r")\b")
    with open(netlist_copy, "w") as out:
        out.write(pattern.sub(lambda found: renamed[found.group(1)], text) if renamed else text)
    wrapper_path = os.path.join(arguments.out, "flops.v")
    with open(wrapper_path, "w") as out:
        out.write("`timescale 1ns/1ps\n" + "\n".join(wrapper) + "\n")
    with open(os.path.join(arguments.out, "sources.txt"), "w") as out:
        out.write("\n".join(kit_files + [wrapper_path] + arguments.models + [netlist_copy]) + "\n")
    print(f"gate_models: {len(cells)} cell types, {len(renamed)} renamed to RVT, {len(wrapped)} flops wrapped")


if __name__ == "__main__":
    main()
