#!/usr/bin/env python3
# ============================================================================
# equiv_damage.py : deliberate logic change in a netlist copy
# ============================================================================

import re
import sys

# The first two-input AND gate of the netlist becomes an OR gate with the
# same pins, so the logic changes and the netlist stays well formed.
CELL        = "sg13g2_and2_1"
REPLACEMENT = "sg13g2_or2_1"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: equiv_damage.py IN.v OUT.v")
    source, target = sys.argv[1:]
    text = open(source).read()
    match = re.search(r"^(\s*)" + CELL + r"(\s+)(\S+)", text, re.M)
    if not match:
        sys.exit(f"{source}: no {CELL}")
    text = text[:match.start()] + match.group(1) + REPLACEMENT + match.group(2) + match.group(3) + text[match.end():]
    open(target, "w").write(text)
    print(f"{target}: {match.group(3)} turned from {CELL} into {REPLACEMENT}")


if __name__ == "__main__":
    main()
