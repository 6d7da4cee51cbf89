#!/usr/bin/env python3
# ============================================================================
# ir_map.py  Drop map of one level and rail as a PNG
# ============================================================================
"""usage: ir_map.py --voltage CSV --grid TSV --rail VDD|VSS --bin UM --out PNG

CSV is the solver's instance voltage file and TSV the level's table from
flow/ir/straps.tcl. Each bin shows the worst drop of the instances in it.
A macro or partition is one load to the solver and is filled with its own
drop. Blocks and the keep-out are outlined, and the worst instance is
marked with a cross.
"""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

SUPPLY = 0.63
SCALE_PIXELS = 800
MARGIN = 12
BAR_WIDTH = 18
TEXT_SIZE = 2

BACKGROUND, BLACK, WHITE = 0, 1, 2
FIRST_COLOUR = 3
COLOURS = 253

# viridis-like ramp from no drop to the scale's top
RAMP = [(0.0, (68, 1, 84)), (0.25, (59, 82, 139)), (0.5, (33, 145, 140)),
        (0.75, (94, 201, 98)), (1.0, (253, 231, 37))]

GLYPHS = {
    "0": ("01110", "10001", "10011", "10101", "11001", "10001", "01110"),
    "1": ("00100", "01100", "00100", "00100", "00100", "00100", "01110"),
    "2": ("01110", "10001", "00001", "00010", "00100", "01000", "11111"),
    "3": ("11111", "00010", "00100", "00010", "00001", "10001", "01110"),
    "4": ("00010", "00110", "01010", "10010", "11111", "00010", "00010"),
    "5": ("11111", "10000", "11110", "00001", "00001", "10001", "01110"),
    "6": ("00110", "01000", "10000", "11110", "10001", "10001", "01110"),
    "7": ("11111", "00001", "00010", "00100", "01000", "01000", "01000"),
    "8": ("01110", "10001", "10001", "01110", "10001", "10001", "01110"),
    "9": ("01110", "10001", "10001", "01111", "00001", "00010", "01100"),
    ".": ("00000", "00000", "00000", "00000", "00000", "01100", "01100"),
    "m": ("00000", "00000", "11010", "10101", "10101", "10001", "10001"),
    "V": ("10001", "10001", "10001", "10001", "10001", "01010", "00100"),
    "D": ("11100", "10010", "10001", "10001", "10001", "10010", "11100"),
    "S": ("01111", "10000", "10000", "01110", "00001", "00001", "11110"),
    " ": ("00000",) * 7,
}


class MapError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_grid(path):
    grid = {"blocks": [], "keepouts": []}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise MapError(f"{path} cannot be read ({error})")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "die":
                grid["die"] = tuple(float(value) for value in fields[1:5])
            elif fields[0] in ("macro", "partition"):
                grid["blocks"].append((fields[1], tuple(float(value) for value in fields[2:6])))
            elif fields[0] == "keepout":
                grid["keepouts"].append(tuple(float(value) for value in fields[1:5]))
        except (ValueError, IndexError):
            raise MapError(f"{path}:{number}: unparsed line {line!r}")
    if "die" not in grid:
        raise MapError(f"{path} has no die line")
    return grid


def read_drops(path, rail):
    drops = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise MapError(f"{path} cannot be read ({error})")
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or [name.strip() for name in header[:6]] != \
                ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise MapError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (ValueError, IndexError):
                raise MapError(f"{path}:{number}: unparsed line {row}")
            drop = (SUPPLY - volts) if rail == "VDD" else volts
            drops.append((row[0], x, y, 1e3 * drop))
    if not drops:
        raise MapError(f"{path} holds no instance voltage")
    return drops


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def ramp_colour(fraction):
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def palette():
    colours = [(224, 224, 224), (0, 0, 0), (255, 255, 255)]
    colours += [ramp_colour(index / (COLOURS - 1)) for index in range(COLOURS)]
    return colours


def nice_top(value):
    for step in (0.1, 0.2, 0.5, 1.0, 2.0, 5.0, 10.0):
        if value / step <= 8:
            return step * int(value / step + 0.999999), step
    return value, value / 4


def draw_text(pixels, x, y, text, colour, size=TEXT_SIZE):
    for character in text:
        glyph = GLYPHS[character]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(size):
                        for dx in range(size):
                            pixels[y + row * size + dy][x + column * size + dx] = colour
        x += 6 * size


def outline(pixels, box, colour):
    x0, y0, x1, y1 = box
    for x in range(x0, x1 + 1):
        pixels[y0][x] = colour
        pixels[y1][x] = colour
    for y in range(y0, y1 + 1):
        pixels[y][x0] = colour
        pixels[y][x1] = colour


def write_png(path, pixels, colours):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    png += chunk(b"PLTE", b"".join(bytes(colour) for colour in colours))
    png += chunk(b"IDAT", zlib.compress(raw, 9))
    png += chunk(b"IEND", b"")
    partial = path.with_name(path.name + ".new")
    partial.write_bytes(png)
    partial.replace(path)


