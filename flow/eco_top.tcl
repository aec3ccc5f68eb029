# ============================================================================
# eco_top.tcl : the release 1.0 top with the release 1.1 tile views
# ============================================================================

# The top keeps its routed 1.0 database. It is read with the 1.1 tile
# abstract and Liberty, written out as the ECO build's layout and timed.

source $::env(FLOW_DIR)/common.tcl
load_stage $::env(TOP_STAGE)
read_spef $level_dir/$::env(TOP_STAGE)/$::env(TOP_STAGE).spef

write_def final.def
write_verilog final.v
report_stage final
