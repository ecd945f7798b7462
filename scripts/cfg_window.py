#!/usr/bin/env python3
"""Verdict on the slack between clk_cfg and clk_core over the chip's window of clk_cfg arrival."""

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("table", help="the timer's table: from, to, slack, startpoint, endpoint")
parser.add_argument("--check", choices=["hold", "setup"], default="hold")
parser.add_argument("--window", nargs=2, type=float, metavar=("EARLY", "LATE"), help="for the summary line")
args = parser.parse_args()


def fail(message):
    print(f"cfg window FAIL {message}")
    sys.exit(1)


try:
    lines = [line.rstrip("\n").split("\t") for line in open(args.table) if line.strip()]
except OSError as error:
    fail(f"{args.table}: {error.strerror}")
directions = {}
for number, fields in enumerate(lines, 1):
    if len(fields) != 5:
        fail(f"{args.table} line {number}: {len(fields)} fields, not 5")
    source, target, slack, start, end = fields
    if slack == "-":
        fail(f"no timed path from {source} to {target}")
    try:
        directions[(source, target)] = (float(slack), start, end)
    except ValueError:
        fail(f"{args.table} line {number}: '{slack}' is not a number")
wanted = {("clk_cfg", "clk_core"), ("clk_core", "clk_cfg")}
if set(directions) != wanted:
    fail(f"{args.table}: directions {sorted(directions)}, wanted both between clk_cfg and clk_core")
worst = min(directions.items(), key=lambda item: item[1][0])
(source, target), (slack, start, end) = worst
window = f"clk_cfg {args.window[0]} ns early to {args.window[1]} ns late" if args.window else "the window"
summary = f"worst {args.check} {slack:+.4f} ns from {source} to {target} ({start} to {end}) over {window}"
if slack < 0:
    fail(summary)
print(f"cfg window PASS {summary}")
