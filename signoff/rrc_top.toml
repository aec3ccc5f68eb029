# ============================================================================
# rrc_top.toml : sign-off configuration of the macro
# ============================================================================

# Release 2.2 is a functional ECO on the routed release 2.1 top, so the
# synthesized netlist is that of the head's sources and the layout is
# compared with its start.

include = "signoff/rrc_top.limits.toml"
design  = "design.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/rrc_top/resynth/netlist.v"
def   = "$build/rrc_top/final/final.def"
gds   = "$build/rrc_top/final/final.gds"

# The start is the routed release 2.1 top. The patch adds the new cones'
# cells and removes the old cones and the fit sums' last-flag register,
# so no start cell may move and only those may go.
[frozen]
start  = "$build/rrc_top/eco/eco.def"
keep   = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["hold21266", "u_fit_sums._1268_", "u_fit_sums._1269_",
          "u_fit_sums._1270_", "u_fit_sums._1271_", "u_fit_sums._1272_",
          "u_fit_sums._1273_", "u_fit_sums._1274_", "u_fit_sums._1275_",
          "u_fit_sums._1276_", "u_fit_sums._2349_", "u_fit_sums._2350_",
          "u_fit_sums._2351_", "u_fit_sums._2352_", "u_fit_sums._2353_",
          "u_fit_sums._2354_", "u_fit_sums._2355_", "u_fit_sums._2356_",
          "u_fit_sums._2357_", "u_fit_sums._2358_", "u_fit_sums._2359_",
          "u_fit_sums._2360_", "u_fit_sums._2361_", "u_fit_sums._2362_",
          "u_fit_sums._2363_", "u_fit_sums._2364_", "u_fit_sums._2365_",
          "u_fit_sums._2366_", "u_fit_sums._2367_", "u_fit_sums._2368_",
          "u_fit_sums._2369_", "u_fit_sums._2370_", "u_fit_sums.in_last$_DFF_PN0_"]
reason = "release 2.2 is a functional ECO on the routed release 2.1 top; the cells under except are those that the patch removes (run 020): the last-flag register, the hold buffer on its input and the gates of the old region count that reach no other register"

# Targets of the ECO, from the synthesized difference (run 020): the 45
# gates of the new cones and 2 buffers that keep two register outputs
# within the fanout limit in, the 33 cells above out, nothing moved or
# resized. The patch reroutes 75 nets, and 45 more (60%) allow for the
# neighbours that the router moves.
[[goal]]
figure = "cells_added"
max    = 47

[[goal]]
figure = "cells_removed"
min    = 33
max    = 33

[[goal]]
figure = "nets_rerouted"
max    = 120

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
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
lef  = "$build/rrc_tile/abstract/rrc_tile.lef"
gds  = "$build/rrc_tile/final/final.gds"
lib  = { slow = "$build/rrc_tile/abstract/rrc_tile_slow.lib", typical = "$build/rrc_tile/abstract/rrc_tile_typ.lib", fast = "$build/rrc_tile/abstract/rrc_tile_fast.lib" }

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
