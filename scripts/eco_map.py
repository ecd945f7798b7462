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
    "used": (255, 255, 255),
    "wire": (0, 230, 230),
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


def wire_paths(def_file, names):
    """Point lists of the routed segments of some nets in a DEF."""
    import re
    text = Path(def_file).read_text(errors="replace")
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"eco_map FAIL {def_file}: no NETS section")
    paths, found = [], set()
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[1].replace("\\", "") not in names:
            continue
        found.add(words[1].replace("\\", ""))
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            points, last = [], None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                points.append(last)
            paths.append(points)
    missing = sorted(set(names) - found)
    if missing:
        sys.exit(f"eco_map FAIL {def_file}: no net {missing[0]} ({len(missing)} missing)")
    return paths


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
    parser.add_argument("--used", help="spare cells that a fix used, drawn apart")
    parser.add_argument("--nets", help="nets whose wiring is drawn over the cells")
    args = parser.parse_args()
    used = {line.strip() for line in open(args.used) if line.strip()} if args.used else set()
    nets = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()} if args.nets else set()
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
    order = ["filler", "logic", "decap", "sram", "tie", "spare", "used"]
    layers = {name: [] for name in order}
    for component in design.components:
        layers["used" if component[0] in used else kind(component[0], component[1], cells)].append(component)
    for name in order:
        colour = COLOURS[name]
        grow = 2 if name in ("spare", "tie", "used") else 0
        for component in layers[name]:
            bx0, by0, bx1, by1 = design.box(component)
            for py in range(max(0, (by0 - y0) // step - grow), min(height, (by1 - y0) // step + 1 + grow)):
                row = (height - 1 - py) * width
                for px in range(max(0, (bx0 - x0) // step - grow), min(width, (bx1 - x0) // step + 1 + grow)):
                    pixels[(row + px) * 3:(row + px) * 3 + 3] = bytes(colour)
    if nets:
        for points in wire_paths(args.def_file, nets):
            for (ax, ay), (bx, by) in zip(points, points[1:] or points):
                for px in range(min(ax, bx) - x0, max(ax, bx) - x0 + 1, step):
                    for py in range(min(ay, by) - y0, max(ay, by) - y0 + 1, step):
                        col, row = px // step, height - 1 - py // step
                        if 0 <= col < width and 0 <= row < height:
                            pixels[(row * width + col) * 3:(row * width + col) * 3 + 3] = bytes(COLOURS["wire"])
    write_png(args.out, pixels, width, height)
    counts = ", ".join(f"{name} {len(layers[name])}" for name in order)
    print(f"{args.out}: {width} x {height} pixels at {args.scale} um, {counts}")


if __name__ == "__main__":
    main()
