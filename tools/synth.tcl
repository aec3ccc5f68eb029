# ============================================================================
# synth.tcl : gatesyn script, RTL to gate netlist for one level
# ============================================================================

set top    $::env(TOP)
set output $::env(STAGE_DIR)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The standard cells come first, since the first library sets the units
foreach library $::env(LIBS_SLOW) {
  read_liberty $library
}
set_dont_use $::env(DONT_USE)
read_lef $::env(TECH_LEF)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep their names and polarity so that the RTL check and the
# equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Units keep their cells apart for the counts, with logic optimized across
# their borders, and the netlist is written flat.
set_keep_hierarchy -all -across

set read_options [list -top $top]
foreach module $::env(BLACKBOXES) {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$::env(RTL_FILES)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir $::env(SDC_INCLUDE_DIR) $::env(SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $output/stages

report_results                 > $output/results.rpt
report_estimate -path_count 4  > $output/estimate.rpt
report_checks -path_count 20   > $output/paths.rpt
report_cell_usage              > $output/cells.rpt

write_netlist -flat $output/netlist.v
