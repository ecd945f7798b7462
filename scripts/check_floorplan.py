#!/usr/bin/env python3
"""Hold a placed cayenne DEF and the flow settings to the floorplan and scan rules."""

import argparse
import re
import sys
from pathlib import Path

from netlist_sim import read_used

PLAN = {
    "u_sbuf0": "N", "u_sbuf1": "FS",
    "u_work0": "N", "u_work1": "N", "u_work2": "FS", "u_work3": "FS",
    "u_resid0": "N", "u_ref0": "N", "u_resid1": "FS", "u_ref1": "FS",
}
CHANNEL_MIN = {"u_sbuf": 120, "u_work": 180, "u_resid": 300, "u_ref": 300}
PIN_SIDES = {
    r"^(axi_|scan_|test_mode)": "south",
    r"^smp_": "west",
    r"^rpt_": "east",
}
SIGNAL_LAYERS = {f"Metal{n}" for n in range(1, 6)}
SYNC_FIRST = re.compile(r"[./]meta(\[[0-9]+\])?(\$|$)")
OCC = re.compile(r"^u_occ_(core|smp)[./]")
SPARES = "spare_"
CHAINS = 8
BALANCE = 0.05
UTILIZATION = 53
DIE_RATIO = 1.5
TOLERANCE = 0.02
# snapping the core to sites and rows moves the figure by under 0.05 points, and half a point
# still catches a floorplan sized for a netlist 1% larger or smaller
UTILIZATION_TOLERANCE = 0.5


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        for file in sorted(Path(path).glob("*.lef")) if Path(path).is_dir() else [Path(path)]:
            macro = None
            for line in file.read_text(errors="replace").splitlines():
                words = line.split()
                if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = [int(n) for n in re.search(r"DIEAREA\s+(.*?);", text).group(1).replace("(", " ").replace(")", " ").split()]
    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        design["rows"].append(tuple(int(row.group(n)) for n in (2, 3, 5, 6, 7, 8)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for item in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = (master, int(x), int(y), orient, status)
        elif re.search(r"-\s+(\S+)\s+(\S+)", item):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", item).groups()
            design["components"][unescape(name)] = (master, None, None, None, "UNPLACED")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for item in section.split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", item)
        if not match:
            continue
        name = unescape(match.group(1))
        layer = re.search(r"LAYER\s+(\S+)", item)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        special = "+ SPECIAL" in item
        design["pins"][name] = (layer.group(1) if layer else None,
                                (int(place.group(2)), int(place.group(3))) if place else None, special)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for item in (section.group(1).split(";\n") if section else []):
        match = re.search(r"-\s+(\S+)", item)
        if not match:
            continue
        pins = [(unescape(c), p) for c, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])]
        design["nets"][unescape(match.group(1))] = pins
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--used", help="spare cells that an ECO has given a function, one a line")
    args = parser.parse_args()

    failures = []
    missing = [path for path in [args.def_file, args.config, args.netlist, *args.lef] if path and not Path(path).exists()]
    if missing or not args.netlist:
        message = f"missing file {missing[0]}" if missing else "no synthesized netlist given"
        print(f"own-floorplan FAIL {message}")
        print(f"pending row: own-floorplan  {message}")
        return 1
    try:
        used = read_used(args.used) if args.used else set()
    except ValueError as error:
        print(f"own-floorplan FAIL {error}")
        print(f"pending row: own-floorplan  {error}")
        return 1

    def check(ok, message):
        print(("pass  " if ok else "FAIL  ") + message)
        if not ok:
            failures.append(message)

    settings = read_settings(args.config)
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    unit = design["units"]

    # settings
    outline = [float(v) for v in settings.get("DIE_AREA", "").split()]
    inner = [float(v) for v in settings.get("CORE_AREA", "").split()]
    check(len(outline) == 4 and len(inner) == 4, f"die and core given as coordinates {outline} {inner}")
    if len(outline) != 4 or len(inner) != 4:
        outline = inner = [0.0, 0.0, 1.0, 1.0]
    check(abs((outline[2] - outline[0]) / (outline[3] - outline[1]) / DIE_RATIO - 1) < TOLERANCE,
          f"die setting {outline[2] - outline[0]:.3f} x {outline[3] - outline[1]:.3f} um")
    # margins bottom, top, left, right
    margins = [inner[1] - outline[1], outline[3] - inner[3], inner[0] - outline[0], outline[2] - inner[2]]
    ratio = (margins[2] + margins[3]) / (margins[0] + margins[1]) if margins[0] + margins[1] > 0 else 0.0
    check(abs(ratio / DIE_RATIO - 1) < TOLERANCE, f"core margin setting ratio {ratio:.3f} (x over y)")
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    check(all(layer in SIGNAL_LAYERS for layer in layers), f"routing layers {layers[0]} to {layers[1]}")
    halo = [float(h) for h in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    check(min(halo) > 0, f"macro halo {halo} um")

    # die and core
    x0, y0, x1, y1 = design["die"]
    die_w, die_h = (x1 - x0) / unit, (y1 - y0) / unit
    check(all(abs(a / unit - b) < 0.001 for a, b in zip(design["die"], outline)),
          f"die {die_w:.3f} x {die_h:.3f} um as set")
    check(abs(die_w / die_h / DIE_RATIO - 1) < TOLERANCE, f"die {die_w:.2f} x {die_h:.2f} um, ratio {die_w / die_h:.3f}")
    rows = design["rows"]
    check(bool(rows), f"{len(rows)} rows")
    cx0 = min(r[0] for r in rows)
    cy0 = min(r[1] for r in rows)
    cx1 = max(r[0] + r[2] * r[4] for r in rows)
    site_height = sizes.get(re.search(r"^ROW \S+ (\S+)", Path(args.def_file).read_text(), re.M).group(1), (0, 0))[1]
    cy1 = max(r[1] for r in rows) + round(site_height * unit)
    print(f"info  rows span {(cx1 - cx0) / unit:.2f} x {(cy1 - cy0) / unit:.2f} um from ({cx0 / unit:.2f}, {cy0 / unit:.2f})")
    # rows are cut round the macros, so the core is the die less its margins (within a row)
    if len(margins) == 4:
        bottom, top, left, right = margins
    else:
        bottom = top = left = right = margins[0]
    core = (x0 / unit + left, y0 / unit + bottom, x1 / unit - right, y1 / unit - top)
    slack = 4.0

    # starting utilization: synthesized cells and SRAMs over the core that the rows span
    counts = {}
    for cell in re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", Path(args.netlist).read_text(), re.M):
        counts[cell] = counts.get(cell, 0) + 1
    unknown = sorted(cell for cell in counts if cell not in sizes)
    check(not unknown, f"sizes of every synthesized cell in the LEF files {unknown[:3]}")
    areas = {"cells": 0.0, "SRAMs": 0.0}
    for cell, count in counts.items():
        if cell in sizes:
            areas["SRAMs" if cell.startswith("RM_") else "cells"] += count * sizes[cell][0] * sizes[cell][1]
    core_area = (cx1 - cx0) / unit * (cy1 - cy0) / unit
    utilization = 100 * (areas["cells"] + areas["SRAMs"]) / core_area if core_area else 0
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"starting utilization {utilization:.2f}%: {areas['cells']:.0f} um2 of cells and {areas['SRAMs']:.0f} um2 "
          f"of SRAMs over a core of {core_area:.0f} um2 (wanted {UTILIZATION} +- {UTILIZATION_TOLERANCE})")

    # macros
    macros = {}
    for name, (master, x, y, orient, status) in design["components"].items():
        if master.startswith("RM_IHPSG13_"):
            match = re.search(r"(u_[A-Za-z0-9_]+)[./]u_mem$", name)
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros[match.group(1) if match else name] = (x / unit, y / unit, x / unit + width, y / unit + height, orient, status)
    check(sorted(macros) == sorted(PLAN), f"SRAMs found: {' '.join(sorted(macros))}")
    for wrapper, wanted in PLAN.items():
        if wrapper not in macros:
            continue
        mx0, my0, mx1, my1, orient, status = macros[wrapper]
        check(orient == wanted and status in ("FIXED", "FIRM"), f"{wrapper} orientation {orient} {status} (wanted {wanted} fixed)")
        inside = core[0] - slack <= mx0 and mx1 <= core[2] + slack and core[1] - slack <= my0 and my1 <= core[3] + slack
        check(inside, f"{wrapper} inside the core")
        # room in front of the pin edge, up to the next macro or the core edge
        facing_up = orient == "FS"
        limit = core[3] if facing_up else core[1]
        for other, (ox0, oy0, ox1, oy1, _, _) in macros.items():
            if other == wrapper or ox1 <= mx0 or ox0 >= mx1:
                continue
            if facing_up and oy0 >= my1:
                limit = min(limit, oy0)
            if not facing_up and oy1 <= my0:
                limit = max(limit, oy1)
        room = limit - my1 if facing_up else my0 - limit
        need = next(v for k, v in CHANNEL_MIN.items() if wrapper.startswith(k))
        check(room >= need - 1, f"{wrapper} pins face {'north' if facing_up else 'south'} onto {room:.1f} um (wanted {need})")
    names = sorted(macros)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = macros[first], macros[second]
            overlap = a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]
            check(not overlap, f"{first} and {second} do not overlap") if overlap else None

    # halos
    hx, hy = halo[0], halo[-1]
    keepouts = [(m[0] - hx, m[1] - hy, m[2] + hx, m[3] + hy) for m in macros.values()]
    intruders = []
    for name, (master, x, y, orient, status) in design["components"].items():
        if master.startswith("RM_IHPSG13_") or x is None:
            continue
        px, py = x / unit, y / unit
        for kx0, ky0, kx1, ky1 in keepouts:
            if kx0 < px + 0.01 < kx1 and ky0 < py + 0.01 < ky1:
                intruders.append(name)
                break
    check(not intruders, f"{len(intruders)} cells inside macro halos {intruders[:3]}")
    unplaced = [n for n, c in design["components"].items() if c[1] is None]
    check(not unplaced, f"{len(unplaced)} unplaced instances")

    # pins
    corner = 100 * unit
    for name, (layer, place, special) in design["pins"].items():
        if special or place is None:
            if not special:
                check(False, f"pin {name} is not placed")
            continue
        px, py = place
        check(layer in SIGNAL_LAYERS, f"pin {name} on {layer}") if layer not in SIGNAL_LAYERS else None
        if re.match(r"^(clk_|rst_)", name):
            ok = px - x0 <= corner and py - y0 <= corner
            check(ok, f"pin {name} at ({px / unit:.1f}, {py / unit:.1f}) within 100 um of the southwest corner")
            continue
        edge = 2 * unit
        side = {"west": px - x0 < edge, "east": x1 - px < edge, "south": py - y0 < edge, "north": y1 - py < edge}
        for pattern, wanted in PIN_SIDES.items():
            if re.match(pattern, name) and not side[wanted]:
                check(False, f"pin {name} is not on the {wanted} edge")
    print("info  pin sides checked for " + str(sum(1 for p in design["pins"].values() if not p[2])) + " pins")

    # scan chains
    loads = {}
    drives = {}
    for net, pins in design["nets"].items():
        for comp, pin in pins:
            loads.setdefault(net, []).append((comp, pin))
            drives[(comp, pin)] = net
    scan_flops = {n for n, c in design["components"].items() if c[0].startswith("sg13g2_sdf")}
    components = design["components"]

    def next_element(net, chain):
        # walk through repair buffers, hold delay cells and inverter pairs to the next scan input or the scan output
        frontier = [net]
        for _ in range(10):
            found = []
            for current in frontier:
                for comp, pin in loads.get(current, []):
                    if comp == "PIN" and pin == f"scan_out[{chain}]":
                        return ("PIN", pin)
                    if pin == "SCD" or (pin == "D" and components.get(comp, ("",))[0] == "sg13g2_dllrq_1"):
                        return (comp, pin)
                    master = components.get(comp, ("",))[0]
                    if pin == "A" and master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                        found.append(drives.get((comp, "X")))
                    if pin == "A" and master.startswith("sg13g2_inv_"):
                        found.append(drives.get((comp, "Y")))
            frontier = [n for n in found if n]
        return None

    on_chain = set()
    lengths = []
    for chain in range(CHAINS):
        net = drives.get(("PIN", f"scan_in[{chain}]"))
        flops = []
        ended = False
        for _ in range(len(scan_flops) + 100):
            element = next_element(net, chain) if net else None
            if element is None:
                break
            if element[0] == "PIN":
                ended = True
                break
            comp = element[0]
            if comp in scan_flops:
                flops.append(comp)
            net = drives.get((comp, "Q"))
        check(ended, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] through {len(flops)} flops")
        if flops:
            check(not SYNC_FIRST.search(flops[-1]), f"chain {chain} ends on {flops[-1]}, no synchronizer first stage")
        lengths.append(len(flops))
        on_chain.update(flops)
    check(len(lengths) == CHAINS and min(lengths) > 0, f"{CHAINS} chains of {lengths}")
    if lengths and max(lengths):
        spread = (max(lengths) - min(lengths)) / max(lengths)
        check(spread <= BALANCE, f"chain balance {100 * spread:.2f}% (limit {100 * BALANCE:.0f}%)")
    occ_on = [n for n in on_chain if OCC.search(n)]
    check(not occ_on, f"{len(occ_on)} clock controller flops on chains")
    occ_scan = [n for n in scan_flops if OCC.search(n)]
    check(not occ_scan, f"{len(occ_scan)} clock controller flops swapped to scan flops")
    spares = {n for n in scan_flops if n.startswith(SPARES) and n not in used}
    if spares:
        stitched = sorted(spares & on_chain)
        check(not stitched, f"{len(spares)} {'unused ' if used else ''}spare flops ({SPARES}*) left out of the chain rule, "
                            f"{len(stitched)} of them on a chain {stitched[:3]}")
    if used:
        unknown = sorted(used - set(design["components"]))
        check(not unknown, f"{len(used) - len(unknown)} of {len(used)} used spare cells in the layout {unknown[:3]}")
        taken = used & scan_flops
        apart = sorted(taken - on_chain)
        check(not apart, f"{len(taken)} used spare flops on a chain, {len(apart)} off every chain {apart[:3]}")
    stray = scan_flops - on_chain - spares
    check(not stray, f"{len(stray)} scan flops off every chain {sorted(stray)[:3]}")

    print(f"{len(failures)} failures")
    if failures:
        print(f"own-floorplan FAIL {failures[0]}" + (f" ({len(failures) - 1} more failures)" if len(failures) > 1 else ""))
        print(f"pending row: own-floorplan  {failures[0]}")
        return 1
    print(f"own-floorplan PASS floorplan, utilization figure, pins and scan chains of {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
