# ============================================================================
# rrc_tile.toml : sign-off configuration of the tile partition
# ============================================================================

include = "signoff/rrc_tile.limits.toml"
design  = "designs/rrc_tile.json"

[files]
synth = "build/rrc_tile/synth/netlist.v"
def   = "build/rrc_tile/final/final.def"
gds   = "build/rrc_tile/final/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/rrc_tile.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/rrc_tile.sdc"]
vars = { MODE = "shift" }

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"
