#!/usr/bin/env python3
import argparse
import os
import re
import sys

from scan_shift import Netlist, read_lef_directions

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
MACRO = re.compile(r"^fake")


def fail(message):
    print(f"eco_cones: FAIL ({message})")
    sys.exit(1)


def braced(text):
    return "{" + text + "}"


# BUS PINS
# A macro's bus pin is written as a concatenation, most significant bit first.
def pin_bits(pin, net):
    if not net.startswith("{"):
        return [(pin, net)]
    nets = [part.strip().lstrip("\\").strip() for part in net.strip("{}").split(",")]
    width = len(nets)
    return [(f"{pin}[{width - 1 - index}]", bit) for index, bit in enumerate(nets)]


def read_cones(path):
    registers = []
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 2 or fields[1] not in ("new", "changed"):
            fail(f"cannot read cone line: {line.strip()}")
        registers.append((fields[0], fields[1]))
    return registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rast")
    parser.add_argument("--cones", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.cones] + arguments.lef:
        if not os.path.exists(path):
            fail(f"missing {path}")
    directions = read_lef_directions(arguments.lef)
    netlist = Netlist(arguments.netlist, arguments.top)
    if netlist.assigns:
        fail(f"{len(netlist.assigns)} assign statements, which the cone walk does not follow")

    # DRIVERS AND LOADS
    inputs = set()
    for direction, name, width in netlist.ports:
        if direction == "input":
            inputs.update([f"{name}[{bit}]" for bit in range(width)] if width else [name])
    drivers = {}
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell not in directions:
            fail(f"no LEF for cell {cell} of {name}")
        for pin, net in pins.items():
            for bit_pin, bit_net in pin_bits(pin, net):
                direction = directions[cell].get(bit_pin.split("[")[0])
                if direction == "OUTPUT":
                    drivers[bit_net] = (name, bit_pin)
                else:
                    loads.setdefault(bit_net, []).append((name, bit_pin))

    registers = read_cones(arguments.cones)
    cone_registers = {name for name, _ in registers}
    for name, status in registers:
        if name not in netlist.instances:
            fail(f"register {name} is not in {arguments.netlist}")
        if not SEQUENTIAL.match(netlist.instances[name][0]):
            fail(f"{name} is a {netlist.instances[name][0]}, not a flop")

    # CLOCKS
    # A register in a cone must take its clock straight from a port, because
    # the layout hangs it on an ungated leaf of that port's tree.
    clock_ports = {}
    for name, _ in registers:
        net = netlist.instances[name][1].get("CLK")
        if net not in inputs:
            driver = drivers.get(net, ("nothing",))
            fail(f"{name} is clocked by {net} from {driver[0]}, not by a port")
        clock_ports[name] = net

    # WALK
    # Each cone runs back from a register's D pin to the outputs of registers
    # and macros and to input ports. Every gate on the way is copied.
    gates = {}
    boundaries = {}
    for name, _ in registers:
        pending = [netlist.instances[name][1]["D"]]
        while pending:
            net = pending.pop()
            if net in boundaries or net in gates.values():
                continue
            if net in inputs:
                boundaries[net] = ("port", net, "")
                continue
            if net not in drivers:
                fail(f"net {net} in the cone of {name} has no driver")
            source, pin = drivers[net]
            cell = netlist.instances[source][0]
            if SEQUENTIAL.match(cell):
                if cell.startswith("ICG"):
                    fail(f"the cone of {name} reaches the clock gate {source}")
                boundaries[net] = ("register", source, pin)
            elif MACRO.match(cell):
                boundaries[net] = ("macro", source, pin)
            else:
                if source in gates:
                    continue
                gates[source] = net
                for gate_pin, gate_net in netlist.instances[source][1].items():
                    if directions[cell].get(gate_pin) != "OUTPUT":
                        pending.append(gate_net)

    # FANOUT OF THE NEW REGISTERS
    # Everything that a new register drives must lie in the cones, or the list
    # misses a changed register.
    for name, status in registers:
        if status != "new":
            continue
        pending = [netlist.instances[name][1]["QN"]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                cell = netlist.instances[load][0]
                if SEQUENTIAL.match(cell) or MACRO.match(cell):
                    if load not in cone_registers or pin != "D":
                        fail(f"new register {name} reaches {load}/{pin}, which is outside the cones")
                elif load not in gates:
                    fail(f"new register {name} reaches gate {load}, which is outside the cones")
                else:
                    pending.append(gates[load])
            if net != netlist.instances[name][1]["QN"] and net not in drivers:
                fail(f"net {net} after {name} has no driver")

    # TCL DATA
    lines = [f"# cones of {len(registers)} registers from {os.path.basename(arguments.netlist)}"]
    lines.append("set eco_registers {")
    for name, status in registers:
        cell, pins = netlist.instances[name]
        lines.append("  " + braced(" ".join([braced(name), status, cell, braced(pins["D"]),
                                             braced(pins.get("QN", "")), clock_ports[name]])))
    lines.append("}")
    lines.append("set eco_gates {")
    for name in sorted(gates):
        cell, pins = netlist.instances[name]
        connections = " ".join(f"{pin} {braced(net)}" for pin, net in sorted(pins.items()))
        lines.append("  " + braced(f"{braced(name)} {cell} {braced(connections)}"))
    lines.append("}")
    lines.append("set eco_boundaries {")
    for net in sorted(boundaries):
        kind, source, pin = boundaries[net]
        lines.append("  " + braced(f"{braced(net)} {kind} {braced(source)} {braced(pin)}"))
    lines.append("}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    kinds = {}
    for kind, _, _ in boundaries.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"eco_cones: {len(registers)} registers, {len(gates)} gates, "
          + ", ".join(f"{count} {kind} inputs" for kind, count in sorted(kinds.items())))


if __name__ == "__main__":
    main()
