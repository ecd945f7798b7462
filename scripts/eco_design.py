#!/usr/bin/env python3
"""Point a patched copy's design description at the copy's own files."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design.json of the patched copy, rewritten in place")
parser.add_argument("--copy", required=True, help="the copy's folder, relative to the project root")
parser.add_argument("--folders", nargs="+", default=["rtl", "tb", "tests", "model"])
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
with open(args.design, "w") as out:
    json.dump(moved, out, indent=2)
    out.write("\n")
