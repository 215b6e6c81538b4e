#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from heatmap import BLACK, MARGIN, TEXT_SCALE, Canvas, text_width

# COLOURS
CORE = (150, 150, 150)
MACRO_FILL = (205, 215, 232)
MACRO_EDGE = (90, 100, 130)
DOMAIN_COLOURS = {
    "clk": (30, 90, 210),
    "apb_clk": (235, 130, 20),
    "none": (0, 0, 0),
}
INCOMPLETE = (0, 0, 0)
USED = (150, 150, 150)
OVER_COLOURS = {
    "control": (190, 0, 170),
    "other": (225, 35, 35),
}
DENSITY_DEPTH = 70

# SIZES
MAX_WIDTH = 1200
MAX_HEIGHT = 900
MARKER = 9
DOT = 5
SWATCH = 12


def fail(message):
    print(f"spare_map: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_shapes(path):
    shapes = {"macro": [], "area": [], "group": [], "over": []}
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind in ("die", "core"):
                shapes[kind] = [float(value) for value in fields[1:5]]
            elif kind == "macro":
                shapes[kind].append([float(value) for value in fields[2:6]])
            elif kind == "grid":
                shapes[kind] = (float(fields[1]), int(fields[2]), int(fields[3]))
            elif kind == "area":
                shapes[kind].append((int(fields[1]), int(fields[2]), float(fields[3])))
            elif kind == "group":
                box = [float(value) for value in fields[2:6]]
                if fields[7] not in ("yes", "no", "used"):
                    raise ValueError(fields[7])
                shapes[kind].append((fields[1], box, fields[6], fields[7]))
            elif kind == "over":
                shapes[kind].append((fields[1], float(fields[2]), float(fields[3])))
            else:
                fail(f"{path}:{number}: unknown line '{kind}'")
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot read '{line}'")
    for kind in ("die", "core", "grid"):
        if kind not in shapes:
            fail(f"{path}: no {kind} line")
    return shapes


class Map:
    def __init__(self, canvas, die, left, top, scale):
        self.canvas = canvas
        self.x0, self.y0, self.x1, self.y1 = die
        self.left = left
        self.top = top
        self.scale = scale

    def point(self, x, y):
        column = self.left + round((x - self.x0) * self.scale)
        row = self.top + round((self.y1 - y) * self.scale)
        return column, row

    def box(self, x0, y0, x1, y1, rgb):
        left, bottom = self.point(x0, y0)
        right, top = self.point(x1, y1)
        self.canvas.fill(left, top, max(1, right - left), max(1, bottom - top), rgb)

    def outline(self, x0, y0, x1, y1, rgb):
        left, bottom = self.point(x0, y0)
        right, top = self.point(x1, y1)
        self.canvas.fill(left, top, right - left + 1, 1, rgb)
        self.canvas.fill(left, bottom, right - left + 1, 1, rgb)
        self.canvas.fill(left, top, 1, bottom - top + 1, rgb)
        self.canvas.fill(right, top, 1, bottom - top + 1, rgb)

    def marker(self, x, y, size, rgb):
        column, row = self.point(x, y)
        self.canvas.fill(column - size // 2, row - size // 2, size, size, rgb)


def main():
    parser = argparse.ArgumentParser(description="Draw the spare groups over the layout as a PNG picture, north up.")
    parser.add_argument("shapes", help="map data written by check_spares.tcl")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--title", default="spare groups")
    arguments = parser.parse_args()

    shapes = read_shapes(arguments.shapes)
    die = shapes["die"]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    if die_width <= 0 or die_height <= 0:
        fail("empty die")
    scale = min(MAX_WIDTH / die_width, MAX_HEIGHT / die_height)

    # PICTURE SIZE
    text_height = 5 * TEXT_SCALE
    map_width = round(die_width * scale) + 1
    map_height = round(die_height * scale) + 1
    legend = [
        ("clk group", DOMAIN_COLOURS["clk"], MARKER),
        ("apb_clk group", DOMAIN_COLOURS["apb_clk"], MARKER),
        ("incomplete or unclocked", INCOMPLETE, MARKER),
        ("control cell over", OVER_COLOURS["control"], DOT + 2),
        ("other cell over", OVER_COLOURS["other"], DOT + 2),
    ]
    if any(state == "used" for _, _, _, state in shapes["group"]):
        legend.insert(3, ("partly used", USED, MARKER))
    legend_width = sum(SWATCH + MARGIN // 2 + text_width(label) + 2 * MARGIN for label, _, _ in legend)
    width = max(map_width, legend_width, text_width(arguments.title)) + 2 * MARGIN
    map_top = MARGIN + text_height + MARGIN
    legend_top = map_top + map_height + MARGIN
    height = legend_top + SWATCH + MARGIN
    canvas = Canvas(width, height)
    layout = Map(canvas, die, MARGIN, map_top, scale)
    canvas.text(MARGIN, MARGIN, arguments.title)

    # CELL DENSITY
    bin_um, columns, rows = shapes["grid"]
    for column, row, area in shapes["area"]:
        if not (0 <= column < columns and 0 <= row < rows):
            fail(f"bin {column}, {row} outside the {columns} x {rows} grid")
        density = min(1.0, area / (bin_um * bin_um))
        grey = 255 - round(DENSITY_DEPTH * density)
        x0 = die[0] + column * bin_um
        y0 = die[1] + row * bin_um
        layout.box(x0, y0, min(x0 + bin_um, die[2]), min(y0 + bin_um, die[3]), (grey, grey, grey))

    # OUTLINES AND MACROS
    for box in shapes["macro"]:
        layout.box(*box, MACRO_FILL)
        layout.outline(*box, MACRO_EDGE)
    layout.outline(*shapes["core"], CORE)
    layout.outline(*die, BLACK)

    # CELLS OVER THEIR DISTANCE
    for kind, x, y in shapes["over"]:
        layout.marker(x, y, DOT, OVER_COLOURS.get(kind, BLACK))

    # GROUPS
    for name, (x0, y0, x1, y1), domain, state in shapes["group"]:
        x = (x0 + x1) / 2
        y = (y0 + y1) / 2
        if state == "no" or domain not in ("clk", "apb_clk"):
            layout.marker(x, y, MARKER + 4, INCOMPLETE)
        elif state == "used":
            layout.marker(x, y, MARKER + 4, USED)
        layout.marker(x, y, MARKER, DOMAIN_COLOURS.get(domain, BLACK))
        column, row = layout.point(x, y)
        label_x = column + MARKER // 2 + 2
        if label_x + text_width(name) >= width:
            label_x = column - MARKER // 2 - 2 - text_width(name)
        canvas.text(label_x, max(0, row - MARKER // 2 - text_height), name)

    # LEGEND
    x = MARGIN
    for label, rgb, size in legend:
        offset = (SWATCH - size) // 2
        canvas.fill(x + offset, legend_top + offset, size, size, rgb)
        canvas.text(x + SWATCH + MARGIN // 2, legend_top + 1, label)
        x += SWATCH + MARGIN // 2 + text_width(label) + 2 * MARGIN

    canvas.save(arguments.picture)
    counts = {kind: sum(1 for entry in shapes["over"] if entry[0] == kind) for kind in OVER_COLOURS}
    print(f"spare_map: {arguments.picture}, {len(shapes['group'])} groups, "
          f"{counts['control']} control and {counts['other']} other cells over their distance, {width} x {height} px")


if __name__ == "__main__":
    main()
