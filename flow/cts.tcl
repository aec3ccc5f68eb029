# ============================================================================
# cts.tcl : clock tree, then setup and hold repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/scan.tcl
load_stage place

set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook cts

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The Liberty fanout limit of 8 holds on the clock too
set tree_options {}
if {$clock_root_buffer ne ""} {
  lappend tree_options -root_buf $clock_root_buffer
}
if {$clock_leaf_buffers ne ""} {
  lappend tree_options -sink_clustering_buffer $clock_leaf_buffers
}
clock_tree_synthesis -buf_list $clock_buffers {*}$tree_options \
  -sink_clustering_size 8 -max_skew $clock_max_skew -apply_ndr $clock_ndr

# The tree builder gives each clock gate's net a root of the root buffer's
# size, which is far more than the few buffers under a gate need. These
# roots are sized down before the repairs, which absorb the small delay.
if {$clock_gate_root_buffer ne ""} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [[$load getMaster] getName] eq $clock_root_buffer} {
        replace_cell [$load getName] $clock_gate_root_buffer
      }
    }
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

set chain_sources {}
foreach segment $scan_segments {
  lappend chain_sources {*}[scan_terminals [lindex $segment 2] $scan_chains]
}
puts "cts: [scan_reorder $chain_sources] scan chains ordered by clock leaf"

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
  set iterms [memory_clock_pins $inst]
  set net    [[lindex $iterms 0] getNet]
  lappend ::tapped_nets $net
  while {1} {
    set upper [tap_above $net]
    if {$upper eq ""} {
      break
    }
    set early [expr {[get_property [sta::db_to_sta_pin [$net getFirstOutput]] arrival_max_rise] <= $target}]
    if {$early && [llength [$net getITerms]] < 8} {
      break
    }
    set net $upper
  }

  # The buffer and its net get different names, so that the net's SPEF
  # nodes cannot be read as pins of the buffer.
  set count  [incr ::early_clock_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::early_clock_buffer] early_clock_buffer_$count]
  set local  [odb::dbNet_create $block early_clock_$count]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $local
  $local setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $local
  }
  set pin_box [[lindex $iterms 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set box [$inst getBBox]
  set step [expr {round(4.0 * [$block getDbUnitsPerMicron])}]
  switch [$inst getOrient] {
    MX      { set y [expr {[$box yMax] + $step}] }
    R90     { set x [expr {[$box xMax] + $step}] }
    R270    { set x [expr {[$box xMin] - 2 * $step}] }
    default { set y [expr {[$box yMin] - 2 * $step}] }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc memory_clock_pins {inst} {
  lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $::early_clock_pins && [$iterm getNet] ne "NULL"} { set iterm } else { continue }
  }
}

# Input net of the tree cell that drives a net, or nothing at the root
proc tap_above {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::clock_tree_cells} {
    return ""
  }
  [[$driver getInst] findITerm A] getNet
}

proc memory_clock_arrival {inst} {
  set latest 0.0
  foreach iterm [memory_clock_pins $inst] {
    set latest [expr {max($latest, [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise])}]
  }
  return $latest
}

if {[llength $early_clock_masters]} {
  set clock_tree_cells  [concat $clock_buffers $clock_root_buffer]
  set early_clock_count 0
  set tapped_nets {}
  set mean   [register_clock_mean]
  set target [expr {$mean - $early_clock_lead - $early_clock_allowance}]
  puts "cts: memory clock taps aimed at [format %.3f $target] ns"
  set early_buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $early_clock_masters} {
      lappend early_buffers $inst [tap_early $inst $target]
    }
  }
  detailed_placement
  estimate_parasitics -placement

  # The wire from a distant tap can eat the allowance. Such a buffer moves
  # its input one level further up, to a net with room under the fanout
  # limit, until its memory has the full lead.
  set latest [expr {$mean - $early_clock_lead}]
  for {set round 0} {$round < 3} {incr round} {
    set moved 0
    foreach {inst buffer} $early_buffers {
      if {[memory_clock_arrival $inst] <= $latest} {
        continue
      }
      set input [$buffer findITerm A]
      set upper [tap_above [$input getNet]]
      while {$upper ne "" && [llength [$upper getITerms]] >= 8} {
        set upper [tap_above $upper]
      }
      if {$upper ne ""} {
        lappend tapped_nets [$input getNet]
        $input disconnect
        $input connect $upper
        incr moved
      }
    }
    if {!$moved} {
      break
    }
    estimate_parasitics -placement
  }

  # The leaf buffers that fed only memory clock pins are left without loads.
  # They are removed, and so is any branch that this leaves empty. Only the
  # drivers of the nets that the taps emptied are candidates, so that the
  # tree builder's own cells stay.
  set removed_count 0
  set candidates {}
  foreach net [lsort -unique $tapped_nets] {
    if {[$net getFirstOutput] ne "NULL"} {
      lappend candidates [[$net getFirstOutput] getInst]
    }
  }
  set candidates [lsort -unique $candidates]
  while {[llength $candidates]} {
    set next {}
    foreach inst $candidates {
      if {[[$inst getMaster] getName] ni $clock_tree_cells} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      puts "cts: [$inst getName] drives nothing and is removed"
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed_count
      if {$input ne "NULL" && [$input getFirstOutput] ne "NULL"} {
        lappend next [[$input getFirstOutput] getInst]
      }
    }
    set candidates [lsort -unique $next]
  }
  puts "cts: $removed_count tree buffers without loads removed"
  estimate_parasitics -placement

  foreach {inst buffer} $early_buffers {
    set arrival [memory_clock_arrival $inst]
    puts "cts: [$inst getName] clock at [format %.3f $arrival] ns, [format %.3f [expr {$mean - $arrival}]] ns ahead"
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
