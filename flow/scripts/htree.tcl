# ============================================================================
# htree.tcl : clk_l2 H-tree from the clock pin to slice taps
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- clock wires
# H-tree nets run at triple width on M6 (horizontal) and M7 (vertical), but
# sign-off's extraction gives the wide wire the single-width resistance:
# the 124.5 um M7 run of htree_spine_0_out came out at 1,559 ohm (12.5
# ohm/um) in the SS SPEF of signoff_r6, and the routed taps arrived 33 ps
# and the top's registers 75 ps later than this stage estimated with half
# that resistance (runs/top_clock_rc_r1.rst). The estimate therefore takes
# the layers' own figures. Leaf nets of the register subtrees share it and
# route lower, on more resistive layers, so they still come out somewhat
# later than estimated.
set ::htree_clock_rc {-h_resistance 1.18619e-02 -h_capacitance 1.76146e-01
                      -v_resistance 1.25311e-02 -v_capacitance 1.47030e-01}
set_wire_rc -clock {*}$::htree_clock_rc

# ---------------------------------------------------------------- settings
# The trunk, the taps and the top's own subtrees use SLVT cells. In LVT
# the routed taps arrived at 345 to 363 ps, and the slices' latest
# registers 260 ps after them, over the 595 ps limit (signoff_r8); SLVT
# takes the taps 47 ps earlier at this stage (runs/top_tap_estimate_r1.rst).
set tree_cell     BUFx16f_ASAP7_75t_SL
set tap_cell      BUFx24_ASAP7_75t_SL
set subtree_cell  BUFx12f_ASAP7_75t_SL
set delay_cell    BUFx4f_ASAP7_75t_SL
set spine_step    130.0
# A band root's feed climbs the spine in runs of at most feed_step, so that
# each band, the middle one fed from a north split channel 153 um away
# included, has one run and three cells from its tap (top_cts_r12).
set feed_step     160.0

# Mean clock latency inside a slice, from the clk_l2 pin to its registers.
# The slice view's clock tree path gives it once the view comes from a
# built tree. A view written before the tree carries the delay of one
# unbuffered net instead, so FLC_SLICE_LATENCY_PS must then be given.
set slice_view ""
foreach lib $::env(SLOW_LIB_FILES) {
  if { [string match *flc_slice_slow.lib $lib] } {
    set slice_view $lib
  }
}
set view_latency ""
if { $slice_view ne "" } {
  set handle [open $slice_view]
  set text   [read $handle]
  close $handle
  set figures {}
  # Tcl takes a pattern's greediness from its first quantifier, so the
  # rise value after each timing type is found in two steps.
  set start -1
  foreach form {{pin("clk_l2")} {pin(clk_l2)} {pin ("clk_l2")} {pin (clk_l2)}} {
    if { $start < 0 } {
      set start [string first $form $text]
    }
  }
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text $start]
    if { $start >= 0 && $at >= 0
         && [regexp {cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [string range $text $at [expr {$at + 400}]] -> value] } {
      lappend figures $value
    }
  }
  if { [llength $figures] == 2 } {
    set view_latency [expr {([lindex $figures 0] + [lindex $figures 1]) / 2.0}]
  }
}
# The view writer also gives the mean register arrival, which the slice's
# port delays count from, and that is preferred.
set mean_file ""
if { $slice_view ne "" } {
  set mean_file [file rootname $slice_view].latency
}
if { [info exists ::env(FLC_SLICE_LATENCY_PS)] && $::env(FLC_SLICE_LATENCY_PS) ne "" } {
  set slice_latency $::env(FLC_SLICE_LATENCY_PS)
} elseif { $mean_file ne "" && [file exists $mean_file] } {
  set handle [open $mean_file]
  lassign [gets $handle] clock_name slice_latency
  close $handle
} elseif { $view_latency ne "" && $view_latency < 595.0 } {
  set slice_latency $view_latency
} else {
  utl::error FLW 950 "htree: slice view latency '$view_latency' ps is not from a built tree, set FLC_SLICE_LATENCY_PS"
}
utl::info FLW 951 "htree: slice latency $slice_latency ps (view figure '$view_latency')"

