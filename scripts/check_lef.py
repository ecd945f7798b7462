#!/usr/bin/env python3
"""Hold the block's abstract LEF to its DEF and netlist, and read it into the layout tool."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

TAG = "own-lef"
SUPPLY_USES = ("POWER", "GROUND")


def fail(message):
    print(f"{TAG} FAIL {message}")
    print(f"pending row: {TAG}  {message}")
    sys.exit(1)


def read_lef(path, units):
    """The macro's size and origin, its pins and its obstructions, in DEF units."""
    def dbu(word):
        return round(float(word) * units)

    macro = {"size": None, "origin": (0, 0), "pins": {}, "obstructions": {}}
    name = pin = section = layer = None
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            if macro["pins"] or macro["size"]:
                fail(f"{path}:{number}: a second macro, {words[1]}")
            name = words[1]
        elif name is None:
            continue
        elif key == "END":
            if len(words) == 1:
                section = "pin" if section == "port" else None
            elif section == "pin" and words[1] == pin:
                section = pin = None
            elif words[1] == name:
                name, ended = None, True
        elif key == "SIZE" and section is None:
            macro["size"] = (dbu(words[1]), dbu(words[3]))
        elif key == "ORIGIN" and section is None:
            macro["origin"] = (dbu(words[1]), dbu(words[2]))
        elif key == "PIN" and section is None:
            pin, section = words[1], "pin"
            macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": set()}
        elif key == "OBS" and section is None:
            section = "obs"
        elif key == "PORT" and section == "pin":
            section = "port"
        elif key == "DIRECTION" and section == "pin":
            macro["pins"][pin]["direction"] = words[1]
        elif key == "USE" and section == "pin":
            macro["pins"][pin]["use"] = words[1]
        elif key == "LAYER" and section in ("port", "obs"):
            layer = words[1]
        elif key == "RECT" and section in ("port", "obs"):
            x0, y0, x1, y1 = (dbu(word) for word in words[1:5])
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if section == "port":
                macro["pins"][pin]["shapes"].add((layer, box))
            else:
                macro["obstructions"].setdefault(layer, []).append(box)
        elif key in ("POLYGON", "VIA", "PATH") and section in ("port", "obs"):
            fail(f"{path}:{number}: {key} is not read by this check")
    if macro["size"] is None or not ended:
        fail(f"{path} holds no whole macro with a SIZE")
    return macro


def read_def(path):
    """Die, units, pin shapes with direction and use, and the supply nets' special wires by layer."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    pins_section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not (units and die and pins_section and special):
        fail(f"{path} lacks UNITS, DIEAREA, PINS or SPECIALNETS")
    corners = [tuple(map(int, pair)) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(corners) != 2:
        fail(f"{path}: the die is not a rectangle")

    pins = {}
    for entry in pins_section.group(1).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        head = re.match(r"- (\S+) \+ NET (\S+)", entry)
        if not head:
            fail(f"{path}: cannot read the pin entry '{entry[:80]}'")
        name = head.group(1).replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        pin = pins.setdefault(name, {"direction": direction.group(1) if direction else None,
                                     "use": use.group(1) if use else "SIGNAL", "shapes": set()})
        for port in re.split(r"\+ PORT", entry)[1:] if "+ PORT" in entry else [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                fail(f"{path}: pin {name} has a port without a place")
            if place.group(3) != "N":
                fail(f"{path}: pin {name} is turned {place.group(3)}, which this check does not read")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                    r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                pin["shapes"].add((layer, (x + int(x0), y + int(y0), x + int(x1), y + int(y1))))

    stripes = {}
    net = None
    for line in special.group(1).splitlines():
        words = line.split()
        if words[:1] == ["-"]:
            net = words[1]
        match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ \w+ \w+)* \( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)", line)
        if not match:
            continue
        layer, width = match.group(1), int(match.group(2))
        x0, y0 = int(match.group(3)), int(match.group(4))
        x1 = x0 if match.group(5) == "*" else int(match.group(5))
        y1 = y0 if match.group(6) == "*" else int(match.group(6))
        half = width // 2
        if x0 == x1:
            box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
        elif y0 == y1:
            box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
        else:
            fail(f"{path}: a diagonal wire of {net}")
        stripes.setdefault((net, layer), []).append(box)
    return int(units.group(1)), corners, pins, stripes


def read_ports(path, top):
    """Port names, bus bits one by one, and their directions from a flat netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        fail(f"{path} has no module {top}")
    ports = {}
    for direction, high, low, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", module.group(1)):
        for name in (word.strip().lstrip("\\") for word in names.split(",")):
            if high:
                step = 1 if int(low) >= int(high) else -1
                for bit in range(int(high), int(low) + step, step):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    return ports


