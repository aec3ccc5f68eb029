# ============================================================================
# rrc_tile.floorplan.tcl : tile outline and edge pins
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The height is fixed by the row of tiles at the top, and the width is the
# configuration's
set row_height  3.78
set site_width  0.48
set die_height  [expr {$die_rows * $row_height}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set core_width  [expr {$die_width - 2 * $core_margin_x}]
puts "floorplan: [format %.0f [cell_area]] um2 of cells, [format %.1f [expr {100.0 * [cell_area] / ($core_width * $core_height)}]]% of the core"

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                   [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
make_cell_tracks
puts "floorplan: tile outline [format %.2f $die_width] x [format %.2f $die_height] um"

# ----------------------------------------------------------------------------
# Edge pins
# ----------------------------------------------------------------------------

# Each west pin sits at exactly the height of its east partner, so one
# abstract serves every tile and the channel wires run straight.
set pairs {}
foreach bus $edge_buses {
  lassign $bus west east
  foreach west_bit [port_bits $west] east_bit [port_bits $east] {
    if {$west_bit eq "" || $east_bit eq ""} {
      error "floorplan: $west and $east differ in width"
    }
    lappend pairs $west_bit $east_bit
  }
}

set track     0.42
set count     [expr {[llength $pairs] / 2}]
set pitch     [expr {floor($core_height / $count / $track) * $track}]
set first_y   [expr {round(($core_margin_y + ($core_height - ($count - 1) * $pitch) / 2) / $track) * $track}]
puts "floorplan: $count pin pairs at a pitch of [format %.2f $pitch] um"

set index 0
foreach {west_bit east_bit} $pairs {
  set y [expr {$first_y + $index * $pitch}]
  place_pin -pin_name $west_bit -layer $edge_pin_layer -location [list 0 $y] \
    -pin_size $edge_pin_size -force_to_die_boundary
  place_pin -pin_name $east_bit -layer $edge_pin_layer -location [list $die_width $y] \
    -pin_size $edge_pin_size -force_to_die_boundary
  incr index
}

# Clock, reset and scan enable enter from the north band
set x [expr {round(($die_width / 2 - $north_pin_spacing) / $site_width) * $site_width}]
foreach port $north_pins {
  place_pin -pin_name $port -layer $north_pin_layer -location [list $x $die_height] \
    -pin_size $north_pin_size -force_to_die_boundary
  set x [expr {$x + $north_pin_spacing}]
}
