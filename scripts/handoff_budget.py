#!/usr/bin/env python3
# ============================================================================
# handoff_budget.py    partition port budgets with their flat slack
# ============================================================================
"""Write the partition's port budget file for the hand-off, with each port
group's worst flat slack beside its shares."""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from budget import INSTANCES, TABLE, BudgetError, read_table  # noqa: E402
from port_budget_report import ReportError, expected_pins, judge_port, read_session  # noqa: E402

SESSIONS = [(mode, corner) for mode in ("func", "shift") for corner in ("SS", "FF")]
COLUMNS = ["port", "direction", "bits", "partition_pct", "partition_ps", "spine_pct", "spine_ps",
           "setup_slack_ps", "setup_session", "hold_slack_ps", "hold_session",
           "spine_used_pct", "partition_used_pct", "verdict", "spine_side"]


def worst(current, value, session, lowest=True):
    if value is None:
        return current
    if current is None or (value < current[0] if lowest else value > current[0]):
        return (value, session)
    return current


def budget_rows(rows, sessions, pins):
    """One row of figures for each port group over every session."""
    period = next(session["period"] for session in sessions if session["mode"] == "func")
    table = []
    for row in rows:
        setup = hold = spine = partition = None
        flags, held = set(), 0
        for session in sessions:
            name = f"{session['mode']} {session['corner']}"
            result = judge_port(row, session, pins)
            setup = worst(setup, result["setup"], name)
            hold = worst(hold, result["hold"], name)
            spine = worst(spine, result["spine"], name, lowest=False)
            partition = worst(partition, result["partition"], name, lowest=False)
            flags.update(f"{flag} ({name})" for flag in result["flags"])
            held = max(held, result["held"])
        verdict = ", ".join(sorted(flags)) if flags else ("ok, held" if setup is None else "ok")
        table.append({
            "port": row["port"], "direction": row["direction"], "bits": str(row["bits"]),
            "partition_pct": f"{100 * row['partition']:.0f}", "partition_ps": f"{row['partition'] * period:.1f}",
            "spine_pct": f"{100 * row['spine']:.0f}", "spine_ps": f"{row['spine'] * period:.1f}",
            "setup_slack_ps": f"{setup[0]:.1f}" if setup else "-", "setup_session": setup[1] if setup else "-",
            "hold_slack_ps": f"{hold[0]:.1f}" if hold else "-", "hold_session": hold[1] if hold else "-",
            "spine_used_pct": f"{spine[0]:.1f}" if spine else "-",
            "partition_used_pct": f"{partition[0]:.1f}" if partition else "-",
            "verdict": verdict, "spine_side": row["spine_side"]})
    return period, table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sessions", nargs="+", type=Path, help="port path records of the flat sessions")
    parser.add_argument("--table", type=Path, default=TABLE)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
        pins = expected_pins(rows)
        sessions = [read_session(path, pins) for path in args.sessions]
    except (BudgetError, ReportError, OSError) as error:
        print(f"handoff_budget: {error}", file=sys.stderr)
        return 1
    found = sorted((session["mode"], session["corner"]) for session in sessions)
    if found != sorted(SESSIONS):
        print(f"handoff_budget: the flat sessions are {found}, expected {sorted(SESSIONS)}", file=sys.stderr)
        return 1

    period, table = budget_rows(rows, sessions, pins)
    lines = [f"# port budgets of prd_corr, one set for {', '.join(INSTANCES)} in R0 and MY alike",
             f"# shares of the functional clk period of {period:g} ps, counted from the mean clk arrival",
             "# at the registers of each instance; slack is the worst flat slack of any bit of the",
             "# group in any instance and session, used shares the largest in the mode that judges them",
             "\t".join(COLUMNS)]
    lines += ["\t".join(row[column] for column in COLUMNS) for row in table]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")

    flagged = [row["port"] for row in table if not row["verdict"].startswith("ok")]
    print(f"handoff_budget: {args.output}: {len(table)} port groups, {len(flagged)} flagged"
          + (f" ({', '.join(flagged)})" if flagged else ""))
    return 1 if flagged else 0


if __name__ == "__main__":
    sys.exit(main())
