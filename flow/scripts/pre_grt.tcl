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