# ---------------------------------------------------------------- slices
set clock_net [[$block findBTerm clk_l2] getNet]
set slices {}
foreach index {0 1 2 3 4 5 6 7} {
  set inst [$block findInst u_slice$index]
  if { $inst eq "NULL" } {
    utl::error FLW 952 "htree: u_slice$index not found"
  }
  set pin [$inst findITerm clk_l2]
  if { [$pin getNet] ne $clock_net } {
    utl::error FLW 953 "htree: u_slice$index/clk_l2 is not on clk_l2"
  }
  lappend slices $inst
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

# Column lines run through the slices' clock pins. The middle channel lies
# between rows 1 and 2, the split channels between rows 0 and 1 and rows 2
# and 3, each found from the slice outlines of the west column.
set west_x [lindex [pin_xy [[lindex $slices 0] findITerm clk_l2]] 0]
set east_x [lindex [pin_xy [[lindex $slices 4] findITerm clk_l2]] 0]

proc channel_y {upper lower} {
  set upper_box [$upper getBBox]
  set lower_box [$lower getBBox]
  return [expr {([microns [$upper_box yMin]] + [microns [$lower_box yMax]]) / 2.0}]
}
set middle_y [channel_y [lindex $slices 1] [lindex $slices 2]]
set north_y  [channel_y [lindex $slices 0] [lindex $slices 1]]
set south_y  [channel_y [lindex $slices 2] [lindex $slices 3]]
set spine_x  [expr {([microns [[[lindex $slices 0] getBBox] xMax]] \
                   + [microns [[[lindex $slices 4] getBBox] xMin]]) / 2.0}]

# ---------------------------------------------------------------- buffers
# Places one clock buffer on the nearest row site and drives a new net from
# it. The buffer is FIRM, so legalization moves other cells around it and
# the branch points stay where the tree was drawn.
proc clock_buffer {name cell x y input} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set site   [$master getSite]
  set width  [$site getWidth]
  set height [$site getHeight]
  set x_dbu  [expr {round(([ord::microns_to_dbu $x] - [$master getWidth] / 2) / double($width)) * $width}]
  set y_dbu  [expr {round([ord::microns_to_dbu $y] / double($height)) * $height}]
  set orient R0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] == $y_dbu && [$box xMin] <= $x_dbu && [$box xMax] > $x_dbu } {
      set orient [$row getOrient]
    }
  }

  set inst [odb::dbInst_create $block $master $name]
  set net  [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setOrient $orient
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM

  join_fence $inst
  return $net
}

# A clock cell placed inside a fence joins its group, so legalization
# leaves it there.
proc join_fence {inst} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        [$block findGroup [$region getName]] addInst $inst
        return 1
      }
    }
  }
  return 0
}

# Moves a list of pins from one net to another.
proc move_pins {pins net} {
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
}

# ---------------------------------------------------------------- trunk
# The root stands in the north strip under the pin. A short M6 run takes the
# clock to the spine's centre line, and repeaters down the spine take it on
# M7 to the middle channel.
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if { [[$iterm getInst] getMaster] ne [[lindex $slices 0] getMaster] } {
    lappend top_sinks $iterm
  }
}
set slice_pins {}
foreach inst $slices {
  lappend slice_pins [$inst findITerm clk_l2]
}
foreach iterm [concat $top_sinks $slice_pins] {
  $iterm disconnect
}

