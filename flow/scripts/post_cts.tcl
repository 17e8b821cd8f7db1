# ============================================================================
# post_cts.tcl : port buffers, port budgets and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------- chain inputs
# A chain hop's input may change 45 ps before the mean port clock, so its
# capture registers need that much more delay for hold than other inputs.
# Their leaf drivers therefore leave the tree's last two levels and hang on
# two buffers per station fed from the level-3 net above them. That clocks
# them before the other registers. How early depends on the level-3 net
# that the branch takes, since the tree balances those nets only further
# down, so the slice's routed ECO round sets the branch on the extracted
# tree to stand 25 ps before the mean clock arrival (early_branch.tcl).
set station_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]

proc driver_input {inst} {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

foreach station {u_down u_up} ports {{down_in_flit[*] down_out_credit} {up_in_flit[*] up_out_credit}} {
  set drivers [dict create]
  foreach pin [get_fanout -from [get_ports $ports] -endpoints_only -flat] {
    set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { ![regexp {^(SDF|DFF)} [[$register getMaster] getName]] } {
      continue
    }
    set driver [[[$register findITerm CLK] getNet] getFirstOutput]
    dict set drivers [$driver getInst] 1
  }
  set drivers [dict keys $drivers]

  set feeds [dict create]
  foreach inst $drivers {
    set net [[driver_input $inst] getNet]
    foreach level {leaf branch} {
      set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    dict incr feeds $net
  }
  set feed [lindex [lsort -stride 2 -index 1 -integer -decreasing $feeds] 0]

  # two groups along the longer side of the station
  set xs [lmap inst $drivers {lindex [$inst getLocation] 0}]
  set ys [lmap inst $drivers {lindex [$inst getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lsort -integer -index 0 [lmap inst $drivers {list [lindex [$inst getLocation] $axis] $inst}]]
  set half  [expr {([llength $keyed] + 1) / 2}]

  foreach part {0 1} group [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] {
    set buffer [odb::dbInst_create $block $station_master clkbuf_${station}_$part]
    set net    [odb::dbNet_create $block clknet_${station}_$part]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      set inst [lindex $entry 1]
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      set input [driver_input $inst]
      $input disconnect
      $input connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
  puts "post_cts: $station, [llength $drivers] leaf drivers on two buffers fed from [$feed getName]"
}

estimate_parasitics -placement

# ---------------------------------------------------------------- scan outputs
# Each chain ends on its lockup latch, which drove the scan_out port
# directly (signoff_r1, electrical). A buffer beside the port drives it.
set port_buffer BUFx4_ASAP7_75t_R
foreach port [$block getBTerms] {
  if { ![regexp {^scan_out\[([0-9]+)\]$} [$port getName] match chain] } {
    continue
  }
  set net [$port getNet]
  if { [$net getFirstOutput] eq "NULL" } {
    utl::error FLW 931 "post_cts: [$port getName] has no driver"
  }
  set bbox [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$bbox xMin] + [$bbox xMax]) / 2, [$core xMin]), [$core xMax] - [ord::microns_to_dbu 2.0])}]
  set y [expr {min(max(([$bbox yMin] + [$bbox yMax]) / 2, [$core yMin]), [$core yMax] - [ord::microns_to_dbu 0.5])}]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name scan_out_buffer_${chain}_ -net_name scan_out_latch_${chain}_
}

estimate_parasitics -placement

# ---------------------------------------------------------------- port budgets
# Port delays count from the mean arrival at the port registers, which is
# known only once the tree is built, so the SDC is read again. SDC_FILE is
# unset in this stage, and the path comes in FLC_SDC_FILE.
set ::clock_tree_built 1
source $::env(FLC_SDC_FILE)

# ---------------------------------------------------------------- repair
source flow/scripts/hold_repair.tcl
flc_repair_timing

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ---------------------------------------------------------------- report
# The stage report above was taken before this hook, so slack after the
# repair is reported here.
report_clock_latency
report_design_area
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
