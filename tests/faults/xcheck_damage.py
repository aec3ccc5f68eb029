#!/usr/bin/env python3
# ============================================================================
# xcheck_damage.py : deliberate bad input for the four-state check
# ============================================================================

import sys

# The reset of the result user bits is left out, so they stay unknown until
# the first result beat clocks the gated output register.
RESET_LINE = "m_res_tuser <= 2'b00;"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: xcheck_damage.py rrc_res_out.sv OUT.sv")
    source, target = sys.argv[1:]
    lines = open(source).read().splitlines(keepends=True)
    kept = [line for line in lines if line.strip() != RESET_LINE]
    if len(lines) - len(kept) != 1:
        sys.exit(f"{source}: expected one line '{RESET_LINE}', found {len(lines) - len(kept)}")
    open(target, "w").writelines(kept)
    print(f"{target}: reset of m_res_tuser removed")


if __name__ == "__main__":
    main()