set pin_box   [[lindex [[$block findBTerm clk_l2] getBPins] 0] getBBox]
set pin_x     [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set strip_y   [expr {([microns [[[lindex $slices 0] getBBox] yMax]] + [microns [[$block getCoreArea] yMax]]) / 2.0}]
set tree_nets {}

set net [clock_buffer htree_root $tree_cell $pin_x $strip_y $clock_net]
lappend tree_nets $net
set net [clock_buffer htree_spine_0 $tree_cell $spine_x $strip_y $net]
lappend tree_nets $net

set span  [expr {$strip_y - $middle_y}]
set steps [expr {max(1, int(ceil($span / $spine_step)))}]
for {set step 1} {$step < $steps} {incr step} {
  set y   [expr {$strip_y - $step * $span / $steps}]
  set net [clock_buffer htree_spine_$step $tree_cell $spine_x $y $net]
  lappend tree_nets $net
}
set centre_net $net

# ---------------------------------------------------------------- branches
# The centre drives each column over M6 in the middle channel. At a column
# line one buffer drives north and one south over M7 to the split channels,
# where one tap buffer each drives its slice's clock pin over M7. No buffer
# stands over a slice.
#
# Both column buffers stand side by side on the row below the channel's
# centre line. From the row above it, the west run's M6 track crossed the
# via stacks from each M5 strap up to the M8 VDD strap over the channel,
# and the router dropped to M4 under every one of them: 2,507.6 ohm in 63
# pieces against 1,463.2 ohm for the east run, and taps 0 to 3 came 10 ps
# after taps 4 and 5 (signoff_r8).
set taps {}
set tap_inputs {}
foreach column {west east} line_x [list $west_x $east_x] first {0 4} {
  set column_net [clock_buffer htree_${column} $tree_cell [expr {$spine_x + ($column eq "west" ? -1.0 : 1.0)}] [expr {$middle_y - 0.27}] $centre_net]
  lappend tree_nets $column_net
  foreach half {north south} split_y [list $north_y $south_y] offset {0.27 -0.27} {
    set half_net [clock_buffer htree_${column}_${half} $tree_cell $line_x [expr {$middle_y + $offset}] $column_net]
    lappend tree_nets $half_net
    set rows [expr {$half eq "north" ? {0 1} : {2 3}}]
    foreach row $rows side {0.27 -0.27} {
      set index [expr {$first + $row}]
      set tap_net [clock_buffer htree_tap_$index $tap_cell $line_x [expr {$split_y + $side}] $half_net]
      [[lindex $slices $index] findITerm clk_l2] connect $tap_net
      lappend tree_nets $tap_net
      lappend taps $index $tap_net
      lappend tap_inputs $index $half_net
    }
  }
}

# ---------------------------------------------------------------- leaf drivers
# As in the slice, every top register hangs on a leaf driver of at most
# CLOCK_GATE_SINKS registers within CLOCK_GATE_EXTENT um (16 and 20 unless
# set): a clock gate, cloned by location, or for ungated registers a BUFx8
# of about the gate's delay. The tree builder then builds only to the
# drivers, so gated and ungated registers sit at one depth. The copies of
# a gate take its enable and test inputs, so the function is unchanged.
# A copy or driver whose group lies inside a fence joins the fence. Left
# out, 158 of the agent's 209 gates stood on its margins (top_agent_r1),
# and in signoff_r8 the agent's latest registers hung up to 27 um from
# their gates there.
set group_limit [expr {[info exists ::env(CLOCK_GATE_SINKS)] ? $::env(CLOCK_GATE_SINKS) : 16}]
set group_reach [ord::microns_to_dbu \
                  [expr {[info exists ::env(CLOCK_GATE_EXTENT)] ? $::env(CLOCK_GATE_EXTENT) : 20.0}]]
set gate_master   [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set driver_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]

# Halves the longer side of a group until it holds at most limit sinks
# and spans at most reach in each direction.
proc split_by_location {sinks limit reach} {
  set xs [lsort -integer [lmap sink $sinks {lindex [[$sink getInst] getLocation] 0}]]
  set ys [lsort -integer [lmap sink $sinks {lindex [[$sink getInst] getLocation] 1}]]
  set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if { [llength $sinks] == 1 || ([llength $sinks] <= $limit && max($width, $height) <= $reach) } {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 0 : 1}]
  set keyed [lsort -integer -index 0 [lmap sink $sinks {list [lindex [[$sink getInst] getLocation] $index] $sink}]]
  set half  [expr {[llength $keyed] / 2}]
  set lower [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 1}]
  set upper [lmap entry [lrange $keyed $half end] {lindex $entry 1}]
  return [concat [split_by_location $lower $limit $reach] [split_by_location $upper $limit $reach]]
}

