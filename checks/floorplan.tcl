# ============================================================================
# floorplan.tcl : placed layout against the floorplan targets
# ============================================================================

set level $::env(LEVEL)
set def   $::env(DEF)

# Floorplan targets
set aspect_range     {2.7 3.3}
set area_limit_mm2   7.0
set channel_limit_um 20.0
set top_signal_layer [dict create rrc_tile Metal4 rrc_top Metal5]
set chain_count      8

# The placed area may grow by repair and clock buffers after the floorplan
# fixes the outline, so the utilization may exceed the setting by this much.
set utilization_below 0.01
set utilization_above 0.04

set passed 0
set failed 0

proc result {ok item detail} {
  if {$ok} {
    incr ::passed
    puts [format "pass  %-26s %s" $item $detail]
  } else {
    incr ::failed
    puts [format "FAIL  %-26s %s" $item $detail]
  }
}

proc note {item detail} {
  puts [format "info  %-26s %s" $item $detail]
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# Build files are named from the build folder, project files from the root
proc shown {path} {
  foreach name {BUILD ROOT} {
    if {[info exists ::env($name)] && [string first $::env($name)/ $path] == 0} {
      return [string range $path [string length $::env($name)/] end]
    }
  }
  return $path
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {DEF CONFIG TECH_LEF CELL_LEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    result 0 "input $name" "missing: [expr {[info exists ::env($name)] ? [shown $::env($name)] : {not set}}]"
    finish
  }
}

# Flow settings are read into a namespace of their own
namespace eval flow {}
namespace eval flow [list source $::env(CONFIG)]
note "settings" [shown $::env(CONFIG)]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
set macro_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}]
foreach lef $macro_lefs {
  if {![file exists $lef]} {
    result 0 "input macro LEF" "missing: [shown $lef]"
    finish
  }
  read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
note "layout" "[shown $def] ([$block getName], [llength [$block getInsts]] instances)"
note "views" "[llength $macro_lefs] macro LEFs besides the technology and cells"

if {[$block getName] ne $level} {
  result 0 "design name" "[$block getName], expected $level"
  finish
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die_width  [um [$die dx]]
set die_height [um [$die dy]]

if {$level eq "rrc_top"} {
  set aspect [expr {$die_width / $die_height}]
  lassign $aspect_range low high
  result [expr {$aspect >= $low && $aspect <= $high}] "outline aspect" \
    [format "%.3f (%.2f x %.2f um, limit %.1f to %.1f)" $aspect $die_width $die_height $low $high]
  set area_mm2 [expr {$die_width * $die_height / 1e6}]
  result [expr {$area_mm2 <= $area_limit_mm2}] "outline area" \
    [format "%.3f mm2 (limit %.1f)" $area_mm2 $area_limit_mm2]
} else {
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set expected [expr {$flow::die_rows * $row_height}]
  result [expr {abs($die_height - $expected) < 0.001}] "outline height" \
    [format "%.2f um (%d rows of %.2f um)" $die_height $flow::die_rows $row_height]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Physical-only cells take no part in the figure
set cell_area  0.0
set block_area 0.0
set cells      {}
set blocks     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend blocks $inst
    set block_area [expr {$block_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  lappend cells $inst
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / ($core_area - $block_area)}]
set detail [format "%.3f (%.0f um2 of cells in %.0f um2 of core outside macros)" \
  $utilization $cell_area [expr {$core_area - $block_area}]]
if {[info exists flow::utilization]} {
  set low  [expr {$flow::utilization - $utilization_below}]
  set high [expr {$flow::utilization + $utilization_above}]
  result [expr {$utilization >= $low && $utilization <= $high}] "utilization" \
    "$detail, setting $flow::utilization, limit [format %.2f $low] to [format %.2f $high]"
} else {
  note "utilization" "$detail, the flow sets no utilization for this level"
}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

set memories [lmap inst $blocks {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} { set inst } else { continue }
}]

if {![llength $memories]} {
  note "memories" "none at this level"
} else {
  # A memory stands upright, unless the flow names it among the turned ones,
  # which stand at 90 or 270 degrees
  set turned_patterns [expr {[info exists flow::turned_memories] ? $flow::turned_memories : {}}]
  set wrong {}
  set turned 0
  foreach inst $memories {
    set allowed {R0 MX MY R180}
    foreach pattern $turned_patterns {
      if {[string match $pattern [$inst getName]]} {
        set allowed {R90 R270 MXR90 MYR90}
        incr turned
      }
    }
    if {[$inst getOrient] ni $allowed} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  result [expr {![llength $wrong]}] "memory orientation" \
    [expr {[llength $wrong] ? [join $wrong ", "] : "[llength $memories] memories, $turned of them turned as the flow sets"}]

  set core_box [box_list $core]
  set outside {}
  foreach inst $memories {
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < [lindex $core_box 0] || $y0 < [lindex $core_box 1] ||
        $x1 > [lindex $core_box 2] || $y1 > [lindex $core_box 3]} {
      lappend outside [$inst getName]
    }
  }
  result [expr {![llength $outside]}] "memories inside core" \
    [expr {[llength $outside] ? [join $outside ", "] : "[llength $memories] memories"}]

  set overlaps {}
  for {set i 0} {$i < [llength $blocks]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $blocks]} {incr j} {
      set a [lindex $blocks $i]
      set b [lindex $blocks $j]
      if {[overlap [box_list [$a getBBox]] [box_list [$b getBBox]]]} {
        lappend overlaps "[$a getName] with [$b getName]"
      }
    }
  }
  result [expr {![llength $overlaps]}] "macro overlap" \
    [expr {[llength $overlaps] ? [join [lrange $overlaps 0 3] ", "] : "none among [llength $blocks] macros"}]

  # Halo boxes must hold no other macro and no cell
  set halo_x [expr {round($flow::sram_halo * $dbu)}]
  set halo_y [expr {round($flow::pin_edge_halo * $dbu)}]
  set halos {}
  foreach inst $memories {
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    lappend halos [list [$inst getName] [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] \
                                              [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]]
  }
  set intruders {}
  foreach inst [concat $blocks $cells] {
    set box [box_list [$inst getBBox]]
    foreach halo $halos {
      lassign $halo name halo_box
      if {$name ne [$inst getName] && [overlap $box $halo_box]} {
        lappend intruders "[$inst getName] in the halo of $name"
      }
    }
  }
  result [expr {![llength $intruders]}] "memory halos" \
    [format "%s (%.1f um at the sides, %.1f um above and below)" \
      [expr {[llength $intruders] ? "[llength $intruders] intruders, [join [lrange $intruders 0 2] {, }]" : "clear"}] \
      $flow::sram_halo $flow::pin_edge_halo]
}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

