# ============================================================================
# rrc_top.toml : sign-off configuration of the macro
# ============================================================================

include = "signoff/rrc_top.limits.toml"
design  = "design.json"
patience = 4

[vars]
build    = "build"
tile_run = "rrc_tile"

[files]
synth = "$build/rrc_top/synth/netlist.v"
def   = "$build/rrc_top/final/final.def"
gds   = "$build/rrc_top/final/final.gds"

# Power at the typical corner on the workload, each tile counted with its
# own run's figure: release 2.2 drew 255.41 mW (run 020), and release 3.0
# takes at least 10% off it.
[[goal]]
figure = "power_mw"
max    = 229.8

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
lef  = "$build/rrc_tile/abstract/rrc_tile.lef"
gds  = "$build/rrc_tile/final/final.gds"
lib  = { slow = "$build/rrc_tile/abstract/rrc_tile_slow.lib", typical = "$build/rrc_tile/abstract/rrc_tile_typ.lib", fast = "$build/rrc_tile/abstract/rrc_tile_fast.lib" }
report = "$build/signoff/$tile_run/report.json"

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
