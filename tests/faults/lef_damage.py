#!/usr/bin/env python3
# ============================================================================
# lef_damage.py : deliberate pin shift in an abstract copy
# ============================================================================

import re
import sys

# The first rectangle of the named pin moves 0.48 um east, so the pin's
# shape changes and the abstract stays well formed.
SHIFT = 0.48


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: lef_damage.py IN.lef OUT.lef PIN")
    source, target, pin = sys.argv[1:]
    lines = open(source).read().split("\n")
    inside = False
    for index, line in enumerate(lines):
        if re.match(r"\s*PIN\s+%s\s*$" % re.escape(pin), line):
            inside = True
        elif inside and re.match(r"\s*RECT\s", line):
            words = line.split()
            for position in (1, 3):
                words[position] = "%.3f" % (float(words[position]) + SHIFT)
            lines[index] = re.match(r"\s*", line).group(0) + " ".join(words)
            open(target, "w").write("\n".join(lines))
            print("lef_damage: %s moved %.2f um east" % (pin, SHIFT))
            return
    sys.exit("lef_damage: no rectangle of pin %s" % pin)


if __name__ == "__main__":
    main()
