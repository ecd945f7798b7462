#!/usr/bin/env python3
"""List the registers that feed the reference SRAMs' input flops and fail on one with an asynchronous reset."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from netlist_sim import OUTPUTS, drivers, fail, read_instances, require

TAG = "own-ref-fanin"
WRAPPER = re.compile(r"^u_core\.u_rebuild\.u_ref[01]\.mem_(en|write|read|addr|din|mask)(\[\d+\])?(\$|$)")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|s?dl[lh]|s?lgcp)|^RM_IHPSG13_")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
# every flop of the two wrappers: enable, write and read, 8 address, 32 data and 32 mask bits
WRAPPER_FLOPS = 2 * (3 + 8 + 32 + 32)


def register(name):
    return re.sub(r"(\[\d+\])?(\$.*)?$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()
    require(TAG, args.netlist)

    instances = read_instances(args.netlist)
    driven = drivers(instances)
    tied_high = {pins.get("L_HI") for cell, pins in instances.values() if cell.startswith("sg13g2_tiehi")}
    tied_high.add("1'b1")

    # wrapper flops, and the clock gates in front of them
    wrappers = sorted(name for name, (cell, _) in instances.items()
                      if WRAPPER.match(name) and SEQUENTIAL.match(cell) and not CLOCK_GATE.match(cell))
    if len(wrappers) != WRAPPER_FLOPS:
        fail(TAG, f"found {len(wrappers)} reference wrapper flops in {args.netlist}, not {WRAPPER_FLOPS}")
    starts = []
    gates = set()
    for name in wrappers:
        pins = instances[name][1]
        if not pins.get("D"):
            fail(TAG, f"wrapper flop {name} has no D connection")
        starts.append(pins["D"])
        net = pins.get("CLK")
        for _ in range(64):
            if net not in driven:
                break
            source, _ = driven[net]
            cell, source_pins = instances[source]
            if CLOCK_GATE.match(cell):
                gates.add(source)
                net = source_pins.get("CLK")
            elif REPEATER.match(cell):
                net = source_pins.get("A")
            else:
                break
    # the test enable of a clock gate is scan_en, which func holds low
    starts += [instances[gate][1]["GATE"] for gate in sorted(gates) if instances[gate][1].get("GATE")]

    # combinational fan-in back to registers, ports and constants
    registers = {}
    ports = set()
    seen = set()
    stack = [net for net in starts if net]
    while stack:
        net = stack.pop()
        if net in seen or "'" in net:
            continue
        seen.add(net)
        if net not in driven:
            ports.add(net)
            continue
        source, _ = driven[net]
        cell, pins = instances[source]
        if SEQUENTIAL.match(cell):
            registers[source] = (cell, pins)
            continue
        stack += [other for pin, other in pins.items() if pin not in OUTPUTS and other]

    # registers cleared or set by a net that is not tied high
    cleared = {}
    for name, (cell, pins) in registers.items():
        controls = [pin for pin in ("RESET_B", "SET_B") if pin in pins and pins[pin] not in tied_high]
        if cell.startswith("RM_IHPSG13_"):
            controls.append("SRAM output")
        if controls:
            cleared[name] = controls
    kinds = Counter(register(name) for name in registers)
    print(f"{TAG} {len(wrappers)} wrapper flops behind {len(gates)} clock gates, fed by {len(registers)} register bits "
          f"in {len(kinds)} registers: {', '.join(f'{name} {count}' for name, count in sorted(kinds.items()))}")
    if ports:
        print(f"{TAG} ports in the fan-in: {', '.join(sorted(ports))}")
    if cleared:
        names = Counter(register(name) for name in cleared)
        fail(TAG, f"{len(cleared)} register bits in the fan-in of the reference SRAMs' input flops have an "
                  f"asynchronous reset or set: {', '.join(f'{name} {count}' for name, count in sorted(names.items()))}")
    if not registers:
        fail(TAG, "no register found in the fan-in of the reference SRAMs' input flops")
    print(f"{TAG} PASS no register bit in the fan-in of the reference SRAMs' input flops or of their clock gates' "
          f"enables has an asynchronous reset or set ({Path(args.netlist).name})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
