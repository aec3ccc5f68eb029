# ============================================================================
# rrc_top.floorplan.tcl : macro outline, memories, tiles and pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Memory instances of one master whose name holds the given text, in name
# order. Names are compared without the escapes that brackets carry.
proc memories {master text} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string first $text $name] >= 0} {
      lappend found [list $name $inst]
    }
  }
  if {![llength $found]} {
    error "floorplan: no memory $master named *$text*"
  }
  lmap entry [lsort -index 0 $found] { lindex $entry 1 }
}

proc width_of {inst} {
  microns [[$inst getMaster] getWidth]
}

proc height_of {inst} {
  microns [[$inst getMaster] getHeight]
}

proc on_sites {x} {
  expr {ceil($x / $::site_width - 1e-6) * $::site_width}
}

# ----------------------------------------------------------------------------
# Memories by group
# ----------------------------------------------------------------------------

set coverage_pairs {}
for {set subrow 0} {$subrow < 4} {incr subrow} {
  set pair {}
  for {set buffer 0} {$buffer < 2} {incr buffer} {
    lappend pair [memories RM_IHPSG13_1P_256x32_c2_bm_bist "g_buffer\[$buffer\].g_subrow\[$subrow\]"]
  }
  lappend coverage_pairs $pair
}
set lines [memories RM_IHPSG13_1P_256x48_c2_bm_bist u_line]
set gain  [memories RM_IHPSG13_2P_256x32_c2_bm_bist u_gain_table]
foreach name {x y xx xy} {
  set sums($name) [memories RM_IHPSG13_2P_256x32_c2_bm_bist "u_sram_$name."]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The unit of a cell is the deepest name of unit_zones that holds it: a
# unit's sub-unit may stand in a zone of its own.
proc unit_of {name} {
  set parts [split [string map {\\ {}} $name] .]
  for {set depth [expr {min(2, [llength $parts] - 1)}]} {$depth > 0} {incr depth -1} {
    set unit [join [lrange $parts 0 [expr {$depth - 1}]] .]
    if {$unit in $::zoned_units} {
      return $unit
    }
  }
  return ""
}
set zoned_units {}
foreach {zone units} $unit_zones {
  lappend zoned_units {*}$units
}

# Area of the cells of the given units
proc unit_area {units} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [unit_of [$inst getName]] in $units} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

set tile_width     [width_of [$block findInst u_tile0]]
set tile_height    [height_of [$block findInst u_tile0]]
set tile_rows      [expr {round($tile_height / $row_height)}]
set coverage_width [width_of [lindex $coverage_pairs 0 0]]
set coverage_block [expr {8 * ($coverage_width + 2 * $sram_halo) * ([height_of [lindex $coverage_pairs 0 0]] + 2 * $pin_edge_halo)}]
set line_width     [tcl::mathfunc::max [width_of [lindex $lines 0]] [width_of $gain]]
set sums_height    [height_of $sums(x)]
set render_cells   [unit_area [dict get $unit_zones render]]

# The renderer's region takes its cells at the set share of the zone's free
# core, and the east region the turned fit sums. A taller core leaves the
# renderer narrower, so the band grows row by row until the outline keeps
# to the aspect limit.
# Memories, tiles and channels stand on whole numbers of sites from the
# die origin, so that the memories' supply pins meet the grid's vias on
# the manufacturing grid and the tiles' north pins sit on the Metal4
# tracks.
proc lay_out_regions {} {
  foreach name {core_margin_x render_width sram_halo coverage_width middle_width line_width window_gap
                tile_width tile_channel east_strip sums_height sums_channel sums_back} {
    upvar #0 $name $name
  }
  foreach name {coverage_x0 coverage_x1 line_x0 line_x1 tile_x0 tiles_x1 east_x0 sums_x0 sums_x1 die_width} {
    upvar #0 $name $name
  }
  set coverage_x0 [on_sites [expr {$core_margin_x + $render_width + $sram_halo}]]
  set coverage_x1 [expr {$coverage_x0 + $coverage_width}]
  set line_x0     [on_sites [expr {$coverage_x1 + $sram_halo + $middle_width + $sram_halo}]]
  set line_x1     [expr {$line_x0 + $line_width}]

  set tile_x0   [on_sites [expr {$line_x1 + $window_gap}]]
  set tiles_x1  [expr {$tile_x0 + 4 * $tile_width + 3 * $tile_channel}]
  set east_x0   $tiles_x1
  set sums_x0   [expr {$east_x0 + $east_strip + $sram_halo}]
  set sums_x1   [expr {$sums_x0 + 4 * $sums_height + 2 * $sums_channel + $sums_back}]
  set die_width [on_sites [expr {$sums_x1 + $sram_halo + $core_margin_x}]]
}

