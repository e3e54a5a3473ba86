#!/usr/bin/env python3

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: floorplan_fault.py IN_DEF OUT_DEF PIN")
source, target, pin = sys.argv[1:]
text = open(source).read()

# MOVE ONE PIN TO THE WEST EDGE
# The pin keeps its shape, drawn upright (N), with its west side on the die
# edge halfway up.
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not die:
    sys.exit(f"floorplan_fault: no DIEAREA in {source}")
x1, y1, x2, y2 = (int(value) for value in die.groups())
pattern = re.compile(r"(- " + re.escape(pin) + r" \+ NET .*?\+ LAYER \w+ \( (-?\d+) -?\d+ \) \( -?\d+ -?\d+ \)\s*\+ PLACED \()"
                     r"\s*-?\d+ -?\d+\s*(\) )[NSEW]+( ;)", re.S)


def move(match):
    left = int(match.group(2))
    return f"{match.group(1)} {x1 - left} {(y1 + y2) // 2} {match.group(3)}N{match.group(4)}"


moved, count = pattern.subn(move, text, count=1)
if count != 1:
    sys.exit(f"floorplan_fault: pin {pin} not found placed in {source}")
open(target, "w").write(moved)
print(f"floorplan_fault: {pin} moved to the west edge in {target}")
