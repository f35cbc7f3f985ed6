#!/usr/bin/env python3
# ============================================================================
# handoff_excerpt.py    short excerpts of the hand-off for a run record
# ============================================================================
"""Cut the lines of a hand-off folder that a run record keeps.

A part whose report cannot be read fails the run, so that an excerpt never
stands in for a missing report.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

PARTS = ("summary", "manifest", "readback", "timing", "budget", "pins")
WORST_PORTS = 5


class ExcerptError(Exception):
    pass


def read_tsv(path):
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    if not lines:
        raise ExcerptError(f"{path} holds no rows")
    return list(csv.DictReader(lines, delimiter="\t"))


def manifest_rows(folder):
    path = folder / "MANIFEST.tsv"
    if not path.is_file():
        raise ExcerptError(f"{path} is missing: the hand-off was not finished")
    return read_tsv(path)


def readback_lines(folder):
    path = folder / "readback.rpt"
    if not path.is_file():
        raise ExcerptError(f"{path} is missing: the read-back did not pass")
    lines = path.read_text().splitlines()
    if not lines or not re.fullmatch(r"\d+ of \d+ checks passed", lines[-1]):
        raise ExcerptError(f"{path} has no verdict line")
    return lines


def group_rows(folder):
    """{session: [(group, side, slack)]} from every flat session."""
    sessions = {}
    for path in sorted((folder / "timing").glob("*/groups.rpt")):
        rows = []
        for line in path.read_text().splitlines()[4:]:
            fields = line.split()
            if not fields:
                break
            if len(fields) < 4 or fields[1] not in ("setup", "hold"):
                raise ExcerptError(f"{path}: cannot read '{line}'")
            rows.append((fields[0], fields[1], fields[3]))
        if not rows:
            raise ExcerptError(f"{path} lists no group")
        sessions[path.parent.name] = rows
    if not sessions:
        raise ExcerptError(f"{folder / 'timing'} holds no flat session")
    return sessions


# ----------------------------------------------------------------------------
# Parts
# ----------------------------------------------------------------------------

def part_summary(folder):
    rows = manifest_rows(folder)
    total = sum(int(row["bytes"]) for row in rows)
    first = rows[0]
    verdict = readback_lines(folder)[-1]
    budget = read_tsv(folder / "budget" / "prd_corr_budget.tsv")
    flagged = [row["port"] for row in budget if not row["verdict"].startswith("ok")]
    lines = [f"{len(rows)} files, {total / 1e6:.1f} MB, run {first['run']}, commit {first['commit'][:12]}"
             + (" (dirty)" if first["dirty"] == "yes" else ""),
             f"read-back: {verdict}",
             f"port budgets: {len(budget)} port groups, {len(flagged)} flagged"]
    for session, groups in group_rows(folder).items():
        setup = min((float(slack) for _, side, slack in groups if side == "setup" and slack != "-"), default=None)
        hold = min((float(slack) for _, side, slack in groups if side == "hold" and slack != "-"), default=None)
        lines.append(f"flat {session}: setup {setup:+.1f} ps, hold {hold:+.1f} ps")
    return lines


def part_manifest(folder):
    kinds = {}
    for row in manifest_rows(folder):
        count, size = kinds.get(row["kind"], (0, 0))
        kinds[row["kind"]] = (count + 1, size + int(row["bytes"]))
    lines = [f"{'kind':<22}{'files':>6}{'MB':>10}"]
    lines += [f"{kind:<22}{count:>6}{size / 1e6:>10.1f}" for kind, (count, size) in sorted(kinds.items())]
    return lines


def part_readback(folder):
    lines = readback_lines(folder)
    failed = [line for line in lines if line.startswith("FAIL")]
    spef = [line for line in lines if line.startswith("PASS  spef")]
    kept = failed or spef
    detail = []
    for line in kept:
        index = lines.index(line)
        detail += [line] + [text for text in lines[index + 1:index + 2] if text.startswith("      ")]
    return detail + [lines[-1]]


def part_timing(folder):
    sessions = group_rows(folder)
    groups = []
    for rows in sessions.values():
        for group, _, _ in rows:
            if group not in groups:
                groups.append(group)
    names = list(sessions)
    lines = [f"{'group':<18}" + "".join(f"{name + ' setup':>16}{name + ' hold':>15}" for name in names)]
    for group in groups:
        cells = []
        for name in names:
            values = {side: slack for item, side, slack in sessions[name] if item == group}
            cells.append(f"{values.get('setup', '-'):>16}{values.get('hold', '-'):>15}")
        lines.append(f"{group:<18}" + "".join(cells))
    return lines


def part_budget(folder):
    rows = read_tsv(folder / "budget" / "prd_corr_budget.tsv")
    timed = sorted((row for row in rows if row["setup_slack_ps"] != "-"), key=lambda row: float(row["setup_slack_ps"]))
    lines = [f"{'port':<18}{'dir':<8}{'spine ps':>9}{'part ps':>9}{'setup ps':>10}{'hold ps':>9}{'spine used %':>14}"]
    for row in timed[:WORST_PORTS]:
        lines.append(f"{row['port']:<18}{row['direction']:<8}{row['spine_ps']:>9}{row['partition_ps']:>9}"
                     f"{row['setup_slack_ps']:>10}{row['hold_slack_ps']:>9}{row['spine_used_pct']:>14}")
    used = max((row for row in rows if row["spine_used_pct"] != "-"), key=lambda row: float(row["spine_used_pct"]))
    lines.append(f"largest spine share used: {used['port']} {used['spine_used_pct']}% of {used['spine_pct']}%")
    return lines


def part_pins(folder):
    lines = []
    for path in sorted((folder / "pins").glob("*_pins.tsv")):
        rows = read_tsv(path)
        side = "side_r0" if "side_r0" in rows[0] else "side"
        counts = {}
        for row in rows:
            counts[row[side]] = counts.get(row[side], 0) + 1
        lines.append(f"{path.name}: {len(rows)} pins, " + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())))
    placed = folder / "pins" / "prd_corr_placed.tsv"
    for row in read_tsv(placed):
        lines.append(f"{row['instance']} ({row['orientation']}): {row['pins_in_place']} of {row['pins']} pins in place")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path, help="hand-off folder")
    parser.add_argument("--part", choices=PARTS, action="append", help="part to print; default all")
    parser.add_argument("--output", type=Path, help="file to write; default standard output")
    args = parser.parse_args()

    text = []
    try:
        for part in args.part or PARTS:
            lines = globals()[f"part_{part}"](args.folder)
            text += [f"{part}::", ""] + [f"    {line}" for line in lines] + [""]
    except (ExcerptError, OSError, KeyError, ValueError) as error:
        print(f"handoff_excerpt: {error}", file=sys.stderr)
        return 1
    if args.output:
        args.output.write_text("\n".join(text))
    else:
        print("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
