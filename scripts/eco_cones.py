#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import re
import sys
import time

LOOP = b"loop"
TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)|\\\S+|[A-Za-z_][A-Za-z0-9_$]*"
                   r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")
CONSTANT = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign",
            "reg", "tri", "supply0", "supply1", "parameter", "localparam", "always"}


class InputError(Exception):
    pass


def digest(*parts):
    return hashlib.blake2b(b"\0".join(parts), digest_size=16).digest()


# LEF PINS
class Master:
    def __init__(self, name):
        self.name = name
        self.block = False
        self.clocked = False
        self.direction = {}
        self.buses = {}
        self.function = name
        self.identity = None


def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        master = pin = None
        use = direction = None
        for line in lines:
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "MACRO" and len(fields) > 1:
                master = Master(fields[1])
                pin = None
            elif master is None:
                continue
            elif keyword == "PIN" and len(fields) > 1 and pin is None:
                pin, use, direction = fields[1], "SIGNAL", None
            elif keyword == "DIRECTION" and pin is not None:
                direction = fields[1]
            elif keyword == "USE" and pin is not None:
                use = fields[1]
            elif keyword == "CLASS" and pin is None:
                master.block = fields[1:2] == ["BLOCK"]
            elif keyword == "END" and fields[1:2] == [pin] and pin is not None:
                if use not in ("POWER", "GROUND"):
                    master.direction[pin] = direction
                    master.clocked |= use == "CLOCK"
                pin = None
            elif keyword == "END" and fields[1:2] == [master.name]:
                for name in master.direction:
                    bus = re.fullmatch(r"(.+)\[(\d+)\]", name)
                    if bus:
                        master.buses.setdefault(bus.group(1), []).append(int(bus.group(2)))
                for indices in master.buses.values():
                    indices.sort(reverse=True)
                masters[master.name] = master
                master = None
    if not masters:
        raise InputError("no cell read from the LEF files")
    return masters


# Cells that share their output functions differ in drive strength or
# threshold voltage only, and a buffer is a wire.
def read_liberty(paths, masters):
    item = re.compile(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)|\bpin\s*\(\s*"?([^")\s]+)"?\s*\)'
                      r'|\bfunction\s*:\s*"([^"]*)"')
    functions = {}
    for path in paths:
        try:
            with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as liberty:
                text = liberty.read()
        except (OSError, EOFError) as error:
            raise InputError(f"cannot read {path}: {error}")
        cell = pin = None
        for match in item.finditer(text):
            if match.group(1):
                cell, pin = match.group(1), None
                functions.setdefault(cell, [])
            elif match.group(2):
                pin = match.group(2)
            elif cell and pin:
                functions[cell].append(f"{pin}={' '.join(match.group(3).split())}")
    for name, master in masters.items():
        if functions.get(name):
            master.function = "function " + " ".join(sorted(functions[name]))
        if len(functions.get(name, [])) == 1:
            pin = functions[name][0].split("=", 1)[1].strip("() ")
            if master.direction.get(pin) == "INPUT":
                master.identity = pin
    if not functions:
        raise InputError("no cell read from the Liberty files")


