# ============================================================================
# ndr_guard.tcl : keep-outs beside the wires of nets with a routing rule
# ============================================================================
# Sourced by eco_route.tcl before the incremental detailed route.
#
# The technology's spacing table asks 0.072 um beside any M6 or M7 wire
# wider than 0.033 um, and the H-tree's wires are 0.096 um wide with a rule
# spacing of 0.072 um (htree.tcl). The detailed router keeps that spacing
# while it routes the rule's own nets, but three times it left another
# net's wire on the track 0.064 um from a rule wire's edge and reported no
# violation: htree_west_out in signoff_r4, net31644 along the south band
# feed's M7 jog in signoff_r8, and net29857 along htree_top_south_pad_025992
# on M6 in signoff_r11, each found by sign-off alone.
#
# A keep-out strip runs on the rule wire's layer along each long side, from
# the spacing of the table (0.072 um) to 0.024 um further out. The strip
# covers the track whose wire would stand 0.064 um from the rule wire's
# edge, and leaves the next track (0.128 um) free at the minimum spacing of
# 0.032 um. A strip that would stand within the spacing of another rule
# wire is left out, since the router then reports a marker between the two
# (tap 4's split channel in top_agent_r3). The strips are taken out again
# after the route, so they reach no layout.

# flc_rule_segments layers
# Every wire segment wider than 0.033 um of a net with a routing rule on the
# given layers, as {net layer x1 y1 x2 y2 width} in database units. Narrower
# rule wires take the minimum spacing from the table.
proc flc_rule_segments { layers } {
  set block    [ord::get_db_block]
  set wide     [expr {round(0.033 * [$block getDbUnitsPerMicron])}]
  set segments {}
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL" } {
      continue
    }
    foreach segment [flc_wire_segments $net $layers 0] {
      if { [lindex $segment 6] > $wide } {
        lappend segments $segment
      }
    }
  }
  return $segments
}

