#!/usr/bin/env python3
"""Before-and-after table of layouts, as reStructuredText.

Each column is a folder written by make compare-bundle: sign-off's
report.json, figures.tsv and func_SS.tsv of make report-figures, slow.txt and
fast.txt of make check-clocks and units.tsv of scripts/unit_cells.py. A
missing file or figure fails the table, so that no cell stands empty by
accident.

    compare_runs.py --column "release 1.2 (r30)" DIR --column "rast16 (r29)" DIR
"""
import argparse
import json
import os
import re
import sys


class Failure(Exception):
    pass


def read_tsv(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    figures = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 2:
            figures[fields[0]] = fields[1]
    return figures


def read_classes(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    classes, failing = {}, {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "class" and fields[2] == "max":
            classes[fields[1]] = float(fields[4])
        elif fields[0] == "failing":
            failing[fields[1]] = (int(fields[2]), float(fields[3]))
    if not classes or "whole design" not in failing:
        raise Failure(f"{path}: no class or failing rows")
    return classes, failing


def read_clocks(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    figures = {}
    for line in open(path):
        match = re.match(r"\s*(ok|FAIL)\s+(clk_insertion|clk_skew)\s+([0-9.]+) ps", line)
        if match:
            figures[match.group(2)] = float(match.group(3))
    if len(figures) != 2:
        raise Failure(f"{path}: no clk insertion and skew lines")
    return figures


def read_units(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    units = {}
    for line in open(path):
        fields = line.split("\t")
        if len(fields) == 4 and fields[1].strip().isdigit():
            units[fields[0]] = (int(fields[1]), int(fields[2]), float(fields[3]))
    if "total" not in units:
        raise Failure(f"{path}: no total row")
    return units


class Column:
    def __init__(self, label, folder):
        self.label = label
        report = os.path.join(folder, "report.json")
        if not os.path.isfile(report):
            raise Failure(f"missing {report}")
        self.report = json.load(open(report))["figures"]
        self.figures = read_tsv(os.path.join(folder, "figures.tsv"))
        self.classes, self.failing = read_classes(os.path.join(folder, "func_SS.tsv"))
        self.clocks = {corner: read_clocks(os.path.join(folder, f"{corner}.txt")) for corner in ("slow", "fast")}
        self.units = read_units(os.path.join(folder, "units.tsv"))

    def figure(self, key):
        if key in self.figures:
            return float(self.figures[key])
        if key in self.report:
            return float(self.report[key])
        raise Failure(f"{self.label}: no figure {key}")


def number(value, digits):
    return f"{value:,.{digits}f}"


def signed(value, digits=1):
    return f"{value:+,.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--column", nargs=2, action="append", metavar=("LABEL", "FOLDER"), required=True)
    parser.add_argument("--class-limit-ps", type=float, default=150.0,
                        help="list a path class if any column has less setup slack than this")
    arguments = parser.parse_args()
    columns = [Column(label, folder) for label, folder in arguments.column]

    rows = []

    def row(name, values):
        rows.append([name] + values)

    def each(function):
        return [function(column) for column in columns]

    row("setup at SS, ``func`` (sign-off, ps)", each(lambda c: signed(1000 * c.figure("setup_slack_func_SS_ns"))))
    row("setup TNS at SS, ``func`` (path report, ps)",
        each(lambda c: f"{number(c.failing['whole design'][1], 1)} ({c.failing['whole design'][0]} ends)"))
    row("hold at FF / SS (sign-off, ps)", each(lambda c: f"{signed(1000 * c.figure('hold_slack_func_FF_ns'))} / "
                                                          f"{signed(1000 * c.figure('hold_slack_func_SS_ns'))}"))
    names = []
    for column in columns:
        for name, slack in column.classes.items():
            if name not in names and (slack < arguments.class_limit_ps or "macros" in name):
                names.append(name)
    for name in names:
        row(f"setup at SS: {name} (ps)",
            each(lambda c: signed(c.classes[name]) if name in c.classes else "no such class"))

    row("cells with a threshold voltage: LVT / SLVT", each(
        lambda c: f"{number(c.figure('slvt_share_cells') - c.figure('slvt_cells'), 0)} / {number(c.figure('slvt_cells'), 0)}"))
    row("SLVT share (%)", each(lambda c: number(c.figure("slvt_share_pct"), 2)))

    kinds = ["registers", "clock_gates", "clock_tree_buffers", "logic", "hold_buffers", "repair_buffers",
             "repair_logic", "port_buffers", "tie_cells", "taps"]
    for kind in kinds:
        row(f"cell area: {kind.replace('_', ' ')} (um2)", each(lambda c: number(c.figure(f"area_{kind}_um2"), 1)))
    row("cell area, all cells (um2)", each(lambda c: number(c.figure("area_cells_um2"), 1)))

    for kind in ["macros"] + kinds[:-2]:
        row(f"power at TT: {kind.replace('_', ' ')} (mW)", each(lambda c: number(c.figure(f"power_{kind}_mw"), 3)))
    row("power at TT, workload (mW)", each(lambda c: number(c.figure("power_total_mw"), 3)))
    row("leakage at TT: cells / macros (mW)", each(
        lambda c: f"{number(c.figure('leakage_cells_tt_mw'), 4)} / {number(c.figure('leakage_macros_mw'), 4)}"))
    row("leakage at TT: LVT / SLVT cells (mW)", each(
        lambda c: f"{number(c.figure('leakage_lvt_mw'), 4)} / {number(c.figure('leakage_slvt_mw'), 4)}"))

    for place in ("functional", "scan"):
        row(f"hold buffers, {place}: all / needed at sign-off", each(
            lambda c: f"{number(c.figure(f'{place}_hold_buffers'), 0)} / {number(c.figure(f'{place}_hold_buffers_needed'), 0)}"))

    row("``clk`` insertion SS / FF, every sink (ps)", each(
        lambda c: f"{number(c.clocks['slow']['clk_insertion'], 1)} / {number(c.clocks['fast']['clk_insertion'], 1)}"))
    row("``clk`` skew SS / FF, every sink (ps)", each(
        lambda c: f"{number(c.clocks['slow']['clk_skew'], 1)} / {number(c.clocks['fast']['clk_skew'], 1)}"))
    row("clock latency / skew at the registers (sign-off, ps)", each(
        lambda c: f"{number(1000 * c.figure('clock_latency_ns'), 1)} / {number(1000 * c.figure('clock_skew_ns'), 1)}"))
    row("static IR drop (%, mV)", each(
        lambda c: f"{number(c.figure('ir_drop_pct'), 2)}, {number(c.figure('ir_drop_mv'), 2)}"))

    for unit, label in (("u_coverage", "coverage array"), ("u_tile_walker", "tile walker"), ("total", "all units")):
        row(f"{label}: cells / registers / area (um2)", each(
            lambda c: "{:,} / {:,} / {:,.1f}".format(*c.units[unit]) if unit in c.units else "no such unit"))

    header = ["Figure"] + [column.label for column in columns]
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for line in [header] + rows:
        print(f"   * - {line[0]}")
        for cell in line[1:]:
            print(f"     - {cell}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"compare_runs: FAIL {failure}")
        sys.exit(1)
