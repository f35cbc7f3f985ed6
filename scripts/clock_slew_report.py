#!/usr/bin/env python3
# ============================================================================
# clock_slew_report.py    clock-tree slew table of every session
# ============================================================================
"""Merge the summaries of the clock slew sessions into one table.

Each argument is SESSION=PATH, where SESSION is LEVEL/MODE_CORNER. The
table is written to the output file and printed. The run fails unless
every summary can be read, names the session's level, mode and corner, has
read clock pins against a limit and has no pin over it.
"""

import argparse
import re
import sys

FIELDS = ["design", "mode", "corner", "limit (ps)", "pins read", "pins over",
          "worst slew (ps)", "worst pin", "verdict"]


def read_summary(path):
    """Return the fields of a summary, or raise ValueError."""
    fields = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.match(r"^(\S.*?)\s{2,}(\S.*)$", line.rstrip("\n"))
            if not match:
                raise ValueError(f"line {number} cannot be read: {line.strip()}")
            fields[match.group(1)] = match.group(2).strip()
    missing = [field for field in FIELDS if field not in fields]
    if missing:
        raise ValueError("lacks " + ", ".join(missing))
    return fields


def judge(session, fields):
    """Return the faults of one session's summary."""
    level, _, rest = session.partition("/")
    mode, _, corner = rest.partition("_")
    faults = []
    expected = {"design": level, "mode": mode, "corner": corner.upper()}
    for field, value in expected.items():
        if fields[field] != value:
            faults.append(f"{field} is {fields[field]}, not {value}")
    try:
        limit = float(fields["limit (ps)"])
        pins = int(fields["pins read"])
        over = int(fields["pins over"])
        worst = float(fields["worst slew (ps)"])
    except ValueError as error:
        return faults + [f"a figure cannot be read ({error})"]
    if limit <= 0:
        faults.append(f"limit of {limit} ps")
    if pins <= 0:
        faults.append("no clock pins read")
    if over:
        faults.append(f"{over} pins over the limit")
    if worst > limit and not over:
        faults.append(f"worst slew {worst} ps over the limit with no pin counted over it")
    if fields["verdict"] != "PASS":
        faults.append(f"verdict {fields['verdict']}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("summaries", nargs="+", help="SESSION=PATH of each session's summary")
    parser.add_argument("--output", help="file for the table")
    args = parser.parse_args()

    header = f"{'level':<12} {'mode':<6} {'corner':<6} {'limit (ps)':>10} {'pins':>7} " \
             f"{'over':>5} {'worst (ps)':>10}  {'verdict':<7}  worst pin"
    lines = [header, "-" * len(header)]
    failures = 0
    for argument in args.summaries:
        session, separator, path = argument.partition("=")
        if not separator or not re.fullmatch(r"[^/\s]+/[a-z]+_[a-z]+", session):
            sys.exit(f"clock_slew_report: {argument} is not SESSION=PATH")
        level, _, rest = session.partition("/")
        mode, _, corner = rest.partition("_")
        try:
            fields = read_summary(path)
        except (OSError, ValueError) as error:
            fields, faults = None, [f"{path}: {error}"]
        else:
            faults = judge(session, fields)
        verdict = "FAIL" if faults else "PASS"
        failures += bool(faults)
        if fields is None:
            lines.append(f"{level:<12} {mode:<6} {corner.upper():<6} {'-':>10} {'-':>7} "
                         f"{'-':>5} {'-':>10}  {verdict:<7}  -")
        else:
            lines.append(f"{level:<12} {mode:<6} {corner.upper():<6} {fields['limit (ps)']:>10} "
                         f"{fields['pins read']:>7} {fields['pins over']:>5} "
                         f"{fields['worst slew (ps)']:>10}  {verdict:<7}  {fields['worst pin']}")
        lines += [f"    {fault}" for fault in faults]

    lines += ["", f"clock slew: {failures} of {len(args.summaries)} sessions failed"
              if failures else f"clock slew: all {len(args.summaries)} sessions passed"]
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
