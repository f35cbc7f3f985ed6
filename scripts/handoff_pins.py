#!/usr/bin/env python3
# ============================================================================
# handoff_pins.py    pin order files of the partition and the top
# ============================================================================
"""Write the pin order of each level from the pins of its routed database.

Every placed partition in the top must have each pin where the partition's
file puts it for the instance's orientation.
"""

import argparse
import sys
from pathlib import Path

SIDES = ("north", "east", "south", "west")
MIRRORED = {"north": "north", "south": "south", "east": "west", "west": "east"}
TOLERANCE = 0.0005


class PinError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_dump(path):
    """Die, ports, block instances and their pins from the pin session."""
    die, ports, instances, pins = None, [], {}, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        fields = line.split("\t") if "\t" in line else line.split()
        where = f"{path} line {number}"
        try:
            if fields[0] == "die" and len(fields) == 5:
                die = tuple(float(value) for value in fields[1:])
            elif fields[0] == "port" and len(fields) == 8:
                ports.append({"name": fields[1], "direction": fields[2], "layer": fields[3],
                              "box": tuple(float(value) for value in fields[4:])})
            elif fields[0] == "instance" and len(fields) == 10:
                instances[fields[1]] = {"master": fields[2], "orient": fields[3],
                                        "box": tuple(float(value) for value in fields[6:])}
            elif fields[0] == "pin" and len(fields) == 8:
                pins.setdefault(fields[1], {})[fields[2]] = {
                    "layers": fields[3].split(","), "box": tuple(float(value) for value in fields[4:])}
            else:
                raise PinError(f"{where}: cannot read '{line}'")
        except ValueError:
            raise PinError(f"{where}: cannot read '{line}'") from None
    if die is None:
        raise PinError(f"{path}: no die line")
    if not ports:
        raise PinError(f"{path}: no port")
    return die, ports, instances, pins


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def side_of(box, die):
    """The die edge that a pin shape touches."""
    touching = [side for side, touches in (
        ("west", abs(box[0] - die[0]) < TOLERANCE), ("east", abs(box[2] - die[2]) < TOLERANCE),
        ("south", abs(box[1] - die[1]) < TOLERANCE), ("north", abs(box[3] - die[3]) < TOLERANCE)) if touches]
    if len(touching) != 1:
        raise PinError(f"a pin shape at {box} touches {len(touching)} die edges")
    return touching[0]


def along(box, side):
    """Centre of a shape along its edge: x on north and south, y on east and west."""
    if side in ("north", "south"):
        return (box[0] + box[2]) / 2
    return (box[1] + box[3]) / 2


def mirror(box, die):
    """A shape mirrored about the y axis and moved back into the die."""
    return (die[0] + die[2] - box[2], box[1], die[0] + die[2] - box[0], box[3])


def place(box, orient, die, corner):
    """A partition shape in the top, for an instance whose lower left corner
    lies at corner."""
    if orient == "MY":
        box = mirror(box, die)
    elif orient != "R0":
        raise PinError(f"orientation {orient} is neither R0 nor MY")
    return (corner[0] + box[0] - die[0], corner[1] + box[1] - die[1],
            corner[0] + box[2] - die[0], corner[1] + box[3] - die[1])


def ranked(rows, side_key, position_key, order_key):
    """Number the pins of each edge from its west or south end."""
    for side in SIDES:
        on_side = sorted((row for row in rows if row[side_key] == side), key=lambda row: row[position_key])
        for order, row in enumerate(on_side, start=1):
            row[order_key] = order


def pin_rows(die, ports, mirrored):
    rows, seen = [], set()
    for port in ports:
        if port["name"] in seen:
            raise PinError(f"port {port['name']} has more than one pin shape")
        seen.add(port["name"])
        side = side_of(port["box"], die)
        row = {"port": port["name"], "direction": port["direction"], "layer": port["layer"],
               "side": side, "position": along(port["box"], side) - (die[0] if side in ("north", "south") else die[1])}
        if mirrored:
            box = mirror(port["box"], die)
            row["side_my"] = MIRRORED[side]
            row["position_my"] = along(box, row["side_my"]) - (die[0] if side in ("north", "south") else die[1])
        rows.append(row)
    ranked(rows, "side", "position", "order")
    if mirrored:
        ranked(rows, "side_my", "position_my", "order_my")
    return rows


# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

