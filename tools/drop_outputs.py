#!/usr/bin/env python3
"""Turn output ports of a flat netlist into internal wires."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--bypass", action="append", default=[],
                        help="start of the names of latches to replace by a wire from D to Q")
    parser.add_argument("--rename", action="append", default=[], metavar="OLD=NEW",
                        help="instance that takes the name of a register of the reference")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"module {args.top} not found in {args.netlist}")

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit(f"no port {', '.join(missing)} on {args.top}")
    kept = [name for name in names if name not in args.port]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # the port nets stay, as wires, so that the cells on them still connect
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port}")

    # Lockup latches lie only between scan flops, on pins that a held scan enable never reads,
    # so a wire stands in for each one and the registers can still be paired.
    for prefix in args.bypass:
        instance = re.compile(r"^\s*sg13g2_dllrq_1\s+(" + re.escape(prefix) + r"\S*)\s*\((.*?)\);", re.M | re.S)
        def wire(match):
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(2), re.S))
            if "D" not in pins or "Q" not in pins:
                sys.exit(f"latch {match.group(1)} has no D or Q connection")
            return f"  assign {pins['Q']} = {pins['D']} ;"
        text, count = instance.subn(wire, text)
        if count == 0:
            sys.exit(f"no latch named {prefix}*")

    # a spare flop that took a register's function is proven under that register's name
    for pair in args.rename:
        old, new = pair.split("=", 1)
        instance = re.compile(r"^(\s*sg13g2_\w+\s+)" + re.escape(old) + r"(\s*\()", re.M)
        text, count = instance.subn(lambda match: match.group(1) + "\\" + new + " " + match.group(2), text)
        if count != 1:
            sys.exit(f"no instance {old}")

    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
