#!/usr/bin/env python3
"""Hold each mode's written constraints to plain SDC that stands alone, with every clock propagated."""

import argparse
import re
import sys
from pathlib import Path

TAG = "own-sdc"
COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_clock_sense",
    "set_sense", "set_input_delay", "set_output_delay", "set_driving_cell", "set_input_transition", "set_load",
    "set_fanout_load", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_case_analysis",
    "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_disable_timing",
    "set_timing_derate", "set_max_time_borrow", "set_min_pulse_width", "set_clock_gating_check", "group_path",
    "set_logic_zero", "set_logic_one", "set_logic_dc", "set_data_check", "set_port_fanout_number",
}
QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins",
           "all_inputs", "all_outputs", "all_clocks", "all_registers", "list"}


class Refused(Exception):
    pass


def closing(text, at):
    """Index just past the bracket or brace that closes the one at text[at]."""
    opening = text[at]
    close = "}" if opening == "{" else "]"
    depth = 0
    index = at
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if opening == "[" and char == "{":
            index = closing(text, index)
            continue
        depth += {opening: 1, close: -1}.get(char, 0)
        index += 1
        if depth == 0:
            return index
    raise Refused(f"no closing {close}")


def words(text):
    """The words of one command, each checked to hold no substitution but object queries."""
    found = []
    at = 0
    while at < len(text):
        if text[at].isspace():
            at += 1
            continue
        if text[at] == "{":
            end = closing(text, at)
            found.append(text[at + 1:end - 1])
        elif text[at] == "[":
            end = closing(text, at)
            inner = words(text[at + 1:end - 1])
            if not inner or inner[0] not in QUERIES:
                raise Refused(f"a command substitution [{text[at + 1:end - 1][:40]}]")
            found.append(f"[{' '.join(inner)}]")
        else:
            end = at
            while end < len(text) and not text[end].isspace():
                end += 1
            word = text[at:end]
            if re.search(r'[$\[\]{}";\\]', word):
                raise Refused(f"the word {word[:40]}")
            found.append(word)
        at = end
    return found


def commands(path):
    """The commands of an SDC file, continued lines joined and comments left out."""
    text = re.sub(r"\\\n", " ", Path(path).read_text())
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        try:
            found = words(line)
        except Refused as problem:
            yield number, None, str(problem)
            continue
        yield number, found, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", nargs="+", help="written constraints, one file for each mode")
    args = parser.parse_args()

    failures = []
    for path in args.sdc:
        if not Path(path).is_file():
            failures.append(f"missing file {path}")
            print(f"FAIL  missing file {path}")
            continue
        refused = []
        counts = {}
        clocks, propagated = set(), set()
        for number, found, problem in commands(path):
            if problem:
                refused.append(f"{path}:{number}: {problem}")
                continue
            if found[0] not in COMMANDS:
                refused.append(f"{path}:{number}: {found[0]} is no constraint")
                continue
            if "-library" in found:
                refused.append(f"{path}:{number}: {found[0]} names a library, which holds at one corner only")
                continue
            counts[found[0]] = counts.get(found[0], 0) + 1
            if found[0] == "create_clock" and "-name" in found:
                clocks.add(found[found.index("-name") + 1])
            if found[0] == "set_propagated_clock":
                for names in re.findall(r"\[get_clocks ([^\]]+)\]", " ".join(found[1:])):
                    propagated |= set(names.split())
        if refused:
            failures.append(refused[0])
        print(("FAIL  " if refused else "pass  ") + f"{path} holds {sum(counts.values())} plain constraints"
              + (f", and {len(refused)} lines that are not, the first {refused[0]}" if refused else ""))
        unpropagated = sorted(clocks - propagated)
        if not clocks or unpropagated:
            failures.append(f"{path}: {', '.join(unpropagated) or 'no clock'} not propagated")
        if not clocks:
            print(f"FAIL  {path} creates no clock")
        elif unpropagated:
            print(f"FAIL  {path} leaves {', '.join(unpropagated)} ideal")
        else:
            print(f"pass  {path} propagates every clock ({', '.join(sorted(clocks))})")

    print(f"{len(failures)} failures")
    if failures:
        print(f"{TAG} FAIL {failures[0]}" + (f" ({len(failures) - 1} more failures)" if len(failures) > 1 else ""))
        print(f"pending row: {TAG}  {failures[0]}")
        sys.exit(1)
    print(f"{TAG} PASS {len(args.sdc)} constraint files stand alone")


if __name__ == "__main__":
    main()
