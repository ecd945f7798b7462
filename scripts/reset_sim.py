#!/usr/bin/env python3
"""Reset a netlist from all-X in func and report every control output or status flop left unknown."""

import argparse
import re
import sys
from pathlib import Path

from netlist_sim import (drivers, escaped, fail, options, read_instances, read_used, require, simulate, tie_nets,
                         usual_problem, usual_sources)

TAG = "own-reset-x"
SPARES = "spare_"

# status that must be known once the resets are released, by register name
STATUS = [
    r"\.state$", r"idle", r"\.level$", r"^u_rst_sync_", r"^u_occ_", r"\.(count|count_q)$",
    r"\.mem_(en|read|write)$", r"\.read_done$", r"\.running$", r"valid", r"ready",
    r"\.(head|tail|stored|rq_full)$", r"\.(meta|q)$", r"_gray$", r"\.(discarded|occasions)$",
    r"(clear_request|clear_ack|publish|publish_pending|write_ptr|write_ptr_late|read_ptr|read_bank)$",
    r"\.(engine_en|front_en|ref_req|ref_ack|ref_err|ref_failed|is_write)$",
    r"\.(mode_\w+|stage|stage_valid|op_done|issued|read_req|write_req)$",
    r"\.(active_q|ref_\w+_q|wr_run_q|found_q|pick_valid_q|square_valid_q|sum_valid_q|in_valid_q|step_q)$",
]


