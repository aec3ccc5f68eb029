#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : power of a sign-off run by group, unit and bank
# ============================================================================

import argparse
import collections
import json
import os
import re
import sys

parser = argparse.ArgumentParser(description="Breaks the power of a sign-off run down by group, unit, "
                                 "memory, clock-tree buffer and register bank.")
parser.add_argument("run", help="folder of a sign-off run that passed its power check")
parser.add_argument("--banks", type=int, default=40, help="register banks listed, largest first")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def need(path):
    path = os.path.join(arguments.run, path)
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

report = json.load(open(need("report.json")))
figures = report.get("figures", {})
for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
            "macro_power_mw", "leakage_power_mw", "workload_ns"):
    if key not in figures:
        fail(f"report.json has no figure {key}")

activity = {}
setting = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
for number, line in enumerate(open(need("activity/activity.tcl")), 1):
    match = setting.match(line.rstrip("\n"))
    if match:
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    elif line.startswith("set "):
        fail(f"activity line {number} not understood: {line.strip()[:80]}")
if "clk_px" not in activity:
    fail("the activity has no clock clk_px")
clock_rate = activity["clk_px"][0] / 2

instances = []
with open(need("power/instances.tsv")) as stream:
    header = stream.readline().rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"instances.tsv header not understood: {header}")
    for number, line in enumerate(stream, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"instances.tsv line {number} not understood")
        instances.append((fields[0], fields[1], float(fields[3]), float(fields[5])))
if not instances:
    fail("instances.tsv lists no instance")

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

TREE = re.compile(r"(^|\.)clkbuf|^clkload|^early_clock")
REGISTER = re.compile(r"dfrbp|sdfrbp|sdfbbp")


def kind(name, cell):
    if cell.startswith("RM_") or cell.startswith("rrc_"):
        return "macro"
    if TREE.search(name):
        return "tree"
    if "lgcp" in cell:
        return "gate"
    if REGISTER.search(cell):
        return "register"
    return "logic"


def unit(name):
    parts = name.split(".")[:-1]
    if not parts:
        return "(own)"
    kept = [parts[0]]
    if parts[0].startswith("g_") and len(parts) > 1:
        kept.append(parts[1])
    return ".".join(kept)


def milliwatts(watts):
    return f"{watts * 1e3:9.3f}"


total = sum(power for _, _, _, power in instances)

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

print(f"Power breakdown of {os.path.basename(os.path.normpath(arguments.run))}")
print(f"workload window {figures['workload_ns']:.0f} ns, clock {clock_rate / 1e6:.1f} MHz, "
      f"instances {len(instances)}, their sum {total * 1e3:.2f} mW")
print()
print(f"{'group (sign-off figures)':28s} {'mW':>9s}")
for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
            "macro_power_mw", "leakage_power_mw", "switching_power_mw", "internal_power_mw"):
    if key in figures:
        print(f"{key:28s} {figures[key]:9.3f}")

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

kinds = ("register", "gate", "tree", "logic", "macro")
units = collections.defaultdict(lambda: collections.defaultdict(float))
counts = collections.defaultdict(lambda: collections.defaultdict(int))
for name, cell, _, power in instances:
    units[unit(name)][kind(name, cell)] += power
    counts[unit(name)][kind(name, cell)] += 1

print()
print(f"{'unit':34s}" + "".join(f" {k + ' mW':>12s} {'n':>6s}" for k in kinds) + f" {'total mW':>9s}")
for name in sorted(units, key=lambda name: -sum(units[name].values())):
    row = "".join(f" {units[name][k] * 1e3:12.3f} {counts[name][k]:6d}" for k in kinds)
    print(f"{name:34s}{row} {milliwatts(sum(units[name].values()))}")

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

macros = [(name, cell, power) for name, cell, _, power in instances if cell.startswith("RM_")]
if macros:
    print()
    print(f"{'memory':52s} {'mW':>9s}  port duty (enable, write, read)")
    for name, cell, power in sorted(macros):
        duties = []
        for port in ("A", "B"):
            pins = [activity.get(f"{name}.{port}_{pin}") for pin in ("MEN", "WEN", "REN")]
            if pins[0] is None:
                continue
            duties.append(port + " " + " ".join(f"{pin[1]:.3f}" if pin else "-" for pin in pins))
        print(f"{name:52s} {milliwatts(power)}  {'; '.join(duties)}")

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

tree = collections.defaultdict(lambda: [0, 0.0])
for name, cell, _, power in instances:
    if kind(name, cell) != "tree":
        continue
    output = activity.get(f"{name}.X")
    if output is None:
        fail(f"no activity for the output of tree buffer {name}")
    branch = "free-running" if output[0] >= 0.99 * activity["clk_px"][0] else "under a gate"
    tree[(branch, cell)][0] += 1
    tree[(branch, cell)][1] += power

print()
print(f"{'clock-tree buffers':40s} {'count':>6s} {'mW':>9s}")
for (branch, cell), (count, power) in sorted(tree.items()):
    print(f"{branch + ', ' + cell:40s} {count:6d} {milliwatts(power)}")

# ----------------------------------------------------------------------------
# Register banks
# ----------------------------------------------------------------------------

# A bank is a register name without its bit index. An edge loads an
# unchanged value when the output does not toggle after it.
banks = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
for name, cell, _, power in instances:
    if kind(name, cell) != "register":
        continue
    clock = activity.get(f"{name}.CLK")
    output = activity.get(f"{name}.Q")
    if clock is None or output is None:
        fail(f"no activity for the clock or output of register {name}")
    bank = re.sub(r"\[\d+\]", "[]", re.sub(r"\$_.*$", "", name))
    banks[bank][0] += 1
    banks[bank][1] += power
    banks[bank][2] += clock[0] / 2
    banks[bank][3] += output[0]

registers = sum(bank[1] for bank in banks.values())
print()
print(f"register banks: {len(banks)}, {sum(bank[0] for bank in banks.values())} registers, "
      f"{registers * 1e3:.2f} mW; the {min(arguments.banks, len(banks))} largest:")
print(f"{'bank':64s} {'bits':>5s} {'mW':>9s} {'edges/cycle':>11s} {'unchanged':>9s}")
for bank, (bits, power, edges, changes) in sorted(banks.items(), key=lambda item: -item[1][1])[:arguments.banks]:
    per_cycle = edges / bits / clock_rate
    unchanged = 100.0 * (1.0 - changes / edges) if edges else 100.0
    print(f"{bank:64s} {bits:5d} {milliwatts(power)} {per_cycle:11.3f} {unchanged:8.1f}%")
