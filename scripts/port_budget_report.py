#!/usr/bin/env python3
# ============================================================================
# port_budget_report.py    flat partition port paths against their budgets
# ============================================================================
"""Hold the flat paths through the partition pins to the port budget table.

Exit status: 0 when every port keeps its budget, 1 when a port is flagged,
2 when an input cannot be read or a pin is missing.
"""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from budget import INSTANCES, TABLE, BudgetError, read_table  # noqa: E402

SIDES = ("setup", "hold")
REASONS_HELD = ("constant", "unconnected")

# Scan ports carry data only while scan_en is high, so their shares are
# judged in shift mode and the other ports' shares in func mode. Slack is
# judged in every mode.
SHIFT_PORTS = ("scan_in", "scan_out")
NUMBER = r"-?\d+(?:\.\d+)?"

LINE_FORMS = {
    "mode": re.compile(r"mode (\S+)"),
    "corner": re.compile(r"corner (\S+)"),
    "period": re.compile(rf"period ({NUMBER})"),
    "reference": re.compile(rf"reference (\S+) ({NUMBER})"),
    "path": re.compile(rf"path (setup|hold) (\S+) (\S+) (input|output) ({NUMBER}) ({NUMBER}) ({NUMBER}) (\S+) (\S+)"),
    "nopath": re.compile(r"nopath (setup|hold) (\S+) (\S+) (input|output) (constant|unconnected|untimed)"),
}


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def expected_pins(rows):
    """{pin name: row} for every bit of every port of the table."""
    pins = {}
    for row in rows:
        if row["bits"] == 1:
            pins[row["port"]] = row
        else:
            for bit in range(row["bits"]):
                pins[f"{row['port']}[{bit}]"] = row
    return pins


