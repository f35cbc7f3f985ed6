#!/usr/bin/env python3
# ============================================================================
# eco_chains.py    stitching report with the ECO's new flops
# ============================================================================
"""Write the top's stitching report again with the flops that the ECO put
into its chains, in the layout of the release's report."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="stitching report of the release")
    parser.add_argument("--insertions", required=True, help="chain, flop before, new flop")
    parser.add_argument("--limit", type=int, default=600)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.report) as handle:
        lines = handle.read().splitlines()
    chains = {}
    for line in lines:
        match = re.match(r"^flop (\d+) (\d+) (\S+)$", line)
        if match:
            chains.setdefault(match.group(1), []).append(match.group(3))
    if not chains:
        sys.exit(f"eco_chains: {args.report} lists no flop")

    with open(args.insertions) as handle:
        for line in handle:
            if not line.strip():
                continue
            chain, before, name = line.split()
            if chain not in chains or before not in chains[chain]:
                sys.exit(f"eco_chains: chain {chain} has no flop {before}")
            chains[chain].insert(chains[chain].index(before) + 1, name)

    longest = max(len(names) for names in chains.values())
    stitched = sum(len(names) for names in chains.values())
    output = []
    for line in lines:
        if line.startswith("flop "):
            continue
        header = re.match(r"^(stitched flops|longest chain|within limit)(\s+)\S+$", line)
        row = re.match(r"^(\d+)(\s+)(\S+)(\s+)(\d+)(\s+scan_in.*)$", line)
        if header:
            value = {"stitched flops": stitched, "longest chain": longest,
                     "within limit": "yes" if longest <= args.limit else "no"}[header.group(1)]
            line = f"{header.group(1)}{header.group(2)}{value}"
        elif row and row.group(1) in chains:
            width = len(row.group(4)) + len(row.group(5))
            length = str(len(chains[row.group(1)]))
            line = f"{row.group(1)}{row.group(2)}{row.group(3)}{length.rjust(width)}{row.group(6)}"
        output.append(line)
    while output and not output[-1].strip():
        output.pop()
    for chain, names in chains.items():
        output += [f"flop {chain} {position} {name}" for position, name in enumerate(names)]
    with open(args.output, "w") as handle:
        handle.write("\n".join(output) + "\n")
    if longest > args.limit:
        sys.exit(f"eco_chains: a chain holds {longest} flops, over {args.limit}")


if __name__ == "__main__":
    main()
