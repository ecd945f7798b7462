#!/usr/bin/env python3
"""Power of a signed-off release by class, by unit, by enable bank and by SRAM."""

import argparse
import bisect
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

UNITS = ["u_core.u_bfly", "u_core.u_rebuild", "u_core.u_peak", "u_core.u_seq", "u_core.u_rptq",
         "u_cfg", "u_front", "u_sbuf"]
CLASSES = ["clock tree ahead of the clock gates", "clock tree after the clock gates", "unit clock gates",
           "bank clock gates", "OCC pulse gates", "flop clock pins", "flop data", "SRAMs", "logic", "hold delay cells",
           "decap, fill, tie and antenna cells", "unused spare cells"]
TREE_CELL = re.compile(r"sg13g2_(buf|inv|mux2)_\d+$")
MUX_INPUTS = {"A0", "A1"}
PHYSICAL_CELL = re.compile(r"sg13g2_(decap|fill|tiehi|tielo|antennanp)")
# gates that the clock gate pass ahead of synthesis puts on enable banks
BANK_GATE = re.compile(r"clock_gate_\d+$")
HOLD_CELL = re.compile(r"sg13g2_dlygate")
SPARE = re.compile(r"spare_g\d+_")
TOLERANCE = 0.001


def fail(message):
    print(f"power table FAIL {message}")
    sys.exit(1)


def require(*paths):
    for path in paths:
        if not Path(path).is_file():
            fail(f"missing file {path}")


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+!*&|\[\]\']+|[(){}:;,]')


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group():
        nonlocal position
        items = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return items
            name = token
            position += 1
            if tokens[position] == ":":
                # one value token; some macro libraries leave out the semicolon
                value = tokens[position + 1]
                position += 2
                if tokens[position] == ";":
                    position += 1
                items.append((name, value.strip('"'), None))
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    items.append((name, arguments, group()))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    items.append((name, arguments, None))
            else:
                fail(f"{path}: unexpected Liberty token {tokens[position]!r} after {name}")
        return items

    library = group()
    if not library or library[0][0] != "library":
        fail(f"{path}: no library group")
    return library[0][2]


def table(body):
    index = values = None
    for name, value, _ in body:
        if name == "index_1":
            index = [float(number) for number in value[0].split(",")]
        elif name == "values":
            values = [float(number) for number in ",".join(value).split(",")]
    if values is None:
        fail("power table without values")
    return index, values


def interpolate(entry, slew):
    index, values = entry
    if index is None or len(values) == 1:
        return values[0]
    slot = min(max(bisect.bisect_left(index, slew), 1), len(index) - 1)
    low, high = index[slot - 1], index[slot]
    share = (slew - low) / (high - low)
    return values[slot - 1] + share * (values[slot] - values[slot - 1])


def held_flop(when, mode):
    literals = {}
    for literal in re.split(r"[*&]", when.replace("(", "").replace(")", "").replace(" ", "")):
        literals[literal.lstrip("!")] = not literal.startswith("!")
    for pin, level in mode.items():
        if pin in literals and literals[pin] != level:
            return False
    return "D" in literals and "Q" in literals and literals["D"] == literals["Q"]