if {$level eq "rrc_top"} {
  set tiles {}
  set missing {}
  for {set tile 0} {$tile < 4} {incr tile} {
    set inst [$block findInst u_tile$tile]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "rrc_tile"} {
      lappend missing u_tile$tile
    } else {
      lappend tiles $inst
    }
  }
  set others [lmap inst $blocks {
    if {[[$inst getMaster] getName] eq "rrc_tile" && [$inst getName] ni {u_tile0 u_tile1 u_tile2 u_tile3}} { $inst getName } else { continue }
  }]
  result [expr {![llength $missing] && ![llength $others]}] "tile instances" \
    [expr {[llength $missing] || [llength $others] ? "missing {$missing}, unexpected {$others}" : "u_tile0 to u_tile3 of rrc_tile"}]

  if {[llength $tiles] == 4} {
    set problems {}
    set channels {}
    set first [lindex $tiles 0]
    for {set tile 0} {$tile < 4} {incr tile} {
      set inst [lindex $tiles $tile]
      if {[$inst getOrient] ne [$first getOrient] || [$inst getOrient] ni {R0 MX}} {
        lappend problems "u_tile$tile in [$inst getOrient]"
      }
      if {[[$inst getBBox] yMin] != [[$first getBBox] yMin]} {
        lappend problems "u_tile$tile at y [format %.2f [um [[$inst getBBox] yMin]]]"
      }
      if {$tile > 0} {
        set west [lindex $tiles [expr {$tile - 1}]]
        lappend channels [um [expr {[[$inst getBBox] xMin] - [[$west getBBox] xMax]}]]
      }
    }
    result [expr {![llength $problems]}] "tile row" \
      [expr {[llength $problems] ? [join $problems ", "] : "one row, west to east, [$first getOrient]"}]
    set widest [tcl::mathfunc::max {*}$channels]
    set narrowest [tcl::mathfunc::min {*}$channels]
    result [expr {$narrowest > 0 && $widest <= $channel_limit_um}] "tile channels" \
      "[join [lmap channel $channels {format %.2f $channel}] {, }] um (limit $channel_limit_um)"
  }
}

