#!/usr/bin/env python3
# ============================================================================
# growth_report.py    layout cell growth by cause and net group
# ============================================================================
"""Turn the tables of flow/scripts/growth.tcl into reStructuredText tables.

Exit status: 0 when the report is written, 2 when an input is missing or
cannot be read, a cell that a stage added matches no origin, or a hold
buffer has no traced load.
"""

import argparse
import fnmatch
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

# ----------------------------------------------------------------------------
# Table columns
# ----------------------------------------------------------------------------

COLUMNS = {
    "cells": ["name", "master", "class", "area_um2", "x_um", "y_um"],
    "areas": ["item", "area_um2", "count"],
    "repeaters": ["name", "master", "area_um2", "root", "root_pin", "depth", "reach",
                  "reach_examples", "net"],
    "hold_loads": ["buffer", "load"],
    "hold_endpoints": ["endpoint", "kind", "holds_behind", "load", "startpoint", "launch",
                       "capture", "slack_ps", "ss_slack_ps", "ss_hold_delay_ps", "ff_slack_ps",
                       "ff_hold_delay_ps", "holds_on_path", "launch_ps", "capture_latency_ps",
                       "hold_time_ps"],
}

# Cells that no repair step adds, by class.
SKIPPED_CLASSES = ("fill", "tap", "block")
CLASS_CAUSES = {"tie": "tie cells", "antenna": "antenna diodes"}

TOP_GROUPS = ["PUSCH bus", "sample fan-out", "configuration", "metric returns", "bank words",
              "scan", "clock", "other"]
PARTITION_GROUPS = ["sample inputs", "bank inputs", "configuration", "metric outputs",
                    "SRAM inputs", "scan", "clock", "other"]

CORNERS = ("ss", "ff")

SCAN_PINS = {"flop:SI", "flop:SE", "clock_gate:SE", "part:scan_in", "part:scan_en",
             "port_out:scan_out"}
CLOCK_PINS = {"flop:CLK", "clock_gate:CLK", "part:clk", "sram:clk"}

# Ports of the partition that are named as a group.
PORT_GROUPS = ("smp_", "bank_", "cfg_", "met_")


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_table(path, name):
    """Rows of a tab-separated table with the header that its name expects."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    with path.open(newline="") as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise ReportError(f"{path}: empty")
    header = lines[0].split("\t")
    if header != COLUMNS[name]:
        raise ReportError(f"{path}: header {header} is not {COLUMNS[name]}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ReportError(f"{path} line {number}: {len(fields)} fields, expected {len(header)}")
        rows.append(dict(zip(header, fields)))
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number") from None


def read_margin(settings):
    """The hold margin that the layout repairs aim at (ps)."""
    if not settings.is_file():
        raise ReportError(f"{settings}: missing")
    found = re.search(r"^set\s+repair_hold_margin\s+(\S+)", settings.read_text(), re.M)
    if not found:
        raise ReportError(f"{settings}: no repair_hold_margin")
    return number(found.group(1), settings)


def parse_origins(entries):
    origins = []
    for entry in entries:
        pattern, separator, cause = entry.partition("=")
        if not separator or not pattern or not cause:
            raise ReportError(f"origin '{entry}' is not PATTERN=CAUSE")
        origins.append((pattern, cause.replace("_", " ")))
    return origins


def parse_steps(entries):
    steps = []
    for entry in entries:
        label, separator, pattern = entry.partition("=")
        if not separator or not label or not pattern:
            raise ReportError(f"log step '{entry}' is not LABEL=REGEX")
        try:
            expression = re.compile(pattern)
        except re.error as error:
            raise ReportError(f"log step {label}: {error}") from None
        if expression.groups != 1:
            raise ReportError(f"log step {label} must hold one group for the count")
        steps.append((label.replace("_", " "), expression))
    return steps


def log_counts(logs, steps):
    """(stage, step, count) of every step that a stage's log counts."""
    counts = []
    for entry in logs:
        stage, separator, path = entry.partition("=")
        if not separator:
            raise ReportError(f"log '{entry}' is not STAGE=PATH")
        log = Path(path)
        if not log.is_file() or log.stat().st_size == 0:
            raise ReportError(f"{log}: missing or empty")
        totals = Counter()
        for line in log.read_text(errors="replace").splitlines():
            for label, expression in steps:
                found = expression.search(line)
                if found:
                    totals[label] += int(found.group(1))
        counts += [(stage, label, totals[label]) for label, _ in steps if label in totals]
    return counts


