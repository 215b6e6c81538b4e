#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from heatmap import BLACK, MARGIN, Canvas, text_width

# COLOURS
CELL = (215, 215, 215)
SPARE = (120, 160, 235)
USED = (225, 35, 35)
LAYER_COLOURS = {
    "M1": (90, 90, 90),
    "M2": (40, 160, 60),
    "M3": (30, 90, 210),
    "M4": (235, 130, 20),
    "M5": (170, 40, 190),
}
PIXELS_PER_UM = 32
WIRE = 3


def fail(message):
    print(f"eco_map: FAIL {message}")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for name, width, height in re.findall(r"\nMACRO (\S+).*?\n\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_table(path):
    used, nets = set(), set()
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#") or len(fields) != 4:
            continue
        if fields[1].startswith("spare_"):
            used.add(fields[1])
        if not re.fullmatch(r"spare_\d+_low", fields[3]):
            nets.add(fields[3])
    if not used or not nets:
        fail(f"{path} names no spare or no net")
    return used, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    used, nets = read_table(arguments.table)
    try:
        text = open(arguments.def_path).read()
    except OSError as error:
        fail(f"cannot read {arguments.def_path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or "\nCOMPONENTS" not in text or "\nNETS" not in text:
        fail(f"{arguments.def_path} has no units, components or nets")
    scale = int(units.group(1))
    x0, y0, x1, y1 = arguments.area
    width = int((x1 - x0) * PIXELS_PER_UM)
    height = int((y1 - y0) * PIXELS_PER_UM)
    legend = 16 * 4
    canvas = Canvas(width + 2 * MARGIN, height + 2 * MARGIN + legend)

    def box(left, bottom, right, top, rgb):
        left, right = max(left, x0), min(right, x1)
        bottom, top = max(bottom, y0), min(top, y1)
        if right <= left or top <= bottom:
            return
        px = MARGIN + int((left - x0) * PIXELS_PER_UM)
        py = MARGIN + int((y1 - top) * PIXELS_PER_UM)
        canvas.fill(px, py, max(1, int((right - left) * PIXELS_PER_UM)), max(1, int((top - bottom) * PIXELS_PER_UM)), rgb)

    # CELLS
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    found = set()
    used_boxes = []
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        if master not in sizes:
            fail(f"no LEF size for {master}")
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        left, bottom = int(x) / scale, int(y) / scale
        group = re.match(r"spare_(\d+)_", name)
        if name in used:
            found.add(name)
            used_boxes.append((left, bottom, left + cell_width, bottom + cell_height))
            continue
        elif group and any(spare.startswith(f"spare_{group.group(1)}_") for spare in used):
            rgb = SPARE
        elif master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        else:
            rgb = CELL
        box(left + 0.02, bottom + 0.02, left + cell_width - 0.02, bottom + cell_height - 0.02, rgb)
    if found != used:
        fail(f"spares of the table not in {arguments.def_path}: {' '.join(sorted(used - found))}")

    # WIRING OF THE CHANGED NETS
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    drawn = set()
    for entry in re.finditer(r"\n    - (\S+) (.*?);", section, re.S):
        if entry.group(1) not in nets:
            continue
        drawn.add(entry.group(1))
        for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d) ((?:\( [-\d*]+ [-\d*]+(?: \d+)? \) ?)+)", entry.group(2)):
            coordinates = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
            last = None
            for x, y in coordinates:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    half = WIRE / 2 / PIXELS_PER_UM
                    box(min(x, last[0]) / scale - half, min(y, last[1]) / scale - half,
                        max(x, last[0]) / scale + half, max(y, last[1]) / scale + half, LAYER_COLOURS.get(layer, BLACK))
                last = (x, y)
    if drawn != nets:
        fail(f"nets of the table not in {arguments.def_path}: {' '.join(sorted(nets - drawn))}")

    # Used spares go on top of their own wiring.
    for left, bottom, right, top in used_boxes:
        box(left, bottom, right, top, BLACK)
        box(left + 0.04, bottom + 0.04, right - 0.04, top - 0.04, USED)

    # LEGEND
    canvas.frame(MARGIN, MARGIN, width, height)
    line = MARGIN + height + 8
    canvas.text(MARGIN, line, arguments.title)
    line += 16
    x = MARGIN
    for label, rgb in [("USED SPARE", USED), ("SPARE LEFT", SPARE), ("CELL", CELL)] + list(LAYER_COLOURS.items())[1:]:
        canvas.fill(x, line, 12, 12, rgb)
        canvas.text(x + 16, line, label)
        x += 16 + text_width(label) + 16
    canvas.text(MARGIN, line + 18, f"X {x0:g} TO {x1:g} UM, Y {y0:g} TO {y1:g} UM")
    canvas.save(arguments.out)
    print(f"eco_map: {len(used)} used spares and {len(nets)} nets drawn into {arguments.out}")


if __name__ == "__main__":
    main()
