#!/usr/bin/env python3
"""Tables of the DRC windows that sign-off judged and of the markers per rule."""
import argparse
import collections
import glob
import os
import sys

import klayout.db as db

COLUMNS = 21
ROWS = 14


def fail(message):
    print(f"drc_windows: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# The deck runs on windows of the die cut into 21 x 14, each streamed with a
# margin. Wires and rails that pass through keep their full length on some
# layers, and a sparse layer may hold a small piece only, so a window is
# known by the median centre of the layers whose extent is near one window's.
def window_of(gds, die):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    size_x = die[0] / COLUMNS
    size_y = die[1] / ROWS
    centres_x = []
    centres_y = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if 0.7 * size_x < box.width() < 1.5 * size_x and 0.7 * size_y < box.height() < 1.5 * size_y:
            centres_x.append((box.left + box.right) / 2)
            centres_y.append((box.bottom + box.top) / 2)
    if not centres_x:
        fail(f"{gds}: no layer has the extent of one window")
    centre_x = sorted(centres_x)[len(centres_x) // 2]
    centre_y = sorted(centres_y)[len(centres_y) // 2]
    return int(centre_x / size_x), int(centre_y / size_y)


# The macros' outlines in um, from the final DEF's placed components whose
# master the LEF files size. A LEF SIZE is width BY height; the DEF gives the
# lower left corner in database units, and E, W, FE and FW turn the macro.
def macro_boxes(def_path, lef_paths):
    sizes = {}
    for lef_path in lef_paths:
        macro = None
        with open(lef_path) as lef:
            for line in lef:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                    sizes[macro] = (float(fields[1]), float(fields[3].rstrip(";")))
    if not sizes:
        fail(f"no MACRO with a SIZE in {' '.join(lef_paths)}")
    boxes = []
    units = None
    with open(def_path) as design:
        for line in design:
            fields = line.split()
            if len(fields) >= 4 and fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(fields[3])
            if len(fields) >= 3 and fields[0] == "-" and fields[2] in sizes:
                if units is None:
                    fail(f"{def_path}: a component before UNITS DISTANCE MICRONS")
                if (len(fields) < 10 or fields[3] != "+" or fields[4] not in ("FIXED", "PLACED")
                        or fields[5] != "(" or fields[8] != ")"):
                    fail(f"{def_path}: unparsed placement of {fields[1]}")
                width, height = sizes[fields[2]]
                if fields[9].rstrip(";") in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = float(fields[6]) / units
                y = float(fields[7]) / units
                boxes.append((x, y, x + width, y + height))
    if not boxes:
        fail(f"{def_path}: no placed component of {', '.join(sorted(sizes))}")
    return boxes


def macro_share(column, row, size_x, size_y, boxes):
    left, bottom = column * size_x, row * size_y
    right, top = left + size_x, bottom + size_y
    covered = 0.0
    for box in boxes:
        width = min(right, box[2]) - max(left, box[0])
        height = min(top, box[3]) - max(bottom, box[1])
        if width > 0 and height > 0:
            covered += width * height
    return covered / (size_x * size_y)


# The markers that sign-off counts are listed one a line, rule first
def markers_of(listing):
    counts = collections.Counter()
    with open(listing) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 5:
                fail(f"{listing}:{number}: unparsed line")
            counts[fields[0]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, help="die width and height in um")
    parser.add_argument("--def", dest="def_path", help="final DEF, to mark the windows that lie over macros")
    parser.add_argument("--lef", action="append", default=[], help="a LEF file that sizes macros of --def (repeat)")
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER, a sign-off drc folder for each seed")
    arguments = parser.parse_args()

    windows = {}
    markers = {}
    for run in arguments.runs:
        name, folder = run.split("=", 1)
        reports = sorted(glob.glob(os.path.join(folder, "window*.lyrdb")))
        if not reports:
            fail(f"no window reports in {folder}")
        windows[name] = set()
        for report in reports:
            gds = report[: -len(".lyrdb")] + ".gds"
            if not os.path.exists(gds):
                fail(f"missing {gds}")
            windows[name].add(window_of(gds, arguments.die))
        listing = os.path.join(folder, "violations.txt")
        if not os.path.exists(listing):
            fail(f"missing {listing}")
        markers[name] = markers_of(listing)
        if len(windows[name]) != len(reports):
            fail(f"{folder}: {len(reports)} reports but {len(windows[name])} distinct windows")

    names = list(windows)
    judged = set().union(*windows.values())
    total = COLUMNS * ROWS
    print("Windows judged")
    print()
    print(f"{'Seed':<10}  {'Windows':>7}  {'New':>5}  {'Judged so far':>13}")
    seen = set()
    for name in names:
        new = windows[name] - seen
        seen |= windows[name]
        print(f"{name:<10}  {len(windows[name]):>7}  {len(new):>5}  {len(seen):>6} of {total}")
    print()
    print(f"{len(judged)} of {total} windows judged ({100.0 * len(judged) / total:.1f}% of the die), "
          f"{total - len(judged)} not judged")
    print()
    print("Markers per rule")
    print()
    rules = sorted(set().union(*markers.values()), key=lambda rule: -sum(markers[n][rule] for n in names))
    width = max(len(rule) for rule in rules)
    print(f"{'Rule':<{width}}  " + "  ".join(f"{name:>10}" for name in names))
    for rule in rules:
        print(f"{rule:<{width}}  " + "  ".join(f"{markers[name][rule]:>10}" for name in names))
    print(f"{'total':<{width}}  " + "  ".join(f"{sum(markers[name].values()):>10}" for name in names))
    print()
    if arguments.def_path:
        if not arguments.lef:
            fail("--def needs --lef")
        boxes = macro_boxes(arguments.def_path, arguments.lef)
        size_x = arguments.die[0] / COLUMNS
        size_y = arguments.die[1] / ROWS
        over = {(column, row) for column in range(COLUMNS) for row in range(ROWS)
                if macro_share(column, row, size_x, size_y, boxes) >= 0.5}
        print(f"{len(boxes)} macros; {len(over)} windows lie at least half over a macro, "
              f"{len(over & judged)} of them judged")
        print(f"{len(over - judged)} of the {total - len(judged)} windows not judged lie at least half over a macro")
        print()
        print("Windows by row, from the south edge (x judged, . not judged, m not judged and at least half over a macro)")
        print()
        for row in reversed(range(ROWS)):
            print(f"{row:>2}  " + "".join(
                "x" if (column, row) in judged else "m" if (column, row) in over else "."
                for column in range(COLUMNS)))
    else:
        print("Windows by row, from the south edge (x judged, . not judged)")
        print()
        for row in reversed(range(ROWS)):
            print(f"{row:>2}  " + "".join("x" if (column, row) in judged else "." for column in range(COLUMNS)))


if __name__ == "__main__":
    main()
