# ============================================================================
# stage_power.tcl : typical power of a stage under a workload
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage $::env(STAGE)

if {$::env(STAGE) in {groute route}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------

# The sign-off activity file names every pin and sets it through the
# timer's internal setters, in transitions per second. The router has
# set_power_activity alone, so the setters are given here in its terms.
# Pins that the file does not name, such as new tree cells, are propagated.
namespace eval ::so {}
set annotated {}
proc ::sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  dict set ::annotated [get_full_name $pin] 1
}
proc ::sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  dict set ::annotated [get_full_name $port] 1
}
source $::env(ACTIVITY)

# A file of the other level matches only a few port names
set pin_count [expr {[llength [get_pins -hierarchical *]] + [llength [get_ports *]]}]
puts "power: [dict size $annotated] of $pin_count pins and ports take the workload's activity"
if {[dict size $annotated] < $pin_count / 2} {
  error "the activity file names fewer than half of the pins of $level"
}

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------

report_power -corner typ -digits 4

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [sta::sta_to_db_inst $cell] 1
}

proc is_clock_gate {inst} {
  string match *lgcp* [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc instance_watts {inst} {
  lindex [sta::instance_power [sta::db_to_sta_inst $inst] [sta::cmd_scene]] 3
}

# Walk each tree from its source. A cell belongs to the net of the nearest
# clock gate above it, or to the free-running tree when there is none.
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet] free
    }
  }
}

set network {}
set sinks   {}
while {[llength $queue]} {
  set queue [lassign $queue net root]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst isBlock] || [dict exists $registers $inst]} {
      dict incr sinks $root
      continue
    }
    if {[dict exists $network $inst]} {
      continue
    }
    set output [output_net $inst]
    set branch $root
    if {[is_clock_gate $inst]} {
      set branch [$inst getName]
    }
    dict set network $inst $branch
    if {$output ne ""} {
      lappend queue $output $branch
    }
  }
}

# ----------------------------------------------------------------------------
# Clock power by cell and by branch
# ----------------------------------------------------------------------------

set by_cell   {}
set by_branch {}
set total     0.0
dict for {inst branch} $network {
  set watts [instance_watts $inst]
  set total [expr {$total + $watts}]
  set kind  [expr {$branch eq "free" ? "free" : "gated"}]
  set key   [list $kind [[$inst getMaster] getName]]
  dict set by_cell $key count [expr {[dict exists $by_cell $key count] ? [dict get $by_cell $key count] + 1 : 1}]
  dict set by_cell $key watts [expr {([dict exists $by_cell $key watts] ? [dict get $by_cell $key watts] : 0.0) + $watts}]
  if {![is_clock_gate $inst]} {
    dict set by_branch $branch buffers \
      [expr {[dict exists $by_branch $branch buffers] ? [dict get $by_branch $branch buffers] + 1 : 1}]
  }
  dict set by_branch $branch watts \
    [expr {([dict exists $by_branch $branch watts] ? [dict get $by_branch $branch watts] : 0.0) + $watts}]
}

puts ""
puts "Clock network: [dict size $network] cells, [format %.3f [expr {$total * 1e3}]] mW"
puts ""
puts [format "%-6s %-20s %6s %10s" kind cell count mW]
foreach key [lsort [dict keys $by_cell]] {
  lassign $key kind cell
  puts [format "%-6s %-20s %6d %10.3f" $kind $cell [dict get $by_cell $key count] \
    [expr {[dict get $by_cell $key watts] * 1e3}]]
}

# Gates and the trees under them, the costliest first
set rows {}
dict for {branch values} $by_branch {
  set buffers [expr {[dict exists $values buffers] ? [dict get $values buffers] : 0}]
  set count   [expr {[dict exists $sinks $branch] ? [dict get $sinks $branch] : 0}]
  lappend rows [list $branch $count $buffers [dict get $values watts]]
}
set gated_watts 0.0
foreach row $rows {
  if {[lindex $row 0] ne "free"} {
    set gated_watts [expr {$gated_watts + [lindex $row 3]}]
  }
}
puts ""
puts [format "%-48s %6s %8s %10s" branch sinks buffers mW]
foreach row [lsort -real -decreasing -index 3 $rows] {
  lassign $row branch count buffers watts
  puts [format "%-48s %6d %8d %10.3f" $branch $count $buffers [expr {$watts * 1e3}]]
}
puts [format "%-48s %6s %8s %10.3f" "gated, all" "" "" [expr {$gated_watts * 1e3}]]
