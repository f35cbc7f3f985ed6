#!/usr/bin/env python3
# ============================================================================
# hold_compare.py    flow and sign-off hold, endpoint by endpoint
# ============================================================================
"""Compare the flow's hold slack at FF with sign-off's, endpoint by endpoint.

The flow side is the folder that flow/scripts/hold_endpoints.tcl wrote
(MODE_endpoints.tsv and MODE_path.json) with the final stage reports of the
same database. The sign-off side is a sign-off run's folder of the level,
read as it stands: timing/MODE/FF/sta.tsv, hold.rpt and sta.tcl, and
layout/final.def for the nets of the worst path.
"""

import argparse
import fnmatch
import json
import math
import os
import re
import sys
import time
from pathlib import Path

RULES = """\
Endpoints are paired by pin name in each mode. The gap is the flow's hold
slack less sign-off's at FF, in ps, so a positive gap is hold that the flow
sees and sign-off does not. The hold margin is repair_hold_margin of the
settings file. The comparison fails (exit 1) when:
  1. an input file, or a section that it must hold, is missing
  2. a line of an input cannot be parsed
  3. a side has no endpoints in a mode
  4. an endpoint is timed on one side only and no --one-sided pattern names
     it, so the endpoint counts of the two sides may differ only by the
     endpoints that are listed and named
  5. an endpoint's sign-off hold slack is negative
  6. an endpoint that a --judged pattern names has sign-off hold slack below
     the margin and a gap beyond the margin, so the margin does not cover the
     gap where it counts (an ECO names the endpoints of the paths that it
     touched); at every other endpoint such a gap is listed as a finding
  7. the flow's worst endpoint and slack differ from those of the final stage
     report, or sign-off's hold.rpt differs from its sta.tsv at the worst
     endpoint
The first path of hold.rpt is the worst of its first path group only, so the
worst sign-off path is the path of least slack in hold.rpt."""

FLOW_COLUMNS = ["endpoint", "slack_ps", "kind", "cell", "role", "group", "startpoint"]
FLOW_HEADER = ("design", "mode", "corner", "database", "constraints", "worst hold (ps)")
GAP_STEPS_PS = (1.0, 2.0, 3.0)
SLACK_BANDS_PS = (-math.inf, 0.0, 5.0, 10.0, 20.0, 50.0)

# Reports print 0.1 ps at most, so two figures of one slack agree to half
# of that.
ROUNDING_PS = 0.051


class Unreadable(Exception):
    """An input is missing, lacks a section or holds a line that cannot be parsed."""


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: cannot be read ({error.strerror})") from None


def parse_number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise Unreadable(f"{where}: '{text}' is not a finite number")
    return value


class Endpoint:
    def __init__(self, name, slack, kind="", cell="", role="", group="", start=""):
        self.name = name
        self.slack = slack
        self.kind = kind
        self.cell = cell
        self.role = role
        self.group = group
        self.start = start


class Side:
    """The endpoints of one side in one mode, a pin's least slack kept."""

    def __init__(self, rows):
        self.rows = len(rows)
        self.endpoints = {}
        for row in rows:
            kept = self.endpoints.get(row.name)
            if kept is None or row.slack < kept.slack:
                self.endpoints[row.name] = row

    def worst(self):
        return min(self.endpoints.values(), key=lambda endpoint: (endpoint.slack, endpoint.name))


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def read_margin(path):
    found = []
    for line_number, line in enumerate(read_lines(path), 1):
        match = re.match(r"^\s*set\s+repair_hold_margin\s+(\S+)\s*(#.*)?$", line)
        if match:
            found.append((line_number, match.group(1)))
    if len(found) != 1:
        raise Unreadable(f"{path}: sets repair_hold_margin {len(found)} times, not once")
    margin = parse_number(found[0][1], f"{path}:{found[0][0]}")
    if margin <= 0:
        raise Unreadable(f"{path}:{found[0][0]}: a hold margin of {margin} ps")
    return margin


# ----------------------------------------------------------------------------
# Flow side
# ----------------------------------------------------------------------------

