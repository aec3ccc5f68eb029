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

# The figures are those of the full route. The router keeps the report's
# name for the incremental route below, which rewrites it, so the full
# route's report is copied first.
file delete markers.rpt groute.congestion.rpt
global_route -congestion_report_file markers.rpt
if {[file exists markers.rpt]} {
  file copy markers.rpt groute.congestion.rpt
}
set overflow [congestion_figures groute.congestion.rpt]
puts "groute: [lindex $overflow 0] gcells over capacity by [lindex $overflow 1] tracks"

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
file delete markers.rpt

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

save_stage groute

estimate_parasitics -global_routing
report_stage groute
set report [open groute.overflow.rpt w]
puts $report [format "%-24s %s" "overflow gcells" [lindex $overflow 0]]
puts $report [format "%-24s %s" "overflow tracks" [lindex $overflow 1]]
puts $report [format "%-24s %s" "hold buffer share" [format %.4f [hold_share]]]
close $report
