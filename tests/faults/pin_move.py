#!/usr/bin/env python3
# ============================================================================
# pin_move.py : deliberate pin move in a DEF copy
# ============================================================================

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: pin_move.py IN.def OUT.def PIN")
source, target, pin = sys.argv[1:]
STEP = 420

lines = open(source).read().split("\n")
inside = False
for index, line in enumerate(lines):
    if line.strip().startswith(f"- {pin} "):
        inside = True
    if inside:
        match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            moved = int(match.group(3)) + STEP
            lines[index] = line[:match.start(3)] + str(moved) + line[match.end(3):]
            open(target, "w").write("\n".join(lines))
            print(f"{pin} moved {STEP / 1000:.2f} um north")
            sys.exit(0)
        if line.strip().endswith(";"):
            break
sys.exit(f"pin_move: no placement of pin {pin}")
