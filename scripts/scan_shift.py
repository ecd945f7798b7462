#!/usr/bin/env python3
"""Shift patterns through every scan chain of a netlist and hold them to the layout's chains."""

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import read_def
from netlist_sim import (drivers, fail, options, read_instances, read_used, require, simulate, tie_nets,
                         usual_problem, usual_sources)

TAG = "own-scan-shift"
CHAINS = 8
SPARES = "spare_"
FOLLOW = {"sg13g2_buf_": ("A", "X", 0), "sg13g2_dlygate": ("A", "X", 0), "sg13g2_inv_": ("A", "Y", 1)}


def layout_chains(design, def_file):
    components = design["components"]
    loads = {}
    drivers = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            loads.setdefault(net, []).append(pin)
            drivers[pin] = net

    # next scan input along the net, through buffers, delay cells and inverters
    def follow(net, chain, inverted):
        for comp, pin in loads.get(net, []):
            master = components.get(comp, ("",))[0]
            if comp == "PIN" and pin == f"scan_out[{chain}]":
                return ("PIN", inverted)
            if (pin == "SCD" and master.startswith("sg13g2_sdf")) or (pin == "D" and master.startswith("sg13g2_dl")):
                return (comp, inverted)
            for prefix, (input_pin, output_pin, inversion) in FOLLOW.items():
                if master.startswith(prefix) and pin == input_pin and (comp, output_pin) in drivers:
                    found = follow(drivers[(comp, output_pin)], chain, inverted ^ inversion)
                    if found:
                        return found
        return None

    chains = []
    for chain in range(CHAINS):
        net = drivers.get(("PIN", f"scan_in[{chain}]"))
        flops = []
        inverted = 0
        while net:
            found = follow(net, chain, inverted)
            if found is None:
                fail(TAG, f"chain {chain} is broken after {len(flops)} flops in {def_file}")
            comp, inverted = found
            if comp == "PIN":
                break
            if comp in flops:
                fail(TAG, f"chain {chain} loops at {comp}")
            if components[comp][0].startswith("sg13g2_sdf"):
                flops.append(comp)
            net = drivers.get((comp, "Q"))
        else:
            fail(TAG, f"scan_in[{chain}] is not connected in {def_file}")
        if inverted:
            fail(TAG, f"chain {chain} inverts between scan_in and scan_out")
        chains.append(flops)
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    options(parser)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--bench", default="tb/scan_shift_tb.sv")
    parser.add_argument("--used", help="spare cells that an ECO has given a function, one a line")
    args = parser.parse_args()

    require(TAG, args.def_file, args.netlist, args.bench)
    try:
        used = read_used(args.used) if args.used else set()
    except ValueError as error:
        fail(TAG, str(error))
    design = read_def(args.def_file)
    chains = layout_chains(design, args.def_file)
    lengths = [len(chain) for chain in chains]
    print(f"{TAG} layout chains {lengths}, {sum(lengths)} flops")

    # spare flops, off the chains with scan enable tied low
    instances = read_instances(args.netlist)
    spares = sorted(name for name, (cell, _) in instances.items() if name.startswith(SPARES) and cell.startswith("sg13g2_sdf"))
    placed = sorted(name for name, (master, *_) in design["components"].items()
                    if name.startswith(SPARES) and master.startswith("sg13g2_sdf"))
    if spares or placed or used:
        ties = tie_nets(instances, SPARES)
        stitched = [(flop, chain, position) for chain, flops in enumerate(chains)
                    for position, flop in enumerate(flops) if flop.startswith(SPARES) and flop not in used]
        enabled = [(name, instances[name][1].get("SCE")) for name in spares
                   if name not in used and instances[name][1].get("SCE") not in ties]
        problems = [f"spare flop {flop} is on chain {chain} at position {position}" for flop, chain, position in stitched]
        problems += [f"spare flop {name} has SCE on {net or 'no net'}, which no spare tie cell holds low" for name, net in enabled]
        if spares != placed:
            problems.append(f"netlist has {len(spares)} spare flops and layout {len(placed)}")
        if used:
            problems += [f"used spare {name} is not in the netlist" for name in sorted(used) if name not in instances]

            # used spare flops are chain flops, shifted from the domain's scan enable
            places = {flop: (chain, position) for chain, flops in enumerate(chains) for position, flop in enumerate(flops)}
            driven = drivers(instances)
            usual = usual_sources(instances, driven, "SCE")
            taken = [name for name in spares if name in used]
            for name in taken:
                if name in places:
                    chain, position = places[name]
                    print(f"{TAG} used spare flop {name} on chain {chain} at position {position}")
                else:
                    problems.append(f"used spare flop {name} is on no chain")
                problem = usual_problem(instances, driven, usual, name, "SCE")
                if problem:
                    problems.append(f"used spare flop {name}: {problem}")
            print(f"{TAG} spares: {len(spares) - len(taken)} unused spare flops ({SPARES}*) left out, {len(stitched)} on a "
                  f"chain, {len(enabled)} with scan enable not tied low, {len(taken)} used spare flops "
                  f"({sum(name in places for name in taken)} on a chain)")
        else:
            print(f"{TAG} spares: {len(spares)} spare flops ({SPARES}*) left out, {len(stitched)} on a chain, "
                  f"{len(enabled)} with scan enable not tied low")
        for problem in problems:
            print(f"{TAG} miss {problem}")
        if problems:
            fail(TAG, problems[0] + (f" ({len(problems) - 1} more misses)" if len(problems) > 1 else ""))

    # probes of every chain flop, in layout order
    Path(args.out).mkdir(parents=True, exist_ok=True)
    lines = []
    for chain, flops in enumerate(chains):
        lines.append(f"wire [{len(flops) - 1}:0] order{chain};")
        lines += [f"assign order{chain}[{position}] = dut.\\{flop} .Q;" for position, flop in enumerate(flops)]
    lines.append("function automatic logic order_bit(input int chain, input int position);")
    lines.append("  case (chain)")
    lines += [f"    {chain}: return order{chain}[position];" for chain in range(CHAINS)]
    lines += ["    default: return 1'bx;", "  endcase", "endfunction"]
    (Path(args.out) / "scan_order.svh").write_text("\n".join(lines) + "\n")

    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)] + [f"+seed={args.seed}"]
    text = simulate(args, TAG, args.bench, "scan_shift_tb", plusargs)

    # bench results
    misses = []
    walks = re.findall(r"^walking (\w+) chain (\d+) length (-?\d+) hits (\d+)", text, re.M)
    randoms = re.findall(r"^random chain (\d+) compared (\d+) wrong (\d+)", text, re.M)
    if len(walks) != 2 * CHAINS or len(randoms) != CHAINS:
        fail(TAG, f"bench printed {len(walks)} walking and {len(randoms)} random results, wanted {2 * CHAINS} and {CHAINS}")
    for chain, misplaced, first in re.findall(r"^order chain (\d+) misplaced (\d+) first (-?\d+)", text, re.M):
        if int(misplaced):
            flop = chains[int(chain)][int(first)]
            misses.append(f"chain {chain} {misplaced} flops hold another position's bit, first {flop} at {first}")
    for name, chain, length, hits in walks:
        chain, length, hits = int(chain), int(length), int(hits)
        if length != lengths[chain] or hits != 1:
            misses.append(f"chain {chain} walking {name} came out after {length} shifts ({hits} times), layout has {lengths[chain]} flops")
    for chain, compared, wrong in randoms:
        if int(wrong) or int(compared) < lengths[int(chain)]:
            misses.append(f"chain {chain} random pattern {wrong} of {compared} bits wrong")
    totals = re.findall(r"^chain (\d+) expected \d+ measured -?\d+ errors (\d+) unknown (\d+)", text, re.M)
    if len(totals) != CHAINS:
        fail(TAG, f"bench printed {len(totals)} chain totals, wanted {CHAINS}")
    for chain, errors, unknown in totals:
        print(f"{TAG} chain {chain} {lengths[int(chain)]} flops, {errors} wrong bits, {unknown} unknown")
        if int(errors) or int(unknown):
            misses.append(f"chain {chain} {errors} wrong and {unknown} unknown bits")

    for miss in misses:
        print(f"{TAG} miss {miss}")
    if misses:
        fail(TAG, misses[0] + (f" ({len(misses) - 1} more misses)" if len(misses) > 1 else ""))
    print(f"{TAG} PASS {CHAINS} chains, {sum(lengths)} flops, walking one, walking zero and random pattern intact")
    return 0


if __name__ == "__main__":
    sys.exit(main())
