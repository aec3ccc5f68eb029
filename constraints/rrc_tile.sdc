# ============================================================================
# rrc_tile.sdc : tile constraints, modes func and shift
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
  # Scan enable is tied low by the top in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Electrical
# ----------------------------------------------------------------------------

set_max_fanout 8 [current_design]
set_load 0.020 [all_outputs]

# Timing views are written without the driver, because the model would
# otherwise count the driving cell into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_px]

# Every tile port faces a register of the neighbour across a 20 um channel.
# Of the 6.26 ns left after setup uncertainty, 1.80 ns belong to the launching
# tile (clock to output and the wire to its east edge), 0.10 ns to the channel
# and 4.36 ns to the receiving tile, where w_fit_i passes one adder. For hold
# a tile output changes no earlier than 0.10 ns after the clock, less than a
# register and a port buffer take at the fast corner. The same split holds in
# shift mode.
set tile_inputs  [get_ports {w_*_i e_*_i scan_in*}]
set tile_outputs [get_ports {e_*_o w_*_o scan_out*}]

set_input_delay  {*}$outside -max  1.90 $tile_inputs
set_input_delay  {*}$outside -min  0.10 $tile_inputs
set_output_delay {*}$outside -max  4.46 $tile_outputs
set_output_delay {*}$outside -min -0.10 $tile_outputs

# Reset and scan enable come from trees across the top, up to 3.5 mm long
set_input_delay {*}$outside -max 3.00 [get_ports rst_n]
set_input_delay {*}$outside -min 0.00 [get_ports rst_n]

if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 20.00 [get_ports scan_en]
} else {
  set_input_delay {*}$outside -max 3.00 [get_ports scan_en]
}
set_input_delay {*}$outside -min 0.00 [get_ports scan_en]
