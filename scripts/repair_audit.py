#!/usr/bin/env python3
"""Verdict on the repair cells of a final layout, from the tables of flow/repair_audit.tcl."""
import argparse
import math
import os
import re
import sys
from collections import defaultdict

COLUMNS = ("cell", "master", "area", "delay_rise", "delay_fall", "hold_slack", "setup_slack", "hold_end",
           "setup_end", "annotated", "load_fF", "slew", "loads")
HEADER = re.compile(r"# repair audit mode=(\w+) corner=(\w+) clk_core=(\S+) unannotated=(\d+)")
TRAILER = re.compile(r"# complete rows=(\d+)")

# repair kinds by name prefix, port buffers among them
REPAIR_KINDS = {
    "hold": "hold", "rebuffer": "rebuffer", "split": "split", "wire": "wire", "max_length": "max_length",
    "load_slew": "load_slew", "fanout": "fanout", "max_cap": "max_cap", "remap": "remap", "clone": "clone",
    "gate_clone": "clone", "input": "port", "output": "port",
}
# inserted, but not by a repair
OTHER_KINDS = {"clock_gate_": "clock gate", "scan_lockup_": "scan lockup", "ANTENNA_": "antenna diode"}
BUFFER = re.compile(r"sg13g2_(buf|inv)_(\d+)$")
SLACK_BINS = ((0.0, "< 0"), (0.02, "0 to 0.02"), (0.05, "0.02 to 0.05"), (0.1, "0.05 to 0.1"),
              (0.2, "0.1 to 0.2"), (0.5, "0.2 to 0.5"), (math.inf, ">= 0.5"))
WORST = 10


class TableError(Exception):
    pass


def number(text, where):
    if text == "-":
        return None
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise TableError(f"{where}: '{text}' is not a number")
    return value