def cause_of(name, cell_class, origins):
    if cell_class in CLASS_CAUSES:
        return CLASS_CAUSES[cell_class]
    for pattern, cause in origins:
        if fnmatch.fnmatchcase(name, pattern):
            return cause
    return None


# ----------------------------------------------------------------------------
# Net groups
# ----------------------------------------------------------------------------

def split_kind(kind):
    """(kind, pin, owner) of a pin kind such as flop:SI:u_peak."""
    parts = kind.split(":")
    if len(parts) != 3:
        raise ReportError(f"pin kind '{kind}' is not KIND:PIN:OWNER")
    return parts


def reach_kinds(text, where):
    kinds = {}
    if not text:
        return kinds
    for entry in text.split(","):
        kind, separator, count = entry.rpartition("=")
        if not separator:
            raise ReportError(f"{where}: reach entry '{entry}' has no count")
        kinds[kind] = int(number(count, where))
    return kinds


def top_group(cause, root, kinds):
    """The net group of a repeater of the top from its root and the pins it reaches."""
    root_kind, root_pin, root_owner = split_kind(root) if root != "none:" else ("none", "", "")
    reached = [split_kind(kind) for kind in kinds]
    pins = {f"{kind}:{pin}" for kind, pin, _ in reached}
    owners = {owner for _, _, owner in reached}
    bases = {pin for kind, pin, _ in reached if kind in ("part", "port_out")}

    if cause == "clock tree" or pins & CLOCK_PINS or root_kind == "clock_gate" and root_pin == "GCLK" \
            or root_kind == "port_in" and root_pin in ("clk", "apb_clk"):
        return "clock"
    if pins and pins <= SCAN_PINS or root_kind == "port_in" and root_pin.startswith("scan_") \
            or root_kind == "part" and root_pin == "scan_out":
        return "scan"
    if any(base.startswith("smp_") for base in bases):
        return "sample fan-out"
    if any(base.startswith("cfg_") for base in bases):
        return "configuration"
    if any(base.startswith("bank_") for base in bases):
        return "bank words"
    if "met_ready" in bases or root_kind == "part" and root_pin.startswith("met_"):
        return "metric returns"
    if "u_pusch" in owners or any(base.startswith("pusch_") for base in bases) \
            or root_owner == "u_pusch" or root_pin.startswith("pusch_"):
        return "PUSCH bus"
    if "u_ingress" in owners or root_owner == "u_ingress" or root_pin.startswith("smp_") \
            or root_kind == "part" and root_pin == "smp_ready":
        return "sample fan-out"
    if "u_config" in owners or root_owner == "u_config":
        return "configuration"
    if "u_join" in owners or root_owner == "u_join":
        return "metric returns"
    return "other"


def partition_group(cause, root, kinds):
    """The net group of a repeater of the partition from its root and the
    pins it reaches."""
    root_kind, root_pin, _ = split_kind(root) if root != "none:" else ("none", "", "")
    reached = [split_kind(kind) for kind in kinds]
    pins = {f"{kind}:{pin}" for kind, pin, _ in reached}

    if cause == "clock tree" or pins & CLOCK_PINS or root_kind == "clock_gate" and root_pin == "GCLK" \
            or root_kind == "port_in" and root_pin == "clk":
        return "clock"
    if pins and pins <= SCAN_PINS or root_kind == "port_in" and root_pin.startswith("scan_"):
        return "scan"
    if root_kind == "port_in" and root_pin.startswith("smp_"):
        return "sample inputs"
    if root_kind == "port_in" and root_pin.startswith("bank_"):
        return "bank inputs"
    if root_kind == "port_in" and root_pin.startswith("cfg_"):
        return "configuration"
    if root_kind == "port_in" and root_pin == "met_ready" \
            or any(kind == "port_out" and pin.startswith("met_") for kind, pin, _ in reached):
        return "metric outputs"
    if any(kind == "sram" for kind, _, _ in reached):
        return "SRAM inputs"
    return "other"


# ----------------------------------------------------------------------------
# Hold path classes
# ----------------------------------------------------------------------------

def is_port(name):
    return "/" not in name and name != "-"


