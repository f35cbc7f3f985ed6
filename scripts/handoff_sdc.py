#!/usr/bin/env python3
# ============================================================================
# handoff_sdc.py    hand-off constraints from the project's SDC
# ============================================================================
"""Constraints of the hand-off, from the project's SDC and the timer's
own copy of them."""

import argparse
import fnmatch
import re
import sys
import textwrap
from pathlib import Path

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
              "set_case_analysis", "set_disable_timing", "set_clock_groups")
SLOTS = ("-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
         "-rise_through", "-fall_through", "-group", "-logically_exclusive", "-physically_exclusive")
VALUED = ("-name", "-comment")
NUMBER = r"-?\d+(?:\.\d+)?"


class SdcError(Exception):
    pass


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def logical_lines(text):
    """(first line number, text) of each command, with continued lines joined."""
    commands, current, start = [], "", None
    for number, line in enumerate(text.splitlines(), start=1):
        if start is None:
            start = number
        if line.rstrip().endswith("\\"):
            current += line.rstrip()[:-1] + " "
            continue
        commands.append((start, current + line))
        current, start = "", None
    if start is not None:
        commands.append((start, current))
    return commands


def words(command):
    """Top-level words of a Tcl command, with [] and {} groups kept whole."""
    result, word, depth = [], "", 0
    for character in command.strip():
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
            if depth < 0:
                raise SdcError(f"unbalanced brackets in: {command.strip()}")
        if character.isspace() and depth == 0:
            if word:
                result.append(word)
            word = ""
        else:
            word += character
    if depth:
        raise SdcError(f"unbalanced brackets in: {command.strip()}")
    if word:
        result.append(word)
    return result


def objects(expression):
    """Set of (kind, name) that an object expression names. A name that is
    a Tcl variable or a command result is kept as '*'."""
    found = set()
    for match in re.finditer(r"\[\s*(?:sta::)?get_(clocks|ports|pins|cells|nets|lib_cells)\s+"
                             r"((?:\{[^{}]*\}|[^\[\]{}])*)\]", expression):
        kind = match[1]
        names = []
        skip = False
        arguments = re.findall(r"\{[^{}]*\}|\S+", match[2])
        for argument in arguments:
            if skip:
                skip = False
                continue
            if argument in ("-filter", "-of_objects"):
                skip = True
                continue
            if argument.startswith("-"):
                continue
            names += argument.strip("{}").split()
        for name in names or ["*"]:
            found.add((kind, "*" if name.startswith("$") else name))
    if not found and expression.startswith("$"):
        found.add(("*", "*"))
    return found


def parse_exception(command):
    """Command name, flags, positional values and object slots of one
    exception command, or None for any other command."""
    name = re.match(r"\s*(\w+)", command)
    if not name or name[1] not in EXCEPTIONS:
        return None
    parts = words(re.split(r";\s*#", command)[0])
    flags, values, slots = set(), [], {}
    index = 1
    while index < len(parts):
        part = parts[index]
        if part in SLOTS:
            if index + 1 >= len(parts):
                raise SdcError(f"{part} without objects in: {command.strip()}")
            slots.setdefault(part, set()).update(objects(parts[index + 1]))
            index += 2
            continue
        if part in VALUED:
            index += 2
            continue
        if part.startswith("-") and not re.fullmatch(NUMBER, part):
            flags.add(part)
        elif part.startswith("["):
            slots.setdefault("objects", set()).update(objects(part))
        elif part.startswith("$") and parts[0] in ("set_case_analysis", "set_disable_timing"):
            slots.setdefault("objects", set()).add(("*", "*"))
        else:
            values.append(part)
        index += 1
    # Only a case value tells two exceptions apart; delays and cycle counts
    # are written as the timer computed them.
    key_values = tuple(values) if parts[0] == "set_case_analysis" else ()
    return {"command": parts[0], "flags": frozenset(flags), "values": key_values, "slots": slots}


def covers(source_names, written_names):
    """The written names that the source exception's names match."""
    matched = set()
    for kind, name in written_names:
        for source_kind, pattern in source_names:
            if source_kind in (kind, "*") and (pattern == "*" or fnmatch.fnmatchcase(name, pattern)):
                matched.add((kind, name))
                break
    return matched


# ----------------------------------------------------------------------------
# Source constraints
# ----------------------------------------------------------------------------

