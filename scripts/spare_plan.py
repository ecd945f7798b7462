#!/usr/bin/env python3
"""Plan the spare cell groups and decap cells of ECO 2, check the reach of the spares and count both."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

from netlist_sim import read_used

MIX = [
    ("sg13g2_inv_1", 2),
    ("sg13g2_nand2_1", 2),
    ("sg13g2_nor2_1", 2),
    ("sg13g2_a22oi_1", 1),
    ("sg13g2_o21ai_1", 1),
    ("sg13g2_mux2_1", 1),
    ("sg13g2_buf_2", 1),
    ("sg13g2_sdfrbpq_1", 1),
    ("sg13g2_slgcp_1", 1),
]
TIE = "sg13g2_tielo"

FILLER = re.compile(r"^sg13g2_fill_\d+$")
FLOP = re.compile(r"^sg13g2_s?df\w+$")
LATCH = re.compile(r"^sg13g2_dl[hl]\w*$")
DECAPS = ("sg13g2_decap_4", "sg13g2_decap_8")
DECAP_SITES = {"sg13g2_fill_4": "sg13g2_decap_4", "sg13g2_fill_8": "sg13g2_decap_8"}
DECAP_PREFIX = "ECO2_DECAP_"
SPARE = re.compile(r"^spare_g(\d{2,})_(tie_)?([a-z0-9_]+)_(\d+)$")

UNITS = [
    ("u_core.u_bfly.", "butterfly multipliers"),
    ("u_core.u_rebuild.", "rebuild multipliers"),
    ("u_front.", "sample front"),
    ("u_sbuf.", "sample front"),
]
REGIONS = ["SRAM", "butterfly multipliers", "rebuild multipliers", "sample front", "other logic"]
SRAM_REACH_UM = 20.0

# points are legal spots for the group's flop, so the margin only absorbs a move of the flop by the
# detailed placer (two rows or a few sites). it cannot be much larger, because a few registers at the
# pin edge of u_ref1 have no filler run that holds a flop within 140.2 um.
MARGIN_UM = 8.0
HALO_UM = 10.0
EPSILON_0 = 8.8541878128e-12


class Failure(Exception):
    pass


# lef and def

def read_lef(paths):
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"missing LEF {path}")
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
                cells[name] = {"class": "SITE" if words[0] == "SITE" else None, "size": None}
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
            elif name and words[:1] == ["CLASS"] and cells[name]["class"] is None:
                cells[name]["class"] = words[1].rstrip(";")
            elif name and words[:1] == ["SIZE"] and cells[name]["size"] is None:
                cells[name]["size"] = (float(words[1]), float(words[3]))
    return cells


COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)(.*)\Z", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
BLOCKAGE = re.compile(r"^\s*-\s+PLACEMENT\b[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", re.M)


class Design:
    def __init__(self, path, cells):
        if not Path(path).is_file():
            raise Failure(f"missing DEF {path}")
        text = Path(path).read_text(errors="replace")
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not units or not section:
            raise Failure(f"{path}: no units or no COMPONENTS section")
        self.units = int(units.group(1))
        self.path = path

        self.components = []
        for item in section.group(2).split(";"):
            if not item.strip():
                continue
            match = COMPONENT.match(item)
            place = PLACEMENT.search(match.group(3)) if match else None
            if not place:
                raise Failure(f"{path}: unparsed or unplaced component: {' '.join(item.split())[:120]}")
            name = match.group(1).replace("\\", "")
            self.components.append((name, match.group(2), int(place.group(2)), int(place.group(3)), place.group(4)))
        if len(self.components) != int(section.group(1)):
            raise Failure(f"{path}: {len(self.components)} components read, {section.group(1)} declared")

        missing = sorted({master for _, master, *_ in self.components if (cells.get(master) or {}).get("size") is None})
        if missing:
            raise Failure(f"{path}: no LEF size for {', '.join(missing[:5])}")
        self.cells = cells

        self.rows = []
        for row in ROW.finditer(text):
            site = cells.get(row.group(1))
            if not site or not site["size"]:
                raise Failure(f"{path}: no LEF size for site {row.group(1)}")
            count_x, count_y, step_x = int(row.group(5)), int(row.group(6)), int(row.group(7))
            if count_y != 1:
                raise Failure(f"{path}: row with {count_y} sites in y")
            x, y = int(row.group(2)), int(row.group(3))
            self.rows.append((x, y, x + count_x * step_x, y + self.dbu(site["size"][1])))
        if not self.rows:
            raise Failure(f"{path}: no rows")
        self.row_height = self.rows[0][3] - self.rows[0][1]
        blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
        found = list(BLOCKAGE.finditer(blockages.group(1))) if blockages else []
        self.blockages = [tuple(int(v) for v in b.groups()) for b in found]
        self.hard_blockages = [tuple(int(v) for v in b.groups()) for b in found if "+ SOFT" not in b.group(0)]
        self.site = int(re.search(r"STEP\s+(\d+)", ROW.search(text).group(0)).group(1))

    def dbu(self, microns):
        return round(microns * self.units)

    def um(self, value):
        return value / self.units

    def box(self, component):
        _, master, x, y, orient = component
        width, height = self.cells[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + self.dbu(width), y + self.dbu(height))

    def centre(self, component):
        x0, y0, x1, y1 = self.box(component)
        return ((x0 + x1) // 2, (y0 + y1) // 2)

    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))

    def srams(self):
        return [(c[0], self.box(c)) for c in self.components if self.cells[c[1]]["class"] == "BLOCK"]


def is_register(master):
    return bool(FLOP.match(master) or LATCH.match(master))


def registers(design, used=frozenset()):
    found = [(*design.centre(c), c[0]) for c in design.components
             if is_register(c[1]) and (not c[0].startswith("spare_") or c[0] in used)]
    if not found:
        raise Failure(f"{design.path}: no registers")
    return found


def spare_flops(design, used=frozenset()):
    return [(*design.centre(c), c[0]) for c in design.components
            if c[0].startswith("spare_") and c[0] not in used and FLOP.match(c[1])]


def spares(design):
    groups, cells, ties, errors = set(), {}, {}, []
    for name, master, *_ in design.components:
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            errors.append(f"{name} does not follow the spare naming")
            continue
        groups.add(int(match.group(1)))
        if match.group(2):
            ties[master] = ties.get(master, 0) + 1
            if master != TIE:
                errors.append(f"{name} is a {master}, not a {TIE}")
        else:
            cells[master] = cells.get(master, 0) + 1
            if master != "sg13g2_" + match.group(3):
                errors.append(f"{name} is a {master}")
    return groups, cells, ties, errors


# nearest neighbour

class Index:
    def __init__(self, items, cell):
        self.cell = cell
        self.buckets = {}
        for item in items:
            self.buckets.setdefault((item[0] // cell, item[1] // cell), []).append(item)
        keys = list(self.buckets) or [(0, 0)]
        self.span = (min(k[0] for k in keys), max(k[0] for k in keys), min(k[1] for k in keys), max(k[1] for k in keys))

    def nearest(self, x, y):
        ci, cj = x // self.cell, y // self.cell
        limit = max(abs(ci - self.span[0]), abs(ci - self.span[1]), abs(cj - self.span[2]), abs(cj - self.span[3]))
        best, best_distance = None, None
        for ring in range(limit + 1):
            if best is not None and best_distance <= (ring - 1) * self.cell:
                break
            if ring == 0:
                keys = [(ci, cj)]
            else:
                keys = [(i, cj - ring) for i in range(ci - ring, ci + ring + 1)]
                keys += [(i, cj + ring) for i in range(ci - ring, ci + ring + 1)]
                keys += [(ci - ring, j) for j in range(cj - ring + 1, cj + ring)]
                keys += [(ci + ring, j) for j in range(cj - ring + 1, cj + ring)]
            for key in keys:
                for item in self.buckets.get(key, ()):
                    distance = abs(item[0] - x) + abs(item[1] - y)
                    if best is None or distance < best_distance:
                        best, best_distance = item, distance
        return best, best_distance


# regions

def box_distance(x, y, box):
    dx = max(box[0] - x, 0, x - box[2])
    dy = max(box[1] - y, 0, y - box[3])
    return (dx * dx + dy * dy) ** 0.5


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return "other logic"


class Regions:
    def __init__(self, design, found):
        self.srams = [box for _, box in design.srams()]
        self.reach = design.dbu(SRAM_REACH_UM)
        self.index = Index(found, design.dbu(40))

    def of(self, x, y):
        if any(box_distance(x, y, box) <= self.reach for box in self.srams):
            return "SRAM"
        register, _ = self.index.nearest(x, y)
        return unit_of(register[2])


def region_table(design, regions, masters, capacitance=None):
    table = {region: {"count": 0, "by_master": {m: 0 for m in masters}, "area_um2": 0.0} for region in REGIONS}
    if capacitance is not None:
        for row in table.values():
            row["capacitance_pF"] = 0.0
    for component in design.components:
        if component[1] not in masters:
            continue
        row = table[regions.of(*design.centre(component))]
        row["count"] += 1
        row["by_master"][component[1]] += 1
        width, height = design.cells[component[1]]["size"]
        row["area_um2"] += width * height
        if capacitance is not None:
            row["capacitance_pF"] += capacitance[masters[component[1]]] * 1e12
    rows = list(table.values())
    table["total"] = {"count": sum(r["count"] for r in rows),
                      "by_master": {m: sum(r["by_master"][m] for r in rows) for m in masters},
                      "area_um2": sum(r["area_um2"] for r in rows)}
    if capacitance is not None:
        table["total"]["capacitance_pF"] = sum(r["capacitance_pF"] for r in rows)
    for row in table.values():
        for key in ("area_um2", "capacitance_pF"):
            if key in row:
                row[key] = round(row[key], 3)
    return table


def print_table(title, table):
    print(title)
    masters = list(table["total"]["by_master"])
    cap = "capacitance_pF" in table["total"]
    print(f"  {'region':22}" + "".join(f" {m.removeprefix('sg13g2_'):>8}" for m in masters)
          + f" {'area um2':>10}" + (f" {'pF, estimate':>13}" if cap else ""))
    for region in REGIONS + ["total"]:
        row = table[region]
        print(f"  {region:22}" + "".join(f" {row['by_master'][m]:>8}" for m in masters) + f" {row['area_um2']:>10.1f}"
              + (f" {row['capacitance_pF']:>13.2f}" if cap else ""))


# decap capacitance from the kit

def spice_number(text):
    match = re.fullmatch(r"([-+]?[0-9.]+(?:e[-+]?\d+)?)(meg|[tgkmunpfa])?", text.lower())
    if not match:
        raise Failure(f"unparsed SPICE value {text}")
    scale = {"t": 1e12, "g": 1e9, "meg": 1e6, "k": 1e3, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12,
             "f": 1e-15, "a": 1e-18, None: 1.0}
    return float(match.group(1)) * scale[match.group(2)]


def model_parameters(text, model):
    match = re.search(r"^\.model\s+" + re.escape(model) + r"\s+\S+(.*?)(?=^\s*$|^\.model|^\*)", text, re.M | re.S | re.I)
    if not match:
        raise Failure(f"model {model} not found")
    block = match.group(1).replace("\n+", " ")
    return {key.lower(): value.strip("'") for key, value in re.findall(r"(\w+)\s*=\s*('[^']*'|\S+)", block)}


def corner_parameters(path, corner):
    match = re.search(r"^\.LIB\s+" + corner + r"\s*$(.*?)^\.ENDL", Path(path).read_text(), re.M | re.S | re.I)
    if not match:
        raise Failure(f"{path}: no corner {corner}")
    return {name: spice_number(value) for name, value in re.findall(r"^\s*\.param\s+(\w+)\s*=\s*(\S+)", match.group(1), re.M)}


def evaluate(expression, parameters):
    value = 1.0
    for factor in expression.split("*"):
        factor = factor.strip()
        if re.fullmatch(r"[A-Za-z_]\w*", factor):
            if factor not in parameters:
                raise Failure(f"parameter {factor} not found in the typical corner")
            value *= parameters[factor]
        else:
            value *= spice_number(factor)
    return value


def decap_capacitance(cdl, models):
    """Gate oxide capacitance of each decap master in farads, from the kit's netlists and typical models."""
    files = {"cdl": Path(cdl), "parm": Path(models) / "sg13g2_moslv_parm.lib",
             "mod": Path(models) / "sg13g2_moslv_mod.lib", "corner": Path(models) / "cornerMOSlv.lib"}
    for path in files.values():
        if not path.is_file():
            raise Failure(f"missing kit file {path}")
    netlist = files["cdl"].read_text(errors="replace")
    parm = files["parm"].read_text(errors="replace")
    mod = files["mod"].read_text(errors="replace")
    typical = corner_parameters(files["corner"], "mos_tt")

    oxide, result, devices = {}, {}, {}
    for master in DECAPS:
        body = re.search(r"^\.SUBCKT\s+" + master + r"\s.*?$(.*?)^\.ENDS", netlist, re.M | re.S | re.I)
        lines = [line.split() for line in (body.group(1).splitlines() if body else []) if line[:1] in ("M", "m")]
        if not lines:
            raise Failure(f"{files['cdl']}: no devices for {master}")
        total = 0.0
        for words in lines:
            device = words[5]
            values = dict(word.lower().split("=", 1) for word in words[6:] if "=" in word)
            if not {"w", "l"} <= set(values):
                raise Failure(f"{master}: no W or L on {words[0]}")
            if device not in oxide:
                wrapper = re.search(r"^\.subckt\s+" + device + r"\s(.*?)^\.ends", mod, re.M | re.S | re.I)
                model = re.search(r"^\s*N\S*\s+\S+\s+\S+\s+\S+\s+\S+\s+(\S+)", wrapper.group(1), re.M) if wrapper else None
                if not model:
                    raise Failure(f"{files['mod']}: no model for {device}")
                parameters = model_parameters(parm, model.group(1))
                if "toxo" not in parameters or "epsroxo" not in parameters:
                    raise Failure(f"{files['parm']}: no toxo or epsroxo in {model.group(1)}")
                oxide[device] = (evaluate(parameters["toxo"], typical), evaluate(parameters["epsroxo"], typical))
            thickness, permittivity = oxide[device]
            width, length = spice_number(values["w"]), spice_number(values["l"])
            multiplier = spice_number(values.get("m", "1"))
            total += multiplier * EPSILON_0 * permittivity * width * length / thickness
            devices.setdefault(master, []).append(
                {"device": words[0], "model": device, "w_um": width * 1e6, "l_um": length * 1e6,
                 "ng": int(values.get("ng", "1")), "m": multiplier, "tox_nm": thickness * 1e9})
        result[master] = total
    return result, devices


