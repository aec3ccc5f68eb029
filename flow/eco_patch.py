#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional patch between two synthesized netlists
# ============================================================================

# Both netlists come from the same synthesis script, so registers and ports
# have the same names, while gate and net names don't match. Each register
# input, macro input and output port is an endpoint, and its cone is the
# logic back to registers, macro outputs, ports and tie cells. Synthesis
# restructures cones that the RTL change doesn't reach, so a structural
# difference is not enough: the endpoints whose functions differ are found
# by simulating both cones on the same random leaf values. The patch
# rebuilds those endpoints' cones from the new netlist, and removes the
# registers that the new netlist no longer has. It proves nothing: the
# patched layout is proved equal to the new RTL afterwards.

import argparse
import os
import random
import re
import sys
from collections import Counter

sys.setrecursionlimit(200000)


# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

def parse_liberty(path, cells):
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
                cells[cell] = {"pins": {}, "func": {}, "seq": False, "box": False}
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


# Macros and hardened blocks are black boxes, with their pin directions
# taken from the LEF
def parse_lef(path, cells):
    macro = pin = None
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            cells[macro] = {"pins": {}, "func": {}, "seq": True, "box": True}
        elif macro and words[0] == "PIN":
            pin = words[1]
            cells[macro]["pins"][pin] = None
        elif macro and pin and words[0] == "DIRECTION":
            cells[macro]["pins"][pin] = words[1].lower()
        elif macro and words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == macro:
                macro = None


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
CONSTANTS = {"1'b0": "tie0", "1'b1": "tie1"}


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_terms(text):
    """Nets of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise ValueError("unclosed concatenation %r" % text[:60])
        text = text[1:-1]
    terms = []
    for match in re.finditer(r"\\\S+|[^\s,]+", text):
        terms.append(unescape(match.group(0)))
    return terms


def connections(body):
    """Pin connections of an instance body, escaped names kept whole."""
    pins = {}
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            return pins
        match = re.match(r"\.(\w+)\s*\(", body[start:])
        if not match:
            position = start + 1
            continue
        index = start + match.end()
        depth = 1
        content = []
        while depth:
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                content.append(body[index:end])
                index = end
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    break
            content.append(char)
            index += 1
        pins[match.group(1)] = split_terms("".join(content))
        position = index + 1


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
        for inst in re.finditer(r"^\s*(\w+)\s+" + NAME + r"\s*\((.*?)\);\s*$", text, re.M | re.S):
            master, name, body = inst.group(1), unescape(inst.group(2)), inst.group(3)
            if master in ("module", "input", "output", "wire", "inout"):
                continue
            if master not in lib:
                raise SystemExit("%s: cell %s of %s is in no library" % (path, master, name))
            pins = {}
            for pin, terms in connections(body).items():
                if len(terms) == 1 and pin in lib[master]["pins"]:
                    pins[pin] = terms[0]
                    continue
                for bit, net in enumerate(reversed(terms)):
                    bit_pin = "%s[%d]" % (pin, bit)
                    if bit_pin not in lib[master]["pins"]:
                        raise SystemExit("%s: %s has no pin %s" % (path, master, bit_pin))
                    pins[bit_pin] = net
            self.insts[name] = (master, pins)
        self.driver = {name: ("port", name) for name, d in self.ports.items() if d == "input"}
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if net and net not in CONSTANTS and lib[master]["pins"].get(pin) == "output":
                    if net in self.driver:
                        raise SystemExit("%s: net %s has two drivers" % (path, net))
                    self.driver[net] = (name, pin)

    def is_leaf(self, name):
        master = self.insts[name][0]
        return self.lib[master]["seq"] or master.startswith("sg13g2_tie")

    def registers(self):
        return {n: re.sub(r"_\d+$", "", m) for n, (m, p) in self.insts.items()
                if self.lib[m]["seq"] and not self.lib[m]["box"]}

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
        if net in CONSTANTS:
            return ("tie", CONSTANTS[net])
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
            return self.mask if leaf[1] in ("sg13g2_tiehi", "tie1") else 0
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
    parser = argparse.ArgumentParser(description="Functional patch between two synthesized netlists.")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the standard cells")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro, read as a black box")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--vectors", type=int, default=65536)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--root", default=".", help="paths in the outputs count from here")
    args = parser.parse_args()

    lib = {}
    for path in args.lib:
        parse_liberty(path, lib)
    for path in args.lef:
        parse_lef(path, lib)
    old = Netlist(args.old, lib)
    new = Netlist(args.new, lib)
    old_ends, new_ends = old.endpoints(), new.endpoints()

    # Registers may differ in drive strength alone, and the new netlist may
    # drop registers, whose inputs then leave the endpoints
    old_regs, new_regs = old.registers(), new.registers()
    added = sorted(set(new_regs) - set(old_regs))
    removed = sorted(set(old_regs) - set(new_regs))
    if added:
        raise SystemExit("the new netlist has registers of its own: %s" % added[:10])
    if any(old_regs[name] != new_regs[name] for name in new_regs):
        raise SystemExit("the netlists' registers differ in cell")
    removed_ends = {end for end in old_ends if end[0] in removed}
    if set(old_ends) - removed_ends != set(new_ends):
        missing = sorted((set(old_ends) - removed_ends) ^ set(new_ends))[:10]
        raise SystemExit("the netlists' endpoints differ: %s" % missing)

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
    for end in sorted(new_ends):
        if old_sim.net(old_ends[end]) != new_sim.net(new_ends[end]):
            changed.append(end)
    if not changed and not removed:
        raise SystemExit("no endpoint differs in %d random vectors" % args.vectors)
    for end in changed:
        if end[0] == "port" or lib[old.insts[end[0]][0]]["box"]:
            raise SystemExit("%s/%s changed: only register inputs are patched" % end)

    # New cones, and the old ones as synthesis gave them
    new_gates, new_leaves = new.cone([new_ends[e] for e in changed])
    old_gates, old_leaves = old.cone([old_ends[e] for e in changed] + [old_ends[e] for e in removed_ends])
    other_nets = [old_ends[e] for e in old_ends if e not in set(changed) and e not in removed_ends]
    old_shared, _ = old.cone(other_nets)
    old_only = old_gates - old_shared
    for leaf in new_leaves:
        if leaf[0] in removed:
            raise SystemExit("a new cone reads the removed register %s" % leaf[0])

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
            return "tie " + tcl_word({"tie0": "sg13g2_tielo", "tie1": "sg13g2_tiehi"}.get(leaf[1], leaf[1]))
        return "pin " + tcl_word(leaf[0]) + " " + leaf[1]

    old_name = os.path.relpath(args.old, args.root)
    new_name = os.path.relpath(args.new, args.root)
    lines = ["# Generated by flow/eco_patch.py from the two netlists below",
             "# %s -> %s" % (old_name, new_name)]
    for name in sorted(new_gates):
        master, pins = new.insts[name]
        conns = " ".join("{%s {%s}}" % (pin, net_ref(net)) for pin, net in sorted(pins.items()) if net)
        lines.append("lappend eco_cells [list %s %s {%s}]" % (tcl_word(args.prefix + name), master, conns))
    for end in changed:
        lines.append("lappend eco_ends [list %s %s {%s}]" % (tcl_word(end[0]), end[1], net_ref(new_ends[end])))
    for name in removed:
        lines.append("lappend eco_removed %s" % tcl_word(name))
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    # Report
    out = ["Synthesized difference",
           "  old netlist  %s" % old_name,
           "  new netlist  %s" % new_name,
           "  endpoints    %d, of which %d differ in %d random vectors (seed %d)"
           % (len(new_ends), len(changed), args.vectors, args.seed),
           "  registers    %d, of which %d are removed" % (len(old_regs), len(removed)), ""]
    out.append("Endpoints that differ")
    for end in changed:
        out.append("  %s/%s" % end)
    out += ["", "Registers removed"]
    for name in removed:
        out.append("  %s (%s)" % (name, old.insts[name][0]))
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
    print("eco_patch: %d of %d endpoints differ, %d registers removed; %d new gates, "
          "%d old gates reach no other endpoint"
          % (len(changed), len(new_ends), len(removed), len(new_gates), len(old_only)))


if __name__ == "__main__":
    main()
