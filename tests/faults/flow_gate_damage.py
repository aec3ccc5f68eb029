#!/usr/bin/env python3
# ============================================================================
# flow_gate_damage.py : deliberate bad reports for the flow gate
# ============================================================================

import os
import re
import shutil
import sys

REPORTS = ["route/route.slack.rpt", "route/route.drc.rpt"]

# One router violation in the format of the detailed router's report
VIOLATION = """violation type: Short
	srcs: net_a net_b
	bbox = ( 100.0, 200.0 ) - ( 100.2, 200.4 ) on Layer Metal2
"""


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: flow_gate_damage.py BUILD FACTS OUT")
    build, facts, target = sys.argv[1:]

    for level in ("rrc_tile", "rrc_top"):
        for report in REPORTS:
            source = os.path.join(build, level, report)
            if not os.path.exists(source):
                sys.exit(f"{source} is missing")
            os.makedirs(os.path.dirname(os.path.join(target, level, report)), exist_ok=True)
            shutil.copy(source, os.path.join(target, level, report))
    shutil.copytree(facts, os.path.join(target, "facts"))

    # Hold slack of the tile
    slack = os.path.join(target, "rrc_tile", "route", "route.slack.rpt")
    text, count = re.subn(r"^worst slack min .*$", "worst slack min -0.123", open(slack).read(), flags=re.M)
    if count != 1:
        sys.exit(f"{slack}: no hold slack line")
    open(slack, "w").write(text)

    # Router violation on the top
    with open(os.path.join(target, "rrc_top", "route", "route.drc.rpt"), "a") as drc:
        drc.write(VIOLATION)

    # Unrouted net on the top in functional mode
    fact = os.path.join(target, "facts", "rrc_top.func.rpt")
    text, count = re.subn(r"^unrouted\s+\d+.*$", "unrouted            1  net_damaged", open(fact).read(), flags=re.M)
    if count != 1:
        sys.exit(f"{fact}: no unrouted line")
    open(fact, "w").write(text)

    print(f"{target}: tile hold slack -0.123 ns, one router violation and one unrouted net on the top")


if __name__ == "__main__":
    main()
