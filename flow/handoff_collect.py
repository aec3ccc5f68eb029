# ============================================================================
# handoff_collect.py : gather the hand-off views and write their manifest
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True)
parser.add_argument("--handoff", required=True)
parser.add_argument("--root", required=True)
parser.add_argument("--release", required=True)
parser.add_argument("--top-from", required=True)
parser.add_argument("--tile", required=True, help="folder of the tile level in the build")
parser.add_argument("--tile-from", required=True)
parser.add_argument("--top-layout", required=True, help="level folder of the top's GDS")
parser.add_argument("--top-synth", required=True, help="folder of the top's synthesized netlist")
parser.add_argument("--rules", required=True)
arguments = parser.parse_args()

top_stage = arguments.top_from
tile_stage = arguments.tile_from
top = f"rrc_top/{top_stage}"
tile = f"{arguments.tile}/{tile_stage}"
abstract = f"{arguments.tile}/abstract"
corners = "slow typ fast"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Each view as (view, file, corner, copies, source). A view with copies is
# the concatenation of those build files. The others were written by the
# sessions of the hand-off target from the named source, the top's timing
# with the tile views of the release.
top_views = f"{top} + {abstract}"
views = [
    ("top layout",          "rrc_top.gds",        "-",     [f"{arguments.top_layout}/final/final.gds"], None),
    ("top abstract",        "rrc_top.lef",        "-",     [], top),
    ("top timing",          "rrc_top_slow.lib",   "slow",  [], top_views),
    ("top timing",          "rrc_top_typ.lib",    "typ",   [], top_views),
    ("top timing",          "rrc_top_fast.lib",   "fast",  [], top_views),
    ("top netlist, final",  "rrc_top_final.v",    "-",     [f"{tile}/{tile_stage}.v", f"{top}/{top_stage}.v"], None),
    ("top netlist, synth",  "rrc_top_synth.v",    "-",
     [f"{arguments.tile}/synth/netlist.v", f"{arguments.top_synth}/netlist.v"], None),
    ("top parasitics",      "rrc_top.spef",       corners, [f"{top}/{top_stage}.spef"], None),
    ("top constraints",     "rrc_top_func.sdc",   "-",     [], "constraints/rrc_top.sdc, MODE=func"),
    ("top constraints",     "rrc_top_shift.sdc",  "-",     [], "constraints/rrc_top.sdc, MODE=shift"),
    ("tile abstract",       "rrc_tile.lef",       "-",     [f"{abstract}/rrc_tile.lef"], None),
    ("tile timing",         "rrc_tile_slow.lib",  "slow",  [f"{abstract}/rrc_tile_slow.lib"], None),
    ("tile timing",         "rrc_tile_typ.lib",   "typ",   [f"{abstract}/rrc_tile_typ.lib"], None),
    ("tile timing",         "rrc_tile_fast.lib",  "fast",  [f"{abstract}/rrc_tile_fast.lib"], None),
    ("tile netlist, final", "rrc_tile_final.v",   "-",     [f"{tile}/{tile_stage}.v"], None),
    ("tile netlist, synth", "rrc_tile_synth.v",   "-",     [f"{arguments.tile}/synth/netlist.v"], None),
    ("tile parasitics",     "rrc_tile.spef",      corners, [f"{tile}/{tile_stage}.spef"], None),
    ("tile constraints",    "rrc_tile_func.sdc",  "-",     [], "constraints/rrc_tile.sdc, MODE=func"),
    ("tile constraints",    "rrc_tile_shift.sdc", "-",     [], "constraints/rrc_tile.sdc, MODE=shift"),
]

for view, name, corner, copies, source in views:
    target = os.path.join(arguments.handoff, name)
    if copies:
        with open(target, "wb") as output:
            for part in copies:
                with open(os.path.join(arguments.build, part), "rb") as data:
                    shutil.copyfileobj(data, output)
    if not os.path.isfile(target) or os.path.getsize(target) == 0:
        raise SystemExit(f"handoff: {name} was not written")

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

# A sign-off run writes its figures into runs/ before it builds the views,
# and no view is made from a run record, so changes there leave the commit
# clean. Any other changed tracked file marks it dirty.
commit = subprocess.run(
    ["git", "-C", arguments.root, "describe", "--always", "--abbrev=12"],
    capture_output=True, text=True, check=True).stdout.strip()
changed = subprocess.run(
    ["git", "-C", arguments.root, "status", "--porcelain", "--untracked-files=no", "--", ".", ":(exclude)runs"],
    capture_output=True, text=True, check=True).stdout.split("\n")
changed = [line[3:] for line in changed if line.strip()]
if changed:
    commit += "-dirty"

instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}

# Fill cells stand in the routed netlists but are not counted
filler = re.compile(r"_(fill|decap)_")


def cell_counts(path):
    counts = {}
    module = None
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if words[:1] == ["module"]:
                module = re.split(r"[\s(]", line.strip()[7:], maxsplit=1)[0]
                counts[module] = 0
                continue
            match = instance.match(line)
            if module and match and match.group(1) not in keywords and not filler.search(match.group(1)):
                counts[module] += 1
    return counts


def size(name):
    path = os.path.join(arguments.handoff, name)
    if name.endswith(".v"):
        counts = cell_counts(path)
        return ", ".join(f"{module} {count:,} cells" for module, count in counts.items())
    return f"{os.path.getsize(path):,} bytes"


# A stage is named with the start of its input hash, which tells apart two
# builds of one commit
def stage(path):
    parts = path.split("/")
    stamp = os.path.join(arguments.build, *parts[:2], "inputs.sha256")
    if not parts[0].startswith(("rrc_top", "rrc_tile")) or not os.path.isfile(stamp):
        return path
    return f"{path} ({open(stamp).read().strip()[:8]})"


rows = [("view", "file", "source", "commit", "corner", "size")]
for view, name, corner, copies, source in views:
    label = " + ".join(stage(path) for path in (source.split(" + ") if source else copies))
    rows.append((view, name, label, commit, corner, size(name)))

widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
with open(os.path.join(arguments.handoff, "MANIFEST"), "w") as manifest:
    manifest.write(f"Boirota-RRC release {arguments.release}, hand-off views of commit {commit}\n\n")
    for row in rows:
        manifest.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
    manifest.write(
        f"\nThe kit has one extraction rule set ({os.path.basename(arguments.rules)}), so each level\n"
        "has one SPEF, extracted at its nominal values, which serves the slow, typical and\n"
        "fast corners alike.\n")
    if changed:
        manifest.write(f"\nChanged against the commit: {', '.join(changed)}.\n")

folder = os.path.relpath(os.path.abspath(arguments.handoff), os.path.abspath(arguments.build))
print(f"handoff: release {arguments.release}, {len(views)} views in {folder}, commit {commit}")
