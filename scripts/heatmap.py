#!/usr/bin/env python3
import argparse
import struct
import sys
import zlib

# COLOURS
STOPS = [
    (0.0, (20, 30, 110)),
    (0.5, (40, 170, 70)),
    (0.8, (240, 220, 40)),
    (1.0, (210, 30, 30)),
]
BLANK = (150, 150, 150)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)

# SIZES
MAX_WIDTH = 1200
MAX_HEIGHT = 900
MARGIN = 12
TEXT_SCALE = 2
BAR_PIXELS_PER_UNIT = 200
BAR_TOP_VALUE = 1.2
BAR_HEIGHT = 12
TICKS = [(0.0, "0"), (0.5, "0.5"), (0.8, "0.8"), (1.0, "1.0")]

# Glyphs of three by five pixels, rows from the top
FONT = {
    "A": "010101111101101", "B": "110101110101110", "C": "011100100100011",
    "D": "110101101101110", "E": "111100110100111", "F": "111100110100100",
    "G": "011100101101011", "H": "101101111101101", "I": "111010010010111",
    "J": "001001001101010", "K": "101101110101101", "L": "100100100100111",
    "M": "101111111101101", "N": "110101101101101", "O": "010101101101010",
    "P": "110101110100100", "Q": "010101101110011", "R": "110101110101101",
    "S": "011100010001110", "T": "111010010010010", "U": "101101101101111",
    "V": "101101101101010", "W": "101101111111101", "X": "101101010101101",
    "Y": "101101010010010", "Z": "111001010100111",
    "0": "111101101101111", "1": "010110010010111", "2": "110001010100111",
    "3": "110001010001110", "4": "101101111001001", "5": "111100110001110",
    "6": "011100111101111", "7": "111001010010010", "8": "111101111101111",
    "9": "111101111001110",
    ".": "000000000000010", ",": "000000000010100", "-": "000000111000000",
    "_": "000000000000111", "/": "001001010100100", ":": "000010000010000",
    "(": "010100100100010", ")": "010001001001010", "%": "101001010100101",
    ">": "100010001010100", "=": "000111000111000", "+": "000010111010000",
    " ": "000000000000000",
}


