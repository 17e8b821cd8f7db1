# ============================================================================
# top_post_cts.tcl : subtree balance, port budgets and repair at the top
# ============================================================================

set block [ord::get_db_block]
estimate_parasitics -placement

# ---------------------------------------------------------------- balance
# Each band's subtree is delayed at its root until the mean register
# arrival of the band lies within 10 ps of the mean tap arrival plus the
# slice latency. The slices' views count as registers too, so their pins
# are left out.
proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc top_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock clk_l2] {
    if { ![regexp {^u_slice[0-7]/} [get_full_name $pin]] } {
      lappend pins $pin
    }
  }
  return $pins
}

proc band_of {y} {
  lassign $::htree_bands north_y south_y
  if { $y > $north_y } {
    return north
  } elseif { $y < $south_y } {
    return south
  }
  return middle
}

set band_pins [dict create]
foreach pin [top_register_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  dict lappend band_pins [band_of [ord::dbu_to_microns $y]] $pin
}

proc band_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set tap_total 0.0
foreach index {0 1 2 3 4 5 6 7} {
  set tap_total [expr {$tap_total + [late_arrival u_slice$index/clk_l2]}]
}
set target [expr {$tap_total / 8.0 + $::htree_slice_latency}]

set delay_cell BUFx4f_ASAP7_75t_L
foreach {band root} $::htree_subtree_roots {
  if { ![dict exists $band_pins $band] } {
    continue
  }
  set pins [dict get $band_pins $band]
  lassign [[$block findInst $root] getLocation] root_x root_y
  set pad_x [ord::dbu_to_microns $root_x]
  set pad_y [ord::dbu_to_microns $root_y]
  set pads 0
  while { 1 } {
    set mean [band_mean $pins]
    utl::info FLW 955 [format "htree: %s band register mean %.1f ps, target %.1f ps" $band $mean $target]
    if { $mean > $target - 10.0 || $pads >= 16 } {
      break
    }
    set root_net [[[$block findInst $root] findITerm A] getNet]
    insert_buffer -buffer_cell $delay_cell -net [$root_net getName] \
      -load_pins $root/A -location [list $pad_x [expr {$pad_y - 0.27 - 0.27 * $pads}]] \
      -buffer_name ${root}_pad_$pads -net_name ${root}_pad_$pads
    incr pads
    estimate_parasitics -placement
  }
}

set arrivals {}
foreach pin [top_register_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
utl::info FLW 958 [format "htree: top registers %.1f to %.1f ps" \
                     [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

foreach index {0 1 2 3 4 5 6 7} {
  utl::info FLW 956 [format "htree: u_slice%d/clk_l2 arrives at %.1f ps" $index [late_arrival u_slice$index/clk_l2]]
}

# ---------------------------------------------------------------- port budgets
# Port delays count from the mean register arrival, known only once the
# trees are built, so the SDC is read again from FLC_SDC_FILE.
set ::clock_tree_built 1
source $::env(FLC_SDC_FILE)

# ---------------------------------------------------------------- before repair
# The balanced trees are kept, so the misses before repair can be read.
write_db $::env(RESULTS_DIR)/4_1_balanced.odb
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end

# ---------------------------------------------------------------- repair
# Every L2 input bit and every bus station register needs hold buffers, more
# than the resizer's default share of 20% of the instances.
repair_timing_helper -max_buffer_percent 60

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
