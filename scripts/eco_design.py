#!/usr/bin/env python3
"""Point a patched copy's design description at the copy's own files."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design.json of the patched copy, rewritten in place")
parser.add_argument("--copy", required=True, help="the copy's folder, relative to the project root")
parser.add_argument("--folders", nargs="+", default=["rtl", "tb", "tests", "model"])
parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                    help="another period (and target) for a clock of the copy, such as clk_core=6.25")
parser.add_argument("--sdc", nargs="+", help="the layout flow's constraints of the copy")
args = parser.parse_args()

prefixes = tuple(folder + "/" for folder in args.folders)


def move(value):
    if isinstance(value, dict):
        return {key: move(item) for key, item in value.items()}
    if isinstance(value, list):
        return [move(item) for item in value]
    if isinstance(value, str) and value.startswith(prefixes):
        return f"{args.copy}/{value}"
    return value


design = json.load(open(args.design))
moved = move(design)
if moved == design:
    raise SystemExit(f"{args.design}: no path moved")
for setting in args.clock:
    port, _, period = setting.partition("=")
    clocks = [clock for clock in moved["clocks"] if clock["port"] == port]
    if len(clocks) != 1 or clocks[0]["period_ns"] is None:
        raise SystemExit(f"{args.design}: no clock with a period on port {port}")
    clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
if args.sdc:
    moved["flow"]["sdc"] = args.sdc
with open(args.design, "w") as out:
    json.dump(moved, out, indent=2)
    out.write("\n")
