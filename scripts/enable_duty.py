#!/usr/bin/env python3
"""Enable duty of every register bank of the RTL on one bench run."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ENABLE_TYPES = {"$dffe", "$adffe", "$sdffe", "$sdffce", "$aldffe", "$dffsre"}


def fail(message):
    print(f"enable duty FAIL {message}")
    sys.exit(1)


def require(*paths):
    for path in paths:
        if not Path(path).is_file():
            fail(f"missing file {path}")


def flatten(args, folder):
    script = folder / "flatten.ys"
    lines = [f"read_liberty -lib {lib}" for lib in args.lib]
    lines += [
        f"read_slang --top {args.top} -F {args.rtl_list}",
        f"hierarchy -top {args.top}",
        "proc",
        "flatten",
        "opt_expr",
        "opt_clean",
        "opt_dff",
        "opt_clean",
        "memory",
        "opt_dff",
        "opt_clean",
        "autoname",
        f"write_json {folder / 'flat.json'}",
        f"write_verilog -noattr {folder / 'flat.v'}",
    ]
    script.write_text("\n".join(lines) + "\n")
    log = folder / "flatten.log"
    with open(log, "w") as output:
        result = subprocess.run([*shlex.split(args.yosys), "-q", "-l", str(log), str(script)],
                                stdout=subprocess.DEVNULL, stderr=output, env={**os.environ, "TMPDIR": "/tmp"})
    if result.returncode != 0:
        fail(f"Yosys exit {result.returncode}, see {log}")
    require(folder / "flat.json", folder / "flat.v")
    return json.loads((folder / "flat.json").read_text())["modules"][args.top]


def bit_names(module):
    aliases = defaultdict(list)
    for name, net in module["netnames"].items():
        width = len(net["bits"])
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        hidden = bool(name.startswith("$") or net.get("hide_name", 0))
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                index = offset + (width - 1 - position if upto else position)
                aliases[bit].append((hidden, "$" in name, name.count("."), len(name), name, index,
                                     width == 1 and offset == 0))
    return {bit: [entry[4:] for entry in sorted(entries)] for bit, entries in aliases.items()}


def register_name(names, bit, registers):
    # A register bit has one alias per port it reaches; the gate netlist names it by the one in the
    # module that holds it, and without a gate netlist the deepest alias is taken.
    for alias in names[bit]:
        if label_of(alias) in registers:
            return alias
    return min(names[bit], key=lambda alias: -alias[0].count("."))


def label_of(alias):
    name, index, scalar = alias
    return name if scalar else f"{name}[{index}]"


def reference(names, bit):
    if bit in ("0", "1"):
        return f"1'b{bit}"
    if bit not in names:
        fail(f"bit {bit} has no name in the flattened netlist")
    name, index, scalar = names[bit][0]
    if name.startswith("$"):
        fail(f"bit {bit} has only the private name {name}, which the written netlist renames")
    return f"\\{name} " if scalar else f"\\{name} [{index}]"


def label(names, bit):
    if bit in ("0", "1"):
        return bit
    return label_of(names[bit][0])


def ranges(register_bits):
    by_wire = defaultdict(list)
    for name, index, scalar in register_bits:
        by_wire[name].append(None if scalar else index)
    parts = []
    for name in sorted(by_wire):
        indices = by_wire[name]
        if indices == [None]:
            parts.append(name)
            continue
        indices = sorted(indices)
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            parts.append(f"{name}[{previous}:{start}]" if previous != start else f"{name}[{start}]")
            if index is not None:
                start = previous = index
    return parts


def banks(module, names, registers):
    groups = defaultdict(list)
    for cell in module["cells"].values():
        if cell["type"] not in ENABLE_TYPES:
            continue
        ports = cell["connections"]
        parameters = cell["parameters"]
        key = (ports["EN"][0], int(parameters["EN_POLARITY"], 2),
               ports["CLK"][0], int(parameters["CLK_POLARITY"], 2))
        groups[key] += [register_name(names, bit, registers) for bit in ports["Q"] if isinstance(bit, int)]
    result = []
    for (enable, enable_high, clock, rising), register_bits in groups.items():
        parts = ranges(register_bits)
        widest = max(parts, key=lambda part: sum(1 for bit in register_bits if part.startswith(bit[0])))
        result.append({
            "bank": widest.split("[")[0] + (f" +{len(parts) - 1}" if len(parts) > 1 else ""),
            "width": len(register_bits),
            "clock": label(names, clock),
            "enable": ("" if enable_high else "!") + label(names, enable),
            "registers": " ".join(parts),
            "enable_ref": reference(names, enable),
            "enable_high": enable_high,
            "clock_ref": reference(names, clock),
            "rising": rising,
        })
    result.sort(key=lambda bank: (-bank["width"], bank["bank"]))
    return result


def add_counters(netlist, top, groups):
    lines = [f"  reg [63:0] duty_active [0:{len(groups) - 1}];",
             f"  reg [63:0] duty_edges [0:{len(groups) - 1}];",
             "  integer duty_index;",
             f"  initial for (duty_index = 0; duty_index < {len(groups)}; duty_index = duty_index + 1) begin",
             "    duty_active[duty_index] = 0;",
             "    duty_edges[duty_index] = 0;",
             "  end"]
    for number, bank in enumerate(groups):
        edge = "posedge" if bank["rising"] else "negedge"
        level = "1'b1" if bank["enable_high"] else "1'b0"
        lines += [f"  always @({edge} {bank['clock_ref']}) begin",
                  f"    duty_edges[{number}] <= duty_edges[{number}] + 1;",
                  f"    if ({bank['enable_ref']} === {level}) duty_active[{number}] <= duty_active[{number}] + 1;",
                  "  end"]
    lines += ["  final begin",
              f"    for (duty_index = 0; duty_index < {len(groups)}; duty_index = duty_index + 1)",
              "      $display(\"DUTY %0d %0d %0d\", duty_index, duty_active[duty_index], duty_edges[duty_index]);",
              "  end"]
    text = netlist.read_text()
    start = re.search(rf"^module {re.escape(top)}\b", text, re.M)
    if not start:
        fail(f"module {top} not found in {netlist}")
    end = text.find("\nendmodule", start.end())
    if end < 0:
        fail(f"module {top} has no end in {netlist}")
    counted = netlist.with_name("counted.v")
    counted.write_text(text[:end] + "\n" + "\n".join(lines) + text[end:])
    return counted


def simulate(args, folder, counted):
    files = folder / "files.f"
    files.write_text("\n".join([*args.models, str(counted), *args.bench]) + "\n")
    command = args.simulate.format(files=files, top=args.bench_top, plusargs=args.plusargs)
    (folder / "simulate.cmd").write_text(command + "\n")
    log = folder / "simulate.log"
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(shlex.split(command), stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation did not end within {args.timeout:.0f} s, see {log}")
    text = log.read_text(errors="replace")
    print(f"simulated {args.plusargs} in {time.monotonic() - start:.0f} s, log {log}")
    if result.returncode != 0:
        print("\n".join(text.splitlines()[-10:]))
        fail(f"simulator exit {result.returncode}, see {log}")
    verdicts = re.findall(r"^BENCH (PASS|FAIL).*$", text, re.M)
    if verdicts != ["PASS"]:
        fail(f"the bench printed {verdicts or 'no verdict'}, see {log}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl-list", required=True)
    parser.add_argument("--top", default="cayenne")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty of the cells and macros the RTL instantiates")
    parser.add_argument("--bench", nargs="+", required=True, help="testbench sources")
    parser.add_argument("--bench-top", default="cayenne_tb")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models and defines")
    parser.add_argument("--simulate", required=True, help="command with {files}, {top} and {plusargs} in it")
    parser.add_argument("--plusargs", default="+test=workload")
    parser.add_argument("--netlist", help="gate netlist whose register names the table takes")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--timeout", type=float, default=1800)
    parser.add_argument("--out", required=True, help="bank table (TSV); its work folder is beside it")
    args = parser.parse_args()

    require(args.rtl_list, *args.lib, *args.bench,
            *[model for model in args.models if not model.startswith(("+", "-"))])
    out = Path(args.out)
    folder = out.with_suffix("")
    folder.mkdir(parents=True, exist_ok=True)

    module = flatten(args, folder)
    names = bit_names(module)
    registers = set()
    if args.netlist:
        require(args.netlist)
        registers = set(re.findall(r"^\s*sg13g2_\w+ \\?(\S+?)\$_", Path(args.netlist).read_text(), re.M))
        if not registers:
            fail(f"no register names in {args.netlist}")
    groups = banks(module, names, registers)
    if not groups:
        fail("the flattened RTL has no enable flop")
    counted = add_counters(folder / "flat.v", args.top, groups)
    text = simulate(args, folder, counted)

    counts = {}
    for number, active, edges in re.findall(r"^DUTY (\d+) (\d+) (\d+)$", text, re.M):
        if int(number) in counts:
            fail(f"bank {number} counted twice")
        counts[int(number)] = (int(active), int(edges))
    missing = [number for number in range(len(groups)) if number not in counts]
    if missing:
        fail(f"{len(missing)} banks without a count, the first {groups[missing[0]]['bank']}")

    columns = ["bank", "width", "clock", "enable", "active_edges", "edges", "duty", "registers"]
    rows = ["\t".join(columns)]
    for number, bank in enumerate(groups):
        active, edges = counts[number]
        duty = f"{active / edges:.6f}" if edges else "nan"
        rows.append("\t".join([bank["bank"], str(bank["width"]), bank["clock"], bank["enable"],
                               str(active), str(edges), duty, bank["registers"]]))
    out.write_text(f"# written by scripts/enable_duty.py from {args.rtl_list}, bench {args.plusargs}\n"
                   + "\n".join(rows) + "\n")
    bits = sum(bank["width"] for bank in groups)
    print(f"enable duty: {len(groups)} banks, {bits} enable flops, table {out}")


if __name__ == "__main__":
    main()
