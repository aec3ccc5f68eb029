# ============================================================================
# flow_gate.tcl : constraint and layout facts of a routed level
# ============================================================================

set report [open $::env(REPORT) w]

proc item {key count detail} {
  puts $::report [format "%-14s %6d  %s" $key $count $detail]
}

# ----------------------------------------------------------------------------
# Views and layout
# ----------------------------------------------------------------------------

foreach library $::env(LIBS) {
  read_liberty $library
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Queries that match nothing are warnings of read_sdc, so its messages are
# kept in a file of their own and counted there.
set ::clock_tree_built 1
set sdc_log $::env(REPORT).sdc.log
sta::redirect_file_begin $sdc_log
set sdc_failed [catch {read_sdc $::env(SDC)} sdc_error]
sta::redirect_file_end
set_propagated_clock [all_clocks]

set unmatched {}
set stream [open $sdc_log]
foreach line [split [read $stream] \n] {
  if {[regexp -nocase {not found|no valid objects|matches no} $line]} {
    lappend unmatched [string trim $line]
  }
}
close $stream
if {$sdc_failed} {
  lappend unmatched "read_sdc stopped: $sdc_error"
}
item unmatched [llength $unmatched] [expr {[llength $unmatched] ? [join [lrange $unmatched 0 4] " | "] : "every query of the SDC matched"}]

set setup_log $::env(REPORT).setup.log
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_log
set unconstrained {}
set unclocked {}
set stream [open $setup_log]
set section ""
foreach line [split [read $stream] \n] {
  if {[regexp -nocase {unconstrained endpoint} $line]} {
    set section unconstrained
  } elseif {[regexp -nocase {no clock|unclocked} $line]} {
    set section unclocked
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> name] && $section ne ""} {
    lappend $section $name
  } elseif {[string trim $line] ne ""} {
    set section ""
  }
}
close $stream
item unconstrained [llength $unconstrained] [expr {[llength $unconstrained] ? [join [lrange $unconstrained 0 4] " "] : "every endpoint constrained"}]
item unclocked [llength $unclocked] [expr {[llength $unclocked] ? [join [lrange $unclocked 0 4] " "] : "every register clocked"}]

# The layout facts below hold in every mode, so a second mode skips them
if {[info exists ::env(CONSTRAINTS_ONLY)] && $::env(CONSTRAINTS_ONLY)} {
  close $report
  exit
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set grid [[ord::get_db_tech] getManufacturingGrid]
set die  [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend illegal "[$inst getName] off the [expr {double($grid) / $dbu}] um grid at ([expr {double($x) / $dbu}] [expr {double($y) / $dbu}])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "[$inst getName] outside the die"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
    lappend illegal "[$inst getName] [$inst getPlacementStatus]"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}
if {[llength $illegal]} {
  item macros [llength $illegal] [join [lrange $illegal 0 4] ", "]
} else {
  item macros 0 "[llength $macros] macros placed legally"
}

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

set supply_faults {}
foreach net {VDD VSS} {
  set errors $::env(REPORT).$net.errors
  file delete $errors
  if {[catch {check_power_grid -net $net -error_file $errors} message]} {
    lappend supply_faults "$net: $message"
  } elseif {[file exists $errors] && [file size $errors] > 0} {
    lappend supply_faults "$net: see $errors"
  }
}
if {[llength $supply_faults]} {
  item supply [llength $supply_faults] [join $supply_faults " | "]
} else {
  item supply 0 "every shape of VDD and VSS connected"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# A signal net with two or more terminals and no wire is unrouted
set unrouted {}
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terminals < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  item unrouted [llength $unrouted] "of $signal_nets signal nets, such as [join [lrange $unrouted 0 4] { }]"
} else {
  item unrouted 0 "$signal_nets signal nets routed"
}

close $report