def read_flow_endpoints(path, mode):
    header, rows, count, columns = {}, [], None, False
    for line_number, line in enumerate(read_lines(path), 1):
        where = f"{path}:{line_number}"
        if count is not None:
            raise Unreadable(f"{where}: a line follows the endpoint count")
        if line.startswith("# "):
            key, separator, value = line[2:].partition("\t")
            if not separator:
                raise Unreadable(f"{where}: cannot be parsed: {line}")
            if key == "endpoints":
                if not value.isdigit():
                    raise Unreadable(f"{where}: cannot be parsed: {line}")
                count = int(value)
            elif columns:
                raise Unreadable(f"{where}: a header line inside the table: {line}")
            else:
                header[key] = value
            continue
        fields = line.split("\t")
        if not columns:
            if fields != FLOW_COLUMNS:
                raise Unreadable(f"{where}: is not the column line: {line}")
            columns = True
            continue
        if len(fields) != len(FLOW_COLUMNS) or not all(fields[:3]):
            raise Unreadable(f"{where}: cannot be parsed: {line}")
        name, slack, kind, cell, role, group, start = fields
        rows.append(Endpoint(name, parse_number(slack, where), kind, cell, role, group, start))
    missing = [key for key in FLOW_HEADER if key not in header]
    if missing:
        raise Unreadable(f"{path}: the header lacks {', '.join(missing)}")
    if not columns:
        raise Unreadable(f"{path}: has no column line")
    if count is None:
        raise Unreadable(f"{path}: has no endpoint count at its end, so it is cut short")
    if count != len(rows):
        raise Unreadable(f"{path}: counts {count} endpoints and holds {len(rows)}")
    if header["mode"] != mode or header["corner"] != "ff":
        raise Unreadable(f"{path}: holds mode {header['mode']} at {header['corner']}, not {mode} at ff")
    header["worst hold (ps)"] = parse_number(header["worst hold (ps)"], f"{path}: worst hold")
    return header, rows


def read_flow_path(path):
    """Pins and nets of the path in a timer's JSON report of exactly one path."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Unreadable(f"{path}: cannot be read ({error.strerror})") from None
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}:{error.lineno}: cannot be parsed ({error.msg})") from None
    checks = report.get("checks") if isinstance(report, dict) else None
    if not isinstance(checks, list) or len(checks) != 1:
        raise Unreadable(f"{path}: does not hold exactly one path")
    check = checks[0]
    try:
        points = []
        for part, key in (("launch clock", "source_clock_path"), ("data", "source_path"),
                          ("capture clock", "target_clock_path")):
            for point in check[key]:
                points.append({"part": part, "pin": point["pin"], "cell": point["cell"],
                               "time": point["arrival"] * 1e12, "net": point.get("net")})
        path_facts = {"start": check["startpoint"], "end": check["endpoint"],
                      "group": check["path_group"], "slack": check["slack"] * 1e12}
    except (KeyError, TypeError) as error:
        raise Unreadable(f"{path}: the path lacks {error}") from None
    fill_port_nets(points)
    path_facts["points"] = points
    return path_facts


def fill_port_nets(points):
    """A port's point names no net, so it takes that of its neighbour on the path."""
    for index, point in enumerate(points):
        if point["net"]:
            continue
        for other in (index + 1, index - 1):
            if 0 <= other < len(points) and points[other]["part"] == point["part"] and points[other]["net"]:
                point["net"] = points[other]["net"]
                break


def flow_report_files(folder, mode):
    """The final stage reports of a mode, as the stage report rules name them."""
    metrics = "final_metrics.rpt" if mode == "func" else f"final_{mode}_metrics.rpt"
    return Path(folder) / metrics, Path(folder) / f"final_{mode}_hold_ff.rpt"


def read_metric(path, name):
    found = None
    for line_number, line in enumerate(read_lines(path), 1):
        if line.startswith(name + " "):
            found = parse_number(line[len(name):].strip(), f"{path}:{line_number}")
    if found is None:
        raise Unreadable(f"{path}: gives no '{name}'")
    return found


# ----------------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------------

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
POINT_LINE = re.compile(rf"^\s*((?:{NUMBER}\s+){{0,4}}{NUMBER})\s+([\^v])\s+(\S+)\s+\(([^()]+)\)$")
LABEL_LINE = re.compile(rf"^\s*(?:({NUMBER})\s+)?({NUMBER})\s+(?:[\^v]\s+)?(\S.*)$")
LABELS = re.compile(r"^(clock \S+ \((rise|fall) edge\)|clock source latency|"
                    r"clock network delay \((propagated|ideal)\)|clock uncertainty|"
                    r"clock reconvergence pessimism|library (hold|removal) time|"
                    r"clock gating hold time|(input|output) external delay|"
                    r"data (arrival|required) time|slack \((MET|VIOLATED)\))$")
