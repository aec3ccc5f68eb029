# ============================================================================
# handoff_sdc.tcl : stand-alone constraints of one level and mode
# ============================================================================

# The level's SDC is evaluated with its commands recorded instead of run.
# Port budgets come out as plain numbers against clk_px, because the mean
# clock arrival is only known inside a layout session.

set sdc    [lindex $argv 0]
set output [lindex $argv 1]
set mode   $::env(MODE)
set level  [file rootname [file tail $sdc]]
set lines  {}

# ----------------------------------------------------------------------------
# Object queries
# ----------------------------------------------------------------------------

proc query {command args} {
  if {[llength $args] == 0} {
    return "\[$command\]"
  }
  set patterns [join $args]
  if {[llength $patterns] == 1} {
    return "\[$command $patterns\]"
  }
  return "\[$command {$patterns}\]"
}

foreach command {get_ports get_clocks get_pins all_inputs all_outputs all_clocks current_design} {
  proc $command {args} "query $command {*}\$args"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

proc word {value} {
  if {[regexp {^\[.*\]$} $value] || [regexp {^[-\w.*/]+$} $value]} {
    return $value
  }
  return "{$value}"
}

proc record {command args} {
  set words [list $command]
  foreach value $args {
    lappend words [word $value]
  }
  lappend ::lines [join $words]
}

foreach command {
  create_clock set_clock_uncertainty set_clock_transition set_clock_latency
  set_timing_derate set_case_analysis set_max_fanout set_max_transition set_load
  set_driving_cell set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path set_input_transition set_disable_timing
} {
  proc $command {args} "record $command {*}\$args"
}

# The mean-arrival helper is read from the machine's tools. It is replaced
# by the clock alone, which is what it gives before a clock tree exists.
rename source tcl_source
proc source {path} {
  if {[string match $::env(SDC_INCLUDE_DIR)/* [file normalize $path]]} {
    proc at_mean_arrival {clock} {
      return [list -clock $clock]
    }
    return
  }
  uplevel 1 [list tcl_source $path]
}

# Any other command stops the run, so that nothing is left out unseen
proc unknown {args} {
  error "handoff_sdc: no stand-in for '[lindex $args 0]' in $::sdc"
}

tcl_source $sdc

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set channel [open $output w]
puts $channel "# $level, mode $mode, from [file tail $sdc]"
puts $channel "# Port budgets count from the mean arrival of clk_px at the level's registers."
puts $channel ""
foreach line $lines {
  puts $channel $line
}
close $channel