def read_table(path, mode, corner):
    if not os.path.exists(path):
        raise TableError(f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    header = HEADER.fullmatch(lines[0]) if lines else None
    if not header:
        raise TableError(f"{path}: no repair audit header")
    if (header.group(1), header.group(2)) != (mode, corner):
        raise TableError(f"{path}: holds {header.group(1)} at the {header.group(2)} corner, not {mode} {corner}")
    if len(lines) < 2 or lines[1].split("\t") != list(COLUMNS):
        raise TableError(f"{path}: column line is not the repair audit's")
    trailer = TRAILER.fullmatch(lines[-1]) if len(lines) > 2 else None
    if not trailer:
        raise TableError(f"{path}: no completion line, the timer run stopped")
    body = lines[2:-1]
    if int(trailer.group(1)) != len(body):
        raise TableError(f"{path}: {len(body)} rows, the completion line says {trailer.group(1)}")
    period = None if header.group(3) == "-" else number(header.group(3), f"{path} header")

    rows = {}
    for index, line in enumerate(body, 3):
        fields = line.split("\t")
        where = f"{path} line {index}"
        if len(fields) != len(COLUMNS):
            raise TableError(f"{where}: unparsed line, {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        for key in ("area", "delay_rise", "delay_fall", "hold_slack", "setup_slack", "load_fF", "slew"):
            row[key] = number(row[key], where)
        if row["annotated"] not in ("0", "1", "-"):
            raise TableError(f"{where}: unparsed line, annotated is '{row['annotated']}'")
        if row["area"] is None:
            raise TableError(f"{where}: no area")
        row["loads"] = [] if row["loads"] == "-" else row["loads"].split(" ")
        if row["cell"] in rows:
            raise TableError(f"{where}: {row['cell']} listed twice")
        rows[row["cell"]] = row
    if not rows:
        raise TableError(f"{path}: no cells")
    return rows, period


def kind_of(cell):
    match = re.fullmatch(r"([A-Za-z][A-Za-z_]*?)[0-9]+", cell)
    if not match:
        return "other"
    prefix = match.group(1)
    if prefix in REPAIR_KINDS:
        return REPAIR_KINDS[prefix]
    if prefix.startswith("clk"):
        return "clock tree"
    return OTHER_KINDS.get(prefix)


def delay_of(row):
    if row["delay_rise"] is None:
        return None
    return max(row["delay_rise"], row["delay_fall"])


def removable(delays, slack, bar):
    """Cells a chain can lose, smallest first, keeping slack - removed delay >= bar."""
    if slack is None:
        return len(delays)
    count, removed = 0, 0.0
    for delay in sorted(delays):
        if slack - removed - delay < bar:
            break
        removed += delay
        count += 1
    return count


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def text(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def rst_table(title, columns, rows):
    lines = [".. list-table:: " + title, "   :header-rows: 1", ""]
    for row in [columns] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(value) for value in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the mode_corner.tsv tables")
    parser.add_argument("--hold-modes", default="func shift capture")
    parser.add_argument("--setup-modes", default="func capture")
    parser.add_argument("--fallback-mode", default="shift", help="setup mode for a cell the others leave untimed")
    parser.add_argument("--bar", type=float, default=0.0, help="hold slack at sign-off, ns")
    parser.add_argument("--guard", type=float, default=0.02, help="hold slack kept above the bar, ns")
    parser.add_argument("--flow-margin", type=float, default=0.1, help="hold margin of the layout flow, ns")
    parser.add_argument("--share", type=float, default=0.1, help="setup slack, as a share of the clk_core period, "
                        "above which a drive of 8 or more is oversized")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    hold_modes = args.hold_modes.split()
    setup_modes = args.setup_modes.split()
    tables, periods = {}, {}
    try:
        for mode in dict.fromkeys(hold_modes + setup_modes + [args.fallback_mode]):
            for corner in ("fast", "slow"):
                path = os.path.join(args.dir, f"{mode}_{corner}.tsv")
                tables[mode, corner], periods[mode, corner] = read_table(path, mode, corner)
        names = None
        for key, rows in tables.items():
            if names is None:
                names = set(rows)
            elif set(rows) != names:
                raise TableError(f"{key[0]}_{key[1]}.tsv lists other cells than the first table")
        setup_periods = {periods[mode, "slow"] for mode in setup_modes}
        if len(setup_periods) != 1 or None in setup_periods:
            raise TableError(f"clk_core period {sorted(map(str, setup_periods))} in the setup modes")
        period = setup_periods.pop()
        base = tables[setup_modes[0], "slow"]
        kinds = {}
        for cell in base:
            kinds[cell] = kind_of(cell)
            if kinds[cell] is None:
                raise TableError(f"{cell} is of a kind that the audit does not know")
    except TableError as error:
        print(f"repair audit FAIL {args.title}: {error}")
        sys.exit(1)

    problems = []

    # cells by kind and master
    counts = defaultdict(lambda: [0, 0.0])
    for cell, row in base.items():
        if kinds[cell] not in REPAIR_KINDS.values():
            continue
        entry = counts[kinds[cell], row["master"]]
        entry[0] += 1
        entry[1] += row["area"]
    repair_cells = sum(count for count, _ in counts.values())

    # hold chains
    # Hold cells are the hold repair's own and every delay cell outside the clock tree, since the
    # hold repair also resizes buffers of other repairs to delay cells. A chain is a group of them
    # joined output to input.
    held = {cell for cell, row in base.items() if kinds[cell] != "clock tree"
            and (kinds[cell] == "hold" or row["master"].startswith("sg13g2_dlygate"))}
    parent = {cell: cell for cell in held}

    def root(cell):
        while parent[cell] != cell:
            parent[cell] = parent[parent[cell]]
            cell = parent[cell]
        return cell

    feeds, drives = defaultdict(set), defaultdict(list)
    for cell in sorted(held):
        for load in base[cell]["loads"]:
            target = load.rsplit("/", 1)[0] if "/" in load else None
            if target in held:
                parent[root(target)] = root(cell)
                feeds[target].add(cell)
                drives[cell].append(target)
    members = defaultdict(list)
    for cell in held:
        members[root(cell)].append(cell)

    chains = []
    for group in members.values():
        # from the heads down, in the order that a signal passes them
        heads = sorted(cell for cell in group if not feeds[cell]) or [min(group)]
        cells = []
        for cell in heads:
            if cell not in cells:
                cells.append(cell)
        for cell in cells:
            cells.extend(target for target in drives[cell] if target not in cells)
        cells.extend(sorted(set(group) - set(cells)))
        # a mode that holds the input constant gives its arc no delay, so the largest is taken
        delays = {}
        for corner in ("fast", "slow"):
            for cell in cells:
                delay = max((delay_of(tables[mode, corner][cell]) for mode in hold_modes
                             if delay_of(tables[mode, corner][cell]) is not None), default=None)
                if delay is None:
                    problems.append(f"hold cell {cell} has no delay at the {corner} corner")
                    delay = 0.0
                delays[cell, corner] = delay
        for cell in cells:
            if base[cell]["annotated"] == "0":
                problems.append(f"hold cell {cell} drives a net without parasitics")

        # worst slack through any cell of the chain, each corner over the modes that time it
        slack, where, timed = {}, {}, {}
        for corner in ("fast", "slow"):
            slack[corner] = None
            timed[corner] = []
            for mode in hold_modes:
                rows = tables[mode, corner]
                value = worst(rows[cell]["hold_slack"] for cell in cells)
                if value is None:
                    continue
                timed[corner].append(mode)
                if slack[corner] is None or value < slack[corner]:
                    slack[corner] = value
                    cell = min((cell for cell in cells if rows[cell]["hold_slack"] is not None),
                               key=lambda cell: rows[cell]["hold_slack"])
                    where[corner] = (mode, rows[cell]["hold_end"])
        fast_delays = [delays[cell, "fast"] for cell in cells]
        slow_delays = [delays[cell, "slow"] for cell in cells]
        bar = args.bar + args.guard
        excess_fast = removable(fast_delays, slack["fast"], bar)
        excess_slow = removable(slow_delays, slack["slow"], bar)
        chains.append({
            "head": cells[0],
            "cells": cells,
            "masters": " ".join(base[cell]["master"] for cell in cells),
            "kinds": sorted({kinds[cell] for cell in cells}),
            "fast_delays": fast_delays,
            "slack_fast": slack["fast"],
            "slack_slow": slack["slow"],
            "modes": " ".join(timed["fast"]) or "-",
            "worst_mode": where.get("fast", ("-", "-"))[0],
            "endpoint": where.get("fast", ("-", "-"))[1],
            "excess_fast": excess_fast,
            "excess_slow": excess_slow,
            "excess": min(excess_fast, excess_slow),
            "excess_flow": min(removable(fast_delays, slack["fast"], args.flow_margin),
                               removable(slow_delays, slack["slow"], args.flow_margin)),
        })
        chains[-1]["unneeded"] = chains[-1]["excess"] == len(cells)
    chains.sort(key=lambda chain: (-chain["excess"], -(chain["slack_fast"] if chain["slack_fast"] is not None
                                                       else math.inf), chain["head"]))

    # buffers and inverters of drive 4 or more, setup slack at the slow corner
    threshold = args.share * period
    buffers = []
    for cell, row in base.items():
        match = BUFFER.match(row["master"])
        if kinds[cell] not in REPAIR_KINDS.values() or cell in held or not match:
            continue
        drive = int(match.group(2))
        if drive < 4:
            continue
        if row["annotated"] == "0":
            problems.append(f"buffer {cell} drives a net without parasitics")
        values = {mode: tables[mode, "slow"][cell]["setup_slack"] for mode in setup_modes}
        slack = worst(values.values())
        modes = [mode for mode in setup_modes if values[mode] == slack] if slack is not None else []
        if slack is None:
            slack = tables[args.fallback_mode, "slow"][cell]["setup_slack"]
            modes = [args.fallback_mode] if slack is not None else ["untimed"]
        over = slack is None or slack > threshold
        verdict = ("oversized" if drive >= 8 else "drive 4") if over else "needed"
        end = tables[modes[0], "slow"][cell]["setup_end"] if modes[0] != "untimed" else "-"
        buffers.append({
            "cell": cell, "kind": kinds[cell], "master": row["master"], "drive": drive, "slack": slack,
            "mode": modes[0], "load": row["load_fF"], "slew": row["slew"], "fanout": len(row["loads"]),
            "endpoint": end, "verdict": verdict,
        })
    buffers.sort(key=lambda entry: (entry["verdict"], -entry["drive"],
                                    -(entry["slack"] if entry["slack"] is not None else math.inf), entry["cell"]))
    oversized = [entry for entry in buffers if entry["verdict"] == "oversized"]
    drive4 = [entry for entry in buffers if entry["verdict"] == "drive 4"]

    # tables
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "repair_cells.tsv"), "w") as handle:
        handle.write("kind\tmaster\tcells\tarea_um2\n")
        for (kind, master), (count, area) in sorted(counts.items()):
            handle.write(f"{kind}\t{master}\t{count}\t{area:.2f}\n")
    with open(os.path.join(args.out, "hold_chains.tsv"), "w") as handle:
        handle.write("head\tcells\tmasters\tfast_delays\tslack_fast\tslack_slow\tmodes\tworst_mode\tendpoint\t"
                     "excess\texcess_fast\texcess_slow\texcess_flow_margin\tunneeded\tmembers\n")
        for chain in chains:
            handle.write("\t".join(str(value) for value in (
                chain["head"], len(chain["cells"]), chain["masters"],
                " ".join(f"{delay:.4f}" for delay in chain["fast_delays"]),
                text(chain["slack_fast"], 4), text(chain["slack_slow"], 4), chain["modes"], chain["worst_mode"],
                chain["endpoint"], chain["excess"], chain["excess_fast"], chain["excess_slow"], chain["excess_flow"],
                int(chain["unneeded"]), " ".join(chain["cells"]))) + "\n")
    with open(os.path.join(args.out, "big_buffers.tsv"), "w") as handle:
        handle.write("cell\tkind\tmaster\tdrive\tsetup_slack\tmode\tthreshold\tload_fF\tslew\tfanout\tendpoint\t"
                     "verdict\n")
        for entry in buffers:
            handle.write("\t".join(str(value) for value in (
                entry["cell"], entry["kind"], entry["master"], entry["drive"], text(entry["slack"], 4),
                entry["mode"], f"{threshold:.4f}", text(entry["load"], 2), text(entry["slew"], 4),
                entry["fanout"], entry["endpoint"], entry["verdict"])) + "\n")

    hold_cells = sum(len(chain["cells"]) for chain in chains)
    excess = sum(chain["excess"] for chain in chains)
    excess_chains = sum(1 for chain in chains if chain["excess"])

    # short report
    lines = [args.title, "=" * len(args.title), ""]
    by_kind = defaultdict(lambda: [0, 0.0])
    for (kind, _), (count, area) in counts.items():
        by_kind[kind][0] += count
        by_kind[kind][1] += area
    lines += rst_table("Repair cells by kind", ["Kind", "Cells", "Area (um2)"],
                       [[kind, count, f"{area:.1f}"] for kind, (count, area) in sorted(by_kind.items())]
                       + [["total", repair_cells, f"{sum(area for _, area in by_kind.values()):.1f}"]])
    lines += rst_table("Hold chains", ["Figure", "Value"], [
        ["chains", len(chains)], ["hold cells", hold_cells],
        ["delay cells of other repairs among them", sum(1 for cell in held if kinds[cell] != "hold")],
        [f"excess cells (slack - delay >= {bar:.2f} ns at both corners)", excess],
        ["chains with excess cells", excess_chains],
        ["excess cells by the fast corner alone", sum(chain["excess_fast"] for chain in chains)],
        [f"excess cells above the flow's {args.flow_margin:.2f} ns margin",
         sum(chain["excess_flow"] for chain in chains)],
        ["chains that need none of their cells", sum(1 for chain in chains if chain["unneeded"])],
    ])
    bins = defaultdict(int)
    for chain in chains:
        label = "untimed" if chain["slack_fast"] is None else \
            next(label for limit, label in SLACK_BINS if chain["slack_fast"] < limit)
        bins[label] += 1
    lines += rst_table("Worst hold slack of the chains at the fast corner (ns)", ["Slack", "Chains"],
                       [[label, bins[label]] for _, label in SLACK_BINS + ((None, "untimed"),)])
    lines += rst_table(f"The {WORST} chains with the most excess cells", [
        "Head", "Cells", "Slack fast (ns)", "Slack slow (ns)", "Delays fast (ns)", "Excess", "Endpoint"],
        [[chain["head"], len(chain["cells"]), text(chain["slack_fast"]), text(chain["slack_slow"]),
          " ".join(f"{delay:.3f}" for delay in chain["fast_delays"]), chain["excess"],
          f"``{chain['endpoint']}``"] for chain in chains[:WORST]])
    if oversized:
        lines += rst_table(f"Oversized buffers (setup slack above {threshold:.3f} ns)", [
            "Cell", "Master", "Setup slack (ns)", "Mode", "Load (fF)", "Fanout"],
            [[entry["cell"], entry["master"], text(entry["slack"]), entry["mode"], text(entry["load"], 1),
              entry["fanout"]] for entry in oversized])
    else:
        lines += ["No buffer or inverter of drive 8 or more has a setup slack above "
                  f"{threshold:.3f} ns.", ""]
    drive4_masters = defaultdict(int)
    for entry in drive4:
        drive4_masters[entry["kind"], entry["master"]] += 1
    lines += rst_table(f"Drive 4 with setup slack above {threshold:.3f} ns", ["Kind", "Master", "Cells"],
                       [[kind, master, count] for (kind, master), count in sorted(drive4_masters.items())]
                       + [["total", "", len(drive4)]])
    with open(os.path.join(args.out, "repair_audit.rst"), "w") as handle:
        handle.write("\n".join(lines))

    failed = bool(excess or oversized or problems)
    summary = (f"repair audit {'FAIL' if failed else 'PASS'} {args.title}: {repair_cells} repair cells, "
               f"{hold_cells} hold cells in {len(chains)} chains, {excess} excess in {excess_chains} chains, "
               f"{len(oversized)} oversized buffers, {len(drive4)} of drive 4 above {threshold:.3f} ns")
    if problems:
        summary += f", {len(problems)} problems: {problems[0]}"
    print(summary)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
