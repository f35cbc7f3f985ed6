#!/usr/bin/env python3
# ============================================================================
# release_files.py    digests of release 1.3's files
# ============================================================================
"""Record or compare the digests of release 1.3's hand-off files and layouts.

A GDS is digested with the dates of its library and structure records set
to zero, because the merge writes the time of the run into them, and a port
budget table by its budget columns alone. Every other file is digested as
it is.
"""

import argparse
import hashlib
import struct
import sys
from pathlib import Path

DATE_RECORDS = {0x01, 0x05}        # BGNLIB, BGNSTR


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    index = 0
    while index < len(data):
        if index + 4 > len(data):
            sys.exit(f"release_files: {path} ends inside a record header")
        length, kind = struct.unpack(">HB", data[index:index + 3])
        if length < 4 or index + length > len(data):
            sys.exit(f"release_files: {path} has a record of length {length} at byte {index}")
        record = data[index:index + length]
        if kind in DATE_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        index += length
        if kind == 0x04:                # ENDLIB
            break
    return digest.hexdigest()


def budget_digest(path):
    """The budget's own columns, up to the spine's share in ps.

    The columns after them hold the flat slack of the build that wrote the
    file, which any change of the top moves.
    """
    digest = hashlib.sha256()
    for line in path.read_text().splitlines():
        if not line.startswith("#"):
            line = "\t".join(line.split("\t")[:7])
        digest.update((line + "\n").encode())
    return digest.hexdigest()


def file_digest(path):
    if path.suffix == ".gds":
        return gds_digest(path)
    if path.name.endswith("_budget.tsv"):
        return budget_digest(path)
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def place(args, name):
    prefix, _, rest = name.partition("/")
    if prefix not in ("handoff", "build"):
        sys.exit(f"release_files: {name} lies under neither handoff/ nor build/")
    return (args.handoff if prefix == "handoff" else args.build) / rest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, type=Path, help="hand-off folder, for names under handoff/")
    parser.add_argument("--build", required=True, type=Path, help="build folder, for names under build/")
    parser.add_argument("--record", type=Path, help="digest table, name and sha256 a line")
    parser.add_argument("--write", action="store_true", help="write the table from the files named")
    parser.add_argument("--only", choices=("handoff", "build"), help="compare the names under this folder alone")
    parser.add_argument("--source", default="", help="what the recorded files came from, for --write")
    parser.add_argument("files", nargs="*", help="names to record, for --write")
    args = parser.parse_args()

    if args.write:
        lines = [f"{name}\t{file_digest(place(args, name))}" for name in args.files]
        header = f"# Written by eco/scripts/release_files.py --write{' from ' + args.source if args.source else ''}\n"
        args.record.write_text(header + "file\tsha256\n" + "\n".join(lines) + "\n")
        print(f"release_files: {len(lines)} digests written to {args.record}")
        return

    rows = [line.split("\t") for line in args.record.read_text().splitlines()
            if line.strip() and not line.startswith("#") and not line.startswith("file\t")]
    if args.only:
        rows = [row for row in rows if row[0].startswith(args.only + "/")]
    if not rows:
        sys.exit(f"release_files: {args.record} lists no file")
    faults = []
    for name, expected in rows:
        path = place(args, name)
        if not path.is_file():
            faults.append(f"{name} is missing")
        elif file_digest(path) != expected:
            faults.append(f"{name} differs from the release")
    for fault in faults:
        print(f"FAIL  {fault}")
    print(f"{len(rows) - len(faults)} of {len(rows)} files equal to the release")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
