#!/usr/bin/env python3
"""Failing endpoints of a final layout by path class, per mode and corner."""
import argparse
import math
import os
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = (("slow", "setup"), ("fast", "hold"))
NEAR = 0.1
WORST = 3

COLUMNS = ("slack", "check", "start", "end", "start_clock", "end_clock", "start_ref", "end_ref",
           "path_delay", "gated_clock", "arrival", "required", "launch_latency", "capture_latency",
           "crpr", "margin", "stages")
SETUP_CHECKS = {"setup", "recovery", "output setup", "latch setup", "clock gating setup"}
HOLD_CHECKS = {"hold", "removal", "output hold", "clock gating hold"}

UNITS = ("u_core.u_rebuild", "u_core.u_bfly", "u_core.u_peak", "u_core.u_rptq", "u_core.u_seq",
         "u_core", "u_sbuf", "u_front", "u_cfg")
CLASSES = (
    ("reset", "reset recovery and removal", "a recovery or removal check"),
    ("crossing", "crossing bound", "a set_max_delay bound between asynchronous clocks, from an asynchronous "
     "or held input, or to a held output"),
    ("gating", "clock gating", "ends at GATE or SCE of an sg13g2_slgcp_1 or sg13g2_lgcp_* clock gate"),
    ("sram read", "SRAM read data", "starts at an RM_IHPSG13_* macro"),
    ("sram input", "SRAM inputs", "ends at an RM_IHPSG13_* macro pin"),
    ("scan", "scan path", "ends at SCD or SCE, at a lockup latch or at scan_out, or starts at scan_in or "
     "scan_en"),
    ("port", "port", "starts at another input port or ends at another output port"),
) + tuple((unit, f"registers {unit}" if unit != "u_core" else "registers u_core, other units",
           f"endpoint instance in {unit}" + (", not in the units above" if unit == "u_core" else ""))
          for unit in UNITS) + (
    ("others", "other registers", "any other endpoint"),
)
LABELS = {key: label for key, label, _ in CLASSES}
ORDER = [key for key, _, _ in CLASSES]


class TableError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise TableError(f"{where}: '{text}' is not a number")
    return value


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def path_class(row):
    start, end = row["start"], row["end"]
    end_pin = end.rsplit("/", 1)[-1]
    if row["check"] in ("recovery", "removal"):
        return "reset"
    if row["path_delay"] == "1":
        return "crossing"
    if (row["end_ref"] == "sg13g2_slgcp_1" or row["end_ref"].startswith("sg13g2_lgcp_")) \
            and end_pin in ("GATE", "SCE"):
        return "gating"
    if row["start_ref"].startswith("RM_IHPSG13_"):
        return "sram read"
    if row["end_ref"].startswith("RM_IHPSG13_"):
        return "sram input"
    if end_pin in ("SCD", "SCE") or instance(end).startswith("scan_lockup") \
            or (row["end_ref"] == "port" and end.startswith("scan_out")) \
            or (row["start_ref"] == "port" and (start.startswith("scan_in") or start == "scan_en")):
        return "scan"
    if row["start_ref"] == "port" or row["end_ref"] == "port":
        return "port"
    name = instance(end)
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return "others"


