# ============================================================================
# rrc_top.sdc : macro constraints, modes func and shift
# ============================================================================

set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  set period 40.0
} else {
  set period 6.45
}

create_clock -name clk_px -period $period [get_ports clk_px]
set_clock_uncertainty -setup 0.19 [get_clocks clk_px]
set_clock_uncertainty -hold  0.05 [get_clocks clk_px]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  # Scan enable is held low in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Electrical
# ----------------------------------------------------------------------------

set_max_fanout 8 [current_design]
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_px]

set camera_inputs    [get_ports s_cam_*]
set reference_inputs [get_ports {s_ref_tdata* s_ref_tvalid s_ref_tlast}]
set ready_output     [get_ports s_ref_tready]
set result_outputs   [get_ports m_res_*]
set test_inputs      [get_ports {scan_en scan_in*}]
set test_outputs     [get_ports scan_out*]
set timed_inputs     [get_ports {s_cam_* s_ref_tdata* s_ref_tvalid s_ref_tlast scan_en scan_in*}]

if {$mode eq "shift"} {
  # Shift budgets are 40% of the 40 ns period on every port
  set_input_delay  {*}$outside -max 16.0 $timed_inputs
  set_output_delay {*}$outside -max 16.0 [all_outputs]
} else {
  # Camera front end
  set_input_delay  {*}$outside -max 2.6 $camera_inputs

  # Pattern store, across the die
  set_input_delay  {*}$outside -max 3.2 $reference_inputs
  set_output_delay {*}$outside -max 3.2 $ready_output

  # Defect merge
  set_output_delay {*}$outside -max 2.9 $result_outputs

  # Scan
  set_input_delay  {*}$outside -max 2.6 $test_inputs
  set_output_delay {*}$outside -max 2.9 $test_outputs
}
set_input_delay  {*}$outside -min 0.0 $timed_inputs
set_output_delay {*}$outside -min 0.0 [all_outputs]

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------

# rst_n reaches only the two-stage reset synchronizer, which resolves its
# release, so it has no clocked budget. It is bounded by one functional
# period from the pin and has no hold check.
set_max_delay 6.45 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
