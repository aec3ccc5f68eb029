#!/usr/bin/env python3
# ============================================================================
# flow_gate.py : routed levels against the flow's pass criteria
# ============================================================================

import argparse
import fnmatch
import os
import re

FACTS = ["unconstrained", "unclocked", "unmatched", "macros", "supply", "unrouted"]


class Gate:
    def __init__(self, pending):
        self.pending = pending
        self.used = set()
        self.passed = 0
        self.failed = 0
        self.open = 0

    def reason(self, key):
        for pattern, reason in self.pending.items():
            if fnmatch.fnmatchcase(key, pattern):
                self.used.add(pattern)
                return reason
        return None

    def result(self, key, ok, detail):
        if ok:
            self.passed += 1
            print(f"pass  {key:24s} {detail}")
            return
        reason = self.reason(key)
        if reason is None:
            self.failed += 1
            print(f"FAIL  {key:24s} {detail}")
        else:
            self.passed += 1
            self.open += 1
            print(f"open  {key:24s} {detail} (pending: {reason})")


def read_pending(path):
    rows = {}
    if not path or not os.path.exists(path):
        return rows
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        # Rows of the sign-off command are left to it. A bare * there would
        # otherwise open every item of the gate.
        if not key.startswith("flow-"):
            continue
        rows[key] = reason.strip()
    return rows


def read_slack(path):
    slack = {}
    for line in open(path):
        match = re.match(r"worst slack (max|min)\s+(\S+)", line)
        if match:
            slack[match.group(1)] = float(match.group(2))
    return slack


def read_facts(paths):
    """Each fact's count summed over the modes, with the detail of the modes that count."""
    counts = {}
    failing = {}
    quiet = {}
    for mode, path in paths:
        for line in open(path):
            match = re.match(r"(\w+)\s+(\d+)\s*(.*)", line)
            if not match:
                continue
            name, count, detail = match.group(1), int(match.group(2)), match.group(3).strip()
            counts[name] = counts.get(name, 0) + count
            if count:
                failing.setdefault(name, []).append(f"in {mode}: {detail}")
            else:
                quiet.setdefault(name, detail)
    return {name: (counts[name], "; ".join(failing.get(name, [])) or quiet.get(name, "")) for name in counts}


def check_level(gate, short, level_dir, facts_dir, modes):
    prefix = f"flow-{short}"

    # Paths are given from the build folder that holds the level
    def shown(path):
        return os.path.relpath(path, os.path.dirname(os.path.abspath(level_dir)))

    # The last routed stage: the slew repair where the level has one
    stage = "eco" if os.path.exists(os.path.join(level_dir, "eco", "eco.slack.rpt")) else "route"
    route = os.path.join(level_dir, stage)

    # Slack after detailed routing
    slack_file = os.path.join(route, f"{stage}.slack.rpt")
    try:
        slack = read_slack(slack_file)
    except OSError:
        slack = {}
    for key, side in (("setup", "max"), ("hold", "min")):
        if side not in slack:
            gate.result(f"{prefix}-{key}", False, f"no {key} slack in {shown(slack_file)}")
        else:
            gate.result(f"{prefix}-{key}", slack[side] >= 0, f"worst slack {slack[side]:.3f} ns")

    # Router violations
    drc_file = os.path.join(route, f"{stage}.drc.rpt")
    if not os.path.exists(drc_file):
        gate.result(f"{prefix}-drc", False, f"{shown(drc_file)} is missing")
    else:
        violations = sum(1 for line in open(drc_file) if line.startswith("violation type"))
        gate.result(f"{prefix}-drc", violations == 0, f"{violations} router violations")

    # Facts of the routed layout in each mode
    paths = [(mode, os.path.join(facts_dir, f"{os.path.basename(level_dir)}.{mode}.rpt")) for mode in modes]
    missing = [path for _, path in paths if not os.path.exists(path)]
    if missing:
        for name in FACTS:
            gate.result(f"{prefix}-{name}", False, f"{' '.join(shown(path) for path in missing)} is missing")
        return
    facts = read_facts(paths)
    for name in FACTS:
        if name not in facts:
            gate.result(f"{prefix}-{name}", False, "not reported")
            continue
        count, detail = facts[name]
        gate.result(f"{prefix}-{name}", count == 0, f"{count} {detail}" if count else detail or "none")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", help="SHORT=LEVEL_DIR, such as top=build/rrc_top")
    parser.add_argument("--facts", required=True, help="folder of the layout fact reports")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--pending", default="tb/pending")
    options = parser.parse_args()

    gate = Gate(read_pending(options.pending))
    shorts = []
    for level in options.levels:
        short, _, level_dir = level.partition("=")
        shorts.append(short)
        check_level(gate, short, level_dir, options.facts, options.modes.split())

    # A row of the gate's own keys under which nothing failed must go
    for pattern in gate.pending:
        ours = any(pattern.startswith(f"flow-{short}-") for short in shorts)
        if ours and pattern not in gate.used:
            gate.failed += 1
            print(f"FAIL  {pattern:24s} pending row covers no failing item and must be removed")

    if gate.open:
        print(f"info  {gate.open} items open on the pending list")
    print(f"{gate.passed} passed, {gate.failed} failed")
    raise SystemExit(1 if gate.failed else 0)


if __name__ == "__main__":
    main()
