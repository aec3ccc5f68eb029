# ============================================================================
# tile_links.tcl : tile-to-tile slack and hold-buffer share
# ============================================================================

source [file dirname [info script]]/load_timing.tcl

set hold_share_limit 0.02

# ----------------------------------------------------------------------------
# Tile-to-tile slack
# ----------------------------------------------------------------------------

# Eastward buses enter a tile on its w_* inputs and the update bus on its
# e_upd_i inputs. Paths are found through the receiving pins alone, because
# a second -through on the driving tile's pins finds no path here.
proc link_slack {source pins corner delay} {
  set paths [find_timing_paths -through $pins -path_delay $delay -scenes $corner -group_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  set path  [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
       [string match $source/* $start] $start
}

foreach corner {slow fast} {
  foreach delay {max min} {
    set worst {}
    set links 0
    set strays {}
    for {set tile 0} {$tile < [llength $tiles] - 1} {incr tile} {
      set west [lindex $tiles $tile]
      set east [lindex $tiles [expr {$tile + 1}]]
      foreach {source pins} [list $west [get_pins $east/w_*_i*] $east [get_pins $west/e_upd_i*]] {
        set found [link_slack $source $pins $corner $delay]
        if {![llength $found]} {
          continue
        }
        incr links
        if {![lindex $found 2]} {
          lappend strays [lindex $found 3]
        }
        if {$worst eq "" || [lindex $found 0] < [lindex $worst 0]} {
          set worst $found
        }
      }
    }
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    if {$worst eq "" || [llength $strays]} {
      result 0 "$check $corner" "timed links $links, paths from outside the neighbour tile: $strays"
      continue
    }
    result [expr {[lindex $worst 0] >= 0.0 && $links == 2 * ([llength $tiles] - 1)}] "$check $corner" \
      [format "worst slack %.3f ns over %d links, from %s to %s" \
        [lindex $worst 0] $links [lindex $worst 3] [lindex $worst 1]]
  }
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# Hold repair names its buffers hold<N>. The share is taken over the level's
# own standard cells, so the SRAMs, fill and decap cells stay out.
proc cell_area {cells} {
  set total  0.0
  set hold   0.0
  set count  0
  set macros 0
  set macro_area 0.0
  foreach cell $cells {
    set library_cell [get_property $cell liberty_cell]
    set master [get_name $library_cell]
    if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} {
      continue
    }
    set area [get_property $library_cell area]
    if {![string match sg13g2_stdcell_* [get_name [get_property $library_cell library]]]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set total [expr {$total + $area}]
    if {[regexp {^hold\d+$} [get_property $cell name]]} {
      set hold [expr {$hold + $area}]
      incr count
    }
  }
  list $total $hold $count $macros $macro_area
}

set top_cells [lmap cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} { continue } else { set cell }
}]
set tile_cells [get_cells [lindex $tiles 0]/*]

# Hold buffers are the same cells at both corners, so one share stands for both
foreach {level cells} [list rrc_tile $tile_cells rrc_top $top_cells] {
  lassign [cell_area $cells] total hold count macros macro_area
  set share [expr {$hold / $total}]
  result [expr {$share < $hold_share_limit}] "hold buffers $level" \
    [format "%.2f%% of %.0f um2 of standard cells (%d cells, %.0f um2, limit %.0f%%), %d macros of %.0f um2 left out" \
      [expr {100 * $share}] $total $count $hold [expr {100 * $hold_share_limit}] $macros $macro_area]
}

finish
