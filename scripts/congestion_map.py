#!/usr/bin/env python3
# ============================================================================
# congestion_map.py    picture of global routing demand per gcell
# ============================================================================
"""Draw the share of each gcell's tracks that the global routes take.

Each guide box counts one track on its layer in every gcell that it
covers. A gcell's tracks come from the layer pitches of the technology
LEF. The lowest layer in the guides serves pin access alone and is left
out. The colour runs from dark blue (empty) through green and yellow to
red at full use and above.
"""

import argparse
import collections
import re
import struct
import sys
import zlib

import numpy as np


def read_pitches(lef_path):
    pitches, layer = {}, None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["END"] and layer and words[1:2] == [layer]:
                layer = None
            elif layer and words[:1] == ["PITCH"] and layer not in pitches:
                pitches[layer] = float(words[1])
    return pitches


def read_die(def_path):
    units, die = None, None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
            if units and die:
                return units, die
    sys.exit(f"congestion_map: {def_path} gives no units or die area")


def read_guides(path):
    boxes = collections.defaultdict(list)
    pattern = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                *corners, layer = match.groups()
                boxes[layer].append([int(value) for value in corners])
    return {layer: np.array(rows, dtype=np.int64) for layer, rows in boxes.items()}


def colour(share):
    stops = np.array([[0.0, 20, 20, 90], [0.4, 30, 140, 90], [0.75, 240, 220, 40], [1.0, 220, 30, 30]])
    share = np.clip(share, 0.0, 1.0)
    channels = [np.interp(share, stops[:, 0], stops[:, index]) for index in (1, 2, 3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                     chunk(b"IDAT", zlib.compress(rows, 6)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True, help="guide file of the global route")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the die area")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    args = parser.parse_args()

    units, die = read_die(args.def_file)
    pitches = read_pitches(args.lef)
    boxes = read_guides(args.guides)
    if not boxes:
        sys.exit(f"congestion_map: {args.guides} holds no guides")
    layers = sorted(boxes, key=lambda name: int(re.sub(r"\D", "", name) or 0))[1:]
    unknown = [layer for layer in layers if layer not in pitches]
    if unknown:
        sys.exit(f"congestion_map: the LEF gives no pitch for {', '.join(unknown)}")

    every = np.concatenate(list(boxes.values()))
    sizes = np.concatenate([every[:, 2] - every[:, 0], every[:, 3] - every[:, 1]])
    gcell = int(np.bincount(sizes[sizes > 0]).argmax())
    x_low, y_low = die[0], die[1]
    columns = int((die[2] - x_low + gcell - 1) // gcell)
    lines = int((die[3] - y_low + gcell - 1) // gcell)

    demand = np.zeros((lines, columns))
    supply = np.zeros((lines, columns))
    for layer in layers:
        tracks = gcell / units / pitches[layer]
        used = np.zeros((lines + 1, columns + 1))
        rows = boxes[layer]
        first_x = (rows[:, 0] - x_low) // gcell
        first_y = (rows[:, 1] - y_low) // gcell
        last_x = np.minimum(columns - 1, np.maximum(first_x, (rows[:, 2] - x_low - 1) // gcell))
        last_y = np.minimum(lines - 1, np.maximum(first_y, (rows[:, 3] - y_low - 1) // gcell))
        first_x, first_y = np.clip(first_x, 0, columns - 1), np.clip(first_y, 0, lines - 1)
        np.add.at(used, (first_y, first_x), 1)
        np.add.at(used, (first_y, last_x + 1), -1)
        np.add.at(used, (last_y + 1, first_x), -1)
        np.add.at(used, (last_y + 1, last_x + 1), 1)
        demand += used.cumsum(0).cumsum(1)[:lines, :columns]
        supply += tracks
    share = demand / supply

    scale = max(1, args.width // columns)
    pixels = colour(share[::-1]).repeat(scale, axis=0).repeat(scale, axis=1)
    write_png(args.output, pixels)
    print(f"congestion_map: {columns} x {lines} gcells of {gcell / units:g} um on {', '.join(layers)}; "
          f"most used {share.max():.0%}, mean {share.mean():.0%}, "
          f"gcells at full use {int((share >= 1).sum())}")


if __name__ == "__main__":
    main()
