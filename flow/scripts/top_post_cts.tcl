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

# ---------------------------------------------------------------- balance
# Each band is first delayed at its root until nine tenths of its leaf nets
# (the clock buffer or gate that drives registers) reach the target. The
# tree builder leaves the registers behind clock gates up to 100 ps after
# the others, so the early leaves are then delayed on their own, ahead of
# their drivers, in three passes with the parasitics estimated again
# between them. A leaf after the target is left alone.
set delay_cell BUFx4f_ASAP7_75t_L
set leaf_cell  BUFx2_ASAP7_75t_L
set leaf_step  20.0

proc leaf_driver {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set net   [$iterm getNet]
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      return [list [$net getName] [$other getInst]]
    }
  }
  return [list [$net getName] NULL]
}

proc leaf_means {pins} {
  set groups [dict create]
  foreach pin $pins {
    lassign [leaf_driver $pin] net driver
    dict lappend groups $net $pin
    set ::leaf_driver_of($net) $driver
  }
  set means [dict create]
  dict for {net members} $groups {
    dict set means $net [band_mean $members]
  }
  return $means
}

proc ninth_decile {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
}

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
    set decile [ninth_decile [dict values [leaf_means $pins]]]
    utl::info FLW 955 [format "htree: %s band leaf ninth decile %.1f ps, mean %.1f ps, target %.1f ps" \
                         $band $decile [band_mean $pins] $target]
    if { $decile > $target - 5.0 || $pads >= 24 } {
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

set leaf_pads 0
foreach pass {1 2 3} {
  dict for {band pins} $band_pins {
    dict for {net mean} [leaf_means $pins] {
      set driver $::leaf_driver_of($net)
      if { $driver eq "NULL" || $mean > $target - 10.0 } {
        continue
      }
      set master [[$driver getMaster] getName]
      if { [string match BUF* $master] } {
        set input A
      } elseif { [string match ICG* $master] } {
        set input CLK
      } else {
        continue
      }
      set count [expr {min(4, int(($target - $mean) / $leaf_step))}]
      lassign [$driver getLocation] driver_x driver_y
      for {set pad 0} {$pad < $count} {incr pad} {
        set in_net [[$driver findITerm $input] getNet]
        set name ${net}_leafpad_${pass}_$pad
        insert_buffer -buffer_cell $leaf_cell -net [$in_net getName] \
          -load_pins [$driver getName]/$input \
          -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] \
          -buffer_name $name -net_name $name
        incr leaf_pads
      }
    }
  }
  estimate_parasitics -placement
  foreach {band root} $::htree_subtree_roots {
    if { [dict exists $band_pins $band] } {
      set pins [dict get $band_pins $band]
      set values [dict values [leaf_means $pins]]
      utl::info FLW 959 [format "htree: %s band after leaf pass %d, leaves %.1f to %.1f ps, mean %.1f ps, %d leaf pads" \
                           $band $pass [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
                           [band_mean $pins] $leaf_pads]
    }
  }
}

# ---------------------------------------------------------------- fast corner
# Early arrivals (the fast corner with its early derate) of the taps plus
# the slice's fast latency, against the top's registers, as a check on
# the balance that the SS figures above set.
regsub {_slow\.lib$} $::htree_slice_view {_fast.latency} fast_file
if { $::htree_slice_view ne "" && [file exists $fast_file] } {
  set handle [open $fast_file]
  lassign [gets $handle] clock_name fast_latency
  close $handle
  set tap_total 0.0
  foreach index {0 1 2 3 4 5 6 7} {
    set tap_total [expr {$tap_total + [get_property [get_pins u_slice$index/clk_l2] arrival_min_rise]}]
  }
  set early_total 0.0
  set early_pins [top_register_pins]
  foreach pin $early_pins {
    set early_total [expr {$early_total + [get_property $pin arrival_min_rise]}]
  }
  utl::info FLW 960 [format "htree: early taps plus fast slice latency %.1f ps, top registers' early mean %.1f ps" \
                       [expr {$tap_total / 8.0 + $fast_latency}] [expr {$early_total / [llength $early_pins]}]]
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
source flow/scripts/hold_repair.tcl
flc_repair_timing -max_buffer_percent 60
flc_buffer_input_ports

source flow/flc_top/evacuate.tcl
evacuate_slices
detailed_placement -max_displacement {2000 500}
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
