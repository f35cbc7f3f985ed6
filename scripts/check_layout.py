#!/usr/bin/env python3
# ============================================================================
# check_layout.py    routed level against its layout sign-off items
# ============================================================================
"""Judge a routed level by its layout check reports and its stage reports.

Each item fails unless its key (layout:LEVEL:ITEM) is a row of the pending
list. With --strict a pending item still fails, and is printed as OPEN.

Exit status: 0 when every item passes (or is pending, without --strict), 1
when one fails, 2 when a report is missing or cannot be read.
"""

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PENDING = ROOT / "signoff" / "pending"
MODES = ("func", "shift")

# ----------------------------------------------------------------------------
# Report forms
# ----------------------------------------------------------------------------

CHECK_HEAD = ("design", "mode", "corner")
CHECK_FIGURES = (
    "unmatched sdc objects", "other sdc warnings", "unconstrained endpoints", "unread inputs",
    "inputs without delay", "outputs without delay", "unclocked registers", "spare clock pins on a tie net",
    "setup WNS (ps)", "hold WNS (ps)", "macros", "macro faults", "open supply pins", "VDD grid faults",
    "VSS grid faults", "nets with pins", "nets without wires", "router violations",
)

# Figures of the stage reports that the items read, by file.
STAGE_FIGURES = {
    "final_metrics.rpt": ("func setup WNS ss (ps)", "func setup WNS ff (ps)", "func hold WNS ss (ps)",
                          "func hold WNS ff (ps)", "router violations", "antenna violations"),
    "final_shift_metrics.rpt": ("shift hold WNS ss (ps)", "shift hold WNS ff (ps)"),
    "finish_checks.rpt": ("router violations", "antenna violations"),
}
DRC_REPORT = "finish_drc.rpt"

# The timer gives a slack of 1e30 where no path is timed.
UNTIMED_PS = 1e20

FIGURE_LINE = re.compile(r"(\S.*?)(?:\s{2,}|\s(?=\S+$))(\S.*)$")

# A spare flop's clock pin on its island's tie net, as the layout script
# lists it with the cells that it found.
SPARE_CLOCK = "spare clock pins on a tie net"
SPARE_CLOCK_PIN = re.compile(r"spare_\d+_\w+/CLK \(SDFH\w+\) on \S+ from \S+/\S+ \(TIELO\w+\)")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None


def number(value, where):
    try:
        result = float(value)
    except ValueError:
        result = math.nan
    if not math.isfinite(result):
        raise Unreadable(f"{where}: '{value}' is not a number")
    return result


def read_checks(path, level, mode):
    """Figures of a layout check report, each with its detail lines."""
    figures, details, last = {}, {}, None
    for count, line in enumerate(read_text(path).splitlines(), 1):
        where = f"{path} line {count}"
        if not line.strip():
            continue
        if line.startswith("    "):
            if last is None:
                raise Unreadable(f"{where}: detail before any figure")
            details[last].append(line.strip())
            continue
        match = FIGURE_LINE.match(line)
        if not match:
            raise Unreadable(f"{where}: unread line '{line}'")
        name, value = match[1], match[2].strip()
        if name not in CHECK_HEAD + CHECK_FIGURES:
            raise Unreadable(f"{where}: unknown figure '{name}'")
        if name in figures:
            raise Unreadable(f"{where}: '{name}' is given twice")
        figures[name] = value if name in CHECK_HEAD else number(value, where)
        details[name] = []
        last = name
    missing = [name for name in CHECK_HEAD + CHECK_FIGURES if name not in figures]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)}")
    if figures["design"] != level:
        raise Unreadable(f"{path}: the report is of {figures['design']}, not {level}")
    if figures["mode"] != mode:
        raise Unreadable(f"{path}: the report is of mode {figures['mode']}, not {mode}")
    return figures, details


