#!/usr/bin/env python3
# ============================================================================
# eco_image.py    picture of the ECO top with its used spares and wires
# ============================================================================
"""Draw the routed ECO top from its DEF: the whole die on the left and the
ECO's region magnified on the right. Spare cells are dark red, the used
spares yellow, and the wires of every net that the ECO routed are drawn
in the colour of their layer."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_(\d+)_")
LAYER_COLOURS = {
    "M1": (160, 160, 160), "M2": (255, 70, 70), "M3": (80, 220, 80), "M4": (80, 200, 255),
    "M5": (230, 90, 230), "M6": (255, 170, 40), "M7": (255, 255, 255),
}
MARGIN_UM = 4.0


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


def section(text, name):
    start, end = text.find(f"\n{name} "), text.find(f"\nEND {name}")
    if start < 0 or end < 0:
        sys.exit(f"eco_image: the DEF has no {name} section")
    return text[start:end]


def read_def(path, wanted):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        sys.exit(f"eco_image: {path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    components = []
    for match in re.finditer(r"^\s+- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if place:
            components.append((match.group(1), match.group(2), int(place.group(1)) / scale,
                               int(place.group(2)) / scale, place.group(3)))

    # Pins of every net, and the wire segments of the nets asked for
    pins = {}
    segments = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section(text, "NETS"), re.M | re.S):
        name, body = match.group(1), match.group(2)
        head = body.split("+ ")[0]
        pins[name] = re.findall(r"\( (\S+) (\S+) \)", head)
        if name.replace("\\", "") not in wanted:
            continue
        routed = body.find("+ ROUTED")
        if routed < 0:
            continue
        found = []
        for statement in re.split(r"\+ ROUTED|\bNEW\b", body[routed:])[1:]:
            tokens = re.findall(r"\([^)]*\)|[^\s()]+", statement)
            if not tokens:
                continue
            layer, previous, after_rect = tokens[0], None, False
            for token in tokens[1:]:
                if token == "RECT":
                    after_rect = True
                    continue
                if not token.startswith("("):
                    continue
                values = token[1:-1].split()
                if after_rect or len(values) not in (2, 3):
                    after_rect = False
                    continue
                x = previous[0] if values[0] == "*" else int(values[0]) / scale
                y = previous[1] if values[1] == "*" else int(values[1]) / scale
                found.append((layer, previous or (x, y), (x, y)))
                previous = (x, y)
        segments[name.replace("\\", "")] = found
    return [int(value) / scale for value in die.groups()], components, pins, segments


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(width * height * 3)

    def put(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            index = ((self.height - 1 - y) * self.width + x) * 3
            self.pixels[index:index + 3] = bytes(colour)

    def box(self, x0, y0, x1, y1, colour, fill=True):
        for y in range(min(y0, y1), max(y0, y1) + 1):
            for x in range(min(x0, x1), max(x0, x1) + 1):
                if fill or x in (x0, x1) or y in (y0, y1):
                    self.put(x, y, colour)

    def line(self, x0, y0, x1, y1, colour, thick=0):
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        for step in range(steps + 1):
            x = round(x0 + (x1 - x0) * step / steps)
            y = round(y0 + (y1 - y0) * step / steps)
            self.box(x - thick, y - thick, x + thick, y + thick, colour)

    def png(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[row * self.width * 3:(row + 1) * self.width * 3])
                        for row in range(self.height))

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                               + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


class Panel:
    """A view of a window of the die onto part of the canvas."""

    def __init__(self, canvas, window, left, width):
        self.canvas = canvas
        self.x0, self.y0, self.x1, self.y1 = window
        self.left = left
        self.pixel = (self.x1 - self.x0) / (width - 1)
        self.width = width

    def at(self, x, y):
        return self.left + int((x - self.x0) / self.pixel), int((y - self.y0) / self.pixel)

    def inside(self, x0, y0, x1, y1):
        return x1 >= self.x0 and x0 <= self.x1 and y1 >= self.y0 and y0 <= self.y1

    def cell(self, x0, y0, x1, y1, colour, fill=True):
        if not self.inside(x0, y0, x1, y1):
            return
        (px0, py0), (px1, py1) = self.at(max(x0, self.x0), max(y0, self.y0)), self.at(min(x1, self.x1),
                                                                                      min(y1, self.y1))
        self.canvas.box(px0, py0, max(px0, px1 - (1 if fill else 0)), max(py0, py1), colour, fill)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--nets", required=True, help="nets that the ECO routed, one a line, name first")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    wanted = {line.split()[0].replace("\\", "") for line in Path(args.nets).read_text().splitlines() if line.strip()}
    if not wanted:
        sys.exit(f"eco_image: {args.nets} names no net")
    sizes = read_sizes(args.lef)
    (die_x0, die_y0, die_x1, die_y1), components, pins, segments = read_def(args.def_file, wanted)
    connected = {name.replace("\\", ""): len(found) for name, found in pins.items()}
    missing = sorted(name for name in wanted - set(segments) if connected.get(name, 0) > 1)
    if missing:
        sys.exit(f"eco_image: {len(missing)} routed nets have no wires in the DEF, such as {missing[0]}")

    # A spare is used once any of its pins is on a net other than its tie net.
    used = set()
    for name, connections in pins.items():
        for inst, _ in connections:
            spare = SPARE.match(inst)
            if spare and name != f"spare_{spare.group(1)}_low":
                used.add(inst)
    if not used:
        sys.exit("eco_image: no spare cell is used")

    boxes = {}
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"eco_image: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (master, x, y, x + width, y + height)

    xs = [value for name in used for value in (boxes[name][1], boxes[name][3])]
    ys = [value for name in used for value in (boxes[name][2], boxes[name][4])]
    for found in segments.values():
        for _, start, end in found:
            xs += [start[0], end[0]]
            ys += [start[1], end[1]]
    window = [min(xs) - MARGIN_UM, min(ys) - MARGIN_UM, max(xs) + MARGIN_UM, max(ys) + MARGIN_UM]
    zoom_width = args.width
    die_height = int((die_y1 - die_y0) / ((die_x1 - die_x0) / (args.width - 1))) + 1
    zoom_height = int((window[3] - window[1]) / ((window[2] - window[0]) / (zoom_width - 1))) + 1
    if zoom_height > die_height:
        zoom_width = max(200, int(zoom_width * die_height / zoom_height))
    canvas = Canvas(args.width + 20 + zoom_width, die_height)
    panels = [Panel(canvas, (die_x0, die_y0, die_x1, die_y1), 0, args.width),
              Panel(canvas, window, args.width + 20, zoom_width)]

    for panel in panels:
        for name, (master, x0, y0, x1, y1) in boxes.items():
            if SPARE.match(name):
                continue
            if (x1 - x0) * (y1 - y0) > 50:
                panel.cell(x0, y0, x1, y1, (60, 60, 60))
                panel.cell(x0, y0, x1, y1, (130, 130, 130), fill=False)
            elif not PHYSICAL.match(master) and panel is panels[1]:
                panel.cell(x0, y0, x1, y1, (30, 55, 100))
        for name, (master, x0, y0, x1, y1) in boxes.items():
            if SPARE.match(name) and name not in used:
                panel.cell(x0, y0, x1, y1, (120, 30, 30))
        thick = 0 if panel is panels[0] else 1
        for found in segments.values():
            for layer, start, end in found:
                colour = LAYER_COLOURS.get(layer, (200, 200, 200))
                (px0, py0), (px1, py1) = panel.at(*start), panel.at(*end)
                canvas.line(px0, py0, px1, py1, colour, thick)
        for name in used:
            _, x0, y0, x1, y1 = boxes[name]
            panel.cell(x0, y0, x1, y1, (255, 230, 0))
            if panel is panels[0]:
                centre = panel.at((x0 + x1) / 2, (y0 + y1) / 2)
                canvas.box(centre[0] - 3, centre[1] - 3, centre[0] + 3, centre[1] + 3, (255, 230, 0), fill=False)

    (zx0, zy0), (zx1, zy1) = panels[0].at(window[0], window[1]), panels[0].at(window[2], window[3])
    canvas.box(zx0, zy0, zx1, zy1, (200, 200, 200), fill=False)
    canvas.box(0, 0, args.width - 1, die_height - 1, (200, 200, 200), fill=False)
    canvas.box(args.width + 20, 0, args.width + 19 + zoom_width, min(die_height, zoom_height) - 1,
               (200, 200, 200), fill=False)
    canvas.png(args.output)
    wire = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for found in segments.values() for _, a, b in found)
    print(f"eco_image: {len(used)} used spares, {len(segments)} nets with {wire:.1f} um of wire, "
          f"window {' '.join(f'{value:.1f}' for value in window)} um, {args.output}")


if __name__ == "__main__":
    main()
