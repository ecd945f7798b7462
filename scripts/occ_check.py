#!/usr/bin/env python3
"""Count the capture pulses of both OCCs in a netlist over random scan_en phases, behind clock gates too."""

import argparse
import re
import sys
from pathlib import Path

from netlist_sim import (OUTPUTS, clock_root, drivers, escaped, fail, options, read_instances, read_used, require,
                         simulate, source, tie_nets)

TAG = "own-occ"
OCCS = {"u_occ_core": 0, "u_occ_smp": 1}
SINKS_PER_OCC = 4
SPARES = "spare_"
REPEATERS = {"sg13g2_buf_": ("X", 0), "sg13g2_dlygate": ("X", 0), "sg13g2_inv_": ("Y", 1)}
FLOPS = r"sg13g2_s?df"
GATES = r"sg13g2_slgcp"
SEQUENTIAL = r"sg13g2_(s?df|dl[lh]|s?lgcp|tie)|RM_"
SCAN_FLOPS = r"sg13g2_sdfrbpq_"
LOAD_NODE = "int_fwire_d"

# The bench counts exactly two capture pulses at each sink, so the flops behind clock gates get a
# monitor of their own in its include. Its windows follow scan_en, and it expects in capture one
# pulse for each OCC pulse at which the gate's enable (GATE or SCE) was high just before the edge.
# The bench shifts four bits a trigger, which leaves most enables unknown. Every scan flop is
# therefore loaded in shift with a random bit, forced on the node behind the scan multiplexer of the
# kit's model and released when scan_en falls, as a tester's full pattern would load it.
GATED_MONITOR = """
logic [LOADED-1:0] load_bits;

initial begin
  int seed;
  if (!$value$plusargs("seed=%d", seed)) seed = 1;
  void'($urandom(seed));
  forever begin
    for (int k = 0; k < LOADED; k++) load_bits[k] = $urandom_range(1);
    load_force();
    @(negedge scan_en);
    load_release();
    @(posedge scan_en);
  end
end

int gated_trigger = 0;
bit gated_capture = 0;
int gated_scan_pulses = 0;
int gated_pulses [GATED];
int gated_edges [GATED];
int gated_wanted [GATED];
int gated_enables [GATED];
int gated_errors [GATED];
int gated_patterns [GATED][4];
realtime gated_rise [GATED];
bit gated_rise_shift [GATED];

function automatic realtime gated_period(input int k);
  return GATED_DOMAIN[k] == 0 ? CORE_PERIOD : SMP_PERIOD;
endfunction

function automatic void gated_error(input int k, input string message);
  gated_errors[k]++;
  if (gated_errors[k] <= 5) $display("error gated %0d trigger %0d: %s", k, gated_trigger, message);
endfunction

always @(posedge clk_scan) if (scan_en) gated_scan_pulses++;

// shift ends
always @(negedge scan_en) begin
  gated_capture = 1;
  for (int k = 0; k < GATED; k++) begin
    if (gated_pulses[k] != gated_scan_pulses)
      gated_error(k, $sformatf("%0d pulses in shift for %0d clk_scan pulses", gated_pulses[k], gated_scan_pulses));
    gated_pulses[k] = 0;
    gated_edges[k] = 0;
    gated_wanted[k] = 0;
    gated_enables[k] = 0;
  end
end

// capture ends
always @(posedge scan_en) begin
  if (gated_capture) begin
    for (int k = 0; k < GATED; k++) begin
      if (gated_pulses[k] != gated_wanted[k])
        gated_error(k, $sformatf("%0d capture pulses where the enable let %0d of %0d OCC pulses through",
                                 gated_pulses[k], gated_wanted[k], gated_edges[k]));
      if (gated_edges[k] == 2) gated_patterns[k][gated_enables[k]]++;
      gated_pulses[k] = 0;
    end
    gated_capture = 0;
    gated_trigger++;
  end
  gated_scan_pulses = 0;
end

for (genvar k = 0; k < GATED; k++) begin : g_gated
  always @(posedge occ_clock[GATED_DOMAIN[k]]) begin
    if (gated_capture) begin
      automatic logic open = $sampled(gated_enable[k]);
      gated_edges[k]++;
      if ($isunknown(open)) gated_error(k, $sformatf("enable unknown at OCC pulse %0d", gated_edges[k]));
      else if (open) gated_wanted[k]++;
      if (open === 1'b1 && gated_edges[k] <= 2) gated_enables[k] += gated_edges[k];
    end
  end

  always @(posedge gated_sink[k]) begin
    if ($realtime > 0) begin
      gated_pulses[k]++;
      gated_rise[k] = $realtime;
      gated_rise_shift[k] = scan_en;
      if (scan_en && clk_scan !== 1'b1)
        gated_error(k, $sformatf("pulse at %0.3f ns in shift without clk_scan", $realtime));
      if (!scan_en && clk_scan !== 1'b0)
        gated_error(k, $sformatf("pulse at %0.3f ns in capture with clk_scan high", $realtime));
    end
  end

  always @(negedge gated_sink[k]) begin
    if ($realtime > 0 && gated_pulses[k] > 0) begin
      automatic realtime width = $realtime - gated_rise[k];
      automatic realtime wanted = gated_rise_shift[k] ? SCAN_PERIOD / 2 : gated_period(k) / 2;
      if (width < wanted - WIDTH_TOLERANCE || width > wanted + WIDTH_TOLERANCE)
        gated_error(k, $sformatf("pulse at %0.3f ns is %0.3f ns wide, wanted %0.3f", gated_rise[k], width, wanted));
    end
  end

  always @(gated_sink[k]) begin
    if ($realtime > 0 && $isunknown(gated_sink[k])) gated_error(k, $sformatf("unknown clock at %0.3f ns", $realtime));
  end
end

final begin
  for (int k = 0; k < GATED; k++) begin
    $display("gated %0d triggers %0d errors %0d enables %0d %0d %0d %0d", k, gated_trigger, gated_errors[k],
             gated_patterns[k][0], gated_patterns[k][1], gated_patterns[k][2], gated_patterns[k][3]);
  end
end
"""


