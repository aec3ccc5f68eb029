#!/usr/bin/env python3
# ============================================================================
# update_bound.py : proof that no gain-table update meets a read of its region
# ============================================================================
#
# The macro, rrc_top, is read from the RTL, flattened and cut. Each cut only
# frees values, so what is proved of the cut model holds for the macro:
#   - the reference input, the renderer and the coverage reader are cut out,
#     and their outputs are free inputs in every cycle;
#   - every memory macro is cut out, and its read data is free;
#   - the solver's keep decision, which rests on the fit sums' data, is free;
#   - clock gates become the enables of their registers.
# Nets that the proof reads are brought out as ports named probe_*, and the
# proof itself, with the stream rules, stands in checks/update_bound.sv. The
# solver proves it by k-induction at the depth given.
#
# With --mutant, a second gain table with the given edit stands beside the
# first in the window. It is fed the same inputs and the same macro read
# data, and the proof also asks that its outputs and macro pins equal the
# first table's in every cycle.

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mutant_proofs  # noqa: E402

TOP        = "rrc_top"
MODEL      = "rrc_top_model"
PROOF      = "rrc_update_bound"
CUTS       = ["u_ref_in", "u_render", "u_cov_read"]
HELD       = {"scan_en": "0", "scan_in": "0"}
FREE       = ["u_fit_solve.keep"]
CONCURRENT = re.compile(r"\n[ \t]*[a-z_]+[ \t]*:[ \t]*assert property \((?:.|\n)*?\);[ \t]*\n")

PROBES = {
    "reset_n":        "reset_n",
    "frame_active":   "u_cam_in.frame_active",
    "column":         "u_cam_in.column",
    "camera_accept":  "u_cam_in.camera_accept",
    "camera_start":   "u_window.camera_start",
    "camera_primed":  "u_window.camera_primed",
    "prime_count":    "u_window.prime_count",
    "rows_left":      "u_cam_in.rows_left",
    "credit":         "u_window.credit",
    "outstanding":    "u_window.outstanding",
    "pop":            "u_window.pop",
    "head":           "u_window.head",
    "delay_valid":    "u_window.delay_valid",
    "read_index":     "u_window.u_queue.read_index",
    "enter_index":    "u_window.u_queue.enter_index",
    "write_index":    "u_window.u_queue.write_index",
    "fill":           "u_window.u_queue.fill",
    "step0":          "u_window.u_queue.slot[0].step",
    "step1":          "u_window.u_queue.slot[1].step",
    "step2":          "u_window.u_queue.slot[2].step",
    "step3":          "u_window.u_queue.slot[3].step",
    "step4":          "u_window.u_queue.slot[4].step",
    "step5":          "u_window.u_queue.slot[5].step",
    "pass_run":       "u_window.u_sequencer.pass_run",
    "pass_word":      "u_window.u_sequencer.pass_word",
    "pass_windows":   "u_window.u_sequencer.pass_windows",
    "pass_low":       "u_window.u_sequencer.pass_low",
    "pass_toggle":    "u_window.pass_toggle",
    "pass_now":       "u_window.pass_now",
    "pass_before":    "u_window.pass_before",
    "pass_rows_left": "u_window.u_sequencer.rows_left",
    "current_valid":  "u_window.u_sequencer.current_valid",
    "current_camera": "u_window.u_sequencer.current_camera",
    "current_height": "u_window.u_sequencer.current_height",
    "next_valid":     "u_window.u_sequencer.next_valid",
    "next_height":    "u_window.u_sequencer.next_height",
    "beat_count":     "u_fit_sums.beat_count",
    "hold_valid":     "u_fit_solve.hold_valid",
    "hold_region":    "u_fit_solve.hold_region",
    "gain_busy":      "u_fit_solve.gain_busy",
    "fit_region":     "u_fit_solve.fit_region",
    "offset_busy":    "u_fit_solve.offset_busy",
    "offset_region":  "u_fit_solve.offset_region",
    "update_valid":   "u_window.u_gain_table.update_valid",
    "update_region":  "u_window.u_gain_table.update_region",
    "read_enable":    "u_window.u_gain_table.read_enable",
    "read_region":    "u_window.u_gain_table.read_region",
}

TABLE  = "u_window_u_gain_table_"
MUTANT = "u_window_u_gain_table_mutant_"


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