# flc_wire_segments net layers default_width
# The wire segments of one net on the given layers. A path without a rule op
# has the layer's own width when default_width is 1, and is skipped when 0.
proc flc_wire_segments { net layers default_width } {
  set name     [$net getName]
  set segments {}
  set decoder  [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer  ""
  set width  0
  set points {}
  # Each path is a run of points on one layer; a rule op after the path op
  # sets its width.
  set flush {
    if { $layer ne "" && [lsearch -exact $layers [$layer getName]] >= 0 } {
      set drawn [expr {$width > 0 ? $width : ($default_width ? [$layer getWidth] : 0)}]
      if { $drawn > 0 } {
        for {set i 1} {$i < [llength $points]} {incr i} {
          lassign [lindex $points [expr {$i - 1}]] x1 y1
          lassign [lindex $points $i] x2 y2
          if { $x1 != $x2 || $y1 != $y2 } {
            lappend segments [list $name [$layer getName] $x1 $y1 $x2 $y2 $drawn]
          }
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
      # follows, or at the layer's width without one.
      eval $flush
      set last   [lindex $points end]
      set layer  [$decoder getLayer]
      set width  0
      set points [expr {$last eq "" ? {} : [list $last]}]
    }
  }
  return $segments
}

# flc_segment_box segment
# The drawn rectangle of a segment, {xlo ylo xhi yhi}, ends extended by half
# the width.
proc flc_segment_box { segment } {
  lassign $segment net layer x1 y1 x2 y2 width
  set half [expr {$width / 2}]
  return [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
               [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
}

# flc_box_gap a b
# Euclidean gap between two rectangles, 0 where they touch or overlap.
proc flc_box_gap { a b } {
  lassign $a axlo aylo axhi ayhi
  lassign $b bxlo bylo bxhi byhi
  set dx [expr {max(0, max($axlo - $bxhi, $bxlo - $axhi))}]
  set dy [expr {max(0, max($aylo - $byhi, $bylo - $ayhi))}]
  return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}

# flc_ndr_conflicts layers spacing_um
# Signal nets with a wire on one of the layers closer than the spacing to a
# rule wire of another net lose their wires, so the incremental route
# routes them again. Returns the rule segments they came near.
proc flc_ndr_conflicts { layers spacing_um } {
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set spacing [expr {round($spacing_um * $dbu)}]
  set bin     [expr {20 * $dbu}]

  # rule wires by layer and 20 um bin
  set rules [flc_rule_segments $layers]
  set bins  [dict create]
  for {set index 0} {$index < [llength $rules]} {incr index} {
    set segment [lindex $rules $index]
    lassign [flc_segment_box $segment] xlo ylo xhi yhi
    for {set bx [expr {($xlo - $spacing) / $bin}]} {$bx <= ($xhi + $spacing) / $bin} {incr bx} {
      for {set by [expr {($ylo - $spacing) / $bin}]} {$by <= ($yhi + $spacing) / $bin} {incr by} {
        dict lappend bins "[lindex $segment 1],$bx,$by" $index
      }
    }
  }

  # Signal nets are read only where their pins' box, 5 um wider, meets a bin
  # that holds a rule wire.
  set reach   [expr {5 * $dbu}]
  set near    [dict create]
  set checked 0
  set nets    {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getNonDefaultRule] ne "NULL" || [$net getWire] eq "NULL" } {
      continue
    }
    set box  [$net getTermBBox]
    set hit  0
    for {set bx [expr {([$box xMin] - $reach) / $bin}]} {!$hit && $bx <= ([$box xMax] + $reach) / $bin} {incr bx} {
      for {set by [expr {([$box yMin] - $reach) / $bin}]} {!$hit && $by <= ([$box yMax] + $reach) / $bin} {incr by} {
        foreach layer $layers {
          if { [dict exists $bins "$layer,$bx,$by"] } {
            set hit 1
          }
        }
      }
    }
    if { !$hit } {
      continue
    }
    incr checked
    set conflict 0
    foreach segment [flc_wire_segments $net $layers 1] {
      set box [flc_segment_box $segment]
      lassign $box xlo ylo xhi yhi
      set seen [dict create]
      for {set bx [expr {$xlo / $bin}]} {$bx <= $xhi / $bin} {incr bx} {
        for {set by [expr {$ylo / $bin}]} {$by <= $yhi / $bin} {incr by} {
          set key "[lindex $segment 1],$bx,$by"
          if { ![dict exists $bins $key] } {
            continue
          }
          foreach index [dict get $bins $key] {
            if { [dict exists $seen $index] } {
              continue
            }
            dict set seen $index 1
            set gap [flc_box_gap $box [flc_segment_box [lindex $rules $index]]]
            if { $gap < $spacing } {
              set conflict 1
              dict set near $index 1
              utl::info FLW 1016 "ndr_guard: [$net getName] on [lindex $segment 1] [format %.3f [expr {double($gap) / $dbu}]] um from [lindex [lindex $rules $index] 0] near [format {%.2f %.2f} [expr {double($xlo) / $dbu}] [expr {double($ylo) / $dbu}]] um"
            }
          }
        }
      }
    }
    if { $conflict } {
      lappend nets $net
    }
  }
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 1017 "ndr_guard: $checked signal nets read beside [llength $rules] rule wire segments, [llength $nets] routed again"

  set segments {}
  foreach index [dict keys $near] {
    lappend segments [lindex $rules $index]
  }
  return $segments
}

# flc_ndr_guard_add layers spacing_um strip_um ?segments?
# Strips beside the given rule segments, or beside every rule wire on the
# layers. Returns the list of keep-outs made.
proc flc_ndr_guard_add { layers spacing_um strip_um {segments ""} } {
  set block   [ord::get_db_block]
  set tech    [ord::get_db_tech]
  set dbu     [$block getDbUnitsPerMicron]
  set spacing [expr {round($spacing_um * $dbu)}]
  set strip   [expr {round($strip_um * $dbu)}]
  set rules   [flc_rule_segments $layers]
  if { $segments eq "" } {
    set segments $rules
  }

  set made    {}
  set skipped 0
  foreach segment $segments {
    lassign $segment net layer_name x1 y1 x2 y2 width
    set layer [$tech findLayer $layer_name]
    lassign [flc_segment_box $segment] xlo ylo xhi yhi
    if { $x1 == $x2 } {
      set strips [list [list [expr {$xlo - $spacing - $strip}] $ylo [expr {$xlo - $spacing}] $yhi] \
                       [list [expr {$xhi + $spacing}] $ylo [expr {$xhi + $spacing + $strip}] $yhi]]
    } else {
      set strips [list [list $xlo [expr {$ylo - $spacing - $strip}] $xhi [expr {$ylo - $spacing}]] \
                       [list $xlo [expr {$yhi + $spacing}] $xhi [expr {$yhi + $spacing + $strip}]]]
    }
    foreach box $strips {
      set clear 1
      foreach other $rules {
        if { [lindex $other 1] eq $layer_name && $other ne $segment
             && [flc_box_gap $box [flc_segment_box $other]] < $spacing } {
          set clear 0
          break
        }
      }
      if { !$clear } {
        incr skipped
        continue
      }
      lassign $box sxlo sylo sxhi syhi
      lappend made [odb::dbObstruction_create $block $layer $sxlo $sylo $sxhi $syhi]
    }
  }
  utl::info FLW 1014 "ndr_guard: [llength $made] keep-outs beside [llength $segments] [join $layers {, }] rule wire segments, $skipped left out beside another rule wire"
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