def read_stage(path, names, level):
    """The named figures of a stage report, which must all be numbers."""
    figures = {}
    for count, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("  "):
            continue
        match = FIGURE_LINE.match(line)
        if not match:
            raise Unreadable(f"{path} line {count}: unread line '{line}'")
        if match[1] == "design" and match[2].strip() != level:
            raise Unreadable(f"{path}: the report is of {match[2].strip()}, not {level}")
        if match[1] in names:
            figures[match[1]] = number(match[2].strip(), f"{path} line {count}")
    missing = [name for name in names if name not in figures]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)}")
    return figures


def count_markers(path):
    markers = 0
    for count, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("violation type:"):
            markers += 1
        elif line.strip() and not line[0].isspace():
            raise Unreadable(f"{path} line {count}: unread line '{line}'")
    return markers


def read_pending(path):
    keys = []
    for line in read_text(path).splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


# ----------------------------------------------------------------------------
# Items
# ----------------------------------------------------------------------------

def signed(value):
    return f"{value:+.1f}"


def judge(level, checks, stage, markers):
    """(item, failed, summary, details) of every item, in order."""
    items = []
    modes = list(checks)

    def per_mode(names):
        failed, parts, details = False, [], []
        for mode in modes:
            figures, lines = checks[mode]
            counts = [f"{int(figures[name])} {name}" for name in names if figures[name] != 0]
            failed |= bool(counts)
            parts.append(f"{mode}: {', '.join(counts) if counts else 'none'}")
            details += [f"{mode}: {line}" for name in names for line in lines[name]]
        return failed, "; ".join(parts), details

    def layout(names):
        # Every mode reads the same database, so each figure counts once, at
        # its worst.
        counts, details = [], []
        for name in names:
            mode = max(modes, key=lambda mode: checks[mode][0][name])
            if checks[mode][0][name] != 0:
                counts.append(f"{int(checks[mode][0][name])} {name}")
                details += checks[mode][1][name]
        return bool(counts), ", ".join(counts) or "none", details

    failed, summary, details = per_mode(
        ("unconstrained endpoints", "inputs without delay", "outputs without delay", "unclocked registers"))
    spares = []
    for mode in modes:
        figures, lines = checks[mode]
        count = int(figures[SPARE_CLOCK])
        odd = [f"{mode}: not a spare clock pin on a tie net: {line}" for line in lines[SPARE_CLOCK]
               if not SPARE_CLOCK_PIN.fullmatch(line)]
        if len(lines[SPARE_CLOCK]) != count:
            odd.append(f"{mode}: {count} spare clock pins counted and {len(lines[SPARE_CLOCK])} listed")
        failed |= bool(odd)
        details += odd
        spares.append(f"{mode} {count}")
    items.append(("unconstrained", failed, f"{summary}; {SPARE_CLOCK}: {', '.join(spares)}", details))
    items.append(("sdc_unmatched", *per_mode(("unmatched sdc objects",))))

    failed, summary, details = layout(("macro faults",))
    macros = int(max(checks[mode][0]["macros"] for mode in modes))
    items.append(("macros", failed, f"{macros} macros, faults: {summary}", details))

    items.append(("supply", *layout(("open supply pins", "VDD grid faults", "VSS grid faults"))))

    failed, summary, details = layout(("nets without wires",))
    nets = int(min(checks[mode][0]["nets with pins"] for mode in modes))
    if nets == 0:
        failed, summary = True, "no net with pins"
    items.append(("unrouted", failed, f"{nets} nets with pins, without wires: {summary}", details))

    failed, _, details = layout(("router violations",))
    own = int(max(checks[mode][0]["router violations"] for mode in modes))
    finish = int(stage["finish_checks.rpt"]["router violations"])
    final = int(stage["final_metrics.rpt"]["router violations"])
    failed |= finish != 0 or final != 0 or markers != finish
    if markers != finish:
        details.append(f"{DRC_REPORT} holds {markers} markers where finish_checks.rpt counts {finish}")
    items.append(("router_drc", failed, f"check {own}, finish {finish}, final report {final}", details))

    antennas = [int(stage[name]["antenna violations"]) for name in ("finish_checks.rpt", "final_metrics.rpt")]
    items.append(("antennas", any(antennas), f"finish {antennas[0]}, final report {antennas[1]}", []))

    slacks = []
    for mode in modes:
        figures = checks[mode][0]
        slacks += [(f"{mode} setup SS", figures["setup WNS (ps)"]), (f"{mode} hold SS", figures["hold WNS (ps)"])]
    metrics = stage["final_metrics.rpt"]
    for side in ("setup", "hold"):
        for corner in ("ss", "ff"):
            slacks.append((f"stage func {side} {corner.upper()}", metrics[f"func {side} WNS {corner} (ps)"]))
    for corner in ("ss", "ff"):
        slacks.append((f"stage shift hold {corner.upper()}",
                       stage["final_shift_metrics.rpt"][f"shift hold WNS {corner} (ps)"]))
    negative = [f"{name} {signed(value)} ps" for name, value in slacks if value < 0]
    untimed = [name for name, value in slacks if value >= UNTIMED_PS]
    worst = min(slacks, key=lambda entry: entry[1])
    summary = f"worst {worst[0]} {signed(worst[1])} ps"
    if negative:
        summary += f", negative: {', '.join(negative)}"
    if untimed:
        summary += f", no timed path: {', '.join(untimed)}"
    items.append(("slack", bool(negative or untimed), summary,
                  [", ".join(f"{name} {signed(value)}" for name, value in slacks)]))

    notes = []
    for mode in modes:
        lines = checks[mode][1]
        notes += [f"{mode}: unread input {line}" for line in lines["unread inputs"]]
        notes += [f"{mode}: {line}" for line in lines["other sdc warnings"]]
    return [(f"layout:{level}:{item}", failed, summary, details) for item, failed, summary, details in items], notes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", help="design name of the level")
    parser.add_argument("--checks", action="append", default=[], metavar="MODE=FILE",
                        help="layout check report of a mode; one for each of func and shift")
    parser.add_argument("--reports", type=Path, required=True, help="the level's stage report folder")
    parser.add_argument("--pending", type=Path, default=PENDING, help="pending list")
    parser.add_argument("--strict", action="store_true", help="a pending item fails too")
    parser.add_argument("--output", type=Path, help="copy of the verdicts")
    args = parser.parse_args()

    try:
        files = {}
        for argument in args.checks:
            mode, separator, path = argument.partition("=")
            if not separator or mode not in MODES or not path:
                raise Unreadable(f"'{argument}' is not MODE=FILE with MODE one of {', '.join(MODES)}")
            if mode in files:
                raise Unreadable(f"mode {mode} is given twice")
            files[mode] = path
        missing = [mode for mode in MODES if mode not in files]
        if missing:
            raise Unreadable(f"no layout check report of mode {', '.join(missing)}")
        checks = {mode: read_checks(files[mode], args.level, mode) for mode in MODES}
        stage = {name: read_stage(args.reports / name, names, args.level) for name, names in STAGE_FIGURES.items()}
        markers = count_markers(args.reports / DRC_REPORT)
        pending = read_pending(args.pending)
        items, notes = judge(args.level, checks, stage, markers)
    except Unreadable as error:
        print(f"check_layout: {error}", file=sys.stderr)
        return 2

    lines, failed, opened = [], [], []
    for key, fault, summary, details in items:
        excused = fault and any(fnmatch.fnmatchcase(key, row) for row in pending)
        verdict = "PASS" if not fault else "OPEN" if excused else "FAIL"
        lines.append(f"{verdict:<5} {key:<34} {summary}")
        if fault:
            lines += [f"          {detail}" for detail in details[:20]]
            (opened if excused else failed).append(key)
    lines += [f"note  {args.level} {note}" for note in notes]
    text = "\n".join(lines) + "\n"
    if args.output:
        args.output.write_text(text)
    print(text, end="")

    if failed or (args.strict and opened):
        print(f"check_layout: {len(failed)} failed, {len(opened)} pending"
              f"{' (pending rows do not excuse under --strict)' if args.strict and opened else ''}",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
