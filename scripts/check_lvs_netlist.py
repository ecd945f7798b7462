#!/usr/bin/env python3
"""Hold the netlist with supplies, and the stream beside it, to what a passing sign-off LVS compared."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

TAG = "own-lvs-netlist"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}


def fail(message):
    print(f"{TAG} FAIL {message}")
    print(f"pending row: {TAG}  {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_netlist(path, top):
    """Ports and instances ({name: (master, {pin: net})}) of a flat structural module."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    tokens = TOKEN.findall(text)
    at = 0

    def take(expected=None):
        nonlocal at
        if at >= len(tokens):
            fail(f"{path} ends inside a statement")
        token = tokens[at]
        at += 1
        if expected and token != expected:
            fail(f"{path}: '{expected}' expected, '{token}' found near token {at}")
        return token

    def name_with_bit():
        name = plain(take())
        if name[0].isdigit() or name in "{}(),":
            fail(f"{path}: a constant or an empty place near token {at}, which this check does not read")
        if at < len(tokens) and tokens[at] == "[":
            take("[")
            bit = take()
            take("]")
            name += f"[{bit}]"
        return name

    while at < len(tokens) and tokens[at] != "module":
        at += 1
    take("module")
    if plain(take()) != top:
        fail(f"{path}: the first module is not {top}")
    ports = set()
    take("(")
    while tokens[at] != ")":
        token = take()
        if token != ",":
            ports.add(plain(token))
    take(")")
    take(";")

    widths = {}
    instances = {}
    while True:
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in DECLARATIONS:
            bits = None
            if tokens[at] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                bits = range(min(high, low), max(high, low) + 1)
            while True:
                name = plain(take())
                if bits is not None:
                    widths[name] = bits
                if take() == ";":
                    break
            continue
        if keyword == "assign":
            fail(f"{path}: an assign statement, which the database has no counterpart for")
        master, instance = keyword, plain(take())
        if instance in instances:
            fail(f"{path}: instance {instance} twice")
        pins = {}
        take("(")
        while tokens[at] != ")":
            take(".")
            pin = plain(take())
            take("(")
            if tokens[at] == "{":
                # a bus pin, its highest bit first
                take("{")
                nets = [name_with_bit()]
                while take() == ",":
                    nets.append(name_with_bit())
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
            elif tokens[at] != ")":
                pins[pin] = name_with_bit()
            take(")")
            if tokens[at] == ",":
                take(",")
        take(")")
        take(";")
        instances[instance] = (master, pins)

    bus_ports = {f"{name}[{bit}]" for name in ports if name in widths for bit in widths[name]}
    return {name for name in ports if name not in widths} | bus_ports, instances


def read_database(path):
    """Ports ({name: net}), instances ({name: (master, {pin: net})}) and the count of open pins of the
    sign-off database."""
    ports, instances, open_pins = {}, {}, 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "INSTANCE":
            if len(fields) < 6 or len(fields) % 2:
                fail(f"{path}:{number}: cannot read the instance row")
            pins = {pin: plain(net) for pin, net in zip(fields[6::2], fields[7::2]) if net}
            open_pins += sum(1 for net in fields[7::2] if not net)
            instances[plain(fields[1])] = (fields[2], pins)
        elif fields[0] == "PORT":
            ports[plain(fields[1])] = plain(fields[2])
    if not instances:
        fail(f"{path} holds no instances")
    return ports, instances, open_pins


def some(names, count=3):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist with supplies and physical cells")
    parser.add_argument("--run", required=True, help="folder of a whole sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="layout that the run judged")
    parser.add_argument("--gds", required=True, help="stream that goes with the netlist")
    parser.add_argument("--top", default="cayenne")
    args = parser.parse_args()

    run = Path(args.run)
    database = run / "decks" / "database.tsv"
    for path in (args.netlist, args.def_file, args.gds, run / "report.json", database):
        if not Path(path).is_file():
            fail(f"missing file {path}")

    # the run passed LVS on this very layout
    report = json.loads((run / "report.json").read_text())
    lvs = report.get("checks", {}).get("lvs")
    if not lvs or lvs.get("status") != "pass":
        fail(f"the lvs check of {run} did not pass ({lvs.get('status') if lvs else 'not run'})")
    judged = [key for key in report.get("inputs", {}) if Path(key).is_file() and Path(key).samefile(args.def_file)]
    if not judged:
        fail(f"{run} did not judge {args.def_file}")
    digest = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()
    if report["inputs"][judged[0]] != digest:
        fail(f"{args.def_file} has changed since {run} judged it")
    streams = {value for key, value in report["inputs"].items() if key.endswith(".gds")}
    if hashlib.sha256(Path(args.gds).read_bytes()).hexdigest() not in streams:
        fail(f"{args.gds} is not the stream that {run} judged")
    compared = [re.search(r"compared (\d+) instances, (\d+) nets and (\d+) ports", item.get("text", ""))
                for item in lvs.get("items", []) if item.get("name") == f"top/{args.top}"]
    if not compared or not compared[0]:
        fail(f"the lvs check of {run} names no count for top/{args.top}")
    counted = tuple(int(number) for number in compared[0].groups())

    ports, instances = read_netlist(args.netlist, args.top)
    wanted_ports, wanted, open_pins = read_database(database)

    # the database knows a port's net by the net's name, the netlist by the port's
    renamed = {net: port for port, net in wanted_ports.items()}
    wanted = {name: (master, {pin: renamed.get(net, net) for pin, net in pins.items()})
              for name, (master, pins) in wanted.items()}

    failures = []

    def check(ok, message):
        print(("pass  " if ok else "FAIL  ") + message)
        if not ok:
            failures.append(message)

    nets = {net for _, pins in instances.values() for net in pins.values()} | ports
    wanted_nets = {net for _, pins in wanted.values() for net in pins.values()} | set(wanted_ports)

    # LVS counts each open pin, such as a spare cell's output, as a net of its own
    check((len(wanted), len(wanted_nets) + open_pins, len(wanted_ports)) == counted,
          f"the database holds the {counted[0]} instances, {counted[1]} nets and {counted[2]} ports that LVS compared"
          + (f", {open_pins} of the nets an open pin" if open_pins else ""))
    missing, extra = set(wanted) - set(instances), set(instances) - set(wanted)
    check(not missing and not extra, f"{len(instances)} instances, {len(wanted)} in the database"
          + (f", missing {some(missing)}" if missing else "") + (f", extra {some(extra)}" if extra else ""))
    common = set(wanted) & set(instances)
    masters = [name for name in common if instances[name][0] != wanted[name][0]]
    check(not masters, "masters as in the database" + (f", not for {some(masters)}" if masters else ""))
    wired = [name for name in common if instances[name][1] != wanted[name][1]]
    check(not wired, f"pin connections, supplies included, as in the database" + (f", not for {some(wired)}" if wired else ""))
    check(ports == set(wanted_ports), f"{len(ports)} ports, {len(wanted_ports)} in the database"
          + (f", differing in {some(ports ^ set(wanted_ports))}" if ports != set(wanted_ports) else ""))
    check(len(nets) == len(wanted_nets), f"{len(nets)} nets, {len(wanted_nets)} in the database")

    print(f"{len(failures)} failures")
    if failures:
        fail(failures[0] + (f" ({len(failures) - 1} more failures)" if len(failures) > 1 else ""))
    print(f"{TAG} PASS {args.netlist} is the netlist that LVS passed in {run}, with {args.gds}")


if __name__ == "__main__":
    main()
