# ============================================================================
# top_post_cts.tcl : subtree balance, port budgets and repair at the top
# ============================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------- leaf drivers
# Every clock gate and leaf driver that htree.tcl hung on a band must still
# take a clock after the tree builder: it once left a gate's clock pin
# unconnected, and 14 agent registers went without a clock into sign-off
# (runs/top_agent_r1.rst). The stage stops on such a pin.
set unclocked {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    set pin [$inst findITerm CLK]
  } elseif { [string match clkdrv_top_* [$inst getName]] } {
    set pin [$inst findITerm A]
  } else {
    continue
  }
  if { [$pin getNet] eq "NULL" } {
    lappend unclocked [$inst getName]
  }
}
if { [llength $unclocked] > 0 } {
  utl::error FLW 1016 "top_post_cts: [llength $unclocked] leaf drivers without a clock: [join [lrange $unclocked 0 9] {, }]"
}
utl::info FLW 1017 "top_post_cts: every clock gate and leaf driver takes a clock"

estimate_parasitics -placement

# ---------------------------------------------------------------- balance
# Every top register hangs on a leaf driver, and the tree builder builds
# each band to its drivers at one depth, so a band is balanced at its root
# alone, against a target of the mean tap arrival plus the slice latency.
# The slices' views count as registers too, so their pins are left out.
proc top_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock clk_l2] {
    if { ![regexp {^u_slice[0-7]/} [get_full_name $pin]] } {
      lappend pins $pin
    }
  }
  return $pins
}

proc band_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# A register's band is that of its leaf driver, as htree.tcl hung it.
set band_pins [dict create]
foreach pin [top_register_pins] {
  set iterm  [sta::sta_to_db_pin $pin]
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  dict lappend band_pins [dict get $::htree_leaf_band [$driver getName]] $pin
}

# The estimate takes a tap's run to its slice's clock pin for a signal net
# and gives it the platform's signal figures (32 ohm/um), so the taps read
# 16 ps late against sign-off's extraction and the bands stood 22 ps after
# the slices' mean in flat timing (signoff_r8, runs/top_tap_estimate_r1.rst).
# The taps are read with the clock figures on every net, once, before the
# bands are balanced.
set_wire_rc -signal {*}$::htree_clock_rc
estimate_parasitics -placement
set tap_late  {}
set tap_early {}
foreach index {0 1 2 3 4 5 6 7} {
  lappend tap_late  [get_property [get_pins u_slice$index/clk_l2] arrival_max_rise]
  lappend tap_early [get_property [get_pins u_slice$index/clk_l2] arrival_min_rise]
}
source $::env(SET_RC_TCL)
set_wire_rc -clock {*}$::htree_clock_rc
estimate_parasitics -placement
set target [expr {[tcl::mathop::+ {*}$tap_late] / 8.0 + $::htree_slice_latency}]

# ---------------------------------------------------------------- root pads
# BUFx4f pads go ahead of the band root while the band's mean is more than
# a third of a pad early. The last pad then takes whichever of a few sizes
# brings the mean nearest the target. Each pad is legalized at once, since
# the spine is full near the root and a pad moved later by 8 to 11 um made
# its band 5 to 7 ps later than measured.
set pad_cell  BUFx4f_ASAP7_75t_L
set pad_step  18.0
set pad_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
foreach {band root} $::htree_subtree_roots {
  if { ![dict exists $band_pins $band] } {
    continue
  }
  set pins [dict get $band_pins $band]
  lassign [[$block findInst $root] getLocation] root_x root_y
  set pad_x [ord::dbu_to_microns $root_x]
  set pad_y [ord::dbu_to_microns $root_y]
  set pads 0
  set mean [band_mean $pins]
  while { $mean < $target - $pad_step / 3.0 && $pads < 24 } {
    set name ${root}_pad_$pads
    set root_net [[[$block findInst $root] findITerm A] getNet]
    set mean_before $mean
    insert_buffer -buffer_cell $pad_cell -net [$root_net getName] \
      -load_pins $root/A -location [list $pad_x [expr {$pad_y - 0.27 - 0.27 * $pads}]] \
      -buffer_name $name -net_name $name
    detailed_placement
    estimate_parasitics -placement
    set mean [band_mean $pins]
    incr pads
    if { $mean > $target - $pad_step / 2.0 } {
      set pad [[[[$block findInst $root] findITerm A] getNet] getFirstOutput]
      set pad [$pad getInst]
      set best [list [expr {abs($mean - $target)}] $pad_cell]
      foreach size $pad_sizes {
        $pad swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set error [expr {abs([band_mean $pins] - $target)}]
        if { $error < [lindex $best 0] } {
          set best [list $error $size]
        }
      }
      # The smallest pad adds 25 to 38 ps here, so a band a few ps early
      # can come out nearer the target with no last pad at all: the south
      # band read 618.9 ps after its only pad against a target of 603.8 ps,
      # and 595.8 ps without it (runs/top_clock_rc_r1.rst). The pad then
      # goes again.
      if { abs($mean_before - $target) < [lindex $best 0] } {
        set pad_input [[$pad findITerm A] getNet]
        set pad_output [[$pad findITerm Y] getNet]
        set root_pin [[$block findInst $root] findITerm A]
        $root_pin disconnect
        $root_pin connect $pad_input
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_output
        incr pads -1
      } else {
        $pad swapMaster [[ord::get_db] findMaster [lindex $best 1]]
      }
      estimate_parasitics -placement
      set mean [band_mean $pins]
      break
    }
  }
  utl::info FLW 955 [format "htree: %s band mean %.1f ps after %d pads, target %.1f ps" \
                       $band $mean $pads $target]
}

