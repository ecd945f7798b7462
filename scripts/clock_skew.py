#!/usr/bin/env python3
"""Clock insertion delay and skew at every flop, latch and SRAM clock pin, in each mode."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from check_floorplan import read_def
from netlist_sim import read_used

TAG = "own-clock-skew"
MODES = ("func", "capture", "shift")
INSERTION_MAX = 3.0
SKEW_MAX = 0.6
TOGETHER = {"func": ("clk_core", "clk_cfg")}
OCC = re.compile(r"^u_occ_(core|smp)[./]")
SPARES = "spare_"


def fail(message):
    print(f"{TAG} FAIL {message}")
    print(f"pending row: {TAG}  {message}")
    sys.exit(1)


def spare_clock_pins(layout, used=frozenset()):
    """Unused spare flops and clock gates of a DEF, those whose CLK net is not a spare tie net, and the used."""
    design = read_def(layout)
    components = design["components"]
    clock_nets = {}
    for net, pins in design["nets"].items():
        for comp, pin in pins:
            if pin == "CLK" and comp.startswith(SPARES):
                clock_nets[comp] = net
    flops, gates, loose = [], [], []
    taken = sorted(name for name in used if name in components and re.match(r"sg13g2_s?df", components[name][0]))
    missing = sorted(name for name in used if name not in components)
    for name, (master, *_) in sorted(components.items()):
        if not name.startswith(SPARES) or name in used:
            continue
        if re.match(r"sg13g2_s?df", master):
            flops.append(name)
        elif re.match(r"sg13g2_s?lgcp", master):
            gates.append(name)
        else:
            continue
        pins = design["nets"].get(clock_nets.get(name), [])
        tied = any(components.get(comp, ("",))[0].startswith("sg13g2_tielo") and pin == "L_LO" for comp, pin in pins)
        if not tied or not all(comp.startswith(SPARES) for comp, _ in pins):
            loose.append((name, clock_nets.get(name)))
    return flops, gates, loose, taken, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="DEF or database")
    parser.add_argument("--spef", default="", help="slow-corner parasitics; else extracted or estimated")
    parser.add_argument("--timer", required=True, help="command that runs an OpenROAD Tcl script, which it is given last")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--lefs", nargs="*", default=[])
    parser.add_argument("--rc", required=True, help="layer RC settings")
    parser.add_argument("--rules", required=True, help="extraction rules")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=float, default=1800)
    parser.add_argument("--worst", type=int, default=1, help="pins named at each end of a group")
    parser.add_argument("--used", help="spare cells that an ECO has given a function, one a line")
    args = parser.parse_args()

    inputs = [args.layout, args.rc, args.rules, *args.libs, *args.lefs] + ([args.spef] if args.spef else [])
    inputs += [f"{args.constraints}/{mode}.sdc" for mode in MODES]
    for path in inputs:
        if not Path(path).is_file():
            fail(f"missing file {path}")
    try:
        used = read_used(args.used) if args.used else frozenset()
    except ValueError as error:
        fail(str(error))
    if used and not args.layout.endswith(".def"):
        fail("used spare cells are read from a DEF only, and the layout is a database")
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    flops, gates, loose, taken, missing = (spare_clock_pins(args.layout, used) if args.layout.endswith(".def")
                                           else (None, None, None, [], []))

    # one timer session for each mode, side by side
    start = time.monotonic()
    runs = {}
    for mode in MODES:
        environment = dict(os.environ, CHECK_LAYOUT=args.layout, CHECK_MODE=mode, CHECK_SPEF=args.spef,
                           CHECK_SDC=f"{args.constraints}/{mode}.sdc", CHECK_LIBS=" ".join(args.libs),
                           CHECK_LEFS=" ".join(args.lefs), CHECK_RC=args.rc, CHECK_RULES=args.rules,
                           CHECK_SINKS=str(folder / f"{mode}.sinks"))
        (folder / f"{mode}.sinks").unlink(missing_ok=True)
        log = open(folder / f"{mode}.log", "w")
        command = shlex.split(args.timer) + [str(Path(__file__).with_name("clock_arrival.tcl"))]
        runs[mode] = (subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT), log)
    for mode, (process, log) in runs.items():
        try:
            code = process.wait(timeout=max(1, args.timeout - (time.monotonic() - start)))
        except subprocess.TimeoutExpired:
            for other, _ in runs.values():
                other.kill()
            fail(f"{mode} timing did not end within {args.timeout:.0f} s")
        log.close()
        if code != 0 or not (folder / f"{mode}.sinks").is_file():
            print("\n".join((folder / f"{mode}.log").read_text(errors="replace").splitlines()[-10:]))
            fail(f"{mode} timing stopped (exit {code}), see {folder / f'{mode}.log'}")
    print(f"{TAG} timed {len(MODES)} modes in {time.monotonic() - start:.0f} s")

    # groups of sinks by clock
    misses = [f"used spare {name} is not in {args.layout}" for name in missing]
    spare_sinks = {}
    spare_clocked = []
    used_sinks = {}
    for mode in MODES:
        groups = {}
        macro_pins = set()
        unclocked = []
        kinds = {"flops": 0, "latches": 0, "SRAM pins": 0}
        lines = (folder / f"{mode}.sinks").read_text().splitlines()
        if not lines or not lines[0].startswith("parasitics "):
            fail(f"{mode}.sinks has no parasitics line")
        for line in lines[1:]:
            match = re.match(r"^sink (\S+) (\S+) (\S+) (\S+)$", line)
            if not match:
                fail(f"unread line in {mode}.sinks: {line}")
            clocks, arrival, master, pin = match.groups()
            pin = pin.replace("\\", "")
            if pin.split("/")[0] in used:
                used_sinks.setdefault(mode, []).append((pin, clocks, arrival))
            elif pin.startswith(SPARES):
                spare_sinks.setdefault(mode, []).append(pin)
                if clocks != "none":
                    spare_clocked.append(f"{mode} spare {pin} is a sink of {clocks}")
                continue
            kinds["SRAM pins" if master.startswith("RM_") else "latches" if master.startswith("sg13g2_dl") else "flops"] += 1
            if clocks == "none":
                if not (mode == "shift" and OCC.match(pin)):
                    unclocked.append(pin)
                continue
            groups.setdefault(clocks, []).append((float(arrival), pin))
            if master.startswith("RM_"):
                macro_pins.add(pin)
        for clock, pins in list(groups.items()):
            if "," in clock:
                misses.append(f"{mode} {len(pins)} sinks reached by {clock}, first {pins[0][1]}")
        if mode in TOGETHER:
            together = [pin for clock in TOGETHER[mode] for pin in groups.get(clock, [])]
            groups["+".join(TOGETHER[mode])] = together
        print(f"{TAG} {mode}: parasitics {lines[0].split(' ', 1)[1]}, "
              + ", ".join(f"{count} {kind}" for kind, count in kinds.items()) + f", {len(unclocked)} without a clock")
        if unclocked:
            misses.append(f"{mode} {len(unclocked)} sinks without a clock, first {unclocked[0]}")

        print(f"{TAG} {'mode':8s} {'clock':18s} {'sinks':>6s} {'min ns':>7s} {'max ns':>7s} {'skew ns':>7s}  earliest / latest")
        for clock, pins in sorted(groups.items()):
            if not pins:
                misses.append(f"{mode} {clock} has no sinks")
                continue
            pins.sort()
            low, high = pins[0][0], pins[-1][0]
            skew = high - low
            earliest = " ".join(pin for _, pin in pins[:args.worst])
            latest = " ".join(pin for _, pin in pins[-args.worst:][::-1])
            print(f"{TAG} {mode:8s} {clock:18s} {len(pins):6d} {low:7.3f} {high:7.3f} {skew:7.3f}  {earliest} / {latest}")
            registers = [arrival for arrival, pin in pins if pin not in macro_pins]
            macros = [arrival for arrival, pin in pins if pin in macro_pins]
            if macros and registers:
                print(f"{TAG} {'':8s} {'':18s} {'':6s} SRAM clock pins {min(macros):.3f} to {max(macros):.3f} ns, "
                      f"flops and latches {min(registers):.3f} to {max(registers):.3f} ns")
            if high > INSERTION_MAX:
                late = sum(1 for arrival, _ in pins if arrival > INSERTION_MAX)
                misses.append(f"{mode} {clock} insertion delay {high:.2f} ns against {INSERTION_MAX} at {late} sinks, worst {pins[-1][1]}")
            if skew > SKEW_MAX:
                misses.append(f"{mode} {clock} skew {skew:.2f} ns against {SKEW_MAX}")

    # used spare flops are sinks like any other
    for mode in MODES if used else ():
        timed = sorted(pin.split("/")[0] for pin, _, _ in used_sinks.get(mode, []))
        if timed != taken:
            misses.append(f"{mode} timed the clock pins of {len(timed)} used spare flops, the layout has {len(taken)}")
        for pin, clocks, arrival in used_sinks.get(mode, []):
            print(f"{TAG} {mode:8s} used spare {pin} {clocks} {float(arrival):.3f} ns")

    # unused spares are no sinks and stay out of the skew
    if spare_sinks or flops or gates:
        misses += spare_clocked
        if flops is None:
            misses.append("spare clock gates are read from a DEF only, and the layout is a database")
        else:
            for mode in MODES:
                timed = len(spare_sinks.get(mode, []))
                if timed != len(flops):
                    misses.append(f"{mode} timed {timed} spare flop clock pins, the layout has {len(flops)} spare flops")
            misses += [f"spare {name} has CLK on {net or 'no net'}, which is not a spare tie net" for name, net in loose]
        print(f"{TAG} spares: {len(flops or [])} {'unused ' if used else ''}spare flops and {len(gates or [])} "
              f"{'unused ' if used else ''}spare clock gates ({SPARES}*) left out "
              f"of the skew, {len(loose or [])} with CLK off a spare tie net, {len(spare_clocked)} spare clock pins "
              f"reached by a clock in {len(MODES)} modes")

    for miss in misses:
        print(f"{TAG} miss {miss}")
    if misses:
        fail(misses[0] + (f" ({len(misses) - 1} more misses)" if len(misses) > 1 else ""))
    print(f"{TAG} PASS insertion delay at most {INSERTION_MAX} ns and skew at most {SKEW_MAX} ns in {', '.join(MODES)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