def reason_above(lines, index):
    """The comment block that heads the command at lines[index], looking up
    past other commands of its group and the openers of enclosing blocks.
    A blank line ends the search."""
    cursor = index - 1
    while cursor >= 0:
        text = lines[cursor].strip()
        if not text:
            return ""
        if text.startswith("#"):
            block = []
            while cursor >= 0 and lines[cursor].strip().startswith("#"):
                block.insert(0, lines[cursor].strip().lstrip("#").strip())
                cursor -= 1
            # A ruled section title names a group and gives no reason.
            rules = [number for number, line in enumerate(block) if re.fullmatch(r"[-=]{3,}", line)]
            if rules:
                block = block[rules[-1] + 1:]
            return " ".join(line for line in block if line)
        cursor -= 1
    return ""


def sourced_files(path, seen):
    """The file and every project file that it sources, in order."""
    path = Path(path)
    files = [path]
    text = path.read_text()
    for number, command in logical_lines(text):
        match = re.match(r"\s*source\s+(.+?)\s*$", command)
        if not match:
            continue
        argument = match[1]
        if argument.startswith("/"):
            continue
        join = re.fullmatch(r"\[file join (\$constraint_dir|\[file dirname \[info script\]\])((?:\s+[\w.]+)+)\]",
                            argument)
        if not join:
            raise SdcError(f"{path} line {number}: cannot follow 'source {argument}'")
        target = path.parent.joinpath(*join[2].split()).resolve()
        if target not in seen:
            seen.add(target)
            files += sourced_files(target, seen)
    return files


def source_exceptions(path):
    """Every exception of a mode's constraints with its reason."""
    found = []
    for file in sourced_files(path, {Path(path).resolve()}):
        text = file.read_text()
        lines = text.splitlines()
        for number, command in logical_lines(text):
            parsed = parse_exception(command)
            if parsed is None:
                continue
            reason = reason_above(lines, number - 1)
            trailing = re.search(r";\s*#\s*(.+)$", command)
            if trailing:
                reason = (reason + " " + trailing[1].strip()).strip()
            parsed.update(file=str(file), line=number, reason=reason)
            found.append(parsed)
    return found


# ----------------------------------------------------------------------------
# Resolution
# ----------------------------------------------------------------------------

def read_arrivals(path):
    """{clock: arrival} from the writer session: the mean arrival at the
    registers, and the early and late arrival at the reference pin that
    stands for it, in ps from the clock edge."""
    arrivals = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip():
            continue
        match = re.fullmatch(rf"clock (\S+) ({NUMBER}) ({NUMBER}) ({NUMBER}) (\S+)", line.strip())
        if not match:
            raise SdcError(f"{path} line {number}: cannot read '{line}'")
        mean, early, late = float(match[2]), float(match[3]), float(match[4])
        if early > late:
            raise SdcError(f"{path} line {number}: the early arrival {early} is later than the late one {late}")
        arrivals[match[1]] = {"mean": mean, "early": early, "late": late, "pin": match[5]}
    return arrivals


def read_ports(path):
    """{(port, side): (slack or None, credit)} from a session's port file."""
    ports = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        match = re.fullmatch(rf"port (\S+) (setup|hold) ({NUMBER}|-) ({NUMBER})", line.strip())
        if not match:
            raise SdcError(f"{path} line {number}: cannot read '{line}'")
        ports[(match[1], match[2])] = (None if match[3] == "-" else float(match[3]), float(match[4]))
    if not ports:
        raise SdcError(f"{path} lists no port")
    return ports


