# ============================================================================
# antenna.tcl : gate and diffusion areas of a level's pins
# ============================================================================

# Largest gate and diffusion area of each master pin's antenna model. A pin
# that lists its area on several layers counts the same gate once.
proc pin_gate_area {mterm} {
  if {![$mterm hasDefaultAntennaModel]} {
    return 0.0
  }
  set area 0.0
  foreach entry [[$mterm getDefaultAntennaModel] getGateArea] {
    set area [expr {max($area, [lindex $entry 0])}]
  }
  return $area
}

proc pin_diff_area {mterm} {
  set area 0.0
  foreach entry [$mterm getDiffArea] {
    set area [expr {max($area, [lindex $entry 0])}]
  }
  return $area
}

# Gate area that each input port drives and diffusion area that drives each
# output port, summed over the instance pins on the port's net
proc port_antenna_areas {} {
  set areas {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      switch [$mterm getIoType] {
        INPUT  { set gate [expr {$gate + [pin_gate_area $mterm]}] }
        OUTPUT { set diff [expr {$diff + [pin_diff_area $mterm]}] }
      }
    }
    dict set areas [$bterm getName] [list [$bterm getIoType] $gate $diff]
  }
  return $areas
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Each pin of a written abstract gets the areas of the query. An area that
# the abstract already gives must agree with it, and a missing one is added
# on the pin's layer. The table of every pin goes to the report.
proc annotate_pin_antennas {lef report} {
  set areas [port_antenna_areas]
  set tolerance 1e-5

  set file [open $lef]
  set lines [split [read $file] \n]
  close $file

  set output {}
  set pin ""
  set block {}
  set added 0
  set agreed 0
  set rows {}
  foreach line $lines {
    if {$pin eq "" && [regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
      set pin $name
      set block [list $line]
      continue
    }
    if {$pin eq ""} {
      lappend output $line
      continue
    }
    lappend block $line
    if {![regexp {^\s*END\s+(\S+)\s*$} $line -> ended] || $ended ne $pin} {
      continue
    }

    # One whole pin block
    set written(gate) ""
    set written(diff) ""
    set layer ""
    foreach entry $block {
      regexp {^\s*ANTENNAGATEAREA\s+([\d.eE+-]+)} $entry -> written(gate)
      regexp {^\s*ANTENNADIFFAREA\s+([\d.eE+-]+)} $entry -> written(diff)
      if {$layer eq "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $entry -> found]} {
        set layer $found
      }
    }
    if {[dict exists $areas $pin]} {
      lassign [dict get $areas $pin] direction gate diff
      set wanted {}
      if {$gate > 0} {
        lappend wanted gate $gate
      }
      if {$diff > 0} {
        lappend wanted diff $diff
      }
      set inserted {}
      foreach {kind value} $wanted {
        if {$written($kind) eq ""} {
          if {$kind eq "gate"} {
            lappend inserted "    ANTENNAMODEL OXIDE1 ;"
            lappend inserted [format "    ANTENNAGATEAREA %.6f LAYER %s ;" $value $layer]
          } else {
            lappend inserted [format "    ANTENNADIFFAREA %.6f LAYER %s ;" $value $layer]
          }
          incr added
        } elseif {abs($written($kind) - $value) > $tolerance} {
          error "antenna: $pin has $kind area $written($kind) in the abstract, $value by query"
        } else {
          incr agreed
        }
      }
      if {[llength $inserted]} {
        set at [lsearch -regexp $block {^\s*PORT\s*$}]
        set block [linsert $block $at {*}$inserted]
      }
      lappend rows [format "%-24s %-7s %10.4f %10.4f" $pin [string tolower $direction] $gate $diff]
    }
    lappend output {*}$block
    set pin ""
  }
  if {$pin ne ""} {
    error "antenna: pin $pin of $lef has no end"
  }

  set file [open $lef w]
  puts -nonewline $file [join $output \n]
  close $file

  set stream [open $report w]
  puts $stream [format "%-24s %-7s %10s %10s" pin dir gate_um2 diff_um2]
  foreach row [lsort $rows] {
    puts $stream $row
  }
  close $stream

  set gates 0
  set diffs 0
  set bare {}
  dict for {name entry} $areas {
    lassign $entry direction gate diff
    if {$gate > 0} {
      incr gates
    }
    if {$diff > 0} {
      incr diffs
    }
    if {$gate == 0 && $diff == 0} {
      lappend bare $name
    }
  }
  puts "antenna: [dict size $areas] signal pins, $gates with gate area, $diffs with diffusion area,\
        $agreed areas as written, $added added"
  if {[llength $bare]} {
    puts "antenna: [llength $bare] pins reach no gate or driver, such as [lindex [lsort $bare] 0]"
  }
}

# ----------------------------------------------------------------------------
# Detailed routes
# ----------------------------------------------------------------------------

# Violations that the detailed routes still hold are repaired, diodes and
# bridges as the router chooses, and the changed nets routed again by the
# given command. A route that keeps violations after the last round stops
# the stage.
proc clear_route_antennas {stage route rounds} {
  set violations [check_antennas -report_file $stage.antenna.rpt]
  puts "$stage: $violations antenna violations after detailed routing"
  for {set round 1} {$violations > 0 && $round <= $rounds} {incr round} {
    repair_antennas -ratio_margin 10
    {*}$route
    set violations [check_antennas -report_file $stage.antenna.rpt]
    puts "$stage: $violations antenna violations after repair round $round"
  }
  if {$violations > 0} {
    error "$stage: $violations antenna violations left, see $stage.antenna.rpt"
  }
}