HEAD_LINE = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type|Corner): (\S+)( \([a-z ]+ clocked by \S+\))?$")
COLUMN_LINE = re.compile(r"^\s*(Fanout\s+)?(Cap\s+)?(Slew\s+)?Delay\s+Time\s+Description$")
NOTE_LINE = re.compile(r"^\[(WARNING|INFO) [A-Z]+-\d+\] ")


def read_paths(path, scale):
    """Paths of a full timing report, with times multiplied by scale into ps."""
    paths, notes, current = [], [], None
    for line_number, line in enumerate(read_lines(path), 1):
        where = f"{path}:{line_number}"
        if not line.strip() or re.match(r"^-+$", line):
            continue
        if NOTE_LINE.match(line):
            notes.append(line)
            continue
        head = HEAD_LINE.match(line)
        if head:
            key, value, _ = head.groups()
            if key == "Startpoint":
                current = {"start": value, "points": [], "arrived": False, "slack": None}
                paths.append(current)
            elif current is None:
                raise Unreadable(f"{where}: {key} before any Startpoint")
            else:
                current[key.lower()] = value
            continue
        if current is None:
            raise Unreadable(f"{where}: cannot be parsed: {line}")
        if re.match(r"^\s+\((.+)\)$", line) or COLUMN_LINE.match(line):
            continue
        net = re.match(r"^\s+(\S+) \(net\)$", line)
        if net:
            if not current["points"]:
                raise Unreadable(f"{where}: a net before any pin")
            current["points"][-1]["net"] = net.group(1)
            continue
        point = POINT_LINE.match(line)
        if point:
            values, edge, pin, cell = point.groups()
            times = [parse_number(value, where) for value in values.split()]
            current["points"].append({"part": "capture clock" if current["arrived"] else "launch",
                                      "pin": pin, "cell": cell, "edge": edge,
                                      "time": times[-1] * scale, "net": None})
            continue
        label = LABEL_LINE.match(line)
        if label and LABELS.match(label.group(3)):
            text = label.group(3)
            value = parse_number(label.group(2), where) * scale
            if text == "data arrival time" and not current["arrived"]:
                current["arrived"] = True
                current["arrival"] = value
            elif text.startswith("slack"):
                current["slack"] = value
            continue
        raise Unreadable(f"{where}: cannot be parsed: {line}")
    for found in paths:
        if found["slack"] is None or not found["arrived"] or "endpoint" not in found:
            raise Unreadable(f"{path}: the path from {found['start']} is cut short")
        split_launch(found)
    return paths, notes


def split_launch(found):
    """Label the launch points up to the startpoint's clock pin as clock, the rest as data."""
    start = found["start"]
    launch = [point for point in found["points"] if point["part"] == "launch"]
    if not launch:
        raise Unreadable(f"the path from {start} has no data points")
    first = next((index for index, point in enumerate(launch)
                  if point["pin"] == start or point["pin"].rsplit("/", 1)[0] == start), 0)
    if launch[first]["pin"] != start and first + 1 < len(launch):
        first += 1
    for index, point in enumerate(launch):
        point["part"] = "launch clock" if index < first else "data"
    found["end_pin"] = launch[-1]["pin"]


def worst_path(paths, source):
    if not paths:
        raise Unreadable(f"{source}: holds no path")
    return min(paths, key=lambda found: found["slack"])


# ----------------------------------------------------------------------------
# Sign-off side
# ----------------------------------------------------------------------------

def read_signoff_endpoints(path):
    """Hold rows of sta.tsv, in ps. Only the slack and worst rows are read."""
    rows, worst = [], None
    for line_number, line in enumerate(read_lines(path), 1):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1") \
                    or not fields[5]:
                raise Unreadable(f"{where}: cannot be parsed: {line}")
            slack = parse_number(fields[4], where) * 1000.0
            if fields[1] == "min":
                rows.append(Endpoint(fields[5], slack, "output" if fields[3] == "1" else "",
                                     role=fields[2], start=fields[6]))
        elif fields[0] == "worst":
            if len(fields) != 3 or fields[1] not in ("max", "min"):
                raise Unreadable(f"{where}: cannot be parsed: {line}")
            if fields[1] == "min":
                worst = parse_number(fields[2], where) * 1000.0
    if worst is None:
        raise Unreadable(f"{path}: has no worst hold row")
    return rows, worst