set band_rows $north_band_rows
while {1} {
  set core_height  [expr {($south_strip_rows + $tile_rows + $band_rows) * $row_height}]
  set zone_width   [expr {($render_cells / $render_utilization + $coverage_block) / $core_height}]
  set render_width [expr {$zone_width - $coverage_width - 3 * $sram_halo - $middle_width}]
  lay_out_regions
  set die_height [expr {$core_height + 2 * $core_margin_y}]
  if {$die_width <= $aspect_limit * $die_height} {
    break
  }
  incr band_rows
}

# The kept outline sets the renderer's region, which gives or takes the
# difference
if {[info exists die_width_kept]} {
  for {set try 0} {$try < 4 && abs($die_width - $die_width_kept) > 1e-3} {incr try} {
    set render_width [expr {$render_width - ($die_width - $die_width_kept)}]
    lay_out_regions
  }
  if {abs($die_width - $die_width_kept) > 1e-3} {
    error "floorplan: outline [format %.2f $die_width] um wide, not the kept [format %.2f $die_width_kept] um"
  }
}
puts "floorplan: renderer region [format %.2f $render_width] um for [format %.0f $render_cells] um2 of cells"
puts "floorplan: outline [format %.2f $die_width] x [format %.2f $die_height] um, band of $band_rows rows"

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                   [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
make_cell_tracks

set core_bottom $core_margin_y
set core_top    [expr {$die_height - $core_margin_y}]

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Four tiles in a row across the middle, tile t west of tile t+1, so that
# every east pin faces its west partner across one channel.
set tile_y [expr {$core_bottom + $south_strip_rows * $row_height}]
for {set tile 0} {$tile < 4} {incr tile} {
  set x [expr {$tile_x0 + $tile * ($tile_width + $tile_channel)}]
  place_macro -macro_name u_tile$tile -location [list $x $tile_y] -orientation R0 -exact
}
set tiles_y1 [expr {$tile_y + $tile_height}]
puts "floorplan: tiles from x [format %.2f $tile_x0] to [format %.2f $tiles_x1] um"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# A face-to-face pair: the lower macro mirrored so that its pins face up,
# the upper one upright with its pins facing down, rows between them.
# The pair's channel is kept for the wire channels below.
proc place_pair {lower upper x channel_y channel} {
  place_macro -macro_name [$lower getName] -orientation MX -exact \
    -location [list $x [expr {$channel_y - [height_of $lower]}]]
  place_macro -macro_name [$upper getName] -orientation R0 -exact \
    -location [list $x [expr {$channel_y + $channel}]]
  set width [tcl::mathfunc::min [width_of $lower] [width_of $upper]]
  lappend ::pair_channels [list [lindex [split [$lower getName] .] 0] $x $channel_y [expr {$x + $width}] $channel]
}
set pair_channels {}

# Pairs stacked back to back from the core bottom up, channels on the row
# grid. The height of the next one is returned.
proc stack_up {pairs x y {channel {}}} {
  if {$channel eq {}} {
    set channel $::sram_channel
  }
  foreach pair $pairs {
    lassign $pair lower upper
    set channel_y [expr {ceil(($y + [height_of $lower]) / $::row_height) * $::row_height}]
    place_pair $lower $upper $x $channel_y $channel
    set y [expr {$channel_y + $channel + [height_of $upper] + 2 * $::pin_edge_halo}]
  }
  return $y
}

# Pairs stacked back to back from the core top down
proc stack_down {pairs x y {channel {}}} {
  if {$channel eq {}} {
    set channel $::sram_channel
  }
  foreach pair [lreverse $pairs] {
    lassign $pair lower upper
    set channel_y [expr {floor(($y - [height_of $upper] - $channel) / $::row_height) * $::row_height}]
    place_pair $lower $upper $x $channel_y $channel
    set y [expr {$channel_y - [height_of $lower] - 2 * $::pin_edge_halo}]
  }
  return $y
}

# Coverage: one pair for each subrow, buffer 0 below buffer 1. The spare
# height of the column goes into one gap below the last pair, through which
# the renderer's nets cross between its cells on either side.
set gap_y0 [stack_up [lrange $coverage_pairs 0 end-1] $coverage_x0 $core_bottom]
set gap_y1 [stack_down [lrange $coverage_pairs end end] $coverage_x0 $core_top]
puts "floorplan: coverage gap from y [format %.2f $gap_y0] to [format %.2f $gap_y1] um"

# Line buffers in order, the last one paired with the gain table. The
# window logic takes the height of the first tile's reference pins between
# two line buffers that face it, a pair below them on the core bottom and
# the gain table's pair at the core top.
lassign $lines line0 line1 line2 line3 line4
set y [expr {ceil([stack_up [list [list $line0 $line1]] $line_x0 $core_bottom] / $row_height) * $row_height}]
place_macro -macro_name [$line2 getName] -orientation MX -exact -location [list $line_x0 $y]
set window_y0 [expr {$y + [height_of $line2]}]

set y [stack_down [list [list $line4 $gain]] $line_x0 $core_top $gain_channel]
set y [expr {floor(($y - [height_of $line3]) / $row_height) * $row_height}]
place_macro -macro_name [$line3 getName] -orientation R0 -exact -location [list $line_x0 $y]
puts "floorplan: window logic from y [format %.2f $window_y0] to [format %.2f $y] um"

# Fit sums turned upright with their tops level with the tiles', so that
# the band continues over them into the east region. Each pin edge faces a
# channel that opens south onto the logic beside the last tile's fit and
# result pins: x faces y across one channel and xx faces xy across the
# other, with y and xx back to back. Turned by 90 degrees a macro has its
# pins on its east edge, by 270 degrees on its west edge.
set sums_y0 [expr {floor(($tiles_y1 - $pin_edge_halo - [width_of $sums(x)]) / $row_height) * $row_height}]
set x $sums_x0
foreach {name orient gap} [list x R90 $sums_channel y R270 $sums_back xx R90 $sums_channel xy R270 0] {
  place_macro -macro_name [$sums($name) getName] -orientation $orient -exact -location [list $x $sums_y0]
  set x [expr {$x + $sums_height + $gap}]
}

# Every macro must have been found and placed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "floorplan: macro [$inst getName] has no place"
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Bits of the given ports in list order
proc edge_bits {ports} {
  set bits {}
  foreach port $ports {
    set found [port_bits $port]
    if {![llength $found]} {
      error "floorplan: no port $port"
    }
    lappend bits {*}$found
  }
  return $bits
}

# Pins from south to north on the track grid, from y0 at the given pitch
proc place_edge {bits x y0 pitch} {
  set y [expr {round($y0 / 0.42) * 0.42}]
  foreach bit $bits {
    place_pin -pin_name $bit -layer $::edge_pin_layer -location [list $x $y] \
      -pin_size $::edge_pin_size -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
  puts "floorplan: [llength $bits] pins from y [format %.2f $y0] at a pitch of [format %.2f $pitch] um"
}

proc pin_span {inst pattern} {
  set ys {}
  foreach iterm [[[ord::get_db_block] findInst $inst] getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {![llength $ys]} {
    error "floorplan: no pin $pattern on $inst"
  }
  list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]
}

# Outputs are centred on the last tile's result pins
lassign [pin_span u_tile3 e_res_o*] low high
set bits [edge_bits $east_pins]
set y0   [expr {max($core_bottom + $east_pin_pitch, ($low + $high) / 2 - ([llength $bits] - 1) * $east_pin_pitch / 2)}]
place_edge $bits $die_width $y0 $east_pin_pitch

# Inputs cross the coverage column over the bodies of its memories, on
# Metal5, because its channels carry the memories' own wires out of the
# column. The camera bits cross over the memory nearest the first tile's
# camera pins, at the widest pitch of whole tracks that keeps them within
# its height, and the inputs before them follow just below. The inputs
# after them cross over the next memory up at the same pitch.
lassign [pin_span u_tile0 w_cam_i*] low high
set camera_y [expr {($low + $high) / 2}]
set bodies [lsort -real -index 0 [lmap inst [concat {*}$coverage_pairs] {
  set box [$inst getBBox]
  list [microns [$box yMin]] [microns [$box yMax]]
}]]
set crossing -1
for {set index 0} {$index < [llength $bodies]} {incr index} {
  lassign [lindex $bodies $index] y0 y1
  if {$crossing < 0 || abs(($y0 + $y1) / 2 - $camera_y) < abs($middle - $camera_y)} {
    set crossing $index
    set middle [expr {($y0 + $y1) / 2}]
  }
}
if {$crossing + 1 >= [llength $bodies]} {
  error "floorplan: no coverage memory above the camera crossing"
}
lassign [lindex $bodies $crossing] camera_y0 camera_y1
lassign [lindex $bodies [expr {$crossing + 1}]] after_y0 after_y1

set bits   [edge_bits $west_pins]
set camera [edge_bits $camera_ports]
set first  [lsearch -exact $bits [lindex $camera 0]]
set last   [expr {$first + [llength $camera] - 1}]
set after  [lrange $bits [expr {$last + 1}] end]
set pitch  [expr {floor(($camera_y1 - $camera_y0 - 2 * $pin_edge_halo) / [llength $camera] / 0.42) * 0.42}]
if {[llength $after] * $pitch > $after_y1 - $after_y0 - 2 * $pin_edge_halo} {
  error "floorplan: the inputs after the camera bits do not fit over one memory"
}
set y0 [expr {($camera_y0 + $camera_y1) / 2 - ([llength $camera] - 1) * $pitch / 2 - $first * $pitch}]
place_edge [lrange $bits 0 $last] 0 $y0 $pitch
place_edge $after 0 [expr {$after_y0 + $pin_edge_halo + $pitch / 2}] $pitch

# ----------------------------------------------------------------------------
# Read registers
# ----------------------------------------------------------------------------

# The read registers of each memory are held to a strip of rows along its
# pin edge, because 0.33 ns after the clock to output leave no room for a
# wire across the channel. The tie cells of its unused pins join them.
set region_count 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set prefix "[string range [$inst getName] 0 end-[string length .u_macro]].read_data"
  set registers {}
  foreach other [$block getInsts] {
    if {[string first $prefix [$other getName]] == 0} {
      lappend registers $other
    }
  }
  if {![llength $registers]} {
    error "floorplan: no read registers beside [$inst getName]"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      lappend registers [$driver getInst]
    }
  }

  # A turned memory's pin edge has the wider side halo, which its strip
  # adds, so that the rows there hold a register and its neighbour.
  set box [$inst getBBox]
  set depth [expr {round($read_strip * $dbu)}]
  set side_depth [expr {round(($read_strip + $sram_halo) * $dbu)}]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  switch [$inst getOrient] {
    MX   { set y0 $y1; set y1 [expr {$y0 + $depth}] }
    R0   { set y1 $y0; set y0 [expr {$y1 - $depth}] }
    R90  { set x0 $x1; set x1 [expr {$x0 + $side_depth}] }
    R270 { set x1 $x0; set x0 [expr {$x1 - $side_depth}] }
  }
  set region [odb::dbRegion_create $block "read_strip_$region_count"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region "read_strip_$region_count"]
  foreach register $registers {
    $group addInst $register
  }
  incr region_count
}
puts "floorplan: $region_count read strips"

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------