def resolve_delay(command, arrivals, ports):
    """Port delay lines with the reference pin's arrival folded into the value.

    The timer launches a max input delay from the reference pin's late
    arrival and a min one from its early arrival. It captures an output
    against the early arrival for setup and the late one for hold, less a
    credit for the clock path that the reference pin shares with the
    register at the port. The plain values take the same arrivals and the
    credit of the worst path through the port."""
    if "-reference_pin" not in command:
        return [command]
    match = re.fullmatch(rf"(set_(input|output)_delay) ({NUMBER}) (.*?)\s*-reference_pin \[get_pins \{{([^}}]*)\}}\](.*)",
                         command.strip())
    if not match:
        raise SdcError(f"cannot resolve the reference pin of: {command.strip()}")
    options = match[4] + match[6]
    clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", options)
    if not clock:
        raise SdcError(f"a reference pin without its clock: {command.strip()}")
    if clock[1] not in arrivals:
        raise SdcError(f"no arrival for clock {clock[1]}: {command.strip()}")
    arrival = arrivals[clock[1]]
    if match[5] != arrival["pin"]:
        raise SdcError(f"reference pin {match[5]} is not the one measured for {clock[1]} ({arrival['pin']})")
    names = re.findall(r"\[get_ports \{([^}]*)\}\]", options)
    names = [name for group in names for name in group.split()]
    sides = [side for side in ("max", "min") if re.search(rf"(^|\s)-{side}(\s|$)", options)] or ["max", "min"]
    lines = []
    for side in sides:
        if match[2] == "input":
            value = float(match[3]) + arrival["late" if side == "max" else "early"]
        else:
            check = "setup" if side == "max" else "hold"
            credits = {ports.get((name, check), (None, 0.0))[1] for name in names}
            if len(credits) != 1:
                raise SdcError(f"ports of one output delay have different credits: {command.strip()}")
            credit = credits.pop()
            value = float(match[3]) - (arrival["early"] + credit if side == "max" else arrival["late"] - credit)
        rest = re.sub(r"\s-(max|min)(?=\s|$)", "", options).strip()
        rest = re.sub(r"(-clock \[get_clocks \{[^}]*\}\])", rf"\1 -{side}", rest, count=1)
        lines.append(f"{match[1]} {value:.3f} {rest}")
    return lines


def resolve(written_text, sources, arrivals, ports):
    """Lines of the plain SDC and the number of exceptions carried over."""
    output, carried, faults = [], 0, []
    for _, command in logical_lines(written_text):
        parsed = parse_exception(command)
        if parsed is None:
            output += resolve_delay(command, arrivals, ports)
            continue
        reasons, covered = [], {slot: set() for slot in parsed["slots"]}
        for source in sources:
            if (source["command"], source["flags"], source["values"]) != \
                    (parsed["command"], parsed["flags"], parsed["values"]):
                continue
            if set(source["slots"]) != set(parsed["slots"]):
                continue
            matched = {slot: covers(source["slots"][slot], names) for slot, names in parsed["slots"].items()}
            if any(not names for names in matched.values()):
                continue
            for slot, names in matched.items():
                covered[slot] |= names
            if not source["reason"]:
                faults.append(f"{source['file']} line {source['line']}: {source['command']} has no reason comment")
            elif source["reason"] not in reasons:
                reasons.append(source["reason"])
        flat = " ".join(command.split())
        if any(covered[slot] != names for slot, names in parsed["slots"].items()) or not reasons:
            if not any(flat in fault for fault in faults):
                faults.append(f"no source exception with a reason matches: {flat}")
            continue
        for reason in reasons:
            output += ["# " + line for line in textwrap.wrap(reason, 74)]
        output.append(flat)
        carried += 1
    if faults:
        raise SdcError("\n  ".join(["exceptions without a reason:"] + sorted(set(faults))))
    waveforms = re.findall(r"create_clock .*-waveform \{?\s*(" + NUMBER + ")", written_text)
    if any(float(first) != 0.0 for first in waveforms):
        raise SdcError("a clock whose first edge is not at 0, which the arrivals do not allow for")
    leftovers = [line for line in output if not line.lstrip().startswith("#")
                 and re.search(r"-reference_pin|\$\w|\[expr|^\s*(source|proc|if|foreach)\b", line)]
    if leftovers:
        raise SdcError(f"{len(leftovers)} lines are not plain SDC, first: {leftovers[0]}")
    return output, carried


def command_compare(args):
    source, plain = read_ports(args.source_ports), read_ports(args.plain_ports)
    if set(source) != set(plain):
        raise SdcError(f"the two sessions list different ports: {sorted(set(source) ^ set(plain))[:4]}")
    faults, worst = [], 0.0
    for key in sorted(source):
        before, after = source[key][0], plain[key][0]
        if (before is None) != (after is None):
            faults.append(f"{key[0]} {key[1]}: {before} ps, plain {after} ps")
            continue
        if before is not None:
            worst = max(worst, abs(after - before))
            if abs(after - before) > args.tolerance:
                faults.append(f"{key[0]} {key[1]}: {before:.3f} ps, plain {after:.3f} ps")
    if faults:
        raise SdcError(f"{len(faults)} port slacks differ under the plain constraints, first: " + "; ".join(faults[:4]))
    print(f"handoff_sdc: {len(source)} port slacks agree within {worst:.3f} ps")


