#!/usr/bin/env python3
# ============================================================================
# mutant_proofs.py : sequential equivalence of the RTL and its mutants
# ============================================================================

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mutant_table  # noqa: E402

ASSERTION = re.compile(r"^\s*[a-z_]+\s*:\s*assert\s*\(.*\);\s*$")
CELL_GATE = "sg13g2_slgcp_1"
MACRO     = re.compile(r"^RM_IHPSG13_")


def read_table(path):
    mutants = []
    for line, name, source, edit, scope in mutant_table.read_table(path, "scope"):
        options = dict(word.split("=", 1) for word in scope.split())
        if "top" not in options:
            raise ValueError("%s: the scope names no top" % line)
        mutants.append({"name": name, "file": source, "edit": edit, "options": options})
    return mutants


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

def copy_sources(root, directory, extra):
    """Copies the RTL without its assertions, which the sign-off mutants leave out."""
    os.makedirs(directory)
    names = []
    for path in sorted(glob.glob(os.path.join(root, "rtl", "*.sv"))) + [os.path.join(root, path) for path in extra]:
        lines = [line for line in open(path) if not ASSERTION.match(line)]
        with open(os.path.join(directory, os.path.basename(path)), "w") as handle:
            handle.writelines(lines)
        names.append(os.path.basename(path))
    package = [name for name in names if name.endswith("_pkg.sv")]
    return package + [name for name in names if name not in package]


def apply_edit(directory, source, edit):
    path = os.path.join(directory, os.path.basename(source))
    before = open(path).read()
    subprocess.run(["sed", "-E", "-i", "-e", edit, path], check=True)
    return open(path).read() != before


def elaborate(directory, files, top, boxes, cuts, log):
    """Reads the scope as one flat module, but for the instances to be cut."""
    script = "; ".join([
        "read_slang --keep-hierarchy --top %s %s %s" % (top, boxes, " ".join(os.path.join(directory, f) for f in files)),
        "hierarchy -top %s" % top,
        "proc",
    ] + ["setattr -mod -set keep_hierarchy 1 *$%s.%s" % (top, instance) for instance in cuts] + [
        "flatten",
        "memory",
        "opt_clean",
        "write_json %s" % os.path.join(directory, "design.json"),
    ])
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise RuntimeError("elaboration failed, see %s" % log)
    return json.load(open(os.path.join(directory, "design.json")))


# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

def width_param(width):
    return format(width, "032b")


