# ============================================================================
# floorplan.tcl : outline, tracks, pins, macros and scan registers
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/scan.tcl

read_verilog $level_dir/synth/netlist.v
link_design $level
read_constraints
run_hook floorplan

# ----------------------------------------------------------------------------
# Scan registers
# ----------------------------------------------------------------------------

scan_swap

# ----------------------------------------------------------------------------
# Buffers and tie cells
# ----------------------------------------------------------------------------

# Synthesis buffers were chosen before cells had places, so placement
# builds its own trees instead.
remove_buffers

# Registers without a reset have their reset pin tied high, one tie cell each
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# ----------------------------------------------------------------------------
# Outline, pins and macros of the level
# ----------------------------------------------------------------------------

# The stock tracks miss the cells' pin grid, so the lower five layers get
# the site width across and the row pitch along.
proc make_cell_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
}

proc cell_area {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

# Bits of a port in ascending order
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      lappend bits [list 0 $port]
    } elseif {[string first "$name\[" $port] == 0} {
      lappend bits [list [string range $port [string length "$name\["] end-1] $port]
    }
  }
  lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }
}

source $flow_dir/$level.floorplan.tcl

# Every port must have a place by now
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ni {POWER GROUND}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a place: [lrange $unplaced 0 20]"
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

puts "floorplan: cell area [format %.0f [cell_area]] um2"
report_stage floorplan
save_stage floorplan
