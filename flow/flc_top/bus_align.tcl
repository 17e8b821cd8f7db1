# ============================================================================
# bus_align.tcl : south bus relays over their station registers
# ============================================================================
# Over slices 3 and 7 only M7 is free, and it runs vertically. Placed by
# the global placer, the relays stood in a few clumps, and their M7 runs
# overflowed there. After global placement each half of the bus is spread
# evenly across its fence, bit by bit in rows, and each relay and its
# station register get one x for the relay's output and the register's
# D pin, so each run is one straight M7 wire. Both are then fixed on the
# site grid, clear of the tap cells and of each other, since legalization
# moved them by up to a few microns. Under each M9 strap the via stacks down to the slices'
# M6 rails block M7, so no run is put there. The scan chains are stitched
# first, as in the stitch hook alone.

source flow/scripts/top_scan_stitch.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_offset {master pin} {
  set box [[$master findMTerm $pin] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc region_box {name} {
  set region [[ord::get_db_block] findRegion $name]
  if { $region eq "NULL" } {
    utl::error FLW 972 "bus_align: no region $name"
  }
  return [lindex [$region getBoundaries] 0]
}

# x ranges where the M6 to M9 via stacks over slice 3 block M7
proc blocked_columns {y1 y2 margin} {
  set columns {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] || [$box yMin] < $y1 || [$box yMax] > $y2 } {
          continue
        }
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        if { [string match {via6_7*} [$via getName]] } {
          lappend columns [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
        }
      }
    }
  }
  return [lsort -unique $columns]
}

proc is_free {x columns} {
  foreach column $columns {
    if { $x >= [lindex $column 0] && $x <= [lindex $column 1] } {
      return 0
    }
  }
  return 1
}

set slice_box [[$block findInst u_slice3] getBBox]
set columns   [blocked_columns [$slice_box yMin] [$slice_box yMax] 1200]

# The H-tree's column lines run on M7 through the slices' clock pins, and
# the tap and feed buffers stand on them in the split channel.
foreach index {3 7} {
  lassign [[[$block findInst u_slice$index] findITerm clk_l2] getAvgXY] found clock_x clock_y
  lappend columns [list [expr {$clock_x - 6500}] [expr {$clock_x + 6500}]]
}
utl::info FLW 973 "bus_align: [llength $columns] via stacks block M7 over slice 3"

# ---------------------------------------------------------------- fixed slots
# Hooks are sourced inside a procedure, so the procedures below share
# the site grid through the global namespace.
set row          [lindex [$block getRows] 0]
set ::bus_site   [[$row getSite] getWidth]
set ::bus_row_x  [lindex [$row getOrigin] 0]
set ::bus_orients [dict create]
foreach row [$block getRows] {
  dict set ::bus_orients [[$row getBBox] yMin] [$row getOrient]
}

# occupied x ranges by row height, from the fixed cells in a box
proc fixed_cells {box} {
  set taken [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] ni {FIRM FIXED LOCKED} || [[$inst getMaster] isBlock] } {
      continue
    }
    set bbox [$inst getBBox]
    if { [$bbox xMax] < [$box xMin] || [$bbox xMin] > [$box xMax]
         || [$bbox yMax] <= [$box yMin] || [$bbox yMin] >= [$box yMax] } {
      continue
    }
    dict lappend taken [$bbox yMin] [list [$bbox xMin] [$bbox xMax]]
  }
  return $taken
}

proc is_clear {taken y x1 x2} {
  if { ![dict exists $taken $y] } {
    return 1
  }
  foreach span [dict get $taken $y] {
    if { $x1 < [lindex $span 1] && $x2 > [lindex $span 0] } {
      return 0
    }
  }
  return 1
}

# Puts a cell with its pin at x on the first clear row from a start row.
proc fix_cell {inst pin x box first_row taken_name} {
  upvar $taken_name taken
  set master [$inst getMaster]
  set width  [$master getWidth]
  set origin [expr {$::bus_row_x + round(($x - [pin_offset $master $pin] - $::bus_row_x) / double($::bus_site)) * $::bus_site}]
  set rows   [expr {([$box yMax] - [$box yMin]) / 270}]
  for {set step 0} {$step < $rows} {incr step} {
    set y [expr {[$box yMin] + (($first_row + $step) % $rows) * 270}]
    if { [is_clear $taken $y $origin [expr {$origin + $width}]] } {
      $inst setOrient [dict get $::bus_orients $y]
      $inst setLocation $origin $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $origin [expr {$origin + $width}]]
      return
    }
  }
  utl::error FLW 974 "bus_align: no clear slot for [$inst getName] at x [ord::dbu_to_microns $x]"
}

set placed 0
foreach side {west east} first {0 272} {
  set relay_box   [region_box bus_relay_$side]
  set station_box [region_box u_bus_south_$side]
  set relays_taken   [fixed_cells $relay_box]
  set stations_taken [fixed_cells $station_box]
  # Nets along the spine spill onto M7 over the slices' spine edges, so
  # the runs keep 9 um from them.
  set low_trim  [expr {$side eq "west" ? 1000 : 9000}]
  set high_trim [expr {$side eq "west" ? 9000 : 1000}]
  set x1    [expr {max([$relay_box xMin], [$station_box xMin]) + $low_trim}]
  set x2    [expr {min([$relay_box xMax], [$station_box xMax]) - $high_trim}]
  set pitch [expr {($x2 - $x1) / 272.0}]
  while { 1 } {
    set slots {}
    for {set x [expr {$x1 + $pitch / 2.0}]} {$x < $x2} {set x [expr {$x + $pitch}]} {
      if { [is_free $x $columns] } {
        lappend slots [expr {round($x)}]
      }
    }
    if { [llength $slots] >= 272 } {
      break
    }
    set pitch [expr {$pitch * 0.95}]
  }
  for {set index 0} {$index < 272} {incr index} {
    set bit     [expr {$first + $index}]
    set relay   [$block findInst bus_relay_$bit]
    set station [$block findInst "u_bus_south.bus_out\\\[$bit\\\]\$_DFF_P_"]
    if { $relay eq "NULL" || $station eq "NULL" } {
      utl::error FLW 970 "bus_align: relay or station register of bus bit $bit not found"
    }
    set x [lindex $slots [expr {$index * [llength $slots] / 272}]]
    fix_cell $relay   Y $x $relay_box   $index relays_taken
    fix_cell $station D $x $station_box $index stations_taken
    incr placed
  }
}
utl::info FLW 971 "bus_align: $placed relays and station registers fixed in line"
