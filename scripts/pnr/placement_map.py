#!/usr/bin/env python3
import json
import re
import struct
import sys
import zlib

# logic tiles shaded by used luts and flip-flops, other used tiles by kind
SCALE = 5

tile_pattern = re.compile(r"^\.tile (?:\w+_)?R(\d+)C(\d+):(\S+)")
lut_pattern = re.compile(r"^word: SLICE[A-D]\.K[01]\.INIT")
ff_pattern = re.compile(r"^enum: SLICE[A-D]\.REG[01]\.REGSET")


def read_tiles(path):
    tiles = {}
    current = None
    with open(path) as config:
        for line in config:
            match = tile_pattern.match(line)
            if match:
                row, column, kind = int(match.group(1)), int(match.group(2)), match.group(3)
                current = tiles.setdefault((row, column), {"kind": kind, "luts": 0, "ffs": 0, "used": False})
                continue
            if line.startswith(".") or current is None:
                current = None if line.startswith(".") else current
                continue
            if lut_pattern.match(line):
                current["luts"] += 1
            if ff_pattern.match(line):
                current["ffs"] += 1
            if line.startswith(("enum:", "word:")):
                current["used"] = True
    return tiles


def read_placement(path):
    with open(path) as netlist:
        design = json.load(netlist)
    tiles = {}
    for module in design["modules"].values():
        for cell in module["cells"].values():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if not bel:
                continue
            column, row, site = bel.split("/")
            key = (int(row[1:]), int(column[1:]))
            kind = cell["type"]
            if kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
                tile = tiles.setdefault(key, {"kind": "PLC", "luts": 0, "ffs": 0, "used": True})
                if kind == "TRELLIS_FF":
                    tile["ffs"] += 1
                else:
                    tile["luts"] += 1
            elif kind == "DP16KD":
                tiles[key] = {"kind": "EBR", "luts": 0, "ffs": 0, "used": True}
            elif kind.startswith(("MULT18", "ALU54")):
                tiles[key] = {"kind": "DSP", "luts": 0, "ffs": 0, "used": True}
            elif kind in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC"):
                tiles[key] = {"kind": "PIO", "luts": 0, "ffs": 0, "used": True}
    return tiles


def colour(tile):
    kind = tile["kind"]
    if kind.startswith("PLC"):
        used = tile["luts"] + tile["ffs"]
        if used == 0:
            return (235, 235, 235)
        level = min(used, 16) / 16
        return (int(220 - 190 * level), int(225 - 170 * level), 255)
    if not tile["used"]:
        return None
    if "EBR" in kind:
        return (240, 150, 30)
    if "DSP" in kind or "MULT" in kind:
        return (40, 170, 60)
    if kind.startswith(("PIC", "PIO")):
        return (200, 40, 40)
    return None


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(name, data):
        body = name + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", header))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_map.py CONFIG|PLACED_JSON PNG")
    if sys.argv[1].endswith(".json"):
        tiles = read_placement(sys.argv[1])
    else:
        tiles = read_tiles(sys.argv[1])
    if not any(tile["kind"].startswith("PLC") for tile in tiles.values()):
        sys.exit("placement_map.py: no logic tiles in " + sys.argv[1])
    rows = max(row for row, _ in tiles) + 1
    columns = max(column for _, column in tiles) + 1
    width, height = columns * SCALE, rows * SCALE
    pixels = [[255] * (width * 3) for _ in range(height)]
    for (row, column), tile in tiles.items():
        rgb = colour(tile)
        if rgb is None:
            continue
        for y in range(row * SCALE, row * SCALE + SCALE - 1):
            for x in range(column * SCALE, column * SCALE + SCALE - 1):
                pixels[y][3 * x:3 * x + 3] = rgb
    write_png(sys.argv[2], width, height, pixels)
    used = sum(1 for tile in tiles.values() if tile["kind"].startswith("PLC") and tile["luts"] + tile["ffs"])
    print(f"placement_map: {used} logic tiles in use, {width}x{height} pixels")


if __name__ == "__main__":
    main()