def clock_loads(instances, loads, net):
    """Flops and clock gates clocked from a net through buffers and pairs of inverters, nearest first."""
    flops, gates = [], []
    nets = [(net, 0)]
    while nets:
        net, inverted = nets.pop(0)
        for name, pin in loads.get(net, []):
            cell = instances[name][0]
            repeater = next((value for prefix, value in REPEATERS.items() if cell.startswith(prefix)), None)
            if pin == "A" and repeater:
                nets.append((instances[name][1][repeater[0]], inverted ^ repeater[1]))
            elif pin == "CLK" and not inverted and re.match(FLOPS, cell):
                flops.append(name)
            elif pin == "CLK" and not inverted and re.match(GATES, cell):
                gates.append(name)
    return flops, gates


def occ_sinks(instances, loads):
    # the OCC output, then flop clock pins behind buffers and pairs of inverters
    sinks = []
    reached = {}
    muxes = {}
    for occ, domain in OCCS.items():
        found = [name for name, (cell, pins) in instances.items()
                 if re.match(rf"{occ}[./]u_clk_mux$", name) and cell.startswith("sg13g2_mux2")]
        if len(found) != 1:
            fail(TAG, f"found {len(found)} clock muxes for {occ}")
        muxes[occ] = found[0]
        sinks.append((escaped(found[0]) + ".X", domain, found[0] + "/X"))
        flops, _ = clock_loads(instances, loads, instances[found[0]][1]["X"])
        if not flops:
            fail(TAG, f"no flop is clocked by {occ} through buffers and inverter pairs alone")
        reached.update((name, domain) for name in flops)

        # the nearest and the deepest, and some between
        picks = sorted({round(index * (len(flops) - 1) / (SINKS_PER_OCC - 1)) for index in range(SINKS_PER_OCC)})
        sinks += [(escaped(flops[index]) + ".CLK", domain, flops[index] + "/CLK") for index in picks]
    return sinks, reached, muxes