def cell_library(paths, slew):
    cells = {}
    mode = {"SCE": False, "RESET_B": True}
    for path in paths:
        for name, arguments, body in parse_liberty(path):
            if name != "cell" or body is None:
                continue
            cell = {"pins": {}, "sequential": False, "clock_pin": None, "clock_energy": 0.0}
            cells[arguments[0]] = cell
            for item, item_arguments, item_body in body:
                if item in ("ff", "latch"):
                    cell["sequential"] = True
                if item not in ("pin", "bus") or item_body is None:
                    continue
                attributes = {key: value for key, value, nested in item_body if nested is None}
                for pin in item_arguments:
                    cell["pins"][pin] = attributes.get("direction", "")
                if attributes.get("clock") == "true" and item == "pin":
                    cell["clock_pin"] = item_arguments[0]
                    cell["clock_groups"] = [nested for key, _, nested in item_body
                                            if key == "internal_power" and nested]
            if cell["sequential"] and cell["clock_pin"]:
                groups = []
                for body_items in cell["clock_groups"]:
                    when = next((value for key, value, nested in body_items if key == "when"), None)
                    energy = sum(interpolate(table(nested), slew) for key, _, nested in body_items
                                 if key in ("rise_power", "fall_power"))
                    groups.append((when, energy))
                held = [energy for when, energy in groups if when and held_flop(when, mode)]
                plain = [energy for when, energy in groups if not when]
                chosen = held or plain or [energy for _, energy in groups]
                if not chosen:
                    fail(f"{path}: {arguments[0]} has no internal power on its clock pin")
                cell["clock_energy"] = sum(chosen) / len(chosen)
            cell.pop("clock_groups", None)
    return cells


# inputs of the run

