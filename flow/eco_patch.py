#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional patch between two synthesized netlists
# ============================================================================

# Usage: eco_patch.py --lib SLOW.lib --old OLD.v --new NEW.v --tcl PATCH.tcl
#                     --report DIFF.rpt [--vectors N] [--seed S]
#
# Both netlists come from the same synthesis script, so registers and ports
# have the same names, while gate and net names don't match. Each register
# input and output port is an endpoint; its cone is the logic back to
# registers, ports and tie cells. Synthesis restructures cones that the RTL
# change doesn't reach, so a structural difference is not enough: the
# endpoints whose functions differ are found by simulating both cones on the
# same random leaf values. The patch rebuilds those endpoints' cones from
# the new netlist. It proves nothing: the patched layout is proved equal to
# the new RTL afterwards.

import argparse
import os
import random
import re
import sys
from collections import Counter

sys.setrecursionlimit(200000)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def parse_liberty(path):
    cells = {}
    stack = []
    cell = pin = None
    for line in open(path):
        text = line.strip()
        group = re.match(r"(\w+)\s*\((.*)\)\s*\{$", text)
        if group:
            kind, name = group.group(1), group.group(2).split(",")[0].strip().strip('"')
            stack.append(kind)
            if kind == "cell":
                cell = name
                cells[cell] = {"pins": {}, "func": {}, "seq": False}
            elif kind == "pin" and cell:
                pin = name
                cells[cell]["pins"][pin] = None
            elif kind in ("ff", "latch", "statetable") and cell:
                cells[cell]["seq"] = True
            continue
        if text.startswith("}"):
            if stack:
                kind = stack.pop()
                if kind == "cell":
                    cell = None
                elif kind == "pin":
                    pin = None
            continue
        if not (cell and stack):
            continue
        if re.match(r"clock_gating_integrated_cell\s*:", text):
            cells[cell]["seq"] = True
        if stack[-1] != "pin" or not pin:
            continue
        attr = re.match(r'direction\s*:\s*"?(\w+)"?', text)
        if attr:
            cells[cell]["pins"][pin] = attr.group(1)
        attr = re.match(r'function\s*:\s*"([^"]*)"', text)
        if attr:
            cells[cell]["func"][pin] = attr.group(1)
    return cells


def compile_function(expression, inputs):
    code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    for name in re.findall(r"[A-Za-z_]\w*", code):
        if name not in inputs:
            raise ValueError("function %r reads %s" % (expression, name))
    return compile(code, expression, "eval")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
