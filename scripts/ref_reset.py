#!/usr/bin/env python3
"""Cut a reference write with a reset inside its registering edge's window and compare every reference word."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from netlist_sim import drivers, escaped, fail, options, read_instances, require, simulate, source

TAG = "own-ref-reset"
KIT_CELLS = "sg13g2_stdcell.v"
KIT_SEQUENTIAL = re.compile(r"^\s*ihp_(dff|latch)\w*\s*\(", re.M)
NAMED_SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[lh]|s?lgcp)")
BANKS = ["u_core.u_rebuild.u_ref0.u_mem", "u_core.u_rebuild.u_ref1.u_mem"]
WRITE_PIN = "A_WEN"
WRITE_FLOP = "u_core.u_rebuild.u_ref0.mem_write"
SYNCED_FLOP = re.compile(r"^u_rst_sync_core\.synced(\$|$)")
ARRAY = "i_SRAM_1P_behavioral_bm_bist.memory"
WORDS = 512
RESETS = ("rst_core_n", "rst_cfg_n")
# a cfg reset also resets the slave, which abandons the access without a response
ANSWERS = {"rst_core_n": ("SLVERR", "OKAY"), "rst_cfg_n": ("none", "SLVERR", "OKAY")}
WRAPPER = re.compile(r"^u_core\.u_rebuild\.u_ref[01]\.mem_(en|write|read|addr|din|mask)\b")


def modules(text):
    """Module blocks of a Verilog file as {name: (start, end)}."""
    found = {}
    for match in re.finditer(r"^\s*module\s+(\w+)\b.*?^\s*endmodule\b", text, re.M | re.S):
        found[match.group(1)] = (match.start(), match.end())
    return found


def register(path):
    """Register name of a model's instance path."""
    name = re.sub(r"^\S*?\bdut\.", "", path)
    name = re.sub(r"\.u_window$", "", name).replace("\\", "").strip()
    return re.sub(r"(\$\S*)?\s*$", "", name)


def stem(name):
    return re.sub(r"\[\d+\]$", "", name)