def merge(spans):
    merged = []
    for start, end in sorted(spans):
        if merged and start <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], end)
        elif end > start:
            merged.append([start, end])
    return merged


def length(spans):
    return sum(end - start for start, end in spans)


def overlap(first, second):
    return sum(max(0, min(a1, b1) - max(a0, b0)) for a0, a1 in first for b0, b1 in second)


def gaps(area, spans):
    """Parts of the span area that spans leave open."""
    start, end = area
    found = []
    for left, right in spans:
        if left > start:
            found.append((start, min(left, end)))
        start = max(start, right)
    if start < end:
        found.append((start, end))
    return [span for span in found if span[1] > span[0]]


def coverage(die, obstructions, pins, clearance):
    """Area of the die that obstructions leave open away from pins, and area of pins that they cover."""
    x0, y0, x1, y1 = die
    near = [(a - clearance, b - clearance, c + clearance, d + clearance) for a, b, c, d in pins]
    edges = sorted({y0, y1} | {min(max(y, y0), y1) for box in obstructions + near + pins for y in (box[1], box[3])})
    open_area = covered = 0
    for low, high in zip(edges, edges[1:]):
        blocked = across(obstructions, low, high)
        free = gaps((x0, x1), blocked)
        open_area += sum(length(gaps(span, across(near, low, high))) for span in free) * (high - low)
        covered += overlap(blocked, across(pins, low, high)) * (high - low)
    return open_area, covered


def across(boxes, low, high):
    """The x spans of the boxes that reach across the band from low to high."""
    return merge([(box[0], box[2]) for box in boxes if box[1] < high and box[3] > low])


def read_spacing(path):
    """Each routing layer's least spacing in the technology LEF, in microns."""
    spacing = {}
    layer = None
    lines = iter(Path(path).read_text().splitlines())
    for line in lines:
        words = line.split("#")[0].split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"]:
            layer = None
        elif layer and words[:1] == ["SPACING"] and len(words) >= 2:
            spacing[layer] = min(spacing.get(layer, float("inf")), float(words[1]))
        elif layer and words[:1] == ["SPACINGTABLE"]:
            for row in lines:
                found = re.match(r"\s*WIDTH\s+0(?:\.0*)?\s+([\d.]+)", row)
                if found:
                    spacing[layer] = min(spacing.get(layer, float("inf")), float(found.group(1)))
                    break
    return spacing