# The tiles' abstract closes every signal layer, so a unit split across the
# row of tiles would have to wire around it through the narrow bands, and
# the renderer would fill the line buffers' channels. Global placement
# holds each unit to its zone, the read registers keeping their strips.
# Cells of the top's own glue follow most of their neighbours. The rows
# beside the last tile belong to no zone, since global placement needs some
# free rows for the cells of none, the fixed reset synchronizer among them.
set sums_y1 [expr {$sums_y0 - $pin_edge_halo}]
set zone_bounds(render) [list $core_margin_x [expr {$line_x0 - $sram_halo}] $core_bottom $core_top]
set zone_bounds(lines)  [list [expr {$line_x0 - $sram_halo}] $tile_x0 $core_bottom $core_top]
set zone_bounds(east)   [list [expr {$east_x0 + 2 * $sram_halo}] [expr {$die_width - $core_margin_x}] $core_bottom $sums_y1]
foreach {zone units} $unit_zones {
  lassign $zone_bounds($zone) x0 x1 y0 y1
  set region [odb::dbRegion_create $block "zone_$zone"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set zone_group($zone) [odb::dbGroup_create $region "zone_$zone"]
  foreach unit $units {
    set zone_of($unit) $zone
  }
}

proc reset_sync_cell {inst} {
  foreach pattern $::reset_sync_cells {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

set free {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL" || [reset_sync_cell $inst]} {
    continue
  }
  set unit [unit_of [$inst getName]]
  if {$unit ne ""} {
    $zone_group($zone_of($unit)) addInst $inst
  } else {
    lappend free $inst
  }
}

# The zone of a cell, or of the read strip that holds it
proc zone_of_inst {inst} {
  set group [$inst getGroup]
  if {$group eq "NULL"} {
    return ""
  }
  if {[string match zone_* [$group getName]]} {
    return [string range [$group getName] 5 end]
  }
  set x [[lindex [[$group getRegion] getBoundaries] 0] xMin]
  zone_at $x
}

proc zone_at {x} {
  foreach zone [array names ::zone_bounds] {
    lassign $::zone_bounds($zone) x0 x1
    if {$x >= $x0 * $::dbu && $x < $x1 * $::dbu} {
      return $zone
    }
  }
  return ""
}

for {set pass 0} {$pass < 4 && [llength $free]} {incr pass} {
  set left {}
  foreach inst $free {
    array unset votes
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set zone [zone_of_inst [$other getInst]]
        if {$zone ne ""} {
          incr votes($zone)
        }
      }
      foreach bterm [$net getBTerms] {
        set zone [zone_at [[$bterm getBBox] xMin]]
        if {$zone ne ""} {
          incr votes($zone)
        }
      }
    }
    if {![array size votes]} {
      lappend left $inst
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get votes]] 0]
    $zone_group($best) addInst $inst
  }
  set free $left
}
foreach inst $free {
  $zone_group(render) addInst $inst
}
foreach zone [array names zone_group] {
  puts "floorplan: [llength [$zone_group($zone) getInsts]] cells held to zone $zone"
}

