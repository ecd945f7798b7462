#!/usr/bin/env python3
"""Compare two GDS files layer by layer and check that only the listed layers differ."""

import argparse
import collections
import json
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    print(f"mask_diff: error: {message}", file=sys.stderr)
    sys.exit(2)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("before", help="GDS of the released layout")
parser.add_argument("after", help="GDS of the new layout")
parser.add_argument("--top", help="top cell in both files, if either has more than one")
parser.add_argument("--may-differ", nargs="*", default=[], metavar="LAYER",
                    help="layers allowed to differ: a name (Metal1, all its datatypes), a name with purpose "
                         "(Metal1.pin), a layer number (8) or layer/datatype (8/2)")
parser.add_argument("--layer-props", help="layer properties that name the layers "
                                          "(default: the kit's sg13g2.lyp under PDK_ROOT)")
parser.add_argument("--json", help="write a summary of the comparison to this file")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=100.0, help="tile edge in um")
args = parser.parse_args()
if args.threads < 1 or args.tile <= 0:
    fail("--threads and --tile must be positive")
started = time.time()

# layer names
props_path = args.layer_props
if not props_path:
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set, so the layer names can't be found (give --layer-props)")
    props_path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
try:
    props_root = ElementTree.parse(props_path).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"can't read the layer properties: {error}")

full_names = {}
base_names = {}
for element in props_root.iter("properties"):
    name = element.findtext("name") or ""
    source = re.match(r"\s*(\d+)/(\d+)", element.findtext("source") or "")
    if not source or not name:
        continue
    layer, datatype = int(source.group(1)), int(source.group(2))
    full_names.setdefault((layer, datatype), name)
    base_names.setdefault(name.split(".")[0], layer)
if not full_names:
    fail(f"{props_path}: no layer names found")
layer_bases = {number: name for name, number in base_names.items()}


def layer_name(layer, datatype):
    if (layer, datatype) in full_names:
        return full_names[(layer, datatype)]
    if layer in layer_bases:
        return f"{layer_bases[layer]}.{datatype}"
    return "unnamed"


# allowed layers
allowed = set()
for word in args.may_differ:
    numbers = re.fullmatch(r"(\d+)(?:/(\d+))?", word)
    if numbers:
        allowed.add((int(numbers.group(1)), int(numbers.group(2)) if numbers.group(2) else None))
    elif word in base_names:
        allowed.add((base_names[word], None))
    elif word in full_names.values():
        allowed.update(key for key, name in full_names.items() if name == word)
    else:
        hint = [name for name in base_names if name.lower() == word.split(".")[0].lower()]
        fail(f"unknown layer {word!r}" + (f" (did you mean {hint[0]}?)" if hint else ""))


def is_allowed(layer, datatype):
    return (layer, None) in allowed or (layer, datatype) in allowed


