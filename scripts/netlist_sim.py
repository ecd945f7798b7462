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
