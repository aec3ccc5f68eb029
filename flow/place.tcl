# ============================================================================
# place.tcl : placement, scan stitching and design repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/scan.tcl
load_stage pdn

set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook place

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------

# Units whose cells pack too densely for their own wires keep free sites
# beside each cell
set padded {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach unit $padded_units {
    if {[string first "$unit." $name] == 0} {
      lappend padded [$inst getName]
      break
    }
  }
}
if {[llength $padded]} {
  set_placement_padding -instances [get_cells $padded] -left $padding_sites -right $padding_sites
}

global_placement -density $place_density {*}$place_routability
set block [ord::get_db_block]

# Each segment names its x range, where its chains start and where they end
foreach segment $scan_segments {
  lassign $segment x_min x_max source end
  set sources [lmap term [scan_terminals $source $scan_chains] { $term getNet }]
  set ends    [scan_terminals $end $scan_chains]
  scan_stitch [scan_registers_within $x_min $x_max] $sources $ends $scan_column_um
}

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement -incremental -timing_driven -density $place_density {*}$place_routability

# Regions that only steer global placement are dropped, so that repair and
# clock buffers find rows beside the cells they serve.
foreach group [$block getGroups] {
  if {[$group getName] in $placement_regions} {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

# Every switching port gets a buffer of its own
buffer_ports

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# Every cell reaches the grid once it sits in a row
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage place
save_stage place