def draw(grid, drops, rail, bin_size):
    die_x0, die_y0, die_x1, die_y1 = grid["die"]
    columns = int((die_x1 - die_x0) / bin_size) + 1
    rows = int((die_y1 - die_y0) / bin_size) + 1
    zoom = max(1, SCALE_PIXELS // columns)

    # Worst drop in each bin
    bins = [[None] * columns for _ in range(rows)]
    block_drop = {}
    names = {name for name, _ in grid["blocks"]}
    for name, x, y, drop in drops:
        if name in names:
            block_drop[name] = drop
            continue
        column = min(columns - 1, max(0, int((x - die_x0) / bin_size)))
        row = min(rows - 1, max(0, int((y - die_y0) / bin_size)))
        if bins[row][column] is None or drop > bins[row][column]:
            bins[row][column] = drop

    # Rows between instance sites are left empty by the binning, so each
    # empty bin takes the worst of its neighbours, once.
    holes = []
    for row in range(rows):
        for column in range(columns):
            if bins[row][column] is not None:
                continue
            near = [bins[r][c] for r in range(max(0, row - 1), min(rows, row + 2))
                    for c in range(max(0, column - 1), min(columns, column + 2)) if bins[r][c] is not None]
            if near:
                holes.append((row, column, max(near)))
    for row, column, value in holes:
        bins[row][column] = value

    for name, (x0, y0, x1, y1) in grid["blocks"]:
        if name not in block_drop:
            raise MapError(f"block {name} has no voltage")
        for row in range(int((y0 - die_y0) / bin_size), min(rows, int((y1 - die_y0) / bin_size) + 1)):
            for column in range(int((x0 - die_x0) / bin_size), min(columns, int((x1 - die_x0) / bin_size) + 1)):
                bins[row][column] = block_drop[name]
    filled = sum(value is not None for line in bins for value in line)
    if filled == 0:
        raise MapError("no bin holds a drop")

    # Scale
    worst = max(drop for _, _, _, drop in drops)
    top, step = nice_top(max(worst, 0.1))
    map_width = columns * zoom
    map_height = rows * zoom
    text_width = 6 * TEXT_SIZE * 6
    width = MARGIN + map_width + MARGIN + BAR_WIDTH + 6 + text_width + MARGIN
    height = MARGIN + 10 * TEXT_SIZE + map_height + MARGIN
    pixels = [bytearray([WHITE]) * width for _ in range(height)]
    map_top = MARGIN + 10 * TEXT_SIZE

    def level(drop):
        return FIRST_COLOUR + min(COLOURS - 1, max(0, round((COLOURS - 1) * drop / top)))

    # Bins, north up
    for row in range(rows):
        y = map_top + (rows - 1 - row) * zoom
        for column in range(columns):
            value = bins[row][column]
            colour = BACKGROUND if value is None else level(value)
            x = MARGIN + column * zoom
            for dy in range(zoom):
                pixels[y + dy][x:x + zoom] = bytes([colour]) * zoom

    def to_pixels(box):
        x0, y0, x1, y1 = box
        return (MARGIN + int((x0 - die_x0) / bin_size * zoom), map_top + int((die_y1 - y1) / bin_size * zoom),
                MARGIN + min(map_width - 1, int((x1 - die_x0) / bin_size * zoom)),
                map_top + min(map_height - 1, int((die_y1 - y0) / bin_size * zoom)))

    outline(pixels, to_pixels(grid["die"]), BLACK)
    for _, box in grid["blocks"]:
        outline(pixels, to_pixels(box), BLACK)
    for box in grid["keepouts"]:
        outline(pixels, to_pixels(box), BLACK)

    # Worst instance
    _, worst_x, worst_y, _ = max(drops, key=lambda item: item[3])
    cross_x = MARGIN + int((worst_x - die_x0) / bin_size * zoom)
    cross_y = map_top + int((die_y1 - worst_y) / bin_size * zoom)
    for offset in range(-8, 9):
        for colour, shift in ((WHITE, 1), (BLACK, 0)):
            if 0 <= cross_x + offset < MARGIN + map_width and 0 <= cross_y + shift < height:
                pixels[cross_y + shift][cross_x + offset] = colour
            if 0 <= cross_y + offset < map_top + map_height and 0 <= cross_x + shift < width:
                pixels[cross_y + offset][cross_x + shift] = colour

    # Colour bar and its ticks in mV
    bar_x = MARGIN + map_width + MARGIN
    for y in range(map_height):
        colour = level(top * (map_height - 1 - y) / (map_height - 1))
        pixels[map_top + y][bar_x:bar_x + BAR_WIDTH] = bytes([colour]) * BAR_WIDTH
    outline(pixels, (bar_x, map_top, bar_x + BAR_WIDTH - 1, map_top + map_height - 1), BLACK)
    digits = 0 if step >= 1 else (1 if step >= 0.1 else 2)
    tick = 0.0
    while tick <= top + 1e-9:
        y = map_top + round((map_height - 1) * (1 - tick / top))
        for x in range(bar_x + BAR_WIDTH, bar_x + BAR_WIDTH + 4):
            pixels[y][x] = BLACK
        label_y = min(max(y - 7 * TEXT_SIZE // 2, map_top), map_top + map_height - 7 * TEXT_SIZE)
        draw_text(pixels, bar_x + BAR_WIDTH + 6, label_y, f"{tick:.{digits}f}", BLACK)
        tick += step
    draw_text(pixels, bar_x - 2, MARGIN, f"{rail} mV", BLACK)
    return pixels, filled, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltage", required=True)
    parser.add_argument("--grid", required=True)
    parser.add_argument("--rail", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--bin", required=True, type=float, help="bin size in um")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    try:
        grid = read_grid(arguments.grid)
        drops = read_drops(arguments.voltage, arguments.rail)
        pixels, filled, worst = draw(grid, drops, arguments.rail, arguments.bin)
    except MapError as error:
        print(f"ir-map: {arguments.out.name}: {error}")
        sys.exit(1)
    write_png(arguments.out, pixels, palette())
    print(f"ir-map: {arguments.out}: {len(drops)} instances in {filled} bins of {arguments.bin} um, "
          f"worst {worst:.3f} mV, {arguments.out.stat().st_size // 1024} kB")


if __name__ == "__main__":
    main()
