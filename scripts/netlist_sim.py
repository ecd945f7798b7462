"""Run a testbench on a gate-level netlist with the simulator command from the makefile."""

import re
import shlex
import subprocess
import sys
import time
from pathlib import Path


def options(parser):
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--simulate", required=True,
                        help="command with {files}, {top} and {plusargs} in it")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--out", required=True, help="folder for the file list and log")
    parser.add_argument("--timeout", type=float, default=1800)
    parser.add_argument("--seed", type=int, default=1)


def fail(tag, message):
    print(f"{tag} FAIL {message}")
    print(f"pending row: {tag}  {message}")
    sys.exit(1)


def require(tag, *paths):
    for path in paths:
        if not Path(path).is_file():
            fail(tag, f"missing file {path}")


def simulate(args, tag, bench, top, plusargs):
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    sources = [*args.models, args.netlist, bench]
    require(tag, *[source for source in sources if not source.startswith(("+", "-"))])
    sources.insert(0, f"+incdir+{folder}")

    files = folder / f"{top}.f"
    files.write_text("\n".join(sources) + "\n")
    command = args.simulate.format(files=files, top=top, plusargs=" ".join(plusargs))
    log = folder / f"{top}.log"
    (folder / f"{top}.cmd").write_text(command + "\n")

    start = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(shlex.split(command), stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(tag, f"simulation did not end within {args.timeout:.0f} s, see {log}")
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")
    print(f"{tag} simulated in {seconds:.0f} s, log {log}")
    if result.returncode != 0:
        print("\n".join(text.splitlines()[-15:]))
        fail(tag, f"simulator exit {result.returncode}, see {log}")
    return text


def read_instances(netlist):
    """Cell instances of a flat netlist as {name: (cell, {pin: net})}."""
    text = Path(netlist).read_text()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
            pins[pin] = net
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def tie_nets(instances, prefix):
    """Nets that a tie-low cell drives and that reach instances named with the prefix alone."""
    members = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            members.setdefault(net, []).append((name, cell, pin))
    return {net for net, pins in members.items()
            if all(name.startswith(prefix) for name, _, _ in pins)
            and any(cell.startswith("sg13g2_tielo") and pin == "L_LO" for _, cell, pin in pins)}


def escaped(name):
    return f"\\{name} "


USED_NAME = re.compile(r"^spare_g\d{2,}_(?!tie_)[a-z0-9_]+_\d+$")


def read_used(path):
    """Spare cells that an ECO has given a function, one name a line."""
    if not Path(path).is_file():
        raise ValueError(f"missing file {path}")
    names = [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
    if not names:
        raise ValueError(f"{path} names no spare cell")
    wrong = [name for name in names if not USED_NAME.match(name)]
    if wrong:
        raise ValueError(f"{path}: {wrong[0]} is not the name of a spare cell")
    twice = sorted({name for name in names if names.count(name) > 1})
    if twice:
        raise ValueError(f"{path} names {twice[0]} more than once")
    return set(names)


OUTPUTS = ("X", "Y", "Q", "Q_N", "GCLK", "L_LO", "L_HI")
REPEATERS = {"sg13g2_buf_": 0, "sg13g2_dlygate": 0, "sg13g2_inv_": 1}


def drivers(instances):
    """Driving pin of each net, as {net: (instance, pin)}."""
    found = {}
    for name, (cell, pins) in instances.items():
        for pin in OUTPUTS:
            if pins.get(pin):
                found[pins[pin]] = (name, pin)
    return found


def source(instances, driven, net):
    """First driver of a net that is no buffer, delay cell or inverter, with the inversions passed."""
    inverted = 0
    for _ in range(64):
        if net not in driven:
            return (net, "port or constant", inverted)
        name, pin = driven[net]
        cell, pins = instances[name]
        inversion = next((value for prefix, value in REPEATERS.items() if cell.startswith(prefix)), None)
        if inversion is None or not pins.get("A"):
            return (name, pin, inverted)
        inverted ^= inversion
        net = pins["A"]
    return (net, "repeater loop", inverted)


def clock_root(instances, driven, net):
    """First driver of a clock net that is no repeater or clock gate, or the port."""
    for _ in range(64):
        if net not in driven:
            return net
        name, pin = driven[net]
        cell, pins = instances[name]
        if cell.startswith(tuple(REPEATERS)) and pins.get("A"):
            net = pins["A"]
        elif re.match(r"sg13g2_s?lgcp", cell) and pin == "GCLK":
            net = pins.get("CLK")
        else:
            return name
    return net


def usual_sources(instances, driven, pin):
    """The source that most released flops of each clock domain have on the pin, tie cells aside."""
    counts, roots = {}, {}
    for name, (cell, pins) in instances.items():
        if name.startswith("spare_") or not re.match(r"sg13g2_s?df", cell) or not pins.get(pin) or not pins.get("CLK"):
            continue
        origin = source(instances, driven, pins[pin])
        if origin[1] in ("L_LO", "L_HI"):
            continue
        if pins["CLK"] not in roots:
            roots[pins["CLK"]] = clock_root(instances, driven, pins["CLK"])
        domain = counts.setdefault(roots[pins["CLK"]], {})
        domain[origin] = domain.get(origin, 0) + 1
    return {root: max(domain, key=domain.get) for root, domain in counts.items()}


def usual_problem(instances, driven, usual, flop, pin):
    """Why a used spare flop's pin differs from the usual source of its clock domain, or None."""
    pins = instances[flop][1]
    net = pins.get(pin)
    if not net:
        return f"{pin} is on no net"
    if "'" in net:
        return f"{pin} is on the constant {net}"
    origin = source(instances, driven, net)
    if origin[1] in ("L_LO", "L_HI"):
        return f"{pin} is on {net}, which tie cell {origin[0]} holds"
    root = clock_root(instances, driven, pins.get("CLK", ""))
    if root not in usual:
        return f"its clock {pins.get('CLK') or 'no net'} comes from {root}, which clocks no released flop"
    if origin != usual[root]:
        name, out, inverted = usual[root]
        return (f"{pin} comes from {origin[0]}/{origin[1]}{' inverted' if origin[2] else ''}, while the released "
                f"flops clocked from {root} take it from {name}/{out}{' inverted' if inverted else ''}")
    return None
