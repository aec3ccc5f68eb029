# ============================================================================
# eco.tcl : slew repair on the routed top
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/antenna.tcl
load_stage route
set_routing_layers -signal $signal_layers -clock $clock_layers

# Sign-off extracts the slow corner at 1.12 times the nominal capacitance of
# the rules, so a weak driver into an SRAM pin that the flow passed can miss
# the pin's slew limit there. The routed wires are extracted and every slew
# and capacitance is repaired with a margin that covers the difference.
set eco_slew_margin 15
set eco_cap_margin  15
set eco_port_buffer       sg13g2_buf_4
set eco_port_buffer_reach 300.0

extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
remove_fillers
global_route -start_incremental

# An input port's buffer of the smallest size can carry a bus across the
# west region, and sign-off read 300.3 fF on one against its limit of 300.
# Port buffers whose loads lie farther than the reach are resized.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set resized 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {[[$buffer getMaster] getName] ne "sg13g2_buf_1"} {
      continue
    }
    set origin [$buffer getLocation]
    set reach 0
    foreach output [$buffer getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        lassign [$load getAvgXY] found x y
        if {$found} {
          set reach [expr {max($reach, abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1]))}]
        }
      }
    }
    if {$reach > $eco_port_buffer_reach * $dbu} {
      $buffer swapMaster [[ord::get_db] findMaster $eco_port_buffer]
      incr resized
    }
  }
}
puts "eco: $resized input port buffers resized"

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# The same capacitance takes about 0.1 ns from a renderer path of several
# long wires, which passed here with 0.074 ns and missed by 0.021 ns in
# sign-off (run 012). Setup is repaired on the extracted wires with a margin
# that covers the difference, and only where the worst slack is under it.
# Run without need, the repair resized 1,754 cells, most of them down for
# area, and sign-off then read 0.2 ns less setup slack.
set eco_setup_margin 0.15
set worst [worst_slack -max]
puts [format "eco: worst setup slack %.3f ns before timing repair" $worst]
if {$worst < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
}

# Hold is repaired on the same wires where it has less than the margin
# left. Port and scan-input registers whose clock lands after the mean
# arrival missed by 0.02 ns after the last routing (run 022).
set eco_hold_margin 0.03
set worst [worst_slack -min]
puts [format "eco: worst hold slack %.3f ns before hold repair" $worst]
if {$worst < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin
}

# An SRAM input driven straight by a logic gate of the smallest size, which
# has no larger version here, gets a buffer in front of the pin.
set buffered 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[[$other getInst] getMaster] getName]
      }
    }
    if {[regexp {^sg13g2_(?!buf|dly|tie|dfr|sdf)[a-z0-9]+_1$} $driver]} {
      insert_buffer -buffer_cell sg13g2_buf_4 \
        -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
        -buffer_name eco_slew -net_name eco_slew
      incr buffered
    }
  }
}
puts "eco: $buffered SRAM inputs buffered"
detailed_placement
global_route -end_incremental

# The tile abstract gives each tile input's gate area, so the router's check
# and repair count a top-level wire into a tile like one into a cell, and
# no diode is needed beside the tile pins beforehand.
set route [list detailed_route -output_drc eco.drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer [lindex [split $signal_layers -] end]]
{*}$route
clear_route_antennas eco $route 3
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage eco

extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef eco.spef
read_spef eco.spef
report_stage eco