def enable_registers(instances, driven, net):
    """Flops in the logic cone of a net, up to flops, latches, clock gates, tie cells, macros and ports."""
    found = set()
    seen = set()
    nets = [net]
    while nets:
        net = nets.pop()
        if net in seen or net not in driven:
            continue
        seen.add(net)
        name, _ = driven[net]
        cell, pins = instances[name]
        if re.match(FLOPS, cell):
            found.add(name)
        elif not re.match(SEQUENTIAL, cell):
            nets += [value for pin, value in pins.items() if pin not in OUTPUTS]
    return found


def gated_banks(instances, loads, muxes, used):
    """Clock gates behind each OCC, with the flops they clock and the enable registers of their own domain."""
    driven = drivers(instances)
    banks = []
    for occ, domain in OCCS.items():
        _, gates = clock_loads(instances, loads, instances[muxes[occ]][1]["X"])
        for gate in gates:
            if gate.startswith(SPARES) and gate not in used:
                continue
            pins = instances[gate][1]
            flops, _ = clock_loads(instances, loads, pins.get("GCLK"))
            if not flops:
                continue
            registers = sorted(name for name in enable_registers(instances, driven, pins.get("GATE"))
                               if clock_root(instances, driven, instances[name][1].get("CLK")) == muxes[occ])
            origin = source(instances, driven, pins.get("GATE"))[0]
            banks.append({"gate": gate, "domain": domain, "flops": flops, "registers": registers,
                          "register": origin if origin in registers else None})
    return banks


