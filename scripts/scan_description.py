#!/usr/bin/env python3
import argparse
import os
import sys

from scan_shift import Netlist, REPEATER, base_cell, build_drivers, read_lef_directions, trace_chain


def fail(message):
    print(f"scan_description: FAIL ({message})")
    sys.exit(1)


def quoted(name):
    return '"' + name + '"'


# CLOCK DOMAINS
# A flop's clock is followed back through clock buffers, inverters and clock
# gates to the port that feeds it.
def clock_port(net, netlist, drivers):
    seen = set()
    while True:
        driver = drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return driver[1]
        if driver[0] == "assign":
            net = driver[1]
            continue
        _, name, _ = driver
        if name in seen:
            return None
        seen.add(name)
        cell, pins = netlist.instances[name]
        base = base_cell(cell)
        if base.startswith("ICG"):
            net = pins.get("CLK")
        elif REPEATER.match(base):
            net = pins.get("A")
        else:
            return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rast")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in [arguments.netlist] + arguments.lef:
        if not os.path.exists(path):
            fail(f"missing {path}")
    directions = read_lef_directions(arguments.lef)
    netlist = Netlist(arguments.netlist, arguments.top)
    drivers = build_drivers(netlist, directions)

    # Trace
    chains = []
    for index in range(arguments.chains):
        flops, links, problem = trace_chain(index, netlist, drivers)
        if problem:
            fail(f"chain {index}: {problem}")
        if not flops:
            fail(f"chain {index}: no flops")
        clocks = {clock_port(netlist.instances[flop][1].get("CLK"), netlist, drivers) for flop in flops}
        if len(clocks) != 1 or None in clocks:
            fail(f"chain {index}: clocked from {sorted(str(clock) for clock in clocks)}")
        chains.append((index, clocks.pop(), flops, links))

    # STIL
    # Each cell name is preceded by "!" where the data is inverted on the way
    # into it. Every SDFH flop drives the chain from QN, so every cell after the
    # first carries one.
    ports = [f"scan_in[{index}]" for index in range(arguments.chains)] + \
            [f"scan_out[{index}]" for index in range(arguments.chains)]
    clock_names = sorted({clock for _, clock, _, _ in chains})
    lines = ["STIL 1.0;", "", "Header {", f'  Title "{arguments.top} scan chains";',
             f"  Source {quoted(os.path.basename(arguments.netlist))};", "}", "", "Signals {"]
    for name in clock_names + [arguments.enable]:
        lines.append(f"  {quoted(name)} In;")
    for name in ports:
        lines.append(f"  {quoted(name)} {'In' if name.startswith('scan_in') else 'Out'};")
    lines += ["}", "", "ScanStructures {"]
    for index, clock, flops, links in chains:
        lines.append(f'  ScanChain "chain_{index}" {{')
        lines.append(f"    ScanLength {len(flops)};")
        lines.append(f'    ScanIn "scan_in[{index}]";')
        lines.append(f'    ScanOut "scan_out[{index}]";')
        lines.append(f"    ScanEnable {quoted(arguments.enable)};")
        lines.append(f"    ScanMasterClock {quoted(clock)};")
        lines.append(f"    ScanInversion {sum(links) % 2};")
        lines.append("    ScanCells")
        for flop, link in zip(flops, links):
            lines.append(f"      {'! ' if link % 2 else ''}{quoted(flop)}")
        lines.append("    ;")
        lines.append("  }")
    lines.append("}")

    # SPARE FLOPS
    # Kept off the chains for metal changes, each with the clock it is on.
    spares = sorted(name for name, (cell, _) in netlist.instances.items()
                    if name.startswith("spare_") and base_cell(cell).startswith("SDFH"))
    if spares:
        lines.append("")
    for name in spares:
        clock = clock_port(netlist.instances[name][1].get("CLK"), netlist, drivers)
        if clock is None:
            fail(f"spare flop {name} has no clock port")
        lines.append(f"Ann {{* outside scan: spare flop {name} on {clock} *}}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    summary = " ".join(f"{index}:{clock}:{len(flops)}" for index, clock, flops, _ in chains)
    print(f"scan_description: {len(chains)} chains ({summary}), {len(spares)} spare flops outside scan")


if __name__ == "__main__":
    main()
