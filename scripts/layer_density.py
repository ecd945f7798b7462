#!/usr/bin/env python3
"""Print the share of the outline that Activ, GatPoly and Metal1 cover in a GDS."""

import argparse
import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Metal1": (8, 0)}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
outline = top.bbox()
area = outline.width() * outline.height() * layout.dbu ** 2
if area <= 0:
    sys.exit(f"{args.gds}: empty outline")
for name, (layer, datatype) in LAYERS.items():
    index = layout.find_layer(layer, datatype)
    if index is None:
        sys.exit(f"{args.gds}: no layer {name} ({layer}/{datatype})")
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    print(f"{name:8} {region.area() * layout.dbu ** 2 / area * 100:5.1f}% of the outline")
