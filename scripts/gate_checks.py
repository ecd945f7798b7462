#!/usr/bin/env python3
"""Verdict on the clock gating check tables of flow/gate_checks.tcl."""
import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="mode_corner.tsv from flow/gate_checks.tcl")
    parser.add_argument("--expect", type=int, default=0, help="gates each table must hold (0: any, at least one)")
    args = parser.parse_args()

    failed = False
    for table in map(Path, args.tables):
        rows = [line.split("\t") for line in table.read_text().splitlines() if line.strip()]
        bad = [row for row in rows if len(row) != 4]
        if bad:
            print(f"gates FAIL {table.name}: unparsed line {bad[0]}")
            failed = True
            continue
        untimed = [row[0] for row in rows if row[1] == "-"]
        slacks = [(float(row[1]), row[0], row[2]) for row in rows if row[1] != "-"]
        count = len(rows)
        if count == 0 or (args.expect and count != args.expect):
            print(f"gates FAIL {table.name}: {count} gates")
            failed = True
            continue
        worst = min(slacks) if slacks else None
        negative = [entry for entry in slacks if entry[0] < 0]
        verdict = "FAIL" if untimed or negative else "PASS"
        failed |= verdict == "FAIL"
        line = f"gates {verdict} {table.stem}: {count} gates"
        if worst:
            line += f", worst {worst[0]:+.3f} ns at {worst[1]} from {worst[2]}"
        if untimed:
            line += f", untimed: {' '.join(untimed[:5])}"
        if negative:
            line += f", {len(negative)} negative"
        print(line)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
