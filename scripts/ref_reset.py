#!/usr/bin/env python3
"""Cut a reference write in each bank with a reset inside its registering edge's window and compare every word."""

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
WRITE_FLOPS = ["u_core.u_rebuild.u_ref0.mem_write", "u_core.u_rebuild.u_ref1.mem_write"]
FIRST = (2, 3)
SECOND = (508, 509)
SYNCED_FLOP = re.compile(r"^u_rst_sync_core\.synced(\$|$)")
ARRAY = "i_SRAM_1P_behavioral_bm_bist.memory"
WORDS = 512
RESETS = ("rst_core_n", "rst_cfg_n")
# Answers allowed after each reset, with the states of the cut word they allow. OKAY with the old
# word is a lost write; a cfg reset also resets the slave, which abandons the access unanswered.
ANSWERS = {"rst_core_n": {"SLVERR": ("old", "new"), "OKAY": ("new",)}, "rst_cfg_n": {"none": ("old", "new")}}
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


def bank_words(numbers):
    """Reference words with their banks, as bank 0 REF[2, 12], bank 1 REF[41]."""
    parts = []
    for bank in range(len(BANKS)):
        mine = sorted({number for number in numbers if number % len(BANKS) == bank})
        if mine:
            parts.append(f"bank {bank} REF[{', '.join(str(number) for number in mine)}]")
    return ", ".join(parts) or "none"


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

    # probes, the mem_write flop of each bank
    for bank in BANKS:
        if bank not in instances:
            fail(TAG, f"no reference macro {bank} in {args.netlist}")
    driven = drivers(instances)
    write_flops = []
    for macro, wanted_flop in zip(BANKS, WRITE_FLOPS):
        write_net = instances[macro][1].get(WRITE_PIN)
        flop, pin, inverted = source(instances, driven, write_net) if write_net else ("", "", 0)
        if flop not in instances or pin != "Q" or inverted or instances[flop][0] not in models:
            fail(TAG, f"{macro}/{WRITE_PIN} is not driven by a flop")
        if not flop.startswith(wanted_flop):
            fail(TAG, f"{macro}/{WRITE_PIN} comes from {flop}, not from {wanted_flop}")
        write_flops.append(flop)
    synced = [name for name, (cell, _) in instances.items() if SYNCED_FLOP.match(name) and cell in models]
    if len(synced) != 1:
        fail(TAG, f"found {len(synced)} output flops of the core reset synchronizer")
    arrays = [f"dut.{escaped(bank)}.{ARRAY}" for bank in BANKS]
    lines = [f"wire [{len(BANKS) - 1}:0] write_clock;", f"wire [{len(BANKS) - 1}:0] write_data;"]
    for bank, flop in enumerate(write_flops):
        lines += [f"assign write_clock[{bank}] = dut.{escaped(flop)}.u_window.CLK;",
                  f"assign write_data[{bank}] = dut.{escaped(flop)}.u_window.D;"]
    lines += [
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
    print(f"{TAG} registering flops {', '.join(write_flops)}, core reset synchronizer {synced[0]}")

    plusargs = [f"+seed={args.seed}", f"+seeds={args.seeds}", f"+offsets={args.offsets}", f"+edges={args.edges}"]
    text = simulate(args, TAG, args.bench, "ref_reset_tb", plusargs)
    lost = re.search(r"^bank (\d+) no registering edge found$", text, re.M)
    if lost:
        bank = int(lost.group(1))
        fail(TAG, f"the bank {bank} trial without a reset found no clk_core edge that loads 1 into "
                  f"{write_flops[bank]}")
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
    registering = {int(bank): (at, cycles) for bank, at, cycles in re.findall(
        r"^bank (\d+) registering edge (\d+) ps after the write started, (\S+) core cycles$", text, re.M)}
    for bank, flop in enumerate(write_flops):
        if bank not in registering:
            fail(TAG, f"the bank {bank} trial without a reset found no clk_core edge that loads 1 into {flop}")
        print(f"{TAG} bank {bank} registering edge of {flop} found {registering[bank][0]} ps "
              f"({registering[bank][1]} core cycles) after the write of REF[{SECOND[bank]}] started, in a trial "
              f"without a reset")

    # trials, with the window violations that fall in each trial's window
    trials = []
    pattern = (r"^trial (\d+) bank (\d+) reset (\S+) edge (\d+) offset (-?\d+) ps seed (\d+) first (\S+) "
               r"second (\S+) response (\S+) changed (\d+) unknown (\d+) synced (-?\d+) ps clock (-?\d+) ps$")
    for match in re.findall(pattern, text, re.M):
        (index, bank, reset, edge_index, offset, seed, first, second, response, changed, unknown, synced_at,
         clock_at) = match
        trials.append(dict(index=int(index), bank=int(bank), reset=reset, edge=int(edge_index), offset=int(offset),
                           seed=int(seed), first=first, second=second, response=response, changed=int(changed),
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
    changes = [(kind, int(index), int(word), detail)
               for kind, index, word, detail in re.findall(r"^(changed|unknown|host) trial (\d+) word (\d+) (.*)$",
                                                           text, re.M)]

    calibration = [trial for trial in trials if trial["reset"] == "none"]
    cut = [trial for trial in trials if trial["reset"] != "none"]
    wanted = args.seeds * args.offsets * args.edges
    misses = []
    for bank in range(len(BANKS)):
        mine = [trial for trial in calibration if trial["bank"] == bank]
        if len(mine) != 1:
            fail(TAG, f"bench reported {len(mine)} bank {bank} trials without a reset")
        trial = mine[0]
        if trial["changed"] or trial["unknown"] or trial["second"] != "new" or trial["response"] != "OKAY":
            misses.append(f"trial {trial['index']} bank {bank} without a reset: REF[{SECOND[bank]}] "
                          f"{trial['second']}, response {trial['response']}, {trial['changed']} words changed, "
                          f"{trial['unknown']} unknown")
        for reset in RESETS:
            count = sum(trial["bank"] == bank and trial["reset"] == reset for trial in cut)
            if count != wanted:
                fail(TAG, f"bench reported {count} of {wanted} bank {bank} trials of {reset}")

    # each trial: the reset in the window, one word at most with its old or new value, an allowed answer
    for trial in cut:
        bank = trial["bank"]
        second = f"REF[{SECOND[bank]}]"
        name = (f"trial {trial['index']} bank {bank} {trial['reset']} edge -{trial['edge']} offset "
                f"{trial['offset']} ps seed {trial['seed']}")
        measured = trial["synced"] - trial["clock"]
        if trial["clock"] <= 0 or trial["synced"] <= 0 or abs(measured - trial["offset"]) > 1:
            misses.append(f"{name}: synchronizer output fell {measured} ps from the edge, wanted {trial['offset']}")
        elif not -setup <= measured < hold:
            misses.append(f"{name}: synchronizer output fell {measured} ps from the edge, outside its window")
        if not trial["violations"]:
            misses.append(f"{name}: no flop saw a window violation, the reset missed the window")
        if trial["first"] != "OKAY":
            misses.append(f"{name}: the write of REF[{FIRST[bank]}] was answered {trial['first']}")
        allowed = ANSWERS[trial["reset"]]
        if trial["response"] not in allowed:
            misses.append(f"{name}: the write of {second} was answered {trial['response']}")
        elif trial["second"] in ("old", "new") and trial["second"] not in allowed[trial["response"]]:
            misses.append(f"{name}: the write of {second} was answered {trial['response']} and left {second} "
                          f"{trial['second']}")
        found = [(kind, word, detail) for kind, index, word, detail in changes if index == trial["index"]]
        for kind, word, detail in found:
            misses.append(f"{name}: {kind} REF[{word}] in bank {word % len(BANKS)} {detail}")
        if trial["changed"] + trial["unknown"] and not found:
            misses.append(f"{name}: {trial['changed'] + trial['unknown']} words differ and none printed")
        if trial["second"] not in ("old", "new"):
            misses.append(f"{name}: {second} is neither its old nor its new value")

    # summary
    seen = sum(len(trial["violations"]) for trial in cut)
    flops = Counter(stem(name) for trial in cut for _, _, _, name in trial["violations"])
    for bank in range(len(BANKS)):
        for reset in RESETS:
            for edge_index in range(args.edges):
                here = [trial for trial in cut
                        if trial["bank"] == bank and trial["reset"] == reset and trial["edge"] == edge_index]
                names = Counter(stem(name) for trial in here for _, _, _, name in trial["violations"])
                answers = Counter(f"{trial['response']} {trial['second']}" for trial in here)
                print(f"{TAG} bank {bank} {reset} edge -{edge_index}: {len(here)} trials, "
                      f"{sum(len(trial['violations']) for trial in here)} window violations in "
                      f"{', '.join(f'{name} {count}' for name, count in names.most_common(6))}"
                      f"{', ...' if len(names) > 6 else ''}; REF[{SECOND[bank]}] old "
                      f"{sum(trial['second'] == 'old' for trial in here)}, new "
                      f"{sum(trial['second'] == 'new' for trial in here)}; answers with REF[{SECOND[bank]}] "
                      f"{', '.join(f'{pair} {count}' for pair, count in sorted(answers.items()))}; "
                      f"{sum(bool(trial['changed'] + trial['unknown']) for trial in here)} trials with changed words")
    registers = f"{seen} window violations at the cuts in {len(flops)} registers"
    randomized = []
    for bank in range(len(BANKS)):
        mine = [trial for trial in cut if trial["bank"] == bank]
        wrapper = sorted({name for trial in mine for _, _, _, name in trial["violations"] if WRAPPER.match(name)})
        gated = Counter(name for trial in mine for _, _, _, name in trial["violations"] if name in gates)
        parts = [compact(wrapper)] if wrapper else []
        parts += [f"{gate} ({compact(gates[gate], ' and ')}) {count} times" for gate, count in sorted(gated.items())]
        randomized.append(f"bank {bank} cuts {', '.join(parts) or 'none'}")
    randomized = "; ".join(randomized)
    print(f"{TAG} {registers}, {elsewhere} elsewhere (releases and clk_smp crossings)")
    print(f"{TAG} reference wrapper flops and their clock gates randomized: {randomized}")
    print(f"{TAG} readback: all {WORDS} words of each trial read through AXI at 0x1000 + 4n and compared with "
          f"the macro arrays as well")
    for miss in misses:
        print(f"{TAG} miss {miss}")
    pairs = ", ".join(f"bank {bank} REF[{SECOND[bank]}] after REF[{FIRST[bank]}]" for bank in range(len(BANKS)))
    edges = ", ".join(f"{registering[bank][1]} core cycles after the write started in bank {bank}"
                      for bank in range(len(BANKS)))
    counts = (f"{wanted} trials per bank and reset ({pairs}; {', '.join(RESETS)}) at each bank's registering "
              f"edge ({edges}) and {args.edges - 1} before it, "
              f"{len(cut) * WORDS} words compared, {registers} (wrapper flops and gates: {randomized})")
    if misses:
        corrupted = [trial for trial in cut if trial["changed"] + trial["unknown"]]
        if corrupted:
            banks = []
            for bank in range(len(BANKS)):
                mine = {trial["index"] for trial in corrupted if trial["bank"] == bank}
                total = sum(trial["bank"] == bank for trial in cut)
                changed = {word for kind, index, word, _ in changes if index in mine and kind != "host"}
                host = {word for kind, index, word, _ in changes if index in mine and kind == "host"}
                banks.append(f"{len(mine)} of {total} cutting REF[{SECOND[bank]}] in bank {bank}"
                             + (f" changed {bank_words(changed)}" if changed else "")
                             + (f", host reads of {bank_words(host)} differ from the arrays" if host else ""))
            fail(TAG, f"{len(corrupted)} of {len(cut)} trials changed reference words other than the whole cut "
                      f"word: {'; '.join(banks)}; {counts}; {len(misses)} misses, first {misses[0]}")
        fail(TAG, f"{misses[0]} ({len(misses) - 1} more misses); {counts}")
    print(f"{TAG} PASS {counts}; every trial kept the other words, left the cut word old or new and had an answer "
          f"that its reset allows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