def owner_of(name):
    """The first instance in a name past any generate scopes, as growth.tcl
    gives it."""
    found = re.match(r"(?:g_[A-Za-z0-9_]+\[[0-9]+\]\.)*(u_[A-Za-z0-9_]+)[./]", name)
    return found.group(1) if found else "-"


def port_group(port):
    """The group of an input port of the partition, as smp_* for smp_data[3]."""
    base = port.split("[")[0]
    for prefix in PORT_GROUPS:
        if base.startswith(prefix):
            return f"{prefix}*"
    return base


def partition_class(row):
    """A name for the kind of path that a hold endpoint of the partition ends."""
    kind, pin, owner = split_kind(row["kind"])
    start = row["startpoint"]
    start_port = is_port(start)
    clocks = "" if row["launch"] == row["capture"] else f" ({row['launch']} to {row['capture']})"
    if f"{kind}:{pin}" in SCAN_PINS:
        if start_port:
            return f"{port_group(start)} to the chain heads{clocks}"
        return f"scan shift, register to register{clocks}"
    if kind == "sram":
        source = port_group(start) if start_port else "register"
        return f"{source} to {owner} inputs{clocks}"
    if start_port:
        return f"{port_group(start)} to registers{clocks}"
    if kind == "port_out":
        return f"register to {port_group(pin)} outputs{clocks}"
    if kind in ("flop", "clock_gate") and owner != "-":
        return f"register to register, {owner}{clocks}"
    return f"other{clocks}"


def top_class(row):
    """A name for the kind of path that a hold endpoint of the top ends."""
    kind, pin, owner = split_kind(row["kind"])
    start = row["startpoint"]
    start_port = is_port(start)
    clocks = f"{row['launch']} to {row['capture']}"
    if f"{kind}:{pin}" in SCAN_PINS:
        if start_port:
            return f"scan shift, {start.split('[')[0]} port to chain ({clocks})"
        if owner_of(start).startswith("u_corr"):
            return f"scan shift, partition to chain ({clocks})"
        return f"scan shift, register to register ({clocks})"
    if kind == "part":
        return f"{'port' if start_port else 'spine register'} to partition {pin} ({clocks})"
    if owner_of(start).startswith("u_corr"):
        return f"partition to spine ({clocks})"
    if start_port:
        return f"{start.split('[')[0]} port to {owner} ({clocks})"
    if owner == "u_pusch" and owner_of(start) == "u_pusch":
        return f"PUSCH station to station ({clocks})"
    if kind == "port_out":
        return f"register to {pin} port ({clocks})"
    return f"register to register, {owner_of(start)} to {owner} ({clocks})"


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

class Level:
    def __init__(self, groups, group_of, path_class, owner, blocks):
        self.groups = groups
        self.group_of = group_of
        self.path_class = path_class
        self.owner = owner
        self.blocks = blocks


