# ============================================================================
# groute.tcl : global routing, its repair and congestion figures
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage cts

set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook groute

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set before [full_global_route groute.congestion.rpt]
puts "groute: [lindex $before 0] gcells over capacity by [lindex $before 1] tracks"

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

# The repaired design is routed again in full, and these routes are the
# detailed router's guides. The incremental update left a few gcells over
# that a full route spreads out.
set after [full_global_route groute.repaired.congestion.rpt]
puts "groute: [lindex $after 0] gcells over capacity after repair by [lindex $after 1] tracks"

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

save_stage groute

estimate_parasitics -global_routing
report_stage groute
set report [open groute.overflow.rpt w]
puts $report [format "%-32s %s" "overflow gcells" [lindex $before 0]]
puts $report [format "%-32s %s" "overflow tracks" [lindex $before 1]]
puts $report [format "%-32s %s" "overflow gcells after repair" [lindex $after 0]]
puts $report [format "%-32s %s" "overflow tracks after repair" [lindex $after 1]]
puts $report [format "%-32s %s" "hold buffer share" [format %.4f [hold_share]]]
close $report
