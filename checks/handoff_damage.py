# ============================================================================
# handoff_damage.py : damaged copy of a LEF abstract
# ============================================================================

import argparse
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
damage = parser.add_mutually_exclusive_group(required=True)
damage.add_argument("--pin", help="pin whose block is removed")
damage.add_argument("--strip-antennas", action="store_true", help="remove every antenna statement")
arguments = parser.parse_args()

text = open(arguments.source).read()
name = os.path.basename(arguments.source)

if arguments.pin:
    pin = re.escape(arguments.pin)
    block = re.compile(rf"^\s*PIN\s+{pin}\s*$.*?^\s*END\s+{pin}\s*$\n", re.M | re.S)
    damaged, count = block.subn("", text)
    if count != 1:
        raise SystemExit(f"handoff_damage: pin {arguments.pin} found {count} times in {name}")
    print(f"handoff_damage: copy of {name} without pin {arguments.pin}")
else:
    damaged, count = re.subn(r"^\s*ANTENNA\w*\s[^;]*;\s*\n", "", text, flags=re.M)
    if count == 0:
        raise SystemExit(f"handoff_damage: {name} holds no antenna statement")
    print(f"handoff_damage: copy of {name} without its {count} antenna statements")

open(arguments.target, "w").write(damaged)
