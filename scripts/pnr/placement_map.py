#!/usr/bin/env python3
import collections
import json
import re
import struct
import sys
import zlib

SCALE = 5
TEXT_SCALE = 2
OTHER = "other logic"

# each tile takes the colour of the unit that has most cells in it
UNITS = [
    ("trie pair 0 (pipes 0, 1)", r"core\.lookup_core\.(lane\[[01]\]\.trie|pair_memory\[0\]\.nodes)\.", (31, 119, 180)),
    ("trie pair 1 (pipes 2, 3)", r"core\.lookup_core\.(lane\[[23]\]\.trie|pair_memory\[1\]\.nodes)\.",
     (158, 202, 240)),
    ("resolvers 0, 1", r"core\.lookup_core\.(lane\[[01]\]\.resolver|pair_memory\[0\]\.(ecmp|payload))\.",
     (44, 160, 44)),
    ("resolvers 2, 3", r"core\.lookup_core\.(lane\[[23]\]\.resolver|pair_memory\[1\]\.(ecmp|payload))\.",
     (160, 225, 140)),
    ("manager", r"core\.lookup_core\.manager\.", (148, 103, 189)),
    ("port 0", r"ports\.rgmii_ports\.port\[0\]\.", (214, 39, 40)),
    ("port 1", r"ports\.rgmii_ports\.port\[1\]\.", (255, 152, 150)),
    ("port 2", r"ports\.rgmii_ports\.port\[2\]\.", (255, 127, 14)),
    ("port 3", r"ports\.rgmii_ports\.port\[3\]\.", (250, 200, 120)),
    ("capture and sdram", r"capture\.", (140, 86, 75)),
    ("test unit", r"test\.", (227, 119, 194)),
    ("host", r"host\.", (188, 189, 34)),
]
OTHER_COLOUR = (150, 150, 150)
EMPTY_LOGIC = (236, 236, 236)
IO_COLOUR = (60, 60, 60)
FRAME = (0, 0, 0)

LOGIC_CELLS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
IO_CELLS = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC")

# 5 by 7 glyphs, one row a number, the leftmost pixel in bit 4
GLYPHS = {
    "a": (0, 0, 14, 1, 15, 17, 15), "b": (16, 16, 22, 25, 17, 17, 30), "c": (0, 0, 14, 16, 16, 17, 14),
    "d": (1, 1, 13, 19, 17, 17, 15), "e": (0, 0, 14, 17, 31, 16, 14), "f": (6, 9, 8, 28, 8, 8, 8),
    "g": (0, 0, 15, 17, 15, 1, 14), "h": (16, 16, 22, 25, 17, 17, 17), "i": (4, 0, 12, 4, 4, 4, 14),
    "j": (2, 0, 6, 2, 2, 18, 12), "k": (16, 16, 18, 20, 24, 20, 18), "l": (12, 4, 4, 4, 4, 4, 14),
    "m": (0, 0, 26, 21, 21, 17, 17), "n": (0, 0, 22, 25, 17, 17, 17), "o": (0, 0, 14, 17, 17, 17, 14),
    "p": (0, 0, 30, 17, 30, 16, 16), "q": (0, 0, 15, 17, 15, 1, 1), "r": (0, 0, 22, 25, 16, 16, 16),
    "s": (0, 0, 15, 16, 14, 1, 30), "t": (8, 8, 28, 8, 8, 9, 6), "u": (0, 0, 17, 17, 17, 19, 13),
    "v": (0, 0, 17, 17, 17, 10, 4), "w": (0, 0, 17, 17, 21, 21, 10), "x": (0, 0, 17, 10, 4, 10, 17),
    "y": (0, 0, 17, 17, 15, 1, 14), "z": (0, 0, 31, 2, 4, 8, 31),
    "0": (14, 17, 19, 21, 25, 17, 14), "1": (4, 12, 4, 4, 4, 4, 14), "2": (14, 17, 1, 2, 4, 8, 31),
    "3": (31, 2, 4, 2, 1, 17, 14), "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14), "7": (31, 1, 2, 4, 8, 8, 8), "8": (14, 17, 17, 14, 17, 17, 14),
    "9": (14, 17, 17, 15, 1, 2, 12),
    " ": (0, 0, 0, 0, 0, 0, 0), ",": (0, 0, 0, 0, 12, 4, 8), "-": (0, 0, 0, 31, 0, 0, 0),
    ".": (0, 0, 0, 0, 0, 12, 12), "(": (2, 4, 8, 8, 8, 4, 2), ")": (8, 4, 2, 2, 2, 4, 8),
    "/": (0, 1, 2, 4, 8, 16, 0),
}

tile_pattern = re.compile(r"^\.tile (?:\w+_)?R(\d+)C(\d+):(\S+)")
lut_pattern = re.compile(r"^word: SLICE[A-D]\.K[01]\.INIT")
ff_pattern = re.compile(r"^enum: SLICE[A-D]\.REG[01]\.REGSET")


def new_tile(kind):
    return {"kind": kind, "cells": 0, "units": collections.Counter()}


def read_tiles(path):
    """Tiles of a bitstream configuration, which names no unit."""
    tiles = {}
    current = None
    with open(path) as config:
        for line in config:
            match = tile_pattern.match(line)
            if match:
                row, column, kind = int(match.group(1)), int(match.group(2)), match.group(3)
                kind = "PLC" if kind.startswith("PLC") else "EBR" if "EBR" in kind else \
                    "DSP" if "DSP" in kind or "MULT" in kind else "PIO" if kind.startswith(("PIC", "PIO")) else kind
                current = tiles.setdefault((row, column), new_tile(kind))
                continue
            if line.startswith(".") or current is None:
                current = None if line.startswith(".") else current
                continue
            if lut_pattern.match(line) or ff_pattern.match(line):
                current["cells"] += 1
                current["units"][OTHER] += 1
            elif line.startswith(("enum:", "word:")) and current["kind"] != "PLC" and not current["units"]:
                current["units"][OTHER] += 1
    return tiles


