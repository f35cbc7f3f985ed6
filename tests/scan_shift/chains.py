#!/usr/bin/env python3
# ============================================================================
# chains.py    chain table of a stitched level for the scan shift bench
# ============================================================================

"""Write chains.svh and chains.hex for the scan shift bench from a chain report."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

CLOCK_IDS = {"clk": 0, "apb_clk": 1}

HEADER_KEYS = {
    "design", "stitched chains", "chains through blocks", "stitched flops", "longest chain",
    "chain limit", "within limit", "chains the limit needs", "clock gates joined", "pin edge",
}

OWN_ROW = re.compile(r"^(\d+)\s+(\S+)\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]$")
THROUGH_ROW = re.compile(
    r"^(\d+)\s+-\s+-\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+through\s+(\S+)\s+\((\w+)\)\s+"
    r"scan_in\[(\d+)\]\s+to\s+scan_out\[(\d+)\]$")
FLOP_ROW = re.compile(r"^flop\s+(\d+)\s+(\d+)\s+\S+$")


class ReportError(Exception):
    pass


def read_report(path):
    """Header, own chains {n: (clock, length)}, through chains {n: (inst, k)}."""
    header = {}
    own = {}
    through = {}
    flops = {}
    section = "header"
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.rstrip()
        where = f"{path}:{number}"
        if not line or line.startswith("# Every") or line.startswith("# Positions") or \
                line.startswith("# in that block"):
            continue
        if line.split() == ["chain", "clock", "length", "input", "output"]:
            section = "table"
            continue
        if line.split() == ["#", "chain", "position", "instance"]:
            section = "flops"
            continue

        if section == "header":
            match = re.match(r"^(\S.*?)\s{2,}(\S.*)$", line)
            if not match or match.group(1) not in HEADER_KEYS:
                raise ReportError(f"{where}: unknown header line: {line}")
            header[match.group(1)] = match.group(2)
        elif section == "table":
            match = OWN_ROW.match(line)
            if match:
                chain, clock, length, port_in, port_out = match.groups()
                if not chain == port_in == port_out:
                    raise ReportError(f"{where}: chain {chain} uses ports {port_in} and {port_out}")
                if clock not in CLOCK_IDS:
                    raise ReportError(f"{where}: chain {chain} is on the unknown clock {clock}")
                own[int(chain)] = (clock, int(length))
                continue
            match = THROUGH_ROW.match(line)
            if match:
                chain, port_in, port_out, inst, _, block_in, block_out = match.groups()
                if not chain == port_in == port_out or block_in != block_out:
                    raise ReportError(f"{where}: chain {chain} does not keep its number across {inst}")
                through[int(chain)] = (inst, int(block_in))
                continue
            raise ReportError(f"{where}: unknown table line: {line}")
        else:
            match = FLOP_ROW.match(line)
            if not match:
                raise ReportError(f"{where}: unknown flop line: {line}")
            chain, position = int(match.group(1)), int(match.group(2))
            if position != flops.get(chain, 0):
                raise ReportError(f"{where}: chain {chain} position {position} is out of order")
            flops[chain] = position + 1

    for key in ("design", "stitched chains", "chains through blocks"):
        if key not in header:
            raise ReportError(f"{path}: the header has no '{key}' line")
    if int(header["stitched chains"]) != len(own) or int(header["chains through blocks"]) != len(through):
        raise ReportError(f"{path}: the header counts {header['stitched chains']} and "
                          f"{header['chains through blocks']} chains, the table {len(own)} and {len(through)}")
    for chain, (_, length) in own.items():
        if flops.get(chain, 0) != length:
            raise ReportError(f"{path}: chain {chain} has length {length} and {flops.get(chain, 0)} flop lines")
    if set(flops) - set(own):
        raise ReportError(f"{path}: flop lines for chains outside the table: {sorted(set(flops) - set(own))}")
    return header, own, through


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="chain report of the level")
    parser.add_argument("--block", action="append", default=[], metavar="INSTANCES=REPORT",
                        help="chain report of the blocks whose instance names match INSTANCES")
    parser.add_argument("--out", required=True, help="folder for chains.svh and chains.hex")
    args = parser.parse_args()

    try:
        header, own, through = read_report(args.report)
        blocks = []
        for entry in args.block:
            pattern, _, path = entry.partition("=")
            if not path:
                raise ReportError(f"--block {entry}: expected INSTANCES=REPORT")
            blocks.append((pattern, read_report(path)))

        table = dict((chain, value) for chain, value in own.items())
        for chain, (inst, block_chain) in through.items():
            found = [report for pattern, report in blocks if fnmatch.fnmatchcase(inst, pattern)]
            if len(found) != 1:
                raise ReportError(f"chain {chain} runs through {inst}, which {len(found)} --block reports match")
            _, block_own, block_through = found[0]
            if block_through:
                raise ReportError(f"the report of {inst} has chains through blocks of its own")
            if block_chain not in block_own:
                raise ReportError(f"chain {chain} enters chain {block_chain} of {inst}, which its report lacks")
            table[chain] = block_own[block_chain]

        width = len(table)
        if sorted(table) != list(range(width)):
            raise ReportError(f"chains {sorted(set(range(width)) - set(table))} are missing from the table")
    except (ReportError, OSError, ValueError) as problem:
        print(f"chains.py: {problem}", file=sys.stderr)
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "chains.svh").write_text(f"`define SCAN_WIDTH {width}\n")
    with open(out / "chains.hex", "w") as hex_file:
        for chain in range(width):
            clock, length = table[chain]
            hex_file.write(f"{CLOCK_IDS[clock]:01x}{length:04x}\n")
    longest = max(length for _, length in table.values())
    print(f"{header['design']}: {width} chains, longest {longest}, written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
