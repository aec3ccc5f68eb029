# ============================================================================
# rrc_top-eco.toml : sign-off configuration of the release 1.1 macro, the
# release 1.0 top with the tile of the functional ECO
# ============================================================================

include = "signoff/rrc_top.limits.toml"
design  = "$build/eco/design/$eco_design.json"
patience = 4

[vars]
build      = "build"
eco_design = "rrc_top"

[files]
synth = "$build/rrc_top-eco/synth/netlist.v"
def   = "$build/rrc_top-eco/final/final.def"
gds   = "$build/rrc_top-eco/final/final.gds"

# The top keeps its whole release 1.0 layout, and is timed and merged with
# the release 1.1 tile. The start is the routed 1.0 top, read from its DEF
# into a database that the sign-off command reads (make eco-start).
[frozen]
start  = "$build/eco/start/rrc_top.odb"
keep   = ["netlist", "placement", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
          "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.1 changes the tile alone"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/rrc_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/rrc_top.sdc"]
vars = { MODE = "shift" }

# Memories
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Tile partition, one abstract for the four instances
[[macro]]
name = "rrc_tile"
lef  = "$build/rrc_tile-eco/abstract/rrc_tile.lef"
gds  = "$build/rrc_tile-eco/final/final.gds"
lib  = { slow = "$build/rrc_tile-eco/abstract/rrc_tile_slow.lib", typical = "$build/rrc_tile-eco/abstract/rrc_tile_typ.lib", fast = "$build/rrc_tile-eco/abstract/rrc_tile_fast.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0, "rrc_tile/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement, through the top's west registers into u_tile0 and from tile to tile; a tile's scan inputs reach only the scan data pins of its registers, which scan_en held low ignores"

# Reset
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin, released through the two-stage synchronizer"

# Decks
[decks]
extra_rules = false

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["shift"]
reason = "rst_n is held high through shift and capture; the synchronizer is left out of the chains and keeps its two stages in test"
