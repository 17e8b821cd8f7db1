# ============================================================================
# flat_timing.tcl : both levels linked flat, with extracted parasitics
# ============================================================================
# Run by scripts/flat_timing.py, one session for each mode and corner.

set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)

# The log is a file, which Tcl would flush only at exit, so a session that
# stalls would show no stage at all.
fconfigure stdout -buffering line

set start [clock seconds]
proc stage {name} {
  puts [format "stage: %s at %d s" $name [expr {[clock seconds] - $::start}]]
}

# ---------------------------------------------------------------- design
stage libraries
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
stage netlists
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design flc_top

stage parasitics
read_spef $::env(FLAT_TOP_SPEF)
for {set index 0} {$index < 8} {incr index} {
  read_spef -path u_slice$index $::env(FLAT_SLICE_SPEF)
}

# The top's SDC takes the mode from SIGNOFF_MODE and its port delays from
# the mean register arrival, which now counts the slices' registers too.
stage constraints
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# The slice's own SDC holds in func mode that its SI pins carry no
# functional data (scan_en at 0, proved by scripts/prove_scan_func.py), and
# the top's SDC cannot name them. Linked flat, that false path goes onto
# the slices' SI pins here. Set with -through instead, it kept the first
# timing update on one thread for over ten minutes.
if { $mode eq "func" } {
  set slice_si {}
  foreach pin [get_pins -hierarchical */SI] {
    if { [string match u_slice* [get_full_name $pin]] } {
      lappend slice_si $pin
    }
  }
  if { [llength $slice_si] == 0 } {
    puts "Error: no SI pin found in the slices"
    exit 1
  }
  set_false_path -to $slice_si
  puts "flat: slice_si_false_path [llength $slice_si]"
}

# The port budgets have already propagated every clock and timed the whole
# design. Setting a propagated clock again discards that timing (a minute
# a session on the flat design), so only a clock still ideal is set.
foreach clock [all_clocks] {
  if { ![get_property $clock is_propagated] } {
    set_propagated_clock $clock
  }
}

proc figure {name value} {
  puts [format "flat: %s %s" $name $value]
}

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if { [llength $paths] == 0 } {
    return "none"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

# ---------------------------------------------------------------- whole block
# find_timing_paths gives the worst path of the first path group, not of
# the block, so the block's worst slack is read from worst_slack.
stage block
figure setup_wns [format "%.1f" [worst_slack -max]]
figure hold_wns  [format "%.1f" [worst_slack -min]]
figure setup_tns [format "%.1f" [total_negative_slack -max]]
figure hold_tns  [format "%.1f" [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# ---------------------------------------------------------------- chain hops
# Each hop is one register in the sending slice to one in the receiving
# slice, through both slices' chain ports.
stage hops
set hops {0 1  1 2  2 3  4 5  5 6  6 7}
foreach {from to} $hops {
  set through [get_pins u_slice$to/down_in_flit*]
  figure hop_down_${from}_${to}_setup [worst -path_delay max -through $through]
  figure hop_down_${from}_${to}_hold  [worst -path_delay min -through $through]
  set through [get_pins u_slice$from/up_in_flit*]
  figure hop_up_${to}_${from}_setup [worst -path_delay max -through $through]
  figure hop_up_${to}_${from}_hold  [worst -path_delay min -through $through]
}
report_checks -path_delay max -through [get_pins u_slice1/down_in_flit*]
report_checks -path_delay min -through [get_pins u_slice1/down_in_flit*]

# ---------------------------------------------------------------- top to slice
stage crossings
set into  {}
set outof {}
for {set index 0} {$index < 8} {incr index} {
  lappend into  {*}[get_pins u_slice$index/cfg_word*] {*}[get_pins u_slice$index/rst_l2_n]
  lappend outof {*}[get_pins u_slice$index/status_word*]
}
foreach index {3 7} {
  lappend into  {*}[get_pins u_slice$index/down_out_credit] {*}[get_pins u_slice$index/up_in_flit*]
  lappend outof {*}[get_pins u_slice$index/down_out_flit*] {*}[get_pins u_slice$index/up_in_credit]
}
figure top_to_slice_setup [worst -path_delay max -through $into]
figure top_to_slice_hold  [worst -path_delay min -through $into]
figure slice_to_top_setup [worst -path_delay max -through $outof]
figure slice_to_top_hold  [worst -path_delay min -through $outof]
report_checks -path_delay max -through $into
report_checks -path_delay max -through $outof

# ---------------------------------------------------------------- clock arrival
# Late arrival of clk_l2 at every register and SRAM clock pin, from the port
# with its driving cell, derated as timed.
stage clock_arrival
set sinks [all_registers -clock_pins -clock clk_l2]
foreach inst [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  lappend sinks [get_pins [get_full_name $inst]/clk]
}
set latest   ""
set earliest ""
set count    0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival eq "" || $arrival eq "INF" || $arrival eq "-INF" } {
    continue
  }
  incr count
  if { $latest eq "" || $arrival > [lindex $latest 0] } {
    set latest [list $arrival [get_full_name $pin]]
  }
  if { $earliest eq "" || $arrival < [lindex $earliest 0] } {
    set earliest [list $arrival [get_full_name $pin]]
  }
}
figure clock_sinks    [llength $sinks]
figure clock_timed    $count
figure insertion_max  [format "%.1f %s" {*}$latest]
figure insertion_min  [format "%.1f %s" {*}$earliest]
figure arrival_spread [format "%.1f" [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
report_clock_skew

# ---------------------------------------------------------------- tap arrival
# Late arrival of clk_l2 at the first cells inside each slice, where the
# top's H-tree tap hands over to the slice's own tree. A slice whose clock
# net reaches no timed cell input gets no figure, which the caller fails.
stage taps
set taps {}
for {set index 0} {$index < 8} {incr index} {
  set arrival ""
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet u_slice$index/clk_l2]] {
    if { [get_property $pin is_hierarchical] || [get_property $pin direction] ne "input" } {
      continue
    }
    set value [get_property $pin arrival_max_rise]
    if { $value eq "" || $value eq "INF" || $value eq "-INF" } {
      continue
    }
    if { $arrival eq "" || $value > $arrival } {
      set arrival $value
    }
  }
  if { $arrival eq "" } {
    figure tap_$index none
  } else {
    figure tap_$index [format "%.1f" $arrival]
    lappend taps $arrival
  }
}
figure taps_timed [llength $taps]
if { [llength $taps] > 0 } {
  set taps [lsort -real $taps]
  figure tap_spread [format "%.1f" [expr {[lindex $taps end] - [lindex $taps 0]}]]
}
stage done
