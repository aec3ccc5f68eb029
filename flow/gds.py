# ============================================================================
# gds.py : level GDS from the routed DEF and cell layouts
# ============================================================================

import os

import klayout.db as db

environment = os.environ

# The technology's reader settings, with absolute paths, because KLayout
# counts relative LEF and map paths from the DEF's folder and drops the
# vias with only a warning when they miss.
technology = db.Technology()
technology.load(environment["LYT"])
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(environment["LYT"]), "sg13g2.map")
config.lef_files = environment["LEFS"].split()
config.read_lef_with_def = False

# Cells and macros take their drawn layout, not the LEF view
config.macro_layout_files = environment["LAYOUTS"].split()
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(environment["DEF"], options)

# Every cell that the DEF places must have found its layout
top = layout.top_cell()
placed = {layout.cell(index).name for index in top.each_child_cell()}
empty = [name for name in placed if layout.cell(name).is_empty()]
if empty:
    raise SystemExit(f"gds: cells without a layout: {', '.join(sorted(empty)[:10])}")

layout.write(environment["GDS"])
print(f"gds: {environment['GDS']} with {layout.cells()} cells")
