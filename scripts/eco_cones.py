#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists.

Registers keep their names through synthesis and layout, so the released and the
patched netlists are compared register by register. Every register, clock gate,
macro input and output port whose fan-in cone has changed is listed, and the part
of its new cone that the released layout does not already hold is written out as
cells and connections for the layout's ECO stage.
"""

import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict

STORAGE = re.compile(r"^sg13g2_(s?df|dl|.*gcp)")
MACRO = re.compile(r"^RM_")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
BUFFER = re.compile(r"^sg13g2_(buf_|dlygate)")
SCAN_MASTERS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def read_directions(lef_files):
    directions = {}
    macro = pin = None
    for path in lef_files:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout", "wire"):
                self.declare(words[0], words[1])
            elif words[0] == "assign":
                raise SystemExit(f"{path}: assign statements are not handled: {statement[:80]}")
            else:
                self.instance(statement, directions, path)
        for name, direction in self.ports.items():
            if direction == "input":
                self.drivers[name] = ("port", name, None)
            else:
                self.loads[name].append(("port", name, None))

    def declare(self, kind, rest):
        if kind == "wire":
            return
        match = re.match(r"(\[(\d+):(\d+)\])?\s*(.*)", rest.strip(), re.S)
        names = [unescape(n) for n in match.group(4).split(",")]
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = kind
            else:
                self.ports[name] = kind

    def instance(self, statement, directions, path):
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"{path}: unparsed statement: {statement[:80]}")
        master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        if master not in directions:
            raise SystemExit(f"{path}: no LEF for {master}")
        pins = {}
        for pin, net in connections_of(connections):
            if not net:
                continue
            if re.fullmatch(r"\d+'[bh][01]", net):
                raise SystemExit(f"{path}: constant on {name}/{pin}")
            pins[pin] = net
            direction = directions[master].get(pin)
            if direction is None:
                raise SystemExit(f"{path}: {master} has no pin {pin}")
            if direction == "OUTPUT":
                if net in self.drivers:
                    raise SystemExit(f"{path}: net {net} has two drivers")
                self.drivers[net] = ("cell", name, pin)
            else:
                self.loads[net].append(("cell", name, pin))
        self.cells[name] = (master, pins)


def connections_of(text):
    """Pin and net pairs of an instance, with buses split into bits, highest first."""
    pairs = []
    for pin, value in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", text):
        value = value.strip()
        if value.startswith("{"):
            bits = [unescape(bit) for bit in re.findall(r"\\\S+\s|[^,{}\s]+", value[1:value.rindex("}")])]
            for index, net in enumerate(bits):
                pairs.append((f"{pin}[{len(bits) - 1 - index}]", net))
        else:
            pairs.append((pin, unescape(value)))
    return pairs


def wildcard(pattern):
    """A name pattern in which * is the only wildcard."""
    return re.compile(".*".join(re.escape(part) for part in pattern.split("*")))


def register_key(name):
    """A register's name without the suffix that synthesis gives its inferred type."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Cones:
    """Structural digests of nets, with buffers passed through."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.by_key = {}
        for name, (master, _) in netlist.cells.items():
            if STORAGE.match(master) or MACRO.match(master):
                self.by_key[register_key(name)] = name

    def leaf(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ("undriven",)
        kind, name, pin = driver
        if kind == "port":
            return ("port", name)
        master = self.netlist.cells[name][0]
        if STORAGE.match(master) or MACRO.match(master):
            return ("storage", register_key(name), pin)
        if TIE.match(master):
            return ("constant", master)
        return None

    def digest(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            _, name, pin = self.netlist.drivers[current]
            master, pins = self.netlist.cells[name]
            inputs = sorted((p, n) for p, n in pins.items() if p != pin)
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            if BUFFER.match(master):
                self.memo[current] = self.memo[inputs[0][1]]
            else:
                function = re.sub(r"_\d+$", "", master)
                words = [function, pin] + [f"{p}={self.memo[n]}" for p, n in inputs]
                self.memo[current] = hashlib.sha1(" ".join(words).encode()).hexdigest()
            stack.pop()
        return self.memo[net]


def sinks(netlist, directions):
    """Every pin that ends a cone: storage and macro inputs, and output ports."""
    result = {}
    for name, (master, pins) in netlist.cells.items():
        if not (STORAGE.match(master) or MACRO.match(master)):
            continue
        for pin, net in pins.items():
            if directions[master][pin] != "OUTPUT":
                result[(register_key(name), pin)] = net
    for name, direction in netlist.ports.items():
        if direction == "output":
            result[("port", name)] = name
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="synthesized netlist of the release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the released layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True,
                        help="patterns of the released registers whose logic the patch changes")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True, help="cells and connections for the layout")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    released = Netlist(args.released, directions)
    patched = Netlist(args.patched, directions)
    layout = Netlist(args.layout, directions)
    old_cones = Cones(released)
    new_cones = Cones(patched)

    # released nets by digest, where the layout still holds the net's driver
    layout_keys = {}
    for name, (master, _) in layout.cells.items():
        if STORAGE.match(master) or MACRO.match(master):
            layout_keys[register_key(name)] = name

    old_sinks = sinks(released, directions)
    new_sinks = sinks(patched, directions)
    # New registers are found by name. Synthesis restructures logic far from
    # the patch, so released registers are named by the patch's author, and
    # the equivalence of the result with the patched netlist shows the list whole.
    listed = set()
    changed = []
    for key, net in sorted(new_sinks.items()):
        old = old_sinks.get(key)
        if key[0] == "port":
            if old is None or old_cones.digest(old) != new_cones.digest(net):
                raise SystemExit(f"output port {key[1]} changes: not handled")
            continue
        matches = [p for p in args.registers if wildcard(p).fullmatch(key[0])]
        listed.update(matches)
        if old is None:
            changed.append(key)
        elif matches and key[1] != "CLK":
            if key[1] in ("RESET_B", "SET_B") and old_cones.digest(old) == new_cones.digest(net):
                continue
            changed.append(key)
    unused = sorted(set(args.registers) - listed)
    if unused:
        raise SystemExit(f"register patterns that match nothing: {unused}")
    removed_storage = sorted(set(k[0] for k in old_sinks if k[0] != "port") - set(k[0] for k in new_sinks if k[0] != "port"))
    if removed_storage:
        raise SystemExit(f"registers removed by the patch are not handled: {removed_storage[:5]}")

    # Nets of the released layout by structure. Layout repair keeps a gate's
    # name while it changes the gate's function (an inverter moved ahead of
    # it), so the patched netlist is matched against the layout's own gates,
    # with registers, ports and macros as the only anchors by name.
    layout_cones = Cones(layout)
    layout_by_digest = {}
    for net, (kind, name, pin) in sorted(layout.drivers.items()):
        digest = layout_cones.digest(net)
        if kind == "port":
            layout_by_digest.setdefault(digest, ("port", name))
        elif not BUFFER.match(layout.cells[name][0]):
            layout_by_digest.setdefault(digest, ("pin", name, pin))

    new_storage = sorted(set(k[0] for k in changed if k[0] != "port" and k[0] not in layout_keys))
    cells = {}
    connections = []
    source = {}

    def build(net):
        """A reference to the layout's net or a new cell's pin that carries net."""
        if net in source:
            return source[net]
        found = layout_by_digest.get(new_cones.digest(net))
        if found is None:
            kind, name, pin = patched.drivers.get(net, (None, None, None))
            if kind is None:
                raise SystemExit(f"undriven net {net} in the patched netlist")
            master, pins = patched.cells[name]
            if STORAGE.match(master) or MACRO.match(master):
                key = register_key(name)
                if key in layout_keys:
                    found = ("pin", layout_keys[key], pin)
                else:
                    found = ("new", name, pin)
            elif BUFFER.match(master):
                found = build(pins["A"])
            else:
                cell = args.prefix + name.strip("_")
                cells[cell] = master
                found = ("new", cell, pin)
                source[net] = found
                for input_pin, input_net in sorted(pins.items()):
                    if directions[master][input_pin] != "OUTPUT":
                        connections.append((cell, input_pin, build(input_net)))
        source[net] = found
        return found

    reconnected = []
    clocks = {}
    for key in changed:
        register, pin = key
        name = patched_name = new_cones.by_key[register]
        master, pins = patched.cells[patched_name]
        if register in new_storage:
            if patched_name not in clocks:
                cells[patched_name] = SCAN_MASTERS.get(master, master)
                clock_net = pins.get("CLK")
                peers = sorted(register_key(n) for _, n, p in patched.loads.get(clock_net, [])
                               if p == "CLK" and register_key(n) in layout_keys)
                if not peers:
                    raise SystemExit(f"no released register shares the clock of {patched_name}")
                clocks[patched_name] = [layout_keys[p] for p in peers]
            if pin == "CLK":
                continue
            connections.append((patched_name, pin, build(pins[pin])))
        else:
            name = layout_keys[register]
            if pin == "CLK":
                raise SystemExit(f"clock of {name} changes: not handled")
            reconnected.append((name, pin, build(pins[pin])))

    def tcl_ref(ref):
        kind = ref[0]
        if kind == "port":
            return f"{{port {{{ref[1]}}}}}"
        return f"{{{kind} {{{ref[1]}}} {ref[2]}}}"

    with open(args.tcl, "w") as out:
        out.write("# generated by scripts/eco_cones.py from the released and patched netlists\n")
        out.write("set eco_cells {\n")
        for cell, master in sorted(cells.items()):
            out.write(f"  {{{{{cell}}} {master}}}\n")
        out.write("}\nset eco_connections {\n")
        for cell, pin, ref in connections:
            out.write(f"  {{{{{cell}}} {pin} {tcl_ref(ref)}}}\n")
        out.write("}\nset eco_reconnections {\n")
        for cell, pin, ref in reconnected:
            out.write(f"  {{{{{cell}}} {pin} {tcl_ref(ref)}}}\n")
        out.write("}\nset eco_clock_peers {\n")
        for cell, peers in sorted(clocks.items()):
            out.write(f"  {{{{{cell}}} {{{' '.join('{' + p + '}' for p in peers)}}}}}\n")
        out.write("}\n")

    report = {
        "changed_pins": [list(k) for k in changed],
        "new_registers": new_storage,
        "new_cells": len(cells),
        "new_gates": len(cells) - len(clocks),
        "connections": len(connections),
        "reconnected_pins": len(reconnected),
    }
    json.dump(report, open(args.report, "w"), indent=1)
    print(f"changed pins {len(changed)}, new registers {len(clocks)}, new gates {len(cells) - len(clocks)}, "
          f"reconnected pins {len(reconnected)}")


if __name__ == "__main__":
    sys.exit(main())
