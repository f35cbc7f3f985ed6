#!/usr/bin/env python3
# ============================================================================
# budget.py    partition port budget files from the budget table
# ============================================================================
"""Write the partition's port delays and the spine's view of them.

The table gives, for every partition port but the clock, the shares of the
clk period that the partition and the spine take. The partition's SDC sets
the spine's share as the port delay. The spine's view lists the same shares
by pin, for the report of each partition port path's flat slack against its
budget. One set serves all four instances in both orientations.
"""

import argparse
import csv
import io
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "flow" / "budget" / "prd_corr_budget.csv"
INTERFACE = ROOT / "doc" / "interface.rst"
PARTITION_TCL = ROOT / "flow" / "budget" / "prd_corr_budget.tcl"
SPINE_TCL = ROOT / "flow" / "budget" / "corinna_prd_budget.tcl"
SIGNOFF = ROOT / "signoff" / "prd_corr.toml"

INSTANCES = ["u_corr_nw", "u_corr_sw", "u_corr_ne", "u_corr_se"]
LEAST_SHARE = 40.0
FIELDS = ["port", "direction", "bits", "partition_pct", "spine_pct", "spine_side"]


class BudgetError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_table(path):
    """Rows of the budget table; lines that start with # are comments."""
    lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(io.StringIO("\n".join(lines)))
    if reader.fieldnames != FIELDS:
        raise BudgetError(f"{path}: columns are {reader.fieldnames}, expected {FIELDS}")
    rows, seen = [], set()
    for number, row in enumerate(reader, start=2):
        where = f"{path}: row {number} ({row.get('port')})"
        if None in row or any(value is None or not value.strip() for value in row.values()):
            raise BudgetError(f"{where}: every column needs a value")
        port = row["port"].strip()
        if not re.fullmatch(r"[a-z][a-z0-9_]*", port):
            raise BudgetError(f"{where}: not a port name")
        if port in seen:
            raise BudgetError(f"{where}: listed twice")
        seen.add(port)
        direction = row["direction"].strip()
        if direction not in ("input", "output"):
            raise BudgetError(f"{where}: direction is input or output")
        try:
            bits = int(row["bits"])
            partition, spine = float(row["partition_pct"]), float(row["spine_pct"])
        except ValueError as error:
            raise BudgetError(f"{where}: {error}") from None
        if bits < 1:
            raise BudgetError(f"{where}: bits must be positive")
        if min(partition, spine) < LEAST_SHARE:
            raise BudgetError(f"{where}: each side needs at least {LEAST_SHARE:g}% of the period")
        if partition + spine > 100.0:
            raise BudgetError(f"{where}: the two sides add up to {partition + spine:g}%, over the period")
        rows.append({"port": port, "direction": direction, "bits": bits, "partition": partition / 100,
                     "spine": spine / 100, "spine_side": row["spine_side"].strip()})
    return rows


def section_lines(path, title):
    """The lines of the numbered section whose heading is title."""
    lines = Path(path).read_text().splitlines()
    heading = re.compile(r"^\d+(\.\d+)*\s+\S")
    start = None
    for index in range(len(lines) - 1):
        underlined = re.fullmatch(r"[=\-~]{3,}", lines[index + 1].strip() or "x")
        if underlined and heading.match(lines[index]):
            if start is not None:
                return lines[start:index]
            if lines[index].strip() == title:
                start = index + 2
    if start is None:
        raise BudgetError(f"{path}: no section '{title}'")
    return lines[start:]


def read_port_table(path, title):
    """{port: (direction, bits)} from the first table of a section of the interface."""
    lines = section_lines(path, title)
    borders = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line.rstrip())]
    if len(borders) < 3:
        raise BudgetError(f"{path}: section '{title}' has no port table")
    columns = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]
    ports = {}
    for line in lines[borders[1] + 1:borders[2]]:
        cells = [line[begin:end if number < len(columns) - 1 else None].strip()
                 for number, (begin, end) in enumerate(columns)]
        if not cells[0]:
            continue
        name = re.fullmatch(r"``([a-z][a-z0-9_]*)``", cells[0])
        if not name or cells[1] not in ("in", "out") or not cells[2].isdigit():
            raise BudgetError(f"{path}: section '{title}': cannot read the row '{line.strip()}'")
        ports[name[1]] = ("input" if cells[1] == "in" else "output", int(cells[2]))
    if not ports:
        raise BudgetError(f"{path}: section '{title}' lists no ports")
    return ports


