# ============================================================================
# eco_tile.tcl : functional ECO on the routed release 1.0 tile
# ============================================================================

# Reads the routed tile of LEVEL_DIR and the patch of ECO_PATCH (cells of the
# new cones and the register inputs they drive), changes the database in
# place and saves it as the stage route of the working folder. No cell of
# the start database moves: the new cells take free sites beside their nets,
# and fill gives way to them.

source $::env(FLOW_DIR)/common.tcl
load_stage route
read_spef $level_dir/route/route.spef
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set db    [ord::get_db]
set eco_cells {}
set eco_ends  {}
source $::env(ECO_PATCH)

proc fail {message} {
  puts "eco: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Places of every cell, and the scan connections of every register
set start_places {}
set start_scan {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] \
    [[$inst getMaster] getName]]
  foreach pin {SCD SCE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set start_scan "[$inst getName]/$pin" [[$iterm getNet] getName]
    }
  }
}

proc end_pins {} {
  set pins {}
  foreach end $::eco_ends {
    lassign $end inst pin
    lappend pins [get_pins "[string map {\[ \\\[ \] \\\]} $inst]/$pin"]
  }
  return $pins
}

proc report_ends {file title} {
  set stream [open $file a]
  puts $stream "== $title"
  close $stream
  foreach corner $::corners {
    foreach delay {max min} {
      report_checks -corner $corner -path_delay $delay -to [end_pins] -group_path_count 100 \
        -format end >> $file
    }
  }
}

file delete eco.paths.rpt
report_ends eco.paths.rpt "before the ECO (release 1.0 route and parasitics)"

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

global_route -start_incremental

# A leaf is a register pin, a port or a tie cell of the start database
set touched {}
set tie_count 0
proc leaf_net {ref} {
  lassign $ref kind name pin
  switch $kind {
    net {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
    pin {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        fail "register $name is not in the database"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        fail "$name/$pin has no net"
      }
      dict set ::touched [$net getName] 1
      return $net
    }
    port {
      set net [[$::block findBTerm $name] getNet]
      dict set ::touched [$net getName] 1
      return $net
    }
    tie {
      set tie [odb::dbInst_create $::block [$::db findMaster $name] eco_tie[incr ::tie_count]]
      set net [odb::dbNet_create $::block eco_tie$::tie_count]
      [$tie findITerm [expr {$name eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] connect $net
      lappend ::new_insts $tie
      return $net
    }
  }
  fail "unknown leaf $ref"
}

set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master conns
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL" || [$block findInst $name] ne "NULL"} {
    fail "cannot add $name of $master"
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  lappend new_insts $inst
  foreach conn $conns {
    lassign $conn pin ref
    [$inst findITerm $pin] connect [leaf_net $ref]
  }
}

# Register inputs move to the new cones, and the old cones are swept: a
# cell goes when no pin but an antenna diode reads any of its outputs.
set swept {}
proc live_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [$::db findMaster sg13g2_antennanp]} {
      incr loads
    }
  }
  expr {$loads + [llength [$net getBTerms]]}
}

proc sweep {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [live_loads $net] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend ::swept [[$iterm getInst] getName]
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set master [[$driver getMaster] getName]
  if {[string match sg13g2_*df* $master] || [string match sg13g2_*gcp* $master]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend ::swept [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    dict set ::touched $input 1
    sweep $input
  }
}

foreach end $eco_ends {
  lassign $end name pin ref
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [leaf_net $ref]
  sweep [$old getName]
}
foreach name [dict keys $touched] {
  if {[$block findNet $name] eq "NULL"} {
    dict unset touched $name
  }
}
puts "eco: [llength $new_insts] cells added, [llength $swept] swept, [dict size $touched] start nets touched"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the cells on its nets, repeated so
# that a chain of new cells spreads between its fixed ends.
proc pin_center {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}

foreach inst $new_insts {
  $inst setLocation {*}[pin_center [$block findInst [lindex [lindex $eco_ends 0] 0]]]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [pin_center [$other getInst]] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}

# Fill is taken out, every start cell is locked, and the new cells are
# legalized into the free sites. Fill then returns where no new cell
# stands, under its own name, and new fill closes the remaining gaps.
set fill {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
set start_status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  } else {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}

proc overlaps {box others} {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

set new_boxes {}
foreach inst $new_insts {
  set box [$inst getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fill_removed {}
foreach entry $fill {
  lassign $entry name master x y orient
  set lib_master [$db findMaster $master]
  set box [list $x $y [expr {$x + [$lib_master getWidth]}] [expr {$y + [$lib_master getHeight]}]]
  if {[overlaps $box $new_boxes]} {
    lappend fill_removed $name
    continue
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set before_fill [llength [$block getInsts]]
filler_placement -prefix ECO_FILL_ $fill_cells
set fill_added [expr {[llength [$block getInsts]] - $before_fill}]
global_connect
check_placement -verbose

# No start cell may have moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} {
    set now [list {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne [lrange [dict get $start_places $name] 0 2]} {
      puts "eco: $name moved from [lrange [dict get $start_places $name] 0 2] to $now"
      incr moved
    }
  }
}
if {$moved > 0} {
  fail "$moved start cells moved"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Nets whose pins changed lose their wires and are routed again
set rerouted {}
foreach name [concat [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $rerouted [$net getName]] < 0} {
      lappend rerouted [$net getName]
    }
  }
}
global_route -end_incremental -congestion_report_file eco.congestion.rpt
detailed_route -output_drc eco.drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer [lindex [split $signal_layers -] end]

set violations 0
if {[file exists eco.drc.rpt]} {
  set stream [open eco.drc.rpt]
  while {[gets $stream line] >= 0} {
    if {[string match violation* $line]} {
      incr violations
    }
  }
  close $stream
}
if {$violations > 0} {
  fail "$violations routing violations, see eco.drc.rpt"
}
global_connect
set antenna_nets [check_antennas -report_file eco.antenna.rpt]
if {$antenna_nets ne "" && $antenna_nets > 0} {
  fail "$antenna_nets nets break the antenna rule, see eco.antenna.rpt"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_changed 0
foreach inst [$block getInsts] {
  foreach pin {SCD SCE} {
    set key "[$inst getName]/$pin"
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {![dict exists $start_scan $key] || [dict get $start_scan $key] ne [[$iterm getNet] getName]} {
      incr scan_changed
    }
  }
}
if {$scan_changed > 0 || [llength [dict keys $start_scan]] == 0} {
  fail "$scan_changed scan connections changed"
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

save_stage route

extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef route.spef
read_spef route.spef
report_stage route
report_ends eco.paths.rpt "after the ECO (extracted)"

set stream [open eco.summary.rpt w]
puts $stream "cells_added       [llength $new_insts]"
puts $stream "cells_swept       [llength $swept]"
puts $stream "fill_removed      [llength $fill_removed]"
puts $stream "fill_added        $fill_added"
puts $stream "start_cells_moved $moved"
puts $stream "nets_rerouted     [llength $rerouted]"
puts $stream "router_violations $violations"
puts $stream "antenna_nets      $antenna_nets"
puts $stream "scan_pins_changed $scan_changed"
puts $stream "swept: [lsort $swept]"
puts $stream "fill removed: [lsort $fill_removed]"
puts $stream "rerouted: [lsort $rerouted]"
close $stream
puts "eco: done, see eco.summary.rpt"
