# ============================================================================
# scan_stitch.tcl : stitches the scan flops into chains by location
# ============================================================================
# Runs on the globally placed database. SDFH has only QN, so every link
# inverts, and a chain inverts its data when it holds an odd number of flops.
# The chain list goes to SCAN_CHAIN_FILE (default RESULTS_DIR/scan_chains.txt).

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains 16

# ---------------------------------------------------------------- helpers
# Splits a list into parts whose lengths differ by at most one.
proc split_even { items parts } {
  set total  [llength $items]
  set groups {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $total / $parts}]
    set last  [expr {($part + 1) * $total / $parts - 1}]
    lappend groups [lrange $items $first $last]
  }
  return $groups
}

proc driven_by_tie { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# ---------------------------------------------------------------- scan enable
# Hang the enables behind the port buffer, which placement already put at
# the pin. Repair after placement buffers the net.
set scan_en [[$block findBTerm scan_en] getNet]
set loads   [$scan_en getITerms]
if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set scan_en [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

# ---------------------------------------------------------------- clock gates
# Yosys clockgate ties SE low. Gated flops shift only with SE on scan_en.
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

# ---------------------------------------------------------------- scan outputs
# The RTL ties scan_out low. Free each output for its lockup latch. Synthesis
# shares a tie cell among constant inputs, so a tie that holds other pins
# low stays, and the port gets a net of its own.
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net  [$port getNet]
  set tie  [driven_by_tie $net]
  if { $tie == "" } {
    continue
  }
  if { [llength [$net getITerms]] == 1 } {
    odb::dbInst_destroy $tie
  } else {
    $port disconnect
    $port connect [odb::dbNet_create $block "scan_out_$chain"]
  }
}

# ---------------------------------------------------------------- regions
# Equal counts in four columns by x, then four rows by y in each column,
# give sixteen compact regions whose lengths differ by at most one.
set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}

set regions {}
foreach column [split_even [lsort -integer -index 0 $flops] 4] {
  foreach row [split_even [lsort -integer -index 1 $column] 4] {
    lappend regions $row
  }
}

# ---------------------------------------------------------------- stitching
# Each region is walked in horizontal stripes, alternating direction. The
# stripe count is even, so a chain starts and ends on the region's east
# side, nearest the scan pins on the east edge.
set chain_file [expr {[info exists ::env(SCAN_CHAIN_FILE)] ? $::env(SCAN_CHAIN_FILE) \
                                                           : "$::env(RESULTS_DIR)/scan_chains.txt"}]
set listing [open $chain_file w]
set links   0

for {set chain 0} {$chain < $chains} {incr chain} {
  set region  [lindex $regions $chain]
  set stripes [expr {max(2, 2 * round(sqrt([llength $region] / 3.0) / 2))}]
  set order   {}
  set forward 0
  foreach stripe [split_even [lsort -integer -index 1 $region] $stripes] {
    set sorted [lsort -integer -index 0 $stripe]
    if { !$forward } {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set forward [expr {!$forward}]
  }

  set length [llength $order]
  puts $listing "chain $chain length $length inverting [expr {$length % 2}]"
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach record $order {
    set flop [lindex $record 2]
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect $scan_en
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_link_[incr links]"]
      $output connect $previous
    }
    puts $listing [$flop getName]
  }

  # Lockup latch on the last flop's own clock, open while the clock is
  # low, so the next segment sees the data half a cycle later.
  set last   [lindex $order end 2]
  set master [$db findMaster [regsub {^SDF[HL]x[0-9]} [[$last getMaster] getName] DLLx1]]
  if { $master == "NULL" } {
    utl::error FLW 912 "scan_stitch: no DLLx1 latch for [[$last getMaster] getName]"
  }
  set latch [odb::dbInst_create $block $master "scan_lockup_$chain"]
  [$latch findITerm D]   connect $previous
  [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
  [$latch findITerm Q]   connect [[$block findBTerm "scan_out\[$chain\]"] getNet]
  $latch setLocation {*}[$last getLocation]
  $latch setPlacementStatus PLACED
}
close $listing

global_connect

utl::info FLW 913 "scan_stitch: [llength $flops] flops in $chains chains,\
  $regated clock gates on scan_en, list in $chain_file"