# The row of tiles holds only wires, buffers and the reset synchronizer,
# so every other cell of the top stands at one of the ends.
if {$level eq "rrc_top" && [llength $tiles] == 4} {
  set row_x0 [[[lindex $tiles 0] getBBox] xMin]
  set row_x1 [[[lindex $tiles 3] getBBox] xMax]
  set inside {}
  foreach inst $cells {
    set box [$inst getBBox]
    if {[$box xMax] <= $row_x0 || [$box xMin] >= $row_x1} {
      continue
    }
    if {[regexp {^sg13g2_(buf|inv|dlygate|antennanp)} [[$inst getMaster] getName]]} {
      continue
    }
    set synchronizer 0
    foreach pattern $flow::reset_sync_cells {
      if {[string match $pattern [$inst getName]]} {
        set synchronizer 1
      }
    }
    if {!$synchronizer} {
      lappend inside "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  result [expr {![llength $inside]}] "logic at the ends" \
    [expr {[llength $inside] ? "[llength $inside] cells over the tile row, [join [lrange $inside 0 2] {, }]" : "no logic between x [format %.2f [um $row_x0]] and [format %.2f [um $row_x1]] um"}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Bits of a port in index order
proc port_bits {name} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      lappend bits [list 0 $bterm]
    } elseif {[regexp "^$name\\\[(\\d+)\\\]\$" $port -> index]} {
      lappend bits [list $index $bterm]
    }
  }
  lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }
}

proc pin_box {bterm} {
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    return {}
  }
  lindex [$pin getBoxes] 0
}

proc pin_layer {bterm} {
  set box [pin_box $bterm]
  if {$box eq ""} {
    return ""
  }
  [$box getTechLayer] getName
}

proc pin_y {bterm} {
  set box [pin_box $bterm]
  expr {([$box yMin] + [$box yMax]) / 2}
}

proc pin_x {bterm} {
  set box [pin_box $bterm]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# Side of the die that a pin touches
proc pin_edge {bterm} {
  set box [pin_box $bterm]
  if {$box eq ""} {
    return none
  }
  if {[$box xMin] <= [$::die xMin]} { return west }
  if {[$box xMax] >= [$::die xMax]} { return east }
  if {[$box yMin] <= [$::die yMin]} { return south }
  if {[$box yMax] >= [$::die yMax]} { return north }
  return inside
}

# One edge of ports, south to north, with the direction that each must have
proc check_edge {item ports edge direction layer} {
  set bits {}
  set problems {}
  foreach port $ports {
    set found [port_bits $port]
    if {![llength $found]} {
      lappend problems "no port $port"
    }
    lappend bits {*}$found
  }
  set previous ""
  foreach bterm $bits {
    set name [$bterm getName]
    if {$direction ne "" && [$bterm getIoType] ne $direction} {
      lappend problems "$name is [$bterm getIoType]"
    }
    if {[pin_edge $bterm] ne $edge} {
      lappend problems "$name on the [pin_edge $bterm] edge"
      continue
    }
    if {[pin_layer $bterm] ne $layer} {
      lappend problems "$name on [pin_layer $bterm]"
    }
    if {$previous ne "" && [pin_y $bterm] <= [pin_y $previous]} {
      lappend problems "$name not north of [$previous getName]"
    }
    set previous $bterm
  }
  result [expr {![llength $problems]}] $item \
    [expr {[llength $problems] ? [join [lrange $problems 0 3] ", "] : "[llength $bits] pins on $layer, south to north in order"}]
  return $bits
}

set signal_bterms [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue } else { set bterm }
}]

