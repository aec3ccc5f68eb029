# ============================================================================
# handoff_gds.py : top cell and bounding box of a GDS
# ============================================================================

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])

tops = layout.top_cells()
if len(tops) != 1:
    raise SystemExit(f"handoff_gds: {len(tops)} top cells in {sys.argv[1]}")

box = tops[0].dbbox()
print(f"gds {tops[0].name} {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}")
