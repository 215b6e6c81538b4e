#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib

MODES = ("func", "shift")
STAGES = ("routed", "grt")
CHECKS = (("SS", "setup"), ("SS", "hold"), ("FF", "hold"))
PERCENTILES = (("min", 0.0), ("p1", 1.0), ("p5", 5.0), ("p50", 50.0), ("p95", 95.0), ("p99", 99.0), ("p999", 99.9), ("max", 100.0))

# Endpoints whose sign-off slack lies under these bounds are the near-critical
# ones, in ps.
NEAR_PS = {"hold": 30.0, "setup": 100.0}

KINDS = ("macros", "registers", "clock_gates", "clock_tree_buffers", "logic", "hold_buffers", "repair_buffers",
         "repair_logic", "port_buffers", "tie_cells", "spare_cells", "taps", "fill", "other")


class Failure(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not finite")
    return value


# MASTERS
def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        with open(need_file(path)) as lef:
            for line in lef:
                opening = re.match(r"^MACRO\s+(\S+)", line)
                if opening:
                    name = opening.group(1)
                    masters[name] = {"class": None, "area": None}
                    continue
                if name is None:
                    continue
                words = line.split()
                if words[:1] == ["CLASS"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[:1] == ["SIZE"] and len(words) >= 4:
                    masters[name]["area"] = number(words[1], path) * number(words[3], path)
                elif words[:2] == ["END", name]:
                    name = None
    return masters


def is_physical(master, info):
    if re.match(r"^(TAPCELL|FILLER|DECAP)", master):
        return True
    kind = info["class"] or ""
    return kind.startswith("ENDCAP") or (kind.startswith("CORE ") and kind != "CORE")


# CELL KINDS
# The flow names the cells that it adds, and synthesis names its gates _N_.
# Registers, gates, ties, taps and fill are told by their masters.
def kind_of(name, master, info):
    if info["class"] == "BLOCK":
        return "macros"
    if master.startswith("TAPCELL"):
        return "taps"
    if re.match(r"^(FILLER|DECAP)", master):
        return "fill"
    if re.match(r"^spare_\d+_", name):
        return "spare_cells"
    if master.startswith("ICG"):
        return "clock_gates"
    if re.match(r"^(SDF|DFF|DHL|DLL)", master):
        return "registers"
    if re.match(r"^clk(buf|load|inv)", name):
        return "clock_tree_buffers"
    if re.match(r"^hold\d+$", name):
        return "hold_buffers"
    if re.match(r"^((rebuffer|split|wire|max_cap|max_length|load_slew)\d+|eco1_tap_\d+)$", name):
        return "repair_buffers"
    if re.match(r"^remap\d+$", name):
        return "repair_logic"
    if re.match(r"^((input|output)\d+|scan_(in|out)_buffer_\d+)$", name):
        return "port_buffers"
    if master.startswith("TIE"):
        return "tie_cells"
    if re.match(r"^(_\d+_|eco1_cell\w+)$", name):
        return "logic"
    return "other"


def threshold_of(master, info):
    if info["class"] == "BLOCK":
        return "macros"
    return {"L": "lvt", "SL": "slvt", "R": "rvt"}.get(master.rsplit("_", 1)[-1], "other")


# POWER
def read_power(path, masters):
    cells = []
    with open(need_file(path), newline="") as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for line, row in enumerate(reader, 2):
            where = f"{path} line {line}"
            if len(row) != 6:
                raise Failure(f"{where}: {len(row)} fields, expected 6")
            name, master = row[0], row[1]
            if master not in masters:
                raise Failure(f"{where}: master {master} is in no LEF")
            internal, switching, leakage, total = (number(value, where) for value in row[2:])
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                raise Failure(f"{where}: the parts do not add up to the total")
            cells.append((name, master, internal, switching, leakage, total))
    if not cells:
        raise Failure(f"{path}: no instances")
    return cells


def macro_power(limits_path):
    with open(need_file(limits_path), "rb") as limits:
        settings = tomllib.load(limits)
    try:
        return settings["power"]["macro_mw"]
    except KeyError:
        raise Failure(f"{limits_path}: no [power] macro_mw") from None


def report_figures(path):
    with open(need_file(path)) as report:
        figures = json.load(report).get("figures")
    if not isinstance(figures, dict):
        raise Failure(f"{path}: no figures")
    wanted = ("power_mw", "leakage_power_mw", "clock_power_mw", "sequential_power_mw", "macro_power_mw",
              "combinational_power_mw", "cell_area_um2", "placed_cells")
    for key in wanted:
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"{path}: no figure {key}")
    return figures


# HOLD BUFFERS
# The path-class sessions give each hold buffer its place and its slack
# without its chain, in each mode at FF.
def read_macro_classes(folder):
    # Setup at SS of the classes into and out of the SRAM macros, which rest
    # on typical-only views and keep a margin of their own.
    path = need_file(os.path.join(folder, "func_SS.tsv"))
    slacks = {}
    ended = False
    with open(path) as table:
        for line, text in enumerate(table, 1):
            fields = text.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = fields[1:2] == ["ok"]
            if fields[0] != "class" or "macros (estimate)" not in fields[1]:
                continue
            if len(fields) < 5 or fields[3] != "ok":
                raise Failure(f"{path} line {line}: class {fields[1]} has no slack")
            slacks[fields[1]] = number(fields[4], f"{path} line {line}")
    if not ended:
        raise Failure(f"{path}: the session did not end cleanly")
    if len(slacks) != 6:
        raise Failure(f"{path}: {len(slacks)} macro classes, expected 6")
    return slacks


def read_hold_buffers(folder):
    buffers = {}
    for mode in MODES:
        path = need_file(os.path.join(folder, f"{mode}_FF.tsv"))
        ended = False
        with open(path) as table:
            for line, text in enumerate(table, 1):
                fields = text.rstrip("\n").split("\t")
                if fields[0] == "end":
                    ended = fields[1:2] == ["ok"]
                if fields[0] != "hold_buffer":
                    continue
                if len(fields) != 7:
                    raise Failure(f"{path} line {line}: {len(fields)} fields, expected 7")
                name, link = fields[1], fields[2]
                if link not in ("scan", "function"):
                    raise Failure(f"{path} line {line}: unknown place {link}")
                area = number(fields[3], f"{path} line {line}")
                if fields[4] == "untimed":
                    without = None
                else:
                    without = number(fields[6], f"{path} line {line}")
                entry = buffers.setdefault(name, {"link": link, "area": area})
                if entry["link"] != link:
                    raise Failure(f"{name}: placed on a {entry['link']} path in one mode and a {link} path in the other")
                entry[mode] = without
        if not ended:
            raise Failure(f"{path}: the session did not end cleanly")
    for name, entry in buffers.items():
        for mode in MODES:
            if mode not in entry:
                raise Failure(f"hold buffer {name} is missing at {mode} FF")
    return buffers


# ENDPOINT SLACKS
def read_signoff_slacks(path):
    slacks = {"setup": {}, "hold": {}}
    worst = {}
    duplicates = {"setup": 0, "hold": 0}
    ended = False
    with open(need_file(path)) as table:
        for line, text in enumerate(table, 1):
            fields = text.rstrip("\n").split("\t")
            where = f"{path} line {line}"
            if fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    raise Failure(f"{where}: unreadable slack row")
                check = "setup" if fields[1] == "max" else "hold"
                value = number(fields[4], where) * 1000.0
                pin = fields[5]
                if pin in slacks[check]:
                    duplicates[check] += 1
                    value = min(value, slacks[check][pin])
                slacks[check][pin] = value
            elif fields[0] == "worst":
                if len(fields) != 3:
                    raise Failure(f"{where}: unreadable worst row")
                worst["setup" if fields[1] == "max" else "hold"] = number(fields[2], where) * 1000.0
            elif fields[0] == "end":
                ended = True
    if not ended:
        raise Failure(f"{path}: no end row, the table is cut short")
    for check in ("setup", "hold"):
        if not slacks[check] or check not in worst:
            raise Failure(f"{path}: no {check} slacks")
        if abs(min(slacks[check].values()) - worst[check]) > 0.01:
            raise Failure(f"{path}: the worst {check} slack {worst[check]:.3f} ps is not among the endpoints")
    return slacks, duplicates


def read_router_slacks(path):
    slacks = {}
    ended = False
    with open(need_file(path)) as table:
        for line, text in enumerate(table, 1):
            fields = text.rstrip("\n").split("\t")
            where = f"{path} line {line}"
            if fields[0] == "slack":
                if len(fields) != 5:
                    raise Failure(f"{where}: unreadable slack row")
                check = slacks.setdefault((fields[1], fields[2]), {})
                value = number(fields[4], where)
                check[fields[3]] = min(value, check.get(fields[3], value))
            elif fields[0] == "end":
                ended = fields[1:2] == ["ok"]
            elif fields[0] not in ("session", "worst"):
                raise Failure(f"{where}: unread line")
    if not ended:
        raise Failure(f"{path}: the session did not end cleanly")
    return slacks


# Percentiles interpolate linearly between the sorted values.
def percentile(values, share):
    position = (len(values) - 1) * share / 100.0
    low = math.floor(position)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (position - low)


def distribution(differences):
    ordered = sorted(differences)
    return {label: percentile(ordered, share) for label, share in PERCENTILES}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--paths", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--grt-signoff", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    figures = {}

    def put(key, value, digits=4):
        if ":" in key or key in figures:
            raise Failure(f"bad or repeated key {key}")
        figures[key] = value if isinstance(value, int) else round(value, digits) + 0.0

    masters = read_masters(arguments.lef)
    for name, info in masters.items():
        if info["area"] is None:
            raise Failure(f"LEF master {name} has no SIZE")
    reported = report_figures(os.path.join(arguments.signoff, "report.json"))
    cells = read_power(os.path.join(arguments.signoff, "power", "instances.tsv"), masters)
    added = macro_power(arguments.limits)

    # POWER, AREA AND THRESHOLD VOLTAGE
    totals = {kind: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for kind in KINDS}
    leakage = {threshold: 0.0 for threshold in ("lvt", "slvt", "rvt", "macros", "other")}
    placed = 0
    counted = 0
    slvt = 0
    slvt_by_kind = {kind: 0 for kind in KINDS}
    macro_added_mw = 0.0
    others = []
    for name, master, internal, switching, leak, total in cells:
        info = masters[master]
        kind = kind_of(name, master, info)
        entry = totals[kind]
        entry[0] += 1
        entry[1] += info["area"]
        entry[2] += internal * 1e3
        entry[3] += switching * 1e3
        entry[4] += leak * 1e3
        entry[5] += total * 1e3
        if kind == "macros":
            macro_added_mw += float(added.get(master, 0.0))
        if kind == "other":
            others.append(f"{name} ({master})")
        leakage[threshold_of(master, info)] += leak * 1e3
        placed += kind not in ("macros", "taps", "fill")
        # Tie cells are left out of the share, as the design-target check does.
        if info["class"] != "BLOCK" and not is_physical(master, info):
            counted += 1
            if threshold_of(master, info) == "slvt":
                slvt += 1
                slvt_by_kind[kind] += 1

    for kind in KINDS:
        count, area, internal, switching, leak, total = totals[kind]
        put(f"cells_{kind}", count)
        put(f"area_{kind}_um2", area, 3)
        if kind == "macros":
            put("power_macros_liberty_mw", total)
            put("power_macros_added_mw", macro_added_mw)
            total += macro_added_mw
        put(f"power_{kind}_mw", total)
        put(f"power_{kind}_internal_mw", internal)
        put(f"power_{kind}_switching_mw", switching)
        put(f"power_{kind}_leakage_mw", leak)
    clock_tree = totals["clock_gates"][5] + totals["clock_tree_buffers"][5]
    put("power_clock_tree_mw", clock_tree)
    put("power_clock_tree_switching_mw", totals["clock_gates"][3] + totals["clock_tree_buffers"][3])
    for threshold, value in leakage.items():
        put(f"leakage_{threshold}_mw", value)
    put("leakage_cells_tt_mw", sum(value for threshold, value in leakage.items() if threshold != "macros"))
    put("slvt_cells", slvt)
    put("slvt_share_cells", counted)
    put("slvt_share_pct", 100.0 * slvt / counted if counted else 0.0, 3)
    for kind in KINDS:
        put(f"slvt_cells_{kind}", slvt_by_kind[kind])

    # SUMS AGAINST SIGN-OFF
    power_sum = sum(totals[kind][5] for kind in KINDS) + macro_added_mw
    leakage_sum = sum(leakage.values())
    cell_area = sum(totals[kind][1] for kind in KINDS if kind not in ("macros", "taps", "fill"))
    put("power_total_mw", power_sum)
    put("power_signoff_mw", reported["power_mw"])
    put("power_sum_difference_mw", power_sum - reported["power_mw"], 9)
    put("leakage_total_mw", leakage_sum)
    put("leakage_signoff_mw", reported["leakage_power_mw"])
    put("leakage_sum_difference_mw", leakage_sum - reported["leakage_power_mw"], 9)
    put("power_clock_tree_against_signoff_mw", clock_tree - reported["clock_power_mw"], 9)
    put("power_registers_against_signoff_mw", totals["registers"][5] - reported["sequential_power_mw"], 9)
    put("power_macros_against_signoff_mw", totals["macros"][5] + macro_added_mw - reported["macro_power_mw"], 9)
    put("area_cells_um2", cell_area, 3)
    put("area_cells_against_signoff_um2", cell_area - reported["cell_area_um2"], 3)
    if placed != reported["placed_cells"]:
        raise Failure(f"{placed} cells in the power table against {reported['placed_cells']} placed cells in report.json")
    if abs(power_sum - reported["power_mw"]) > 1e-3:
        raise Failure(f"the groups add up to {power_sum:.4f} mW against sign-off's {reported['power_mw']:.4f} mW")
    if abs(leakage_sum - reported["leakage_power_mw"]) > 1e-3:
        raise Failure(f"leakage adds up to {leakage_sum:.4f} mW against sign-off's {reported['leakage_power_mw']:.4f} mW")

    # MACRO PATHS
    macro_classes = read_macro_classes(arguments.paths)
    put("macro_classes_setup_worst_ps", min(macro_classes.values()), 2)

    # HOLD BUFFERS BY PLACE AND NEED
    buffers = read_hold_buffers(arguments.paths)
    if len(buffers) != totals["hold_buffers"][0]:
        raise Failure(f"{len(buffers)} hold buffers traced against {totals['hold_buffers'][0]} hold cells")
    groups = {}
    for place in ("functional", "scan"):
        for need in ("both", "func_only", "shift_only", "neither", "untimed"):
            groups[(place, need)] = [0, 0.0]
    for entry in buffers.values():
        place = "scan" if entry["link"] == "scan" else "functional"
        if entry["func"] is None or entry["shift"] is None:
            need = "untimed"
        else:
            need = ("neither", "shift_only", "func_only", "both")[2 * (entry["func"] < 0) + (entry["shift"] < 0)]
        groups[(place, need)][0] += 1
        groups[(place, need)][1] += entry["area"]
    for place in ("functional", "scan"):
        count = sum(groups[(place, need)][0] for need in ("both", "func_only", "shift_only", "neither", "untimed"))
        needed = sum(groups[(place, need)][0] for need in ("both", "func_only", "shift_only"))
        put(f"{place}_hold_buffers", count)
        put(f"{place}_hold_buffers_needed", needed)
        for need in ("both", "func_only", "shift_only", "neither", "untimed"):
            put(f"{place}_hold_buffers_needed_{need}", groups[(place, need)][0])
            put(f"{place}_hold_buffers_needed_{need}_area_um2", groups[(place, need)][1], 3)

    # ROUTER AGAINST SIGN-OFF
    # Differences are the router's slack less sign-off's, endpoint by endpoint,
    # so a positive one means that the router is optimistic.
    optimistic = {stage: 0.0 for stage in STAGES}
    for stage in STAGES:
        signoff = arguments.signoff if stage == "routed" else arguments.grt_signoff
        for mode in MODES:
            router = read_router_slacks(os.path.join(arguments.timing, f"{stage}_{mode}.tsv"))
            for corner, check in CHECKS:
                reference, duplicates = read_signoff_slacks(os.path.join(signoff, "timing", mode, corner, "sta.tsv"))
                reference = reference[check]
                ours = router.get((corner, check))
                if not ours:
                    raise Failure(f"{stage} {mode}: the router gave no {check} slacks at {corner}")
                prefix = f"{check}_{corner.lower()}_{stage}_{mode}"
                matched = [pin for pin in ours if pin in reference]
                if not matched:
                    raise Failure(f"{prefix}: no endpoint matched by name")
                put(f"{prefix}_matched", len(matched))
                put(f"{prefix}_router_only", len(ours) - len(matched))
                put(f"{prefix}_signoff_only", len(reference) - len(matched))
                put(f"{prefix}_signoff_duplicates", duplicates[check])
                put(f"{prefix}_router_worst_ps", min(ours.values()), 2)
                put(f"{prefix}_signoff_worst_ps", min(reference.values()), 2)
                worst_pin = min(matched, key=lambda pin: reference[pin])
                put(f"{prefix}_signoff_worst_endpoint_diff_ps", ours[worst_pin] - reference[worst_pin], 2)
                for label, value in distribution([ours[pin] - reference[pin] for pin in matched]).items():
                    put(f"{prefix}_diff_{label}_ps", value, 2)
                near = [pin for pin in matched if reference[pin] < NEAR_PS[check]]
                put(f"{prefix}_near_matched", len(near))
                if near:
                    spread = distribution([ours[pin] - reference[pin] for pin in near])
                    for label, value in spread.items():
                        put(f"{prefix}_near_diff_{label}_ps", value, 2)
                    if check == "hold":
                        optimistic[stage] = max(optimistic[stage], spread["max"])

    # HOLD MARGINS
    # The largest optimistic difference among near-critical hold endpoints, in
    # either mode and at either corner, rounded up to a whole picosecond.
    for stage in STAGES:
        put(f"hold_margin_{stage}_ps", math.ceil(optimistic[stage]))

    if others:
        print(f"figures: {len(others)} cells of no known kind, counted as other: {', '.join(others[:5])}")
    temporary = arguments.out + ".part"
    with open(temporary, "w") as out:
        for key, value in figures.items():
            out.write(f"{key}\t{value}\n")
    os.replace(temporary, arguments.out)
    print(f"figures: {len(figures)} figures in {arguments.out}")
    print(f"figures: groups add up to {power_sum:.4f} mW against sign-off's {reported['power_mw']:.4f} mW, "
          f"leakage {leakage_sum:.4f} against {reported['leakage_power_mw']:.4f} mW")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"figures: FAIL {failure}")
        sys.exit(1)
