#!/usr/bin/env python3
import argparse
import re
import sys

WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class Failure(Exception):
    pass


# PARSING
def read_def(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    start = next((i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;$", line)), None)
    end = next((i for i, line in enumerate(lines) if line == "END NETS"), None)
    if start is None or end is None or end < start:
        raise Failure(f"{path}: no NETS section")

    entries = []
    current = None
    for number, line in enumerate(lines[start + 1:end], start + 2):
        if current is None:
            if not line.lstrip().startswith("- "):
                raise Failure(f"{path}:{number}: expected a net, read '{line[:60]}'")
            current = [line]
        else:
            current.append(line)
        if line.split() and line.split()[-1] == ";":
            entries.append("\n".join(current))
            current = None
    if current is not None:
        raise Failure(f"{path}: last net has no closing ';'")
    count = int(lines[start].split()[1])
    if count != len(entries):
        raise Failure(f"{path}: NETS says {count}, read {len(entries)}")

    return {
        "head": lines[:start + 1],
        "entries": entries,
        "tail": lines[end:],
    }


def net_name(entry):
    return entry.split()[1]


# Returns the entry without its wiring and closing ';', and the wiring alone.
def split_entry(entry):
    body = entry.rstrip()
    if not body.endswith(";"):
        raise Failure(f"net {net_name(entry)} does not end with ';'")
    body = body[:-1].rstrip()
    marks = list(re.finditer(r"(?:^|\s)\+ ([A-Z]+)\b", body))
    keep = []
    wiring = []
    cursor = 0
    for index, mark in enumerate(marks):
        piece_end = marks[index + 1].start() if index + 1 < len(marks) else len(body)
        piece = body[mark.start():piece_end]
        if cursor < mark.start():
            keep.append(body[cursor:mark.start()])
        if mark.group(1) in WIRING:
            wiring.append(piece)
        else:
            keep.append(piece)
        cursor = piece_end
    if cursor < len(body):
        keep.append(body[cursor:])
    return "".join(keep).rstrip(), "".join(wiring)


def connections(entry):
    head, _ = split_entry(entry)
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def used_vias(wiring):
    return set(re.findall(r"\)\s+([A-Za-z_]\w*)(?=\s|$)", wiring)) - {"RECT", "NEW", "MASK"}


def defined_vias(head):
    names = set()
    inside = False
    for line in head:
        if re.match(r"VIAS \d+ ;$", line):
            inside = True
        elif line == "END VIAS":
            inside = False
        elif inside and line.lstrip().startswith("- "):
            names.add(line.split()[1])
    return names


def read_names(path):
    try:
        names = [line.strip() for line in open(path) if line.strip()]
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if not names:
        raise Failure(f"{path} lists no nets")
    return names


def index_entries(design, path):
    table = {}
    for position, entry in enumerate(design["entries"]):
        name = net_name(entry)
        if name in table:
            raise Failure(f"{path}: net {name} appears twice")
        table[name] = position
    return table


# SPLICE
def splice(arguments):
    names = read_names(arguments.nets)
    patched = read_def(arguments.patched)
    routed = read_def(arguments.routed)
    patched_index = index_entries(patched, arguments.patched)
    routed_index = index_entries(routed, arguments.routed)
    patched_vias = defined_vias(patched["head"])
    routed_vias = defined_vias(routed["head"])

    entries = list(patched["entries"])
    wired = 0
    for name in names:
        if name not in patched_index:
            raise Failure(f"{name} is not a net of {arguments.patched}")
        if name not in routed_index:
            raise Failure(f"{name} is not a regular net of {arguments.routed}")
        old = patched["entries"][patched_index[name]]
        new = routed["entries"][routed_index[name]]
        if connections(old) != connections(new):
            raise Failure(f"{name} connects other pins in {arguments.routed}")
        head, _ = split_entry(old)
        _, wiring = split_entry(new)
        missing = sorted((used_vias(wiring) & routed_vias) - patched_vias)
        if missing:
            raise Failure(f"{name} uses vias that {arguments.patched} does not define: {' '.join(missing)}")
        if wiring:
            entries[patched_index[name]] = head + "\n      " + wiring.lstrip() + " ;"
            wired += 1
        else:
            entries[patched_index[name]] = head + " ;"

    with open(arguments.out, "w") as out:
        out.write("\n".join(patched["head"] + entries + patched["tail"]))
    print(f"def_nets: spliced {len(names)} nets ({wired} with wiring) into {arguments.out}")


# COMPARISON
def compare(arguments):
    names = set(read_names(arguments.nets))
    before = read_def(arguments.patched)
    after = read_def(arguments.routed)
    failures = []

    for part in ("head", "tail"):
        if before[part] != after[part]:
            changed = sum(1 for a, b in zip(before[part], after[part]) if a != b)
            changed += abs(len(before[part]) - len(after[part]))
            failures.append(f"{changed} lines outside NETS differ ({part})")

    before_names = [net_name(entry) for entry in before["entries"]]
    after_names = [net_name(entry) for entry in after["entries"]]
    if before_names != after_names:
        failures.append("the nets are not the same or not in the same order")

    same = 0
    listed = 0
    rewired = 0
    for old, new in zip(before["entries"], after["entries"]):
        name = net_name(old)
        if name in names:
            listed += 1
            if connections(old) != connections(new):
                failures.append(f"listed net {name} connects other pins")
            if split_entry(new)[1]:
                rewired += 1
        elif old == new:
            same += 1
        else:
            failures.append(f"net {name} differs")

    print(f"def_nets: {len(before['head']) + len(before['tail'])} lines outside NETS, "
          f"{same} held nets equal, {listed} listed nets ({rewired} wired)")
    if listed != len(names):
        failures.append(f"{len(names) - listed} listed nets are missing")
    for failure in failures[:20]:
        print(f"def_nets: FAIL {failure}")
    if failures:
        raise Failure(f"{len(failures)} differences outside the listed nets")
    print("def_nets: only the listed nets differ")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--patched", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--out", required=True)
    splice_parser.set_defaults(action=splice)

    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("--patched", required=True)
    compare_parser.add_argument("--routed", required=True)
    compare_parser.add_argument("--nets", required=True)
    compare_parser.set_defaults(action=compare)

    arguments = parser.parse_args()
    try:
        arguments.action(arguments)
    except Failure as failure:
        print(f"def_nets: {failure}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