def read_in_tool(args, lef_pins, size):
    """Reads the LEF with the kit's into the layout tool and judges its log."""
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "read_lef.log"
    environment = dict(os.environ, LEF_FILES=" ".join(args.lefs), VIEW_LEF=args.lef, TOP=args.top)
    command = shlex.split(args.timer) + [args.script]
    try:
        with open(log, "w") as output:
            code = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"reading the LEF did not end within {args.timeout:.0f} s")
    text = log.read_text(errors="replace")
    complaints = [line for line in text.splitlines() if re.search(r"warning|error", line, re.I)]
    if complaints:
        fail(f"reading the LEF gave {len(complaints)} warning or error lines, the first: {complaints[0].strip()}")
    found = re.search(r"^macro (\S+) size (\d+) (\d+) pins (\d+)$", text, re.M)
    if code != 0 or not found:
        fail(f"reading the LEF stopped (exit {code}), see {log}")
    if found.group(1) != args.top or (int(found.group(2)), int(found.group(3))) != size or int(found.group(4)) != lef_pins:
        fail(f"the layout tool read {found.group(0)}, not {args.top} of {size[0]} by {size[1]} with {lef_pins} pins")
    return log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--netlist", required=True, help="final netlist without supplies")
    parser.add_argument("--top", default="cayenne")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology LEF, then cell and macro LEFs")
    parser.add_argument("--blocked", nargs="+", required=True, help="layers that the obstructions cover")
    parser.add_argument("--free", nargs="+", required=True, help="layers left open")
    parser.add_argument("--supply-layer", default="TopMetal1")
    parser.add_argument("--timer", required=True, help="command that runs a layout tool script, which it is given last")
    parser.add_argument("--script", required=True, help="layout tool script that reads the LEFs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=float, default=600)
    args = parser.parse_args()

    for path in [args.lef, args.def_file, args.netlist, args.script, *args.lefs]:
        if not Path(path).is_file():
            fail(f"missing file {path}")
    failures = []

    def check(ok, message):
        print(("pass  " if ok else "FAIL  ") + message)
        if not ok:
            failures.append(message)

    units, (corner0, corner1), def_pins, stripes = read_def(args.def_file)
    lef = read_lef(args.lef, units)
    ports = read_ports(args.netlist, args.top)
    die = (*corner0, *corner1)

    # size and origin
    check(lef["size"] == (corner1[0] - corner0[0], corner1[1] - corner0[1]),
          f"SIZE {lef['size'][0] / units} by {lef['size'][1] / units} is the die's")
    check(lef["origin"] == (-corner0[0], -corner0[1]), f"ORIGIN puts the die's corner at 0 0")

    # signal pins
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in SUPPLY_USES}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    check(not missing and not extra, f"{len(signals)} signal pins for {len(ports)} netlist ports"
          + (f", missing {missing[:3]}" if missing else "") + (f", extra {extra[:3]}" if extra else ""))
    turned = [name for name in sorted(set(ports) & set(signals)) if signals[name]["direction"] != ports[name]]
    check(not turned, f"directions as in the netlist" + (f", not for {turned[:3]}" if turned else ""))
    moved = [name for name, pin in sorted(signals.items())
             if name not in def_pins or pin["shapes"] != {(layer, tuple(c - o for c, o in zip(box, corner0 * 2)))
                                                          for layer, box in def_pins[name]["shapes"]}]
    check(not moved, f"layers and rectangles of the DEF's pins" + (f", not for {moved[:3]}" if moved else ""))
    used = [name for name, pin in sorted(signals.items()) if name in def_pins and pin["use"] != def_pins[name]["use"]]
    check(not used, f"USE of each signal pin as in the DEF" + (f", not for {used[:3]}" if used else ""))
    empty = [name for name, pin in sorted(signals.items()) if not pin["shapes"]]
    check(not empty, f"every signal pin has a shape" + (f", not {empty[:3]}" if empty else ""))

    # supply pins
    supplies = {name: pin["use"] for name, pin in def_pins.items() if pin["use"] in SUPPLY_USES}
    check(bool(supplies), f"the DEF names supply pins {sorted(supplies)}")
    for name, use in sorted(supplies.items()):
        pin = lef["pins"].get(name)
        if not pin:
            check(False, f"supply pin {name} is in the LEF")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        check(pin["use"] == use, f"{name} has USE {pin['use']}, the DEF's {use}")
        check(layers == {args.supply_layer}, f"{name} lies on {', '.join(sorted(layers)) or 'no layer'}, "
              f"only {args.supply_layer} wanted")
        wanted = stripes.get((name, args.supply_layer), [])
        boxes = [box for _, box in pin["shapes"]]
        uncovered = [box for box in wanted
                     if not any(b[0] <= box[0] and b[1] <= box[1] and b[2] >= box[2] and b[3] >= box[3] for b in boxes)]
        check(wanted and not uncovered, f"{name}'s {len(wanted)} {args.supply_layer} stripes are pin shapes"
              + (f", not {len(uncovered)} of them" if uncovered else ""))

    # obstructions
    spacing = read_spacing(args.lefs[0])
    for layer in args.blocked:
        boxes = lef["obstructions"].get(layer, [])
        if layer not in spacing:
            check(False, f"the technology LEF gives {layer} a spacing")
            continue
        pins = [box for pin in lef["pins"].values() for shape_layer, box in pin["shapes"] if shape_layer == layer]
        clearance = round(spacing[layer] * units)
        open_area, covered = coverage(die, boxes, pins, clearance)
        check(bool(boxes) and open_area == 0, f"obstructions cover {layer} but within {spacing[layer]} um of its "
              f"{len(pins)} pin shapes" + (f", {open_area / units ** 2:.3f} um2 left open" if open_area else ""))
        check(covered == 0, f"no obstruction on {layer} covers a pin" + (f", {covered / units ** 2:.3f} um2 do" if covered else ""))
    for layer in args.free:
        check(layer not in lef["obstructions"], f"no obstruction on {layer}")
    others = sorted(set(lef["obstructions"]) - set(args.blocked) - set(args.free))
    check(not others, f"no obstruction on other layers" + (f", but on {others}" if others else ""))

    # reading
    if not failures:
        log = read_in_tool(args, len(lef["pins"]), lef["size"])
        print(f"pass  the layout tool reads it after the kit's LEFs without a warning ({log})")

    print(f"{len(failures)} failures")
    if failures:
        fail(failures[0] + (f" ({len(failures) - 1} more failures)" if len(failures) > 1 else ""))
    print(f"{TAG} PASS pins, supplies, obstructions and size of {args.lef}")


if __name__ == "__main__":
    main()
