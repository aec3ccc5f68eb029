# ============================================================================
# patch.tcl : functional ECO on the routed top
# ============================================================================

# The routed top of the start stage takes the patch of ECO_PATCH in place:
# the new cones' cells are added beside their nets, the old cones and the
# removed registers go, and no start cell moves. Fill gives way to the new
# cells. The result is saved as this stage.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/antenna.tcl
set start_stage $::env(START_STAGE)
read_db $level_dir/$start_stage/$start_stage.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $level_dir/$start_stage/$start_stage.spef

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set db    [ord::get_db]
set eco_cells   {}
set eco_ends    {}
set eco_removed {}
source $::env(ECO_PATCH)

proc fail {message} {
  puts "patch: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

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
write_abstract_lef -bloat_occupied_layers start.lef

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

file delete patch.changed.rpt
report_ends patch.changed.rpt "before the patch (start route and parasitics)"

# ----------------------------------------------------------------------------
# New cones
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

# ----------------------------------------------------------------------------
# Old cones and removed registers
# ----------------------------------------------------------------------------

# A cell goes when no pin but an antenna diode reads any of its outputs.
# Registers, clock gates and hardened blocks stay: only the patch removes
# those.
set swept {}
set diode [$db findMaster sg13g2_antennanp]
proc live_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne $::diode} {
      incr loads
    }
  }
  expr {$loads + [llength [$net getBTerms]]}
}

proc sweep {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [live_loads $net] > 0 || [$net getSigType] ne "SIGNAL"} {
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
    if {[llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    return
  }
  set master [$driver getMaster]
  if {[$master getType] ne "CORE" || [regexp {^sg13g2_\w*(df|gcp)} [$master getName]]} {
    dict set ::touched $name 1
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

# A removed register leaves its scan chain: the register that it fed takes
# its scan input instead. Its data input's cone is swept, while clock, reset
# and scan enable keep their other loads and are routed again without it.
set scan_bypassed {}
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "removed register $name is not in the database"
  }
  set scan_in [[$inst findITerm SCD] getNet]
  set output  [[$inst findITerm Q] getNet]
  set data    [[$inst findITerm D] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "SCD"} {
      fail "$name still drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm disconnect
    $iterm connect $scan_in
    dict set ::touched [$scan_in getName] 1
    lappend scan_bypassed "[[$iterm getInst] getName]/SCD"
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend swept $name
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach input [lsort -unique $inputs] {
    if {[$block findNet $input] ne "NULL"} {
      dict set ::touched $input 1
    }
  }
  sweep [$data getName]
}
foreach name [dict keys $touched] {
  if {[$block findNet $name] eq "NULL"} {
    dict unset touched $name
  }
}
puts "patch: [llength $new_insts] cells added, [llength $swept] removed, [llength $scan_bypassed]\
      scan inputs bypassed, [dict size $touched] start nets touched"

# The new cones read register outputs that the start layout had already
# buffered to the library's fanout limit of 8. Where the new loads take a
# net over it, a buffer drives the new loads alone.
set fanout_limit 8
set fanout_buffers {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getSigType] ne "SIGNAL" || [live_loads $net] <= $fanout_limit} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $new_insts [$iterm getInst]] >= 0} {
      set inst [string map {\[ \\\[ \] \\\]} [[$iterm getInst] getName]]
      lappend pins [get_pins "$inst/[[$iterm getMTerm] getName]"]
    }
  }
  array unset existing
  foreach inst [$block getInsts] {
    set existing([$inst getName]) 1
  }
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pins \
    -buffer_name eco_fanout -net_name eco_fanout
  foreach inst [$block getInsts] {
    if {![info exists existing([$inst getName])]} {
      lappend new_insts $inst
      lappend fanout_buffers [$inst getName]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
  }
  puts "patch: $name has [live_loads $net] loads after a buffer took [llength $pins] new ones"
}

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

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} {
    set now [list {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne [lrange [dict get $start_places $name] 0 2]} {
      puts "patch: $name moved from [lrange [dict get $start_places $name] 0 2] to $now"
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
foreach name [dict keys $touched] {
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
global_route -end_incremental -congestion_report_file patch.congestion.rpt

set route [list detailed_route -output_drc patch.drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer [lindex [split $signal_layers -] end]]
{*}$route
clear_route_antennas patch $route 3

set violations 0
if {[file exists patch.drc.rpt]} {
  set stream [open patch.drc.rpt]
  while {[gets $stream line] >= 0} {
    if {[string match violation* $line]} {
      incr violations
    }
  }
  close $stream
}
if {$violations > 0} {
  fail "$violations routing violations, see patch.drc.rpt"
}
global_connect

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Only the scan inputs that bypass a removed register may change
set scan_changed {}
foreach inst [$block getInsts] {
  foreach pin {SCD SCE} {
    set key "[$inst getName]/$pin"
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {![dict exists $start_scan $key] || [dict get $start_scan $key] ne [[$iterm getNet] getName]} {
      lappend scan_changed $key
    }
  }
}
if {[lsort $scan_changed] ne [lsort $scan_bypassed] || [dict size $start_scan] == 0} {
  fail "scan connections changed: [lsort $scan_changed], expected [lsort $scan_bypassed]"
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

save_stage patch
write_abstract_lef -bloat_occupied_layers patch.lef

extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef patch.spef
read_spef patch.spef
report_stage patch
report_ends patch.changed.rpt "after the patch (extracted)"

set stream [open patch.summary.rpt w]
puts $stream "cells_added       [llength $new_insts]"
puts $stream "cells_removed     [llength $swept]"
puts $stream "fill_removed      [llength $fill_removed]"
puts $stream "fill_added        $fill_added"
puts $stream "start_cells_moved $moved"
puts $stream "nets_rerouted     [llength $rerouted]"
puts $stream "router_violations $violations"
puts $stream "scan_bypassed     [llength $scan_bypassed]"
puts $stream "fanout_buffers    [llength $fanout_buffers]"
puts $stream "added: [lsort [lmap inst $new_insts {$inst getName}]]"
puts $stream "removed: [lsort $swept]"
puts $stream "scan bypassed: [lsort $scan_bypassed]"
puts $stream "fill removed: [lsort $fill_removed]"
puts $stream "rerouted: [lsort $rerouted]"
close $stream

set stream [open patch.removed w]
puts $stream [join [lsort $swept] \n]
close $stream
puts "patch: done, see patch.summary.rpt"