if {$level eq "rrc_top"} {
  set west_order {
    clk_px rst_n s_cam_tdata s_cam_tvalid s_cam_tlast s_cam_tuser
    s_ref_tdata s_ref_tvalid s_ref_tlast scan_en scan_in
  }
  set east_order {
    s_ref_tready m_res_tdata m_res_tvalid m_res_tlast m_res_tuser scan_out
  }
  set listed [concat [check_edge "west pins" $west_order west INPUT $flow::edge_pin_layer] \
                     [check_edge "east pins" $east_order east OUTPUT $flow::edge_pin_layer]]

  # Every input on the west and every output on the east, listed or not
  set stray {}
  foreach bterm $signal_bterms {
    set edge [pin_edge $bterm]
    set want [expr {[$bterm getIoType] eq "INPUT" ? "west" : "east"}]
    if {$edge ne $want || $bterm ni $listed} {
      lappend stray "[$bterm getName] [string tolower [$bterm getIoType]] on the $edge edge"
    }
  }
  result [expr {![llength $stray]}] "pin sides" \
    [expr {[llength $stray] ? [join [lrange $stray 0 3] ", "] : "[llength $signal_bterms] signal pins, inputs west, outputs east"}]
} else {
  # Buses from south to north, west port first
  set buses {
    {scan_in  scan_out}
    {w_upd_o  e_upd_i}
    {w_fit_i  e_fit_o}
    {w_res_i  e_res_o}
    {w_ref_i  e_ref_o}
    {w_cam_i  e_cam_o}
    {w_cfg_i  e_cfg_o}
  }
  set west_bits [check_edge "west pins" [lmap bus $buses {lindex $bus 0}] west "" $flow::edge_pin_layer]
  set east_bits [check_edge "east pins" [lmap bus $buses {lindex $bus 1}] east "" $flow::edge_pin_layer]

  set problems {}
  if {[llength $west_bits] != [llength $east_bits]} {
    lappend problems "[llength $west_bits] west and [llength $east_bits] east pins"
  }
  foreach west $west_bits east $east_bits {
    if {$west eq "" || $east eq ""} {
      continue
    }
    if {[pin_box $west] eq "" || [pin_box $east] eq "" || [pin_y $west] != [pin_y $east]} {
      lappend problems "[$west getName] and [$east getName] apart"
    }
  }
  result [expr {![llength $problems]}] "pin pairs" \
    [expr {[llength $problems] ? [join [lrange $problems 0 3] ", "] : "[llength $west_bits] pairs, each west pin at the height of its east partner"}]

  set north {}
  foreach port $flow::north_pins {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      lappend north "no port $port"
    } elseif {[pin_edge $bterm] ne "north" || [pin_layer $bterm] ne $flow::north_pin_layer} {
      lappend north "$port on the [pin_edge $bterm] edge on [pin_layer $bterm]"
    }
  }
  foreach port {clk_px rst_n scan_en} {
    if {$port ni $flow::north_pins} {
      lappend north "$port not among the north pins of the flow"
    }
  }
  result [expr {![llength $north]}] "north pins" \
    [expr {[llength $north] ? [join $north ", "] : "$flow::north_pins on $flow::north_pin_layer"}]

  set listed [concat $west_bits $east_bits [lmap port $flow::north_pins {$block findBTerm $port}]]
  set stray [lmap bterm $signal_bterms {
    if {$bterm in $listed} { continue } else { $bterm getName }
  }]
  result [expr {![llength $stray]}] "pin sides" \
    [expr {[llength $stray] ? "not on a bus or the north edge: [join [lrange $stray 0 3] {, }]" : "[llength $signal_bterms] signal pins placed by bus"}]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech      [ord::get_db_tech]
set top_layer [lindex [split $flow::signal_layers -] end]
set required  [dict get $top_signal_layer $level]
result [expr {$top_layer eq $required}] "signal layer setting" \
  "$flow::signal_layers (top layer must be $required)"
set top_number [[$tech findLayer $top_layer] getRoutingLevel]

set high_pins [lmap bterm $signal_bterms {
  set layer [pin_layer $bterm]
  if {$layer ne "" && [[$tech findLayer $layer] getRoutingLevel] > $top_number} { $bterm getName } else { continue }
}]
result [expr {![llength $high_pins]}] "pin layers" \
  [expr {[llength $high_pins] ? "above $top_layer: [join [lrange $high_pins 0 3] {, }]" : "none above $top_layer"}]

# Signal wires are counted by layer straight from the NETS section
set layer_counts [dict create]
set stream [open $def]
set in_nets 0
while {[gets $stream line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS } $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) +(\S+)} $line] {
    dict incr layer_counts $layer
  }
}
close $stream

