# ============================================================================
# handoff_check.py : read the hand-off views back and compare them
# ============================================================================

import argparse
import math
import os
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--build", required=True, help="build folder, from which paths are given")
parser.add_argument("--level", action="append", required=True)
parser.add_argument("--lef", action="append", default=[], help="LEVEL=PATH in place of the folder's LEF")
parser.add_argument("--gds", required=True)
parser.add_argument("--layout-python", required=True)
parser.add_argument("--timer", required=True, help="command line that runs a Tcl script")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--cell-lef", required=True)
parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a memory that a level instantiates")
parser.add_argument("--cell-lib", action="append", required=True, help="CORNER=PATH")
parser.add_argument("--supply-layer", action="append", required=True, help="LEVEL=LAYER")
parser.add_argument("--include-dir", required=True)
arguments = parser.parse_args()

checks_dir = os.path.dirname(os.path.abspath(__file__))
corners = ["slow", "typ", "fast"]
cell_libs = dict(item.split("=", 1) for item in arguments.cell_lib)
supply_layers = dict(item.split("=", 1) for item in arguments.supply_layer)
lefs = {level: os.path.join(arguments.handoff, f"{level}.lef") for level in arguments.level}
lefs.update(dict(item.split("=", 1) for item in arguments.lef))

# Operating points of the kit's corners
conditions = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}

# Clock transition at which the insertion delay is read from the tables
clock_transition = 0.1

# Antenna areas are written to 1e-6 um2 and summed from cell values of 1e-4
antenna_tolerance = 1e-4

passed = 0


def fail(name, message):
    print(f"FAIL  {name:<18} {message}")
    print(f"check-handoff: {passed} passed, 1 failed")
    sys.exit(1)


def ok(name, message):
    global passed
    passed += 1
    print(f"pass  {name:<18} {message}")


def view(name):
    return os.path.join(arguments.handoff, name)


def shown(path):
    relative = os.path.relpath(os.path.abspath(path), os.path.abspath(arguments.build))
    return path if relative.startswith("..") else relative


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef(path, level):
    text = open(path).read()
    macro = re.search(rf"^MACRO\s+{level}\b(.*?)^END\s+{level}\b", text, re.M | re.S)
    if not macro:
        fail("lef", f"{shown(path)} has no macro {level}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
        use = re.search(r"USE\s+(\w+)", pin.group(2))
        layers = set(re.findall(r"LAYER\s+(\w+)", pin.group(2)))
        pins[pin.group(1)] = {
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1).upper() if use else "SIGNAL",
            "layers": layers,
        }
    obstructions = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.M | re.S)
    return {
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": pins,
        "obstructions": set(re.findall(r"LAYER\s+(\w+)", obstructions.group(1))) if obstructions else set(),
    }


def lef_antennas(path):
    """Direction, gate area and diffusion area of every pin of every macro"""
    macros = {}
    text = open(path).read()
    for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(2), re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            gate = [float(value) for value in re.findall(r"ANTENNAGATEAREA\s+([-\d.eE+]+)", pin.group(2))]
            diff = [float(value) for value in re.findall(r"ANTENNADIFFAREA\s+([-\d.eE+]+)", pin.group(2))]
            pins[pin.group(1)] = {
                "direction": direction.group(1).lower() if direction else "",
                "gate": max(gate) if gate else None,
                "diff": max(diff) if diff else None,
            }
        macros[macro.group(1)] = pins
    return macros


def port_antennas(path, level, macros):
    """Gate area that each net drives and diffusion area that drives it,
    summed over the pins of the instances on the net"""
    text = open(path).read()
    module = re.search(rf"^module\s+{level}\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        fail("antenna", f"{shown(path)} has no module {level}")
    areas = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
    for instance in statement.finditer(module.group(1)):
        master, connections = instance.group(1), instance.group(3)
        if master not in macros:
            fail("antenna", f"{shown(path)}: no LEF gives the pins of {master}")
        pins = macros[master]
        for connection in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", connections):
            name, value = connection.group(1), connection.group(2).strip()
            items = [item.strip().lstrip("\\") for item in value.strip("{}").split(",")] if value else []
            bits = sorted((pin for pin in pins if re.fullmatch(rf"{re.escape(name)}\[\d+\]", pin)),
                          key=lambda pin: -int(pin.rsplit("[", 1)[1][:-1]))
            if not bits:
                bits = [name]
            if len(items) != len(bits):
                fail("antenna", f"{shown(path)}: {instance.group(2).strip()}.{name} joins {len(items)} nets "
                                f"to {len(bits)} pins")
            for pin, net in zip(bits, items):
                gate, diff = areas.get(net, (0.0, 0.0))
                if pins[pin]["direction"] == "input":
                    gate += pins[pin]["gate"] or 0.0
                elif pins[pin]["direction"] == "output":
                    diff += pins[pin]["diff"] or 0.0
                areas[net] = (gate, diff)
    return areas


def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", "")
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(([^)]*)\)\s*;')
    root = {"kind": "root", "name": "", "attributes": {}, "complex": [], "children": []}
    stack = [root]
    for match in token.finditer(text):
        if match.group(1):
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'),
                     "attributes": {}, "complex": [], "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif match.group(0) == "}":
            stack.pop()
        elif match.group(3):
            stack[-1]["attributes"][match.group(3)] = match.group(4).strip().strip('"')
        else:
            stack[-1]["complex"].append((match.group(5), match.group(6).strip()))
    return root


