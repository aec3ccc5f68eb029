# ============================================================================
# abstract.tcl : tile LEF and one corner's timing view
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/antenna.tcl
load_stage $::env(ABSTRACT_FROM)

set corner $::env(CORNER)

if {$::env(ABSTRACT_FROM) eq "route"} {
  read_spef $level_dir/route/route.spef
} else {
  estimate_parasitics -placement
}

# Every layer up to Metal5 is closed over the tile, its pins excepted
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level.lef
  annotate_pin_antennas $level.lef antenna.rpt
}

write_timing_model -corner $corner -library_name ${level}_$corner ${level}_$corner.lib
