# ============================================================================
# pdn.tcl : supply connections and power grid
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage floorplan
run_hook pdn

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -pins $grid_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
foreach strap $grid_straps {
  lassign $strap layer width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}
foreach pair $grid_connects {
  add_pdn_connect -grid core -layers $pair
}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

foreach macro_grid $macro_grids {
  lassign $macro_grid name masters straps connects orients
  set selection [list -cells $masters]
  if {[llength $orients]} {
    lappend selection -orient $orients
  }
  define_pdn_grid -name $name -macro {*}$selection -grid_over_boundary
  foreach strap $straps {
    lassign $strap layer width pitch offset
    add_pdn_stripe -grid $name -layer $layer -width $width -pitch $pitch -offset $offset
  }
  foreach pair $connects {
    add_pdn_connect -grid $name -layers $pair
  }
}

pdngen

save_stage pdn
