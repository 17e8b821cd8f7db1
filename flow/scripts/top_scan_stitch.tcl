# ============================================================================
# top_scan_stitch.tcl : appends the top's scan flops to the slice chains
# ============================================================================
# Every slice scan input keeps the connection that the RTL gives it, since
# the rtl check loses the partners of the merged agent registers once one
# of them differs (top_rtl_trace). Each chain's top share therefore sits
# between u_slice4/scan_out and the scan_out port, both at the north end:
# the clk_reg flops, a lockup latch on clk_reg, then the clk_l2 flops.

set block  [ord::get_db_block]
set chains 16

# ---------------------------------------------------------------- helpers
proc driven_by_tie { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock port behind a clock pin, through clock gates and buffers.
proc clock_port { iterm } {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set input [$driver findITerm CLK]
    if { $input == "NULL" } {
      set input [$driver findITerm A]
    }
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Counts that differ by one at most, the spare ones on the lowest parts.
proc even_counts { total parts } {
  set counts {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend counts [expr {$total / $parts + ($part < $total % $parts)}]
  }
  return $counts
}

# Deals the flops out in regions along y that hold up to eight flops of
# each chain, every region split in x among the chains still short of their
# count. A chain then keeps to one lane of the spine and of the agent, and
# the region depth keeps it from crossing the wide south band flop by flop.
proc lanes { flops counts } {
  set groups [lrepeat [llength $counts] {}]
  set sorted [lsort -integer -index 1 $flops]
  while { [llength $sorted] > 0 } {
    set takes {}
    foreach group $groups count $counts {
      lappend takes [expr {min(8, $count - [llength $group])}]
    }
    set width [tcl::mathop::+ {*}$takes]
    if { $width == 0 } {
      utl::error FLW 956 "top_scan_stitch: [llength $sorted] flops left over by the chain counts"
    }
    set region [lsort -integer -index 0 [lrange $sorted 0 [expr {$width - 1}]]]
    set sorted [lrange $sorted $width end]
    set first  0
    for {set chain 0} {$chain < [llength $counts]} {incr chain} {
      set last [expr {$first + [lindex $takes $chain] - 1}]
      lset groups $chain [concat [lindex $groups $chain] [lrange $region $first $last]]
      set first [expr {$last + 1}]
    }
  }
  return $groups
}

# Orders a lane south from its north end on every other flop and back north
# on the rest, so that the chain ends near the north edge without one long
# return wire.
proc out_and_back { flops } {
  set south {}
  set north {}
  foreach {first second} [lsort -integer -decreasing -index 1 $flops] {
    lappend south $first
    if { $second ne "" } {
      lappend north $second
    }
  }
  return [concat $south [lreverse $north]]
}

# ---------------------------------------------------------------- scan enable
set scan_en [[$block findBTerm scan_en] getNet]

set regated 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set se  [$inst findITerm SE]
  set net [$se getNet]
  if { $net == $scan_en } {
    continue
  }
  if { $net != "NULL" } {
    $se disconnect
    set tie [driven_by_tie $net]
    if { $tie != "" && [llength [$net getITerms]] == 1 } {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
  $se connect $scan_en
  incr regated
}

# ---------------------------------------------------------------- top flops
set clk_l2  {}
set clk_reg {}
foreach inst [$block getInsts] {
  if { ![regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set record [list $x $y $inst]
  set port [clock_port [$inst findITerm CLK]]
  if { $port eq "clk_reg" } {
    lappend clk_reg $record
  } elseif { $port eq "clk_l2" } {
    lappend clk_l2 $record
  } else {
    utl::error FLW 950 "top_scan_stitch: [$inst getName] has no clock port ($port)"
  }
}

# Both the chain lengths and the clk_reg shares differ by one at most, with
# the spare flops on the lowest chains, so the clk_l2 shares do as well.
set total_counts   [even_counts [expr {[llength $clk_l2] + [llength $clk_reg]}] $chains]
set clk_reg_counts [even_counts [llength $clk_reg] $chains]
set clk_l2_counts  [lmap whole $total_counts part $clk_reg_counts {expr {$whole - $part}}]
set clk_reg_lanes  [lanes $clk_reg $clk_reg_counts]
set clk_l2_lanes   [lanes $clk_l2 $clk_l2_counts]

# ---------------------------------------------------------------- segments
# Threads a list of flops from the net source, and returns the net that the
# last one drives. With a latch clock given, a lockup latch ends the segment.
# Hooks are sourced inside a procedure, so the shared counters are global.
set ::top_scan_enable  $scan_en
set ::top_scan_links   0
set ::top_scan_latches 0
proc thread { source flops latch_name } {
  set block    [ord::get_db_block]
  set db       [ord::get_db]
  set previous $source
  foreach record $flops {
    set flop [lindex $record 2]
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect $::top_scan_enable
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "top_scan_link_[incr ::top_scan_links]"]
      $output connect $previous
    }
  }
  if { $latch_name eq "" || [llength $flops] == 0 } {
    return $previous
  }

  # Lockup latch on the last flop's clock, open while that clock is low.
  set last   [lindex $flops end 2]
  set master [$db findMaster [regsub {^SDF[HL]x[0-9]} [[$last getMaster] getName] DLLx1]]
  if { $master == "NULL" } {
    utl::error FLW 951 "top_scan_stitch: no DLLx1 latch for [[$last getMaster] getName]"
  }
  set latch [odb::dbInst_create $block $master $latch_name]
  [$latch findITerm D]   connect $previous
  [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
  set output [odb::dbNet_create $block "${latch_name}_q"]
  [$latch findITerm Q] connect $output
  $latch setLocation {*}[$last getLocation]
  $latch setPlacementStatus PLACED
  incr ::top_scan_latches
  return $output
}

# Moves a flop that may end a segment to the end of the list. The end flop
# drives the lockup latch or the scan_out port, which are loads outside the
# scan path, so it must drive no port of its own (two ports would join) and
# must not be a synchronizer's first stage, which the crossing check allows
# to feed its second stage alone. In signoff_r5 chain 6's clk_reg share
# ended on u_reg_bridge.u_sync_ack.stage1 and failed that check.
proc end_flop_last { flops } {
  if { [llength $flops] == 0 } {
    return $flops
  }
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    set flop [lindex $flops $index 2]
    set net  [[$flop findITerm QN] getNet]
    if { $net != "NULL" && [llength [$net getBTerms]] > 0 } {
      continue
    }
    if { [regexp {\.u_sync_[^.]*\.stage1} [$flop getName]] } {
      continue
    }
    set record [lindex $flops $index]
    return [concat [lreplace $flops $index $index] [list $record]]
  }
  utl::error FLW 956 "top_scan_stitch: no flop can end a segment"
}

# Cuts the net between a slice output and its RTL load, and returns the
# slice output's net for the first top flop.
proc cut_after { slice chain } {
  set block  [ord::get_db_block]
  set output [[$block findInst $slice] findITerm "scan_out\[$chain\]"]
  set net    [$output getNet]
  foreach iterm [$net getITerms] {
    if { $iterm != $output } {
      $iterm disconnect
      return [list $net $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    return [list $net $bterm]
  }
  utl::error FLW 952 "top_scan_stitch: $slice scan_out\[$chain\] drives nothing"
}

# ---------------------------------------------------------------- stitching
set chain_file [expr {[info exists ::env(TOP_SCAN_CHAIN_FILE)] ? $::env(TOP_SCAN_CHAIN_FILE) \
                                                               : "$::env(RESULTS_DIR)/scan_chains.txt"}]
set listing [open $chain_file w]

for {set chain 0} {$chain < $chains} {incr chain} {
  set clk_reg_part [end_flop_last [out_and_back [lindex $clk_reg_lanes $chain]]]
  set clk_l2_part  [end_flop_last [out_and_back [lindex $clk_l2_lanes $chain]]]

  # slice 4 to scan_out, clk_reg share first
  lassign [cut_after u_slice4 $chain] source load
  set register_end [thread $source $clk_reg_part "top_scan_lockup_reg_$chain"]
  set chain_end    [thread $register_end $clk_l2_part ""]
  if { [llength [$chain_end getBTerms]] > 0 } {
    utl::error FLW 953 "top_scan_stitch: chain $chain would join two ports"
  }
  $load connect $chain_end

  # The list holds the top's own flops in chain order. The slice segments
  # stand in the slice's own list.
  set flops  [concat $clk_reg_part $clk_l2_part]
  set length [llength $flops]
  puts $listing "chain $chain length $length inverting [expr {$length % 2}]"
  foreach record $flops {
    puts $listing [[lindex $record 2] getName]
  }
  utl::info FLW 954 "top_scan_stitch: chain $chain, [llength $clk_reg_part] clk_reg and\
    [llength $clk_l2_part] clk_l2 flops after u_slice4"
}
close $listing

global_connect

utl::info FLW 955 "top_scan_stitch: [llength $clk_l2]\
  clk_l2 and [llength $clk_reg] clk_reg flops in $chains chains, $::top_scan_latches lockup latches,\
  $regated clock gates on scan_en, list in $chain_file"