proc group_centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# No two leaf drivers may stand on one spot: the tree builder dropped one
# of two clock gates that group_centre had put at the same point, and left
# its clock pin unconnected (_19574_ and _19576_ in the agent's fence,
# runs/top_agent_r1.rst). A driver whose spot is taken moves one site east
# until it is free; the legalizer places it later in any case.
set ::flc_leaf_spots [dict create]
proc free_spot {location} {
  lassign $location x y
  set step [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  while { [dict exists $::flc_leaf_spots "$x,$y"] } {
    incr x $step
  }
  dict set ::flc_leaf_spots "$x,$y" 1
  return [list $x $y]
}

set leaf_inputs {}
set ungated {}
set gate_count 0
set fenced 0
foreach iterm $top_sinks {
  set gate [$iterm getInst]
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    lappend ungated $iterm
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [lmap sink [$gated_net getITerms] {expr {[$sink isInputSignal] ? $sink : [continue]}}]
  set groups [split_by_location $sinks $group_limit $group_reach]
  $gate swapMaster $gate_master
  $gate setLocation {*}[free_spot [group_centre [lindex $groups 0]]]
  lappend leaf_inputs $iterm

  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block $gate_master "[$gate getName]_split$index"]
    set net   [odb::dbNet_create $block "[$gated_net getName]_split$index"]
    $net setSigType CLOCK
    foreach pin {ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    move_pins $group $net
    $clone setLocation {*}[free_spot [group_centre $group]]
    $clone setPlacementStatus PLACED
    incr fenced [join_fence $clone]
    lappend leaf_inputs [$clone findITerm CLK]
  }
  incr gate_count [llength $groups]
}

set index 0
foreach group [split_by_location $ungated $group_limit $group_reach] {
  set driver [odb::dbInst_create $block $driver_master clkdrv_top_$index]
  set net    [odb::dbNet_create $block clknet_drv_top_$index]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  move_pins $group $net
  $driver setLocation {*}[free_spot [group_centre $group]]
  $driver setPlacementStatus PLACED
  incr fenced [join_fence $driver]
  lappend leaf_inputs [$driver findITerm A]
  incr index
}
utl::info FLW 961 "htree: [llength $ungated] ungated top registers on $index drivers, clock gates as $gate_count ICGx4, $fenced new cells in fences"

# ---------------------------------------------------------------- register subtrees
# The top's registers stand along the whole spine, and one subtree from the
# centre clocked its north end 130 ps after its middle. The spine is cut
# into three bands at the split channels, and each band's leaf drivers hang
# on a root of their own at their mean height.
#
# A band root fed from the centre over the spine reached the slices' mean
# arrival at SS but was 39 ps early at FF, since the taps' long M6 and M7
# wires do not speed up with the cells while the subtree's buffers do. Each
# root is therefore fed beside a tap: a feed buffer beside the tap buffer
# in the split channel drives M6 to the spine, where a corner buffer drives
# M7 to the root. The root then starts from the taps' arrival with the
# same mix of wire and cell delay, and the rest of the slices' latency is
# made of cells on both sides. The feed buffer takes the tap buffer's input
# (the half net), not its output: fed from the tap's output, the routed
# bands of signoff_r6 reached their registers about 48 ps after the slices'
# mean with no delay pad at all, since the feed, corner and root stages
# come on top of the tap stage (runs/top_clock_rc_r1.rst). Each band is
# balanced in top_post_cts.tcl.
set band_sinks [dict create north {} middle {} south {}]
foreach iterm $leaf_inputs {
  set y [ord::dbu_to_microns [lindex [[$iterm getInst] getLocation] 1]]
  if { $y > $north_y } {
    dict lappend band_sinks north $iterm
  } elseif { $y < $south_y } {
    dict lappend band_sinks south $iterm
  } else {
    dict lappend band_sinks middle $iterm
  }
}

