# ============================================================================
# handoff_damage.py : copy of a LEF abstract without one pin
# ============================================================================

import re
import sys

source, target, pin = sys.argv[1:4]
text = open(source).read()

block = re.compile(rf"^\s*PIN\s+{re.escape(pin)}\s*$.*?^\s*END\s+{re.escape(pin)}\s*$\n", re.M | re.S)
damaged, count = block.subn("", text)
if count != 1:
    raise SystemExit(f"handoff_damage: pin {pin} found {count} times in {source}")

open(target, "w").write(damaged)
print(f"handoff_damage: {target} without pin {pin}")
