#!/usr/bin/env python3
"""Write the pin table of a block's LEF abstract as an RST list-table."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SIDES = ("west", "south", "east", "north")
SUPPLY = ("POWER", "GROUND")

# statements that carry nothing for the table, by where they stand
LIBRARY_SKIPS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                 "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING"}
LIBRARY_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS"}
MACRO_SKIPS = {"CLASS", "FIXEDMASK", "FOREIGN", "EEQ", "SYMMETRY", "SITE", "PROPERTY", "SOURCE"}
PIN_SKIPS = {"TAPERRULE", "FOREIGN", "LEQ", "SHAPE", "MUSTJOIN", "PROPERTY", "SUPPLYSENSITIVITY",
             "GROUNDSENSITIVITY", "NETEXPR"}
PORT_SKIPS = {"CLASS", "WIDTH", "PATH", "VIA", "POLYGON"}


class Failure(Exception):
    pass


class Tokens:
    def __init__(self, text):
        self.items = []
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split("#", 1)[0]
            self.items += [(word, number) for word in re.findall(r"[^\s;]+|;", line)]
        self.index = 0

    def next(self, what="a statement"):
        if self.index >= len(self.items):
            raise Failure(f"file ends where {what} was expected")
        word, line = self.items[self.index]
        self.index += 1
        return word, line

    def until_semicolon(self):
        words = []
        while True:
            word, line = self.next("';'")
            if word == ";":
                return words, line
            words.append(word)

    def until_end(self, name):
        while True:
            word, _ = self.next(f"END {name}")
            if word == "END":
                following, _ = self.next(f"END {name}")
                if following == name:
                    return


def number(word, line):
    try:
        return float(word)
    except ValueError:
        raise Failure(f"line {line}: '{word}' is not a number") from None


def read_port(tokens, pin):
    rects = []
    layer = None
    while True:
        word, line = tokens.next(f"END of a port of {pin}")
        if word == "END":
            return rects
        if word == "LAYER":
            words, line = tokens.until_semicolon()
            if not words:
                raise Failure(f"line {line}: LAYER without a name in {pin}")
            layer = words[0]
        elif word == "RECT":
            words, line = tokens.until_semicolon()
            if words[:1] == ["MASK"]:
                words = words[2:]
            if len(words) != 4:
                raise Failure(f"line {line}: RECT of {pin} does not have four numbers")
            if layer is None:
                raise Failure(f"line {line}: RECT of {pin} before any LAYER")
            x0, y0, x1, y1 = (number(value, line) for value in words)
            rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif word in PORT_SKIPS:
            tokens.until_semicolon()
        else:
            raise Failure(f"line {line}: unknown statement '{word}' in a port of {pin}")


def read_pin(tokens, name):
    pin = {"name": name, "direction": None, "use": "SIGNAL", "rects": []}
    while True:
        word, line = tokens.next(f"END {name}")
        if word == "END":
            closing, line = tokens.next(f"END {name}")
            if closing != name:
                raise Failure(f"line {line}: pin {name} closed as {closing}")
            return pin
        if word == "DIRECTION":
            words, line = tokens.until_semicolon()
            pin["direction"] = words[0].lower() if words else None
        elif word == "USE":
            words, line = tokens.until_semicolon()
            pin["use"] = words[0] if words else "SIGNAL"
        elif word == "PORT":
            pin["rects"] += read_port(tokens, name)
        elif word.startswith("ANTENNA") or word in PIN_SKIPS:
            tokens.until_semicolon()
        else:
            raise Failure(f"line {line}: unknown statement '{word}' in pin {name}")


def read_macro(tokens, name):
    macro = {"name": name, "size": None, "pins": []}
    while True:
        word, line = tokens.next(f"END {name}")
        if word == "END":
            closing, line = tokens.next(f"END {name}")
            if closing != name:
                raise Failure(f"line {line}: macro {name} closed as {closing}")
            return macro
        if word == "SIZE":
            words, line = tokens.until_semicolon()
            if len(words) != 3 or words[1] != "BY":
                raise Failure(f"line {line}: SIZE of {name} is not 'W BY H'")
            macro["size"] = (number(words[0], line), number(words[2], line))
        elif word == "ORIGIN":
            words, line = tokens.until_semicolon()
            if [number(value, line) for value in words] != [0.0, 0.0]:
                raise Failure(f"line {line}: ORIGIN of {name} is not 0 0, positions would be shifted")
        elif word == "PIN":
            pin_name, _ = tokens.next("a pin name")
            macro["pins"].append(read_pin(tokens, pin_name))
        elif word in ("OBS", "DENSITY"):
            while tokens.next(f"END of {word}")[0] != "END":
                pass
        elif word in MACRO_SKIPS:
            tokens.until_semicolon()
        else:
            raise Failure(f"line {line}: unknown statement '{word}' in macro {name}")


def read_lef(path, wanted):
    tokens = Tokens(Path(path).read_text())
    macros = {}
    while tokens.index < len(tokens.items):
        word, line = tokens.next()
        if word == "MACRO":
            name, _ = tokens.next("a macro name")
            macros[name] = read_macro(tokens, name)
        elif word in LIBRARY_BLOCKS:
            tokens.until_end(word)
        elif word in LIBRARY_SKIPS:
            tokens.until_semicolon()
        elif word == "END":
            closing, line = tokens.next("LIBRARY")
            if closing != "LIBRARY":
                raise Failure(f"line {line}: 'END {closing}' outside any macro")
        else:
            raise Failure(f"line {line}: unknown statement '{word}'")

    if wanted:
        if wanted not in macros:
            raise Failure(f"no macro {wanted}, only {', '.join(macros) or 'none'}")
        return macros[wanted]
    if len(macros) != 1:
        raise Failure(f"{len(macros)} macros ({', '.join(macros) or 'none'}); name one with --macro")
    return next(iter(macros.values()))


def side_of(rect, width, height):
    _, x0, y0, x1, y1 = rect
    touching = [side for side, edge in zip(SIDES, (x0 <= 0, y0 <= 0, x1 >= width, y1 >= height)) if edge]
    return touching[0] if len(touching) == 1 else None


def um(value):
    text = f"{value:.3f}".rstrip("0")
    return text + "0" * (2 - len(text.split(".")[1]))


def signal_rows(macro):
    width, height = macro["size"]
    placed = []
    for pin in macro["pins"]:
        if pin["use"] in SUPPLY:
            continue
        on_edge = [rect for rect in pin["rects"] if side_of(rect, width, height)]
        sides = {side_of(rect, width, height) for rect in on_edge}
        if not on_edge:
            raise Failure(f"pin {pin['name']} has no rectangle on the outline")
        if len(sides) > 1:
            raise Failure(f"pin {pin['name']} has rectangles on the {' and '.join(sorted(sides))} edges")
        side = sides.pop()
        along = [(x0 + x1) / 2 if side in ("south", "north") else (y0 + y1) / 2
                 for _, x0, y0, x1, y1 in on_edge]
        layers = sorted({rect[0] for rect in on_edge})
        bus = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, bit = (bus.group(1), int(bus.group(2))) if bus else (pin["name"], None)
        placed.append((base, bit, pin["direction"], side, "/".join(layers), sum(along) / len(along)))

    # one row for each bus, or each part of it that shares side and layer
    groups = {}
    for base, bit, direction, side, layer, position in placed:
        groups.setdefault((base, bit is None, direction, side, layer), []).append((bit, position))
    rows = []
    for (base, scalar, direction, side, layer), members in groups.items():
        positions = [position for _, position in members]
        if scalar:
            name = base
        else:
            name = f"{base}{bit_ranges(sorted(bit for bit, _ in members))}"
        if len(positions) == 1:
            where = um(positions[0])
        else:
            where = f"{um(min(positions))} to {um(max(positions))}"
        rows.append((SIDES.index(side), min(positions), name, direction or "", side, layer, where))
    return sorted(rows), Counter(entry[3] for entry in placed)


def bit_ranges(bits):
    spans = []
    for bit in bits:
        if spans and bit == spans[-1][1] + 1:
            spans[-1][1] = bit
        else:
            spans.append([bit, bit])
    parts = [f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(spans)]
    return "[" + ",".join(parts) + "]"


def contains(outer, inner):
    return outer != inner and outer[0] == inner[0] and outer[1] <= inner[1] and outer[2] <= inner[2] \
        and outer[3] >= inner[3] and outer[4] >= inner[4]


def supply_rows(macro):
    rows = []
    for pin in macro["pins"]:
        if pin["use"] not in SUPPLY:
            continue
        layers = sorted({rect[0] for rect in pin["rects"]})
        shapes = [rect for rect in pin["rects"] if not any(contains(other, rect) for other in pin["rects"])]
        columns = sorted({(x0, x1) for _, x0, y0, x1, y1 in shapes if y1 - y0 > x1 - x0})
        rows_across = sorted({(y0, y1) for _, x0, y0, x1, y1 in shapes if x1 - x0 >= y1 - y0})
        parts = []
        if columns:
            parts.append(f"stripes at {len(columns)} x positions from {um(columns[0][0])} to {um(columns[-1][1])}")
        if rows_across:
            parts.append(f"stripes at {len(rows_across)} y positions from {um(rows_across[0][0])} "
                         f"to {um(rows_across[-1][1])}")
        rows.append((pin["name"], (pin["direction"] or "") + ", " + pin["use"].lower(), "area",
                     "/".join(layers), "; ".join(parts)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="LEF abstract of the block")
    parser.add_argument("--macro", help="macro to read when the file holds several")
    parser.add_argument("--out", required=True, help="RST file to write")
    parser.add_argument("--command", default="make pin-table", help="command named in the file's first line")
    args = parser.parse_args()

    try:
        macro = read_lef(args.lef, args.macro)
        if macro["size"] is None:
            raise Failure(f"macro {macro['name']} has no SIZE")
        if not macro["pins"]:
            raise Failure(f"macro {macro['name']} has no pins")
        for pin in macro["pins"]:
            if not pin["rects"]:
                raise Failure(f"pin {pin['name']} has no rectangle")
        signals, sides = signal_rows(macro)
        supplies = supply_rows(macro)
    except (OSError, UnicodeDecodeError, Failure) as error:
        sys.exit(f"pin_table: {args.lef}: {error}")

    lines = [f".. generated by `{args.command}` (scripts/pin_table.py) from {Path(args.lef).name}, do not edit",
             "",
             ".. list-table::",
             "   :header-rows: 1",
             "",
             "   * - pin",
             "     - direction",
             "     - side",
             "     - layer",
             "     - position (um)"]
    for _, _, name, direction, side, layer, where in signals:
        lines += [f"   * - ``{name}``", f"     - {direction}", f"     - {side}", f"     - {layer}", f"     - {where}"]
    for name, direction, side, layer, where in supplies:
        lines += [f"   * - ``{name}``", f"     - {direction}", f"     - {side}", f"     - {layer}", f"     - {where}"]
    Path(args.out).write_text("\n".join(lines) + "\n")

    print(f"pin_table: {len(macro['pins'])} pins of {macro['name']} "
          f"({', '.join(f'{sides[side]} {side}' for side in SIDES if sides[side])}, {len(supplies)} supply) "
          f"in {len(signals) + len(supplies)} rows to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