# band, tap that feeds it, the tap's column line, its split channel, and
# the side of the channel that the feed buffer takes (away from the tap row)
set band_feeds [list \
  north  0 $west_x $north_y  0.81 \
  middle 5 $east_x $north_y -0.81 \
  south  3 $west_x $south_y -0.81]
set tap_input_of [dict create {*}$tap_inputs]

set root_x [expr {$spine_x + 3.0}]
set subtree_roots {}
foreach {band tap line_x split_y side} $band_feeds {
  set sinks [dict get $band_sinks $band]
  if { [llength $sinks] == 0 } {
    continue
  }
  set total 0.0
  foreach iterm $sinks {
    set total [expr {$total + [lindex [pin_xy $iterm] 1]}]
  }
  set root_y [expr {$total / [llength $sinks]}]

  set feed_y [expr {$split_y + $side}]
  set net [clock_buffer htree_feed_$band $tree_cell $line_x $feed_y [dict get $tap_input_of $tap]]
  lappend tree_nets $net
  set net [clock_buffer htree_top_${band}_0 $tree_cell $root_x $feed_y $net]
  lappend tree_nets $net
  set span  [expr {$root_y - $feed_y}]
  set steps [expr {max(1, int(ceil(abs($span) / $feed_step)))}]
  for {set step 1} {$step < $steps} {incr step} {
    set net [clock_buffer htree_top_${band}_$step $tree_cell $root_x [expr {$feed_y + $step * $span / $steps}] $net]
    lappend tree_nets $net
  }
  set root_net [clock_buffer htree_top_$band $subtree_cell $root_x $root_y $net]
  move_pins $sinks $root_net
  lappend subtree_roots $band htree_top_$band
  utl::info FLW 954 [format "htree: %d %s sinks on %s at y %.1f, fed from tap %d" \
                       [llength $sinks] $band [$root_net getName] $root_y $tap]
}
set ::htree_subtree_roots $subtree_roots
set ::htree_leaf_band [dict create]
dict for {band sinks} $band_sinks {
  foreach iterm $sinks {
    dict set ::htree_leaf_band [[$iterm getInst] getName] $band
  }
}

# ---------------------------------------------------------------- routing rule
# The deck bars M6 and M7 widths that are even multiples of the 32 nm
# minimum, and the double-width rule left 14 M6.W.3 and 2 M7.W.3 markers
# on the tree's wires (signoff_r3), so the tree runs at triple width.
# The technology's spacing table asks 0.072 um beside any M6 or M7 wire
# wider than 0.033 um, and a rule spacing of 0.064 um left one M7 spacing
# violation between htree_west_out and a signal net (signoff_r4), so the
# rule spaces at 0.072 um.
create_ndr -name htree_3w2s -width {M6 0.096 M7 0.096} -spacing {M6 0.072 M7 0.072}
foreach net $tree_nets {
  assign_ndr -ndr htree_3w2s -net [$net getName]
}

# ---------------------------------------------------------------- tree builder nets
# The stage's tree builder then builds the band subtrees down to the leaf
# drivers, and the clk_reg tree, and nothing else, since without a list it
# would buffer the H-tree again. The nets below the leaf drivers are left
# out, so they get no subtree.
set subtree_nets {}
foreach {band root} $subtree_roots {
  lappend subtree_nets [[[[$block findInst $root] findITerm Y] getNet] getName]
}

set reg_net  [[$block findBTerm clk_reg] getNet]
set reg_nets [list [$reg_net getName]]
foreach iterm [$reg_net getITerms] {
  set gate [$iterm getInst]
  if { [string match ICG* [[$gate getMaster] getName]] } {
    lappend reg_nets [[[$gate findITerm GCLK] getNet] getName]
  }
}

set ::env(CTS_ARGS) [list -clk_nets [concat $subtree_nets $reg_nets] \
                       -buf_list $subtree_cell -root_buf $subtree_cell \
                       -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 25 \
                       -distance_between_buffers 100 -apply_ndr none]
set ::htree_slice_latency $slice_latency
set ::htree_slice_view $slice_view
utl::info FLW 957 "htree: tree builder on [llength $subtree_nets] clk_l2 and [llength $reg_nets] clk_reg nets"
