# ============================================================================
# image.tcl : layout picture of one stage from its DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

if {[info exists ::env(IMAGE_AREA)]} {
  save_image -area $::env(IMAGE_AREA) -width $::env(IMAGE_WIDTH) $::env(IMAGE)
} else {
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
}
