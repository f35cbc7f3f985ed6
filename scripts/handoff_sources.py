#!/usr/bin/env python3
# ============================================================================
# handoff_sources.py    hold reused flow outputs to their source files
# ============================================================================
"""Check that a result which the hand-off takes from another stage was
made from the files that the hand-off names, by that stage's stamp.

A stamp matches a file by the file's last two path parts (LEVEL/NAME).
"""

import argparse
import hashlib
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check(stamp, file):
    """A fault, or None when the stamp lists the file's content."""
    stamp, file = Path(stamp), Path(file)
    if not stamp.is_file():
        return f"{stamp} is missing, so {file} cannot be traced"
    if not file.is_file():
        return f"{file} is missing"
    tail = file.parts[-2:]
    listed = []
    for line in stamp.read_text().splitlines():
        parts = line.split(" ", 2)
        if len(parts) == 3 and parts[0] == "file" and Path(parts[2]).parts[-2:] == tail:
            listed.append(parts[1])
    if not listed:
        return f"{stamp} lists no {'/'.join(tail)}"
    if sha256(file) not in listed:
        return f"{stamp} was made from another {'/'.join(tail)} than {file}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("pairs", nargs="+", help="STAMP=FILE")
    args = parser.parse_args()

    faults = []
    for pair in args.pairs:
        stamp, separator, file = pair.partition("=")
        if not separator:
            faults.append(f"'{pair}' is not STAMP=FILE")
            continue
        fault = check(stamp, file)
        if fault:
            faults.append(fault)
    for fault in faults:
        print(f"handoff_sources: {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
