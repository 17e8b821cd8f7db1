# ============================================================================
# ndr_guard.tcl : keep-outs beside the wires of nets with a routing rule
# ============================================================================
# Sourced by eco_route.tcl before the incremental detailed route.
#
# The technology's spacing table asks 0.072 um beside any M6 or M7 wire
# wider than 0.033 um, and the H-tree's wires are 0.096 um wide with a rule
# spacing of 0.072 um (htree.tcl). The detailed router keeps that spacing
# while it routes the rule's own nets, but twice it routed another net past
# an H-tree wire on the track 0.064 um from its edge and reported no
# violation: htree_west_out in signoff_r4, and in signoff_r8 net31644, which
# the routed ECO's first round laid 89 um along the spine past the south
# band feed's 1.5 um M7 jog (htree_top_south_0_out at x 210.960 um); the
# router ended round 2 with 0 violations and sign-off found the marker.
#
# Before the ECO's detailed route, each M6 and M7 wire of a net with a
# routing rule gets a keep-out strip on its layer along each long side,
# from the spacing of the table (0.072 um) to 0.024 um further out. The
# strip covers the track whose wire would stand 0.064 um from the rule
# wire's edge, and leaves the next track (0.128 um) free at the minimum
# spacing of 0.032 um. The strips are taken out again after the route, so
# they reach no layout.

# flc_ndr_guard_add layers spacing_um strip_um
# Returns the list of keep-outs made.
proc flc_ndr_guard_add { layers spacing_um strip_um } {
  set block   [ord::get_db_block]
  set tech    [ord::get_db_tech]
  set dbu     [$block getDbUnitsPerMicron]
  set spacing [expr {round($spacing_um * $dbu)}]
  set strip   [expr {round($strip_um * $dbu)}]
  set made    {}
  set nets    0
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL" } {
      continue
    }
    incr nets
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer  ""
    set width  0
    set points {}
    # Each path is a run of points on one layer; a rule op after the
    # path op sets its width. The strips go along every two consecutive
    # points of a path on one of the guarded layers.
    set flush {
      if { $layer ne "" && [lsearch -exact $layers [$layer getName]] >= 0 && $width > 0 } {
        for {set i 1} {$i < [llength $points]} {incr i} {
          lassign [lindex $points [expr {$i - 1}]] x1 y1
          lassign [lindex $points $i] x2 y2
          set half [expr {$width / 2}]
          if { $x1 == $x2 && $y1 != $y2 } {
            set ylo [expr {min($y1, $y2) - $half}]
            set yhi [expr {max($y1, $y2) + $half}]
            set edge_lo [expr {$x1 - $half}]
            set edge_hi [expr {$x1 + $half}]
            lappend made [odb::dbObstruction_create $block $layer \
              [expr {$edge_lo - $spacing - $strip}] $ylo [expr {$edge_lo - $spacing}] $yhi]
            lappend made [odb::dbObstruction_create $block $layer \
              [expr {$edge_hi + $spacing}] $ylo [expr {$edge_hi + $spacing + $strip}] $yhi]
          } elseif { $y1 == $y2 && $x1 != $x2 } {
            set xlo [expr {min($x1, $x2) - $half}]
            set xhi [expr {max($x1, $x2) + $half}]
            set edge_lo [expr {$y1 - $half}]
            set edge_hi [expr {$y1 + $half}]
            lappend made [odb::dbObstruction_create $block $layer \
              $xlo [expr {$edge_lo - $spacing - $strip}] $xhi [expr {$edge_lo - $spacing}]]
            lappend made [odb::dbObstruction_create $block $layer \
              $xlo [expr {$edge_hi + $spacing}] $xhi [expr {$edge_hi + $spacing + $strip}]]
          }
        }
      }
    }
    while { 1 } {
      set op [$decoder next]
      if { $op == $odb::dbWireDecoder_END_DECODE } {
        eval $flush
        break
      }
      if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
           || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE } {
        eval $flush
        set layer  [$decoder getLayer]
        set width  0
        set points {}
      } elseif { $op == $odb::dbWireDecoder_RULE } {
        set width [[$decoder getRule] getWidth]
      } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
        lappend points [lrange [$decoder getPoint] 0 1]
      } elseif { $op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA } {
        # A via ends the run of points on this layer. The path goes on from
        # the via's point on its other layer, at the width of a rule op that
        # follows, or at no guarded width without one.
        eval $flush
        set last   [lindex $points end]
        set layer  [$decoder getLayer]
        set width  0
        set points [expr {$last eq "" ? {} : [list $last]}]
      }
    }
  }
  utl::info FLW 1014 "ndr_guard: [llength $made] keep-outs beside the [join $layers {, }] wires of $nets nets with a routing rule"
  return $made
}

# flc_ndr_guard_remove keepouts
proc flc_ndr_guard_remove { keepouts } {
  set block [ord::get_db_block]
  set removed 0
  set ids [dict create]
  foreach obstruction $keepouts {
    dict set ids [$obstruction getId] 1
  }
  foreach obstruction [$block getObstructions] {
    if { [dict exists $ids [$obstruction getId]] } {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  utl::info FLW 1015 "ndr_guard: $removed keep-outs removed"
  return $removed
}