def read_session(path, pins):
    """The header and the path records of one flat timing session."""
    session = {"path": str(path), "references": {}, "records": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        where = f"{path}: line {number}"
        keyword = line.split(" ", 1)[0]
        form = LINE_FORMS.get(keyword)
        match = form.fullmatch(line) if form else None
        if not match:
            raise ReportError(f"{where}: cannot read '{line}'")
        if keyword in ("mode", "corner", "period"):
            if keyword in session:
                raise ReportError(f"{where}: {keyword} given twice")
            session[keyword] = float(match[1]) if keyword == "period" else match[1]
            continue
        if keyword == "reference":
            instance = match[1]
            if instance not in INSTANCES:
                raise ReportError(f"{where}: {instance} is not a partition instance")
            session["references"][instance] = float(match[2])
            continue

        side, instance, pin, direction = match[1], match[2], match[3], match[4]
        if instance not in INSTANCES:
            raise ReportError(f"{where}: {instance} is not a partition instance")
        row = pins.get(pin)
        if row is None:
            raise ReportError(f"{where}: {pin} is no port of the budget table")
        if direction != row["direction"]:
            raise ReportError(f"{where}: {pin} is an {direction}, the table has it as an {row['direction']}")
        key = (side, instance, pin)
        if key in session["records"]:
            raise ReportError(f"{where}: a second {side} record for {instance}/{pin}")
        if keyword == "path":
            if instance not in session["references"]:
                raise ReportError(f"{where}: no clock reference for {instance} above this line")
            session["records"][key] = {"slack": float(match[5]), "edge": float(match[6]),
                                       "crossing": float(match[7]), "start": match[8], "end": match[9]}
        else:
            session["records"][key] = {"reason": match[5]}

    for keyword in ("mode", "corner", "period"):
        if keyword not in session:
            raise ReportError(f"{path}: no {keyword} line")
    missing = [f"{side} {instance}/{pin}" for instance in INSTANCES for pin in pins for side in SIDES
               if (side, instance, pin) not in session["records"]]
    if missing:
        raise ReportError(f"{path}: {len(missing)} partition pins have no record, first {', '.join(missing[:4])}")
    return session


# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

def judge_port(row, session, pins):
    """Worst figures of one port over its bits and the four instances, and
    the pins that break its budget."""
    period = session["period"]
    result = {"setup": None, "setup_pin": "", "hold": None, "spine": None, "partition": None,
              "held": 0, "flags": [], "pins": []}
    flags = set()
    bits = [pin for pin, owner in pins.items() if owner is row]
    for instance in INSTANCES:
        for pin in bits:
            name = f"{instance}/{pin}"
            for side in SIDES:
                record = session["records"][(side, instance, pin)]
                if "reason" in record:
                    if record["reason"] in REASONS_HELD:
                        result["held"] += 1
                    else:
                        flags.add(f"{side} untimed")
                        result["pins"].append((name, side, None, None, None, "untimed", ""))
                    continue
                slack = record["slack"]
                broken = [f"{side} fails"] if slack < 0 else []
                if result[side] is None or slack < result[side]:
                    result[side] = slack
                    if side == "setup":
                        result["setup_pin"] = name
                spine = partition = None
                judged = (session["mode"] == "shift") == (row["port"] in SHIFT_PORTS)
                if side == "setup" and judged:
                    # The driving side runs from the mean clock arrival to
                    # the crossing, the receiving side from there to the
                    # capture.
                    driving = record["crossing"] - session["references"][instance]
                    receiving = record["edge"] - slack - driving
                    used = (driving, receiving) if row["direction"] == "input" else (receiving, driving)
                    spine, partition = (100.0 * time / period for time in used)
                    for label, percent, share in (("spine", spine, row["spine"]),
                                                  ("partition", partition, row["partition"])):
                        if result[label] is None or percent > result[label]:
                            result[label] = percent
                        if percent > 100.0 * share:
                            broken.append(f"{label} over")
                if broken:
                    flags.update(broken)
                    result["pins"].append((name, side, slack, spine, partition, ", ".join(broken),
                                           f"{record['start']} to {record['end']}"))
    result["flags"] = sorted(flags)
    return result


def format_number(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def session_table(session, rows, pins):
    header = (f"{'port':<18}{'dir':<8}{'spine %':>9}{'part %':>8}{'setup ps':>10}{'spine used %':>14}"
              f"{'part used %':>13}{'hold ps':>9}  {'worst setup pin':<34}verdict")
    lines = [f"Mode {session['mode']}, corner {session['corner']}, clk period {session['period']:g} ps "
             f"({session['path']})", "", header, "-" * len(header)]
    flagged, broken = [], []
    for row in rows:
        result = judge_port(row, session, pins)
        verdict = ", ".join(result["flags"]) if result["flags"] else "ok"
        if result["held"] and not result["flags"]:
            verdict = f"ok ({result['held']} held or unconnected)"
        if result["flags"]:
            flagged.append(row["port"])
        broken += result["pins"]
        lines.append(f"{row['port']:<18}{row['direction']:<8}{100 * row['spine']:>9.0f}{100 * row['partition']:>8.0f}"
                     f"{format_number(result['setup']):>10}{format_number(result['spine']):>14}"
                     f"{format_number(result['partition']):>13}{format_number(result['hold']):>9}  "
                     f"{result['setup_pin']:<34}{verdict}")
    references = ", ".join(f"{instance} {time:.1f} ps" for instance, time in session["references"].items())
    lines += ["", f"Mean clk arrival at the partitions' registers: {references}.",
              f"Ports flagged: {len(flagged)}" + (f" ({', '.join(flagged)})" if flagged else ""), ""]
    if broken:
        lines += [f"{'pin':<34}{'side':<7}{'slack ps':>10}{'spine used %':>14}{'part used %':>13}  "
                  f"{'fault':<28}path"]
        for name, side, slack, spine, partition, fault, path in broken:
            lines.append(f"{name:<34}{side:<7}{format_number(slack):>10}{format_number(spine):>14}"
                         f"{format_number(partition):>13}  {fault:<28}{path}")
        lines.append("")
    return lines, flagged


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sessions", nargs="+", type=Path, help="port path records of flat timing sessions")
    parser.add_argument("--table", type=Path, default=TABLE)
    parser.add_argument("--output", type=Path, help="report file; default standard output")
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
        pins = expected_pins(rows)
        sessions = [read_session(path, pins) for path in args.sessions]
    except (BudgetError, ReportError, OSError) as error:
        print(f"port_budget: {error}", file=sys.stderr)
        return 2
    seen = set()
    for session in sessions:
        key = (session["mode"], session["corner"])
        if key in seen:
            print(f"port_budget: mode {key[0]} at {key[1]} is given twice", file=sys.stderr)
            return 2
        seen.add(key)

    lines = ["Partition port paths in flat timing against the port budget table", ""]
    flagged = {}
    for session in sessions:
        table, ports = session_table(session, rows, pins)
        lines += table
        if ports:
            flagged[(session["mode"], session["corner"])] = ports
    text = "\n".join(lines)
    if args.output:
        args.output.write_text(text)
    else:
        print(text)

    if flagged:
        for (mode, corner), ports in flagged.items():
            print(f"port_budget: {mode} {corner}: {len(ports)} ports flagged: {', '.join(ports)}", file=sys.stderr)
        return 1
    print(f"port_budget: {len(rows)} ports in {len(sessions)} sessions keep their budgets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
