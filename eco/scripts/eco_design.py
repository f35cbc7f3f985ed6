#!/usr/bin/env python3
# ============================================================================
# eco_design.py    design description of the patched copy
# ============================================================================
"""Write the design description of the ECO: the release's, with the RTL,
testbench and model taken from the patched copy of the tree."""

import argparse
import json
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of the release")
    parser.add_argument("--tree", required=True, help="patched copy, relative to the root")
    parser.add_argument("--data", action="append", default=[], help="case folder of the copy")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def patched(path):
        copy = os.path.join(args.tree, path)
        if not os.path.isfile(copy):
            sys.exit(f"eco_design: {copy} is missing")
        return copy

    design["files"] = [patched(path) for path in design["files"]]
    design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
    design["model"] = patched(design["model"])

    # The testbench reads a case from tests/ of the root, so every run
    # names the patched copy's case folder.
    plusargs = []
    for text in design["bench"]["plusargs"]:
        if "+cases=" in text:
            text = re.sub(r"\+cases=(\S+)", lambda m: f"+cases=../{args.tree}/tests/{m.group(1)}", text)
        else:
            text += f" +cases=../{args.tree}/tests/cases"
        plusargs.append(text)
    design["bench"]["plusargs"] = plusargs
    for index, folder in enumerate(design["bench"]["data"]):
        if not os.path.isdir(os.path.join(args.tree, folder)):
            sys.exit(f"eco_design: {os.path.join(args.tree, folder)} is missing")
        design["bench"]["data"][index] = os.path.join(args.tree, folder)
    for folder in args.data:
        if not os.path.isdir(os.path.join(args.tree, folder)):
            sys.exit(f"eco_design: {os.path.join(args.tree, folder)} is missing")
        design["bench"]["data"].append(os.path.join(args.tree, folder))

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