def read_placement(path):
    """Tiles of a placed or routed netlist, with the unit of every cell."""
    with open(path) as netlist:
        design = json.load(netlist)
    patterns = [(name, re.compile(pattern)) for name, pattern, _ in UNITS]
    tiles = {}
    for module in design["modules"].values():
        for name, cell in module["cells"].items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if not bel:
                continue
            column, row, _ = bel.split("/")
            key = (int(row[1:]), int(column[1:]))
            kind = cell["type"]
            if kind in LOGIC_CELLS:
                kind = "PLC"
            elif kind == "DP16KD":
                kind = "EBR"
            elif kind.startswith(("MULT18", "ALU54")):
                kind = "DSP"
            elif kind in IO_CELLS:
                kind = "PIO"
            else:
                continue
            unit = next((unit for unit, pattern in patterns if pattern.match(name.lstrip("\\"))), OTHER)
            tile = tiles.setdefault(key, new_tile(kind))
            tile["cells"] += 1
            tile["units"][unit] += 1
    return tiles


def colour(tile, colours):
    if tile["kind"] == "PIO":
        return IO_COLOUR if tile["units"] else None
    if not tile["units"]:
        return EMPTY_LOGIC if tile["kind"] == "PLC" else None
    return colours[tile["units"].most_common(1)[0][0]]


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = [bytearray(b"\xff" * (width * 3)) for _ in range(height)]

    def box(self, x, y, width, height, rgb):
        for row in range(max(y, 0), min(y + height, self.height)):
            for column in range(max(x, 0), min(x + width, self.width)):
                self.pixels[row][3 * column:3 * column + 3] = bytes(rgb)

    def frame(self, x, y, size, rgb):
        self.box(x, y, size, 1, rgb)
        self.box(x, y + size - 1, size, 1, rgb)
        self.box(x, y, 1, size, rgb)
        self.box(x + size - 1, y, 1, size, rgb)

    def text(self, x, y, words):
        for index, character in enumerate(words.lower()):
            glyph = GLYPHS.get(character, GLYPHS[" "])
            for row, bits in enumerate(glyph):
                for bit in range(5):
                    if bits & (16 >> bit):
                        self.box(x + (6 * index + bit) * TEXT_SCALE, y + row * TEXT_SCALE, TEXT_SCALE, TEXT_SCALE,
                                 (0, 0, 0))

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)

        def chunk(name, data):
            body = name + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as image:
            image.write(b"\x89PNG\r\n\x1a\n")
            image.write(chunk(b"IHDR", header))
            image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            image.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_map.py PLACED_JSON|CONFIG PNG")
    by_unit = sys.argv[1].endswith(".json")
    tiles = read_placement(sys.argv[1]) if by_unit else read_tiles(sys.argv[1])
    if not any(tile["kind"] == "PLC" and tile["cells"] for tile in tiles.values()):
        sys.exit("placement_map.py: no logic tiles in use in " + sys.argv[1])

    colours = {name: rgb for name, _, rgb in UNITS}
    colours[OTHER] = OTHER_COLOUR
    rows = max(row for row, _ in tiles) + 1
    columns = max(column for _, column in tiles) + 1
    line = 10 * TEXT_SCALE
    legend = [(name, colours[name]) for name, _, _ in UNITS] if by_unit else []
    legend.append((OTHER if by_unit else "logic, unit not known", OTHER_COLOUR))
    legend.append(("block ram, multiplier (framed)", None))
    legend.append(("i/o", IO_COLOUR))
    counts = collections.Counter()
    for tile in tiles.values():
        counts.update(tile["units"])
    labels = [f"{name}, {counts[name]:,} cells" if name in counts and by_unit else name for name, _ in legend]
    legend_width = 24 + max(len(label) for label in labels) * 6 * TEXT_SCALE + 10
    width = columns * SCALE + legend_width
    height = max(rows * SCALE, len(legend) * line + 10)
    canvas = Canvas(width, height)

    # tiles, with block ram and multiplier sites framed
    for (row, column), tile in tiles.items():
        rgb = colour(tile, colours)
        if rgb is None:
            continue
        x, y = column * SCALE, row * SCALE
        if tile["kind"] in ("EBR", "DSP"):
            canvas.box(x - 1, y - 1, SCALE + 1, SCALE + 1, FRAME)
            canvas.box(x, y, SCALE - 1, SCALE - 1, rgb)
        else:
            canvas.box(x, y, SCALE - 1, SCALE - 1, rgb)

    # legend
    left = columns * SCALE + 10
    for index, ((name, rgb), label) in enumerate(zip(legend, labels)):
        y = 6 + index * line
        if rgb is None:
            canvas.frame(left, y, 7 * TEXT_SCALE, FRAME)
        else:
            canvas.box(left, y, 7 * TEXT_SCALE, 7 * TEXT_SCALE, rgb)
        canvas.text(left + 24, y, label)

    canvas.write(sys.argv[2])
    used = sum(1 for tile in tiles.values() if tile["kind"] == "PLC" and tile["cells"])
    print(f"placement_map: {used} logic tiles in use, {width}x{height} pixels")


if __name__ == "__main__":
    main()