# NETLIST READER
def constant_bits(token):
    match = CONSTANT.fullmatch(token)
    width, base, digits = match.group(1), match.group(2).lower(), match.group(3).replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            raise InputError(f"constant {token} is not a number")
        bits = bin(int(digits))[2:]
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for character in digits:
            if character in "xz?":
                bits += ("z" if character == "?" else character) * step
            else:
                bits += format(int(character, 16), f"0{step}b")
    size = int(width) if width else max(len(bits), 32)
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = (fill * size + bits)[-size:]
    return [f"1'b{bit}" for bit in bits]


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.widths = {}
        self.ports = {}
        self.instances = []
        self.driver = {}
        self.readers = []
        self.memos = {False: {}, True: {}}
        self.loops = set()
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        self.tokens = [token for token in TOKEN.findall(text)
                       if not token.startswith(("/*", "//", "(*"))]
        self.position = 0
        self.parse()
        del self.tokens
        self.check_reads()

    def fail(self, message):
        start = max(self.position - 3, 0)
        near = " ".join(self.tokens[start:self.position + 4])
        raise InputError(f"{self.path}: {message} near '{near}'")

    def peek(self):
        if self.position >= len(self.tokens):
            raise InputError(f"{self.path}: ends early, without endmodule")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}'")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if not IDENTIFIER.fullmatch(token) or token in KEYWORDS:
            self.position -= 1
            self.fail("expected a name")
        return token[1:] if token.startswith("\\") else token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.position -= 1
            self.fail("expected a number")
        return int(token)

    def drive(self, net, source):
        if net.startswith("1'b"):
            self.fail(f"constant {net} is driven")
        if net in self.driver:
            self.fail(f"net {net} has two drivers")
        self.driver[net] = source

    # Module, declarations and statements
    def parse(self):
        self.take("module")
        self.name()
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                self.name()
                if self.peek() == ",":
                    self.take()
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                break
            if token in ("input", "output", "inout", "wire"):
                self.declaration()
            elif token == "assign":
                self.assignment()
            elif IDENTIFIER.fullmatch(token) and token not in KEYWORDS:
                self.instance()
            else:
                self.fail("statement not understood")
        if self.position != len(self.tokens):
            self.fail("text after endmodule")
        for port, direction in self.ports.items():
            if direction == "inout":
                raise InputError(f"{self.path}: port {port} is inout")
            if direction == "input":
                self.drive(port, ("leaf", digest(b"port", port.encode()), f"port {port}"))
            else:
                self.readers.append((port, f"output port {port}"))

    def declaration(self):
        direction = self.take()
        if direction != "wire" and self.peek() == "wire":
            self.take()
        span = None
        if self.peek() == "[":
            self.take()
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            span = (high, low)
        while True:
            name = self.name()
            if span:
                self.widths[name] = span
            if direction != "wire":
                for bit in self.expand(name):
                    self.ports[bit] = direction
            if self.take() == ";":
                return
            self.position -= 1
            self.take(",")

    def expand(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            if self.peek().isdigit():
                count = self.number()
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
                self.position -= 1
                self.take(",")
        if CONSTANT.fullmatch(token):
            self.take()
            return constant_bits(token)
        name = self.name()
        if self.peek() != "[":
            return self.expand(name)
        self.take()
        high = self.number()
        if self.peek() == ":":
            self.take()
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    def assignment(self):
        self.take("assign")
        while True:
            target = self.expression()
            self.take("=")
            source = self.expression()
            if len(target) != len(source):
                self.fail("assignment of unequal widths")
            for left, right in zip(target, source):
                self.drive(left, ("alias", right))
                self.readers.append((right, f"assignment to {left}"))
            if self.take() == ";":
                return
            self.position -= 1
            self.take(",")

    def instance(self):
        cell = self.name()
        master = self.masters.get(cell)
        if master is None:
            self.fail(f"cell {cell} is in no LEF file")
        while True:
            name = self.name()
            self.take("(")
            connections = {}
            while self.peek() != ")":
                self.take(".")
                pin = self.name()
                self.take("(")
                bits = self.expression() if self.peek() != ")" else []
                self.take(")")
                if pin in connections:
                    self.fail(f"pin {pin} of {name} connected twice")
                connections[pin] = bits
                if self.peek() == ",":
                    self.take()
            self.take(")")
            self.connect(name, master, connections)
            if self.take() == ";":
                return
            self.position -= 1
            self.take(",")

    # Bus pins take their bits from the highest index down, as Verilog does.
    def connect(self, name, master, connections):
        bits = {}
        for pin, nets in connections.items():
            if pin in master.buses:
                indices = master.buses[pin]
                if nets and len(nets) != len(indices):
                    self.fail(f"{name}.{pin} has {len(nets)} bits, the cell {len(indices)}")
                for index, net in zip(indices, nets):
                    bits[f"{pin}[{index}]"] = net
            elif pin in master.direction:
                if len(nets) > 1:
                    self.fail(f"{name}.{pin} has {len(nets)} bits")
                if nets:
                    bits[pin] = nets[0]
            else:
                self.fail(f"cell {master.name} has no pin {pin}")
        inputs = []
        for pin, direction in sorted(master.direction.items()):
            if direction not in ("INPUT", "OUTPUT"):
                self.fail(f"pin {pin} of cell {master.name} has no known direction")
            net = bits.get(pin)
            if direction == "INPUT":
                if net is None:
                    self.fail(f"input {name}.{pin} is not connected")
                inputs.append((pin, net))
                self.readers.append((net, f"{name}.{pin}"))
        index = len(self.instances)
        self.instances.append((name, master, inputs))
        sequential = master.block or master.clocked
        for pin, direction in master.direction.items():
            net = bits.get(pin)
            if direction != "OUTPUT" or net is None:
                continue
            if sequential:
                self.drive(net, ("leaf", digest(b"leaf", name.encode(), pin.encode()), f"{name}/{pin}"))
            else:
                self.drive(net, ("cell", index, pin))

    def check_reads(self):
        for net, reader in self.readers:
            if net not in self.driver and not net.startswith("1'b"):
                raise InputError(f"{self.path}: net {net} read by {reader} has no driver")
        del self.readers

    # CONE HASHES
    def source(self, net, by_function):
        source = self.driver[net]
        if by_function and source[0] == "cell":
            _, master, inputs = self.instances[source[1]]
            if master.identity:
                return ("alias", dict(inputs)[master.identity])
        return source

    def children(self, source):
        if source[0] == "alias":
            return [source[1]]
        return [net for _, net in self.instances[source[1]][2]]

    def net_hash(self, root, by_function=False):
        memo = self.memos[by_function]
        if root in memo:
            return memo[root]
        active = set()
        stack = [root]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            if net.startswith("1'b"):
                memo[net] = digest(b"constant", net.encode())
                stack.pop()
                continue
            source = self.source(net, by_function)
            if source[0] == "leaf":
                memo[net] = source[1]
                stack.pop()
                continue
            children = self.children(source)
            if net not in active:
                active.add(net)
                for child in children:
                    if child in memo:
                        continue
                    if child in active:
                        self.loops.add(child)
                        continue
                    stack.append(child)
                continue
            values = [memo.get(child, LOOP) for child in children]
            if LOOP in values:
                memo[net] = LOOP
            elif source[0] == "alias":
                memo[net] = values[0]
            else:
                name, master, inputs = self.instances[source[1]]
                cell = master.function if by_function else master.name
                parts = [b"cell", cell.encode(), source[2].encode()]
                for (pin, _), value in zip(inputs, values):
                    parts += [pin.encode(), value]
                memo[net] = digest(*parts)
            active.discard(net)
            stack.pop()
        return memo[root]

    def endpoint_hash(self, pins, by_function=False):
        values = [self.net_hash(net, by_function) for _, net in pins]
        if LOOP in values:
            return LOOP
        parts = [b"endpoint"]
        for (pin, _), value in zip(pins, values):
            parts += [pin.encode(), value]
        return digest(*parts)

    # Registers and clock gates by instance, macro input pins and output ports
    def endpoints(self):
        registers, macro_pins, outputs = {}, {}, {}
        for name, master, inputs in self.instances:
            if master.block:
                for pin, net in inputs:
                    macro_pins[f"{name}/{pin}"] = [(pin, net)]
            elif master.clocked:
                registers[name] = inputs
        for port, direction in self.ports.items():
            if direction == "output":
                outputs[port] = [("port", port)]
        return registers, macro_pins, outputs

    # Node as (key, label, instance, net, inputs)
    def describe(self, net, by_function=False):
        while not net.startswith("1'b") and self.source(net, by_function)[0] == "alias":
            net = self.source(net, by_function)[1]
        if net.startswith("1'b"):
            return net, f"constant {net}", None, net, []
        source = self.driver[net]
        if source[0] == "leaf":
            return source[2], source[2], None, net, []
        name, master, inputs = self.instances[source[1]]
        cell = master.function if by_function else master.name
        return f"{cell}/{source[2]}", f"{master.name}/{source[2]}", name, net, inputs


# FIRST DIFFERENCE
def first_difference(release, revised, pins_release, pins_revised, by_function):
    path = []
    pairs = list(zip(pins_release, pins_revised))
    seen = set()
    while True:
        step = None
        for (pin, net_release), (_, net_revised) in pairs:
            value = release.net_hash(net_release, by_function)
            if value != revised.net_hash(net_revised, by_function) or value == LOOP:
                step = (pin, net_release, net_revised)
                break
        if step is None or step[1:] in seen:
            return path, None, None
        pin, net_release, net_revised = step
        seen.add(step[1:])
        path.append(pin)
        left = release.describe(net_release, by_function)
        right = revised.describe(net_revised, by_function)
        if left[0] != right[0] or not left[4] or [p for p, _ in left[4]] != [p for p, _ in right[4]]:
            return path, left, right
        path.append(left[1])
        pairs = list(zip(left[4], right[4]))


def node_text(netlist, node):
    _, label, instance, net, inputs = node
    where = f"instance {instance} " if instance else ""
    text = f"{label:<28} {where}net {net}"
    if inputs:
        text += "  " + "  ".join(f"{pin}={netlist.describe(child)[1]}" for pin, child in inputs)
    return text


def outside(name, prefixes):
    return not name.startswith(tuple(prefixes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", required=True)
    parser.add_argument("--liberty", nargs="+", action="extend",
                        help="cell functions, to tell sizing from structure in the differences")
    parser.add_argument("--outside", action="append")
    parser.add_argument("--report")
    parser.add_argument("--explain", type=int, default=5, help="first differences shown of each class")
    args = parser.parse_args()
    prefixes = args.outside or ["u_apb_regs."]
    started = time.time()
    lines = [f"release   {args.release}", f"revised   {args.revised}",
             f"outside   {', '.join(prefixes)}", ""]

    def finish(verdict, code):
        lines.append(verdict)
        text = "\n".join(lines) + "\n"
        if args.report:
            try:
                with open(args.report, "w") as report:
                    report.write(text)
            except OSError as error:
                print(f"eco_cones: FAIL cannot write {args.report}: {error}")
                return 2
            print(f"eco_cones: report in {args.report}")
        print(verdict)
        return code

    try:
        masters = read_lef(args.lef)
        if args.liberty:
            read_liberty(args.liberty, masters)
        release = Netlist(args.release, masters)
        revised = Netlist(args.revised, masters)
    except InputError as error:
        return finish(f"eco_cones: FAIL cannot read: {error}", 2)
    read_seconds = time.time() - started

    # COMPARE ENDPOINTS
    kinds = ("registers and clock gates", "macro input pins", "output ports")
    sides = list(zip(kinds, release.endpoints(), revised.endpoints()))
    rows, different, own_changes, only = [], [], [], []
    for kind, ours, theirs in sides:
        compared = equal = 0
        for name in sorted(ours):
            if name not in theirs:
                only.append((name, "release"))
                continue
            same = release.endpoint_hash(ours[name]) == revised.endpoint_hash(theirs[name]) != LOOP
            if kind == kinds[0] and not outside(name, prefixes):
                if not same:
                    own_changes.append(name)
                continue
            compared += 1
            equal += same
            if not same:
                different.append((name, ours[name], theirs[name]))
        only += [(name, "revised") for name in sorted(theirs) if name not in ours]
        rows.append((kind, compared, equal, compared - equal))
    only_outside = [(name, side) for name, side in only if outside(name, prefixes)]
    if rows[0][1] == 0:
        return finish(f"eco_cones: FAIL cannot compare: no register of {args.release} lies outside "
                      f"{', '.join(prefixes)} and in both netlists", 2)

    # A cone that is equal by cell function, with buffers taken as wires,
    # differs in sizing and buffering only.
    sizing = set()
    if args.liberty:
        for name, ours, theirs in different:
            value = release.endpoint_hash(ours, True)
            if value == revised.endpoint_hash(theirs, True) != LOOP:
                sizing.add(name)
    compare_seconds = time.time() - started - read_seconds

    # REPORT
    lines.append(f"{'endpoints':<28}{'compared':>10}{'equal':>10}{'different':>11}")
    for kind, compared, equal, differing in rows:
        lines.append(f"{kind:<28}{compared:>10}{equal:>10}{differing:>11}")
    lines.append("")
    lines.append(f"instances: {len(release.instances)} in release, {len(revised.instances)} in revised")
    if args.liberty:
        lines.append(f"different cones that differ in buffers, drive or threshold voltage only: {len(sizing)}")
        lines.append(f"different cones that differ in structure: {len(different) - len(sizing)}")
    lines.append(f"read in {read_seconds:.1f} s, compared in {compare_seconds:.1f} s")
    for netlist in (release, revised):
        for net in sorted(netlist.loops):
            lines.append(f"combinational loop in {netlist.path} through net {net}")
    lines.append("")
    lines.append(f"endpoints in one netlist only: {len(only)}")
    for name, side in only:
        lines.append(f"  {name}  (only in {side})")
    lines.append(f"registers inside {', '.join(prefixes)} with changed cones: {len(own_changes)}")
    for name in own_changes:
        lines.append(f"  {name}")
    lines.append(f"different endpoints outside {', '.join(prefixes)}: {len(different)}")
    for name, _, _ in different:
        lines.append(f"  {name}" + ("  (sizing and buffering only)" if name in sizing else ""))

    # The differing endpoints are grouped by the node where their cones first
    # part, since one changed gate usually reaches many cones. Structure is
    # traced by cell function when the functions are known.
    classes = {"structure" if args.liberty else "cell or connection": {}, "sizing and buffering only": {}}
    for name, ours, theirs in different:
        kind = "sizing and buffering only" if name in sizing else next(iter(classes))
        by_function = bool(args.liberty) and kind == "structure"
        path, left, right = first_difference(release, revised, ours, theirs, by_function)
        key = (left[3] if left else None, right[3] if right else None)
        classes[kind].setdefault(key, [name, path, left, right, 0])[4] += 1
    for kind, groups in classes.items():
        if not groups:
            continue
        lines.append("")
        lines.append(f"first differences in {kind}: {len(groups)} distinct nodes, "
                     f"the {min(args.explain, len(groups))} reaching most endpoints")
        ranked = sorted(groups.values(), key=lambda group: -group[4])
        for name, path, left, right, count in ranked[:args.explain]:
            lines.append(f"  {name} and {count - 1} more: {' > '.join(path)}")
            if left is None:
                lines.append("    combinational loop, no single node")
                continue
            lines.append(f"    release  {node_text(release, left)}")
            lines.append(f"    revised  {node_text(revised, right)}")
    lines.append("")

    summary = ", ".join(f"{equal}/{compared} {kind}" for kind, compared, equal, _ in rows)
    if different or only_outside or release.loops or revised.loops:
        return finish(f"eco_cones: FAIL {len(different)} cones differ and {len(only_outside)} endpoints "
                      f"are in one netlist only outside {', '.join(prefixes)} ({summary} equal)", 1)
    return finish(f"eco_cones: PASS every cone outside {', '.join(prefixes)} is equal ({summary})", 0)


if __name__ == "__main__":
    sys.exit(main())