def read_session(path, mode):
    """What sta.tcl says that the session timed, checked against the folder's mode."""
    text = "\n".join(read_lines(path))
    facts = {}
    for key in ("odb", "spef", "sdc", "vars"):
        match = re.search(rf"^set ::so::{key} (.+)$", text, re.M)
        if not match:
            raise Unreadable(f"{path}: sets no ::so::{key}")
        facts[key] = re.findall(r'"([^"]*)"', match.group(1))
    settings = dict(zip(facts["vars"][::2], facts["vars"][1::2]))
    if settings.get("SIGNOFF_MODE") != mode or settings.get("SIGNOFF_CORNER") != "FF":
        raise Unreadable(f"{path}: times mode {settings.get('SIGNOFF_MODE')} at "
                         f"{settings.get('SIGNOFF_CORNER')}, not {mode} at FF")
    return facts


def read_def_nets(path, pins):
    """The net of each pin, given as INSTANCE/PIN or a port name, in a DEF's NETS."""
    wanted = {}
    for pin in pins:
        instance, separator, name = pin.rpartition("/")
        wanted[(instance, name) if separator else ("PIN", pin)] = pin
    found, inside, current, open_net = {}, False, None, False
    try:
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if not inside:
                    inside = text.startswith("NETS ")
                    continue
                if text.startswith("END NETS"):
                    break
                if text.startswith("- "):
                    parts = text.split(None, 2)
                    current, open_net = unescape(parts[1]), True
                    text = parts[2] if len(parts) > 2 else ""
                elif not open_net or text.startswith(("+", "NEW")):
                    open_net = False
                    continue
                head, plus, _ = f" {text} ".partition(" + ")
                for first, second in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    key = (unescape(first), unescape(second))
                    if key in wanted:
                        found[wanted[key]] = current
                if plus or head.rstrip().endswith(";"):
                    open_net = False
    except OSError as error:
        raise Unreadable(f"{path}: cannot be read ({error.strerror})") from None
    if not inside:
        raise Unreadable(f"{path}: has no NETS section")
    return found


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

class Mode:
    def __init__(self, name):
        self.name = name
        self.faults = []
        self.findings = []
        self.lines = []
        self.summary = None

    def fault(self, rule, text):
        self.faults.append(f"rule {rule}: {text}")


