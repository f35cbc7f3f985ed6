#!/usr/bin/env python3
# ============================================================================
# route_summary.py    stage figures of a level side by side
# ============================================================================
"""Print the figures of each stage report as one table, a column a stage.

Each stage has a report against the functional constraints and one with
the hold figures of shift mode.

A stage report that is missing, or a line in one that does not read as a
name and a value, stops the summary with an error.
"""

import os
import re
import sys


def read_report(path):
    if not os.path.isfile(path):
        sys.exit(f"route_summary: {path} is missing")
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.match(r"^(\S.*?)\s{2,}(\S.*)$", line.rstrip())
            if not match:
                sys.exit(f"route_summary: {path}:{number} does not read as a figure: {line.rstrip()}")
            figures[match.group(1)] = match.group(2)
    return figures


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: route_summary.py REPORTS_DIR STAGE...")
    folder, stages = sys.argv[1], sys.argv[2:]
    reports = []
    for stage in stages:
        report = read_report(os.path.join(folder, f"{stage}_metrics.rpt"))
        shift = read_report(os.path.join(folder, f"{stage}_shift_metrics.rpt"))
        report.update({name: value for name, value in shift.items() if name.startswith("shift ")})
        reports.append(report)

    names = []
    for report in reports:
        names += [name for name in report if name not in names and name not in ("design", "stage")]
    width = max(len(name) for name in names)
    column = max(14, *(len(value) for report in reports for value in report.values()))

    print(f"{'design':<{width}}  {reports[0].get('design', '')}")
    print(f"{'stage':<{width}}  " + "  ".join(f"{stage:>{column}}" for stage in stages))
    for name in names:
        print(f"{name:<{width}}  " + "  ".join(f"{report.get(name, '-'):>{column}}" for report in reports))


if __name__ == "__main__":
    main()
