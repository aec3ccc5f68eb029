# ============================================================================
# handoff_views.tcl : macro LEF and one corner's timing view
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/antenna.tcl
set_thread_count $::env(HANDOFF_THREADS)

set corner $::env(CORNER)
set stage  $::env(HANDOFF_FROM)
set views  $::env(HANDOFF_DIR)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The timing model counts an input's driving cell into every arc it writes,
# so the views are written from a copy of the constraints without it.
set original [open $::env(SDC)]
set copy     [open timing_view.sdc w]
foreach line [split [read $original] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $original
close $copy
set ::env(SDC) [file normalize timing_view.sdc]

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree
read_db $level_dir/$stage/$stage.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $level_dir/$stage/$stage.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef

  # The grid's top layer holds nothing but the supply straps, which are the
  # pins, so its blockage is taken out of the abstract. The chip can then
  # join the straps from either end and route between them on that layer.
  set technology [ord::get_db_tech]
  set block      [ord::get_db_block]
  set pin_layer  [lindex $grid_pin_layers end]
  set pin_level  [[$technology findLayer $pin_layer] getRoutingLevel]
  set signal_top [lindex [split $signal_layers -] end]
  if {[[$technology findLayer $signal_top] getRoutingLevel] >= $pin_level} {
    error "handoff: signals may route on $pin_layer"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] >= $pin_level} {
          error "handoff: [$net getName] has a special wire on $pin_layer"
        }
      }
    }
  }
  foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] >= $pin_level} {
        error "handoff: [$master getName] blocks $pin_layer"
      }
    }
  }

  # Blockage of that layer left out
  set file [open $views/$level.lef]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set inside 0
  set skip 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
      set skip 0
    }
    if {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {$layer eq $pin_layer}]
    }
    if {!$skip} {
      lappend kept $line
    }
  }
  set file [open $views/$level.lef w]
  puts -nonewline $file [join $kept \n]
  close $file

  annotate_pin_antennas $views/$level.lef antenna.rpt
}

write_timing_model -corner $corner -library_name ${level}_$corner $views/${level}_$corner.lib

# Reference of the port budgets at this corner
puts [format "handoff: %s mean clock arrival %.3f ns" $corner [mean_clock_arrival clk_px]]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