def open_gds(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: can't read: {error}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"{path}: no cell {args.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path}: {len(tops)} top cells ({' '.join(cell.name for cell in tops)}), choose one with --top")
        top = tops[0]
    return layout, top


# each file goes into its own layout, so equal cell names never meet
before, before_top = open_gds(args.before)
after, after_top = open_gds(args.after)
if abs(before.dbu - after.dbu) > 1e-12:
    fail(f"database units differ ({before.dbu} and {after.dbu} um)")
dbu = before.dbu


def placed_counts(layout, top):
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if counts[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += counts[index] * instance.cell_inst.size()
    return counts


def flat_shape_count(layout, counts, index):
    return sum(times * layout.cell(cell).shapes(index).size() for cell, times in counts.items() if times)


def flat_texts(layout, top, index, counts):
    texts = collections.Counter()
    if index is None:
        return texts
    # a flat pass over a layer without texts still walks every shape, so look at the cells first
    if any(next(iter(layout.cell(cell).shapes(index).each(db.Shapes.STexts)), None) is not None
           for cell, times in counts.items() if times):
        for text in db.Texts(top.begin_shapes_rec(index)).each():
            texts[(text.string, text.x, text.y)] += 1
    return texts


class Sum(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.value += obj


class Extent(db.TileOutputReceiver):
    def __init__(self):
        self.box = db.Box()

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.box += obj


def geometry(layout, top, index):
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.SRegions
    return shapes


def compare_layer(name, before_index, after_index):
    processor = db.TilingProcessor()
    processor.input("a", geometry(before, before_top, before_index))
    processor.input("b", geometry(after, after_top, after_index))
    processor.dbu = dbu
    processor.tile_size(args.tile, args.tile)
    processor.threads = args.threads
    area_before, area_after, area_xor, extent = Sum(), Sum(), Sum(), Extent()
    processor.output("area_a", area_before)
    processor.output("area_b", area_after)
    processor.output("area_x", area_xor)
    processor.output("extent", extent)
    # a layout smaller than one tile is processed whole, with no _tile
    processor.queue("var x = _tile ? (a ^ b) & _tile : a ^ b; var box = _tile ? _tile.bbox : a.bbox + b.bbox; "
                    "_output(area_a, a.area(box)); _output(area_b, b.area(box)); _output(area_x, x.area); "
                    "_output(extent, x.bbox)")
    try:
        processor.execute("layer XOR")
    except RuntimeError as error:
        fail(f"XOR of {name} failed: {error}")
    return area_before.value, area_after.value, area_xor.value, extent.box


# layers of either file
indexes = {}
for side, layout in ((0, before), (1, after)):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes.setdefault((info.layer, info.datatype), [None, None])[side] = index
before_counts = placed_counts(before, before_top)
after_counts = placed_counts(after, after_top)

rows = []
text_rows = []
for (layer, datatype), (before_index, after_index) in sorted(indexes.items()):
    name = layer_name(layer, datatype)
    texts = (flat_texts(before, before_top, before_index, before_counts),
             flat_texts(after, after_top, after_index, after_counts))
    shapes = [0, 0]
    for side, layout, counts, index in ((0, before, before_counts, before_index), (1, after, after_counts, after_index)):
        if index is not None:
            shapes[side] = flat_shape_count(layout, counts, index) - sum(texts[side].values())
    if any(texts):
        text_rows.append({"name": name, "layer": layer, "datatype": datatype,
                          "texts": [sum(texts[0].values()), sum(texts[1].values())],
                          "only_before": sum((texts[0] - texts[1]).values()),
                          "only_after": sum((texts[1] - texts[0]).values())})
    if not any(shapes):
        continue
    area_before, area_after, area_xor, extent = compare_layer(name, before_index, after_index)
    rows.append({"name": name, "layer": layer, "datatype": datatype, "shapes": shapes,
                 "area_um2": [area_before * dbu * dbu, area_after * dbu * dbu],
                 "xor_area_um2": area_xor * dbu * dbu, "differs": area_xor > 0,
                 "xor_extent_um": [extent.left * dbu, extent.bottom * dbu, extent.right * dbu, extent.top * dbu]
                 if area_xor > 0 else None,
                 "allowed": is_allowed(layer, datatype)})

# a comparison without geometry on both sides proves nothing
for side, path in ((0, args.before), (1, args.after)):
    if not any(row["shapes"][side] for row in rows):
        fail(f"{path}: no mask geometry under the top cell, nothing to compare")

differing = [row for row in rows if row["differs"]]
refused = [row for row in differing if not row["allowed"]]
seconds = time.time() - started

# report
print(f"before  {args.before} (top {before_top.name})")
print(f"after   {args.after} (top {after_top.name})")
allowed_words = []
for layer, datatype in sorted(allowed, key=lambda item: (item[0], item[1] is not None, item[1] or 0)):
    if datatype is None:
        allowed_words.append(f"{layer_bases.get(layer, 'unnamed')} {layer}/*")
    else:
        allowed_words.append(f"{layer_name(layer, datatype)} {layer}/{datatype}")
print(f"may differ: {', '.join(allowed_words) if allowed_words else 'none'}")
print()
print("Geometry of the flattened top cell, merged, areas in um2")
print(f"{'layer':<20} {'gds':>7} {'shapes before':>14} {'shapes after':>14} {'area before':>17} {'area after':>17} "
      f"{'XOR area':>17}  result")
for row in rows:
    if not row["differs"]:
        result = "same" if row["shapes"][0] == row["shapes"][1] else "same, shape counts differ"
    elif row["allowed"]:
        result = "differs, allowed"
    else:
        result = "DIFFERS, not allowed"
    print(f"{row['name']:<20} {row['layer']:>3}/{row['datatype']:<3} {row['shapes'][0]:>14} {row['shapes'][1]:>14} "
          f"{row['area_um2'][0]:>17.6f} {row['area_um2'][1]:>17.6f} {row['xor_area_um2']:>17.6f}  {result}")
total = sum(row["xor_area_um2"] for row in rows)
print(f"{'total':<20} {'':>7} {'':>14} {'':>14} {'':>17} {'':>17} {total:>17.6f}  "
      f"{len(differing)} of {len(rows)} layers differ")
for row in differing:
    left, bottom, right, top = row["xor_extent_um"]
    print(f"  {row['name']} differs within ({left:.3f}, {bottom:.3f}) to ({right:.3f}, {top:.3f}) um")
print()
print("Texts, by string and position. Texts are not mask data, so they are reported here and never decide the result.")
if text_rows:
    print(f"{'layer':<20} {'gds':>7} {'texts before':>13} {'texts after':>13} {'only before':>12} {'only after':>12}  result")
    for row in text_rows:
        result = "differs" if row["only_before"] or row["only_after"] else "same"
        print(f"{row['name']:<20} {row['layer']:>3}/{row['datatype']:<3} {row['texts'][0]:>13} {row['texts'][1]:>13} "
              f"{row['only_before']:>12} {row['only_after']:>12}  {result}")
else:
    print("no texts in either file")
print()
print(f"{len(rows)} geometry layers compared in {seconds:.0f} s with {args.threads} threads")

if args.json:
    with open(args.json, "w") as out:
        json.dump({"before": {"gds": args.before, "top": before_top.name},
                   "after": {"gds": args.after, "top": after_top.name},
                   "may_differ": args.may_differ, "layers": rows, "texts": text_rows,
                   "xor_area_um2": total, "result": "FAIL" if refused else "PASS",
                   "seconds": round(seconds, 1), "threads": args.threads}, out, indent=1)
        out.write("\n")

text_changes = [row for row in text_rows if row["only_before"] or row["only_after"]]
if text_changes:
    print(f"note: texts differ on {', '.join(row['name'] for row in text_changes)}, which does not decide the result")
if refused:
    names = ", ".join(f"{row['name']} ({row['layer']}/{row['datatype']})" for row in refused)
    print(f"mask list FAIL: {names} differ outside the allowed list")
    sys.exit(1)
if differing:
    print(f"mask list PASS: only allowed layers differ ({', '.join(row['name'] for row in differing)})")
else:
    print("mask list PASS: no layer differs")
