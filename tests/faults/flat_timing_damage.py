#!/usr/bin/env python3
# ============================================================================
# flat_timing_damage.py : deliberate bad input for the flat timing check
# ============================================================================

import sys

# The functional period is cut from 6.45 ns to 4.5 ns, which no stage meets
PERIOD_LINE = "set period 6.45"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: flat_timing_damage.py rrc_top.sdc OUT.sdc")
    source, target = sys.argv[1:]
    text = open(source).read()
    if text.count(PERIOD_LINE) != 1:
        sys.exit(f"{source}: expected one line '{PERIOD_LINE}'")
    open(target, "w").write(text.replace(PERIOD_LINE, "set period 4.5"))
    print(f"{target}: functional period cut to 4.5 ns")


if __name__ == "__main__":
    main()