NAME = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, lib):
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        if re.search(r"^\s*assign\s", text, re.M):
            raise SystemExit("%s: assign statements are not read" % path)
        self.lib = lib
        self.ports = {}
        for decl in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
            direction, high, low, names = decl.groups()
            for name in (n.strip() for n in names.split(",")):
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports["%s[%d]" % (name, bit)] = direction
        self.insts = {}
        for inst in re.finditer(r"^\s*(\w+)\s+" + NAME + r"\s*\((.*?)\);", text, re.M | re.S):
            master, name, body = inst.group(1), unescape(inst.group(2)), inst.group(3)
            if master in ("module", "input", "output", "wire", "inout"):
                continue
            if master not in lib:
                raise SystemExit("%s: cell %s of %s is not in the library" % (path, master, name))
            pins = {}
            for conn in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^)\s]*)\s*\)", body):
                pins[conn.group(1)] = unescape(conn.group(2))
            self.insts[name] = (master, pins)
        self.driver = {name: ("port", name) for name, d in self.ports.items() if d == "input"}
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if net and lib[master]["pins"].get(pin) == "output":
                    if net in self.driver:
                        raise SystemExit("%s: net %s has two drivers" % (path, net))
                    self.driver[net] = (name, pin)

    def is_leaf(self, name):
        master = self.insts[name][0]
        return self.lib[master]["seq"] or master.startswith("sg13g2_tie")

    def endpoints(self):
        ends = {}
        for name, (master, pins) in self.insts.items():
            if self.lib[master]["seq"]:
                for pin, net in pins.items():
                    if net and self.lib[master]["pins"].get(pin) == "input":
                        ends[(name, pin)] = net
        for name, direction in self.ports.items():
            if direction == "output":
                ends[("port", name)] = name
        return ends

    def leaf_of(self, net):
        """The leaf that drives a net, or None for a gate."""
        source = self.driver.get(net)
        if source is None:
            raise SystemExit("net %s has no driver" % net)
        if source[0] == "port":
            return ("port", source[1])
        name, pin = source
        if self.is_leaf(name):
            master = self.insts[name][0]
            if master.startswith("sg13g2_tie"):
                return ("tie", master)
            return (name, pin)
        return None

    def cone(self, nets):
        """Gates in the fan-in of nets, back to the leaves."""
        gates, leaves, todo = set(), set(), list(nets)
        while todo:
            net = todo.pop()
            leaf = self.leaf_of(net)
            if leaf is not None:
                leaves.add(leaf)
                continue
            name = self.driver[net][0]
            if name in gates:
                continue
            gates.add(name)
            master, pins = self.insts[name]
            todo.extend(n for p, n in pins.items() if self.lib[master]["pins"].get(p) == "input")
        return gates, leaves


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
class Simulator:
    def __init__(self, netlist, leaf_values, mask):
        self.netlist = netlist
        self.values = {}
        self.leaf_values = leaf_values
        self.mask = mask
        self.compiled = {}

    def leaf_value(self, leaf):
        if leaf[0] == "tie":
            return self.mask if leaf[1] == "sg13g2_tiehi" else 0
        return self.leaf_values(leaf)

    def net(self, net):
        value = self.values.get(net)
        if value is not None:
            return value
        leaf = self.netlist.leaf_of(net)
        if leaf is not None:
            value = self.leaf_value(leaf)
        else:
            name, pin = self.netlist.driver[net]
            master, pins = self.netlist.insts[name]
            spec = self.netlist.lib[master]
            key = (master, pin)
            if key not in self.compiled:
                inputs = [p for p, d in spec["pins"].items() if d == "input"]
                self.compiled[key] = (compile_function(spec["func"][pin], inputs), inputs)
            code, inputs = self.compiled[key]
            scope = {p: self.net(pins[p]) for p in inputs}
            value = eval(code, {}, scope) & self.mask
        self.values[net] = value
        return value


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--vectors", type=int, default=65536)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--root", default=".", help="paths in the outputs count from here")
    args = parser.parse_args()

    lib = parse_liberty(args.lib)
    old = Netlist(args.old, lib)
    new = Netlist(args.new, lib)
    old_ends, new_ends = old.endpoints(), new.endpoints()
    if set(old_ends) != set(new_ends):
        missing = sorted(set(old_ends) ^ set(new_ends))[:10]
        raise SystemExit("the netlists' registers or ports differ: %s" % missing)
    # Registers may differ in drive strength alone
    old_regs = {n: re.sub(r"_\d+$", "", m) for n, (m, p) in old.insts.items() if lib[m]["seq"]}
    new_regs = {n: re.sub(r"_\d+$", "", m) for n, (m, p) in new.insts.items() if lib[m]["seq"]}
    if old_regs != new_regs:
        raise SystemExit("the netlists' registers differ in name or cell")

    # Same random value for a leaf in both netlists
    mask = (1 << args.vectors) - 1
    seeds = {}

    def leaf_values(leaf):
        if leaf not in seeds:
            seeds[leaf] = random.Random("%d:%s:%s" % (args.seed, leaf[0], leaf[1])).getrandbits(args.vectors)
        return seeds[leaf]

    old_sim = Simulator(old, leaf_values, mask)
    new_sim = Simulator(new, leaf_values, mask)
    changed = []
    for end in sorted(old_ends):
        if old_sim.net(old_ends[end]) != new_sim.net(new_ends[end]):
            changed.append(end)
    if not changed:
        raise SystemExit("no endpoint differs in %d random vectors" % args.vectors)
    for end in changed:
        if end[0] == "port":
            raise SystemExit("output port %s changed: only register inputs are patched" % end[1])

    # New cones, and the old ones as synthesis gave them
    new_gates, new_leaves = new.cone([new_ends[e] for e in changed])
    old_gates, old_leaves = old.cone([old_ends[e] for e in changed])
    other_nets = [old_ends[e] for e in old_ends if e not in set(changed)]
    old_shared, _ = old.cone(other_nets)
    old_only = old_gates - old_shared

    # Patch: one Tcl list per new cell, its pins on new nets or on leaves
    nets = {}

    def net_ref(net):
        leaf = new.leaf_of(net)
        if leaf is None:
            if net not in nets:
                nets[net] = "%sn%d" % (args.prefix, len(nets))
            return "net " + tcl_word(nets[net])
        if leaf[0] == "port":
            return "port " + tcl_word(leaf[1])
        if leaf[0] == "tie":
            return "tie " + tcl_word(leaf[1])
        return "pin " + tcl_word(leaf[0]) + " " + leaf[1]

    old_name = os.path.relpath(args.old, args.root)
    new_name = os.path.relpath(args.new, args.root)
    lines = ["# Generated by flow/eco_patch.py, do not edit",
             "# %s -> %s" % (old_name, new_name)]
    for name in sorted(new_gates):
        master, pins = new.insts[name]
        conns = " ".join("{%s {%s}}" % (pin, net_ref(net)) for pin, net in sorted(pins.items()) if net)
        lines.append("lappend eco_cells [list %s %s {%s}]" % (tcl_word(args.prefix + name), master, conns))
    for end in changed:
        lines.append("lappend eco_ends [list %s %s {%s}]" % (tcl_word(end[0]), end[1], net_ref(new_ends[end])))
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    # Report
    out = ["Synthesized difference (flow/eco_patch.py)",
           "  old netlist  %s" % old_name,
           "  new netlist  %s" % new_name,
           "  endpoints    %d, of which %d differ in %d random vectors (seed %d)"
           % (len(old_ends), len(changed), args.vectors, args.seed), ""]
    out.append("Endpoints that differ")
    for end in changed:
        out.append("  %s/%s" % end)
    out += ["", "New cones: %d gates from %d leaves" % (len(new_gates), len(new_leaves))]
    for master, count in sorted(Counter(new.insts[g][0] for g in new_gates).items()):
        out.append("  %-22s %4d" % (master, count))
    out += ["", "Old cones: %d gates, %d of them reach no other endpoint" % (len(old_gates), len(old_only))]
    for master, count in sorted(Counter(old.insts[g][0] for g in old_only).items()):
        out.append("  %-22s %4d" % (master, count))
    out += ["", "Leaves of the new cones"]
    for leaf in sorted(new_leaves):
        out.append("  %s/%s" % leaf)
    open(args.report, "w").write("\n".join(out) + "\n")
    print("eco_patch: %d of %d endpoints differ; %d new gates, %d old gates reach no other endpoint"
          % (len(changed), len(old_ends), len(new_gates), len(old_only)))


if __name__ == "__main__":
    main()
