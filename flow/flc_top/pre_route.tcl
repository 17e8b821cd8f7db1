# ============================================================================
# pre_route.tcl : routing layers of the top for global route
# ============================================================================
# The global router gives its top routing layer no capacity over a block
# whose obstructions end one layer below, so with M7 as the top layer every
# run over a slice overflowed (runs/top_route_r1.rst). With M8 in the range
# at no capacity, M7 over the slices carries the H-tree's tap runs, and M8
# takes no wire. Detailed routing keeps to M7.
set_routing_layers -signal M2-M8 -clock M6-M8
set_global_routing_layer_adjustment M2-M7 0.25
# The spine between the slice columns, 35.6 um wide, carries the bus, the
# stations' and the agent's wiring and the scan links between slices
# vertically. At 0.25 its M5 gcells, 11 tracks each, count 8, and the
# 30 passes ended with 503 overflowing M5 edges, 465 of them in the gcell
# column at the spine's east edge, where the scan links between slices 7,
# 6, 5 and 4 run 10 to a gcell. Detailed routing of signoff_r4 cleared
# 514 such edges. At 0.15 the same tree stage ended with 29 on M5 and 122
# in all (runs/top_grt_r12.rst).
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M8 1.0

# The router takes its clock nets from the timing graph, so the clock
# layers above would hold every leaf net of the top's register subtrees
# to M6 and M7 as well, which added 531 overflowing edges
# (runs/top_grt_r4.rst). Clock propagation is stopped at the subtree roots
# and at the clk_reg port for the main route, so that only the H-tree nets
# count as clock nets, and set back to positive right after it.
set subtree_pins {}
foreach band {north middle south} {
  set root [[ord::get_db_block] findInst htree_top_$band]
  if { $root ne "NULL" } {
    lappend subtree_pins [get_pins htree_top_$band/Y]
  }
}
if { [llength $subtree_pins] == 0 } {
  utl::error FLW 982 "pre_route: no register subtree root found"
}
set ::grt_stopped_pins [concat $subtree_pins [list [get_ports clk_reg]]]

# Straight guides for the H-tree tap nets, which the wrapper below puts
# in after the main route.
source flow/flc_top/tap_access.tcl

# After 30 iterations with overflow left, the router drops the H-tree's
# rule from one net and starts another 30, once for each of its 50 nets.
# The rule is taken off for global routing and put back on the H-tree
# nets before detailed routing (pre_detail_route.tcl).
set ndr_nets {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    lappend ndr_nets [list [$net getName] [[$net getNonDefaultRule] getName]]
    $net setNonDefaultRule NULL
  }
}
set handle [open $::env(RESULTS_DIR)/5_1_grt_rules.txt w]
puts $handle [join $ndr_nets "\n"]
close $handle
utl::info FLW 976 "pre_route: rule taken off [llength $ndr_nets] nets for global routing"

# The flow's incremental routes after the main one take none of its
# arguments, so they stopped on the overflow that the main route allowed
# (GRT-0116), and with -allow_congestion added they dropped the routes.
# With no repair after global route (SKIP_INCREMENTAL_REPAIR) and no power
# recovery, no cell changes between them, so they are skipped.
if { [info commands ::flow_global_route] eq "" } {
  rename ::global_route ::flow_global_route
  proc ::global_route {args} {
    if { [lsearch $args -start_incremental] >= 0 || [lsearch $args -end_incremental] >= 0 } {
      utl::info FLW 979 "pre_route: incremental global route skipped, no cell has changed"
      return
    }
    foreach pins $::grt_stopped_pins {
      set_sense -type clock -stop_propagation $pins
    }
    set status [catch {uplevel 1 [list ::flow_global_route {*}$args]} result options]
    foreach pins $::grt_stopped_pins {
      set_sense -type clock -positive $pins
    }
    if { $status == 0 } {
      tap_guides
    }
    return -options $options $result
  }
}

# M7 keep-outs around the power via pads. The global router counts a track
# as free when no pad overlaps it, but a wire on the track beside a pad
# edge still breaks the M7 spacing. In the first clean build the detailed
# router, held to such guides, left 771 M7 shorts against the pads
# (runs/top_route_r1.rst). Each M7 pad of a VDD or VSS via gets an
# obstruction one wire width and one spacing wider on each side, which the
# global router counts and the detailed router keeps clear of. They are
# removed after detailed routing (post_detail_route.tcl).
set block [ord::get_db_block]
set m7    [[ord::get_db_tech] findLayer M7]
set bloat [expr {[$m7 getWidth] + [$m7 getSpacing]}]
set pads  {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        continue
      }
      set via [$sbox getBlockVia]
      set boxes [expr {$via ne "NULL" ? [$via getBoxes] : [[$sbox getTechVia] getBoxes]}]
      lassign [$sbox getViaXY] vx vy
      foreach vbox $boxes {
        if { [$vbox getTechLayer] ne $m7 } {
          continue
        }
        lappend pads [list [expr {$vx + [$vbox xMin]}] [expr {$vy + [$vbox yMin]}] \
                           [expr {$vx + [$vbox xMax]}] [expr {$vy + [$vbox yMax]}]]
      }
    }
  }
}
set pads [lsort -unique $pads]
foreach pad $pads {
  lassign $pad x0 y0 x1 y1
  odb::dbObstruction_create $block $m7 [expr {$x0 - $bloat}] [expr {$y0 - $bloat}] \
    [expr {$x1 + $bloat}] [expr {$y1 + $bloat}]
}
utl::info FLW 981 "pre_route: [llength $pads] M7 keep-outs around power via pads"
