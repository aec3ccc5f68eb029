# ============================================================================
# image.tcl : layout picture of one stage from its DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Congestion map of a global route
#
# The router's congestion report is loaded as markers and drawn over the
# cells with the wires hidden. Markers are drawn only in a session with a
# window, which runs offscreen and must be closed at the end.
if {[info exists ::env(MARKERS)] && [gui::enabled]} {
  set block [ord::get_db_block]
  if {[file exists $::env(MARKERS)]} {
    set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::env(MARKERS)]
    gui::select_marker_category $category
  }
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::fit
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -width $::env(IMAGE_WIDTH) $::env(IMAGE)
  exit
}

if {[info exists ::env(IMAGE_AREA)]} {
  save_image -area $::env(IMAGE_AREA) -width $::env(IMAGE_WIDTH) $::env(IMAGE)
} else {
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
}