def check_spares(instances, reached, used=frozenset()):
    flops = sorted(name for name, (cell, _) in instances.items()
                   if name.startswith(SPARES) and name not in used and re.match(r"sg13g2_s?df", cell))
    gates = sorted(name for name, (cell, _) in instances.items()
                   if name.startswith(SPARES) and name not in used and re.match(r"sg13g2_s?lgcp", cell))
    if not flops and not gates and not used:
        return

    # a clock pin held by a spare tie cell sees no pulse
    ties = tie_nets(instances, SPARES)
    loose = [name for name in flops + gates if instances[name][1].get("CLK") not in ties]
    clocked = sorted(set(reached).intersection(flops))
    problems = [f"spare {name} has CLK on {instances[name][1].get('CLK') or 'no net'}, which no spare tie cell holds low"
                for name in loose]
    problems += [f"spare flop {name} is clocked by an OCC" for name in clocked]
    if not used:
        print(f"{TAG} spares: {len(flops)} spare flops and {len(gates)} spare clock gates ({SPARES}*) left out, "
              f"{len(loose)} with a clock pin not tied low, {len(clocked)} behind an OCC")
    else:
        # used spare flops and clock gates are clocked from the root of released flops
        problems += [f"used spare {name} is not in the netlist" for name in sorted(used) if name not in instances]
        driven = drivers(instances)
        roots = {clock_root(instances, driven, pins["CLK"]) for name, (cell, pins) in instances.items()
                 if not name.startswith(SPARES) and re.match(r"sg13g2_s?df", cell) and pins.get("CLK")}
        taken = sorted(name for name in used if name in instances and re.match(r"sg13g2_s?(df|lgcp)", instances[name][0]))
        for name in taken:
            net = instances[name][1].get("CLK")
            root = clock_root(instances, driven, net) if net else None
            if net in ties or root not in roots:
                problems.append(f"used spare {name} has CLK on {net or 'no net'}, which comes from {root}, "
                                f"a root of no released flop's clock")
        behind = sorted(set(reached).intersection(taken))
        print(f"{TAG} spares: {len(flops)} unused spare flops and {len(gates)} unused spare clock gates ({SPARES}*) left out, "
              f"{len(loose)} with a clock pin not tied low, {len(clocked)} behind an OCC; {len(taken)} used spare flops "
              f"and clock gates clocked as released flops, {len(behind)} of them behind an OCC")
    for problem in problems:
        print(f"{TAG} miss {problem}")
    if problems:
        fail(TAG, problems[0] + (f" ({len(problems) - 1} more misses)" if len(problems) > 1 else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    options(parser)
    parser.add_argument("--bench", default="tb/occ_tb.sv")
    parser.add_argument("--triggers", type=int, default=200)
    parser.add_argument("--used", help="spare cells that an ECO has given a function, one a line")
    parser.add_argument("--core-period", type=float,
                        help="clk_core period of the speed grade in ns, in place of the testbench's own")
    args = parser.parse_args()
    require(TAG, args.netlist, args.bench)
    try:
        used = read_used(args.used) if args.used else frozenset()
    except ValueError as error:
        fail(TAG, str(error))

    instances = read_instances(args.netlist)
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    sinks, reached, muxes = occ_sinks(instances, loads)
    check_spares(instances, reached, used)

    # the deepest flop behind every bank and unit gate of each OCC
    banks = gated_banks(instances, loads, muxes, used)
    for occ, domain in OCCS.items():
        mine = [bank for bank in banks if bank["domain"] == domain]
        if not mine:
            fail(TAG, f"no flop is clocked by {occ} through a clock gate")
        if not any(bank["registers"] for bank in mine):
            fail(TAG, f"no clock gate behind {occ} has a flop of its own clock in its enable cone")
    watched = [(bank, bank["flops"][-1]) for bank in banks]

    # used spare flops behind an OCC are watched as sinks too
    picked = {name for _, _, name in sinks}
    sinks += [(escaped(name) + ".CLK", reached[name], name + "/CLK") for name in sorted(used)
              if name in reached and name + "/CLK" not in picked]
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    lines = [f"localparam int SINKS = {len(sinks)};",
             f"localparam int SINK_DOMAIN [SINKS] = '{{{', '.join(str(domain) for _, domain, _ in sinks)}}};",
             f"wire [SINKS-1:0] sink;"]
    lines += [f"assign sink[{index}] = dut.{path};" for index, (path, _, _) in enumerate(sinks)]

    # flops behind clock gates, with each gate's enable and its OCC's output
    lines += ["", f"localparam int GATED = {len(watched)};",
              f"localparam int GATED_DOMAIN [GATED] = '{{{', '.join(str(bank['domain']) for bank, _ in watched)}}};",
              "wire [1:0] occ_clock;", "wire [GATED-1:0] gated_sink;", "wire [GATED-1:0] gated_enable;"]
    lines += [f"assign occ_clock[{domain}] = dut.{escaped(muxes[occ])}.X;" for occ, domain in OCCS.items()]
    for index, (bank, flop) in enumerate(watched):
        gate = escaped(bank["gate"])
        lines += [f"assign gated_sink[{index}] = dut.{escaped(flop)}.CLK;",
                  f"assign gated_enable[{index}] = dut.{gate}.GATE | dut.{gate}.SCE;"]

    # random scan load
    loaded = sorted(name for name, (cell, _) in instances.items()
                    if re.match(SCAN_FLOPS, cell) and (not name.startswith(SPARES) or name in used))
    if not loaded:
        fail(TAG, "no scan flop to load before capture")
    print(f"{TAG} gated: {len(watched)} flops, the deepest behind each clock gate of an OCC; "
          f"{len(loaded)} scan flops loaded at random in each shift")
    lines += ["", f"localparam int LOADED = {len(loaded)};", "", "task automatic load_force();"]
    lines += [f"  force dut.{escaped(name)}.{LOAD_NODE} = load_bits[{index}];" for index, name in enumerate(loaded)]
    lines += ["endtask", "", "task automatic load_release();"]
    lines += [f"  release dut.{escaped(name)}.{LOAD_NODE};" for name in loaded]
    lines += ["endtask"]
    (folder / "occ_sinks.svh").write_text("\n".join(lines) + "\n" + GATED_MONITOR)

    # A faster grade runs on a copy of the testbench with its clk_core period replaced.
    bench = args.bench
    if args.core_period:
        source = Path(args.bench).read_text()
        pattern = r"(localparam realtime CORE_PERIOD = )[0-9.]+;"
        if len(re.findall(pattern, source)) != 1:
            fail(TAG, f"{args.bench} does not set CORE_PERIOD once")
        bench = str(folder / Path(args.bench).name)
        Path(bench).write_text(re.sub(pattern, rf"\g<1>{args.core_period};", source))
        print(f"{TAG} clk_core period {args.core_period} ns, testbench copy {bench}")
    text = simulate(args, TAG, bench, "occ_tb", [f"+seed={args.seed}", f"+triggers={args.triggers}"])
    if "occ check done" not in text:
        fail(TAG, "the testbench did not finish")

    # results
    results = re.findall(r"^sink (\d+) triggers (\d+) errors (\d+) earliest (\S+) latest (\S+) cycles", text, re.M)
    if len(results) != len(sinks):
        fail(TAG, f"bench reported {len(results)} of {len(sinks)} sinks")
    misses = re.findall(r"^error sink (\d+) trigger (\d+): (.*)$", text, re.M)
    for index, triggers, errors, earliest, latest in results:
        _, domain, name = sinks[int(index)]
        clock = "clk_core" if domain == 0 else "clk_smp"
        print(f"{TAG} {clock} {name}: {triggers} triggers, {errors} errors, "
              f"pulses from {earliest} to {latest} fast cycles after scan_en fell")
    for index, trigger, message in misses:
        print(f"{TAG} miss {sinks[int(index)][2]} trigger {trigger}: {message}")
    failed = sum(int(result[2]) for result in results)
    if failed or misses:
        if not misses:
            fail(TAG, f"{failed} errors counted and none printed")
        index, trigger, message = misses[0]
        fail(TAG, f"{sinks[int(index)][2]} trigger {trigger}, {message} ({failed} errors)")

    # gated flops, with the triggers counted by the enable at the first and second capture pulse
    results = re.findall(r"^gated (\d+) triggers (\d+) errors (\d+) enables (\d+) (\d+) (\d+) (\d+)$", text, re.M)
    if len(results) != len(watched):
        fail(TAG, f"bench reported {len(results)} of {len(watched)} gated flops")
    names = [f"{bank['gate']} to {flop}/CLK" for bank, flop in watched]
    patterns = {}
    for index, triggers, errors, neither, first, second, both in results:
        bank, _ = watched[int(index)]
        clock = "clk_core" if bank["domain"] == 0 else "clk_smp"
        patterns[int(index)] = (int(neither), int(first), int(second), int(both))
        print(f"{TAG} {clock} {names[int(index)]}: {triggers} triggers, {errors} errors, enable open at both "
              f"pulses {both}, at the first only {first}, at the second only {second}, at neither {neither}")
    misses = re.findall(r"^error gated (\d+) trigger (\d+): (.*)$", text, re.M)
    for index, trigger, message in misses:
        print(f"{TAG} miss {names[int(index)]} trigger {trigger}: {message}")
    failed = sum(int(result[2]) for result in results)
    if failed or misses:
        if not misses:
            fail(TAG, f"{failed} errors counted at gated flops and none printed")
        index, trigger, message = misses[0]
        fail(TAG, f"{names[int(index)]} trigger {trigger}, {message} ({failed} errors)")
    short = [names[int(result[0])] for result in results if int(result[1]) != args.triggers]
    if short:
        fail(TAG, f"{short[0]} was watched in fewer than {args.triggers} triggers")

    # the random loads must have held gates open and let the first pulse change enables
    for occ, domain in OCCS.items():
        mine = [index for index, (bank, _) in enumerate(watched) if bank["domain"] == domain]
        computed = [index for index in mine if watched[index][0]["registers"]]
        held = sum(patterns[index][3] for index in mine)
        changes = {index: patterns[index][1] + patterns[index][2] for index in computed}
        if not held:
            fail(TAG, f"no gate behind {occ} was open at both capture pulses in {args.triggers} triggers")
        if not any(changes.values()):
            fail(TAG, f"no enable computed on {occ}'s clock changed between the capture pulses "
                      f"in {args.triggers} triggers")
        example = max(changes, key=lambda index: (changes[index] > 0, watched[index][0]["register"] is not None,
                                                  changes[index]))
        bank = watched[example][0]
        print(f"{TAG} {occ} gates: {len(mine)} watched, {len(computed)} with an enable register on the same clock; "
              f"open at both pulses {held} times, enable changed between the pulses {sum(changes.values())} times "
              f"({bank['gate']} from {bank['register'] or bank['registers'][0]}: {changes[example]})")
    print(f"{TAG} PASS {args.triggers} triggers, two capture pulses at every ungated sink and the pulses that the "
          f"enable lets through at each of {len(watched)} gated flops, none in shift")
    return 0


if __name__ == "__main__":
    sys.exit(main())