def fail(message):
    print(f"heatmap: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_grid(path):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    header = {}
    grid = []
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            key, _, value = line[1:].strip().partition("\t")
            header[key] = value
            continue
        if not line.strip():
            continue
        row = []
        for field in line.split("\t"):
            if field == "-":
                row.append(None)
                continue
            try:
                value = float(field)
            except ValueError:
                fail(f"{path}:{number}: '{field}' is not a number")
            if value != value:
                fail(f"{path}:{number}: value is not a number")
            row.append(value)
        grid.append(row)
    if not grid:
        fail(f"{path}: no grid")
    for key in ("rows", "columns", "order"):
        if key not in header:
            fail(f"{path}: no '{key}' line in the header")
    try:
        rows = int(header["rows"])
        columns = int(header["columns"])
    except ValueError:
        fail(f"{path}: rows and columns must be whole numbers")
    if len(grid) != rows:
        fail(f"{path}: {len(grid)} rows of values, the header gives {rows}")
    for index, row in enumerate(grid):
        if len(row) != columns:
            fail(f"{path}: row {index + 1} has {len(row)} values, the header gives {columns}")
    if header["order"] == "south row first":
        grid.reverse()
    elif header["order"] != "north row first":
        fail(f"{path}: unknown order '{header['order']}'")
    return header, grid


def colour(value):
    if value is None:
        return BLANK
    if value <= STOPS[0][0]:
        return STOPS[0][1]
    for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
        if value < high:
            share = (value - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return STOPS[-1][1]


def text_width(text):
    return max(len(text) * 4 - 1, 0) * TEXT_SCALE


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(WHITE) * width * height)

    def fill(self, x, y, width, height, rgb):
        run = bytes(rgb) * width
        for line in range(y, y + height):
            start = (line * self.width + x) * 3
            self.pixels[start:start + len(run)] = run

    def row(self, x, y, run, height):
        for line in range(y, y + height):
            start = (line * self.width + x) * 3
            self.pixels[start:start + len(run)] = run

    def frame(self, x, y, width, height):
        self.fill(x - 1, y - 1, width + 2, 1, BLACK)
        self.fill(x - 1, y + height, width + 2, 1, BLACK)
        self.fill(x - 1, y - 1, 1, height + 2, BLACK)
        self.fill(x + width, y - 1, 1, height + 2, BLACK)

    def text(self, x, y, text):
        for character in text.upper():
            glyph = FONT.get(character, FONT[" "])
            for index, bit in enumerate(glyph):
                if bit == "1":
                    column, line = index % 3, index // 3
                    self.fill(x + column * TEXT_SCALE, y + line * TEXT_SCALE, TEXT_SCALE, TEXT_SCALE, BLACK)
            x += 4 * TEXT_SCALE

    def save(self, path):
        stride = self.width * 3
        raw = b"".join(b"\x00" + bytes(self.pixels[line * stride:(line + 1) * stride]) for line in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        try:
            with open(path, "wb") as target:
                target.write(b"\x89PNG\r\n\x1a\n")
                target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
                target.write(chunk(b"IDAT", zlib.compress(raw, 9)))
                target.write(chunk(b"IEND", b""))
        except OSError as error:
            fail(f"cannot write {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description="Draw a grid of ratios from the layout maps as a PNG picture, north up.")
    parser.add_argument("grid", help="density or congestion TSV")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--title", help="text above the map (default: the map's name)")
    arguments = parser.parse_args()

    header, grid = read_grid(arguments.grid)
    rows, columns = len(grid), len(grid[0])
    scale = max(1, min(MAX_WIDTH // columns, MAX_HEIGHT // rows))
    title = arguments.title if arguments.title is not None else header.get("map", "")
    blank_label = header.get("blank", "no value")

    # PICTURE SIZE
    text_height = 5 * TEXT_SCALE
    map_width = columns * scale
    map_height = rows * scale
    bar_width = round(BAR_TOP_VALUE * BAR_PIXELS_PER_UNIT)
    legend_width = bar_width + 3 * MARGIN + BAR_HEIGHT + text_width(blank_label)
    width = max(map_width, legend_width, text_width(title)) + 2 * MARGIN
    map_top = MARGIN + text_height + MARGIN
    bar_top = map_top + map_height + MARGIN + 2
    height = bar_top + BAR_HEIGHT + 4 + text_height + MARGIN
    canvas = Canvas(width, height)

    # TITLE AND MAP
    canvas.text(MARGIN, MARGIN, title)
    for index, values in enumerate(grid):
        run = b"".join(bytes(colour(value)) * scale for value in values)
        canvas.row(MARGIN, map_top + index * scale, run, scale)
    canvas.frame(MARGIN, map_top, map_width, map_height)

    # COLOUR BAR
    run = b"".join(bytes(colour(step / BAR_PIXELS_PER_UNIT)) for step in range(bar_width))
    canvas.row(MARGIN, bar_top, run, BAR_HEIGHT)
    canvas.frame(MARGIN, bar_top, bar_width, BAR_HEIGHT)
    for value, label in TICKS:
        x = MARGIN + round(value * BAR_PIXELS_PER_UNIT)
        canvas.fill(x, bar_top + BAR_HEIGHT, 1, 3, BLACK)
        canvas.text(max(MARGIN, x - text_width(label) // 2), bar_top + BAR_HEIGHT + 4, label)
    swatch_x = MARGIN + bar_width + 2 * MARGIN
    canvas.fill(swatch_x, bar_top, BAR_HEIGHT, BAR_HEIGHT, BLANK)
    canvas.frame(swatch_x, bar_top, BAR_HEIGHT, BAR_HEIGHT)
    canvas.text(swatch_x + BAR_HEIGHT + MARGIN // 2, bar_top + 1, blank_label)

    canvas.save(arguments.picture)
    print(f"heatmap: {arguments.picture}, {columns} x {rows} bins at {scale} px, {width} x {height} px, north up")
    print(f"heatmap: 0 dark blue, 0.5 green, 0.8 yellow, 1.0 and above red, grey {blank_label}")


if __name__ == "__main__":
    main()
