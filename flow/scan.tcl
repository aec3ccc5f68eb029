# ============================================================================
# scan.tcl : scan register swap and stitching by location
# ============================================================================

# Plain register and its scan twin
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

proc scan_excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Each plain register is rebuilt under the same name as its scan twin, with
# the enable on scan_en and the scan input left open until stitching.
proc scan_swap {} {
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set enable [$block findNet scan_en]
  set count  0

  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $plain] || [scan_excluded [$inst getName]]} {
      continue
    }
    set name  [$inst getName]
    set links {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend links [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $plain]] $name]
    foreach {pin net} $links {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable
    incr count
  }
  puts "scan: $count registers swapped to scan twins"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc scan_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && ![scan_excluded [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Registers of one band in west-to-east columns, each column walked upward
# or downward in turn so that consecutive registers stay close.
proc scan_order {registers column_width} {
  set keyed {}
  foreach inst $registers {
    lassign [inst_center $inst] x y
    set column [expr {$x / $column_width}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $rank [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 1 [lsort -index 2 $keyed]]
  lmap entry [lsort -integer -index 0 $sorted] { lindex $entry 3 }
}

# Chains through the given registers between the source nets and the end
# terminals, registers shared out by height so that chain c serves the c-th
# band from the south.
proc scan_stitch {registers sources ends column_um} {
  set block  [ord::get_db_block]
  set column [expr {int($column_um * [$block getDbUnitsPerMicron])}]
  set chains [llength $sources]

  set keyed {}
  foreach inst $registers {
    lassign [inst_center $inst] x y
    lappend keyed [list $y [$inst getName] $inst]
  }
  set by_height [lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] { lindex $entry 2 }]
  set total [llength $by_height]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set previous [lindex $sources $chain]
    foreach inst [scan_order [lrange $by_height $first $last] $column] {
      [$inst findITerm SCD] connect $previous
      set output [$inst findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_link_[$inst getName]"]
      }
      set previous [$output getNet]
    }
    scan_close [lindex $ends $chain] $previous $chain $inst
    puts "scan: chain $chain holds [expr {$last - $first + 1}] registers"
  }
}

# An x coordinate in microns, given as a number or as INSTANCE:xmin or
# INSTANCE:xmax for an edge of a placed block
proc scan_edge {spec} {
  set block [ord::get_db_block]
  if {[string is double -strict $spec]} {
    return $spec
  }
  lassign [split $spec :] name edge
  set box [[$block findInst $name] getBBox]
  expr {double([$box $edge]) / [$block getDbUnitsPerMicron]}
}

# Scan registers whose centre lies between two x coordinates
proc scan_registers_within {x_min x_max} {
  set x_min [scan_edge $x_min]
  set x_max [scan_edge $x_max]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set found {}
  foreach inst [scan_registers] {
    set x [expr {double([lindex [inst_center $inst] 0]) / $dbu}]
    if {$x >= $x_min && $x < $x_max} {
      lappend found $inst
    }
  }
  return $found
}

# Terminals of every chain, named as port:NAME or pin:INSTANCE/NAME
proc scan_terminals {spec chains} {
  set block [ord::get_db_block]
  lassign [split $spec :] kind name
  set found {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {$kind eq "port"} {
      lappend found [$block findBTerm "$name\[$chain\]"]
    } else {
      lassign [split $name /] inst pin
      lappend found [[$block findInst $inst] findITerm "$pin\[$chain\]"]
    }
  }
  return $found
}

# A chain ends on a block pin directly, or on an output port through a
# buffer in the region of the last register. The port leaves its tie cell,
# which goes when nothing else uses it.
proc scan_close {end net chain last} {
  if {![string match *dbBTerm* $end]} {
    $end disconnect
    $end connect $net
    return
  }

  set block    [ord::get_db_block]
  set tied_net [$end getNet]
  set port_net [odb::dbNet_create $block scan_chain_out_$chain]
  $end disconnect
  $end connect $port_net

  # A net that keeps the port's name after the port leaves it would merge
  # with the port in a written netlist and give it a second driver
  if {$tied_net ne "NULL" && [$tied_net getName] eq [$end getName]} {
    $tied_net rename scan_chain_link_$chain
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_chain_buffer_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  if {[$last getGroup] ne "NULL"} {
    [$last getGroup] addInst $buffer
  }

  if {$tied_net ne "NULL" && [llength [$tied_net getBTerms]] == 0 && [llength [$tied_net getITerms]] == 1} {
    set tie [[lindex [$tied_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied_net
  }
}

# ----------------------------------------------------------------------------
# Reorder by clock leaf
# ----------------------------------------------------------------------------

# The next stop of a chain from a net: a scan register, or the terminal
# that ends the segment, looking through the buffers and inverter pairs
# that repair has added
proc scan_next {net} {
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set pin    [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {!$inverted && $pin eq "SCD" && [string match sg13g2_sdfrbp* $master]} {
        return [list register $inst]
      }
      if {!$inverted && (([[$inst getMaster] isBlock] && [string match scan_in* $pin])
          || [string match scan_chain_buffer_* [$inst getName]])} {
        return [list end $iterm]
      }
      if {$pin ne "A"} {
        continue
      }
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend pending [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }

    # A port buffer that drives scan_out ends the chain at its input
    foreach bterm [$net getBTerms] {
      if {!$inverted && [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        set driver [[$net getFirstOutput] getInst]
        return [list end [$driver findITerm A]]
      }
    }
  }
  return {}
}

# Once the clock tree stands, each chain is ordered again so that the
# registers of one leaf net follow each other. A link between two leaves
# is a hold path across the tree's skew and derates, so fewer such links
# need fewer hold buffers. Leaves keep the place of their first register
# in the chain, so the links stay short.
proc scan_reorder {sources} {
  set moved 0
  foreach source $sources {
    set net [$source getNet]
    set first_net ""
    set order {}
    while {1} {
      set next [scan_next $net]
      if {![llength $next]} {
        error "scan: chain from [$net getName] has no end"
      }
      lassign $next kind object
      if {$kind eq "end"} {
        set end $object
        break
      }
      if {$first_net eq ""} {
        set first_net [[$object findITerm SCD] getNet]
      }
      lappend order $object
      set net [[$object findITerm Q] getNet]
    }
    if {[llength $order] < 2} {
      continue
    }

    set groups [dict create]
    foreach inst $order {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set sorted {}
    set placed [dict create]
    foreach inst $order {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {![dict exists $placed $leaf]} {
        dict set placed $leaf 1
        lappend sorted {*}[dict get $groups $leaf]
      }
    }
    if {$sorted eq $order} {
      continue
    }

    set previous $first_net
    foreach inst $sorted {
      set input [$inst findITerm SCD]
      $input disconnect
      $input connect $previous
      set previous [[$inst findITerm Q] getNet]
    }
    $end disconnect
    $end connect $previous
    incr moved
  }

  # Buffers and inverters that served only old links drive nothing now
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set output [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master]} {
        set output [[$inst findITerm Y] getNet]
      } else {
        continue
      }
      if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
      }
    }
  }
  return $moved
}
