#!/usr/bin/env python3
"""Splice the wiring of some nets from one DEF into another of the same design."""

import argparse
import re
import sys


def sections(path):
    """The file's lines, and the statements of its NETS section by net name."""
    lines = open(path).read().split("\n")
    start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    nets = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            current = line.split()[1]
            nets[current] = []
            order.append(current)
        if current is None:
            raise SystemExit(f"{path}: unparsed line in NETS: {line[:80]}")
        nets[current].append(line)
    return lines, start, end, nets, order


def vias(lines):
    names = set()
    inside = False
    for line in lines:
        if re.match(r"VIAS \d+ ;", line):
            inside = True
        elif line.startswith("END VIAS"):
            inside = False
        elif inside and line.lstrip().startswith("- "):
            names.add(line.split()[1])
    return names


def pins(statement):
    text = " ".join(statement)
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="DEF that takes the wiring")
parser.add_argument("--routed", required=True, help="DEF whose wiring of the nets is taken")
parser.add_argument("--nets", required=True, help="file with one net name a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()

base_lines, start, end, base_nets, order = sections(args.base)
routed_lines, _, _, routed_nets, _ = sections(args.routed)
extra_vias = vias(routed_lines) - vias(base_lines)
if extra_vias:
    raise SystemExit(f"vias of the routed DEF that the base lacks: {sorted(extra_vias)[:5]}")

wanted = [line.strip() for line in open(args.nets) if line.strip()]
if not wanted:
    raise SystemExit(f"{args.nets}: no nets")
faults = 0
for name in wanted:
    key = name.replace("\\", "") if name not in base_nets else name
    matches = [n for n in base_nets if n.replace("\\", "") == name.replace("\\", "")]
    if len(matches) != 1 or matches[0] not in routed_nets:
        print(f"net {name} is not in both files once")
        faults += 1
        continue
    key = matches[0]
    if pins(base_nets[key]) != pins(routed_nets[key]):
        print(f"net {name} has other pins in the routed DEF")
        faults += 1
        continue
    if "ROUTED" not in " ".join(routed_nets[key]):
        print(f"net {name} has no wiring in the routed DEF")
        faults += 1
        continue
    if "ROUTED" in " ".join(base_nets[key]):
        print(f"net {name} still has wiring in the base DEF")
        faults += 1
        continue
    base_nets[key] = routed_nets[key]
if faults:
    sys.exit(f"splice FAIL: {faults} nets")

body = [line for name in order for line in base_nets[name]]
with open(args.out, "w") as out:
    out.write("\n".join(base_lines[:start + 1] + body + base_lines[end:]))
print(f"splice: wiring of {len(wanted)} nets taken into {args.out}")
