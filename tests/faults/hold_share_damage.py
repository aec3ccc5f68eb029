#!/usr/bin/env python3
# ============================================================================
# hold_share_damage.py : deliberate bad input for the hold-buffer share
# ============================================================================

import argparse
import pathlib
import re
import sys

# Buffers are renamed as hold repair names its own until they make 3% of the
# level's standard-cell area. Counted over the area with the SRAMs that is
# still under the 2% limit, so only a share without macros fails.
TARGET_SHARE = 0.03
FIRST_NAME   = 900000

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+([A-Za-z_][A-Za-z0-9_]*)\s*\(", re.M)
ANY_CELL = re.compile(r"^\s*(\S+)\s+(\S+)\s*\(", re.M)
NET_USE  = re.compile(r"\.\w+\(\s*([A-Za-z_][A-Za-z0-9_]*)")


def cell_areas(liberty):
    areas = {}
    cell = None
    for line in open(liberty):
        found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
        if found and cell and cell not in areas:
            areas[cell] = float(found.group(1))
    if not areas:
        sys.exit(f"{liberty}: no cell areas read")
    return areas


def latest_stage(level_dir):
    for stage in ("eco", "route"):
        netlist = level_dir / stage / f"{stage}.v"
        spef = level_dir / stage / f"{stage}.spef"
        if netlist.exists() and spef.exists():
            return stage, netlist, spef
    sys.exit(f"{level_dir}: no routed netlist with parasitics")


def main():
    parser = argparse.ArgumentParser(description="Renames buffers of a routed level as hold buffers.")
    parser.add_argument("level_dir", type=pathlib.Path)
    parser.add_argument("liberty", help="standard-cell Liberty file")
    parser.add_argument("out_dir", type=pathlib.Path)
    arguments = parser.parse_args()

    areas = cell_areas(arguments.liberty)
    stage, netlist_path, spef_path = latest_stage(arguments.level_dir)
    netlist = netlist_path.read_text()

    # Own standard-cell area and present hold buffers
    total = 0.0
    hold = 0.0
    for master, name in ANY_CELL.findall(netlist):
        if master not in areas or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        total += areas[master]
        if re.fullmatch(r"hold\d+", name):
            hold += areas[master]
    if total == 0.0:
        sys.exit(f"{netlist_path}: no standard cells found")

    # Buffers whose name is no net's name, so the parasitics keep every net
    nets = set(NET_USE.findall(netlist))
    renames = {}
    for master, name in INSTANCE.findall(netlist):
        if hold >= TARGET_SHARE * total:
            break
        if not master.startswith("sg13g2_buf_") or name in nets or name.startswith("hold"):
            continue
        renames[name] = f"hold{FIRST_NAME + len(renames)}"
        hold += areas[master]
    if hold < TARGET_SHARE * total:
        sys.exit(f"{netlist_path}: too few buffers to reach {100 * TARGET_SHARE:.0f}%")

    def renamed(match):
        name = match.group(2)
        start, end = match.span(2)
        text = match.group(0)
        offset = match.start(0)
        return text[:start - offset] + renames.get(name, name) + text[end - offset:]

    damaged = INSTANCE.sub(renamed, netlist)
    spef = spef_path.read_text()
    spef, mapped = re.subn(r"^(\*\d+ )(\S+)$",
                           lambda match: match.group(1) + renames.get(match.group(2), match.group(2)),
                           spef, flags=re.M)
    if not mapped:
        sys.exit(f"{spef_path}: no name map")

    target = arguments.out_dir / stage
    target.mkdir(parents=True, exist_ok=True)
    (target / netlist_path.name).write_text(damaged)
    (target / spef_path.name).write_text(spef)
    print(f"{target}: {len(renames)} buffers renamed, hold buffers {100 * hold / total:.2f}% "
          f"of {total:.0f} um2 of standard cells")


if __name__ == "__main__":
    main()
