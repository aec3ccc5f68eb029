# ============================================================================
# route.tcl : global and detailed routing, fill and extraction
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage cts

set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook route

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file route.congestion.rpt

# Hold is repaired once more on routed wires, with the changed nets routed
# again incrementally. The margin covers what extraction adds to the global
# routes' estimate.
estimate_parasitics -global_routing
global_route -start_incremental
if {$route_setup_margin > 0} {
  repair_timing -setup -setup_margin $route_setup_margin
}
repair_timing -hold -hold_margin $route_hold_margin
repair_design
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage global

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route -output_drc route.drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer [lindex [split $signal_layers -] end]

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