def banner(name, description):
    rule = "# " + "=" * 76
    return [rule, f"# {name}    {description}", rule]


def command_resolve(args):
    arrivals = read_arrivals(args.arrivals)
    sources = source_exceptions(args.source)
    lines, carried = resolve(Path(args.written).read_text(), sources, arrivals, read_ports(args.ports))
    header = banner(args.output.name, f"{args.level} constraints, {args.mode} at {args.corner}")
    header += ["", "# Times are in ps and capacitances in fF. Port budgets count from the mean",
               "# clock arrival at the level's registers. The constraints name the register",
               "# clock pin nearest that mean, and the timer takes that pin's late arrival for",
               "# a max input delay and a min output delay, and its early arrival for a min",
               "# input delay and a max output delay. These arrivals are added into every",
               "# input delay and taken from every output delay below (ps):",
               "#",
               f"#   {'clock':<10}{'mean':>10}{'early':>10}{'late':>10}"]
    header += [f"#   {clock:<10}{arrival['mean']:>10.3f}{arrival['early']:>10.3f}{arrival['late']:>10.3f}"
               for clock, arrival in sorted(arrivals.items())]
    header += ["#", "# Output delays also carry the timer's credit for the clock path that the",
               "# reference pin shares with the register at the port, from the worst path",
               "# through the port, so that each port times as with the source constraints."]
    header += ["# Each exception carries the reason of its source constraint above it.", ""]
    args.output.write_text("\n".join(header + lines) + "\n")
    print(f"handoff_sdc: {args.output}: {carried} exceptions with reasons, "
          f"{len(arrivals)} clock arrivals resolved")


# ----------------------------------------------------------------------------
# Views constraints
# ----------------------------------------------------------------------------

def strip_driving_cells(text):
    """The text without its set_driving_cell commands, and their count."""
    kept, removed = [], 0
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        if re.match(r"\s*set_driving_cell\b", line):
            removed += 1
            while lines[index].rstrip().endswith("\\"):
                index += 1
            index += 1
            continue
        kept.append(line)
        index += 1
    if any(re.search(r"\bset_driving_cell\b", line) and not line.lstrip().startswith("#") for line in kept):
        raise SdcError("a set_driving_cell command is left that does not start its line")
    return "\n".join(kept) + "\n", removed


def command_strip(args):
    total = 0
    for path in args.files:
        path = Path(path)
        text, removed = strip_driving_cells(path.read_text())
        target = args.output / path.parent.name / path.name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
        total += removed
        print(f"handoff_sdc: {target}: {removed} set_driving_cell commands left out")
    if args.list:
        args.list.write_text("".join(f"{args.output / Path(path).parent.name / Path(path).name}\n"
                                     for path in args.files))
    print(f"handoff_sdc: {len(args.files)} files, {total} set_driving_cell commands left out")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    strip = commands.add_parser("strip", help="copy constraint files without set_driving_cell")
    strip.add_argument("files", nargs="+")
    strip.add_argument("--output", type=Path, required=True, help="folder; each file goes to OUTPUT/PARENT/NAME")
    strip.add_argument("--list", type=Path, help="file that lists the copies")

    plain = commands.add_parser("resolve", help="write a plain SDC from the timer's")
    plain.add_argument("written", help="SDC written by the timer")
    plain.add_argument("--arrivals", required=True, help="mean clock arrivals of the writer session")
    plain.add_argument("--source", required=True, help="the mode's source SDC")
    plain.add_argument("--level", required=True)
    plain.add_argument("--mode", required=True)
    plain.add_argument("--corner", required=True)
    plain.add_argument("--ports", required=True, help="port slacks and credits of the writer session")
    plain.add_argument("--output", type=Path, required=True)

    compare = commands.add_parser("compare", help="hold the plain SDC's port slacks to the source's")
    compare.add_argument("source_ports")
    compare.add_argument("plain_ports")
    compare.add_argument("--tolerance", type=float, default=0.05, help="ps")

    args = parser.parse_args()
    try:
        {"strip": command_strip, "resolve": command_resolve, "compare": command_compare}[args.command](args)
    except (SdcError, OSError) as error:
        print(f"handoff_sdc: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
