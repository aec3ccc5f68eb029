# ============================================================================
# rrc_tile-eco.toml : sign-off configuration of the release 1.1 tile, the
# routed release 1.0 tile with the functional ECO
# ============================================================================

include = "signoff/rrc_tile.limits.toml"
design  = "$build/eco/design/$eco_design.json"

[vars]
build      = "build"
eco_design = "rrc_tile"

[files]
synth = "$build/rrc_tile-eco/synth/netlist.v"
def   = "$build/rrc_tile-eco/final/final.def"
gds   = "$build/rrc_tile-eco/final/final.gds"

# The ECO changes the routed release 1.0 tile in place. It removes the
# gates of the old flags and the fill where the new gates stand, so the
# placement is judged by the goal on moved cells. The start is the routed
# 1.0 tile, read from its DEF into a database that the sign-off command
# reads (make eco-start).
[frozen]
start  = "$build/eco/start/rrc_tile.odb"
keep   = ["pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.1 is a functional ECO on the routed release 1.0 tile"

# Targets of the ECO, from the synthesized difference (runs/016): 138 gates
# of the new cones in, the 87 gates of the old cones that reach no other
# register out, no cell moved or resized. Nets: 138 new and 87 removed gate
# outputs and the 42 register outputs that feed the new cones, 267 in all,
# with a fifth more (53) for neighbours that the router moves.
[[goal]]
figure = "cells_added"
max    = 138

[[goal]]
figure = "cells_removed"
min    = 87
max    = 87

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 320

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

# Memories of the surrounding top, used by the bench
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Structure
[[allow]]
what   = "unread_input"
names  = ["w_res_i[0]", "w_res_i[1]", "w_res_i[2]", "w_res_i[3]", "w_res_i[4]", "w_res_i[5]", "w_res_i[6]", "w_res_i[7]", "w_res_i[8]", "w_res_i[9]", "w_res_i[10]", "w_res_i[11]", "w_res_i[12]", "w_res_i[13]", "w_res_i[14]", "w_res_i[15]", "w_res_i[16]", "w_res_i[17]", "w_res_i[18]", "w_res_i[19]", "w_res_i[20]", "w_res_i[21]", "w_res_i[22]", "w_res_i[23]", "w_res_i[24]", "w_res_i[25]", "w_res_i[104]", "w_res_i[105]", "w_res_i[106]", "w_res_i[107]"]
reason = "the tile shifts its own slot in at the top of the result bus, so slot 0 of the incoming bus leaves it, and valid, last, first and late come from the tile's own camera beat"

[[allow]]
what   = "unread_input"
names  = ["w_fit_i[76]", "w_fit_i[77]", "w_fit_i[78]"]
reason = "valid, first and last of the fit bus come from the tile's own camera beat, which is aligned with the incoming partial sums"

# Port budgets of the tile, derived from the top's floorplan (see the
# constraints). Reset and scan enable come first, since the first entry that
# matches a port binds it.
[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 3.0]
driver   = "sg13g2_buf_4"
load_ff  = 20

[[timing.port]]
name     = "scan_en"
modes    = ["shift"]
input_ns = [0.0, 20.0]
driver   = "sg13g2_buf_4"
load_ff  = 20

[[timing.port]]
name      = "*"
input_ns  = [0.1, 1.9]
output_ns = [-0.1, 4.46]
driver    = "sg13g2_buf_4"
load_ff   = 20
