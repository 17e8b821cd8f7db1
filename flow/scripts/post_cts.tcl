# ============================================================================
# post_cts.tcl : SRAM clocks, port budgets and repair after the tree
# ============================================================================

# ---------------------------------------------------------------- SRAM clocks
# Each SRAM gets a clock buffer of its own, fed from the same net as the
# nearest leaf buffer of the ungated register tree, so the SRAM is clocked
# with the registers around it. A plain leaf wire to the pin was up to 24 um
# long and clocked the SRAM 60 ps late. The buffer stands beside that leaf
# buffer and drives the wire to the pin itself. Placed at the SRAM edge, its
# wire loaded the upper tree net and clocked the leaves below it up to 70 ps
# after the rest of the register tree, where hold repair then failed.
set block      [ord::get_db_block]
set clock_root [[$block findBTerm clk_l2] getNet]

# True when a net reaches the clock pin through buffers and inverters only.
proc ungated {net root} {
  while { $net ne $root } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] } {
      return 0
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  return 1
}

set leaf_buffers [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if { $net eq "NULL" || $net eq $clock_root || [dict exists $leaf_buffers $net] } {
    continue
  }
  if { [ungated $net $clock_root] } {
    dict set leaf_buffers $net [[$net getFirstOutput] getInst]
  }
}

set index 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if { $clock_pin eq "NULL" || [$clock_pin getNet] ne "NULL" } {
    continue
  }
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  set best ""
  dict for {net leaf} $leaf_buffers {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $leaf]
    }
  }
  if { $best eq "" } {
    utl::error FLW 930 "post_cts: no register leaf for [$inst getName]"
  }
  set leaf [lindex $best 1]
  foreach iterm [$leaf getITerms] {
    if { [$iterm isInputSignal] } {
      set parent [$iterm getNet]
    }
  }

  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_sram_$index]
  set net    [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $parent
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  $clock_pin connect $net

  lassign [$leaf getLocation] x y
  set x [expr {$x + [[$leaf getMaster] getWidth]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts [format "post_cts: %s/clk on %s, fed like %s" \
          [$inst getName] [$buffer getName] [$leaf getName]]
  incr index
}

global_connect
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