def register(name):
    return re.sub(r"(\[\d+\])?(\$.*)?$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    options(parser)
    parser.add_argument("--bench", default="tb/reset_x_tb.sv")
    parser.add_argument("--used", help="spare cells that an ECO has given a function, one a line")
    args = parser.parse_args()
    require(TAG, args.netlist, args.bench)
    try:
        used = read_used(args.used) if args.used else set()
    except ValueError as error:
        fail(TAG, str(error))

    # flops, and whether a reset reaches them
    instances = read_instances(args.netlist)
    tied_high = {pins.get("L_HI") for cell, pins in instances.values() if cell.startswith("sg13g2_tiehi")}
    tied_high.add("1'b1")
    flops = sorted(name for name, (cell, pins) in instances.items() if re.match(r"sg13g2_s?df", cell))
    if not flops:
        fail(TAG, f"no flops found in {args.netlist}")

    # spare flops are probed with the others but counted apart, unless used
    spares = {name for name in flops if name.startswith(SPARES) and name not in used}
    taken = sorted(name for name in flops if name in used)
    missing = sorted(name for name in used if name not in instances)
    if missing:
        fail(TAG, f"used spare {missing[0]} is not in {args.netlist}")
    ties = tie_nets(instances, SPARES) if spares else set()
    unheld = sorted(name for name in spares if instances[name][1].get("RESET_B") not in ties)
    with_reset = {name for name in flops if instances[name][1].get("RESET_B") not in tied_high} - spares
    status = {name for name in flops if any(re.search(rule, register(name)) for rule in STATUS)} - spares
    print(f"{TAG} {len(flops) - len(spares)} flops, {len(with_reset)} with a reset, {len(status)} status flops")

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    lines = [f"localparam int PROBES = {len(flops)};", f"wire [{len(flops) - 1}:0] probe;"]
    lines += [f"assign probe[{index}] = dut.{escaped(name)}.Q;" for index, name in enumerate(flops)]

    # used spare flops are sampled where the bench samples in reset, then at every core edge after
    # the last release. These lines use the bench's clocks, resets, RESET_CYCLES and DRIVE, which it
    # declares ahead of the include.
    if taken:
        lines += [f"localparam int USED = {len(taken)};", "wire [USED-1:0] used_probe;"]
        lines += [f"assign used_probe[{index}] = dut.{escaped(name)}.Q;" for index, name in enumerate(taken)]
        lines += [
            "logic [USED-1:0] used_set = '0;",
            "int used_samples = 0;",
            "initial begin",
            "  repeat (RESET_CYCLES) @(posedge clk_cfg);",
            "  #(DRIVE);",
            "  for (int k = 0; k < USED; k++) $display(\"used in reset %0d %b\", k, used_probe[k]);",
            "end",
            "always @(negedge clk_core) begin",
            "  if (rst_core_n && rst_smp_n && rst_cfg_n) begin",
            "    used_samples++;",
            "    for (int k = 0; k < USED; k++) begin",
            "      if (used_probe[k] !== 1'b0 && !used_set[k]) begin",
            "        used_set[k] = 1'b1;",
            "        $display(\"used after release %0d %b at %0.3f ns\", k, used_probe[k], $realtime);",
            "      end",
            "    end",
            "  end",
            "end",
            "final $display(\"used after release sampled %0d times\", used_samples);",
        ]
    (folder / "reset_probes.svh").write_text("\n".join(lines) + "\n")

    text = simulate(args, TAG, args.bench, "reset_x_tb", [f"+seed={args.seed}"])
    if "reset check done" not in text:
        fail(TAG, "the testbench did not finish")

    # results
    misses = []
    for line in re.findall(r"^(released \w+|read \w+ data \S+ response \S+)$", text, re.M):
        print(f"{TAG} {line}")
    for line in re.findall(r"^timeout waiting for .*$", text, re.M):
        misses.append(line)
    for name, samples, time in re.findall(r"^unknown output (\w+) (\d+) samples from (\S+) ns", text, re.M):
        misses.append(f"output {name} unknown in {samples} samples from {time} ns")
    in_reset = [flops[int(k)] for k in re.findall(r"^unknown in reset (\d+)", text, re.M)]
    after = [flops[int(k)] for k in re.findall(r"^unknown after (\d+)", text, re.M)]
    spares_in_reset = sorted(name for name in in_reset if name in spares)
    spares_after = sorted(name for name in after if name in spares)
    in_reset = [name for name in in_reset if name not in spares]
    after = [name for name in after if name not in spares]
    unreset = sorted(name for name in in_reset if name in with_reset)
    unknown_status = sorted(name for name in after if name in status)
    print(f"{TAG} unknown at the end of reset: {len(in_reset)} flops, {len(unreset)} of them with a reset")
    print(f"{TAG} unknown after release: {len(after)} flops, {len(unknown_status)} of them status")
    for name in unreset:
        misses.append(f"flop {name} is unknown with its reset asserted")
    for name in unknown_status:
        misses.append(f"status flop {name} is unknown after reset")
    if spares:
        print(f"{TAG} spares: {len(spares)} spare flops ({SPARES}*) counted apart, {len(unheld)} not held in reset "
              f"by a tie cell, {len(spares_in_reset)} unknown in reset, {len(spares_after)} unknown after release")
    for name in unheld:
        misses.append(f"spare flop {name} has RESET_B on {instances[name][1].get('RESET_B') or 'no net'}, "
                      f"which no spare tie cell holds low")
    for name in sorted(set(spares_in_reset) | set(spares_after)):
        phases = [phase for phase, names in (("in reset", spares_in_reset), ("after release", spares_after)) if name in names]
        misses.append(f"spare flop {name} is unknown {' and '.join(phases)}")

    # used spare flops are registers with a reset, clear in reset and after release
    if taken:
        driven = drivers(instances)
        usual = usual_sources(instances, driven, "RESET_B")
        problems = {name: usual_problem(instances, driven, usual, name, "RESET_B") for name in taken}
        misses += [f"used spare flop {name}: {problem}" for name, problem in problems.items() if problem]
        in_reset = {taken[int(k)]: value for k, value in re.findall(r"^used in reset (\d+) (\S+)$", text, re.M)}
        set_after = {taken[int(k)]: (value, time) for k, value, time in
                     re.findall(r"^used after release (\d+) (\S+) at (\S+) ns$", text, re.M)}
        samples = re.search(r"^used after release sampled (\d+) times$", text, re.M)
        if len(in_reset) != len(taken) or not samples or not int(samples.group(1)):
            fail(TAG, f"bench printed {len(in_reset)} of {len(taken)} used spare flops in reset and "
                      f"{samples.group(1) if samples else 'no'} samples after release")
        for name in taken:
            if in_reset[name] != "0":
                misses.append(f"used spare flop {name} reads {in_reset[name]} in reset")
            if name in set_after:
                misses.append(f"used spare flop {name} reads {set_after[name][0]} at {set_after[name][1]} ns after release")
        print(f"{TAG} used: {len(taken)} used spare flops ({', '.join(taken)}), "
              f"{sum(not problem for problem in problems.values())} with the reset of their clock domain, "
              f"{sum(value == '0' for value in in_reset.values())} clear in reset, {len(taken) - len(set_after)} clear "
              f"in {samples.group(1)} core cycles after release")

    for miss in misses:
        print(f"{TAG} miss {miss}")
    if misses:
        fail(TAG, misses[0] + (f" ({len(misses) - 1} more unknowns)" if len(misses) > 1 else ""))
    print(f"{TAG} PASS control outputs and {len(status)} status flops known after reset, "
          f"{len(with_reset)} reset flops known in reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
