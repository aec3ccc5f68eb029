# ============================================================================
# handoff_timing.tcl : time a one-instance wrapper on a hand-off view
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(LEF)
read_liberty $::env(CELL_LIB)
read_liberty $::env(LIB)
read_verilog $::env(WRAPPER)
link_design $::env(WRAPPER_TOP)
read_sdc $::env(SDC)

report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3

puts "wrapper: setup [worst_slack -max] hold [worst_slack -min]"
