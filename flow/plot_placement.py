#!/usr/bin/env python3
import argparse
import json
import re
import struct
import sys
import zlib

COLUMNS, ROWS, SCALE = 127, 96, 4
BEL = re.compile(r"X(\d+)/Y(\d+)/(\w+)(?:\.(\w+))?")
SLICE_SPOTS = {"K0": 0, "K1": 1, "FF0": 2, "FF1": 3}
LEGEND_WIDTH, LINE_HEIGHT, TEXT_SCALE = 340, 18, 2

# UNITS
# First match wins, so the more specific prefixes come first.
UNITS = [
    ("SLICE 0", "u_engine.g_slice[0].", (255, 127, 0)),
    ("SLICE 1", "u_engine.g_slice[1].", (255, 217, 47)),
    ("SLICE 2", "u_engine.g_slice[2].", (166, 206, 227)),
    ("SLICE 3", "u_engine.g_slice[3].", (106, 61, 154)),
    ("IU CLASSIFIER", "u_engine.u_classifier.", (27, 158, 119)),
    ("SCHEDULER", "u_engine.u_scheduler.", (64, 64, 64)),
    ("STATUS BUILDER", "u_engine.u_status.", (231, 41, 138)),
    ("PARK AND RETRY", "u_engine.u_park.", (178, 223, 138)),
    ("TRACE, ENGINE TOP", "u_engine.", (177, 89, 40)),
    ("FRONT LINK", "u_shell.front_link.", (227, 26, 28)),
    ("BACK-END LINK", "u_shell.back_link.", (31, 120, 180)),
    ("SRAM, TRACE FIFO", ("u_shell.sram.", "u_shell.trace_fifo."), (51, 160, 44)),
    ("HOST PORT", ("u_shell.qspi.", "u_shell.regs.", "u_shell.counters."), (251, 154, 153)),
    ("OTHER SHELL", "u_shell.", (202, 178, 214)),
]
OTHER = ("I/O, CARRY FEEDS", (150, 150, 150))
BACKGROUND, FRAME, INK = (255, 255, 255), (200, 200, 200), (0, 0, 0)

# FONT
# 5 by 7 capitals, digits and the few signs that the legend uses.
GLYPHS = {
    "A": ".###. #...# #...# ##### #...# #...# #...#",
    "B": "####. #...# #...# ####. #...# #...# ####.",
    "C": ".###. #...# #.... #.... #.... #...# .###.",
    "D": "####. #...# #...# #...# #...# #...# ####.",
    "E": "##### #.... #.... ####. #.... #.... #####",
    "F": "##### #.... #.... ####. #.... #.... #....",
    "G": ".###. #...# #.... #.### #...# #...# .####",
    "H": "#...# #...# #...# ##### #...# #...# #...#",
    "I": ".###. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "K": "#...# #..#. #.#.. ##... #.#.. #..#. #...#",
    "L": "#.... #.... #.... #.... #.... #.... #####",
    "M": "#...# ##.## #.#.# #...# #...# #...# #...#",
    "N": "#...# ##..# #.#.# #..## #...# #...# #...#",
    "O": ".###. #...# #...# #...# #...# #...# .###.",
    "P": "####. #...# #...# ####. #.... #.... #....",
    "R": "####. #...# #...# ####. #.#.. #..#. #...#",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "T": "##### ..#.. ..#.. ..#.. ..#.. ..#.. ..#..",
    "U": "#...# #...# #...# #...# #...# #...# .###.",
    "V": "#...# #...# #...# #...# #...# .#.#. ..#..",
    "W": "#...# #...# #...# #.#.# #.#.# #.#.# .#.#.",
    "Y": "#...# #...# .#.#. ..#.. ..#.. ..#.. ..#..",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    " ": "..... ..... ..... ..... ..... ..... .....",
    ",": "..... ..... ..... ..... ..... ..#.. .#...",
    "-": "..... ..... ..... ##### ..... ..... .....",
    "/": "..... ....# ...#. ..#.. .#... #.... .....",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
}


def draw_text(pixels, text, left, top):
    for index, letter in enumerate(text):
        for row, pattern in enumerate(GLYPHS[letter].split()):
            for column, mark in enumerate(pattern):
                if mark == "#":
                    for dy in range(TEXT_SCALE):
                        for dx in range(TEXT_SCALE):
                            y = top + row * TEXT_SCALE + dy
                            x = left + (index * 6 + column) * TEXT_SCALE + dx
                            pixels[y][x] = INK


def write_png(path, pixels):
    palette = sorted({colour for row in pixels for colour in row})
    index = {colour: position for position, colour in enumerate(palette)}
    raw = b"".join(b"\x00" + bytes(index[colour] for colour in row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    height, width = len(pixels), len(pixels[0])
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in palette)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def unit_of(name):
    for label, prefixes, colour in UNITS:
        if name.startswith(prefixes):
            return label, colour
    return OTHER


def spot_of(kind, slot):
    # Slice BELs get one pixel each in a 4 by 4 block, the rest fill the tile
    if kind.startswith("SLICE") and slot in SLICE_SPOTS:
        return [("ABCD".index(kind[-1]), SLICE_SPOTS[slot])]
    return [(dx, dy) for dx in range(SCALE) for dy in range(SCALE)]


def main():
    parser = argparse.ArgumentParser(description="Draw the placement of a routed image as a PNG, one pixel per BEL.")
    parser.add_argument("routed", help="routed JSON written by nextpnr")
    parser.add_argument("output", help="PNG to write")
    args = parser.parse_args()

    try:
        modules = json.load(open(args.routed))["modules"]
    except (OSError, ValueError, KeyError) as problem:
        raise SystemExit(f"plot_placement: cannot read {args.routed}: {problem}")
    top = next(iter(modules.values()))
    width, height = COLUMNS * SCALE + LEGEND_WIDTH, max(ROWS * SCALE, (len(UNITS) + 2) * LINE_HEIGHT)
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for x in range(COLUMNS * SCALE):
        pixels[0][x] = pixels[ROWS * SCALE - 1][x] = FRAME
    for y in range(ROWS * SCALE):
        pixels[y][0] = pixels[y][COLUMNS * SCALE - 1] = FRAME

    # CELLS
    counts = {}
    for name, cell in top["cells"].items():
        found = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not found:
            continue
        label, colour = unit_of(name)
        counts[label] = counts.get(label, 0) + 1
        column, row = int(found.group(1)), int(found.group(2))
        for dx, dy in spot_of(found.group(3), found.group(4)):
            pixels[row * SCALE + dy][column * SCALE + dx] = colour
    if not counts:
        raise SystemExit(f"plot_placement: no placed cell in {args.routed}")

    # LEGEND
    left = COLUMNS * SCALE + 12
    for line, (label, colour) in enumerate([(label, colour) for label, _, colour in UNITS] + [OTHER]):
        top_edge = 8 + line * LINE_HEIGHT
        for y in range(top_edge, top_edge + 14):
            for x in range(left, left + 14):
                pixels[y][x] = colour
        draw_text(pixels, f"{label} ({counts.get(label, 0)})", left + 20, top_edge)

    write_png(args.output, pixels)
    print(f"plot_placement: {sum(counts.values())} cells drawn to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
