#!/usr/bin/env python3
"""Compare the outline and the signal pins of two layouts: names, layers, shapes and places."""

import argparse
import re
import sys


def read(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not die or not section:
        sys.exit(f"{path}: no DIEAREA or PINS section")
    pins = {}
    for entry in section.group(1).split(";\n"):
        name = re.search(r"^\s*- (\S+) \+ NET", entry, re.M)
        if not name:
            continue
        if "USE SIGNAL" not in entry:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        if not shapes or not placed or not direction:
            sys.exit(f"{path}: pin {name.group(1)} without shape, place or direction")
        pins[name.group(1)] = (direction.group(1), tuple(shapes), placed.groups())
    return die.group(1).split(), pins


parser = argparse.ArgumentParser()
parser.add_argument("released", help="DEF of the layout whose place the new one takes")
parser.add_argument("new", help="DEF of the new layout")
args = parser.parse_args()

old_die, old_pins = read(args.released)
new_die, new_pins = read(args.new)
faults = []
if old_die != new_die:
    faults.append(f"outline {' '.join(new_die)} differs from {' '.join(old_die)}")
for name in sorted(old_pins.keys() - new_pins.keys()):
    faults.append(f"{name} is missing")
for name in sorted(new_pins.keys() - old_pins.keys()):
    faults.append(f"{name} is new")
for name in sorted(old_pins.keys() & new_pins.keys()):
    if old_pins[name] != new_pins[name]:
        faults.append(f"{name} is {new_pins[name]}, was {old_pins[name]}")
for fault in faults[:20]:
    print(fault)
print(f"{len(old_pins)} signal pins compared, outline {' '.join(old_die)}")
if faults:
    print(f"pins FAIL {len(faults)} differences")
    sys.exit(1)
print("pins PASS")
