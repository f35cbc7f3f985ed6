#!/usr/bin/env python3
# ============================================================================
# partition_power.py    top's partition power against the partition's run
# ============================================================================
"""Compare the power that the top's sign-off configuration states for each
partition with the power that the partition's last whole sign-off run
measured. The top's IR analysis loads every partition with the stated
figure, so a figure below the measured one understates the drop.

Exit status: 0 when the stated figure is at least the measured one, 1 when
it is lower, 2 when an input cannot be read.
"""

import argparse
import json
import sys
import tomllib
from pathlib import Path


class PowerError(Exception):
    pass


def stated_mw(config, block):
    try:
        with open(config, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise PowerError(f"{config}: {error}")
    try:
        value = data["power"]["macro_mw"][block]
    except KeyError:
        raise PowerError(f"{config}: no [power] macro_mw entry for {block}")
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise PowerError(f"{config}: macro_mw of {block} is not a number")
    return float(value)


def measured_mw(report):
    try:
        data = json.loads(Path(report).read_text())
    except (OSError, ValueError) as error:
        raise PowerError(f"{report}: {error}")
    if data.get("verdict") is None:
        raise PowerError(f"{report}: no verdict, so no finished run")
    figures = data.get("figures") or {}
    value = figures.get("power_mw")
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise PowerError(f"{report}: no power_mw figure")
    if data.get("not_run"):
        raise PowerError(f"{report}: not a whole run, {len(data['not_run'])} checks left out")
    return float(value), data.get("verdict")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True, help="top sign-off configuration")
    parser.add_argument("--block", required=True, help="partition name in [power] macro_mw")
    parser.add_argument("--report", required=True, help="report.json of the partition's whole run")
    args = parser.parse_args(argv)

    try:
        stated = stated_mw(args.config, args.block)
        measured, verdict = measured_mw(args.report)
    except PowerError as error:
        print(f"ERROR {error}")
        return 2

    state = "PASS" if stated >= measured else "FAIL"
    print(f"{state}  {args.block}: top states {stated:.2f} mW, partition run measured "
          f"{measured:.2f} mW ({verdict})")
    return 0 if state == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
