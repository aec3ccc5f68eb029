# ============================================================================
# cts.tcl : clock tree, then setup and hold repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage place

set_routing_layers -signal $signal_layers
run_hook cts

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The Liberty fanout limit of 8 holds on the clock too
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size 8 -max_skew $clock_max_skew
detailed_placement

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Early memory clocks
# ----------------------------------------------------------------------------

# Mean clock arrival at the registers, macros left out
proc register_clock_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}

# A memory's clock pins move up their branch of the tree, buffer by buffer,
# to a net that is at least the lead ahead of the registers and has room
# under the fanout limit. A buffer at the pins drives them from that tap.
# The read path gains the lead, and the memory inputs need fewer hold cells.
proc tap_early {inst target} {
  set block  [ord::get_db_block]
  set iterms [lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $::early_clock_pins && [$iterm getNet] ne "NULL"} { set iterm } else { continue }
  }]
  set net    [[lindex $iterms 0] getNet]
  set levels 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::clock_tree_cells} {
      break
    }
    set early [expr {[get_property [sta::db_to_sta_pin $driver] arrival_max_rise] <= $target}]
    if {$early && [llength [$net getITerms]] < 8} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr levels
  }

  set name   "early_clock_[incr ::early_clock_count]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::early_clock_buffer] $name]
  set local  [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $local
  $local setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $local
  }
  set pin_box [[lindex $iterms 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set box [$inst getBBox]
  set step [expr {round(4.0 * [$block getDbUnitsPerMicron])}]
  set y [expr {[$inst getOrient] eq "MX" ? [$box yMax] + $step : [$box yMin] - 2 * $step}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $levels
}

if {[llength $early_clock_masters]} {
  set clock_tree_cells  [concat $clock_buffers $clock_root_buffer]
  set early_clock_count 0
  set target [expr {[register_clock_mean] - $early_clock_lead - $early_clock_allowance}]
  puts "cts: memory clock taps aimed at [format %.3f $target] ns"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $early_clock_masters} {
      puts "cts: [$inst getName] tapped [tap_early $inst $target] levels up"
    }
  }
  detailed_placement
  estimate_parasitics -placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $early_clock_masters} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $early_clock_pins && [$iterm getNet] ne "NULL"} {
          set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
          puts "cts: [$inst getName]/[[$iterm getMTerm] getName] clock at [format %.3f $arrival] ns"
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew                  > cts.skew.rpt
report_clock_latency -include_internal_latency >> cts.skew.rpt
report_stage cts
save_stage cts