def check_instances(die, ports, instances, pins, master):
    """Placement table of each instance of the partition in the top."""
    placed = [(name, instance) for name, instance in sorted(instances.items()) if instance["master"] == master]
    if not placed:
        raise PinError(f"the top has no instance of {master}")
    width, height = die[2] - die[0], die[3] - die[1]
    rows, faults = [], []
    for name, instance in placed:
        box = instance["box"]
        if abs(box[2] - box[0] - width) > TOLERANCE or abs(box[3] - box[1] - height) > TOLERANCE:
            faults.append(f"{name} is {box[2] - box[0]:.3f} by {box[3] - box[1]:.3f} um, the partition "
                          f"{width:.3f} by {height:.3f} um")
            continue
        worst, matched = 0.0, 0
        for port in ports:
            seen = pins.get(name, {}).get(port["name"])
            if seen is None:
                faults.append(f"{name} has no pin {port['name']}")
                continue
            expected = place(port["box"], instance["orient"], die, box[:2])
            offset = max(abs(a - b) for a, b in zip(expected, seen["box"]))
            worst = max(worst, offset)
            if offset > TOLERANCE or port["layer"] not in seen["layers"]:
                faults.append(f"{name}/{port['name']} lies at {seen['box']} on {','.join(seen['layers'])}, "
                              f"the pin order puts it at {tuple(round(v, 4) for v in expected)} on {port['layer']}")
                continue
            matched += 1
        extra = sorted(set(pins.get(name, {})) - {port["name"] for port in ports})
        if extra:
            faults.append(f"{name} has pins that the partition lacks: {', '.join(extra[:5])}")
        rows.append((name, instance["orient"], box[0], box[1], len(ports), matched, worst))
    if faults:
        raise PinError(f"{len(faults)} faults in the placed partitions, first: " + "; ".join(faults[:3]))
    return rows


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

def write_partition(path, level, die, rows):
    lines = [f"# {level} signal pins in R0 and mirrored about the y axis (MY)",
             f"# outline {die[2] - die[0]:.3f} um by {die[3] - die[1]:.3f} um; positions are pin centres in um",
             "# from the west end of the north and south edges and from the south end of",
             "# the east and west edges; order counts along the edge in the same sense",
             "\t".join(["port", "direction", "layer", "side_r0", "position_r0_um", "order_r0",
                        "side_my", "position_my_um", "order_my"])]
    for row in sorted(rows, key=lambda row: (SIDES.index(row["side"]), row["position"])):
        lines.append("\t".join([row["port"], row["direction"], row["layer"], row["side"],
                                f"{row['position']:.3f}", str(row["order"]), row["side_my"],
                                f"{row['position_my']:.3f}", str(row["order_my"])]))
    Path(path).write_text("\n".join(lines) + "\n")


def write_top(path, level, die, rows):
    lines = [f"# {level} signal pins by edge",
             f"# die {die[2] - die[0]:.3f} um by {die[3] - die[1]:.3f} um; positions are pin centres in um",
             "# from the west end of the north and south edges and from the south end of",
             "# the east and west edges",
             "\t".join(["port", "direction", "layer", "side", "position_um", "order"])]
    for row in sorted(rows, key=lambda row: (SIDES.index(row["side"]), row["position"])):
        lines.append("\t".join([row["port"], row["direction"], row["layer"], row["side"],
                                f"{row['position']:.3f}", str(row["order"])]))
    Path(path).write_text("\n".join(lines) + "\n")


def write_placed(path, master, rows):
    lines = [f"# every placed {master} against the pin order of its orientation",
             "\t".join(["instance", "orientation", "x_um", "y_um", "pins", "pins_in_place", "worst_offset_um"])]
    lines += ["\t".join([name, orient, f"{x:.3f}", f"{y:.3f}", str(count), str(matched), f"{worst:.4f}"])
              for name, orient, x, y, count, matched, worst in rows]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--partition", required=True, type=Path, help="pin dump of the partition")
    parser.add_argument("--top", required=True, type=Path, help="pin dump of the top")
    parser.add_argument("--partition-name", default="prd_corr")
    parser.add_argument("--top-name", default="corinna_prd")
    parser.add_argument("--output", required=True, type=Path, help="folder of the pin files")
    args = parser.parse_args()

    try:
        die, ports, _, _ = read_dump(args.partition)
        top_die, top_ports, instances, pins = read_dump(args.top)
        partition_rows = pin_rows(die, ports, mirrored=True)
        top_rows = pin_rows(top_die, top_ports, mirrored=False)
        placed = check_instances(die, ports, instances, pins, args.partition_name)
    except (PinError, OSError) as error:
        print(f"handoff_pins: {error}", file=sys.stderr)
        return 1

    args.output.mkdir(parents=True, exist_ok=True)
    write_partition(args.output / f"{args.partition_name}_pins.tsv", args.partition_name, die, partition_rows)
    write_top(args.output / f"{args.top_name}_pins.tsv", args.top_name, top_die, top_rows)
    write_placed(args.output / f"{args.partition_name}_placed.tsv", args.partition_name, placed)
    for level, rows in ((args.partition_name, partition_rows), (args.top_name, top_rows)):
        counts = ", ".join(f"{side} {sum(row['side'] == side for row in rows)}" for side in SIDES)
        print(f"handoff_pins: {level}: {len(rows)} pins ({counts})")
    for name, orient, _, _, count, matched, worst in placed:
        print(f"handoff_pins: {name} ({orient}): {matched} of {count} pins in place, worst offset {worst:.4f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