def match_interface(rows, ports):
    """Every port but the clock has exactly one row, with its direction and width."""
    errors = []
    listed = {row["port"]: row for row in rows}
    for name, (direction, bits) in ports.items():
        if name == "clk":
            continue
        row = listed.get(name)
        if row is None:
            errors.append(f"{name}: no budget")
        elif (row["direction"], row["bits"]) != (direction, bits):
            errors.append(f"{name}: the table has {row['direction']} {row['bits']}, the interface {direction} {bits}")
    errors += [f"{name}: not a partition port" for name in listed if name not in ports or name == "clk"]
    if errors:
        raise BudgetError("the table does not match the partition ports:\n  " + "\n  ".join(errors))


def match_signoff(rows, path):
    """The partition's sign-off configuration holds each port to the spine's share of the table."""
    try:
        entries = tomllib.loads(Path(path).read_text()).get("timing", {}).get("port", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise BudgetError(f"{path}: {error}") from None
    errors = []
    for row in rows:
        key = f"{row['direction']}_pct"
        bound = None
        for entry in entries:
            names = entry.get("name", [])
            names = [names] if isinstance(names, str) else names
            if key in entry and any(re.fullmatch(".*".join(map(re.escape, name.split("*"))), row["port"]) for name in names):
                bound = entry[key]
                break
        wanted = [0.0, round(row["spine"] * 100, 6)]
        if bound is None or [float(value) for value in bound] != wanted:
            errors.append(f"{row['port']}: {key} is {bound}, the table gives {wanted}")
    if errors:
        raise BudgetError(f"{path} does not match the table:\n  " + "\n  ".join(errors))


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

def banner(name, description):
    rule = "# " + "=" * 76
    return [rule, f"# {name}    {description}", rule]


def pattern(row):
    return f"{row['port']}[*]" if row["bits"] > 1 else row["port"]


def partition_tcl(rows):
    width = max(len(pattern(row)) for row in rows) + 2
    lines = banner(PARTITION_TCL.name, "partition port delays, generated")
    lines += ["# Generated by scripts/budget.py from the budget table. Edit the table and",
              "# run the script again instead of editing this file.",
              "",
              "# Port, direction and the spine's share of the clk period, which the",
              "# partition's SDC sets as the port delay.",
              "set prd_corr_port_budget {"]
    lines += [f"    {pattern(row):<{width}}{row['direction']:<8}{row['spine']:.2f}" for row in rows]
    lines += ["}", ""]
    return "\n".join(lines)


def spine_tcl(rows):
    width = max(len(pattern(row)) for row in rows) + 2
    lines = banner(SPINE_TCL.name, "spine view of the partition budgets, generated")
    lines += ["# Generated by scripts/budget.py from the budget table. Edit the table and",
              "# run the script again instead of editing this file.",
              "",
              f"set prd_corr_instances {{{' '.join(INSTANCES)}}}",
              "",
              "# Partition pin, direction, and the spine's and the partition's shares of",
              "# the clk period. A flat path through the pin keeps its budget when the",
              "# spine's part of it fits in the spine's share.",
              "set prd_corr_pin_budget {"]
    lines += [f"    {pattern(row):<{width}}{row['direction']:<8}{row['spine']:.2f}  {row['partition']:.2f}" for row in rows]
    lines += ["}", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", type=Path, default=TABLE)
    parser.add_argument("--interface", type=Path, default=INTERFACE)
    parser.add_argument("--signoff", type=Path, default=SIGNOFF)
    parser.add_argument("--check", action="store_true",
                        help="compare the written files and the sign-off budgets with the table, and write nothing")
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
        match_interface(rows, read_port_table(args.interface, "7 Partition ports"))
        if args.check:
            match_signoff(rows, args.signoff)
    except (BudgetError, OSError) as error:
        print(f"budget: {error}", file=sys.stderr)
        return 1

    stale = []
    for path, text in ((PARTITION_TCL, partition_tcl(rows)), (SPINE_TCL, spine_tcl(rows))):
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(path.relative_to(ROOT))
        else:
            path.write_text(text)
            print(f"budget: wrote {path.relative_to(ROOT)}")
    if stale:
        print("budget: out of date with the table: " + ", ".join(map(str, stale)), file=sys.stderr)
        return 1
    if args.check:
        print(f"budget: {len(rows)} ports, files up to date")
    return 0


if __name__ == "__main__":
    sys.exit(main())