foreach {band root} $::htree_subtree_roots {
  if { [dict exists $band_pins $band] } {
    set values {}
    set early {}
    foreach pin [dict get $band_pins $band] {
      lappend values [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    utl::info FLW 959 [format "htree: %s band, %d registers, late %.1f to %.1f ps (mean %.1f), early %.1f to %.1f ps (mean %.1f)" \
                         $band [llength $values] \
                         [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
                         [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                         [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
                         [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
  }
}

# ---------------------------------------------------------------- clock cells fixed
# The repair's buffers are legalized later, and the tree's cells would be
# moved with them. Every buffer and gate from a band's feed down to the
# leaf drivers is made FIRM, so the balance holds as measured.
set queue {}
foreach {band root} $::htree_subtree_roots {
  lappend queue [[[$block findInst htree_top_${band}_0] findITerm Y] getNet]
}
set fixed 0
while { [llength $queue] > 0 } {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![regexp {^(BUF|ICG)} [[$inst getMaster] getName]] } {
      continue
    }
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus FIRM
      incr fixed
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend queue [$output getNet]
      }
    }
  }
}
utl::info FLW 963 "htree: $fixed subtree cells fixed in place"

# ---------------------------------------------------------------- clk_reg drivers
# The tree builder drove the clk_reg registers from BUFx12f leaves over up
# to 66 um, and one clock pin came to 60.9 ps at TT against 60 ps
# (u_reset.reg_rst_n in signoff_r3). Every clk_reg tree buffer is one size
# up. clk_reg meets clk_l2 only through bounded crossings, whose bounds
# ignore clock latency.
set reg_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set resized 0
foreach inst [$block getInsts] {
  if { [string match clkbuf_*clk_reg* [$inst getName]]
       && [[$inst getMaster] getName] eq "BUFx12f_ASAP7_75t_SL" } {
    $inst swapMaster $reg_buffer
    incr resized
  }
}
utl::info FLW 964 "htree: $resized clk_reg tree buffers resized to BUFx16f"
estimate_parasitics -placement

# ---------------------------------------------------------------- fast corner
# Early arrivals (the fast corner with its early derate) of the taps plus
# the slice's fast latency, against the top's registers, as a check on
# the balance that the SS figures above set.
regsub {_slow\.lib$} $::htree_slice_view {_fast.latency} fast_file
if { $::htree_slice_view ne "" && [file exists $fast_file] } {
  set handle [open $fast_file]
  lassign [gets $handle] clock_name fast_latency
  close $handle
  # A slow latency given in FLC_SLICE_LATENCY_PS scales the view's fast
  # figure by the view's own fast to slow ratio.
  if { [info exists ::env(FLC_SLICE_LATENCY_PS)] && $::env(FLC_SLICE_LATENCY_PS) ne "" } {
    set slow_file [file rootname $::htree_slice_view].latency
    set handle [open $slow_file]
    lassign [gets $handle] clock_name slow_latency
    close $handle
    set fast_latency [expr {$fast_latency * $::htree_slice_latency / $slow_latency}]
  }
  set tap_total [tcl::mathop::+ {*}$tap_early]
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

foreach index {0 1 2 3 4 5 6 7} arrival $tap_late {
  utl::info FLW 956 [format "htree: u_slice%d/clk_l2 arrives at %.1f ps" $index $arrival]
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

# ---------------------------------------------------------------- hold cells on setup paths
# The resizer fixed a few ps of hold on a metadata input with an HB4xp67
# (65 ps at FF, 156 ps at SS), which then failed setup at 15 agent
# registers once the cells were legalized (flc_shrink_hold_cells in
# hold_repair.tcl, within 20 ps of failing setup).
flc_shrink_hold_cells 20
estimate_parasitics -placement

# ---------------------------------------------------------------- report
report_clock_latency
report_design_area
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
