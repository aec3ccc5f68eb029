#!/usr/bin/env python3
# ============================================================================
# floorplan_damage.py : deliberate bad input for the floorplan check
# ============================================================================

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: floorplan_damage.py IN.def OUT.def PIN MACRO")
    source, target, pin, macro = sys.argv[1:]
    text = open(source).read()

    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        sys.exit(f"{source}: no DIEAREA")
    die_x0, die_x1 = int(die.group(1)), int(die.group(3))

    # Pin mirrored onto the opposite edge
    pin_block = re.compile(r"(^ *- " + re.escape(pin) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \) \w+ ;)", re.M | re.S)
    match = pin_block.search(text)
    if not match:
        sys.exit(f"{source}: no placed pin {pin}")
    moved = die_x0 + die_x1 - int(match.group(2))
    text = text[:match.start(2)] + str(moved) + text[match.end(2):]

    # Memory turned by 90 degrees
    component = re.compile(r"(^ *- " + re.escape(macro) + r" \S+ \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )(\w+)( ;)", re.M)
    match = component.search(text)
    if not match:
        sys.exit(f"{source}: no placed component {macro}")
    text = text[:match.start(2)] + "W" + text[match.end(2):]

    open(target, "w").write(text)
    print(f"{target}: {pin} moved to x {moved}, {macro} turned to W")


if __name__ == "__main__":
    main()
