#!/usr/bin/env python3
# ============================================================================
# table_lookahead.py : proof of the gain table's read look-ahead
# ============================================================================
#
# The gain table is read alone from the RTL with every input free. Its clock
# gates become the enables of their registers, and the macro is cut out, so
# its read data is free too. Nets that the proof reads are brought out as
# ports named probe_*, and the properties stand in checks/table_lookahead.sv.
# The solver proves them by k-induction at the depth given.

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mutant_proofs  # noqa: E402
import update_bound  # noqa: E402

TOP    = "rrc_gain_table"
SOURCE = "rrc_gain_table.sv"
MODEL  = "rrc_gain_table_model"
PROOF  = "rrc_table_lookahead"
HELD   = {"scan_en": "0"}
PROBES = ["table_read", "data_initial", "ahead_flag", "ahead_region", "initial_flag"]

# The update bound's job writer and verdict reader take the proof's top
# module from this name, so it is set before either is called.
update_bound.PROOF = PROOF


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

def build_model(root, origin, directory, edit):
    if not os.path.isfile(os.path.join(origin, "rtl", SOURCE)):
        raise RuntimeError("no %s in %s" % (SOURCE, os.path.join(origin, "rtl")))
    sources = os.path.join(directory, "sources")
    files = update_bound.copy_sources(origin, sources, None)
    if edit is not None and not mutant_proofs.apply_edit(sources, SOURCE, edit):
        raise RuntimeError("the edit did not change %s" % SOURCE)

    boxes = os.path.join(root, "checks", "mutant_proof_boxes.sv")
    design = mutant_proofs.elaborate(sources, files, TOP, boxes, [], os.path.join(directory, "elaborate.log"))
    gates, loaded, macros = mutant_proofs.to_cycle_model(design, TOP, HELD, [], {}, {}, False)
    if macros != 1:
        raise RuntimeError("the gain table holds %d macros, not one" % macros)

    module = design["modules"][TOP]
    netlist = update_bound.Netlist(module)
    for name in PROBES:
        netlist.probe(name, name)
    module["attributes"].pop("top", None)
    path = os.path.join(directory, "model.json")
    with open(path, "w") as handle:
        json.dump({"creator": design.get("creator", ""), "modules": {MODEL: module}}, handle)
    return path, gates, loaded


# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--sources", default=None, help="folder whose rtl/ is read, the root by default")
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", default="table_lookahead")
    parser.add_argument("--seconds", type=int, default=600)
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--edit", default=None, help="sed edit of the gain table's copy")
    arguments = parser.parse_args()

    directory = os.path.join(arguments.out, arguments.name)
    shutil.rmtree(directory, ignore_errors=True)
    os.makedirs(directory)
    start = time.time()
    try:
        model, gates, loaded = build_model(arguments.root, arguments.sources or arguments.root, directory,
                                           arguments.edit)
        job = update_bound.write_job(directory, model, os.path.join(arguments.root, "checks", "table_lookahead.sv"),
                                     arguments.depth, [])
        verdict, detail = update_bound.run_job(job, arguments.seconds, os.path.join(directory, "proof.log"))
        detail += ", %d clock gates, %d gated registers" % (gates, loaded)
    except (RuntimeError, ValueError, subprocess.CalledProcessError) as error:
        verdict, detail = "error", str(error)
    passed = verdict == "proved"
    print("%s  %-14s %-10s %s, %.0f s" % ("PASS" if passed else "FAIL", arguments.name, verdict, detail, time.time() - start))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