def read_liberty(path, level):
    library = liberty_groups(open(path).read())["children"][0]
    cells = [group for group in library["children"] if group["kind"] == "cell" and group["name"] == level]
    if not cells:
        fail("liberty", f"{shown(path)} has no cell {level}")
    pins = {}
    supplies = set()
    clock = None
    for group in cells[0]["children"]:
        if group["kind"] == "pg_pin":
            supplies.add(group["name"])
        elif group["kind"] == "pin":
            pins[group["name"]] = group["attributes"].get("direction", "")
            if group["name"] == "clk_px":
                clock = group
        elif group["kind"] == "bus":
            bits = [child for child in group["children"] if child["kind"] == "pin"]
            if not bits:
                fail("liberty", f"{shown(path)}: bus {group['name']} lists no pins")
            for bit in bits:
                pins[bit["name"]] = bit["attributes"].get("direction", group["attributes"].get("direction", ""))
    return {"library": library, "pins": pins, "supplies": supplies, "clock": clock}


def read_ports(path, level):
    text = open(path).read()
    module = re.search(rf"^module\s+{level}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        fail("netlist", f"{shown(path)} has no module {level}")
    order = [name.strip().lstrip("\\") for name in module.group(1).split(",")]
    declared = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\?\S+)\s*;", module.group(2), re.M):
        direction, high, low, name = match.groups()
        name = name.lstrip("\\")
        if high is None:
            declared[name] = [(name, direction)]
        else:
            step = -1 if int(high) >= int(low) else 1
            declared[name] = [(f"{name}[{bit}]", direction) for bit in range(int(high), int(low) + step, step)]
    missing = [name for name in order if name not in declared]
    if missing:
        fail("netlist", f"{shown(path)}: ports without a direction: {', '.join(missing[:5])}")
    return order, declared


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?", text)]


def insertion_delays(liberty, level, corner):
    templates = {group["name"]: dict(group["complex"])
                 for group in liberty["library"]["children"] if group["kind"] == "lu_table_template"}
    found = {}
    for timing in (liberty["clock"] or {"children": []})["children"]:
        kind = timing["attributes"].get("timing_type")
        rise = [child for child in timing["children"] if child["kind"] == "cell_rise"]
        if kind not in ("min_clock_tree_path", "max_clock_tree_path") or not rise:
            continue
        table = dict(rise[0]["complex"])
        values = numbers(table.get("values", ""))
        points = numbers(table.get("index_1", templates.get(rise[0]["name"], {}).get("index_1", "")))
        if len(values) < 2 or len(points) != len(values):
            fail("corners", f"{level}_{corner}.lib: unreadable {kind} table")
        position = 1
        while position < len(points) - 1 and points[position] < clock_transition:
            position += 1
        low, high = points[position - 1], points[position]
        share = (clock_transition - low) / (high - low)
        found[kind] = values[position - 1] + share * (values[position] - values[position - 1])
    return found.get("min_clock_tree_path"), found.get("max_clock_tree_path")


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

manifest = view("MANIFEST")
if not os.path.isfile(manifest):
    fail("files", f"no manifest {shown(manifest)}")
print(f"info  {'views':<18} {shown(arguments.handoff)}: {open(manifest).readline().strip()}")
names = re.findall(r"\s(rrc_\w+\.(?:gds|lef|lib|v|spef|sdc))\s", open(manifest).read())
empty = [name for name in names if not os.path.isfile(view(name)) or os.path.getsize(view(name)) == 0]
if not names or empty:
    fail("files", f"missing or empty: {', '.join(empty) or 'the manifest lists no views'}")
ok("files", f"{len(names)} views of the manifest present")

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

