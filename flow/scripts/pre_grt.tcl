# ============================================================================
# pre_grt.tcl : clock nets on the default rule before global routing
# ============================================================================

# The tree builder gives its root nets double spacing. Where global routing
# keeps overflow, the router drops those rules one net at a time, with 30
# more iterations each, so they are taken off here instead.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 940 "pre_grt: non-default rule taken off $cleared nets"

# The stage's repair after global routing takes the same hold passes as
# the tree stage (hold_repair.tcl).
source flow/scripts/hold_repair.tcl
if { [info commands ::flow_repair_timing_helper] eq "" } {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper { args } {
    if { [lsearch $args -setup] >= 0 || [lsearch $args -hold] >= 0 } {
      uplevel 1 [list ::flow_repair_timing_helper {*}$args]
    } else {
      uplevel 1 [list flc_repair_timing {*}$args]
    }
  }
}
