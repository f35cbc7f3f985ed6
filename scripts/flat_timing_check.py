#!/usr/bin/env python3
# ============================================================================
# flat_timing_check.py    flat timing sessions held to zero slack
# ============================================================================
"""Judge the summaries of the flat timing sessions of the assembled design.

Each session is given as NAME=FILE, where NAME is MODE_CORNER. A session
passes when its setup and hold WNS are at least 0, no endpoint violates,
no endpoint is unconstrained, every unread input port is one that the
sign-off configuration allows, and the constraints gave no fault.

Exit status: 0 when every session passes, 1 when one fails, 2 when a
summary is missing or cannot be read.
"""

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

SIDES = ("setup", "hold")
COUNTS = [f"{side} violating endpoints" for side in SIDES] + ["unconstrained endpoints", "unread inputs",
                                                              "constraint faults"]
TIMES = [f"{side} {kind} (ps)" for side in SIDES for kind in ("WNS", "TNS")]

# A slack this large means that no path was timed at all.
UNTIMED_PS = 1e9


class SummaryError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_summary(path):
    """{figure: value} of one session summary, each line a name and a value."""
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip():
            continue
        fields = line.rsplit(None, 1)
        if len(fields) != 2:
            raise SummaryError(f"{path}: line {number}: cannot read '{line}'")
        name, value = fields[0].strip(), fields[1]
        if name in figures:
            raise SummaryError(f"{path}: line {number}: '{name}' given twice")
        figures[name] = value
    return figures


def time_figure(figures, name, path):
    if name not in figures:
        raise SummaryError(f"{path}: no '{name}'")
    try:
        value = float(figures[name])
    except ValueError:
        raise SummaryError(f"{path}: '{name}' is '{figures[name]}', not a time") from None
    if not math.isfinite(value) or abs(value) >= UNTIMED_PS:
        raise SummaryError(f"{path}: '{name}' is {figures[name]}, so nothing was timed")
    return value


def count_figure(figures, name, path):
    if name not in figures:
        raise SummaryError(f"{path}: no '{name}'")
    if not re.fullmatch(r"\d+", figures[name]):
        raise SummaryError(f"{path}: '{name}' is '{figures[name]}', not a count")
    return int(figures[name])


def read_allowed(path):
    """Names of the unread inputs that a sign-off configuration allows."""
    try:
        entries = tomllib.loads(Path(path).read_text()).get("allow", [])
    except tomllib.TOMLDecodeError as error:
        raise SummaryError(f"{path}: {error}") from None
    return {name for entry in entries if entry.get("what") == "unread_input" for name in entry.get("names", [])}


def read_session(name, path):
    mode, separator, corner = name.partition("_")
    if not separator or not mode or not corner:
        raise SummaryError(f"session '{name}' is not MODE_CORNER")
    if not Path(path).is_file():
        raise SummaryError(f"{path}: no summary")
    figures = read_summary(path)
    for key, wanted in (("mode", mode), ("corner", corner.upper())):
        if key not in figures:
            raise SummaryError(f"{path}: no '{key}'")
        if figures[key] != wanted:
            raise SummaryError(f"{path}: {key} is {figures[key]}, the session is {name}")
    session = {figure: time_figure(figures, figure, path) for figure in TIMES}
    session.update({figure: count_figure(figures, figure, path) for figure in COUNTS})
    if "unread input names" not in figures:
        raise SummaryError(f"{path}: no 'unread input names'")
    names = figures["unread input names"]
    session["unread"] = [] if names == "none" else names.split(",")
    if len(session["unread"]) != session["unread inputs"] or "" in session["unread"]:
        raise SummaryError(f"{path}: {session['unread inputs']} unread inputs, named '{names}'")
    return session


# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

def below_zero(value):
    """True for a negative slack, also one that the summary rounded to -0.0."""
    return math.copysign(1.0, value) < 0


def faults(session, folder, allowed):
    found = []
    for side in SIDES:
        if below_zero(session[f"{side} WNS (ps)"]):
            found.append(f"{side} WNS below 0")
        if session[f"{side} violating endpoints"]:
            found.append(f"{session[f'{side} violating endpoints']} {side} violations")
    if session["unconstrained endpoints"]:
        found.append(f"{session['unconstrained endpoints']} unconstrained endpoints "
                     f"(listed in {folder / 'unconstrained.rpt'})")
    stray = [name for name in session["unread"] if name not in allowed]
    if stray:
        found.append(f"unread inputs that sign-off does not allow: {', '.join(stray)}")
    if session["constraint faults"]:
        found.append(f"{session['constraint faults']} constraint faults")
    return found


def session_line(name, session, found):
    figures = "  ".join(
        f"{side} {session[f'{side} WNS (ps)']:8.1f} ps TNS {session[f'{side} TNS (ps)']:9.1f} "
        f"violating {session[f'{side} violating endpoints']:>3}" for side in SIDES)
    line = (f"{'FAIL' if found else 'PASS':<6}{name:<10}{figures}  unconstrained {session['unconstrained endpoints']}"
            f"  unread {session['unread inputs']}")
    return line + (f"  ({', '.join(found)})" if found else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sessions", nargs="+", metavar="NAME=FILE", help="session and its summary")
    parser.add_argument("--allowed", type=Path, metavar="TOML",
                        help="sign-off configuration whose unread_input entries name the allowed unread inputs")
    parser.add_argument("--output", type=Path, help="copy of the verdict lines")
    args = parser.parse_args()

    try:
        allowed = read_allowed(args.allowed) if args.allowed else set()
    except (SummaryError, OSError) as error:
        print(f"flat_timing: {error}", file=sys.stderr)
        return 2

    lines, failed, unreadable = [], 0, 0
    seen = set()
    for argument in args.sessions:
        name, separator, path = argument.partition("=")
        try:
            if not separator or not name or not path:
                raise SummaryError(f"'{argument}' is not NAME=FILE")
            if name in seen:
                raise SummaryError(f"session {name} is given twice")
            seen.add(name)
            session = read_session(name, Path(path))
        except (SummaryError, OSError, UnicodeDecodeError) as error:
            unreadable += 1
            lines.append(f"{'FAIL':<6}{name or argument:<10}cannot be judged: {error}")
            continue
        found = faults(session, Path(path).parent, allowed)
        failed += bool(found)
        lines.append(session_line(name, session, found))

    verdict = (f"flat_timing: {failed + unreadable} of {len(args.sessions)} sessions fail"
               if failed or unreadable else f"flat_timing: all {len(args.sessions)} sessions pass")
    text = "\n".join(lines + [verdict]) + "\n"
    print(text, end="")
    if args.output:
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text(text)
    if unreadable:
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