# ----------------------------------------------------------------------------
# Rows and keep-outs
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $sram_halo -halo_width_y $pin_edge_halo

# The north band above the tiles, the strip below them and the channels
# between them carry only wires and the buffers that repair puts there.
proc soft_blockage {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
soft_blockage $tile_x0 $tiles_y1 $tiles_x1 $core_top
if {$tile_y > $core_bottom} {
  soft_blockage $tile_x0 $core_bottom $tiles_x1 $tile_y
}

# Between its read strips a pair's channel carries the memory wires out to
# its ends, so global placement leaves it to them.
foreach channel $pair_channels {
  lassign $channel unit x0 y0 x1 height
  if {$unit in $wire_channels} {
    soft_blockage $x0 [expr {$y0 + $read_strip}] $x1 [expr {$y0 + $height - $read_strip}]
  }
}

# The coverage gap carries the renderer's nets across the column, and cells
# in it took the tracks at its ends, so global placement leaves it to them.
soft_blockage $coverage_x0 $gap_y0 $coverage_x1 $gap_y1

# ----------------------------------------------------------------------------
# Reset synchronizer
# ----------------------------------------------------------------------------

# Fixed in the north band at the middle of the die, so that the reset tree
# spans half the die in each direction and passes close to every tile pin.
# The rows are cut first, since a row that holds a fixed cell stays whole.
set reset_x [expr {$core_margin_x + floor(($die_width / 2 - $core_margin_x) / $site_width) * $site_width}]
set reset_y [expr {$tiles_y1 + round(($core_top - $tiles_y1) / 2 / $row_height) * $row_height}]
set reset_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == round($reset_y * $dbu) && [$box xMin] <= round($reset_x * $dbu)
      && [$box xMax] > round($reset_x * $dbu)} {
    set reset_row $row
  }
}
if {$reset_row eq ""} {
  error "floorplan: no row at y $reset_y for the reset synchronizer"
}
set x [expr {round($reset_x * $dbu)}]
foreach inst [$block getInsts] {
  if {[reset_sync_cell $inst]} {
    $inst setOrient [$reset_row getOrient]
    $inst setLocation $x [expr {round($reset_y * $dbu)}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}
puts "floorplan: reset synchronizer at x [format %.2f $reset_x], y [format %.2f $reset_y] um"
