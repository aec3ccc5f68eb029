# ============================================================================
# common.tcl : libraries, checkpoints and hooks shared by every stage
# ============================================================================

set level     $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set flow_dir  $::env(FLOW_DIR)

source $flow_dir/$level.cfg.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# A session that writes a timing view loads one corner alone, because the
# views of a session with several corners all get the slow clock to output.
set corners {slow fast}
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------

# The flow leaves scan enable free, so that its tree is buffered and the
# shift paths get hold repair. Sign-off holds it low in functional mode.
# It changes only in shift mode, whose 40 ns are about six functional cycles.
proc read_constraints {} {
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports scan_en]
  set_multicycle_path 6 -setup -from [get_ports scan_en]
  set_multicycle_path 5 -hold  -from [get_ports scan_en]
  source $::env(PLATFORM)/setRC.tcl
  set_dont_use $::env(DONT_USE_LAYOUT)
}

# Port budgets count from the mean arrival of the built tree once the SDC
# sees clock_tree_built, so that is set before the constraints are read.
proc load_stage {stage} {
  read_db $::level_dir/$stage/$stage.odb
  if {$stage in {cts groute route}} {
    set ::clock_tree_built 1
  }
  read_constraints
  if {$stage in {cts groute route}} {
    set_propagated_clock [all_clocks]
  }
}

proc save_stage {stage} {
  write_db  $stage.odb
  write_def $stage.def
  write_verilog $stage.v
}

# ----------------------------------------------------------------------------
# Hooks
# ----------------------------------------------------------------------------

# Tool-specific settings stay outside the flow and are sourced when present
proc run_hook {name} {
  if {![info exists ::env(HOOKS)]} {
    return
  }
  set script $::env(HOOKS)/$name.tcl
  if {[file exists $script]} {
    uplevel #0 [list source $script]
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc report_stage {stage} {
  set corner [lindex $::corners 0]
  report_design_area                                        > $stage.area.rpt
  report_worst_slack -max -digits 3                         > $stage.slack.rpt
  report_tns -digits 3                                     >> $stage.slack.rpt
  report_worst_slack -min -digits 3                        >> $stage.slack.rpt
  report_checks -path_delay max -group_path_count 10 -format end -corner $corner > $stage.ends.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 -corner $corner                               > $stage.paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage.limits.rpt
}

# A full global route, timing-weighted on the level's share of nets, and
# its gcells over their adjusted capacity with the tracks by which their
# layers are over. Each entry of the congestion report gives the gcell's
# capacity and use summed over its layers, and the excess of its layers
# apart as its congestion. The router stores the entries as markers in the
# database and writes the stored ones to the report of a later route that
# has none, so they are cleared first. The count read from the report must
# match the markers that the route stored.
proc full_global_route {report} {
  set block [ord::get_db_block]
  set category [$block findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  file delete markers.rpt $report
  global_route -congestion_report_file markers.rpt -critical_nets_percentage $::route_critical_nets

  set stored 0
  set category [$block findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    set stored [$category getMarkerCount]
  }
  set gcells 0
  set tracks 0
  if {[file exists markers.rpt]} {
    file rename markers.rpt $report
    set stream [open $report]
    while {[gets $stream line] >= 0} {
      if {[regexp {congestion:(\d+)} $line -> excess]} {
        incr gcells
        incr tracks $excess
      }
    }
    close $stream
  }
  if {$gcells != $stored} {
    error "global route: $stored congestion markers stored, $gcells read from $report"
  }
  list $gcells $tracks
}

# Area of the cells that hold repair adds (hold<N>) over the level's own
# standard-cell area, fill and macros left out
proc hold_share {} {
  set total 0.0
  set hold  0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set total [expr {$total + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
      set hold [expr {$hold + $area}]
    }
  }
  expr {$hold / $total}
}