def compare_mode(mode, args, margin):
    out = mode.lines
    out += titled(f"Mode {mode.name}", "=")
    timing = args.signoff / "timing" / mode.name / "FF"
    flow_header, flow_rows = read_flow_endpoints(args.flow / f"{mode.name}_endpoints.tsv", mode.name)
    signoff_rows, signoff_worst_figure = read_signoff_endpoints(timing / "sta.tsv")
    for side, rows in (("flow", flow_rows), ("sign-off", signoff_rows)):
        if not rows:
            mode.fault(3, f"{side} has no endpoints")
    if mode.faults:
        out += [f"{fault}" for fault in mode.faults] + [""]
        return mode

    flow_path = read_flow_path(args.flow / f"{mode.name}_path.json")
    metrics_file, hold_file = flow_report_files(args.flow_reports, mode.name)
    flow_metric = read_metric(metrics_file, f"{mode.name} hold WNS ff (ps)")
    flow_report_paths, _ = read_paths(hold_file, 1.0)
    flow_report_worst = worst_path(flow_report_paths, hold_file)
    session = read_session(timing / "sta.tcl", mode.name)
    signoff_paths, signoff_notes = read_paths(timing / "hold.rpt", 1000.0)
    signoff_worst_path = worst_path(signoff_paths, timing / "hold.rpt")
    for source, found_paths in ((hold_file, flow_report_paths), (timing / "hold.rpt", signoff_paths)):
        late = [found["start"] for found in found_paths if found.get("path type") != "min"]
        if late:
            raise Unreadable(f"{source}: the path from {late[0]} is not a min path")

    flow, signoff = Side(flow_rows), Side(signoff_rows)
    paired = sorted(set(flow.endpoints) & set(signoff.endpoints))
    flow_only = sorted(set(flow.endpoints) - set(signoff.endpoints))
    signoff_only = sorted(set(signoff.endpoints) - set(flow.endpoints))
    gaps = {name: flow.endpoints[name].slack - signoff.endpoints[name].slack for name in paired}
    kind_of = {name: endpoint.kind for name, endpoint in signoff.endpoints.items()}
    kind_of.update({name: endpoint.kind for name, endpoint in flow.endpoints.items()})

    out += [f"sign-off session    {session['odb'][0] if session['odb'] else '-'}",
            f"                    {', '.join(session['sdc'])}", ""]

    # Endpoint counts
    out += titled("Endpoints")
    out += [f"{'side':<10} {'rows':>8} {'endpoints':>10} {'paired':>8} {'one side only':>14}"]
    for side, data, alone in (("flow", flow, flow_only), ("sign-off", signoff, signoff_only)):
        out.append(f"{side:<10} {data.rows:>8} {len(data.endpoints):>10} {len(paired):>8} {len(alone):>14}")
    kinds = sorted({kind_of[name] or "-" for name in kind_of})
    out += ["", f"{'kind':<12} {'flow':>8} {'sign-off':>9} {'paired':>8}"]
    for kind in kinds:
        def counted(names):
            return sum(1 for name in names if (kind_of[name] or "-") == kind)
        out.append(f"{kind:<12} {counted(flow.endpoints):>8} {counted(signoff.endpoints):>9} "
                   f"{counted(paired):>8}")
    for side, data in (("flow", flow), ("sign-off", signoff)):
        merged = data.rows - len(data.endpoints)
        if merged:
            out.append(f"{merged} {side} rows name an endpoint that another row names too, "
                       f"and each such endpoint keeps its least slack.")
    out.append("")

    # One-sided endpoints
    out += titled("Endpoints on one side only")
    if not flow_only and not signoff_only:
        out.append("none")
    for side, data, names in (("flow", flow, flow_only), ("sign-off", signoff, signoff_only)):
        for name in names:
            pattern = next((pattern for pattern in args.one_sided if fnmatch.fnmatchcase(name, pattern)), None)
            note = f"named by {pattern}" if pattern else "not named"
            out.append(f"{side:<9} {data.endpoints[name].slack:>9.3f} ps  {name}  ({note})")
            if not pattern:
                mode.fault(4, f"{name} is timed by the {side} alone")
    out.append("")

    # Worst endpoints
    flow_worst, signoff_worst = flow.worst(), signoff.worst()
    out += titled("Gap at the worst endpoints")
    out.append(f"{'worst of':<10} {'flow (ps)':>10} {'sign-off (ps)':>14} {'gap (ps)':>9}  endpoint")
    for side, endpoint in (("sign-off", signoff_worst), ("flow", flow_worst)):
        name = endpoint.name
        if name in gaps:
            out.append(f"{side:<10} {flow.endpoints[name].slack:>10.3f} {signoff.endpoints[name].slack:>14.3f} "
                       f"{gaps[name]:>9.3f}  {name}")
        else:
            out.append(f"{side:<10} {'-':>10} {'-':>14} {'-':>9}  {name} (one side only)")
    out.append("")

    # Widest gaps
    widest = sorted(paired, key=lambda name: (-gaps[name], name))[:args.widest]
    out += titled(f"The {len(widest)} widest gaps")
    out.append(f"{'rank':>4} {'mode':<6} {'gap (ps)':>9} {'flow (ps)':>10} {'sign-off (ps)':>14}  "
               f"{'kind':<11} endpoint")
    for rank, name in enumerate(widest, 1):
        out.append(f"{rank:>4} {mode.name:<6} {gaps[name]:>9.3f} {flow.endpoints[name].slack:>10.3f} "
                   f"{signoff.endpoints[name].slack:>14.3f}  {kind_of[name] or '-':<11} {name}")
    out.append("")

    # Distribution
    out += titled("Distribution of the gap")
    for step in GAP_STEPS_PS:
        count = sum(1 for name in paired if gaps[name] > step)
        out.append(f"gap above {step:.0f} ps          {count:>8} of {len(paired)}")
    out.append(f"gap at or below 0 ps    {sum(1 for name in paired if gaps[name] <= 0):>8} of {len(paired)}")
    out.append(f"widest gap              {max(gaps.values()):>8.3f} ps")
    out.append(f"narrowest gap           {min(gaps.values()):>8.3f} ps")
    out.append("")
    out.append(f"{'sign-off slack (ps)':<20} {'endpoints':>9} {'widest gap (ps)':>16} {'above margin':>13}")
    for low, high in zip(SLACK_BANDS_PS, SLACK_BANDS_PS[1:] + (math.inf,)):
        names = [name for name in paired if low <= signoff.endpoints[name].slack < high]
        if names:
            band = f"{low:g} to {high:g}" if high < math.inf else f"{low:g} and more"
            if low == -math.inf:
                band = f"below {high:g}"
            out.append(f"{band:<20} {len(names):>9} {max(gaps[name] for name in names):>16.3f} "
                       f"{sum(1 for name in names if gaps[name] > margin):>13}")
    out.append("")
    out.append(f"{'kind':<20} {'endpoints':>9} {'widest gap (ps)':>16} {'above margin':>13}")
    for kind in kinds:
        names = [name for name in paired if (kind_of[name] or "-") == kind]
        if names:
            out.append(f"{kind:<20} {len(names):>9} {max(gaps[name] for name in names):>16.3f} "
                       f"{sum(1 for name in names if gaps[name] > margin):>13}")
    out.append("")

    # Near-critical endpoints
    below = sorted((name for name in signoff.endpoints if signoff.endpoints[name].slack < margin),
                   key=lambda name: (signoff.endpoints[name].slack, name))
    out += titled(f"Endpoints below the {margin:g} ps margin at sign-off")
    if not below:
        out.append("none")
    else:
        out.append(f"{'sign-off (ps)':>13} {'flow (ps)':>10} {'gap (ps)':>9}  {'verdict':<24} endpoint")
    for name in below:
        slack = signoff.endpoints[name].slack
        if name in gaps:
            verdict = "gap beyond the margin" if gaps[name] > margin else "covered by the margin"
            out.append(f"{slack:>13.3f} {flow.endpoints[name].slack:>10.3f} {gaps[name]:>9.3f}  "
                       f"{verdict:<24} {name}")
            if gaps[name] > margin and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.judged):
                mode.fault(6, f"{name} has {slack:.3f} ps at sign-off and a gap of {gaps[name]:.3f} ps, "
                              f"beyond the {margin:g} ps margin")
            elif gaps[name] > margin:
                mode.findings.append(f"{name} has {slack:.3f} ps at sign-off and a gap of {gaps[name]:.3f} ps, "
                                     f"beyond the {margin:g} ps margin")
        else:
            out.append(f"{slack:>13.3f} {'-':>10} {'-':>9}  {'sign-off only':<24} {name}")
    for name in sorted(signoff.endpoints):
        if signoff.endpoints[name].slack < 0:
            mode.fault(5, f"{name} has {signoff.endpoints[name].slack:.3f} ps of hold at sign-off")
    out.append("")

    # Worst paths
    nets = read_def_nets(args.signoff / "layout" / "final.def",
                         {point["pin"] for point in signoff_worst_path["points"] if not point["net"]})
    for point in signoff_worst_path["points"]:
        point["net"] = point["net"] or nets.get(point["pin"])
    unknown = [point["pin"] for point in signoff_worst_path["points"] if not point["net"]]
    if unknown:
        raise Unreadable(f"{args.signoff / 'layout' / 'final.def'}: no net joins {', '.join(unknown)}")
    out += path_table("Worst sign-off hold path", signoff_worst_path, "hold.rpt")
    out += path_table("Worst flow hold path", flow_path, f"{mode.name}_path.json")
    flow_pins = [point["pin"] for point in flow_path["points"]]
    signoff_pins = [point["pin"] for point in signoff_worst_path["points"]]
    same = in_order(signoff_pins, flow_pins)
    out.append(f"The flow's worst path passes every pin of sign-off's: {'yes' if same else 'no'}.")
    out.append("")
    if same:
        out += titled("Arrivals on the worst path")
        out.append(f"{'arrival (ps)':<24} {'flow':>9} {'sign-off':>9} {'sign-off less flow':>19}")
        for label, flow_time, signoff_time in zip(
                ("launching clock pin", "endpoint", "capturing clock pin"),
                arrivals(flow_path), arrivals(signoff_worst_path)):
            if flow_time is None or signoff_time is None:
                out.append(f"{label:<24} {'-':>9} {'-':>9} {'-':>19}")
            else:
                out.append(f"{label:<24} {flow_time:>9.1f} {signoff_time:>9.1f} {signoff_time - flow_time:>19.1f}")
        flow_times, signoff_times = arrivals(flow_path), arrivals(signoff_worst_path)
        if None not in flow_times + signoff_times:
            later_data = signoff_times[1] - flow_times[1]
            later_clock = signoff_times[2] - flow_times[2]
            lower = flow_path["slack"] - signoff_worst_path["slack"]
            rest = later_clock - later_data - lower
            out += ["", f"Sign-off's hold slack is {lower:.1f} ps lower. Its capturing clock arrives "
                    f"{later_clock:.1f} ps and its data {later_data:.1f} ps later than the flow's, which "
                    f"takes {later_clock - later_data:.1f} ps, and pessimism removal and the library's "
                    f"hold time {'give back' if rest >= 0 else 'take'} {abs(rest):.1f} ps."]
        out.append("")
    else:
        out += ["The flow's worst path is not sign-off's, so the arrivals are not set side by side.", ""]

    # Agreement with each side's own reports
    out += titled("Agreement with the final report and hold.rpt")
    checks = []
    tsv_worst = flow_worst.slack
    checks.append((abs(flow_header["worst hold (ps)"] - tsv_worst) <= 0.001,
                   f"flow worst endpoint {flow_worst.name} at {tsv_worst:.3f} ps, "
                   f"the session's worst slack {flow_header['worst hold (ps)']:.3f} ps"))
    checks.append((abs(flow_metric - tsv_worst) <= ROUNDING_PS,
                   f"final metrics give {flow_metric:.1f} ps ({metrics_file.name})"))
    reported = flow.endpoints.get(flow_report_worst["end_pin"])
    checks.append((reported is not None and abs(reported.slack - flow_report_worst["slack"]) <= ROUNDING_PS
                   and abs(flow_report_worst["slack"] - tsv_worst) <= ROUNDING_PS,
                   f"final hold report's worst path ends at {flow_report_worst['end_pin']} with "
                   f"{flow_report_worst['slack']:.1f} ps ({hold_file.name})"))
    reported = flow.endpoints.get(flow_path["end"])
    checks.append((reported is not None and abs(reported.slack - tsv_worst) <= ROUNDING_PS
                   and abs(flow_path["slack"] - tsv_worst) <= ROUNDING_PS,
                   f"flow path ends at {flow_path['end']} with {flow_path['slack']:.3f} ps"))
    so_tsv = signoff_worst.slack
    checks.append((abs(signoff_worst_figure - so_tsv) <= 0.001,
                   f"sign-off worst endpoint {signoff_worst.name} at {so_tsv:.3f} ps, "
                   f"its worst hold row {signoff_worst_figure:.3f} ps"))
    reported = signoff.endpoints.get(signoff_worst_path["end_pin"])
    checks.append((reported is not None and abs(reported.slack - signoff_worst_path["slack"]) <= ROUNDING_PS
                   and abs(signoff_worst_path["slack"] - so_tsv) <= ROUNDING_PS,
                   f"hold.rpt's least-slack path ends at {signoff_worst_path['end_pin']} with "
                   f"{signoff_worst_path['slack']:.1f} ps"))
    for passed, text in checks:
        out.append(f"{'agrees' if passed else 'DIFFERS':<8} {text}")
        if not passed:
            mode.fault(7, text)
    for note in signoff_notes:
        out.append(f"note     hold.rpt: {note}")
    out.append("")

    mode.summary = {"paired": len(paired), "flow": len(flow.endpoints), "signoff": len(signoff.endpoints),
                    "worst": signoff_worst.name,
                    "gap at worst": gaps.get(signoff_worst.name)}
    return mode


