#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py    manifest of the hand-off folder
# ============================================================================
"""List every file of the hand-off with its size, sha256 and origin.

The manifest is rewritten only when its text changes.
"""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

COLUMNS = ["file", "kind", "level", "corner", "mode", "bytes", "sha256", "commit", "dirty", "run", "source"]
KINDS = [(r"\.gds$", "gds"), (r"\.lef$", "lef"), (r"\.lib$", "liberty"), (r"\.pg\.v$", "netlist with supply"),
         (r"\.v$", "netlist"), (r"\.spef$", "spef"), (r"\.sdc$", "sdc"), (r"^pins/", "pins"),
         (r"^budget/", "budget"), (r"^timing/", "timing"), (r"^spares/", "spares"), (r"^readback\.rpt$", "read-back")]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def checkout():
    """HEAD and whether tracked files differ from it."""
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        dirty = subprocess.run(["git", "diff-index", "--quiet", "HEAD", "--"]).returncode
    except (OSError, subprocess.CalledProcessError) as error:
        raise SystemExit(f"handoff_manifest: cannot read the checkout: {error}")
    if dirty not in (0, 1):
        raise SystemExit("handoff_manifest: git diff-index failed")
    return commit, "yes" if dirty else "no"


def describe(name, levels, corners, modes):
    kind = next((label for pattern, label in KINDS if re.search(pattern, name)), None)
    if kind is None:
        raise SystemExit(f"handoff_manifest: {name} is no kind of view that the hand-off holds")
    parts = name.split("/")
    level = parts[0] if parts[0] in levels else "-"
    if kind in ("pins", "budget"):
        level = next((candidate for candidate in levels if Path(name).name.startswith(candidate)), "-")
    stem = Path(name).name
    corner = next((corner.upper() for corner in corners if re.search(rf"_{corner}(\.|/|$)", stem)), "-")
    mode = next((mode for mode in modes if re.search(rf"_{mode}_", stem)), "-")
    if kind == "timing" and len(parts) > 2:
        mode, _, corner = parts[1].partition("_")
        corner = corner.upper()
        level = "flat"
    if kind == "spef":
        corner = " ".join(corner.upper() for corner in corners)
    return kind, level, corner, mode


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--run", required=True, help="run of the run table that built the databases")
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--source", action="append", default=[], help="LEVEL=PATH of a routed database")
    args = parser.parse_args()

    if not re.fullmatch(r"[a-z]+\d+", args.run):
        print(f"handoff_manifest: '{args.run}' is not a run of the run table (such as r3)", file=sys.stderr)
        return 1
    commit, dirty = checkout()
    sources = {}
    for item in args.source:
        level, _, path = item.partition("=")
        sources[level] = f"{Path(path).parent.name}/{Path(path).name} sha256 {sha256(path)[:16]}"

    rows = []
    for path in sorted(args.folder.rglob("*")):
        name = path.relative_to(args.folder).as_posix()
        if not path.is_file() or name.startswith("work/") or name == "MANIFEST.tsv":
            continue
        kind, level, corner, mode = describe(name, args.level, args.corners, args.modes)
        source = sources.get(level, "; ".join(sources[item] for item in args.level if item in sources))
        rows.append([name, kind, level, corner, mode, str(path.stat().st_size), sha256(path),
                     commit, dirty, args.run, source])
    if not rows:
        print(f"handoff_manifest: {args.folder} holds no view", file=sys.stderr)
        return 1

    text = "\n".join(["\t".join(COLUMNS)] + ["\t".join(row) for row in rows]) + "\n"
    target = args.folder / "MANIFEST.tsv"
    if not target.exists() or target.read_text() != text:
        target.write_text(text)
    total = sum(int(row[5]) for row in rows)
    print(f"handoff_manifest: {target}: {len(rows)} files, {total / 1e6:.1f} MB, commit {commit[:12]}"
          f"{' (dirty)' if dirty == 'yes' else ''}, run {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
