#!/usr/bin/env python3
# ============================================================================
# slvt_share.py    SLVT share of each level and of the whole design
# ============================================================================
"""Count SLVT cells against all standard cells of routed netlists or DEFs.

Each level is given as NAME=FILE (a Verilog netlist or a DEF). A level that
places another as a block counts that block's cells once for each instance,
so the level that no other places gives the whole design.

Exit status: 0 when every share is within the limit, 1 when one is over,
2 when an input cannot be read.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 25.0

# ASAP7 standard cells end in their flavour. Taps, decaps and fillers carry
# no logic and are left out of both counts.
CELL = re.compile(r".+_ASAP7_75t_(L|R|SL|SRAM)")
PHYSICAL = re.compile(r"(TAPCELL|DECAP|FILLER)")
SLVT = "SL"

VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
VERILOG_INSTANCE = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
DEF_COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)")


class ShareError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def masters_of_verilog(path, module):
    """Master of every instance of the module in a flat Verilog netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    found = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)^\s*endmodule\b", text, flags=re.S | re.M)
    if not found:
        raise ShareError(f"{path}: no module {module}")
    masters = []
    for statement in found[1].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in VERILOG_KEYWORDS or word.startswith("("):
            continue
        match = VERILOG_INSTANCE.match(statement)
        if not match:
            raise ShareError(f"{path}: cannot read the statement '{statement[:80]}'")
        masters.append(match[1])
    return masters


def masters_of_def(path, design):
    """Master of every component of a DEF, checked against its count."""
    text = Path(path).read_text()
    name = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, flags=re.M)
    if not name or name[1] != design:
        raise ShareError(f"{path}: the DEF is of {name[1] if name else 'no design'}, not {design}")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise ShareError(f"{path}: no COMPONENTS section")
    masters = []
    for entry in section[2].split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = DEF_COMPONENT.match(entry)
        if not match:
            raise ShareError(f"{path}: cannot read the component '{entry[:80]}'")
        masters.append(match[2])
    if len(masters) != int(section[1]):
        raise ShareError(f"{path}: COMPONENTS gives {section[1]} and lists {len(masters)}")
    return masters


def read_level(name, path):
    if path.suffix == ".def":
        return masters_of_def(path, name)
    if path.suffix == ".v":
        return masters_of_verilog(path, name)
    raise ShareError(f"{path}: neither a netlist (.v) nor a DEF (.def)")


# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

def own_counts(masters, levels):
    """Own cells by flavour, and the blocks that the level places."""
    flavours, blocks = Counter(), Counter()
    for master in masters:
        if master in levels:
            blocks[master] += 1
            continue
        if PHYSICAL.match(master):
            continue
        match = CELL.fullmatch(master)
        if match:
            flavours[match[1]] += 1
    return flavours, blocks


def total_counts(level, own, blocks, chain=()):
    if level in chain:
        raise ShareError(f"{level} places itself through {' > '.join(chain)}")
    counts = Counter(own[level])
    for block, instances in blocks[level].items():
        for flavour, number in total_counts(block, own, blocks, chain + (level,)).items():
            counts[flavour] += instances * number
    return counts


def share(counts):
    cells = sum(counts.values())
    return cells, counts[SLVT], 100.0 * counts[SLVT] / cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("levels", nargs="+", metavar="NAME=FILE", help="level and its netlist or DEF")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    parser.add_argument("--output", type=Path, help="report file; default standard output")
    args = parser.parse_args()

    try:
        files = {}
        for argument in args.levels:
            name, separator, path = argument.partition("=")
            if not separator or not name or not path:
                raise ShareError(f"'{argument}' is not NAME=FILE")
            if name in files:
                raise ShareError(f"{name} is given twice")
            files[name] = Path(path)
        own, blocks = {}, {}
        for name, path in files.items():
            own[name], blocks[name] = own_counts(read_level(name, path), files)
            if not own[name]:
                raise ShareError(f"{path}: no standard cells of the kit")
        placed = {block for level in blocks.values() for block in level}
        roots = [name for name in files if name not in placed]
        if len(roots) != 1:
            raise ShareError(f"the whole design needs one level that no other places, not {roots or 'none'}")
        rows = [(name, "own cells", share(own[name])) for name in files]
        rows.append((roots[0], "whole design", share(total_counts(roots[0], own, blocks))))
    except (ShareError, OSError) as error:
        print(f"slvt_share: {error}", file=sys.stderr)
        return 2

    lines = [f"{'level':<16}{'scope':<14}{'cells':>10}{'SLVT':>10}{'share %':>10}  verdict"]
    over = []
    for name, scope, (cells, slvt, percent) in rows:
        verdict = "ok" if percent <= args.limit else f"over {args.limit:g}%"
        if percent > args.limit:
            over.append(f"{name} {scope}")
        lines.append(f"{name:<16}{scope:<14}{cells:>10,}{slvt:>10,}{percent:>10.1f}  {verdict}")
    for name, instances in sorted((block, count) for level in blocks.values() for block, count in level.items()):
        lines.append(f"{name} is counted {instances} times in the whole design.")
    text = "\n".join(lines) + "\n"
    if args.output:
        args.output.write_text(text)
    print(text, end="")

    if over:
        print(f"slvt_share: over {args.limit:g}%: {', '.join(over)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
