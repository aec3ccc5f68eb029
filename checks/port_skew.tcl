# ============================================================================
# port_skew.tcl : clock skew at port registers across the hierarchy
# ============================================================================

source [file dirname [info script]]/load_timing.tcl

set skew_limit 0.7

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# The clock, the asynchronous reset and scan enable reach nearly every
# register, so they mark no port register.
set global_ports {clk_px rst_n scan_en}

proc registers {cells} {
  set found {}
  foreach cell $cells {
    if {[regexp {^sg13g2_s?dfrbp} [get_property $cell ref_name]]} {
      lappend found [get_full_name $cell]
    }
  }
  return $found
}

proc port_registers {inputs outputs} {
  set found {}
  if {[llength $inputs]} {
    lappend found {*}[registers [get_fanout -from $inputs -flat -only_cells -endpoints_only]]
  }
  if {[llength $outputs]} {
    lappend found {*}[registers [get_fanin -to $outputs -flat -only_cells -startpoints_only]]
  }
  lsort -unique $found
}

set inputs [lmap port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in $global_ports} { continue } else { set port }
}]
set groups(top) [port_registers $inputs [get_ports -filter "direction == output"]]

foreach tile $tiles {
  set inputs  {}
  set outputs {}
  foreach pin [get_pins $tile/*] {
    if {[regsub {\[\d+\]$} [get_property $pin name] ""] in $global_ports} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set groups($tile) [port_registers $inputs $outputs]
}

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------

# The late arrival is taken at the slow corner and the early one at the fast
proc arrival_range {names property} {
  set low  {}
  set high {}
  foreach name $names {
    set arrival [get_property [get_pins $name/CLK] $property]
    if {$low eq "" || $arrival < [lindex $low 0]} {
      set low [list $arrival $name]
    }
    if {$high eq "" || $arrival > [lindex $high 0]} {
      set high [list $arrival $name]
    }
  }
  list $low $high
}

set everything {}
foreach group [lsort [array names groups]] {
  lappend everything {*}$groups($group)
  lassign [arrival_range $groups($group) arrival_max_rise] low high
  note "registers $group" [format "%d, slow arrival %.3f to %.3f ns" \
    [llength $groups($group)] [lindex $low 0] [lindex $high 0]]
}
set everything [lsort -unique $everything]

foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
  lassign [arrival_range $everything $property] low high
  set skew [expr {[lindex $high 0] - [lindex $low 0]}]
  result [expr {$skew <= $skew_limit}] "port skew $corner" \
    [format "%.3f ns over %d registers (limit %.1f), earliest %.3f at %s, latest %.3f at %s" \
      $skew [llength $everything] $skew_limit [lindex $low 0] [lindex $low 1] [lindex $high 0] [lindex $high 1]]
}

finish
