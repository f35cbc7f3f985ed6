#!/usr/bin/env python3
# ============================================================================
# merge_gds.py    GDS of a routed level from its DEF and cell layouts
# ============================================================================
"""Stream a routed DEF to GDS with the layouts of its cells and blocks.

The layer map is the platform's own. Every cell of the DEF must come from
one of the given GDS files, except those named as empty, which stay cells
without shapes.
"""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--output", required=True, help="GDS to write")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS with cell layouts")
    parser.add_argument("--empty", action="append", default=[],
                        help="cell that has no layout and stays empty")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(os.path.abspath(args.tech))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    # Cells take their layout from the GDS files and never their LEF shapes,
    # which would only be abstracts.
    sources = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        sources.append(layout)
    config.macro_layouts = sources
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    merged = db.Layout()
    merged.read(args.def_file, options)

    top = merged.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: the DEF holds no cell {args.top}")
    tops = [cell.name for cell in merged.top_cells()]
    if tops != [args.top]:
        sys.exit(f"merge_gds: top cells {tops}, expected {args.top} alone")

    # A cell that no GDS held arrives empty, which must be on the list.
    missing = []
    for index in top.called_cells():
        cell = merged.cell(index)
        if cell.is_empty() and cell.name not in args.empty:
            missing.append(cell.name)
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells: {', '.join(sorted(missing)[:20])}")

    merged.write(args.output)
    print(f"merge_gds: {args.output}: {len(list(top.called_cells()))} cells under {args.top}, "
          f"dbu {merged.dbu:g} um")


if __name__ == "__main__":
    main()
