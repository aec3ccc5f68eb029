# ============================================================================
# eco.tcl : slew repair on the routed top
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage route
set_routing_layers -signal $signal_layers -clock $clock_layers

# Sign-off extracts the slow corner at 1.12 times the nominal capacitance of
# the rules, so a weak driver into an SRAM pin that the flow passed can miss
# the pin's slew limit there. The routed wires are extracted and every slew
# and capacitance is repaired with a margin that covers the difference.
set eco_slew_margin 15
set eco_cap_margin  15

extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# The same capacitance takes about 0.1 ns from a renderer path of several
# long wires, which passed here with 0.074 ns and missed by 0.021 ns in
# sign-off (run 012). Setup is repaired on the extracted wires with a margin
# that covers the difference.
set eco_setup_margin 0.15
repair_timing -setup -setup_margin $eco_setup_margin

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
detailed_route -output_drc eco.drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer [lindex [split $signal_layers -] end]
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage eco

extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef eco.spef
read_spef eco.spef
report_stage eco
