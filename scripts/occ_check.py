#!/usr/bin/env python3
"""Count the capture pulses of both OCCs in a netlist over random scan_en phases."""

import argparse
import re
import sys
from pathlib import Path

from netlist_sim import (clock_root, drivers, escaped, fail, options, read_instances, read_used, require, simulate,
                         tie_nets)

TAG = "own-occ"
OCCS = {"u_occ_core": 0, "u_occ_smp": 1}
SINKS_PER_OCC = 4
SPARES = "spare_"
REPEATERS = {"sg13g2_buf_": ("X", 0), "sg13g2_dlygate": ("X", 0), "sg13g2_inv_": ("Y", 1)}


def occ_sinks(instances):
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))

    # the OCC output, then flop clock pins behind buffers and pairs of inverters
    sinks = []
    reached = {}
    for occ, domain in OCCS.items():
        muxes = [name for name, (cell, pins) in instances.items()
                 if re.match(rf"{occ}[./]u_clk_mux$", name) and cell.startswith("sg13g2_mux2")]
        if len(muxes) != 1:
            fail(TAG, f"found {len(muxes)} clock muxes for {occ}")
        sinks.append((escaped(muxes[0]) + ".X", domain, muxes[0] + "/X"))
        found = []
        nets = [(instances[muxes[0]][1]["X"], 0)]
        while nets:
            net, inverted = nets.pop(0)
            for name, pin in loads.get(net, []):
                cell = instances[name][0]
                repeater = next((value for prefix, value in REPEATERS.items() if cell.startswith(prefix)), None)
                if pin == "A" and repeater:
                    nets.append((instances[name][1][repeater[0]], inverted ^ repeater[1]))
                elif pin == "CLK" and not inverted and re.match(r"sg13g2_s?df", cell):
                    found.append((escaped(name) + ".CLK", domain, name + "/CLK"))
        if not found:
            fail(TAG, f"no flop is clocked by {occ} through buffers and inverter pairs alone")
        reached.update((name[:-len("/CLK")], domain) for _, _, name in found)

        # the nearest and the deepest, and some between
        picks = sorted({round(index * (len(found) - 1) / (SINKS_PER_OCC - 1)) for index in range(SINKS_PER_OCC)})
        sinks += [found[index] for index in picks]
    return sinks, reached


def check_spares(instances, reached, used=frozenset()):
    flops = sorted(name for name, (cell, _) in instances.items()
                   if name.startswith(SPARES) and name not in used and re.match(r"sg13g2_s?df", cell))
    gates = sorted(name for name, (cell, _) in instances.items()
                   if name.startswith(SPARES) and name not in used and re.match(r"sg13g2_s?lgcp", cell))
    if not flops and not gates and not used:
        return

    # a clock pin held by a spare tie cell sees no pulse
    ties = tie_nets(instances, SPARES)
    loose = [name for name in flops + gates if instances[name][1].get("CLK") not in ties]
    clocked = sorted(set(reached).intersection(flops))
    problems = [f"spare {name} has CLK on {instances[name][1].get('CLK') or 'no net'}, which no spare tie cell holds low"
                for name in loose]
    problems += [f"spare flop {name} is clocked by an OCC" for name in clocked]
    if not used:
        print(f"{TAG} spares: {len(flops)} spare flops and {len(gates)} spare clock gates ({SPARES}*) left out, "
              f"{len(loose)} with a clock pin not tied low, {len(clocked)} behind an OCC")
    else:
        # used spare flops and clock gates are clocked from the root of released flops
        problems += [f"used spare {name} is not in the netlist" for name in sorted(used) if name not in instances]
        driven = drivers(instances)
        roots = {clock_root(instances, driven, pins["CLK"]) for name, (cell, pins) in instances.items()
                 if not name.startswith(SPARES) and re.match(r"sg13g2_s?df", cell) and pins.get("CLK")}
        taken = sorted(name for name in used if name in instances and re.match(r"sg13g2_s?(df|lgcp)", instances[name][0]))
        for name in taken:
            net = instances[name][1].get("CLK")
            root = clock_root(instances, driven, net) if net else None
            if net in ties or root not in roots:
                problems.append(f"used spare {name} has CLK on {net or 'no net'}, which comes from {root}, "
                                f"a root of no released flop's clock")
        behind = sorted(set(reached).intersection(taken))
        print(f"{TAG} spares: {len(flops)} unused spare flops and {len(gates)} unused spare clock gates ({SPARES}*) left out, "
              f"{len(loose)} with a clock pin not tied low, {len(clocked)} behind an OCC; {len(taken)} used spare flops "
              f"and clock gates clocked as released flops, {len(behind)} of them behind an OCC")
    for problem in problems:
        print(f"{TAG} miss {problem}")
    if problems:
        fail(TAG, problems[0] + (f" ({len(problems) - 1} more misses)" if len(problems) > 1 else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    options(parser)
    parser.add_argument("--bench", default="tb/occ_tb.sv")
    parser.add_argument("--triggers", type=int, default=200)
    parser.add_argument("--used", help="spare cells that an ECO has given a function, one a line")
    args = parser.parse_args()
    require(TAG, args.netlist, args.bench)
    try:
        used = read_used(args.used) if args.used else frozenset()
    except ValueError as error:
        fail(TAG, str(error))

    instances = read_instances(args.netlist)
    sinks, reached = occ_sinks(instances)
    check_spares(instances, reached, used)

    # used spare flops behind an OCC are watched as sinks too
    picked = {name for _, _, name in sinks}
    sinks += [(escaped(name) + ".CLK", reached[name], name + "/CLK") for name in sorted(used)
              if name in reached and name + "/CLK" not in picked]
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    lines = [f"localparam int SINKS = {len(sinks)};",
             f"localparam int SINK_DOMAIN [SINKS] = '{{{', '.join(str(domain) for _, domain, _ in sinks)}}};",
             f"wire [SINKS-1:0] sink;"]
    lines += [f"assign sink[{index}] = dut.{path};" for index, (path, _, _) in enumerate(sinks)]
    (folder / "occ_sinks.svh").write_text("\n".join(lines) + "\n")

    text = simulate(args, TAG, args.bench, "occ_tb", [f"+seed={args.seed}", f"+triggers={args.triggers}"])
    if "occ check done" not in text:
        fail(TAG, "the testbench did not finish")

    # results
    results = re.findall(r"^sink (\d+) triggers (\d+) errors (\d+) earliest (\S+) latest (\S+) cycles", text, re.M)
    if len(results) != len(sinks):
        fail(TAG, f"bench reported {len(results)} of {len(sinks)} sinks")
    misses = re.findall(r"^error sink (\d+) trigger (\d+): (.*)$", text, re.M)
    for index, triggers, errors, earliest, latest in results:
        _, domain, name = sinks[int(index)]
        clock = "clk_core" if domain == 0 else "clk_smp"
        print(f"{TAG} {clock} {name}: {triggers} triggers, {errors} errors, "
              f"pulses from {earliest} to {latest} fast cycles after scan_en fell")
    for index, trigger, message in misses:
        print(f"{TAG} miss {sinks[int(index)][2]} trigger {trigger}: {message}")
    failed = sum(int(result[2]) for result in results)
    if failed or misses:
        if not misses:
            fail(TAG, f"{failed} errors counted and none printed")
        index, trigger, message = misses[0]
        fail(TAG, f"{sinks[int(index)][2]} trigger {trigger}, {message} ({failed} errors)")
    print(f"{TAG} PASS {args.triggers} triggers, two capture pulses at every sink, none in shift")
    return 0


if __name__ == "__main__":
    sys.exit(main())
