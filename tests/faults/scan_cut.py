#!/usr/bin/env python3
# ============================================================================
# scan_cut.py : deliberate cut in one scan chain of a netlist
# ============================================================================

import os
import re
import sys

# The checks folder gets no byte-code cache
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import scan_shift  # noqa: E402


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_cut.py IN.v OUT.v CHAIN")
    source, target, chain = sys.argv[1], sys.argv[2], int(sys.argv[3])
    netlist = scan_shift.Netlist(source)

    # Registers of the chain in order, walked as the check walks them
    registers = []
    net = f"scan_in[{chain}]"
    while True:
        stops = scan_shift.next_stops(netlist, net)
        if len(stops) != 1 or stops[0][0] != "register":
            break
        registers.append(stops[0][1])
        net = netlist.outputs_of[stops[0][1]][("Q", None)]
    if len(registers) < 3:
        sys.exit(f"{source}: chain {chain} has {len(registers)} registers")

    # The scan input of the middle register is tied low
    victim = registers[len(registers) // 2]
    text = open(source).read()
    instance = re.compile(r"(\s" + re.escape(victim) + r"\s*\(.*?\.SCD\()([^)]*)(\))", re.S)
    text, count = instance.subn(r"\g<1>1'b0\3", text, count=1)
    if count != 1:
        sys.exit(f"{source}: no SCD pin on {victim}")
    open(target, "w").write(text)
    print(f"{target}: chain {chain} cut at {victim}, register {len(registers) // 2 + 1} of {len(registers)}")


if __name__ == "__main__":
    main()
