#!/usr/bin/env python3
"""Draw the static drop of VDD and VSS over the block, with feed points, SRAMs and outline, as a PNG."""

import argparse
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

NETS = ("VDD", "VSS")
SCALE = 0.5
BIN = 10.0
MARGIN = 24
GLYPH = 2

# viridis, sampled
RAMP = np.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], float)
EMPTY = (225, 225, 225)
BLACK = (0, 0, 0)
WHITE = (255, 255, 255)
FEED = (230, 30, 30)

FONT = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "m": "00000 00000 11010 10101 10101 10001 10001",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}


class Failure(Exception):
    pass


def outline_and_macros(layout, lefs):
    sizes = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    if not sizes:
        raise Failure("no macro sizes in the LEF files")

    text = Path(layout).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Failure(f"{layout}: no UNITS or DIEAREA line")
    scale = float(units.group(1))
    outline = [int(value) / scale for value in die.groups()]

    macros = []
    pattern = r"^\s*-\s+\S+\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for master, x, y, orient in re.findall(pattern, text, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height))
    if not macros:
        raise Failure(f"{layout}: no instance of the LEF macros")
    return outline, macros


def supply(folder, net):
    log = Path(folder, f"{net}.log").read_text()
    volts = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", log)
    if not volts:
        raise Failure(f"{net}.log gives no supply voltage")
    return float(volts.group(1))


def drops(folder, net, reference, rail):
    rows = Path(folder, f"{net}.voltage.csv").read_text().splitlines()
    if not rows or rows[0].split(",")[-3:] != ["X location", "Y location", "Voltage"]:
        raise Failure(f"{net}.voltage.csv has an unknown header")
    names, points = [], []
    for row in rows[1:]:
        fields = row.split(",")
        names.append(fields[0])
        points.append([float(value) for value in fields[-3:]])
    if not points:
        raise Failure(f"{net}.voltage.csv has no rows")
    points = np.array(points)
    drop = np.abs(reference - points[:, 2])
    worst = int(np.argmax(drop))
    print(f"{net}: worst {drop[worst] * 1e3:.3f} mV ({100 * drop[worst] / rail:.3f}%) "
          f"at ({points[worst, 0]:.2f}, {points[worst, 1]:.2f}) {names[worst]}, {len(points)} pins")
    return points[:, 0], points[:, 1], drop


def colour(values, top):
    position = np.clip(values / top, 0, 1) * (len(RAMP) - 1)
    low = np.floor(position).astype(int).clip(0, len(RAMP) - 2)
    part = (position - low)[..., None]
    return (RAMP[low] * (1 - part) + RAMP[low + 1] * part).astype(np.uint8)


def rectangle(image, left, top, right, bottom, fill):
    height, width = image.shape[:2]
    left, right = max(left, 0), min(right, width - 1)
    top, bottom = max(top, 0), min(bottom, height - 1)
    image[top, left:right + 1] = fill
    image[bottom, left:right + 1] = fill
    image[top:bottom + 1, left] = fill
    image[top:bottom + 1, right] = fill


def write_text(image, left, top, text):
    for index, char in enumerate(text):
        rows = FONT[char].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    x = left + (index * 6 + column) * GLYPH
                    y = top + row * GLYPH
                    image[y:y + GLYPH, x:x + GLYPH] = BLACK


def write_png(path, image):
    height, width = image.shape[:2]
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="sign-off ir folder with NET.voltage.csv and NET.log")
    parser.add_argument("--feeds", required=True, help="TOML file with [power] sources")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the SRAMs")
    parser.add_argument("--out", required=True, help="PNG file")
    args = parser.parse_args()

    try:
        (x0, y0, x1, y1), macros = outline_and_macros(args.layout, args.lef)
        sources = tomllib.loads(Path(args.feeds).read_text()).get("power", {}).get("sources", {})
        references = {net: supply(args.ir, net) for net in NETS}
        rail = max(references.values())
        maps = {net: drops(args.ir, net, references[net], rail) for net in NETS}
        for net in NETS:
            if not sources.get(net):
                raise Failure(f"{args.feeds} has no feed points for {net}")
    except (OSError, ValueError, IndexError, tomllib.TOMLDecodeError, Failure) as error:
        sys.exit(f"ir_map: {error}")

    top = max(drop.max() for _, _, drop in maps.values())
    width, height = int((x1 - x0) * SCALE) + 1, int((y1 - y0) * SCALE) + 1
    label = 7 * GLYPH + 10
    bar = 16
    image = np.full((height + 2 * MARGIN + label, 2 * width + 3 * MARGIN + bar + 90, 3), 255, np.uint8)

    def pixel(x, y):
        return int((x - x0) * SCALE), height - 1 - int((y - y0) * SCALE)

    for panel, net in enumerate(NETS):
        xs, ys, drop = maps[net]
        columns, rows = int((x1 - x0) / BIN) + 1, int((y1 - y0) / BIN) + 1
        grid = np.full((rows, columns), -1.0)
        np.maximum.at(grid, (((ys - y0) / BIN).astype(int), ((xs - x0) / BIN).astype(int)), drop)

        # each bin is drawn over the pixels it covers, north up
        along_x = np.minimum((np.arange(width) / SCALE / BIN).astype(int), columns - 1)
        along_y = np.minimum(((height - 1 - np.arange(height)) / SCALE / BIN).astype(int), rows - 1)
        values = grid[along_y][:, along_x]
        tile = colour(values, top)
        tile[values < 0] = EMPTY

        left, upper = MARGIN + panel * (width + MARGIN), MARGIN + label
        view = image[upper:upper + height, left:left + width]
        view[:] = tile
        for macro in macros:
            a, b = pixel(macro[0], macro[3])
            c, d = pixel(macro[2], macro[1])
            view[b:d + 1, a:c + 1] = EMPTY
            rectangle(view, a, b, c, d, BLACK)
        for _, x, y in sources[net]:
            a, b = pixel(x, y)
            view[max(b - 3, 0):b + 4, max(a - 3, 0):a + 4] = WHITE
            view[max(b - 2, 0):b + 3, max(a - 2, 0):a + 3] = FEED
        rectangle(view, 0, 0, width - 1, height - 1, BLACK)
        write_text(image, left, MARGIN, net)

    # shared scale
    left, upper = 2 * width + 3 * MARGIN, MARGIN + label
    ramp = colour(np.linspace(top, 0, height)[:, None].repeat(bar, axis=1), top)
    image[upper:upper + height, left:left + bar] = ramp
    rectangle(image, left, upper, left + bar - 1, upper + height - 1, BLACK)
    write_text(image, left + bar + 6, upper, f"{top * 1e3:.2f} mV")
    write_text(image, left + bar + 6, upper + height - 7 * GLYPH, "0 mV")

    write_png(args.out, image)


if __name__ == "__main__":
    main()
