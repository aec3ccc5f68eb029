#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chain lengths of routed netlists
# ============================================================================

import argparse
import re
import sys

CHAINS = 8

# Cells that pass scan data on, by their input and output pins
BUFFERS   = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv_",)
REGISTERS = ("sg13g2_sdfrbp", "sg13g2_sdfbbp")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[\w$]+)\s*;", re.M)


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        header = re.search(r"^module\s+(\w+)", text, re.M)
        if not header:
            sys.exit(f"{path}: no module")
        self.name = header.group(1)
        self.path = path
        self.ranges = {}
        self.outputs = set()
        for kind, msb, lsb, name in DECLARATION.findall(text):
            self.ranges[name] = (int(msb), int(lsb)) if msb else None
            if kind == "output":
                self.outputs.add(name)

        # Loads of every net bit, as (instance, cell, pin)
        self.loads = {}
        self.cells = {}
        self.outputs_of = {}
        for cell, name, body in INSTANCE.findall(text):
            if cell in ("module", "assign"):
                continue
            self.cells[name] = cell
            pins = {}
            for pin, expression in CONNECTION.findall(body):
                bits = self.bits(expression)
                for index, bit in enumerate(reversed(bits)):
                    pins[(pin, index if len(bits) > 1 or cell == "rrc_tile" else None)] = bit
            self.outputs_of[name] = pins
            for (pin, index), bit in pins.items():
                if bit is not None:
                    self.loads.setdefault(bit, []).append((name, cell, pin, index))

        # Plain assignments alias one bit to another
        for left, right in ASSIGN.findall(text):
            for target, source in zip(self.bits(left), self.bits(right)):
                if target is not None and source is not None:
                    self.loads.setdefault(source, []).append((None, "assign", target, None))

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            found = []
            for part in split_top(expression[1:-1]):
                found.extend(self.bits(part))
            return found
        if re.match(r"^\d+'[bh]", expression) or expression == "":
            width = int(expression.split("'")[0]) if "'" in expression else 1
            return [None] * width
        escaped = expression.startswith("\\")
        match = re.match(r"^(.*?)\s*\[(\d+)\]$", expression) if not escaped else None
        if match:
            return [f"{match.group(1)}[{match.group(2)}]"]
        name = expression.rstrip()
        span = self.ranges.get(name)
        if span:
            msb, lsb = span
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def scan_registers(self):
        return {name for name, cell in self.cells.items() if cell.startswith(REGISTERS)}


def split_top(text):
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char in "({[":
            depth += 1
        elif char in ")}]":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


def next_stops(netlist, net):
    """Scan stops reached from a net through buffers and inverters."""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        bit, inverted = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit.startswith("scan_out["):
            stops.append(("port", bit, inverted))
        for name, cell, pin, index in netlist.loads.get(bit, []):
            if cell == "assign":
                pending.append((pin, inverted))
            elif cell.startswith(REGISTERS) and pin == "SCD":
                stops.append(("register", name, inverted))
            elif cell == "rrc_tile" and pin == "scan_in":
                stops.append(("tile", (name, index), inverted))
            elif cell.startswith(BUFFERS) and pin == "A":
                pending.append((netlist.outputs_of[name][("X", None)], inverted))
            elif cell.startswith(INVERTERS) and pin == "A":
                pending.append((netlist.outputs_of[name][("Y", None)], inverted ^ 1))
    return stops


def trace(netlist, tile_chains):
    """Walk each chain from scan_in to scan_out. Returns chains and problems."""
    chains = []
    problems = []
    visited = {}
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        length = 0
        inverted = 0
        while True:
            stops = next_stops(netlist, net)
            if len(stops) != 1:
                where = "nothing" if not stops else ", ".join(str(stop[1]) for stop in stops)
                problems.append(f"chain {chain} breaks after {length} registers: {net} reaches {where}")
                length = -1
                break
            kind, target, flip = stops[0]
            inverted ^= flip
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends on {target}")
                break
            if kind == "register":
                if target in visited:
                    problems.append(f"chain {chain} meets {target} of chain {visited[target]} again")
                    length = -1
                    break
                visited[target] = chain
                length += 1
                net = netlist.outputs_of[target][("Q", None)]
            else:
                instance, index = target
                inner_length, inner_inverted = tile_chains[index]
                length += inner_length
                inverted ^= inner_inverted
                net = netlist.outputs_of[instance][("scan_out", index)]
        chains.append((length, inverted))
    missing = netlist.scan_registers() - set(visited)
    if missing:
        problems.append(f"{len(missing)} scan registers on no chain, such as {sorted(missing)[0]}")
    return chains, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--tile", help="netlist of the tile that the top instantiates")
    parser.add_argument("--plusargs", required=True, help="file for the chain lengths")
    options = parser.parse_args()

    tile_chains = None
    if options.tile:
        tile = Netlist(options.tile)
        tile_chains, problems = trace(tile, None)
        for problem in problems:
            print(f"FAIL  tile {problem}")
        if problems:
            sys.exit(1)

    netlist = Netlist(options.netlist)
    chains, problems = trace(netlist, tile_chains)
    for chain, (length, inverted) in enumerate(chains):
        polarity = ", inverted" if inverted else ""
        print(f"info  {netlist.name} chain {chain}: {length} registers{polarity}")
    for problem in problems:
        print(f"FAIL  {netlist.name} {problem}")
    if problems:
        sys.exit(1)

    total = sum(length for length, _ in chains)
    print(f"info  {netlist.name}: {total} registers on {CHAINS} chains")
    with open(options.plusargs, "w") as plusargs:
        for chain, (length, inverted) in enumerate(chains):
            plusargs.write(f"+length{chain}={length} +inverted{chain}={inverted}\n")


if __name__ == "__main__":
    main()