# plan

def filler_runs(design, halos):
    """Runs of abutting fillers in each row outside the SRAM halos, keyed by the row's y."""
    rows = {}
    for component in design.components:
        if FILLER.match(component[1]):
            x0, y0, x1, _ = design.box(component)
            rows.setdefault(y0, []).append([x0, x1])
    for y, runs in rows.items():
        runs.sort()
        merged = [runs[0]]
        for run in runs[1:]:
            if run[0] == merged[-1][1]:
                merged[-1][1] = run[1]
            else:
                merged.append(run)
        for box in halos:
            if box[1] < y + design.row_height and y < box[3]:
                merged = [piece for run in merged
                          for piece in ([run[0], min(run[1], box[0])], [max(run[0], box[2]), run[1]]) if piece[1] > piece[0]]
        rows[y] = merged
    return rows


def fit(design, rows, width, x, y):
    """Nearest place for a cell of the given width in a filler run, as (distance, row, run, left edge)."""
    half_height = design.row_height // 2
    best = None
    for row_y in sorted(rows, key=lambda r: abs(r + half_height - y)):
        dy = abs(row_y + half_height - y)
        if best is not None and dy >= best[0]:
            break
        for run in rows[row_y]:
            if run[1] - run[0] < width:
                continue
            steps = min(max(round((x - width / 2 - run[0]) / design.site), 0), (run[1] - run[0] - width) // design.site)
            left = run[0] + steps * design.site
            distance = dy + abs(left + width / 2 - x)
            if best is None or distance < best[0]:
                best = (distance, row_y, run, left)
    return best


def row_runs(design, halos, soft_open=False):
    """Whole rows outside the SRAM halos and placement blockages, keyed by the row's y, for a layout that has
    no fillers yet. With soft_open, soft blockages outside the halos may hold a group."""
    rows = {}
    for x0, y0, x1, _ in design.rows:
        rows.setdefault(y0, []).append([x0, x1])
    for y, runs in rows.items():
        runs.sort()
        merged = [runs[0]]
        for run in runs[1:]:
            if run[0] <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], run[1])
            else:
                merged.append(run)
        for box in halos + (design.hard_blockages if soft_open else design.blockages):
            if box[1] < y + design.row_height and y < box[3]:
                merged = [piece for run in merged
                          for piece in ([run[0], min(run[1], box[0])], [max(run[0], box[2]), run[1]]) if piece[1] > piece[0]]
        rows[y] = merged
    return rows


