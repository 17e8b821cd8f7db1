# ============================================================================
# pre_detail_route.tcl : routing layers of the top for detailed route
# ============================================================================
# The global router took M8 into its range at no capacity (pre_route.tcl),
# so its guides end on M7, and the detailed router is held to M7 too.
set_routing_layers -signal M2-M7 -clock M2-M7

# The nets that had a rule before global routing get it back.
set block [ord::get_db_block]
set handle [open $::env(RESULTS_DIR)/5_1_grt_rules.txt]
set count 0
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line name rule_name
  set net  [$block findNet $name]
  set rule [$block findNonDefaultRule $rule_name]
  if { $net eq "NULL" || $rule eq "NULL" } {
    utl::error FLW 977 "pre_detail_route: net $name or rule $rule_name not found"
  }
  $net setNonDefaultRule $rule
  incr count
}
close $handle
utl::info FLW 978 "pre_detail_route: rules back on $count nets"
