# ============================================================================
# tap_access.tcl : straight guides for the H-tree tap nets
# ============================================================================
# Over a slice the top has no horizontal routing resource, since M6 is
# blocked and M8 has no capacity, so a tap net must reach its slice's
# clock pin by one straight M7 run. The router's pattern stage finds that
# run, but the overflow iterations that follow rip the tap nets up with the
# congested nets and bring them back with M6 jogs over the slice, which
# the detailed router turned into shorts against the slice. After the main
# route the guides of the eight tap nets are replaced by a via stack at
# each buffer pin, an M6 step in the channel where the buffer pin's gcell
# is not the slice pin's, the straight M7 run, and the slice pin's own
# gcell. Called from the global route wrapper (pre_route.tcl).
proc tap_guide {net layer next column row last_column last_row} {
  set block [ord::get_db_block]
  set size  [lindex [[$block getGCellGrid] getGridX] 1]
  set box   [odb::new_Rect]
  $box init [expr {$column * $size}] [expr {$row * $size}] \
            [expr {($last_column + 1) * $size}] [expr {($last_row + 1) * $size}]
  return [odb::dbGuide_create $net $layer $next $box 0]
}

proc tap_guides {} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set grid  [$block getGCellGrid]
  if { [lindex [$grid getGridX] 0] != 0 || [lindex [$grid getGridY] 0] != 0 } {
    utl::error FLW 988 "tap_access: gcell grid does not start at the origin"
  }
  set size  [lindex [$grid getGridX] 1]
  set slice_master [[$block findInst u_slice0] getMaster]
  set layers {}
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    lappend layers [$tech findLayer $name]
  }
  lassign [lrange $layers 5 6] m6 m7

  foreach index {0 1 2 3 4 5 6 7} {
    set net [$block findNet htree_tap_${index}_out]
    if { $net eq "NULL" } {
      utl::error FLW 985 "tap_access: htree_tap_${index}_out not found"
    }

    # pin gcells
    set slice_cell {}
    set cell_cells {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$inst getMaster] eq $slice_master } {
        lassign [$iterm getAvgXY] found x y
        set slice_cell [list [expr {$x / $size}] [expr {$y / $size}]]
        continue
      }
      set points [$iterm getPrefAccessPoints]
      if { [llength $points] > 0 } {
        lassign [$inst getLocation] inst_x inst_y
        lassign [[lindex $points 0] getPoint] point_x point_y
        set x [expr {$inst_x + $point_x}]
        set y [expr {$inst_y + $point_y}]
      } else {
        lassign [$iterm getAvgXY] found x y
      }
      lappend cell_cells [list [expr {$x / $size}] [expr {$y / $size}]]
    }
    if { $slice_cell eq {} || [llength $cell_cells] == 0 } {
      utl::error FLW 986 "tap_access: pins of htree_tap_${index}_out not found"
    }
    lassign $slice_cell column pin_row

    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }

    # via stacks at the buffer pins, M6 across the channel to the column
    set low  $pin_row
    set high $pin_row
    foreach cell $cell_cells {
      lassign $cell x y
      for {set level 0} {$level < 6} {incr level} {
        set guide [tap_guide $net [lindex $layers $level] [lindex $layers [expr {$level + 1}]] $x $y $x $y]
        if { $level == 0 } {
          $guide setIsConnectedToTerm 1
        }
      }
      if { $x != $column } {
        tap_guide $net $m6 $m6 [expr {min($x, $column)}] $y [expr {max($x, $column)}] $y
        tap_guide $net $m6 $m7 $column $y $column $y
      }
      set low  [expr {min($low, $y)}]
      set high [expr {max($high, $y)}]
    }

    # straight M7 run and the slice pin's gcell
    tap_guide $net $m7 $m7 $column $low $column $high
    set guide [tap_guide $net $m6 $m7 $column $pin_row $column $pin_row]
    $guide setIsConnectedToTerm 1
  }
  utl::info FLW 987 "tap_access: straight guides on the eight tap nets"
}
