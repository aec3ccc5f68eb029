# ============================================================================
# handoff_damage.py : copy of a LEF abstract without one pin
# ============================================================================

import os
import re
import sys

source, target, pin = sys.argv[1:4]
text = open(source).read()

block = re.compile(rf"^\s*PIN\s+{re.escape(pin)}\s*$.*?^\s*END\s+{re.escape(pin)}\s*$\n", re.M | re.S)
damaged, count = block.subn("", text)
if count != 1:
    raise SystemExit(f"handoff_damage: pin {pin} found {count} times in {os.path.basename(source)}")

open(target, "w").write(damaged)
print(f"handoff_damage: copy of {os.path.basename(source)} without pin {pin}")
