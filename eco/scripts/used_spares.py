#!/usr/bin/env python3
# ============================================================================
# used_spares.py    spares of the netlist patch and of repair
# ============================================================================
"""Write the ECO's table of used spares: the netlist patch's, then each
spare that the layout's repair joined, with its nets read from the final
DEF. Exits 1 when a repair line cannot be read or its spare is not in the
DEF."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch-table", required=True, help="used spares of the netlist patch, TSV")
    parser.add_argument("--check", required=True, help="report of the layout's check stage")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the ECO top")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.patch_table) as handle:
        lines = handle.read().splitlines()
    header = lines[0].split("\t")
    if header[:3] != ["spare", "island", "cell"] or "nets" not in header:
        sys.exit(f"used_spares: {args.patch_table} has no table header")

    repairs = []
    with open(args.check) as handle:
        for line in handle:
            if line.startswith("repair round") and not re.match(r"repair round \d+ routed ", line):
                match = re.match(r"repair round (\d+)\s+(\S+)\s+(spare_\S+(?:\s+spare_\S+)*)$", line.rstrip())
                if not match:
                    sys.exit(f"used_spares: {args.check}: line not understood: {line.rstrip()}")
                for spare in match.group(3).split():
                    repairs.append((spare, f"repair {match.group(2)}"))

    wanted = {spare for spare, _ in repairs}
    masters, nets = {}, {spare: {} for spare in wanted}
    section = None
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
                net = None
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match and match.group(1) in wanted:
                    masters[match.group(1)] = match.group(2)
            elif section == "NETS":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    net = match.group(1).replace("\\", "")
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    if instance in wanted:
                        nets[instance][pin] = net
    # A repair buffer takes over every load of the net that it drives again,
    # so the patch's inputs on that net move to the buffer's output.
    outputs = ("Y", "QN")
    moved = {}
    for spare, role in repairs:
        net = role.split(" ", 1)[1]
        driven = [value for pin, value in nets.get(spare, {}).items() if pin in outputs]
        if nets.get(spare, {}).get("A") != net or len(driven) != 1:
            sys.exit(f"used_spares: {spare} does not buffer {net} in {args.def_file}")
        moved[net] = driven[0]
    patch_rows = []
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        pins = dict(item.split("=", 1) for item in row["nets"].split(","))
        pins = {pin: moved.get(net, net) if pin not in outputs else net for pin, net in pins.items()}
        row["nets"] = ",".join(f"{pin}={net}" for pin, net in pins.items())
        patch_rows.append("\t".join(row[column] for column in header))
    lines = lines[:1] + patch_rows

    rows = []
    for spare, role in repairs:
        if spare not in masters:
            sys.exit(f"used_spares: repair spare {spare} is not in {args.def_file}")
        island = re.match(r"spare_(\d+)_", spare)
        if not island or not nets[spare]:
            sys.exit(f"used_spares: {spare} is no joined spare")
        row = dict.fromkeys(header, "-")
        row.update(spare=spare, island=island.group(1), cell=masters[spare], role=role,
                   nets=",".join(f"{pin}={net}" for pin, net in sorted(nets[spare].items())))
        rows.append("\t".join(row[column] for column in header))
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines + rows) + "\n")
    print(f"used_spares: {len(lines) - 1} spares of the patch and {len(rows)} of repair")


if __name__ == "__main__":
    main()