def copy_sources(sources, directory, mutant_edit):
    files = mutant_proofs.copy_sources(sources, directory, [])
    for name in files:
        path = os.path.join(directory, name)
        text = open(path).read()
        open(path, "w").write(CONCURRENT.sub("\n", text))
    if mutant_edit is None:
        return files

    # The mutant table, its own module beside the first and fed the same
    text = open(os.path.join(directory, "rrc_gain_table.sv")).read()
    with open(os.path.join(directory, "rrc_gain_table_mutant.sv"), "w") as handle:
        handle.write(text.replace("module rrc_gain_table", "module rrc_gain_table_mutant", 1))
    if not mutant_proofs.apply_edit(directory, "rrc_gain_table_mutant.sv", mutant_edit):
        raise RuntimeError("the edit did not change rrc_gain_table.sv")
    path = os.path.join(directory, "rrc_window.sv")
    text = open(path).read()
    block = re.search(r"\n  rrc_gain_table u_gain_table \((?:.|\n)*?\n  \);\n", text)
    if not block:
        raise RuntimeError("no gain table instance in rrc_window.sv")
    copy = block.group(0).replace("rrc_gain_table u_gain_table", "rrc_gain_table_mutant u_gain_table_mutant")
    copy = re.sub(r"\.gain\s*\(table_gain\)", ".gain        (mutant_gain)", copy)
    copy = re.sub(r"\.offset\s*\(table_offset\)", ".offset      (mutant_offset)", copy)
    if "mutant_gain" not in copy or "mutant_offset" not in copy:
        raise RuntimeError("the gain table's outputs were not found")
    copy = "\n  (* keep *) logic [GAIN_W-1:0]   mutant_gain;\n  (* keep *) logic [OFFSET_W-1:0] mutant_offset;\n" + copy
    open(path, "w").write(text[:block.end()] + copy + text[block.end():])
    return files + ["rrc_gain_table_mutant.sv"]


# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = module["netnames"]
        used = [bit for net in self.names.values() for bit in net["bits"] if isinstance(bit, int)]
        used += [bit for cell in self.cells.values() for bits in cell["connections"].values()
                 for bit in bits if isinstance(bit, int)]
        self.next_bit = 1 + max(used)
        self.count = 0

    def bits(self, name):
        if name not in self.names:
            raise RuntimeError("no net %s in the model" % name)
        return list(self.names[name]["bits"])

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit - 1

    def free(self, name):
        """The net's drivers get new outputs, and the net becomes an input."""
        bits = self.bits(name)
        driven = 0
        for cell in self.cells.values():
            for port, connected in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) != "output":
                    continue
                driven += sum(bit in bits for bit in connected)
                cell["connections"][port] = [self.new_bit() if bit in bits else bit for bit in connected]
        if driven != len(bits):
            raise RuntimeError("net %s has %d of %d bits driven by cells" % (name, driven, len(bits)))
        self.ports["free_" + name.replace(".", "_")] = {"direction": "input", "bits": bits}

    def replace(self, old, new):
        """Every cell input on the bits old reads the bits new instead."""
        mapping = dict(zip(old, new))
        for cell in self.cells.values():
            for port, connected in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "input":
                    cell["connections"][port] = [mapping.get(bit, bit) for bit in connected]

    def probe(self, port, name):
        self.ports["probe_" + port] = {"direction": "output", "bits": self.bits(name)}


def pair_tables(netlist):
    """The mutant table reads the first table's macro data, and both tables'
    outputs, macro pins and registers become probes. Returns the numbers of
    pin and register bits compared."""
    ports = netlist.ports
    first = {name[len(TABLE):]: port for name, port in ports.items()
             if name.startswith(TABLE) and not name.startswith(MUTANT)}
    second = {name[len(MUTANT):]: port for name, port in ports.items() if name.startswith(MUTANT)}
    if not first or set(first) != set(second):
        raise RuntimeError("the two tables' macro pins differ: %s against %s" % (sorted(first), sorted(second)))
    reference, mutant = [], []
    for pin in sorted(first):
        if first[pin]["direction"] == "input":
            netlist.replace(second[pin]["bits"], first[pin]["bits"])
            del ports[MUTANT + pin]
        else:
            reference += first[pin]["bits"]
            mutant += second[pin]["bits"]
    for name, other in (("u_window.table_gain", "u_window.mutant_gain"), ("u_window.table_offset", "u_window.mutant_offset")):
        reference += netlist.bits(name)
        mutant += netlist.bits(other)
    ports["probe_table_reference"] = {"direction": "output", "bits": reference}
    ports["probe_table_mutant"] = {"direction": "output", "bits": mutant}

    # Registers of the two tables, paired by name
    stored = set(bit for cell in netlist.cells.values() if cell["type"] in ("$dff", "$adff", "$aldff", "$dffe", "$adffe")
                 for bit in cell["connections"].get("Q", []))
    first, second = "u_window.u_gain_table.", "u_window.u_gain_table_mutant."
    state_reference, state_mutant = [], []
    for name in sorted(netlist.names):
        bits = netlist.names[name]["bits"]
        if not name.startswith(first) or not bits or not all(bit in stored for bit in bits):
            continue
        other = second + name[len(first):]
        if other not in netlist.names or len(netlist.names[other]["bits"]) != len(bits):
            raise RuntimeError("register %s has no twin in the mutant table" % name)
        state_reference += bits
        state_mutant += netlist.names[other]["bits"]
    if not state_reference:
        raise RuntimeError("no registers found in the gain table")
    ports["probe_state_reference"] = {"direction": "output", "bits": state_reference}
    ports["probe_state_mutant"] = {"direction": "output", "bits": state_mutant}
    return len(reference), len(state_reference)


