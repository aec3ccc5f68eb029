# ============================================================================
# load_timing.tcl : flat macro timing with the tile netlist
# ============================================================================

# Each level is read from the latest stage whose netlist exists. Anything
# short of routed netlists with parasitics at both levels fails the check.
set build     $::env(BUILD)
set stages    {eco route cts place}
set level_dir(rrc_tile) $::env(TILE_DIR)
set level_dir(rrc_top)  $::env(TOP_DIR)
set complete  1
set passed    0
set failed    0

proc result {ok item detail} {
  if {$ok} {
    incr ::passed
    puts [format "pass  %-26s %s" $item $detail]
  } else {
    incr ::failed
    puts [format "FAIL  %-26s %s" $item $detail]
  }
}

proc note {item detail} {
  puts [format "info  %-26s %s" $item $detail]
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# Build files are named from the build folder, project files from the root
proc shown {path} {
  foreach base [list $::build $::env(ROOT)] {
    if {[string first $base/ $path] == 0} {
      return [string range $path [string length $base/] end]
    }
  }
  return $path
}

proc level_stage {level} {
  foreach stage $::stages {
    if {[file exists $::level_dir($level)/$stage/$stage.v]} {
      return $stage
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Both corners share one session, so the late arrival of a pin is the slow
# corner's and the early arrival is the fast corner's.
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env(LIBS_[string toupper $corner]) {
    if {![file exists $library]} {
      result 0 "input library" "missing: [shown $library]"
      finish
    }
    read_liberty -corner $corner $library
  }
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

foreach level {rrc_tile rrc_top} {
  set stage [level_stage $level]
  if {$stage eq ""} {
    result 0 "input $level" "no netlist under [shown $level_dir($level)]"
    finish
  }
  set netlist($level) $level_dir($level)/$stage/$stage.v
  set spef($level)    $level_dir($level)/$stage/$stage.spef
  read_verilog $netlist($level)
  note "netlist $level" [shown $netlist($level)]
  if {$stage ni {eco route}} {
    set complete 0
    note "not read" "[shown $level_dir($level)/route/route.v] (missing)"
  }
}
link_design rrc_top

set tiles [lsort [lmap cell [get_cells -filter "ref_name == rrc_tile" *] {get_full_name $cell}]]
note "tiles" "[llength $tiles] instances linked to the tile netlist"

foreach level {rrc_tile rrc_top} {
  if {![file exists $spef($level)]} {
    set complete 0
    note "not read" "[shown $spef($level)] (missing), wires of $level are ideal"
    continue
  }
  if {$level eq "rrc_top"} {
    read_spef $spef($level)
  } else {
    foreach tile $tiles {
      read_spef -path $tile $spef($level)
    }
  }
  note "parasitics $level" [shown $spef($level)]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
note "constraints" [shown $::env(SDC)]

result $complete "routed inputs" \
  [expr {$complete ? "netlists and parasitics of both levels" : "figures below rest on unrouted or unextracted levels"}]
