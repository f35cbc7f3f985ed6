#!/usr/bin/env python3
# ============================================================================
# eco_chains.py    chain report of the ECO top with its stitched spares
# ============================================================================
"""Write the top's chain report again with the spare flops that the ECO
stitched into its chains, in the layout of the release's report."""

import argparse
import re
import sys

FLOP = re.compile(r"^flop (\d+) (\d+) (\S+)$")
HEADER = re.compile(r"^(stitched flops|longest chain|within limit)(\s+)\S+$")
OWN_ROW = re.compile(r"^(\d+)(\s+)(\S+)(\s+)(\d+)(\s+scan_in\[.*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="chain report of the release")
    parser.add_argument("--insertions", required=True, help="lines of chain, flop before, stitched flop")
    parser.add_argument("--limit", type=int, required=True, help="most flops a chain may hold")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.report) as handle:
        lines = handle.read().splitlines()
    chains = {}
    for line in lines:
        match = FLOP.match(line)
        if match:
            chain, position, name = match.groups()
            if int(position) != len(chains.setdefault(chain, [])):
                sys.exit(f"eco_chains: chain {chain} lists position {position} out of order")
            chains[chain].append(name)
    if not chains:
        sys.exit(f"eco_chains: {args.report} lists no flop")

    stitched = []
    with open(args.insertions) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            words = line.split()
            if len(words) != 3:
                sys.exit(f"eco_chains: {args.insertions}:{number} is not 'chain before flop'")
            chain, before, name = words
            if chain not in chains or before not in chains[chain]:
                sys.exit(f"eco_chains: chain {chain} has no flop {before}")
            if any(name in names for names in chains.values()):
                sys.exit(f"eco_chains: {name} is already on a chain")
            chains[chain].insert(chains[chain].index(before) + 1, name)
            stitched.append((chain, name))

    longest = max(len(names) for names in chains.values())
    values = {"stitched flops": sum(len(names) for names in chains.values()),
              "longest chain": longest,
              "within limit": "yes" if longest <= args.limit else "no"}
    output = []
    for line in lines:
        if FLOP.match(line):
            continue
        header = HEADER.match(line)
        row = OWN_ROW.match(line)
        if header:
            line = f"{header.group(1)}{header.group(2)}{values[header.group(1)]}"
        elif row and row.group(1) in chains:
            width = len(row.group(4)) + len(row.group(5))
            line = f"{row.group(1)}{row.group(2)}{row.group(3)}{str(len(chains[row.group(1)])).rjust(width)}{row.group(6)}"
        output.append(line)
    while output and not output[-1].strip():
        output.pop()
    for chain, names in chains.items():
        output += [f"flop {chain} {position} {name}" for position, name in enumerate(names)]
    with open(args.output, "w") as handle:
        handle.write("\n".join(output) + "\n")

    for chain, name in stitched:
        print(f"eco_chains: {name} at chain {chain} position {chains[chain].index(name)} "
              f"of {len(chains[chain])}")
    if longest > args.limit:
        sys.exit(f"eco_chains: a chain holds {longest} flops, over the limit of {args.limit}")


if __name__ == "__main__":
    main()
