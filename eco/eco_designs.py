#!/usr/bin/env python3
# ============================================================================
# eco_designs.py : design descriptions of the release 1.1 sources
# ============================================================================

import argparse
import copy
import json
import os

# Error limit of the crossed benches, above any case's pixel count
CROSS_MAX_ERRORS = 1000000


def main():
    parser = argparse.ArgumentParser(description="Write the design descriptions of the ECO's sources.")
    parser.add_argument("--root", required=True)
    parser.add_argument("--src", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    root = os.path.abspath(arguments.root)
    source = os.path.abspath(arguments.src)

    # Paths under the project stay relative, since the sign-off runs from there
    def place(path):
        full = os.path.join(source, path)
        if full.startswith(root + os.sep):
            return os.path.relpath(full, root)
        return full

    def patched(names):
        return [place(name) for name in names]

    cases = place("tests/cases")

    def bench(design, rtl_patched, bench_patched, extra=()):
        result = copy.deepcopy(design)
        if rtl_patched:
            result["files"] = patched(design["files"])
        if bench_patched:
            result["model"] = place(design["model"])
        files = []
        for name in design["bench"]["files"]:
            if name.startswith("tb/"):
                files.append(place(name) if bench_patched else name)
            else:
                files.append(place(name) if rtl_patched else name)
        result["bench"]["files"] = files
        plusargs = design["bench"]["plusargs"]
        if bench_patched:
            result["bench"]["data"] = [cases]
            plusargs = ["%s +cases=%s" % (entry, cases) for entry in plusargs]
        result["bench"]["plusargs"] = [" ".join([entry] + list(extra)) for entry in plusargs]
        return result

    with open(os.path.join(root, "design.json")) as handle:
        top = json.load(handle)
    with open(os.path.join(root, "designs", "rrc_tile.json")) as handle:
        tile = json.load(handle)

    # Crossed benches keep counting past the usual error limit
    limit = "+max_errors=%d" % CROSS_MAX_ERRORS
    designs = {
        "rrc_top": bench(top, True, True),
        "rrc_tile": bench(tile, True, True),
        "cross_rtl10": bench(top, False, True, [limit]),
        "cross_bench10": bench(top, True, False, [limit]),
    }

    os.makedirs(arguments.out, exist_ok=True)
    for name, design in designs.items():
        with open(os.path.join(arguments.out, name + ".json"), "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")


if __name__ == "__main__":
    main()
