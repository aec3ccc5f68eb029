#!/usr/bin/env python3
# ============================================================================
# xcheck_netlist_damage.py : deliberate bad input for the netlist four-state check
# ============================================================================

import re
import sys

# The reset pins of the two m_res_tuser registers are tied high, so their
# outputs stay unknown until the first result beat clocks them.
INSTANCE = re.compile(r"^\s*\S+\s+\\u_res_out\.m_res_tuser\[[01]\]\S*\s+\(")
RESET_PIN = re.compile(r"\.RESET_B\([^()]*\)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: xcheck_netlist_damage.py NETLIST.v OUT.v")
    source, target = sys.argv[1:]
    lines = open(source).read().splitlines(keepends=True)
    damaged = 0
    inside = False
    for index, line in enumerate(lines):
        if INSTANCE.match(line):
            inside = True
        if inside and RESET_PIN.search(line):
            lines[index] = RESET_PIN.sub(".RESET_B(1'b1)", line)
            damaged += 1
            inside = False
        elif inside and line.rstrip().endswith(");"):
            sys.exit(f"{source}: an m_res_tuser register without a RESET_B pin")
    if damaged != 2:
        sys.exit(f"{source}: expected two m_res_tuser registers with a reset pin, found {damaged}")
    open(target, "w").writelines(lines)
    print(f"{target}: reset pins of m_res_tuser tied high")


if __name__ == "__main__":
    main()