def titled(text, rule="-"):
    return [text, rule * len(text), ""]


def in_order(short, long):
    remaining = iter(long)
    return all(pin in remaining for pin in short)


def path_table(title, path, source):
    lines = titled(title) + [
             f"from {path['start']} to {path['end_pin'] if 'end_pin' in path else path['end']}, "
             f"slack {path['slack']:.3f} ps ({source})", "",
             f"{'part':<14} {'time (ps)':>10}  {'pin':<52} net"]
    for point in path["points"]:
        lines.append(f"{point['part']:<14} {point['time']:>10.3f}  {point['pin']:<52} {point['net']}")
    lines.append("")
    for part in ("data", "launch clock", "capture clock"):
        nets = []
        for point in path["points"]:
            if point["part"] == part and point["net"] not in nets:
                nets.append(point["net"])
        lines.append(f"{part + ' nets':<20} {', '.join(nets) or '-'}")
    lines.append("")
    return lines


def arrivals(path):
    """Arrival at the launching clock pin, at the endpoint and at the capturing clock pin."""
    def last(part):
        times = [point["time"] for point in path["points"] if point["part"] == part]
        return times[-1] if times else None
    return last("launch clock"), last("data"), last("capture clock")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=RULES,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--settings", type=Path, required=True, help="layout settings of the level")
    parser.add_argument("--flow", type=Path, required=True, help="folder of the endpoint tables")
    parser.add_argument("--flow-reports", type=Path, required=True,
                        help="final stage reports of the same database")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off run's folder of the level")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--one-sided", action="append", default=[], metavar="PATTERN",
                        help="glob of endpoints that may be timed on one side only")
    parser.add_argument("--widest", type=int, default=20, help="gaps listed, widest first")
    parser.add_argument("--judged", action="append", default=[], metavar="PATTERN",
                        help="glob of endpoints whose gap must stay within the margin (rule 6)")
    parser.add_argument("--judged-file", type=Path, help="file of such globs, one a line")
    parser.add_argument("--output", type=Path, required=True, help="report file")
    args = parser.parse_args()

    started = time.monotonic()
    if args.judged_file:
        try:
            args.judged += [line.strip() for line in args.judged_file.read_text().splitlines()
                            if line.strip() and not line.startswith("#")]
        except OSError as error:
            print(f"hold_compare: {args.judged_file}: {error.strerror}", file=sys.stderr)
            print("hold_compare: FAIL, the comparison cannot run", file=sys.stderr)
            return 1
        if not args.judged:
            print(f"hold_compare: {args.judged_file} names no endpoint", file=sys.stderr)
            print("hold_compare: FAIL, the comparison cannot run", file=sys.stderr)
            return 1
    if args.output.exists():
        args.output.unlink()
    try:
        margin = read_margin(args.settings)
        modes = [compare_mode(Mode(name), args, margin) for name in args.modes]
    except Unreadable as error:
        print(f"hold_compare: {error}", file=sys.stderr)
        print("hold_compare: FAIL, the comparison cannot run", file=sys.stderr)
        return 1

    faults = [(mode.name, fault) for mode in modes for fault in mode.faults]
    lines = titled("Hold at FF, flow against sign-off", "=") + [
             f"flow endpoints      {args.flow}",
             f"flow reports        {args.flow_reports}",
             f"sign-off run        {args.signoff}",
             f"hold margin         {margin:g} ps (repair_hold_margin in {args.settings})",
             f"one-sided patterns  {', '.join(args.one_sided) or 'none'}",
             f"judged endpoints    {len(args.judged) or 'none'}{' patterns' if args.judged else ''}",
             ""] + titled("Rules") + [RULES, ""]
    for mode in modes:
        lines += mode.lines
    lines += titled("Verdict")
    for mode in modes:
        if mode.summary:
            gap = mode.summary["gap at worst"]
            lines.append(f"{mode.name:<6} {mode.summary['paired']} endpoints paired "
                         f"({mode.summary['flow']} flow, {mode.summary['signoff']} sign-off), "
                         f"gap at sign-off's worst endpoint "
                         f"{'-' if gap is None else f'{gap:.3f} ps'}")
    lines.append("")
    for mode in modes:
        for finding in mode.findings:
            lines.append(f"note  {mode.name}: {finding}")
    for name, fault in faults:
        lines.append(f"FAIL  {name}: {fault}")
    if faults:
        failed = [mode.name for mode in modes if mode.faults]
        lines.append(f"hold compare: FAIL in {' and '.join(failed)}, {len(faults)} "
                     f"fault{'s' if len(faults) > 1 else ''}")
    else:
        lines.append(f"hold compare: PASS in {' and '.join(mode.name for mode in modes)}")
    lines.append(f"run time {time.monotonic() - started:.1f} s")
    text = "\n".join(lines) + "\n"
    os.makedirs(args.output.parent, exist_ok=True)
    args.output.write_text(text)
    for name, fault in faults:
        print(f"hold_compare: FAIL  {name}: {fault}")
    print(lines[-2])
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
