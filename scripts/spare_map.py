#!/usr/bin/env python3
# ============================================================================
# spare_map.py    picture of a level's spare-cell islands
# ============================================================================
"""Draws a routed level from its DEF: blocks and macros in grey, standard
cells in blue, every spare-cell island in red with its 25 um reach
outlined."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REACH_UM = 25.0


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    start, end = text.find("\nCOMPONENTS"), text.find("\nEND COMPONENTS")
    if not units or not die or start < 0 or end < 0:
        sys.exit(f"spare_map: {path} has no UNITS, DIEAREA or COMPONENTS section")
    scale = float(units.group(1))
    components = []
    for match in re.finditer(r"^\s+- (\S+) (\S+)(.*?);", text[start:end], re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if place:
            components.append((match.group(1), match.group(2), int(place.group(1)) / scale,
                               int(place.group(2)) / scale, place.group(3)))
    return [int(value) / scale for value in die.groups()], components


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(width * height * 3)

    def put(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            index = ((self.height - 1 - y) * self.width + x) * 3
            self.pixels[index:index + 3] = bytes(colour)

    def box(self, x0, y0, x1, y1, colour, fill=True):
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if fill or x in (x0, x1) or y in (y0, y1):
                    self.put(x, y, colour)

    def png(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[row * self.width * 3:(row + 1) * self.width * 3])
                        for row in range(self.height))

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                               + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    (die_x0, die_y0, die_x1, die_y1), components = read_def(args.def_file)
    pixel = (die_x1 - die_x0) / (args.width - 1)
    canvas = Canvas(args.width, int((die_y1 - die_y0) / pixel) + 1)

    def at(x, y):
        return int((x - die_x0) / pixel), int((y - die_y0) / pixel)

    islands = {}
    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        (x0, y0), (x1, y1) = at(x, y), at(x + width, y + height)
        spare = re.match(r"spare_(\d+)_", name)
        if spare:
            box = islands.setdefault(int(spare.group(1)), [x, y, x + width, y + height])
            box[:] = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)]
        elif width * height > 50:
            canvas.box(x0, y0, x1, y1, (70, 70, 70))
            canvas.box(x0, y0, x1, y1, (150, 150, 150), fill=False)
        elif not PHYSICAL.match(master):
            canvas.box(x0, y0, max(x0, x1 - 1), y0, (40, 80, 150))
    if missing:
        sys.exit(f"spare_map: no LEF size for {', '.join(sorted(missing))}")
    if not islands:
        sys.exit(f"spare_map: {args.def_file} holds no spare cell")

    reach = int(REACH_UM / pixel)
    for x0, y0, x1, y1 in islands.values():
        centre_x, centre_y = at((x0 + x1) / 2, (y0 + y1) / 2)
        for step in range(-reach, reach + 1):
            for sign in (1, -1):
                canvas.put(centre_x + step, centre_y + sign * (reach - abs(step)), (120, 30, 30))
        canvas.box(centre_x - 5, centre_y - 3, centre_x + 5, centre_y + 3, (255, 40, 40))
    canvas.box(0, 0, canvas.width - 1, canvas.height - 1, (200, 200, 200), fill=False)
    canvas.png(args.output)
    print(f"spare_map: {len(islands)} islands, {args.output}")


if __name__ == "__main__":
    main()