def read_run(folder, mode, corner, check, estimate):
    stem = os.path.join(folder, f"{mode}_{corner}")
    for suffix in (".tsv", ".paths", ".log"):
        if not os.path.exists(stem + suffix):
            raise TableError(f"{stem}{suffix} is missing")

    with open(stem + ".log") as handle:
        log = handle.read()
    errors = [line for line in log.splitlines() if line.startswith(("Error", "[ERROR"))]
    if errors or not re.search(r"^speed paths: \d+ endpoints", log, re.M):
        raise TableError(f"{stem}.log: the timer did not finish" + (f" ({errors[0]})" if errors else ""))
    warnings = sorted(set(line for line in log.splitlines() if "[WARNING" in line))

    with open(stem + ".tsv") as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != list(COLUMNS):
        raise TableError(f"{stem}.tsv: header is not the speed table's")
    trailer = re.fullmatch(r"# complete rows=(\d+) tns=(\S+) worst=(\S+) unannotated=(\d+)",
                           lines[-1] if len(lines) > 1 else "")
    if not trailer:
        raise TableError(f"{stem}.tsv: no completion line, the report is cut short")
    body = lines[1:-1]
    if int(trailer.group(1)) != len(body):
        raise TableError(f"{stem}.tsv: {len(body)} rows, the completion line says {trailer.group(1)}")
    timer_tns = number(trailer.group(2), f"{stem}.tsv trailer")
    timer_worst = number(trailer.group(3), f"{stem}.tsv trailer")
    unannotated = int(trailer.group(4))
    if unannotated and not estimate:
        raise TableError(f"{stem}.tsv: {unannotated} drivers without parasitics")

    rows = []
    allowed = SETUP_CHECKS if check == "setup" else HOLD_CHECKS
    for number_of_line, line in enumerate(body, 2):
        fields = line.split("\t")
        where = f"{stem}.tsv line {number_of_line}"
        if len(fields) != len(COLUMNS):
            raise TableError(f"{where}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        for key in ("slack", "arrival", "required", "crpr", "margin"):
            row[key] = number(row[key], where)
        for key in ("launch_latency", "capture_latency"):
            row[key] = None if row[key] == "-" else number(row[key], where)
        row["stages"] = int(number(row["stages"], where))
        if row["check"] not in allowed:
            raise TableError(f"{where}: check '{row['check']}' in a {check} run")
        if row["path_delay"] not in ("0", "1") or row["gated_clock"] not in ("0", "1"):
            raise TableError(f"{where}: flags '{row['path_delay']}' '{row['gated_clock']}'")
        row["points"] = None
        rows.append(row)

    with open(stem + ".paths") as handle:
        path_lines = handle.read().split("\n")
    if path_lines and path_lines[-1] == "":
        path_lines.pop()
    if not path_lines or path_lines[-1] != f"# complete paths={len(rows)}":
        raise TableError(f"{stem}.paths: no completion line for {len(rows)} paths, the report is cut short")
    at = 0
    for index, row in enumerate(rows):
        head = path_lines[at].split("\t") if at < len(path_lines) - 1 else []
        if len(head) != 3 or head[0] != "path" or head[1] != str(index) or not head[2].isdigit():
            raise TableError(f"{stem}.paths line {at + 1}: expected the head of path {index}")
        points = []
        for offset in range(1, int(head[2]) + 1):
            fields = path_lines[at + offset].split("\t") if at + offset < len(path_lines) - 1 else []
            where = f"{stem}.paths line {at + offset + 1}"
            if len(fields) != 7:
                raise TableError(f"{where}: not a path point")
            pin, ref, edge, arrival, slew, x, y = fields
            if edge not in ("^", "v"):
                raise TableError(f"{where}: edge '{edge}'")
            points.append((pin, ref, edge, number(arrival, where), number(slew, where),
                           number(x, where), number(y, where)))
        if not points or points[0][0] != row["start"] or points[-1][0] != row["end"]:
            raise TableError(f"{stem}.paths path {index}: points do not run from its start to its end")
        row["points"] = points
        at += int(head[2]) + 1
    if at != len(path_lines) - 1:
        raise TableError(f"{stem}.paths: {len(path_lines) - 1 - at} lines after the last path")

    # one row per endpoint, its worst path
    worst = {}
    for row in rows:
        if row["end"] not in worst or row["slack"] < worst[row["end"]]["slack"]:
            worst[row["end"]] = row
    rows = sorted(worst.values(), key=lambda row: row["slack"])

    total = sum(min(row["slack"], 0.0) for row in rows)
    if abs(total - timer_tns) > 0.001 + 0.0001 * len(rows):
        raise TableError(f"{stem}.tsv: rows sum to TNS {total:.4f} ns, the timer gives {timer_tns:.4f} ns")
    if rows and abs(rows[0]["slack"] - timer_worst) > 0.001:
        raise TableError(f"{stem}.tsv: worst row {rows[0]['slack']:.4f} ns, the timer gives {timer_worst:.4f} ns")
    if not rows and timer_worst < NEAR:
        raise TableError(f"{stem}.tsv: no rows, but the timer's worst slack is {timer_worst:.4f} ns")

    for row in rows:
        row["class"] = path_class(row)
    return rows, warnings


def summary(rows):
    failing = [row for row in rows if row["slack"] < 0]
    return {
        "failing": len(failing),
        "tns": sum(row["slack"] for row in failing),
        "worst": rows[0]["slack"] if rows else None,
        "near": len(rows),
    }


def group_name(pin):
    return re.sub(r"\$.*$", "", re.sub(r"\[\d+\]", "", pin))


def worst_paths(rows, count):
    chosen, seen = [], set()
    for row in rows:
        if row["slack"] >= 0:
            break
        key = group_name(row["end"])
        if key in seen:
            continue
        seen.add(key)
        chosen.append(row)
        if len(chosen) == count:
            break
    return chosen


def describe(row):
    points = row["points"]
    steps = []
    for index, (pin, ref, edge, arrival, slew, x, y) in enumerate(points):
        if index == 0:
            launch = row["launch_latency"]
            note = "input delay" if ref == "port" else f"{ref}, clock to output"
            steps.append((arrival - launch if launch is not None else None, arrival, pin, f"{note}, slew {slew:.3f}"))
            continue
        previous = points[index - 1]
        if ref == "port" or previous[1] == "port" or instance(pin) != instance(previous[0]):
            distance = abs(x - previous[5]) + abs(y - previous[6])
            note = f"wire of {distance:.0f} um to {ref}, slew {slew:.3f}"
        else:
            note = f"{ref}, slew {slew:.3f}"
        steps.append((arrival - previous[3], arrival, pin, note))

    wire_time = sum(step[0] for step in steps[1:] if step[3].startswith("wire"))
    cell_time = sum(step[0] for step in steps[1:] if not step[3].startswith("wire"))
    span = abs(points[0][5] - points[-1][5]) + abs(points[0][6] - points[-1][6])
    lines = [f"{row['slack']:8.3f}  {row['start']} -> {row['end']}  ({row['start_clock']} -> {row['end_clock']}, "
             f"{row['check']})"]
    clock = []
    if row["launch_latency"] is not None:
        clock.append(f"launch clock {row['launch_latency']:.3f}")
    if row["capture_latency"] is not None:
        clock.append(f"capture clock {row['capture_latency']:.3f}")
    clock.append(f"CRPR {row['crpr']:.3f}")
    if row["launch_latency"] is not None and row["capture_latency"] is not None:
        # positive when the clocks cost the path slack, derates included
        skew = row["launch_latency"] - row["capture_latency"]
        cost = (skew if row["check"] in SETUP_CHECKS else -skew) - row["crpr"]
        clock.append(f"clock cost {cost:+.3f}")
    clock.append(f"library {row['check']} {row['margin']:.3f}")
    lines.append("          " + ", ".join(clock))
    lines.append(f"          arrival {row['arrival']:.3f}, required {row['required']:.3f}; {row['stages']} stages, "
                 f"{cell_time:.3f} ns in cells and {wire_time:.3f} ns in wires, {span:.0f} um start to end")

    largest = sorted(range(1, len(steps)), key=lambda index: -steps[index][0])[:3]
    shown = sorted(set([0, len(steps) - 1] + largest))
    last = None
    for index in shown:
        if last is not None and index > last + 1:
            skipped = index - last - 1
            lines.append(f"          {'':8} {'':7}  ... {skipped} point{'s' if skipped > 1 else ''}")
        delay, arrival, pin, note = steps[index]
        text = f"{'-':>8}" if delay is None else f"{delay:+8.3f}"
        lines.append(f"          {text} {arrival:7.3f}  {pin} ({note})")
        last = index
    return lines


def rst_table(header, body):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + body:
        for number_of_cell, cell in enumerate(row):
            lines.append(("   * - " if number_of_cell == 0 else "     - ") + cell)
    return lines


def slack_text(value):
    return "-" if value is None else f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the timer's tables")
    parser.add_argument("--title", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--parasitics", required=True, help="sign-off run folder, or 'estimate'")
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--worst", type=int, default=WORST)
    args = parser.parse_args()
    estimate = args.parasitics == "estimate"

    precedence = ["A path takes the first class that fits it, in this order:", ""]
    for number_of_class, (_, label, rule) in enumerate(CLASSES, 1):
        precedence.append(f"{number_of_class:2}. {label}: {rule}")

    results = {}
    try:
        for mode in MODES:
            for corner, check in CORNERS:
                results[(mode, corner)] = read_run(args.dir, mode, corner, check, estimate)
    except TableError as error:
        print(f"speed table FAIL: {error}")
        return 1

    totals = []
    class_rows = {}
    text = [args.title, ""] + precedence + [""]
    paths_text = [args.title, ""] + precedence + [""]
    overall = {}
    for (mode, corner), (rows, warnings) in results.items():
        check = dict(CORNERS)[corner]
        timed = [row for row in rows if row["gated_clock"] == "0"]
        inferred = [row for row in rows if row["gated_clock"] == "1"]
        figures = summary(timed)
        wns = min(figures["worst"], 0.0) if figures["worst"] is not None else 0.0
        totals.append([mode, corner, check, str(figures["failing"]), f"{wns:.3f}", f"{figures['tns']:.3f}",
                       str(figures["near"]), f"{len(inferred)} ({slack_text(inferred[0]['slack'])})" if inferred
                       else "0", str(len(warnings))])
        text.append(f"{mode} {corner} {check}: {figures['failing']} failing, WNS {wns:.3f}, "
                    f"TNS {figures['tns']:.3f}, {figures['near']} under {NEAR} ns")
        for warning in warnings:
            text.append(f"  timer warning: {warning}")
        body = []
        paths_text.append(f"{mode} {corner} {check}")
        paths_text.append("")
        for key in ORDER:
            members = [row for row in timed if row["class"] == key]
            if not members:
                continue
            figures = summary(members)
            body.append([LABELS[key], str(figures["failing"]), f"{figures['tns']:.3f}", slack_text(figures["worst"]),
                         str(figures["near"])])
            text.append(f"  {LABELS[key]:<32} {figures['failing']:6} {figures['tns']:10.3f} "
                        f"{slack_text(figures['worst']):>8} {figures['near']:6}")
            chosen = worst_paths(members, args.worst)
            if chosen:
                paths_text.append(f"{LABELS[key]}: {figures['failing']} failing, TNS {figures['tns']:.3f}, "
                                  f"worst {slack_text(figures['worst'])}")
                for row in chosen:
                    paths_text.extend(describe(row))
                paths_text.append("")
                if key not in overall or chosen[0]["slack"] < overall[key][0]["slack"]:
                    overall[key] = (chosen[0], mode, corner)
        if paths_text[-2:] == [f"{mode} {corner} {check}", ""]:
            paths_text.extend(["No failing endpoint.", ""])
        class_rows[(mode, corner)] = body
        if inferred:
            text.append(f"  left out: {len(inferred)} clock gating checks that the timer infers at clock muxes")
        text.append("")

    rst = [args.title, "=" * len(args.title), "",
           f"Database {args.db}, parasitics "
           + ("estimated from the placement" if estimate else f"of sign-off run {args.parasitics}")
           + f", constraints {args.constraints}, made by ``{args.command}``. Setup and recovery are timed at "
           "the slow corner and hold and removal at the fast one. Each endpoint counts once, with its worst "
           f"path. The near-miss column counts endpoints under {NEAR} ns, the failing ones included.", ""]
    rst += [precedence[0], ""] + [f"#. {label}: {rule}" for _, label, rule in CLASSES] + [""]
    rst += ["Clock gating checks that the timer infers at clock multiplexers are left out, since sign-off "
            "infers none there. Their count and worst slack are given.", ""]
    rst += ["Totals", "------", ""]
    rst += rst_table(["mode", "corner", "check", "failing", "WNS (ns)", "TNS (ns)", f"under {NEAR} ns",
                      "inferred gating left out", "timer warnings"], totals) + [""]
    for (mode, corner), body in class_rows.items():
        title = f"{mode}, {corner} corner, {dict(CORNERS)[corner]}"
        rst += [title, "-" * len(title), ""]
        if body:
            rst += rst_table(["class", "failing", "TNS (ns)", "worst (ns)", f"under {NEAR} ns"], body) + [""]
        else:
            rst += [f"No endpoint under {NEAR} ns.", ""]
    if overall:
        rst += ["Worst path of each class", "------------------------", ""]
        rst += rst_table(["class", "mode and corner", "slack (ns)", "start", "end"],
                         [[LABELS[key], f"{mode} {corner}", slack_text(row["slack"]), f"``{row['start']}``",
                           f"``{row['end']}``"] for key, (row, mode, corner) in
                          sorted(overall.items(), key=lambda item: ORDER.index(item[0]))]) + [""]

    with open(os.path.join(args.dir, "classes.rst"), "w") as handle:
        handle.write("\n".join(rst))
    with open(os.path.join(args.dir, "worst_paths.txt"), "w") as handle:
        handle.write("\n".join(paths_text) + "\n")
    with open(os.path.join(args.dir, "endpoints.tsv"), "w") as handle:
        handle.write("mode\tcorner\tclass\tslack\tcheck\tstart\tend\n")
        for (mode, corner), (rows, _) in results.items():
            for row in rows:
                label = LABELS[row["class"]] if row["gated_clock"] == "0" else "inferred gating, left out"
                handle.write(f"{mode}\t{corner}\t{label}\t{row['slack']:.4f}\t{row['check']}\t{row['start']}\t"
                             f"{row['end']}\n")
    print("\n".join(text))
    print(f"speed table: {os.path.join(args.dir, 'classes.rst')}, worst paths in "
          f"{os.path.join(args.dir, 'worst_paths.txt')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