# ----------------------------------------------------------------------------
# Model and proof
# ----------------------------------------------------------------------------

def build_model(root, origin, directory, mutant_edit):
    if not os.path.isfile(os.path.join(origin, "rtl", "rrc_top.sv")):
        raise RuntimeError("no rrc_top.sv in %s" % os.path.join(origin, "rtl"))
    sources = os.path.join(directory, "sources")
    files = copy_sources(origin, sources, mutant_edit)
    boxes = os.path.join(root, "checks", "mutant_proof_boxes.sv")
    design = mutant_proofs.elaborate(sources, files, TOP, boxes, CUTS, os.path.join(directory, "elaborate.log"))
    mutant_proofs.to_cycle_model(design, TOP, HELD, CUTS, {}, {}, False)
    module = design["modules"][TOP]
    netlist = Netlist(module)
    for name in FREE:
        netlist.free(name)
    for port, name in PROBES.items():
        netlist.probe(port, name)
    compared = pair_tables(netlist) if mutant_edit is not None else (0, 0)
    module["attributes"].pop("top", None)
    path = os.path.join(directory, "model.json")
    with open(path, "w") as handle:
        json.dump({"creator": design.get("creator", ""), "modules": {MODEL: module}}, handle)
    return path, compared


def write_job(directory, model, proof, depth, defines):
    job = os.path.abspath(os.path.join(directory, "proof.sby"))
    with open(job, "w") as handle:
        handle.write("\n".join([
            "[options]",
            "mode prove",
            "depth %d" % depth,
            "",
            "[engines]",
            "smtbmc yices",
            "",
            "[script]",
            "read_json %s" % os.path.basename(model),
            "read_verilog -formal -sv %s %s" % (" ".join("-D%s" % name for name in defines), os.path.basename(proof)),
            "prep -top %s" % PROOF,
            "flatten",
            "setundef -undriven -anyseq",
            "",
            "[files]",
            os.path.abspath(model),
            os.path.abspath(proof),
            "",
        ]))
    return job


def run_job(job, seconds, log):
    """Returns (verdict, detail), verdict one of proved, failed, unproved, undecided."""
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["sby", "-f", job], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=seconds, cwd=os.path.dirname(job)).returncode
        except subprocess.TimeoutExpired:
            return "undecided", "no verdict after %d s" % seconds
    text = open(log, errors="replace").read()
    design = os.path.join(os.path.dirname(job), "proof", "model", "design.log")
    if not os.path.exists(design):
        return "error", "the proof's model was not read, see %s" % log
    resized = re.findall(r"Resizing cell port \S+\.(\S+) from", open(design, errors="replace").read())
    if resized:
        return "error", "probe widths differ from the proof's: %s" % ", ".join(sorted(set(resized)))
    failed = ", ".join(sorted(set(re.findall(r"failed assertion %s\.(\w+)" % PROOF, text)))) or "no assertion named"
    base = re.search(r"Status returned by engine for basecase: (\w+)", text)
    step = re.search(r"Status returned by engine for induction: (\w+)", text)
    if status == 0 and re.search(r"DONE \(PASS, rc=0\)", text) and base and base.group(1) == "pass" \
            and step and step.group(1) == "pass":
        return "proved", "unbounded, k-induction"
    if base and base.group(1) == "FAIL":
        return "failed", "counterexample from reset at %s" % failed
    if step and step.group(1) == "FAIL":
        return "unproved", "the induction step fails at %s" % failed
    return "undecided", "no verdict in the log (status %d)" % status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--sources", default=None, help="folder whose rtl/ is read, the root by default")
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", default="update_bound")
    parser.add_argument("--seconds", type=int, default=1200)
    parser.add_argument("--depth", type=int, default=20)
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--mutant", default=None, help="sed edit of the second gain table")
    arguments = parser.parse_args()

    directory = os.path.join(arguments.out, arguments.name)
    shutil.rmtree(directory, ignore_errors=True)
    os.makedirs(directory)
    start = time.time()
    try:
        model, compared = build_model(arguments.root, arguments.sources or arguments.root, directory,
                                      arguments.mutant)
        defines = list(arguments.define)
        if arguments.mutant is not None:
            defines += ["MUTANT", "TABLE_BITS=%d" % compared[0], "STATE_BITS=%d" % compared[1]]
        job = write_job(directory, model, os.path.join(arguments.root, "checks", "update_bound.sv"),
                        arguments.depth, defines)
        verdict, detail = run_job(job, arguments.seconds, os.path.join(directory, "proof.log"))
        if arguments.mutant is not None:
            detail += ", %d pin and %d register bits of the tables compared" % compared
    except (RuntimeError, ValueError, subprocess.CalledProcessError) as error:
        verdict, detail = "error", str(error)
    passed = verdict == "proved"
    print("%s  %-14s %-10s %s, %.0f s" % ("PASS" if passed else "FAIL", arguments.name, verdict, detail, time.time() - start))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
