#!/usr/bin/env python3
"""Timing models of the block against its flat timing, port by port, in every mode and corner."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TAG = "own-liberty"
MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
TOP = "cayenne"
WRAPPER = "cayenne_model"

# 20 ps is two fifths of the hold uncertainty and under 0.3% of the shortest period.
TOLERANCE = 0.020

SETUP_ARCS = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD_ARCS = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
OUTPUT_ARCS = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"}
TREE_ARCS = {"min_clock_tree_path", "max_clock_tree_path"}


def fail(message):
    print(f"{TAG} FAIL {message}")
    print(f"pending row: {TAG}  {message}")
    sys.exit(1)


def design_ports(netlist):
    """Ports of the top module, as (direction, width or None, name), in their order."""
    text = Path(netlist).read_text(errors="replace")
    header = re.search(rf"^module\s+{TOP}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        fail(f"no module {TOP} in {netlist}")
    body = text[header.end():text.find("endmodule", header.end())]
    declared = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", body, re.M):
        declared[name] = (direction, width or None)
    ports = []
    for name in (word.strip() for word in header.group(1).split(",")):
        if name not in declared:
            fail(f"port {name} of {netlist} has no declaration")
        ports.append((*declared[name], name))
    return ports


def port_bits(ports):
    bits = {}
    for direction, width, name in ports:
        if width is None:
            bits[name] = direction
            continue
        high, low = map(int, width[1:-1].split(":"))
        for index in range(min(high, low), max(high, low) + 1):
            bits[f"{name}[{index}]"] = direction
    return bits


def write_wrapper(ports, path):
    lines = [f"module {WRAPPER} ({', '.join(name for _, _, name in ports)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append(f"  {TOP} u_{TOP} ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def read_liberty(path):
    """The pins of the one cell, each with its attributes and its arcs as (timing_type, related_pin)."""
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(errors="replace"), flags=re.S)
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*\(([^)]*)\)\s*;|(\w+)\s*:\s*([^;{}]*?)\s*;|(\})|(\S))')
    stack = []
    cells = {}
    at = 0
    while at < len(text):
        match = token.match(text, at)
        if not match or match.end() == at:
            break
        at = match.end()
        group, group_args, _, _, attribute, value, close, stray = match.groups()
        if stray:
            line = text.count("\n", 0, match.start()) + 1
            fail(f"cannot read {path} at line {line}: {stray!r}")
        if group:
            name = group_args.strip().strip('"')
            entry = {"group": group, "name": name, "attributes": {}, "arcs": []}
            stack.append(entry)
            if group == "cell":
                cells[name] = {}
            elif group == "pin" and any(item["group"] == "cell" for item in stack[:-1]):
                cell = next(item["name"] for item in stack if item["group"] == "cell")
                cells[cell][name] = entry
        elif attribute:
            if stack:
                stack[-1]["attributes"][attribute] = value.strip().strip('"')
        elif close:
            if not stack:
                fail(f"cannot read {path}: unbalanced braces")
            entry = stack.pop()
            if entry["group"] == "timing" and stack and stack[-1]["group"] == "pin":
                stack[-1]["arcs"].append((entry["attributes"].get("timing_type", "combinational"),
                                          entry["attributes"].get("related_pin", "")))
    if stack or at < len(text.rstrip()):
        fail(f"cannot read {path}: it ends inside a group")
    if list(cells) != [TOP]:
        fail(f"{path} holds the cells {sorted(cells)}, not {TOP} alone")
    return cells[TOP]


def read_slacks(path):
    """References, clocks and the slack lines of one timing session."""
    found = {"reference": {}, "clock": {}, "slack": {}}
    ended = False
    if not Path(path).is_file():
        fail(f"the timing wrote no {path}")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        try:
            if words == ["end"]:
                ended = True
            elif len(words) == 5 and words[0] == "reference":
                found["reference"][words[1]] = (float(words[2]), float(words[3]), words[4])
            elif len(words) == 4 and words[0] == "clock":
                found["clock"][words[1]] = (float(words[2]), words[3])
            elif len(words) == 5 and words[0] == "slack" and words[1] in ("setup", "hold"):
                slack = None if words[3] == "none" else float(words[3])
                found["slack"][(words[2], words[1])] = (slack, words[4])
            else:
                raise ValueError
        except ValueError:
            fail(f"unread line {number} in {path}: {line}")
    if not ended:
        fail(f"{path} has no end line: the timing stopped early")
    return found


def run_sessions(jobs, timer, script, parallel, timeout):
    """Runs each job's timing session, at most parallel at once; returns the seconds each took."""
    def run(job):
        name, environment, log = job
        start = time.monotonic()
        with open(log, "w") as output:
            try:
                code = subprocess.run(shlex.split(timer) + [str(script)], env=environment, stdout=output,
                                      stderr=subprocess.STDOUT, timeout=timeout).returncode
            except subprocess.TimeoutExpired:
                return name, f"did not end within {timeout:.0f} s", 0
        return name, (None if code == 0 else f"stopped with exit {code}"), time.monotonic() - start

    seconds = {}
    with ThreadPoolExecutor(max_workers=parallel) as pool:
        for name, problem, took in pool.map(run, jobs):
            if problem:
                log = next(log for job, _, log in jobs if job == name)
                print("\n".join(Path(log).read_text(errors="replace").splitlines()[-10:]))
                fail(f"{name} timing {problem}, see {log}")
            seconds[name] = took
    return seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the models cayenne_MODE_CORNER.lib")
    parser.add_argument("--layout", required=True, help="final database")
    parser.add_argument("--netlist", required=True, help="final netlist, for the ports")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--slow-spef", required=True)
    parser.add_argument("--fast-spef", required=True)
    parser.add_argument("--timer", required=True, help="command that runs an OpenROAD Tcl script, which it is given last")
    parser.add_argument("--script", default=str(Path(__file__).resolve().parent.parent / "flow" / "check_liberty.tcl"))
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--shared-constraints", help="folder that the mode files source, if not their own")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1800)
    args = parser.parse_args()

    libs = {"slow": args.slow_libs, "fast": args.fast_libs}
    spefs = {"slow": args.slow_spef, "fast": args.fast_spef}
    cases = [(mode, corner) for mode in MODES for corner in CORNERS]
    models = {case: Path(args.views) / f"{TOP}_{case[0]}_{case[1]}.lib" for case in cases}
    inputs = [args.layout, args.netlist, args.script, *args.slow_libs, *args.fast_libs, *spefs.values()]
    inputs += [f"{args.constraints}/{mode}.sdc" for mode in MODES] + [str(model) for model in models.values()]
    for path in inputs:
        if not Path(path).is_file():
            fail(f"missing file {path}")
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    constraints = str(Path(args.constraints).resolve())
    shared = str(Path(args.shared_constraints or args.constraints).resolve())

    # wrapper with the design's ports
    ports = design_ports(args.netlist)
    bits = port_bits(ports)
    wrapper = folder / f"{WRAPPER}.v"
    write_wrapper(ports, wrapper)

    # Liberty of each model
    pins = {}
    for case, model in models.items():
        pins[case] = read_liberty(model)
        missing = sorted(set(bits) - set(pins[case]))
        extra = sorted(set(pins[case]) - set(bits))
        if missing or extra:
            fail(f"{model.name}: pins missing {missing[:5]}, pins not in the design {extra[:5]}")
        for name, pin in pins[case].items():
            if "capacitance" not in pin["attributes"] or pin["attributes"].get("direction") != bits[name]:
                fail(f"{model.name}: pin {name} lacks its capacitance or direction")

    def session(case, side):
        mode, corner = case
        name = f"{mode}_{corner}_{side}"
        environment = dict(os.environ, CONSTRAINTS_DIR=shared, CHECK_MODE=mode,
                           CHECK_SDC=f"{constraints}/{mode}.sdc", CHECK_LIBS=" ".join(libs[corner]),
                           CHECK_SLACKS=str(folder / f"{name}.tsv"))
        if side == "flat":
            environment.update(CHECK_LAYOUT=args.layout, CHECK_SPEF=spefs[corner], CHECK_MODEL="")
        else:
            environment.update(CHECK_MODEL=str(models[case]), CHECK_WRAPPER=str(wrapper), CHECK_TOP=WRAPPER,
                               CHECK_REFERENCES=str(folder / f"{mode}_{corner}_flat.tsv"))
        (folder / f"{name}.tsv").unlink(missing_ok=True)
        return name, environment, str(folder / f"{name}.log")

    # flat timing first, since the wrapper takes its budgets' reference arrivals
    start = time.monotonic()
    seconds = run_sessions([session(case, "flat") for case in cases], args.timer, args.script, args.jobs, args.timeout)
    seconds.update(run_sessions([session(case, "model") for case in cases], args.timer, args.script, args.jobs,
                                args.timeout))
    print(f"{TAG} timed {len(cases)} modes and corners flat and through the models in {time.monotonic() - start:.0f} s")

    misses = []
    rows = []
    for case in cases:
        mode, corner = case
        label = f"{mode} {corner}"
        flat = read_slacks(folder / f"{mode}_{corner}_flat.tsv")
        through = read_slacks(folder / f"{mode}_{corner}_model.tsv")
        model_pins = pins[case]

        # arcs of every port that the flat timing times, and the insertion delay of every clock pin
        # that an arc or a budget refers to
        arcs = {name: {kind for kind, _ in pin["arcs"]} for name, pin in model_pins.items()}
        for (port, check), (slack, _) in flat["slack"].items():
            if slack is None:
                continue
            needed = OUTPUT_ARCS if bits.get(port) == "output" else SETUP_ARCS if check == "setup" else HOLD_ARCS
            if not arcs.get(port, set()) & needed:
                misses.append(f"{label} {models[case].name} has no {check} arc at {port}, which the flat timing times")
        clock_pins = {related for pin in model_pins.values() for kind, related in pin["arcs"]
                      if kind in SETUP_ARCS | HOLD_ARCS | OUTPUT_ARCS and related}
        clock_pins |= {flat["clock"][clock][1] for clock in flat["reference"] if clock in flat["clock"]}
        for pin in sorted(clock_pins):
            if not TREE_ARCS <= arcs.get(pin, set()):
                misses.append(f"{label} {models[case].name} gives {pin} no insertion delay (min and max clock tree path)")
        counts = {
            "constraint arcs": sum(kind in SETUP_ARCS | HOLD_ARCS for pin in model_pins.values() for kind, _ in pin["arcs"]),
            "output arcs": sum(kind in OUTPUT_ARCS for pin in model_pins.values() for kind, _ in pin["arcs"]),
            "clock pins with insertion delay": sum(TREE_ARCS <= kinds for kinds in arcs.values()),
        }
        size = models[case].stat().st_size
        print(f"{TAG} {models[case].name}: {size / 1024:.0f} kB, {len(model_pins)} pins, "
              + ", ".join(f"{count} {what}" for what, count in counts.items()))

        # slack of every port path, flat against the model
        worst = {"setup": None, "hold": None}
        compared = 0
        for key, (slack, clocks) in sorted(flat["slack"].items()):
            port, check = key
            if key not in through["slack"]:
                misses.append(f"{label} {check} of {port} is missing from the timing through the model")
                continue
            modelled, _ = through["slack"][key]
            if slack is None and modelled is None:
                continue
            if slack is None or modelled is None:
                misses.append(f"{label} {check} of {port} is timed {'through the model only' if slack is None else 'flat only'}")
                continue
            compared += 1
            difference = modelled - slack
            if worst[check] is None or abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, port)
            if abs(difference) > TOLERANCE:
                misses.append(f"{label} {check} of {port} ({clocks}): flat {slack:.3f} ns, "
                              f"through the model {modelled:.3f} ns, {difference * 1000:+.0f} ps")
        rows.append((mode, corner, compared, worst["setup"], worst["hold"],
                     seconds[f"{mode}_{corner}_flat"], seconds[f"{mode}_{corner}_model"]))

    print(f"{TAG} difference = slack through the model less flat slack, largest in size, "
          f"allowed {TOLERANCE * 1000:.0f} ps either way")
    print(f"{TAG} {'mode':8s} {'corner':6s} {'paths':>5s}  {'setup ps':>8s} {'port':14s} {'hold ps':>8s} {'port':14s} "
          f"{'flat s':>6s} {'model s':>7s}")
    largest = None
    for mode, corner, compared, setup, hold, flat_seconds, model_seconds in rows:
        cells = []
        for check, worst in (("setup", setup), ("hold", hold)):
            cells.append(f"{worst[0] * 1000:+8.1f} {worst[1]:14s}" if worst else f"{'-':>8s} {'':14s}")
            if worst and (largest is None or abs(worst[0]) > abs(largest[0])):
                largest = (worst[0], f"{check} of {worst[1]} in {mode} at the {corner} corner")
        print(f"{TAG} {mode:8s} {corner:6s} {compared:5d}  {cells[0]} {cells[1]} {flat_seconds:6.1f} {model_seconds:7.1f}")
    if largest:
        print(f"{TAG} worst difference {largest[0] * 1000:+.1f} ps, {largest[1]}")

    for miss in misses[:30]:
        print(f"{TAG} miss {miss}")
    if len(misses) > 30:
        print(f"{TAG} miss ... {len(misses) - 30} more")
    if misses:
        fail(misses[0] + (f" ({len(misses) - 1} more misses)" if len(misses) > 1 else ""))
    print(f"{TAG} PASS the models of {', '.join(MODES)} at the slow and fast corners agree with the flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