def to_cycle_model(design, top, held, cuts, guards, sampled, second):
    """Clock gates become enables, macros and cut instances become ports, held
    inputs become constants. In the second copy, the outputs of a sampled cut
    instance are free but in the cycles that its sample rule names."""
    module = design["modules"][top]
    cells = module["cells"]
    ports = module["ports"]
    names = module["netnames"]
    next_bit = 1 + max([bit for net in names.values() for bit in net["bits"] if isinstance(bit, int)] +
                       [bit for cell in cells.values() for bits in cell["connections"].values()
                        for bit in bits if isinstance(bit, int)])

    # Held inputs
    constant = {}
    for name, value in held.items():
        if name not in ports or ports[name]["direction"] != "input":
            raise RuntimeError("held input %s is not an input of %s" % (name, top))
        bits = ports[name]["bits"]
        for index, bit in enumerate(bits):
            constant[bit] = str((int(value) >> index) & 1)
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            cell["connections"][port] = [constant.get(bit, bit) for bit in bits]

    def new_bits(width):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + width))
        next_bit += width
        return bits

    # Clock gates. The latch passes GATE | SCE while the clock is low, so a
    # register on the gated clock loads exactly when that value is high at the
    # rising edge, as an enable does.
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != CELL_GATE:
            continue
        connection = cell["connections"]
        enable = new_bits(1)
        cells[name + "_enable"] = {
            "hide_name": 0, "type": "$or",
            "parameters": {"A_SIGNED": width_param(0), "B_SIGNED": width_param(0),
                           "A_WIDTH": width_param(1), "B_WIDTH": width_param(1), "Y_WIDTH": width_param(1)},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": connection["GATE"], "B": connection["SCE"], "Y": enable},
        }
        gates[connection["GCLK"][0]] = (connection["CLK"][0], enable[0])
        del cells[name]
    loaded = set()
    for name, cell in list(cells.items()):
        connection = cell.get("connections", {})
        if "CLK" not in connection or connection["CLK"][0] not in gates:
            continue
        if not cell["type"].startswith("$") or "D" not in connection or "Q" not in connection:
            raise RuntimeError("%s (%s) is on a gated clock and is not a register" % (name, cell["type"]))
        clock, enable = gates[connection["CLK"][0]]
        width = len(connection["D"])
        data = new_bits(width)
        cells[name + "_gate"] = {
            "hide_name": 0, "type": "$mux",
            "parameters": {"WIDTH": width_param(width)},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": connection["Q"], "B": connection["D"], "S": [enable], "Y": data},
        }
        connection["D"] = data
        connection["CLK"] = [clock]
        loaded.add(connection["Q"][0])
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "input" and any(bit in gates for bit in bits):
                raise RuntimeError("%s.%s reads a gated clock" % (name, port))

    # Cut instances. Their inputs are compared and their outputs are shared,
    # and a guarded input is compared only while its guard is high.
    for instance in cuts:
        cell = cells.pop(instance, None)
        if cell is None or not cell["type"].endswith("$%s.%s" % (top, instance)):
            raise RuntimeError("no instance %s in %s" % (instance, top))
        label = instance.replace(".", "_")
        connection = cell["connections"]
        for port, bits in connection.items():
            direction = design["modules"][cell["type"]]["ports"][port]["direction"]
            guard = guards.get(instance, {}).pop(port, None)
            if guard:
                if direction != "input" or len(connection.get(guard, [])) != 1:
                    raise RuntimeError("guard %s of %s.%s is not a one-bit input" % (guard, instance, port))
                guarded = new_bits(len(bits))
                cells[label + "_" + port + "_guard"] = {
                    "hide_name": 0, "type": "$and",
                    "parameters": {"A_SIGNED": width_param(0), "B_SIGNED": width_param(0),
                                   "A_WIDTH": width_param(len(bits)), "B_WIDTH": width_param(len(bits)),
                                   "Y_WIDTH": width_param(len(bits))},
                    "attributes": {},
                    "port_directions": {"A": "input", "B": "input", "Y": "output"},
                    "connections": {"A": bits, "B": connection[guard] * len(bits), "Y": guarded},
                }
                bits = guarded
            if direction == "output" and instance in sampled:
                guard, delay = sampled[instance]
                if len(connection.get(guard, [])) != 1 or "clk" not in connection:
                    raise RuntimeError("sample %s of %s is not a one-bit input" % (guard, instance))
                sample = connection[guard]
                for stage in range(int(delay)):
                    delayed = new_bits(1)
                    cells["%s_%s_sample%d" % (label, port, stage)] = {
                        "hide_name": 0, "type": "$dff",
                        "parameters": {"CLK_POLARITY": width_param(1), "WIDTH": width_param(1)},
                        "attributes": {},
                        "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
                        "connections": {"CLK": connection["clk"], "D": sample, "Q": delayed},
                    }
                    sample = delayed
                shared = new_bits(len(bits))
                free = new_bits(len(bits))
                cells[label + "_" + port + "_sample"] = {
                    "hide_name": 0, "type": "$mux",
                    "parameters": {"WIDTH": width_param(len(bits))},
                    "attributes": {},
                    "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                    "connections": {"A": free if second else shared, "B": shared, "S": sample, "Y": bits},
                }
                ports["%s_%s" % (label, port)] = {"direction": "input", "bits": shared}
                ports["%s_%s_free" % (label, port)] = {"direction": "input", "bits": free}
                continue
            ports["%s_%s" % (label, port)] = {
                "direction": "output" if direction == "input" else "input", "bits": bits}
        if guards.get(instance):
            raise RuntimeError("%s has no port %s" % (instance, " ".join(guards[instance])))

    # Macros, the same way
    macros = 0
    for name, cell in list(cells.items()):
        if not MACRO.match(cell["type"]):
            continue
        label = name.replace(".", "_")
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"][port]
            ports["%s_%s" % (label, port)] = {
                "direction": "output" if direction == "input" else "input", "bits": bits}
        del cells[name]
        macros += 1

    for name, cell in cells.items():
        if not cell["type"].startswith("$"):
            raise RuntimeError("instance %s of %s is left in the scope" % (name, cell["type"]))
    return len(gates), len(loaded), macros


# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