def take(rows, row_y, run, left, width):
    runs = rows[row_y]
    index = runs.index(run)
    pieces = [piece for piece in ([run[0], left], [left + width, run[1]]) if piece[1] > piece[0]]
    runs[index:index + 1] = pieces


def trial_fit(design, rows, points):
    """Place every group greedily into the filler runs, all flops first, each tie next to its spare."""
    widths = {master: design.dbu(design.cells[master]["size"][0]) for master, _ in MIX + [(TIE, 0)]}
    flops = [item for item in MIX if FLOP.match(item[0])]
    others = sorted((item for item in MIX if not FLOP.match(item[0])), key=lambda item: -widths[item[0]])
    results = {name: {"name": name, "flop_um": 0.0, "spread_um": 0.0} for name, _, _ in points}
    placements = []

    def place(instance, group, point, x, y, master):
        found = fit(design, rows, widths[master], x, y)
        if not found:
            raise Failure(f"no room for {master} of {group}")
        _, row_y, run, left = found
        take(rows, row_y, run, left, widths[master])
        placements.append((instance, master, left, row_y))
        centre = (left + widths[master] // 2, row_y + design.row_height // 2)
        distance = design.um(abs(centre[0] - point[0]) + abs(centre[1] - point[1]))
        result = results[group]
        result["spread_um"] = max(result["spread_um"], distance)
        if FLOP.match(master):
            result["flop_um"] = max(result["flop_um"], distance)
        return centre

    for kind in (flops, others):
        for group, x, y in points:
            for master, count in kind:
                suffix = master.removeprefix("sg13g2_")
                for number in range(count):
                    centre = place(f"{group}_{suffix}_{number}", group, (x, y), x, y, master)
                    place(f"{group}_tie_{suffix}_{number}", group, (x, y), *centre, TIE)
    return list(results.values()), placements


def lattice(core, pitch):
    """Checkerboard nodes over the core with nodes on its edges, the steps shrunk to fit."""
    width, height = core[2] - core[0], core[3] - core[1]
    columns, lines = -(-width // pitch), -(-height // pitch)
    step_x, step_y = width / columns, height / lines
    nodes = [(round(core[0] + i * step_x), round(core[1] + j * step_y))
             for j in range(lines + 1) for i in range(columns + 1) if (i + j) % 2 == 0]
    return nodes, step_x, step_y


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def plan(args):
    cells = read_lef(args.lef)
    design = Design(args.def_file, cells)
    found = registers(design)
    reach = design.dbu(args.reach)
    margin = design.dbu(MARGIN_UM)
    pitch = reach - margin
    if pitch <= 0:
        raise Failure(f"reach {args.reach} um leaves no pitch after the margin of {MARGIN_UM} um")
    halo = design.dbu(args.halo)
    halos = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for _, b in design.srams()]
    core = design.core()
    rows = row_runs(design, halos, args.soft_open) if args.placed else filler_runs(design, halos)
    flop_width = design.dbu(cells["sg13g2_sdfrbpq_1"]["size"][0])

    nodes, step_x, step_y = lattice(core, pitch)

    def reaches(register, point):
        return abs(register[0] - point[0]) + abs(register[1] - point[1]) <= pitch

    # registers by nearest lattice node
    index = Index([(x, y, n) for n, (x, y) in enumerate(nodes)], pitch)
    served = {}
    for register in found:
        (_, _, number), _ = index.nearest(register[0], register[1])
        served.setdefault(number, []).append(register)

    # snap each node to the nearest spot that holds the group's flop, sram nodes last; a node whose
    # registers all lie in reach of spots already taken is dropped
    spots = [(row_y, run) for row_y, runs in rows.items() for run in runs if run[1] - run[0] >= flop_width]
    if not spots:
        raise Failure(f"no {'row outside the SRAM halos and blockages' if args.placed else 'filler run'} holds a spare flop")

    def keep(spot):
        kept.append(spot)
        left, row_y = spot[0] - flop_width // 2, spot[1] - design.row_height // 2
        run = next(run for y, run in spots if y == row_y and run[0] <= left and left + flop_width <= run[1])
        take(rows, row_y, run, left, flop_width)
        spots[:] = [(y, r) for y, runs in rows.items() for r in runs if r[1] - r[0] >= flop_width]

    order = sorted(range(len(nodes)), key=lambda n: any(inside(*nodes[n], box) for box in halos))
    kept, snapped, moved, split, dropped = [], [], [], [], []
    for number in order:
        node = nodes[number]
        on_sram = any(inside(*node, box) for box in halos)
        orphans = [r for r in served.get(number, []) if not any(reaches(r, p) for p in kept)]
        if not orphans:
            reason = ("the nearest point of no register" if number not in served else
                      "on an SRAM, its registers are in reach of other points" if on_sram else
                      "its registers are in reach of other points")
            dropped.append((node, reason))
            continue

        def toward(x):
            for row_y, run in spots:
                steps = min(max(round((x - flop_width / 2 - run[0]) / design.site), 0),
                            (run[1] - run[0] - flop_width) // design.site)
                spot = (run[0] + steps * design.site + flop_width // 2, row_y + design.row_height // 2)
                yield (abs(spot[0] - node[0]) + abs(spot[1] - node[1]), spot)

        candidates = sorted(toward(node[0]))
        whole = next((c for c in candidates if all(reaches(r, c[1]) for r in orphans)), None)
        if whole:
            keep(whole[1])
            (moved if on_sram or whole is not candidates[0] else snapped).append((node, whole[1], whole[0]))
            continue

        # a wide SRAM or a crowded area can leave no single spot in reach of all the node's registers,
        # so the node is split, serving its farthest register first each time
        while orphans:
            farthest = max(orphans, key=lambda r: abs(r[0] - node[0]) + abs(r[1] - node[1]))
            options = [c for c in toward(farthest[0]) if reaches(farthest, c[1])]
            if not options:
                break
            best = max(options, key=lambda c: (sum(reaches(r, c[1]) for r in orphans), -c[0]))
            keep(best[1])
            split.append((node, best[1], best[0]))
            orphans = [r for r in orphans if not reaches(r, best[1])]

    # points that are nobody's nearest
    index = Index([(x, y, n) for n, (x, y) in enumerate(kept)], pitch)
    nearest = {index.nearest(r[0], r[1])[0][2] for r in found}
    dropped += [(point, "the nearest point of no register") for n, point in enumerate(kept) if n not in nearest]
    kept = sorted((point for n, point in enumerate(kept) if n in nearest), key=lambda p: (p[1], p[0]))
    named = [(f"spare_g{number:02d}", x, y) for number, (x, y) in enumerate(kept)]

    # every register within the pitch of a kept point
    index = Index([(x, y, name) for name, x, y in named], pitch)
    worst = max(((index.nearest(r[0], r[1])[1], r) for r in found), key=lambda item: item[0])
    spare_count = len(named) * sum(count for _, count in MIX)
    placed = sum(1 for c in design.components if not FILLER.match(c[1]) and cells[c[1]]["class"] != "BLOCK")
    placed_all = sum(1 for c in design.components if not FILLER.match(c[1]))
    # a globally placed layout has no fillers, and the detailed placer legalizes the groups later
    if not args.placed:
        fits, placements = trial_fit(design, filler_runs(design, halos), named)
        group_area = sum(cells[master]["size"][0] * cells[master]["size"][1] for _, master, _, _ in placements)
        worst_flop = max(fits, key=lambda f: f["flop_um"])
        worst_spread = max(fits, key=lambda f: f["spread_um"])
        regions = Regions(design, found)
        free = region_table(design, regions, DECAP_SITES)
    masters = {}
    for component in design.components:
        if is_register(component[1]) and not component[0].startswith("spare_"):
            masters[component[1]] = masters.get(component[1], 0) + 1

    def shifts(items):
        return [{"node_um": [design.um(v) for v in a], "point_um": [design.um(v) for v in b], "distance_um": design.um(d)}
                for a, b, d in items]

    result = {
        "generator": "generated by scripts/spare_plan.py plan" + (" --placed" if args.placed else ""),
        "start": str(args.def_file),
        "reach_um": args.reach,
        "margin_um": MARGIN_UM,
        "pitch_um": design.um(pitch),
        "lattice_step_um": [round(design.um(step_x), 3), round(design.um(step_y), 3)],
        "halo_um": args.halo,
        "core_um": [design.um(v) for v in core],
        "mix": [{"master": master, "count": count} for master, count in MIX],
        "tie": TIE,
        "points": [{"name": name, "x_um": design.um(x), "y_um": design.um(y)} for name, x, y in named],
        "lattice_nodes": len(nodes),
        "snapped": shifts(snapped),
        "moved": shifts(moved),
        "split": shifts(split),
        "dropped": [{"node_um": [design.um(v) for v in p], "reason": why} for p, why in dropped],
        "registers": {"count": len(found), "by_master": dict(sorted(masters.items())),
                      "largest_distance_um": design.um(worst[0]), "register": worst[1][2],
                      "at_um": [design.um(worst[1][0]), design.um(worst[1][1])]},
        **({} if args.placed else {"trial_fit": {
            "largest_flop_offset_um": worst_flop["flop_um"], "flop_group": worst_flop["name"],
            "largest_group_spread_um": worst_spread["spread_um"], "spread_group": worst_spread["name"],
            "group_area_um2": round(group_area, 3)}}),
        "counts": {"groups": len(named), "spares": spare_count, "tie_cells": spare_count,
                   "placed_instances": placed, "placed_instances_with_srams": placed_all,
                   "spares_pct": round(100 * spare_count / placed, 3)},
        **({} if args.placed else {"free_filler": free}),
    }
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    if args.tcl:
        lines = ["# generated by scripts/spare_plan.py plan" + (" --placed" if args.placed else ""), "set spare_points {"]
        lines += [f"  {{{name} {design.um(x):.3f} {design.um(y):.3f}}}" for name, x, y in named]
        lines += ["}", "set spare_mix {"]
        lines += [f"  {{{master} {count}}}" for master, count in MIX]
        lines += ["}", f"set spare_tie {TIE}", ""]
        Path(args.tcl).write_text("\n".join(lines))

    print("group mix, each spare with one " + TIE)
    for master, count in MIX:
        print(f"  {master:20} {count}")
    print(f"registers {len(found)}: {', '.join(f'{m} {n}' for m, n in sorted(masters.items()))}")
    print(f"reach {args.reach:g} um, margin {MARGIN_UM:g} um, pitch {design.um(pitch):g} um, "
          f"lattice steps {design.um(step_x):.2f} x {design.um(step_y):.2f} um over the core")
    largest_snap = max((d for _, _, d in snapped), default=0)
    print(f"lattice nodes {len(nodes)}: {len(snapped)} snapped to a {'row' if args.placed else 'flop'} spot (largest shift {design.um(largest_snap):.2f} um), "
          f"{len(moved)} moved, {len(split)} points from split nodes, {len(dropped)} dropped")
    for label, items in (("moved", moved), ("split", split)):
        if items:
            source, target, distance = max(items, key=lambda item: item[2])
            print(f"  farthest {label}: ({design.um(source[0]):.1f}, {design.um(source[1]):.1f}) to "
                  f"({design.um(target[0]):.1f}, {design.um(target[1]):.1f}), {design.um(distance):.1f} um")
    reasons = {}
    for _, why in dropped:
        reasons[why] = reasons.get(why, 0) + 1
    for why, count in reasons.items():
        print(f"  dropped {count}: {why}")
    print(f"groups {len(named)}, spares {spare_count}, tie cells {spare_count}, "
          f"{100 * spare_count / placed:.2f}% of {placed} placed instances ({placed_all} with the SRAMs)")
    print(f"largest register to point distance {design.um(worst[0]):.2f} um ({worst[1][2]})")
    if not args.placed:
        print(f"trial fit: flop within {worst_flop['flop_um']:.2f} um of its point ({worst_flop['name']}), "
              f"every cell of a group within {worst_spread['spread_um']:.2f} um ({worst_spread['name']})")
        print_table("free fill_4 and fill_8 sites by region", free)
        print(f"the groups take {group_area:.1f} um2 of filler area in the trial fit")

    failures = []
    if worst[0] > pitch:
        failures.append(f"register {worst[1][2]} is {design.um(worst[0]):.2f} um from the nearest point, "
                        f"over {design.um(pitch):g} um")
    if not args.placed and worst_flop["flop_um"] > MARGIN_UM:
        failures.append(f"the flop of {worst_flop['name']} lands {worst_flop['flop_um']:.2f} um from its point, "
                        f"over the margin")
    for failure in failures:
        print("FAIL " + failure)
    print("plan " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


# reach and figures

def farthest(design, found, flops):
    index = Index(flops, design.dbu(50))
    worst = None
    for register in found:
        spare, distance = index.nearest(register[0], register[1])
        if worst is None or distance > worst[0]:
            worst = (distance, register, spare)
    return worst


def reach_figures(design, used=frozenset()):
    found = registers(design, used)
    flops = spare_flops(design, used)
    if not flops:
        raise Failure(f"{design.path}: no spare flops")
    distance, register, spare = farthest(design, found, flops)
    return {"registers": len(found), "spare_flops": len(flops), "largest_distance_um": design.um(distance),
            "register": register[2], "at_um": [design.um(register[0]), design.um(register[1])], "spare_flop": spare[2]}


def used_list(path, names):
    """Used spare cells of a list, each of them among the given names."""
    try:
        used = read_used(path)
    except ValueError as error:
        raise Failure(str(error))
    missing = sorted(used - set(names))
    if missing:
        raise Failure(f"used spare {missing[0]} is not in the design ({len(missing)} missing)")
    return used


def reach(args):
    design = Design(args.def_file, read_lef(args.lef))
    used = used_list(args.used, [c[0] for c in design.components]) if args.used else frozenset()
    figures = reach_figures(design, used)
    figures["reach_um"] = args.reach
    passed = figures["largest_distance_um"] <= args.reach
    figures["verdict"] = "PASS" if passed else "FAIL"
    if used:
        taken = sorted(c[0] for c in design.components if c[0] in used and FLOP.match(c[1]))
        figures["used_spare_flops"] = taken
        print(f"used spare flops {len(taken)}, counted as registers and not as spares: {', '.join(taken)}")
    print(f"registers {figures['registers']}, spare flops {figures['spare_flops']}")
    print(f"largest distance to a spare flop {figures['largest_distance_um']:.2f} um: {figures['register']} "
          f"at ({figures['at_um'][0]:.2f}, {figures['at_um'][1]:.2f}), nearest {figures['spare_flop']}")
    print(f"reach {figures['verdict']} (limit {args.reach} um)")
    if args.json:
        Path(args.json).write_text(json.dumps(figures, indent=1) + "\n")
    return 0 if passed else 1


def figures(args):
    cells = read_lef(args.lef)
    capacitance, devices = decap_capacitance(args.cdl, args.models)
    design = Design(args.def_file, cells)
    found = registers(design)
    regions = Regions(design, found)

    decap_name = re.compile("^" + re.escape(args.decap_prefix) + r"\d+$")
    strays = [c[0] for c in design.components if c[1] in DECAPS and not decap_name.match(c[0])]
    decaps = region_table(design, regions, {master: master for master in DECAPS}, capacitance)
    groups, spare_cells, ties, errors = spares(design)
    errors += [f"{name} is a decap cell outside the {args.decap_prefix} names" for name in strays[:5]]
    distance = reach_figures(design)

    result = {
        "generator": "generated by scripts/spare_plan.py figures",
        "def": str(args.def_file),
        "decap_capacitance_fF": {master: round(value * 1e15, 3) for master, value in capacitance.items()},
        "decap_devices": devices,
        "capacitance_basis": "estimate: gate oxide only (eps_ox W L / tox at the typical corner), "
                             "no poly depletion and no inversion layer, so an upper bound",
        "decaps": decaps,
        "spares": {"groups": len(groups), "cells": sum(spare_cells.values()), "by_master": dict(sorted(spare_cells.items())),
                   "tie_cells": sum(ties.values()), "tie_by_master": ties},
        "reach": distance,
    }
    print("decap capacitance per cell (estimate, gate oxide only, no poly depletion or inversion layer):")
    for master, value in capacitance.items():
        parts = ", ".join(f"{d['device']} W {d['w_um']:.2f} L {d['l_um']:.2f} ng {d['ng']} tox {d['tox_nm']:.4f} nm"
                          for d in devices[master])
        print(f"  {master:16} {value * 1e15:8.2f} fF ({parts})")
    print_table("decap cells by region", decaps)
    if args.start:
        start = Design(args.start, cells)
        free = region_table(start, Regions(start, registers(start)), DECAP_SITES, capacitance)
        result["start"] = str(args.start)
        result["start_free_filler"] = free
        print_table("free fill_4 and fill_8 sites of the start by region (capacitance if each held its decap)", free)
    print(f"spare groups {len(groups)}, spare cells {sum(spare_cells.values())}, tie cells {sum(ties.values())}")
    for master, count in sorted(spare_cells.items()):
        print(f"  {master:20} {count}")
    for master, count in sorted(ties.items()):
        print(f"  {master:20} {count} (tie)")
    print(f"largest register to spare flop distance {distance['largest_distance_um']:.2f} um ({distance['register']})")
    Path(args.json).write_text(json.dumps(result, indent=1) + "\n")
    for error in errors:
        print("FAIL " + error)
    return 1 if errors else 0


# decoupling need

def pin_capacitance(libs):
    """Input pin capacitance in pF of every cell of the given Liberty files."""
    result = {}
    for path in libs:
        if not Path(path).is_file():
            raise Failure(f"missing Liberty {path}")
        text = Path(path).read_text(errors="replace")
        if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text):
            raise Failure(f"{path}: capacitance unit is not 1 pF")
        for cell in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{(.*?)(?=^\s*cell\s*\(|\Z)", text, re.M | re.S):
            pins = result.setdefault(cell.group(1), {})
            chunks = re.split(r"\bpin\s*\(", cell.group(2))[1:]
            for chunk in chunks:
                name = re.match(r'\s*"?([\w\[\]]+)"?\s*\)', chunk)
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', chunk)
                value = re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", chunk)
                if name and direction and direction.group(1) == "input" and value:
                    pins[name.group(1)] = float(value.group(1))
    return result


def netlist_load(path, pins):
    """Summed input pin capacitance of a flat netlist's instances, in pF, and the pins counted."""
    if not Path(path).is_file():
        raise Failure(f"missing netlist {path}")
    total, count = 0.0, 0
    text = Path(path).read_text(errors="replace")
    for instance in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master = instance.group(1)
        if master not in pins:
            continue
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", instance.group(3)):
            if net and pin in pins[master]:
                total += pins[master][pin]
                count += 1
            elif net and master.startswith("RM_IHPSG13") and f"{pin}[0]" in pins[master]:
                total += pins[master][f"{pin}[0]"] * (net.count(",") + 1)
                count += net.count(",") + 1
    if count == 0:
        raise Failure(f"{path}: no input pin of a known cell")
    return total, count


def decoupling(args):
    report = json.loads(Path(args.report).read_text())
    figures = report.get("figures", {})
    needed = ["power_mw", "leakage_power_mw", "period_clk_core_ns", "wire_capacitance_slow_1p08V_125C_pf"]
    missing = [name for name in needed if name not in figures]
    if missing:
        raise Failure(f"{args.report}: no figure {', '.join(missing)}")
    power = figures["power_mw"] - figures["leakage_power_mw"]
    period = figures["period_clk_core_ns"]
    wire = figures["wire_capacitance_slow_1p08V_125C_pf"]
    charge = power * period / args.volts
    switched = charge / args.volts
    pins, count = netlist_load(args.netlist, pin_capacitance(args.lib))
    own = (wire + pins - switched) / 2
    target = args.droop * args.volts / 100
    total_needed = charge / target
    needed_decap = max(0.0, total_needed - own)

    cells = read_lef(args.lef)
    capacitance, _ = decap_capacitance(args.cdl, args.models)
    start = Design(args.def_file, cells)
    free = region_table(start, Regions(start, registers(start)), DECAP_SITES, capacitance)
    room = free["total"]["capacitance_pF"]
    rows = [
        ("dynamic power on the workload, slow corner", f"{power:.2f} mW", "power less leakage"),
        ("charge per clk_core cycle", f"{charge:.1f} pC", f"power x {period} ns / {args.volts} V"),
        ("switched capacitance per cycle", f"{switched:.1f} pF", "charge / supply"),
        ("net capacitance", f"{wire + pins:.1f} pF", f"{wire:.1f} pF of wire and {pins:.1f} pF on {count} input pins"),
        ("own decoupling", f"{own:.1f} pF", "half of the nets that do not switch"),
        ("droop without decap cells", f"{charge / own * 1000:.0f} mV", "charge / own decoupling"),
        (f"capacitance for {args.droop:g}% droop", f"{total_needed:.0f} pF", f"charge / {target * 1000:.0f} mV"),
        ("decap capacitance needed", f"{needed_decap:.0f} pF", "less the own decoupling"),
        ("decap capacitance the free rows hold", f"{room:.0f} pF", "every free fill_4 and fill_8 site"),
        ("droop with the free rows filled", f"{charge / (own + room) * 1000:.0f} mV",
         f"{charge / (own + room) / args.volts * 100:.1f}% of the supply"),
    ]
    for name, value, basis in rows:
        print(f"  {name:42} {value:>10}  {basis}")
    result = {"generator": "generated by scripts/spare_plan.py decoupling", "report": str(args.report),
              "rows": [{"item": name, "value": value, "basis": basis} for name, value, basis in rows],
              "free_filler": free}
    if args.json:
        Path(args.json).write_text(json.dumps(result, indent=1) + "\n")
    return 0


def spare_table(args):
    cells = read_lef(args.lef)
    design = Design(args.def_file, cells)
    groups, spare_cells, ties, errors = spares(design)
    if not groups:
        raise Failure(f"{args.def_file}: no spare cells")
    if errors:
        raise Failure("; ".join(errors[:5]))
    used = used_list(args.used, [c[0] for c in design.components]) if args.used else None
    header = "name,cell,group,tie,x_um,y_um,centre_x_um,centre_y_um,orientation"
    lines = [header + (",used" if used is not None else "")]
    for component in sorted((c for c in design.components if c[0].startswith("spare_")), key=lambda c: c[0]):
        name, master, x, y, orient = component
        match = SPARE.match(name)
        centre_x, centre_y = design.centre(component)
        line = (f"{name},{master},spare_g{match.group(1)},{'yes' if match.group(2) else 'no'},"
                f"{design.um(x):.3f},{design.um(y):.3f},{design.um(centre_x):.3f},{design.um(centre_y):.3f},{orient}")
        if used is not None:
            line += ",yes" if name in used else ",no"
        lines.append(line)
    Path(args.csv).parent.mkdir(parents=True, exist_ok=True)
    Path(args.csv).write_text("\n".join(lines) + "\n")
    print(f"{args.csv}: {len(groups)} groups, {sum(spare_cells.values())} spare cells, {sum(ties.values())} tie cells"
          + (f", {len(used)} used" if used is not None else ""))
    return 0


def lef_pins(paths):
    """Signal pins of every LEF macro as {macro: {pin: direction}}."""
    result, macro, pin = {}, None, None
    for path in paths:
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                macro, pin = words[1], None
                result[macro] = {}
            elif macro and words[:1] == ["PIN"] and len(words) == 2:
                pin = words[1]
            elif macro and pin and words[:1] == ["DIRECTION"]:
                result[macro][pin] = words[1].rstrip(";")
            elif macro and pin and words[:1] == ["USE"] and words[1].rstrip(";") in ("POWER", "GROUND"):
                result[macro].pop(pin, None)
            elif words[:1] == ["END"] and words[1:2] == [pin]:
                pin = None
    return result


def ties(args):
    pins = lef_pins(args.lef)
    if not Path(args.netlist).is_file():
        raise Failure(f"missing netlist {args.netlist}")
    text = Path(args.netlist).read_text(errors="replace")
    instances, members = {}, {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        name = name.lstrip("\\")
        connected = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
            connected[pin] = net
            if net:
                members.setdefault(net, []).append((name, pin))
        instances[name] = (cell, connected)
    spare_names = sorted(n for n in instances if n.startswith("spare_"))
    if not spare_names:
        raise Failure(f"{args.netlist}: no spare cells")
    used = used_list(args.used, spare_names) if args.used else frozenset()
    tied = {connected.get(pin) for cell, connected in instances.values() if cell.startswith(("sg13g2_tielo", "sg13g2_tiehi"))
            for pin in ("L_LO", "L_HI") if connected.get(pin)}

    errors, checked, taken = [], 0, 0
    for name in spare_names:
        match = SPARE.match(name)
        if not match:
            errors.append(f"{name} does not follow the spare naming")
            continue
        if match.group(2):
            if f"spare_g{match.group(1)}_{match.group(3)}_{match.group(4)}" not in instances:
                errors.append(f"tie cell {name} has no spare")
            continue
        cell, connected = instances[name]
        tie = f"spare_g{match.group(1)}_tie_{match.group(3)}_{match.group(4)}"
        if tie not in instances or instances[tie][0] != TIE:
            errors.append(f"{name} has no {TIE} named {tie}")
            continue
        tie_net = instances[tie][1].get("L_LO", "")
        if cell not in pins:
            errors.append(f"{name}: no LEF pins for {cell}")
            continue

        # a used spare takes functional nets, and its tie cell stays alone on its own net
        if name in used:
            if not tie_net:
                errors.append(f"tie cell {tie} of used spare {name} drives no net")
            elif set(members.get(tie_net, [])) != {(tie, "L_LO")}:
                others = sorted(set(members.get(tie_net, [])) - {(tie, "L_LO")})
                errors.append(f"tie net {tie_net} of used spare {name} also reaches {others[:3]}")
            for pin, direction in pins[cell].items():
                net = connected.get(pin, "")
                if direction == "INPUT" and (not net or "'" in net or net in tied):
                    errors.append(f"used spare {name}/{pin} is on {net or 'nothing'}, not on a functional net")
                elif direction == "OUTPUT" and not set(members.get(net, [])) - {(name, pin)}:
                    errors.append(f"used spare {name}/{pin} drives {net or 'nothing'}, which reaches no other pin")
            taken += 1
            continue

        for pin, direction in pins[cell].items():
            net = connected.get(pin, "")
            if direction == "INPUT" and net != tie_net:
                errors.append(f"{name}/{pin} is on {net or 'nothing'}, not on its tie net {tie_net or '(none)'}")
            elif direction == "OUTPUT" and net:
                errors.append(f"{name}/{pin} drives {net}")
        expected = {(tie, "L_LO")} | {(name, pin) for pin, d in pins[cell].items() if d == "INPUT"}
        others = set(members.get(tie_net, [])) - expected if tie_net else set()
        if others:
            errors.append(f"tie net {tie_net} also reaches {sorted(others)[:3]}")
        checked += 1
    if used:
        print(f"spare cells {checked} unused checked against their tie cells, {taken} used checked on functional nets, "
              f"{len(errors)} faults")
    else:
        print(f"spare cells {checked} checked against their tie cells, {len(errors)} faults")
    for error in errors[:20]:
        print(f"  {error}")
    if used:
        print(f"ties {'PASS' if not errors else 'FAIL'} every unused spare input on its own tie-low net and every unused "
              f"output open, every used spare on functional nets with its tie cell alone on its net")
    else:
        print(f"ties {'PASS' if not errors else 'FAIL'} every spare input on its own tie-low net, every spare output open")
    return 0 if not errors else 1


def main():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("plan", help="spare group points over the start layout")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--reach", type=float, required=True, help="Manhattan reach from a register to a spare flop, um")
    command.add_argument("--halo", type=float, default=HALO_UM, help="SRAM halo of the floorplan, um")
    command.add_argument("--out", required=True)
    command.add_argument("--tcl")
    command.add_argument("--soft-open", action="store_true",
                         help="with --placed, let groups stand in soft blockages outside the SRAM halos, where the "
                              "channel between two SRAMs holds their capture flops")
    command.add_argument("--placed", action="store_true",
                         help="globally placed layout without fillers: points on any row site outside the SRAM halos "
                              "and placement blockages")

    command = commands.add_parser("reach", help="distance from every register to the nearest spare flop")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--reach", type=float, required=True)
    command.add_argument("--json")
    command.add_argument("--used", help="spare cells that an ECO has given a function, one a line")

    command = commands.add_parser("figures", help="decap and spare figures of the ECO layout")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--json", required=True)
    command.add_argument("--start", help="layout the ECO starts from, for its free filler sites")
    command.add_argument("--decap-prefix", default=DECAP_PREFIX, help="name of every decap cell, before its number")
    command.add_argument("--cdl", default=f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl")
    command.add_argument("--models", default=f"{pdk}/ihp-sg13g2/libs.tech/ngspice/models")

    command = commands.add_parser("spares", help="place of every spare and tie cell, as CSV")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--csv", required=True)
    command.add_argument("--used", help="spare cells that an ECO has given a function, marked in a last column")

    command = commands.add_parser("ties", help="every spare input on its own tie-low net, every output open")
    command.add_argument("--netlist", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--used", help="spare cells that an ECO has given a function, one a line")

    command = commands.add_parser("decoupling", help="decap capacitance that a clk_core cycle's charge needs")
    command.add_argument("--report", required=True, help="sign-off report of the start layout")
    command.add_argument("--netlist", required=True, help="final netlist of the start layout")
    command.add_argument("--lib", nargs="+", required=True, help="slow-corner Liberty of the cells and SRAMs")
    command.add_argument("--def", dest="def_file", required=True, help="final layout of the start, for its free sites")
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--volts", type=float, default=1.08)
    command.add_argument("--droop", type=float, required=True, help="allowed droop, percent of the supply")
    command.add_argument("--json")
    command.add_argument("--cdl", default=f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl")
    command.add_argument("--models", default=f"{pdk}/ihp-sg13g2/libs.tech/ngspice/models")

    args = parser.parse_args()
    try:
        return {"plan": plan, "reach": reach, "figures": figures, "decoupling": decoupling,
                "spares": spare_table, "ties": ties}[args.command](args)
    except Failure as failure:
        print(f"{args.command} FAIL {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
