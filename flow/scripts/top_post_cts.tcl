# ============================================================================
# top_post_cts.tcl : subtree balance, port budgets and repair at the top
# ============================================================================

set block [ord::get_db_block]
estimate_parasitics -placement

# ---------------------------------------------------------------- balance
# The register subtree is delayed at its root until its mean register
# arrival lies within 10 ps of the mean tap arrival plus the slice latency.
proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock clk_l2] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

set tap_total 0.0
foreach index {0 1 2 3 4 5 6 7} {
  set tap_total [expr {$tap_total + [late_arrival u_slice$index/clk_l2]}]
}
set target [expr {$tap_total / 8.0 + $::htree_slice_latency}]

set delay_cell BUFx4f_ASAP7_75t_L
lassign [[$block findInst htree_top] getLocation] root_x root_y
set pad_x [ord::dbu_to_microns $root_x]
set pad_y [ord::dbu_to_microns $root_y]
set pads 0
while { 1 } {
  set mean [register_mean]
  utl::info FLW 955 [format "htree: register mean %.1f ps, target %.1f ps" $mean $target]
  if { $mean > $target - 10.0 || $pads >= 12 } {
    break
  }
  set root_net [[[$block findInst htree_top] findITerm A] getNet]
  insert_buffer -buffer_cell $delay_cell -net [$root_net getName] \
    -load_pins htree_top/A -location [list $pad_x [expr {$pad_y - 0.27 - 0.27 * $pads}]] \
    -buffer_name htree_pad_$pads -net_name htree_pad_$pads
  incr pads
  estimate_parasitics -placement
}

foreach index {0 1 2 3 4 5 6 7} {
  utl::info FLW 956 [format "htree: u_slice%d/clk_l2 arrives at %.1f ps" $index [late_arrival u_slice$index/clk_l2]]
}

# ---------------------------------------------------------------- port budgets
# Port delays count from the mean register arrival, known only once the
# trees are built, so the SDC is read again from FLC_SDC_FILE.
set ::clock_tree_built 1
source $::env(FLC_SDC_FILE)

# ---------------------------------------------------------------- repair
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ---------------------------------------------------------------- report
report_clock_latency
report_design_area
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