LEVELS = {
    "corinna_prd": Level(TOP_GROUPS, top_group, top_class, "spine", "partitions"),
    "prd_corr": Level(PARTITION_GROUPS, partition_group, partition_class, "partition", "SRAMs"),
}


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def rst_table(header, rows, align=None):
    """A simple reStructuredText table."""
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    align = align or ["<"] + [">"] * (len(header) - 1)
    lines = [rule]
    for index, row in enumerate(cells):
        lines.append("  ".join(f"{value:{align[column]}{widths[column]}}"
                               for column, value in enumerate(row)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def count_text(value):
    return f"{value:,}" if value else "0"


def section(title, number):
    heading = f"{number} {title}"
    return f"{heading}\n{'=' * len(heading)}\n"


# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

def load_stage(data, stage):
    rows = read_table(data / f"{stage}.cells.tsv", "cells")
    if not rows:
        raise ReportError(f"{stage}: the cell table is empty")
    return {row["name"]: row for row in rows}


def stage_growth(data, stages, origins):
    """Per stage: counted cells, and the causes of the cells added and removed."""
    lists = [load_stage(data, stage) for stage in stages]
    counted = []
    added = []
    removed = []
    resized = []
    unknown = []
    for index, cells in enumerate(lists):
        kept = {name: row for name, row in cells.items() if row["class"] not in SKIPPED_CLASSES}
        counted.append(kept)
        if index == 0:
            continue
        before = counted[index - 1]
        plus = Counter()
        minus = Counter()
        for name, row in kept.items():
            if name not in before:
                cause = cause_of(name, row["class"], origins)
                if cause is None:
                    unknown.append(f"{stages[index]}: {name} ({row['master']})")
                plus[cause] += 1
        for name, row in before.items():
            if name not in kept:
                minus[cause_of(name, row["class"], origins) or "synthesis"] += 1
        resized.append(sum(1 for name, row in kept.items()
                           if name in before and before[name]["master"] != row["master"]))
        added.append(plus)
        removed.append(minus)
    if unknown:
        raise ReportError(f"{len(unknown)} added cells match no origin, first {unknown[0]}")
    return counted, added, removed, resized


def without_holds(row, where):
    """The worst slack over the corners less each corner's hold-buffer delay."""
    slacks = []
    for corner in CORNERS:
        slack = row[f"{corner}_slack_ps"]
        if slack != "-":
            slacks.append(number(slack, where) - number(row[f"{corner}_hold_delay_ps"], where))
    if not slacks:
        raise ReportError(f"{where}: no corner has a hold path")
    return min(slacks)


def hold_delay_worst(row, where):
    """The hold-buffer delay at the corner whose slack is worst now."""
    timed = [(number(row[f"{corner}_slack_ps"], where), number(row[f"{corner}_hold_delay_ps"], where))
             for corner in CORNERS if row[f"{corner}_slack_ps"] != "-"]
    return min(timed)[1]


def hold_analysis(endpoints, loads, margin, path_class, hold_buffers):
    """Hold endpoints with their class and the slack that they would have
    without their hold buffers, and each hold buffer's class and need."""
    by_load = {}
    for row in endpoints:
        where = f"hold endpoint {row['endpoint']}"
        if row["slack_ps"] == "unchecked":
            row["class"] = "no hold check"
            row["without"] = None
        else:
            row["class"] = path_class(row)
            row["without"] = without_holds(row, where)
        by_load[row["load"]] = row
    buffers = {}
    for entry in loads:
        if entry["load"] == "-":
            raise ReportError(f"hold buffer {entry['buffer']} has no load that could be traced")
        row = by_load.get(entry["load"])
        if row is None:
            raise ReportError(f"hold buffer {entry['buffer']} drives {entry['load']}, which has no endpoint row")
        buffers.setdefault(entry["buffer"], []).append(row)
    untraced = sorted(set(hold_buffers) - set(buffers))
    if untraced:
        raise ReportError(f"{len(untraced)} hold buffers have no row in the load table, first {untraced[0]}")
    need = {}
    for buffer, rows in buffers.items():
        classes = {row["class"] for row in rows}
        timed = [row for row in rows if row["without"] is not None]
        worst = min(timed, key=lambda row: row["without"]) if timed else rows[0]
        verdict = verdict_of(worst["without"], margin)
        need[buffer] = (classes.pop() if len(classes) == 1 else "several classes", verdict, worst["class"])
    return need


def verdict_of(without, margin):
    if without is None:
        return "no hold check"
    if without < 0:
        return "needed"
    if without < margin:
        return "margin"
    return "padding"


def utilization(areas):
    figures = {row["item"]: (number(row["area_um2"], row["item"]), int(number(row["count"], row["item"])))
               for row in areas}
    for item in ("die", "core", "rows", "rows_blocked", "rows_on_blocks", "core_on_blocks", "cells_block"):
        if item not in figures:
            raise ReportError(f"area table has no {item}")
    return figures


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def write_report(args):
    stages = args.stages
    origins = parse_origins(args.origin)
    margin = read_margin(args.settings)
    data = args.data
    traced = stages[-1]
    if args.design not in LEVELS:
        raise ReportError(f"design {args.design} is none of {', '.join(LEVELS)}")
    level = LEVELS[args.design]

    counted, added, removed, resized = stage_growth(data, stages, origins)
    repeaters = read_table(data / f"{traced}.repeaters.tsv", "repeaters")
    endpoints = read_table(data / f"{traced}.hold_endpoints.tsv", "hold_endpoints")
    loads = read_table(data / f"{traced}.hold_loads.tsv", "hold_loads")
    areas = utilization(read_table(data / f"{traced}.areas.tsv", "areas"))
    logged = log_counts(args.log, parse_steps(args.log_step))
    if not repeaters:
        raise ReportError(f"{traced}: the repeater table is empty")

    first = counted[0]
    out = []
    out.append("=" * 40)
    out.append(f"Cell growth of {args.design}")
    out.append("=" * 40)
    out.append("")
    out.append("Written by ``make growth`` (``scripts/growth_report.py``) from the level's "
               "stage databases and its routed parasitics.")
    out.append("")

    # Stages
    out.append(section("Cells by stage", 1))
    out.append(f"The cells of each saved stage are given in the table below, without taps, "
               f"fill and {level.blocks}. A cell counts as added where its name is new in the "
               f"stage and as resized where its master changed.\n")
    rows = []
    for index, stage in enumerate(stages):
        cells = counted[index]
        classes = Counter(row["class"] for row in cells.values())
        if index == 0:
            rows.append([stage, count_text(len(cells)), count_text(classes["buffer"]),
                         count_text(classes["inverter"]), "", "", ""])
        else:
            rows.append([stage, count_text(len(cells)), count_text(classes["buffer"]),
                         count_text(classes["inverter"]), count_text(sum(added[index - 1].values())),
                         count_text(sum(removed[index - 1].values())), count_text(resized[index - 1])])
    out.append(rst_table(["Stage", "Cells", "Buffers", "Inverters", "Added", "Removed", "Resized"], rows))
    out.append("")

    # Causes
    causes = sorted({cause for counter in added for cause in counter} |
                    {cause for counter in removed for cause in counter})
    in_first = Counter(cause_of(name, row["class"], origins) or "synthesis" for name, row in first.items())
    out.append(section("Added cells by cause", 2))
    out.append(f"The cells that each stage added and removed are given by cause in the table "
               f"below, from the name that the inserting step gives its cells. The column "
               f"{stages[0]} counts the cells of the same names in the first stage.\n")
    header = ["Cause", stages[0]] + [f"+ {stage}" for stage in stages[1:]] + ["- removed", "Net growth"]
    rows = []
    for cause in sorted(causes, key=lambda cause: -sum(counter[cause] for counter in added)):
        plus = [counter[cause] for counter in added]
        minus = sum(counter[cause] for counter in removed)
        rows.append([cause, count_text(in_first.get(cause, 0))] + [count_text(value) for value in plus]
                    + [count_text(minus), f"{sum(plus) - minus:+,}"])
    total_plus = [sum(counter.values()) for counter in added]
    total_minus = sum(sum(counter.values()) for counter in removed)
    rows.append(["total", count_text(len(first))] + [count_text(value) for value in total_plus]
                + [count_text(total_minus), f"{sum(total_plus) - total_minus:+,}"])
    out.append(rst_table(header, rows))
    out.append("")

    # Groups
    out.append(section("Repeaters by net group", 3))
    out.append(f"Every buffer and inverter of {traced} that was added after {stages[0]} is "
               f"given in the table below by cause and by the group of the net it repeats. "
               f"The group comes from the first driver behind the repeater that is no buffer "
               f"or inverter and from the pins ahead of it.\n")
    table = defaultdict(Counter)
    area = defaultdict(float)
    rows_by_name = {}
    for row in repeaters:
        name = row["name"]
        cause = cause_of(name, "buffer", origins)
        if name in first:
            cause = f"in the {stages[0]} stage"
        elif cause is None:
            raise ReportError(f"repeater {name} matches no origin")
        kinds = reach_kinds(row["reach"], f"repeater {name}")
        group = level.group_of(cause, row["root"], kinds)
        rows_by_name[name] = (cause, group)
        table[cause][group] += 1
        area[cause] += number(row["area_um2"], f"repeater {name}")
    header = ["Cause"] + level.groups + ["Total", "Area (um2)"]
    rows = []
    for cause in sorted(table, key=lambda cause: (cause.startswith("in the "), -sum(table[cause].values()))):
        counts = table[cause]
        rows.append([cause] + [count_text(counts[group]) for group in level.groups]
                    + [count_text(sum(counts.values())), f"{area[cause]:,.1f}"])
    out.append(rst_table(header, rows))
    out.append("")

    # Hold
    hold_buffers = [row["name"] for row in repeaters if fnmatch.fnmatchcase(row["name"], args.hold_pattern)]
    need = hold_analysis(endpoints, loads, margin, level.path_class, hold_buffers)
    for buffer in need:
        if buffer not in rows_by_name:
            raise ReportError(f"hold buffer {buffer} is not in the repeater table")
    out.append(section("Hold buffers by path", 4))
    out.append(f"Each hold endpoint is the timing check that a hold buffer's loads reach. Its "
               f"slack without the buffers is its slack less the delay of the hold buffers on "
               f"its worst path. A buffer is needed where an endpoint that it serves would "
               f"miss without it, serves the margin of {margin:g} ps where the worst would "
               f"land between 0 and the margin, and is padding where even that margin is met. "
               f"Slacks are those of the worst corner, on the traced stage's parasitics.\n")
    classes = defaultdict(list)
    for row in endpoints:
        classes[row["class"]].append(row)
    buffer_verdicts = defaultdict(Counter)
    for buffer, (path, verdict, _) in need.items():
        buffer_verdicts[path][verdict] += 1
    header = ["Path", "Endpoints", "Hold buffers", "Needed", "Margin", "Padding",
              "Slack (ps)", "Without (ps)"]
    rows = []
    ordered = sorted(set(classes) | set(buffer_verdicts),
                     key=lambda path: (-sum(buffer_verdicts[path].values()), -len(classes.get(path, [])), path))
    for path in ordered:
        members = classes.get(path, [])
        timed = [row for row in members if row["without"] is not None]
        verdicts = buffer_verdicts[path]
        slack = statistics.median(number(row["slack_ps"], path) for row in timed) if timed else None
        without = min(row["without"] for row in timed) if timed else None
        rows.append([path, count_text(len(members)), count_text(sum(verdicts.values())),
                     count_text(verdicts["needed"]), count_text(verdicts["margin"]),
                     count_text(verdicts["padding"]),
                     "-" if slack is None else f"{slack:.1f}", "-" if without is None else f"{without:.1f}"])
    total = Counter(verdict for _, verdict, _ in need.values())
    rows.append(["total", count_text(len(endpoints)), count_text(len(need)), count_text(total["needed"]),
                 count_text(total["margin"]), count_text(total["padding"]), "", ""])
    out.append(rst_table(header, rows))
    out.append("")
    out.append("The column Slack gives the median slack of the class now, the column Without "
               "the worst slack that an endpoint of the class would have without its hold "
               "buffers.\n")

    shared = defaultdict(Counter)
    for path, verdict, worst in need.values():
        if path == "several classes":
            shared[worst][verdict] += 1
    if shared:
        out.append("A buffer that serves endpoints of several classes is given in the table "
                   "below by the class of the endpoint that would have the least slack "
                   "without it.\n")
        rows = [[path, count_text(sum(shared[path].values()))]
                + [count_text(shared[path][verdict]) for verdict in ("needed", "margin", "padding")]
                for path in sorted(shared, key=lambda path: (-sum(shared[path].values()), path))]
        out.append(rst_table(["Worst endpoint's path", "Hold buffers", "Needed", "Margin", "Padding"], rows))
        out.append("")

    out.append("The endpoint of each class with the most hold-buffer delay is given in the "
               "table below.\n")
    rows = []
    for path in ordered:
        timed = [row for row in classes.get(path, []) if row["without"] is not None]
        if not timed:
            continue
        row = max(timed, key=lambda row: hold_delay_worst(row, path))
        rows.append([path, row["endpoint"], row["startpoint"], row["slack_ps"],
                     f"{hold_delay_worst(row, path):.2f}", f"{row['without']:.1f}", row["holds_on_path"]])
    out.append(rst_table(["Path", "Endpoint", "Startpoint", "Slack (ps)", "Hold delay (ps)",
                          "Without (ps)", "Holds"], rows, ["<", "<", "<", ">", ">", ">", ">"]))
    out.append("")
    out.append(f"The full path of the endpoint with the most hold-buffer delay of each kind of "
               f"endpoint is given in {traced}.hold_paths.rpt beside the tables.\n")

    out.append("The hold buffers are given in the table below by the stage whose database "
               "first holds them.\n")
    verdicts = ["needed", "margin", "padding"]
    if total["no hold check"]:
        verdicts.append("no hold check")
    by_stage = defaultdict(Counter)
    for buffer, (_, verdict, _) in need.items():
        stage = next(stage for stage, cells in zip(stages, counted) if buffer in cells)
        by_stage[stage][verdict] += 1
    rows = []
    for stage in stages:
        if by_stage[stage]:
            rows.append([stage, count_text(sum(by_stage[stage].values()))]
                        + [count_text(by_stage[stage][verdict]) for verdict in verdicts])
    rows.append(["total", count_text(len(need))] + [count_text(total[verdict]) for verdict in verdicts])
    out.append(rst_table(["Stage", "Hold buffers"] + [verdict.capitalize() for verdict in verdicts], rows))
    out.append("")

    # Utilization
    core = areas["core"][0]
    blocks = areas["core_on_blocks"][0]
    row_area = areas["rows"][0]
    standard = sum(value for item, (value, _) in areas.items()
                   if item.startswith("cells_") and item not in ("cells_block", "cells_fill"))
    without_taps = standard - areas.get("cells_tap", (0.0, 0))[0]
    out.append(section(f"{level.owner.capitalize()} utilization", 5))
    out.append(f"The {level.owner}'s utilization is its standard-cell area over the area that is "
               f"left to it, which is given in the table below. Taps count as cells and fill "
               f"does not. The rows are the placeable area, because they stop at the "
               f"{level.blocks}' halos and at the core's edges.\n")
    rows = [
        ["core area", f"{core:,.1f}", ""],
        [f"{level.blocks} within the core", f"{blocks:,.1f}", str(areas["core_on_blocks"][1])],
        [f"core outside the {level.blocks}", f"{core - blocks:,.1f}", ""],
        [f"rows (placeable area of the {level.owner})", f"{row_area:,.1f}", str(areas["rows"][1])],
        ["rows under hard placement blockages", f"{areas['rows_blocked'][0]:,.1f}",
         str(areas["rows_blocked"][1])],
        [f"rows under {level.blocks}", f"{areas['rows_on_blocks'][0]:,.1f}", ""],
        ["standard cells without fill", f"{standard:,.1f}", ""],
        ["standard cells without fill and taps", f"{without_taps:,.1f}", ""],
        ["utilization over the rows", f"{100 * standard / row_area:.1f}%", ""],
        [f"utilization over the core outside the {level.blocks}",
         f"{100 * standard / (core - blocks):.1f}%", ""],
        [f"cells and {level.blocks} over the core",
         f"{100 * (without_taps + areas['cells_block'][0]) / core:.1f}%", ""],
    ]
    out.append(rst_table(["Item", "Area (um2) or share", "Count"], rows, ["<", ">", ">"]))
    out.append("")

    # Logs
    if logged:
        out.append(section("Counts of the stage logs", 6))
        out.append("The counts that the stage logs print for their repair steps are given in "
                   "the table below. A log counts what a step did within the stage, also to "
                   "cells that a later step of the same stage took out again, so its counts "
                   "can exceed those of the databases.\n")
        rows = [[stage, label, count_text(count)] for stage, label, count in logged]
        out.append(rst_table(["Stage", "Step", "Count"], rows, ["<", "<", ">"]))
        out.append("")

    args.output.write_text("\n".join(out))
    return total


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--data", type=Path, required=True, help="folder of the stage tables")
    parser.add_argument("--stages", nargs="+", required=True, help="stages in order, the traced one last")
    parser.add_argument("--origin", action="append", default=[], help="NAME_PATTERN=CAUSE, first match wins")
    parser.add_argument("--settings", type=Path, required=True, help="layout settings with repair_hold_margin")
    parser.add_argument("--log", action="append", default=[], help="STAGE=PATH of a stage's log")
    parser.add_argument("--log-step", action="append", default=[],
                        help="LABEL=REGEX of a log line that counts a step, the count in its group")
    parser.add_argument("--hold-pattern", required=True, help="name pattern of the hold buffers")
    parser.add_argument("--design", default="corinna_prd", help="level, which sets the groups")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args(argv)
    if len(args.stages) < 2:
        print("growth_report: at least two stages are needed", file=sys.stderr)
        return 2
    try:
        total = write_report(args)
    except (ReportError, OSError) as error:
        print(f"growth_report: {error}", file=sys.stderr)
        return 2
    print(f"wrote {args.output}: {sum(total.values())} hold buffers, {total['needed']} needed, "
          f"{total['margin']} for the margin, {total['padding']} padding")
    return 0


if __name__ == "__main__":
    sys.exit(main())