def compact(names, joiner=", "):
    """Registers with their bits, as u_ref0.mem_addr[7:1]."""
    bits = {}
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match:
            bits.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            bits.setdefault(name, [])
    parts = []
    for name, found in sorted(bits.items()):
        name = re.sub(r"^u_core\.u_rebuild\.", "", name)
        found = sorted(set(found))
        if not found:
            parts.append(name)
        elif found == list(range(found[0], found[-1] + 1)):
            parts.append(f"{name}[{found[-1]}:{found[0]}]" if len(found) > 1 else f"{name}[{found[0]}]")
        else:
            parts.append(f"{name}[{','.join(str(bit) for bit in reversed(found))}]")
    return joiner.join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    options(parser)
    parser.set_defaults(timeout=900)
    parser.add_argument("--bench", default="tb/ref_reset_tb.sv")
    parser.add_argument("--cells", default="tb/window_cells.sv", help="models of the kit's sequential cells")
    parser.add_argument("--seeds", type=int, default=4, help="seeds at each edge and offset")
    parser.add_argument("--offsets", type=int, default=5, help="offsets across the window")
    parser.add_argument("--edges", type=int, default=3, help="the registering edge and the edges before it")
    args = parser.parse_args()
    require(TAG, args.netlist, args.bench, args.cells)

    # sequential cells of the kit, and the models that replace them
    kit = [model for model in args.models if Path(model).name == KIT_CELLS]
    if len(kit) != 1:
        fail(TAG, f"the models name {len(kit)} copies of {KIT_CELLS}")
    require(TAG, kit[0])
    kit_text = Path(kit[0]).read_text()
    kit_modules = modules(kit_text)
    sequential = {name for name, (start, end) in kit_modules.items() if KIT_SEQUENTIAL.search(kit_text[start:end])}
    models = set(modules(Path(args.cells).read_text()))
    if not sequential:
        fail(TAG, f"no sequential cell found in {kit[0]}")

    # every sequential cell of the netlist needs a model
    instances = read_instances(args.netlist)
    cells = Counter(cell for cell, _ in instances.values())
    used = sorted(cell for cell in cells if cell in sequential or NAMED_SEQUENTIAL.match(cell))
    missing = [cell for cell in used if cell not in models]
    if missing:
        fail(TAG, f"sequential cell {missing[0]} of {args.netlist} has no model in {args.cells}"
                  f"{f' ({len(missing) - 1} more)' if len(missing) > 1 else ''}")
    print(f"{TAG} sequential cells: {', '.join(f'{cell} {cells[cell]}' for cell in used)}, "
          f"all modelled in {args.cells}")

    # The kit's modules that the models replace are cut out of a copy of its cell Verilog, so that
    # each cell has one definition whatever the simulator does with a second one.
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    replaced = sorted(name for name in kit_modules if name in models)
    text = kit_text
    for name in sorted(replaced, key=lambda name: kit_modules[name][0], reverse=True):
        start, end = kit_modules[name]
        text = text[:start] + f"\n// {name}: see {args.cells}\n" + text[end:]
    combinational = folder / "kit_cells_unmodelled.v"
    combinational.write_text(text)
    args.models = [args.cells] + [str(combinational) if model == kit[0] else model for model in args.models]
    print(f"{TAG} {len(replaced)} kit cells replaced by their models, the others from the kit in {combinational}")

    # probes
    for bank in BANKS:
        if bank not in instances:
            fail(TAG, f"no reference macro {bank} in {args.netlist}")
    driven = drivers(instances)
    write_net = instances[BANKS[0]][1].get(WRITE_PIN)
    flop, pin, inverted = source(instances, driven, write_net) if write_net else ("", "", 0)
    if flop not in instances or pin != "Q" or inverted or instances[flop][0] not in models:
        fail(TAG, f"{BANKS[0]}/{WRITE_PIN} is not driven by a flop")
    if not flop.startswith(WRITE_FLOP):
        fail(TAG, f"{BANKS[0]}/{WRITE_PIN} comes from {flop}, not from {WRITE_FLOP}")
    synced = [name for name, (cell, _) in instances.items() if SYNCED_FLOP.match(name) and cell in models]
    if len(synced) != 1:
        fail(TAG, f"found {len(synced)} output flops of the core reset synchronizer")
    arrays = [f"dut.{escaped(bank)}.{ARRAY}" for bank in BANKS]
    lines = [
        f"wire write_clock = dut.{escaped(flop)}.u_window.CLK;",
        f"wire write_data = dut.{escaped(flop)}.u_window.D;",
        f"wire core_synced = dut.{escaped(synced[0])}.u_window.Q;",
        "",
        "task automatic bank_load(input int bank, input int word, input logic [31:0] value);",
        f"  if (bank == 0) {arrays[0]}[word] = value;",
        f"  else {arrays[1]}[word] = value;",
        "endtask",
        "",
        "function automatic logic [31:0] bank_word(input int bank, input int word);",
        f"  return bank == 0 ? {arrays[0]}[word] : {arrays[1]}[word];",
        "endfunction",
    ]
    (folder / "ref_reset.svh").write_text("\n".join(lines) + "\n")

    # clock gates in front of the wrapper flops
    gates = {}
    for name, (cell, pins) in instances.items():
        if WRAPPER.match(register(name)) and pins.get("CLK"):
            gate, pin, _ = source(instances, driven, pins["CLK"])
            if pin == "GCLK":
                gates.setdefault(gate, set()).add(stem(register(name)))
    print(f"{TAG} registering flop {flop}, core reset synchronizer {synced[0]}")

    plusargs = [f"+seed={args.seed}", f"+seeds={args.seeds}", f"+offsets={args.offsets}", f"+edges={args.edges}"]
    text = simulate(args, TAG, args.bench, "ref_reset_tb", plusargs)
    if "ref reset check done" not in text:
        fail(TAG, "the testbench did not finish")

    # model parameters
    parameters = {}
    for model, values in re.findall(r"^model (flop|latch|gate) (.*) ps$", text, re.M):
        print(f"{TAG} model {model}: {values} ps")
        parameters[model] = {name.strip(): int(value) for name, value in re.findall(r"([a-z ]+?) (-?\d+)", values)}
    if "flop" not in parameters:
        fail(TAG, "the testbench printed no model parameters")
    setup, hold = parameters["flop"]["setup"], parameters["flop"]["hold"]

    timeouts = re.findall(r"^timeout waiting for .*$", text, re.M)
    if timeouts:
        fail(TAG, f"{timeouts[0]} ({len(timeouts)} time-outs)")
    edge = re.search(r"^registering edge (\d+) ps after the write started, (\S+) core cycles$", text, re.M)
    if not edge:
        fail(TAG, "the first trial found no clk_core edge that loads 1 into the mem_write flop")
    print(f"{TAG} registering edge of {flop} found {edge.group(1)} ps ({edge.group(2)} core cycles) after the write "
          f"of REF[508] started, in a trial without a reset")

    # trials, with the window violations that fall in each trial's window
    trials = []
    pattern = (r"^trial (\d+) reset (\S+) edge (\d+) offset (-?\d+) ps seed (\d+) first (\S+) second (\S+) "
               r"response (\S+) changed (\d+) unknown (\d+) synced (-?\d+) ps clock (-?\d+) ps$")
    for match in re.findall(pattern, text, re.M):
        index, reset, edge_index, offset, seed, first, second, response, changed, unknown, synced_at, clock_at = match
        trials.append(dict(index=int(index), reset=reset, edge=int(edge_index), offset=int(offset), seed=int(seed),
                           first=first, second=second, response=response, changed=int(changed),
                           unknown=int(unknown), synced=int(synced_at), clock=int(clock_at), violations=[]))
    windows = {int(index): (int(low), int(high))
               for index, low, high in re.findall(r"^trial (\d+) window from (\d+) to (\d+) ps$", text, re.M)}
    violations = [(kind, int(at), value, register(path))
                  for kind, at, value, path in re.findall(r"^window (\w+) at (\d+) ps to (\S+) in (.*)$", text, re.M)]
    elsewhere = 0
    for kind, at, value, name in violations:
        owner = [trial for trial in trials if trial["index"] in windows
                 and windows[trial["index"]][0] <= at <= windows[trial["index"]][1]]
        if owner:
            owner[0]["violations"].append((kind, at, value, name))
        else:
            elsewhere += 1
    changes = re.findall(r"^(changed|unknown|host) trial (\d+) word (\d+) (.*)$", text, re.M)

    calibration = [trial for trial in trials if trial["reset"] == "none"]
    cut = [trial for trial in trials if trial["reset"] != "none"]
    wanted = args.seeds * args.offsets * args.edges
    misses = []
    if len(calibration) != 1:
        fail(TAG, f"bench reported {len(calibration)} trials without a reset")
    trial = calibration[0]
    if trial["changed"] or trial["unknown"] or trial["second"] != "new" or trial["response"] != "OKAY":
        misses.append(f"trial {trial['index']} without a reset: REF[508] {trial['second']}, response "
                      f"{trial['response']}, {trial['changed']} words changed, {trial['unknown']} unknown")
    for reset in RESETS:
        count = sum(trial["reset"] == reset for trial in cut)
        if count != wanted:
            fail(TAG, f"bench reported {count} of {wanted} trials of {reset}")

    # each trial: the reset in the window, one word at most with its old or new value
    for trial in cut:
        name = (f"trial {trial['index']} {trial['reset']} edge -{trial['edge']} offset {trial['offset']} ps "
                f"seed {trial['seed']}")
        measured = trial["synced"] - trial["clock"]
        if trial["clock"] <= 0 or trial["synced"] <= 0 or abs(measured - trial["offset"]) > 1:
            misses.append(f"{name}: synchronizer output fell {measured} ps from the edge, wanted {trial['offset']}")
        elif not -setup <= measured < hold:
            misses.append(f"{name}: synchronizer output fell {measured} ps from the edge, outside its window")
        if not trial["violations"]:
            misses.append(f"{name}: no flop saw a window violation, the reset missed the window")
        if trial["first"] != "OKAY":
            misses.append(f"{name}: the write of REF[2] was answered {trial['first']}")
        if trial["response"] not in ANSWERS[trial["reset"]]:
            misses.append(f"{name}: the write of REF[508] was answered {trial['response']}")
        words = [(kind, int(word), detail) for kind, index, word, detail in changes if int(index) == trial["index"]]
        for kind, word, detail in words:
            misses.append(f"{name}: {kind} REF[{word}] {detail}")
        if trial["changed"] + trial["unknown"] and not words:
            misses.append(f"{name}: {trial['changed'] + trial['unknown']} words differ and none printed")
        if trial["second"] not in ("old", "new"):
            misses.append(f"{name}: REF[508] is neither its old nor its new value")

    # summary
    seen = sum(len(trial["violations"]) for trial in cut)
    flops = Counter(stem(name) for trial in cut for _, _, _, name in trial["violations"])
    wrapper = sorted({name for trial in cut for _, _, _, name in trial["violations"] if WRAPPER.match(name)})
    gated = Counter(name for trial in cut for _, _, _, name in trial["violations"] if name in gates)
    for reset in RESETS:
        mine = [trial for trial in cut if trial["reset"] == reset]
        for edge_index in range(args.edges):
            here = [trial for trial in mine if trial["edge"] == edge_index]
            names = Counter(stem(name) for trial in here for _, _, _, name in trial["violations"])
            print(f"{TAG} {reset} edge -{edge_index}: {len(here)} trials, {sum(len(t['violations']) for t in here)} "
                  f"window violations in {', '.join(f'{name} {count}' for name, count in names.most_common(6))}"
                  f"{', ...' if len(names) > 6 else ''}; REF[508] old {sum(t['second'] == 'old' for t in here)}, "
                  f"new {sum(t['second'] == 'new' for t in here)}; answers "
                  f"{', '.join(f'{a} {n}' for a, n in Counter(t['response'] for t in here).items())}; "
                  f"{sum(bool(t['changed'] + t['unknown']) for t in here)} trials with changed words")
    registers = f"{seen} window violations at the cuts in {len(flops)} registers"
    parts = [compact(wrapper)] if wrapper else []
    parts += [f"{gate} ({compact(gates[gate], ' and ')}) {count} times" for gate, count in sorted(gated.items())]
    randomized = ", ".join(parts) or "none"
    print(f"{TAG} {registers}, {elsewhere} elsewhere (releases and clk_smp crossings)")
    print(f"{TAG} reference wrapper flops and their clock gates randomized: {randomized}")
    print(f"{TAG} readback: all {WORDS} words of each trial read through AXI at 0x1000 + 4n and compared with "
          f"the macro arrays as well")
    for miss in misses:
        print(f"{TAG} miss {miss}")
    counts = (f"{wanted} trials per reset ({', '.join(RESETS)}) at the registering edge and {args.edges - 1} "
              f"before it, {len(cut) * WORDS} words compared, {registers} (wrapper flops and gates: {randomized})")
    if misses:
        corrupted = sorted({trial["index"] for trial in cut if trial["changed"] + trial["unknown"]})
        words = sorted({int(word) for kind, index, word, _ in changes if kind != "host"})
        if corrupted:
            fail(TAG, f"{len(corrupted)} of {len(cut)} trials changed reference words other than a whole REF[508]: "
                      f"REF{words}; {counts}; {len(misses)} misses, first {misses[0]}")
        fail(TAG, f"{misses[0]} ({len(misses) - 1} more misses); {counts}")
    print(f"{TAG} PASS {counts}; every trial kept the other words and left REF[508] old or new")
    return 0


if __name__ == "__main__":
    sys.exit(main())