for name in sorted(name for name in names if name.endswith(".sdc")):
    text = open(view(name)).read()
    found = [word for word in ("source", arguments.include_dir, "$", "at_mean_arrival", "-reference_pin")
             if word in text]
    if found:
        fail("sdc", f"{name} still holds {', '.join(repr(word) for word in found)}")
ok("sdc", "every SDC stands alone")

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

top_level = arguments.level[0]
top_lef = read_lef(lefs[top_level], top_level)
result = subprocess.run([arguments.layout_python, os.path.join(checks_dir, "handoff_gds.py"), arguments.gds],
                        capture_output=True, text=True)
line = [text for text in result.stdout.splitlines() if text.startswith("gds ")]
if result.returncode != 0 or not line:
    fail("outline", f"the GDS could not be read: {(result.stderr or result.stdout).strip()[-300:]}")
_, cell, left, bottom, right, top = line[0].split()
box = [float(value) for value in (left, bottom, right, top)]
width, height = top_lef["size"] or (0.0, 0.0)
expected = [top_lef["origin"][0], top_lef["origin"][1], top_lef["origin"][0] + width, top_lef["origin"][1] + height]
if cell != top_level:
    fail("outline", f"GDS top cell {cell}, LEF macro {top_level}")
if any(abs(got - want) > 0.0005 for got, want in zip(box, expected)):
    fail("outline", f"LEF SIZE {width} BY {height} at {expected[:2]}, GDS box {box}")
ok("outline", f"{top_level} {width} by {height} um in the LEF and the GDS")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

libraries = {}
for level in arguments.level:
    lef = top_lef if level == top_level else read_lef(lefs[level], level)
    order, declared = read_ports(view(f"{level}_final.v"), level)
    netlist = dict(bit for name in order for bit in declared[name])
    lef_pins = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}

    views = [(f"{os.path.basename(lefs[level])}", lef_pins)]
    for corner in corners:
        liberty = read_liberty(view(f"{level}_{corner}.lib"), level)
        libraries[(level, corner)] = liberty
        views.append((f"{level}_{corner}.lib", liberty["pins"]))

    for label, pins in views:
        for name in (bit for port in order for bit, _ in declared[port]):
            if name not in pins:
                fail("pins", f"{level}: {name} ({netlist[name]}) of the netlist is missing from {label}")
            if pins[name] != netlist[name]:
                fail("pins", f"{level}: {name} is {pins[name]} in {label}, {netlist[name]} in the netlist")
        extra = sorted(set(pins) - set(netlist))
        if extra:
            fail("pins", f"{level}: {label} has pins that the netlist lacks: {', '.join(extra[:5])}")
    ok("pins", f"{level}: {len(netlist)} pins agree in the LEF, 3 Liberty files and {level}_final.v")

    layer = supply_layers[level]
    uses = sorted(pin["use"] for pin in supplies.values())
    off = [name for name, pin in supplies.items() if pin["layers"] != {layer}]
    if uses != ["GROUND", "POWER"] or off:
        fail("supplies", f"{level}: supply pins {sorted(supplies)} with layers "
                         f"{[sorted(pin['layers']) for pin in supplies.values()]}, expected one power "
                         f"and one ground pin on {layer}")
    for corner in corners:
        if libraries[(level, corner)]["supplies"] != set(supplies):
            fail("supplies", f"{level}_{corner}.lib has supply pins {sorted(libraries[(level, corner)]['supplies'])}, "
                             f"the LEF {sorted(supplies)}")
    ok("supplies", f"{level}: {', '.join(sorted(supplies))} on {layer}, named alike in every Liberty file")

    # Each corner was written in a session of its own, so its operating
    # point is its own and its clock tree is faster than the next slower one
    last = math.inf
    delays = []
    for corner in corners:
        library = libraries[(level, corner)]["library"]["attributes"]
        point = (float(library.get("nom_voltage", "nan")), float(library.get("nom_temperature", "nan")))
        if point != conditions[corner]:
            fail("corners", f"{level}_{corner}.lib is at {point[0]} V and {point[1]} C")
        early, late = insertion_delays(libraries[(level, corner)], level, corner)
        if early is None or late is None or not late < last:
            fail("corners", f"{level}_{corner}.lib: clock insertion {early} to {late} ns, "
                            f"not below the slower corner's {last}")
        last = late
        delays.append(f"{corner} {early:.3f} to {late:.3f}")
    ok("corners", f"{level}: clk_px insertion at {clock_transition} ns transition, ns: {', '.join(delays)}")

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Every input that reaches a gate gives that gate's area, and every output
# its driver's diffusion area, as the netlist and the cell and memory LEFs
# give them. The tile's abstract serves as a cell view at the top, so all
# missing areas are reported ahead of any that differ.
macros = {}
for path in [arguments.cell_lef] + arguments.macro_lef + [lefs[level] for level in arguments.level]:
    macros.update(lef_antennas(path))
