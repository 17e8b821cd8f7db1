# ============================================================================
# evacuate.tcl : moves cells off the slices ahead of legalization
# ============================================================================
# The resizer puts long-wire and repair buffers on the Steiner route of
# their net, which can cross a slice. The legalizer then finds no site
# within its reach (DPL-0036), so each such cell is first moved just past
# the nearest edge of the slice it stands on.

proc evacuate_slices {} {
  set block [ord::get_db_block]
  set halo  1500
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock] } {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if { $x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2 } {
        continue
      }
      set gaps [list [expr {$x - $x1}] [expr {$x2 - $x}] [expr {$y - $y1}] [expr {$y2 - $y}]]
      set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
      lassign [$inst getLocation] origin_x origin_y
      switch $side {
        0 { set origin_x [expr {$x1 - [$bbox getDX]}] }
        1 { set origin_x $x2 }
        2 { set origin_y [expr {$y1 - [$bbox getDY]}] }
        3 { set origin_y $y2 }
      }
      $inst setLocation $origin_x $origin_y
      incr moved
      break
    }
  }
  utl::info FLW 975 "evacuate: $moved cells moved off the slices"
}
