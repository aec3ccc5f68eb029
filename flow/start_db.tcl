# ============================================================================
# start_db.tcl : a level's release 1.0 layout as a sign-off start database
# ============================================================================

# The sign-off command reads databases of its own schema only, so the
# routed 1.0 layout is read from its DEF and written again.

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
write_db $::env(DB)