if {![dict size $layer_counts]} {
  note "signal wires" "none in this layout, routing layers not checked"
} else {
  set high [dict filter $layer_counts script {layer count} {
    expr {[$tech findLayer $layer] ne "NULL" && [[$tech findLayer $layer] getRoutingLevel] > $top_number}
  }]
  result [expr {![dict size $high]}] "signal wire layers" \
    "segments by layer: [join [lmap {layer count} $layer_counts {list $layer $count}] {, }]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_scan_register {inst} {
  string match sg13g2_sdfrbp* [[$inst getMaster] getName]
}

# Buffers and inverters that repair may put on a chain link
proc link_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
    return [list [$inst findITerm X] 0]
  }
  if {[regexp {^sg13g2_inv_} $master]} {
    return [list [$inst findITerm Y] 1]
  }
  return {}
}

# Scan inputs, tile scan inputs and scan output ports fed by a net, each with
# the number of inversions on the way, looking through buffers and inverters
proc chain_successors {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {[is_scan_register $inst] && $pin eq "SCD"} {
        lappend found [list register $inst 0 $inversions]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend found [list tile $inst $index $inversions]
      } elseif {$pin eq "A" && [llength [link_output $inst]]} {
        lassign [link_output $inst] output inverting
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$inversions + $inverting}]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend found [list port $bterm $index $inversions]
      }
    }
  }
  return $found
}

set scan_registers [lmap inst $cells {
  if {[is_scan_register $inst]} { set inst } else { continue }
}]
set stitched 0
foreach inst $scan_registers {
  set input [$inst findITerm SCD]
  if {[$input getNet] ne "NULL" && ![string match *scan_en* [[$input getNet] getName]]} {
    set stitched 1
    break
  }
}

if {!$stitched} {
  note "scan chains" "not stitched in this layout ([llength $scan_registers] scan registers)"
} else {
  set problems {}
  set lengths {}
  set total 0
  set inverted 0
  result [expr {$flow::scan_chains == $chain_count}] "scan chain setting" \
    "$flow::scan_chains chains (must be $chain_count)"
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set source [$block findBTerm "scan_in\[$chain\]"]
    if {$source eq "NULL" || [$source getNet] eq "NULL"} {
      lappend problems "chain $chain has no scan_in\[$chain\]"
      continue
    }
    set net [$source getNet]
    set length 0
    set steps 0
    while {1} {
      set next [chain_successors $net]
      if {[llength $next] != 1} {
        lappend problems "chain $chain has [llength $next] successors at net [$net getName]"
        break
      }
      lassign [lindex $next 0] kind object index inversions
      if {$inversions % 2} {
        incr inverted
      }
      if {$kind eq "port"} {
        if {$index != $chain} {
          lappend problems "chain $chain ends at [$object getName]"
        }
        break
      }
      if {$kind eq "tile"} {
        if {$index != $chain} {
          lappend problems "chain $chain enters [$object getName] at scan_in\[$index\]"
        }
        set output [$object findITerm "scan_out\[$index\]"]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          lappend problems "chain $chain stops in [$object getName]"
          break
        }
        set net [$output getNet]
      } else {
        incr length
        set on_chain([$object getName]) $chain
        set output [$object findITerm Q]
        if {[$output getNet] eq "NULL"} {
          lappend problems "chain $chain stops at [$object getName]"
          break
        }
        set net [$output getNet]
      }
      if {[incr steps] > [llength $scan_registers] + 8} {
        lappend problems "chain $chain loops"
        break
      }
    }
    lappend lengths $length
    incr total $length
  }
  if {$total != [llength $scan_registers]} {
    set left [lmap inst $scan_registers {
      if {[info exists on_chain([$inst getName])]} { continue } else { $inst getName }
    }]
    lappend problems "$total of [llength $scan_registers] scan registers on the chains, left out [join [lrange $left 0 2] {, }]"
  }
  result [expr {![llength $problems]}] "scan chains" \
    [expr {[llength $problems] ? [join [lrange $problems 0 3] ", "] : "$chain_count chains from scan_in\[i\] to scan_out\[i\], registers [join $lengths /], $inverted inverting links"}]
}

finish
