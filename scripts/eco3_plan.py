#!/usr/bin/env python3
"""Table of the spares that a metal-only patch uses: group, function, driven net and reach."""

import argparse
import json
import re
import sys

from eco_cones import Netlist, read_directions
from spare_plan import Design, Failure, read_lef

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the patched layout")
parser.add_argument("--netlist", required=True, help="final netlist of the patched layout")
parser.add_argument("--used", required=True, help="used spares, one a line")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--json")
args = parser.parse_args()

try:
    design = Design(args.def_file, read_lef(args.lef))
except Failure as failure:
    sys.exit(f"plan FAIL: {failure}")
netlist = Netlist(args.netlist, read_directions(args.lef))
used = [line.strip() for line in open(args.used) if line.strip()]
if not used:
    sys.exit("plan FAIL: no used spares")
centres = {component[0]: design.centre(component) for component in design.components}

rows = []
for name in used:
    if name not in netlist.cells or name not in centres:
        sys.exit(f"plan FAIL: no spare {name}")
    master, pins = netlist.cells[name]
    outputs = [net for pin, net in pins.items() if netlist.drivers.get(net) == ("cell", name, pin)]
    # every other cell on the spare's nets
    joined = set()
    for net in pins.values():
        ends = list(netlist.loads.get(net, []))
        if net in netlist.drivers:
            ends.append(netlist.drivers[net])
        joined |= {cell for kind, cell, _ in ends if kind == "cell" and cell != name}
    x, y = centres[name]
    distances = sorted((abs(centres[cell][0] - x) + abs(centres[cell][1] - y), cell) for cell in joined)
    if not distances:
        sys.exit(f"plan FAIL: {name} joins no cell")
    group = re.match(r"(spare_g\d+)_", name).group(1)
    rows.append({"spare": name, "group": group, "cell": master, "drives": outputs[0] if outputs else "",
                 "nearest_um": round(design.um(distances[0][0]), 1), "nearest": distances[0][1],
                 "farthest_um": round(design.um(distances[-1][0]), 1), "farthest": distances[-1][1]})

for row in rows:
    print(f"{row['spare']:24s} {row['cell']:16s} drives {row['drives']:28s} "
          f"{row['nearest_um']:7.1f} um to {row['nearest']}, {row['farthest_um']:7.1f} um to {row['farthest']}")
print(f"plan: {len(rows)} spares in {len({row['group'] for row in rows})} groups, "
      f"farthest cell joined {max(row['farthest_um'] for row in rows):.1f} um away")
if args.json:
    json.dump(rows, open(args.json, "w"), indent=1)
