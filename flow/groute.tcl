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
set repaired $after
puts "groute: [lindex $after 0] gcells over capacity after repair by [lindex $after 1] tracks"

# Gcells still over are relieved where repair crowded them: the cells in
# each one and its neighbours get a free site on each side, detailed
# placement spreads them, and the design is routed again in full.
set block [ord::get_db_block]
for {set round 1} {$round <= $route_relief_rounds && [lindex $after 0] > 0} {incr round} {
  set boxes {}
  set stream [open groute.repaired.congestion.rpt]
  while {[gets $stream line] >= 0} {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      set size [expr {$x1 - $x0}]
      lappend boxes [lmap value [list [expr {$x0 - $size}] [expr {$y0 - $size}] \
                                      [expr {$x1 + $size}] [expr {$y1 + $size}]] {
        expr {round($value * [$block getDbUnitsPerMicron])}
      }]
    }
  }
  close $stream
  if {![llength $boxes]} {
    error "groute: [lindex $after 0] gcells over, none read from groute.repaired.congestion.rpt"
  }
  set crowded {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach bounds $boxes {
      lassign $bounds x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        lappend crowded [$inst getName]
        break
      }
    }
  }
  if {![llength $crowded]} {
    error "groute: no movable cell in the [llength $boxes] gcells over"
  }
  set_placement_padding -instances [get_cells $crowded] -left 1 -right 1
  detailed_placement
  set after [full_global_route groute.repaired.congestion.rpt]
  puts "groute: relief round $round padded [llength $crowded] cells in [llength $boxes] gcells,\
        [lindex $after 0] gcells over by [lindex $after 1] tracks"
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

save_stage groute

estimate_parasitics -global_routing
report_stage groute
set report [open groute.overflow.rpt w]
puts $report [format "%-32s %s" "overflow gcells" [lindex $before 0]]
puts $report [format "%-32s %s" "overflow tracks" [lindex $before 1]]
puts $report [format "%-32s %s" "overflow gcells repaired" [lindex $repaired 0]]
puts $report [format "%-32s %s" "overflow tracks repaired" [lindex $repaired 1]]
puts $report [format "%-32s %s" "overflow gcells after repair" [lindex $after 0]]
puts $report [format "%-32s %s" "overflow tracks after repair" [lindex $after 1]]
puts $report [format "%-32s %s" "relief rounds" [expr {$round - 1}]]
puts $report [format "%-32s %s" "hold buffer share" [format %.4f [hold_share]]]
close $report
