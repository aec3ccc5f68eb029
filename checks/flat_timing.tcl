# ============================================================================
# flat_timing.tcl : setup and hold across the hierarchy, both corners
# ============================================================================

source [file dirname [info script]]/load_timing.tcl

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Worst slack of one check at one corner, read back from its report
proc corner_slack {kind corner} {
  set file $::report_dir/flat_timing_${kind}_$corner.rpt
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  report_checks -path_delay $delay -corner $corner -digits 3 > $file
  set text [read [set channel [open $file]]]
  close $channel
  if {![regexp {(-?[0-9]+\.[0-9]+)\s+slack} $text -> slack]} {
    result 0 "$kind $corner" "no slack in [shown $file]"
    return
  }
  result [expr {$slack >= 0}] "$kind $corner" "worst slack $slack ns, path in [shown $file]"
}

# ----------------------------------------------------------------------------
# Every path, tile internals included
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  corner_slack setup $corner
  corner_slack hold $corner
}

finish
