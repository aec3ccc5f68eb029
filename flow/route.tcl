# ============================================================================
# route.tcl : detailed routing, fill and extraction
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/antenna.tcl
load_stage groute

set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook route

# The saved global routes give the detailed router its guides and its
# first timing estimate.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set route [list detailed_route -output_drc route.drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer [lindex [split $signal_layers -] end]]
{*}$route
clear_route_antennas route $route 3

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

save_stage route

extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef route.spef
read_spef route.spef
report_stage route
