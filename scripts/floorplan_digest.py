#!/usr/bin/env python3
# ============================================================================
# floorplan_digest.py    floorplan sections of a DEF against a record
# ============================================================================
"""Digests the parts of a floorplan DEF that a re-spin must keep (outline,
rows, tracks, pins, macro and block places, power grid) and compares them
with a recorded set."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

SECTIONS = ("units", "die", "rows", "tracks", "pins", "blocks", "grid")


def sections(path, block_masters):
    text = Path(path).read_text()

    def between(start, end):
        begin = text.find(f"\n{start}")
        finish = text.find(f"\n{end}", begin + 1)
        if begin < 0 or finish < 0:
            sys.exit(f"floorplan_digest: {path} has no {start} section")
        return text[begin + 1:finish]

    found = {
        "units": re.findall(r"^UNITS .*$", text, re.M),
        "die": re.findall(r"^DIEAREA .*$", text, re.M),
        "rows": sorted(re.findall(r"^ROW .*$", text, re.M)),
        "tracks": re.findall(r"^TRACKS .*$", text, re.M),
        "pins": [between("PINS", "END PINS")],
        "grid": [between("SPECIALNETS", "END SPECIALNETS")],
    }
    blocks = []
    for match in re.finditer(r"^\s+- (\S+) (\S+)(.*?);", between("COMPONENTS", "END COMPONENTS"), re.M | re.S):
        if re.fullmatch(block_masters, match.group(2)):
            blocks.append(" ".join([match.group(1), match.group(2)] + match.group(3).split()))
    found["blocks"] = sorted(blocks)
    for name in SECTIONS:
        if not found[name] or not any(line.strip() for line in found[name]):
            sys.exit(f"floorplan_digest: {path} has no {name}")
    return {name: (len(found[name]), hashlib.sha256("\n".join(found[name]).encode()).hexdigest())
            for name in SECTIONS}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--blocks", required=True, help="regular expression of the block and macro masters")
    parser.add_argument("--record", required=True, help="TSV of level, section, count, digest")
    parser.add_argument("--write", action="store_true", help="write this DEF's rows into the record")
    args = parser.parse_args()

    digests = sections(args.def_file, args.blocks)
    record = Path(args.record)
    rows = [line.split("\t") for line in record.read_text().splitlines()
            if line and not line.startswith("#")] if record.exists() else []
    if args.write:
        kept = [row for row in rows if row[0] != args.level]
        header = [line for line in record.read_text().splitlines() if line.startswith("#")] if record.exists() else []
        lines = header + ["\t".join(row) for row in kept]
        lines += [f"{args.level}\t{name}\t{count}\t{digest}" for name, (count, digest) in digests.items()]
        record.write_text("\n".join(lines) + "\n")
        print(f"floorplan_digest: {args.level} written to {record}")
        return

    recorded = {row[1]: (int(row[2]), row[3]) for row in rows if row[0] == args.level}
    if not recorded:
        sys.exit(f"floorplan_digest: {record} holds no row of {args.level}")
    failed = 0
    for name in SECTIONS:
        count, digest = digests[name]
        if name not in recorded:
            print(f"FAIL  {args.level} {name}: not in the record")
            failed += 1
        elif recorded[name] != (count, digest):
            print(f"FAIL  {args.level} {name}: {count} lines, {digest[:12]}, recorded "
                  f"{recorded[name][0]} lines, {recorded[name][1][:12]}")
            failed += 1
        else:
            print(f"PASS  {args.level} {name}: {count} lines, {digest[:12]}")
    if failed:
        sys.exit(f"floorplan_digest: {failed} of {len(SECTIONS)} sections of {args.level} differ from the record")
    print(f"floorplan_digest: {args.level} keeps all {len(SECTIONS)} sections of the record")


if __name__ == "__main__":
    main()