missing = []
differing = []
summaries = []
for level in arguments.level:
    order, declared = read_ports(view(f"{level}_final.v"), level)
    expected = port_antennas(view(f"{level}_final.v"), level, macros)
    label = os.path.basename(lefs[level])
    counts = {"gate": 0, "diff": 0, "bare": 0}
    absent = {"gate": [], "diff": []}
    for name, direction in (bit for port in order for bit in declared[port]):
        gate, diff = expected.get(name, (0.0, 0.0))
        kind, value = ("gate", gate) if direction == "input" else ("diff", diff)
        written = macros[level][name][kind]
        if value == 0.0:
            counts["bare"] += 1
        elif written is None:
            absent[kind].append(name)
        elif abs(written - value) > antenna_tolerance:
            differing.append(f"{level}: {name} {kind} area {written:.4f} um2 in {label}, "
                             f"{value:.4f} from the netlist")
        else:
            counts[kind] += 1
    for kind, keyword, pins in (("gate", "ANTENNAGATEAREA", "inputs that reach a gate"),
                                ("diff", "ANTENNADIFFAREA", "outputs that a cell drives")):
        if absent[kind]:
            missing.append(f"{level}: {label} gives no {keyword} on {len(absent[kind])} {pins}, "
                           f"such as {', '.join(absent[kind][:3])}")
    summaries.append(f"{level} {counts['gate']} inputs with gate area, {counts['diff']} outputs with "
                     f"diffusion area, {counts['bare']} pins with neither")
if missing:
    fail("antenna", "; ".join(missing))
if differing:
    fail("antenna", f"{len(differing)} areas differ, such as {differing[0]}")
ok("antenna", "; ".join(summaries))

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

os.makedirs(arguments.work, exist_ok=True)
slack = re.compile(r"^wrapper: setup (\S+) hold (\S+)$", re.M)

for level in arguments.level:
    order, declared = read_ports(view(f"{level}_final.v"), level)
    wrapper = os.path.join(arguments.work, f"{level}_wrapper.v")
    with open(wrapper, "w") as output:
        output.write(f"module {level}_wrapper ({', '.join(order)});\n")
        for name in order:
            bits = declared[name]
            width = f"[{len(bits) - 1}:0] " if bits[0][0] != name else ""
            output.write(f"  {bits[0][1]} {width}{name};\n")
        connections = ",\n".join(f"    .{name}({name})" for name in order)
        output.write(f"\n  {level} u_macro (\n{connections}\n  );\n\nendmodule\n")

    for corner, mode in [(corner, "func") for corner in corners] + [("slow", "shift")]:
        log = os.path.join(arguments.work, f"{level}_{corner}_{mode}.log")
        environment = dict(os.environ, TECH_LEF=arguments.tech_lef, LEF=lefs[level], CELL_LIB=cell_libs[corner],
                           LIB=view(f"{level}_{corner}.lib"), WRAPPER=wrapper, WRAPPER_TOP=f"{level}_wrapper",
                           SDC=view(f"{level}_{mode}.sdc"))
        with open(log, "w") as output:
            status = subprocess.run(shlex.split(arguments.timer) + [os.path.join(checks_dir, "handoff_timing.tcl")],
                                    stdout=output, stderr=subprocess.STDOUT, env=environment).returncode
        text = open(log).read()
        found = slack.findall(text)
        errors = re.findall(r"^\[?(?:ERROR|Error).*$", text, re.M)
        paths = len(re.findall(r"slack \((?:MET|VIOLATED)\)", text))
        if status != 0 or errors or len(found) != 1 or paths < 2:
            fail("timing", f"{level} {corner} {mode}: exit {status}, {paths} reported paths, "
                           f"{(errors or ['no error line'])[0][:200]}, see {shown(log)}")
        try:
            setup, hold = (float(value) for value in found[0])
        except ValueError:
            fail("timing", f"{level} {corner} {mode}: slack {found[0]}, see {shown(log)}")
        if not all(math.isfinite(value) and abs(value) < 1e3 for value in (setup, hold)):
            fail("timing", f"{level} {corner} {mode}: slack {setup} and {hold} ns, see {shown(log)}")
        ok("timing", f"{level} {corner} {mode}: wrapper setup {setup:+.3f} ns, hold {hold:+.3f} ns")

print(f"check-handoff: {passed} passed, 0 failed")