def read_instances(path):
    require(path)
    rows = {}
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            fail(f"{path}: header {header}, expected {columns}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(columns):
                fail(f"{path}:{number}: {len(row)} fields, expected {len(columns)}")
            try:
                figures = [float(value) for value in row[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed figures {row[2:]}")
            rows[row[0]] = (row[1], *figures)
    if not rows:
        fail(f"{path}: no instances")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    require(path)
    activity = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if line.startswith("foreach "):
            break
        if not line.strip():
            continue
        match = ACTIVITY.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line {line[:80]!r}")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
    else:
        fail(f"{path}: the block that applies the activity is missing, so the file may be cut short")
    if not activity:
        fail(f"{path}: no activity")
    return activity


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    require(path)
    text = Path(path).read_text()
    instances = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.lstrip("\\").strip() for pin, net in CONNECTION.findall(body)}
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances


# classification

def trace_clocks(instances, cells, clock_ports):
    sinks = defaultdict(list)
    for name, (cell, pins) in instances.items():
        directions = cells[cell]["pins"]
        for pin, net in pins.items():
            if directions.get(pin) == "input":
                sinks[net].append((name, pin))
    tree, gates, occ, clocked = {}, {}, set(), {}
    stray = set()
    queue = [(port, None) for port in clock_ports]
    seen = set()
    while queue:
        net, gate = queue.pop()
        if (net, gate) in seen:
            continue
        seen.add((net, gate))
        for name, pin in sinks.get(net, []):
            cell, pins = instances[name]
            outputs = [pins[out] for out, direction in cells[cell]["pins"].items()
                       if direction == "output" and pins.get(out)]
            if "lgcp" in cell and pin == "CLK":
                if cell.startswith("sg13g2_slgcp"):
                    gates[name] = True
                    queue += [(out, name) for out in outputs]
                else:
                    occ.add(name)
                    queue += [(out, gate) for out in outputs]
            elif TREE_CELL.match(cell) and (not cell.startswith("sg13g2_mux2") or pin in MUX_INPUTS):
                tree.setdefault(name, gate)
                queue += [(out, gate) for out in outputs]
            elif pin == cells[cell].get("clock_pin") or re.match(r"[AB]_CLK$", pin):
                clocked[name] = gate
            else:
                stray.add(name)
    return tree, gates, occ, clocked, stray


def unused_spare(name, cell, pins, cells):
    if not SPARE.match(name):
        return False
    inputs = [net for pin, net in pins.items() if cells[cell]["pins"].get(pin) == "input"]
    return bool(inputs) and all(net.endswith("_tie") for net in inputs)


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return "other"


def register_of(name):
    return name.split("$_", 1)[0] if "$_" in name else None


def expand(ranges):
    bits = []
    for part in ranges.split():
        match = re.match(r"^(.*)\[(\d+):(\d+)\]$", part)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            bits += [f"{match.group(1)}[{index}]" for index in range(low, high + 1)]
        else:
            bits.append(part)
    return bits


def read_duty(path):
    require(path)
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    reader = csv.DictReader(lines, delimiter="\t")
    needed = {"bank", "width", "clock", "enable", "duty", "registers"}
    if not reader.fieldnames or not needed <= set(reader.fieldnames):
        fail(f"{path}: columns {reader.fieldnames}, expected {sorted(needed)}")
    banks = []
    for number, row in enumerate(reader, start=2):
        try:
            row["duty"] = float(row["duty"])
            row["width"] = int(row["width"])
        except (TypeError, ValueError):
            fail(f"{path}:{number}: unparsed row")
        row["bits"] = expand(row["registers"])
        if len(row["bits"]) != row["width"]:
            fail(f"{path}:{number}: {len(row['bits'])} registers listed for width {row['width']}")
        banks.append(row)
    if not banks:
        fail(f"{path}: no banks")
    return banks


# output

def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def text_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    return "\n".join("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
                     for row in [header, *rows])


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--netlist", required=True, help="final netlist of the release")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty of the cells and the SRAMs")
    parser.add_argument("--duty", required=True, help="bank table from scripts/enable_duty.py")
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_smp", "clk_cfg", "clk_scan"])
    parser.add_argument("--clock-slew", type=float, default=0.1,
                        help="clock pin transition (ns) at which the clock pin energy is read")
    parser.add_argument("--top-banks", type=int, default=15)
    args = parser.parse_args()

    run = Path(args.run)
    report = run / "report.json"
    require(report, *args.lib)
    figures = json.loads(report.read_text()).get("figures", json.loads(report.read_text()))
    if "power_mw" not in figures:
        fail(f"{report}: no power_mw")
    power_mw = float(figures["power_mw"])

    cells = cell_library(args.lib, args.clock_slew)
    power = read_instances(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    instances = read_netlist(args.netlist)
    banks = read_duty(args.duty)

    unknown = sorted({cell for cell, _ in instances.values() if cell not in cells})
    if unknown:
        fail(f"cells without Liberty: {' '.join(unknown[:5])}")
    missing = [name for name in instances if name not in power]
    if missing:
        fail(f"{len(missing)} netlist instances have no power row, the first {missing[0]}")

    tree, gates, occ, clocked, stray = trace_clocks(instances, cells, args.clocks)

    classes = defaultdict(float)
    units = defaultdict(lambda: defaultdict(float))
    flops = {}
    over = []
    for name, (cell, internal, switching, leakage, total) in power.items():
        netlist_cell, pins = instances.get(name, (None, {}))
        if netlist_cell is None:
            if not PHYSICAL_CELL.match(cell):
                fail(f"{name} ({cell}) is in the power table but not in the netlist")
            group = "decap, fill, tie and antenna cells"
        elif netlist_cell != cell:
            fail(f"{name} is {netlist_cell} in the netlist and {cell} in the power table")
        elif cell.startswith("RM_IHPSG13"):
            group = "SRAMs"
        elif PHYSICAL_CELL.match(cell):
            group = "decap, fill, tie and antenna cells"
        elif unused_spare(name, cell, pins, cells):
            group = "unused spare cells"
        elif BANK_GATE.match(name):
            group = "bank clock gates"
        elif name in gates or cell.startswith("sg13g2_slgcp"):
            group = "unit clock gates"
        elif name in occ or cell.startswith("sg13g2_lgcp"):
            group = "OCC pulse gates"
        elif name in tree:
            group = "clock tree ahead of the clock gates" if tree[name] is None else "clock tree after the clock gates"
        elif cells[cell]["sequential"]:
            group = "flops"
        elif HOLD_CELL.match(cell):
            group = "hold delay cells"
        elif cell in cells:
            group = "logic"
        else:
            fail(f"{name} ({cell}) cannot be classified")

        unit = "clock tree" if group.startswith("clock tree") or group == "OCC pulse gates" else unit_of(name)
        units[unit]["total"] += total
        if group != "flops":
            classes[group] += total
            continue

        clock_pin = cells[cell]["clock_pin"]
        key = f"{name}.{clock_pin}"
        if key not in activity:
            fail(f"no activity for {key}")
        clock_part = cells[cell]["clock_energy"] * 1e-12 * activity[key][0] / 2
        if clock_part > internal:
            over.append(name)
            clock_part = internal
        classes["flop clock pins"] += clock_part
        classes["flop data"] += total - clock_part
        gated = clocked.get(name) is not None
        tag = "enable" if "$_DFFE_" in name else "plain" if "$_DFF_" in name else "untagged"
        flops[name] = {"total": total, "clock": clock_part, "gated": gated, "tag": tag, "unit": unit,
                       "register": register_of(name)}
        units[unit]["flops"] += total
        units[unit]["gated" if gated else "ungated"] += total
        units[unit][tag] += total
        units[unit]["count"] += 1
        units[unit]["gated_count" if gated else "ungated_count"] += 1
        units[unit][tag + "_count"] += 1

    total_w = sum(classes.values())
    unit_w = sum(unit["total"] for unit in units.values())
    for label, figure in (("classes", total_w), ("units", unit_w)):
        if abs(figure * 1e3 - power_mw) > TOLERANCE * power_mw:
            fail(f"the {label} add up to {figure * 1e3:.4f} mW against power_mw {power_mw:.4f} "
                 f"(limit {TOLERANCE:.1%})")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    written = f"written by scripts/power_table.py from {args.run}"
    fragments = [f".. {written}\n"]

    class_rows = [[group, milliwatts(classes[group]), f"{classes[group] / total_w:.1%}"] for group in CLASSES]
    class_rows.append(["total", milliwatts(total_w), "100.0%"])
    header = ["class", "mW", "share"]
    print(text_table(header, class_rows), "\n")
    fragments.append(rst_table("Power by class", header, class_rows))

    def share(unit, key):
        return milliwatts(units[unit][key])

    unit_names = UNITS + ["clock tree", "other"]
    unit_rows = [[unit, share(unit, "total"), int(units[unit]["count"]), share(unit, "flops"),
                  share(unit, "gated"), share(unit, "ungated"), share(unit, "enable"), share(unit, "plain"),
                  share(unit, "untagged")] for unit in unit_names]
    unit_rows.append(["total", milliwatts(unit_w), len(flops),
                      *[milliwatts(sum(units[unit][key] for unit in unit_names))
                        for key in ("flops", "gated", "ungated", "enable", "plain", "untagged")]])
    header = ["unit", "mW", "flops", "flop mW", "gated", "ungated", "enable", "plain", "untagged"]
    print(text_table(header, unit_rows), "\n")
    fragments.append(rst_table("Power by unit, flops split by clock and by kind (mW)", header, unit_rows))

    by_register = {flop["register"]: name for name, flop in flops.items() if flop["register"]}
    bank_rows = []
    for bank in banks:
        found = [flops[by_register[bit]] for bit in bank["bits"] if bit in by_register]
        bank["found"] = len(found)
        bank["power"] = sum(flop["total"] for flop in found)
        bank["clock_power"] = sum(flop["clock"] for flop in found)
        bank["gated"] = sum(1 for flop in found if flop["gated"])
        bank["ungated_power"] = sum(flop["total"] for flop in found if not flop["gated"])
    banks.sort(key=lambda bank: -bank["power"])
    header = ["bank", "width", "flops found", "clock", "duty", "mW", "clock pin mW", "gated flops"]
    for bank in banks:
        bank_rows.append([bank["bank"], bank["width"], bank["found"], bank["clock"], f"{bank['duty']:.4f}",
                          milliwatts(bank["power"]), milliwatts(bank["clock_power"]), bank["gated"]])
    with open(out / "banks.tsv", "w") as handle:
        handle.write(f"# {written}\n" + "\t".join(header) + "\n")
        handle.writelines("\t".join(str(cell) for cell in row) + "\n" for row in bank_rows)
    wide = [bank for bank in banks if bank["width"] >= 4]
    summary_rows = []
    for low, high in ((0, 0.01), (0.01, 0.1), (0.1, 0.5), (0.5, 1.01)):
        chosen = [bank for bank in wide if low <= bank["duty"] < high]
        summary_rows.append([f"{low:g} to {min(high, 1):g}", len(chosen), sum(bank["width"] for bank in chosen),
                             sum(bank["found"] for bank in chosen),
                             milliwatts(sum(bank["power"] for bank in chosen)),
                             milliwatts(sum(bank["clock_power"] for bank in chosen)),
                             sum(bank["gated"] for bank in chosen),
                             milliwatts(sum(bank["ungated_power"] for bank in chosen))])
    print(text_table(header, bank_rows[:args.top_banks]), "\n")
    fragments.append(rst_table(f"The {args.top_banks} enable banks of most power", header,
                               bank_rows[:args.top_banks]))
    summary_header = ["duty", "banks", "width", "flops found", "mW", "clock pin mW", "gated flops",
                      "ungated mW"]
    print(text_table(summary_header, summary_rows), "\n")
    fragments.append(rst_table("Enable banks of width 4 or more, by duty", summary_header, summary_rows))

    sram_rows = []
    for name in sorted(name for name, (cell, _) in instances.items() if cell.startswith("RM_IHPSG13")):
        cell = instances[name][0]
        for side in ("A", "B"):
            if f"{side}_CLK" not in cells[cell]["pins"]:
                continue
            pins = {}
            for pin in ("CLK", "MEN", "REN", "WEN"):
                key = f"{name}.{side}_{pin}"
                if key not in activity:
                    fail(f"no activity for {key}")
                pins[pin] = activity[key]
            accesses = pins["REN"][1] + pins["WEN"][1]
            sram_rows.append([name, side, f"{pins['CLK'][0] / 2e6:.1f}", f"{pins['MEN'][1]:.4f}",
                              f"{pins['REN'][1]:.4f}", f"{pins['WEN'][1]:.4f}", f"{accesses:.4f}",
                              f"{pins['MEN'][1] - accesses:+.4f}",
                              milliwatts(power[name][4]) if side == "A" else ""])
    header = ["SRAM", "port", "clock MHz", "MEN duty", "REN duty", "WEN duty", "accesses per clock",
              "MEN without access", "mW"]
    print(text_table(header, sram_rows), "\n")
    fragments.append(rst_table("SRAM enables and accesses", header, sram_rows))

    for file, header, rows in (("classes.tsv", ["class", "mW", "share"], class_rows),
                               ("units.tsv", ["unit", "mW", "flops", "flop mW", "gated", "ungated", "enable",
                                              "plain", "untagged"], unit_rows),
                               ("srams.tsv", header, sram_rows)):
        with open(out / file, "w") as handle:
            handle.write(f"# {written}\n" + "\t".join(header) + "\n")
            handle.writelines("\t".join(str(cell) for cell in row) + "\n" for row in rows)
    (out / "tables.rst").write_text("\n".join(fragments))

    print(f"clock tree: {len(tree)} cells, {len(gates)} clock gates, {len(occ)} OCC gates, "
          f"{len(clocked)} clocked flops and SRAMs, {len(stray)} other cells on a clock net")
    if over:
        print(f"{len(over)} flops have less internal power than their clock pin energy, held at their "
              f"internal power, the first {over[0]}")
    unmatched = sum(bank["width"] - bank["found"] for bank in banks)
    print(f"banks: {len(banks)}, {unmatched} of {sum(bank['width'] for bank in banks)} RTL enable bits "
          f"without a flop of the same name in the netlist")
    print(f"total {total_w * 1e3:.4f} mW against power_mw {power_mw:.4f} mW, tables in {out}")


if __name__ == "__main__":
    main()
