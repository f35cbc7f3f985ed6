#!/usr/bin/env python3
# ============================================================================
# drc_windows.py    ECO windows that the sampled DRC runs drew
# ============================================================================
"""List the 10 um windows of the die that hold a wire of a net that the
ECO touched or a used spare, and which sign-off DRC runs drew each of them.

Each DRC run's folder holds its windows as GDS files, cut with every shape
that reaches into the window, so a layer's extent can reach far beyond
it. A window is placed on the grid where the centres of at least
MIN_VOTES of its layers lie within TOLERANCE_UM of the same grid centre,
and more layers agree on it than on any other. A window that is not
placed counts as not drawn. Exits 1 when an input
cannot be read, a run drew no window, or an ECO window was drawn by no run.
"""

import argparse
import math
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
MIN_SHAPES = 5
MIN_VOTES = 3
TOLERANCE_UM = 1.0


def read_die(def_file):
    with open(def_file) as handle:
        for line in handle:
            match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                return [int(value) / 1000.0 for value in match.groups()]
    sys.exit(f"drc_windows: {def_file} has no DIEAREA")


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def eco_shapes(def_file, nets, spares, sizes):
    """Boxes (x1, y1, x2, y2) in um of the touched nets' wires and the used spares."""
    boxes = []
    section, take = None, False
    found_nets, found_spares = set(), set()
    with open(def_file) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match and match.group(1) in spares:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0
                    boxes.append((x, y, x + width, y + height))
                    found_spares.add(match.group(1))
            elif section == "NETS":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    take = match.group(1).replace("\\", "") in nets
                    if take:
                        found_nets.add(match.group(1).replace("\\", ""))
                if not take:
                    continue
                for segment in re.split(r"\bNEW\b", line):
                    points, last = [], None
                    for a, b in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment):
                        if last is None and "*" in (a, b):
                            continue
                        x = last[0] if a == "*" else int(a) / 1000.0
                        y = last[1] if b == "*" else int(b) / 1000.0
                        points.append((x, y))
                        last = (x, y)
                    for (x1, y1), (x2, y2) in zip(points, points[1:] or points):
                        boxes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    missing = sorted(nets - found_nets) + sorted(set(spares) - found_spares)
    if missing:
        sys.exit(f"drc_windows: {def_file} lacks {', '.join(missing[:5])}")
    return boxes


def window_place(path, columns, rows, pitch_x, pitch_y, x1, y1):
    """Grid column and row of a window, or None where its layers do not agree."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    votes = {}
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.count() < MIN_SHAPES:
            continue
        centre = region.bbox().to_dtype(layout.dbu).center()
        column = int((centre.x - x1) // pitch_x)
        row = int((centre.y - y1) // pitch_y)
        if (abs(centre.x - x1 - (column + 0.5) * pitch_x) < TOLERANCE_UM and
                abs(centre.y - y1 - (row + 0.5) * pitch_y) < TOLERANCE_UM and
                0 <= column < columns and 0 <= row < rows):
            votes[(column, row)] = votes.get((column, row), 0) + 1
    ranked = sorted(votes.items(), key=lambda item: -item[1])
    if not ranked or ranked[0][1] < MIN_VOTES or (len(ranked) > 1 and ranked[1][1] == ranked[0][1]):
        return None
    return ranked[0][0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the ECO top")
    parser.add_argument("--touched", required=True, help="nets that the ECO touched, one a line")
    parser.add_argument("--used", required=True, help="used spares, TSV")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--drc", action="append", required=True, metavar="SEED=FOLDER",
                        help="a sign-off DRC run's folder and its seed")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    x1, y1, x2, y2 = read_die(args.def_file)
    columns = math.ceil((x2 - x1) / WINDOW_UM - 1e-9)
    rows = math.ceil((y2 - y1) / WINDOW_UM - 1e-9)
    pitch_x, pitch_y = (x2 - x1) / columns, (y2 - y1) / rows

    nets = {line.split()[0] for line in Path(args.touched).read_text().splitlines()
            if line.strip() and not line.startswith("#")}
    lines = Path(args.used).read_text().splitlines()
    if not lines or not lines[0].startswith("spare\t"):
        sys.exit(f"drc_windows: {args.used} has no table header")
    spares = {line.split("\t")[0] for line in lines[1:] if line.strip()}
    if not nets or not spares:
        sys.exit("drc_windows: no touched net or no used spare")

    wanted = set()
    for bx1, by1, bx2, by2 in eco_shapes(args.def_file, nets, spares, read_sizes(args.lef)):
        for column in range(int((bx1 - x1) // pitch_x), int((bx2 - x1) // pitch_x) + 1):
            for row in range(int((by1 - y1) // pitch_y), int((by2 - y1) // pitch_y) + 1):
                if 0 <= column < columns and 0 <= row < rows:
                    wanted.add((column, row))

    drawn, report = {}, []
    for entry in args.drc:
        seed, _, folder = entry.partition("=")
        files = sorted(Path(folder).glob("window*.gds"))
        if not files:
            sys.exit(f"drc_windows: {folder} holds no window")
        placed, lost = 0, 0
        for path in files:
            window = window_place(path, columns, rows, pitch_x, pitch_y, x1, y1)
            if window is None:
                lost += 1
                continue
            placed += 1
            drawn.setdefault(window, []).append(seed)
        report.append(f"seed {seed:>4}  {len(files)} windows, {placed} placed on the grid, {lost} not placed  ({folder})")

    covered = sorted(window for window in wanted if window in drawn)
    missing = sorted(window for window in wanted if window not in drawn)
    lines = [f"grid                 {columns} x {rows} windows of {pitch_x:.3f} x {pitch_y:.3f} um",
             f"ECO windows          {len(wanted)} hold a wire of the {len(nets)} touched nets or one of "
             f"the {len(spares)} used spares",
             f"drawn                {len(covered)} of {len(wanted)}",
             f"never drawn          {len(missing)}", ""] + report + ["",
             f"{'column':>6} {'row':>4}  {'window (um)':<32} seeds"]
    for column, row in sorted(wanted):
        box = (f"({x1 + column * pitch_x:.1f}, {y1 + row * pitch_y:.1f}) "
               f"({x1 + (column + 1) * pitch_x:.1f}, {y1 + (row + 1) * pitch_y:.1f})")
        lines.append(f"{column:>6} {row:>4}  {box:<32} {' '.join(drawn.get((column, row), [])) or 'none'}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:4]))
    if missing:
        sys.exit(f"drc_windows: {len(missing)} ECO windows were drawn by no DRC run")


if __name__ == "__main__":
    main()
