# ============================================================================
# post_detail_route.tcl : keep-outs off after detailed routing
# ============================================================================
# The M7 keep-outs around the power via pads (pre_route.tcl) only steer the
# routers; they are no layout and leave the database before it is written.
set block [ord::get_db_block]
set count 0
foreach obstruction [$block getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] eq "M7" } {
    odb::dbObstruction_destroy $obstruction
    incr count
  }
}
utl::info FLW 982 "post_detail_route: $count M7 keep-outs removed"
