#!/usr/bin/env python3
"""Draw a PNG map of a final DEF: SRAMs, logic, decap cells and spare groups."""

import argparse
import importlib.util
import struct
import sys
import zlib
from pathlib import Path

spec = importlib.util.spec_from_file_location("spare_plan", Path(__file__).with_name("spare_plan.py"))
spare_plan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(spare_plan)

COLOURS = {
    "empty": (0, 0, 0),
    "filler": (40, 40, 40),
    "logic": (150, 150, 150),
    "decap": (40, 90, 220),
    "sram": (60, 130, 60),
    "tie": (250, 170, 0),
    "spare": (240, 30, 30),
}


def kind(name, master, cells):
    if cells[master]["class"] == "BLOCK":
        return "sram"
    if name.startswith("spare_"):
        return "tie" if "_tie_" in name else "spare"
    if master.startswith("sg13g2_decap_"):
        return "decap"
    if master.startswith("sg13g2_fill_"):
        return "filler"
    return "logic"


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=1.5, help="um per pixel")
    args = parser.parse_args()
    try:
        cells = spare_plan.read_lef(args.lef)
        design = spare_plan.Design(args.def_file, cells)
    except spare_plan.Failure as failure:
        sys.exit(f"eco_map FAIL {failure}")

    x0, y0, x1, y1 = design.core()
    step = design.dbu(args.scale)
    width, height = (x1 - x0) // step + 1, (y1 - y0) // step + 1
    pixels = bytearray(width * height * 3)

    # spares last and enlarged, so that a group shows at this scale
    order = ["filler", "logic", "decap", "sram", "tie", "spare"]
    layers = {name: [] for name in order}
    for component in design.components:
        layers[kind(component[0], component[1], cells)].append(component)
    for name in order:
        colour = COLOURS[name]
        grow = 2 if name in ("spare", "tie") else 0
        for component in layers[name]:
            bx0, by0, bx1, by1 = design.box(component)
            for py in range(max(0, (by0 - y0) // step - grow), min(height, (by1 - y0) // step + 1 + grow)):
                row = (height - 1 - py) * width
                for px in range(max(0, (bx0 - x0) // step - grow), min(width, (bx1 - x0) // step + 1 + grow)):
                    pixels[(row + px) * 3:(row + px) * 3 + 3] = bytes(colour)
    write_png(args.out, pixels, width, height)
    counts = ", ".join(f"{name} {len(layers[name])}" for name in order)
    print(f"{args.out}: {width} x {height} pixels at {args.scale} um, {counts}")


if __name__ == "__main__":
    main()