def build_miter(directory, reference, mutant, top, log):
    design = {"creator": reference.get("creator", ""), "modules": {
        "reference": reference["modules"][top], "mutant": mutant["modules"][top]}}
    for model in (reference, mutant):
        model["modules"][top]["attributes"].pop("top", None)
    with open(os.path.join(directory, "pair.json"), "w") as handle:
        json.dump(design, handle)
    aiger = os.path.join(directory, "miter.aig")
    script = "; ".join([
        "read_json %s" % os.path.join(directory, "pair.json"),
        "miter -equiv -flatten reference mutant miter",
        "hierarchy -top miter",
        "async2sync",
        "dffunmap",
        "opt -fast -nosdff -nodffe",
        "setundef -zero -undriven",
        "techmap",
        "opt -fast -nosdff -nodffe",
        "setundef -zero -init",
        "dffunmap",
        "aigmap",
        "stat",
        "write_aiger -zinit -map %s.map %s" % (aiger, aiger),
    ])
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-p", script], stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise RuntimeError("miter not built, see %s" % log)
    return aiger


def prove(aiger, engine, seconds, log):
    """Returns (verdict, detail), verdict one of proved, failed, undecided."""
    commands = "read_aiger %s; strash; %s" % (aiger, engine)
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["yosys-abc", "-c", commands], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            return "undecided", "no verdict after %d s" % seconds
    text = open(log, errors="replace").read()
    if status != 0:
        return "undecided", "the prover ended with status %d" % status
    if re.search(r"was asserted in frame \d+|NOT EQUIVALENT|Networks are NOT EQUIVALENT", text):
        frame = re.search(r"asserted in frame (\d+)", text)
        return "failed", "outputs differ" + (" in frame %s" % frame.group(1) if frame else "")
    if re.search(r"^Property proved\.|^Networks are equivalent\.", text, re.M):
        return "proved", "unbounded"
    return "undecided", "no verdict in the log"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seconds", type=int, default=600)
    parser.add_argument("--only", default="")
    arguments = parser.parse_args()

    boxes = os.path.join(arguments.root, "checks", "mutant_proof_boxes.sv")
    mutants = read_table(arguments.table)
    if arguments.only:
        mutants = [mutant for mutant in mutants if mutant["name"] in arguments.only.split(",")]
        if not mutants:
            print("FAIL  no mutant named %s in the table" % arguments.only)
            return 1
    failures = 0
    for mutant in mutants:
        directory = os.path.join(arguments.out, mutant["name"])
        shutil.rmtree(directory, ignore_errors=True)
        os.makedirs(directory)
        start = time.time()
        options = mutant["options"]
        top = options["top"]
        held = dict(item.split(":") for item in options.get("hold", "").split(",") if item)
        engine = options.get("engine", "pdr").replace("+", " ").replace(",", "; ")
        cuts = [item for item in options.get("cut", "").split(",") if item]
        extra = [item for item in options.get("extra", "").split(",") if item]
        sampled = {}
        for item in options.get("sample", "").split(","):
            if item:
                instance, guard, delay = item.split(":")
                sampled[instance] = (guard, delay)
        guards = {}
        for item in options.get("guard", "").split(","):
            if item:
                instance, port, guard = item.split(":")
                guards.setdefault(instance, {})[port] = guard
        try:
            files = copy_sources(arguments.root, os.path.join(directory, "reference"), extra)
            copy_sources(arguments.root, os.path.join(directory, "mutant"), extra)
            if not apply_edit(os.path.join(directory, "mutant"), mutant["file"], mutant["edit"]):
                raise RuntimeError("the edit did not change %s" % mutant["file"])
            reference = elaborate(os.path.join(directory, "reference"), files, top, boxes, cuts,
                                  os.path.join(directory, "reference.log"))
            changed = elaborate(os.path.join(directory, "mutant"), files, top, boxes, cuts,
                                os.path.join(directory, "mutant.log"))
            counts = [to_cycle_model(model, top, held, cuts, {instance: dict(ports) for instance, ports in guards.items()},
                                     sampled, second) for second, model in enumerate((reference, changed))]
            if counts[0] != counts[1]:
                raise RuntimeError("the two copies differ in gates or macros")
            aiger = build_miter(directory, reference, changed, top, os.path.join(directory, "miter.log"))
            verdict, detail = prove(aiger, engine, arguments.seconds, os.path.join(directory, "prove.log"))
        except (RuntimeError, ValueError, subprocess.CalledProcessError) as error:
            verdict, detail = "error", str(error)
        seconds = time.time() - start
        passed = verdict == "proved"
        failures += not passed
        print("%s  %-12s %-9s %s, %.0f s" % ("PASS" if passed else "FAIL", mutant["name"], verdict, detail, seconds))
        sys.stdout.flush()
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
