# ============================================================================
# early_branch.tcl : the chain inputs' early clock branch, set on routed wires
# ============================================================================
# post_cts.tcl hangs the leaf drivers of each station's chain input
# registers on two buffers (clkbuf_<station>_0 and _1) fed from a net of
# the tree's third level, to clock those registers before the others. How
# early they come depends on which third-level net the branch takes, and
# the tree balances its third-level nets only further down: in signoff_r10
# the up station's branch took one that arrives 23 ps before the down
# station's, and its registers came in 174.6 to 181.9 ps at SS against a
# mean of 226.9 ps over every register, which failed the port register
# skew limit of 5% of the period.
#
# flc_trim_early_branches measures, on the routed database with its
# extracted parasitics, the mean clock arrival of each branch's registers
# against the mean over all registers, and puts delay buffers between the
# feed and the branch's two buffers until the branch stands no more than
# `early` ps before the mean (within half a buffer's delay). A branch that
# already stands later is left as it is. The slow corner decides, since
# the tree's delays differ most there.

proc flc_branch_registers { station } {
  set registers {}
  foreach part {0 1} {
    set buffer [get_cells -quiet clkbuf_${station}_$part]
    if { [llength $buffer] == 0 } {
      return {}
    }
    foreach leaf_input [get_pins -of_objects [get_nets -of_objects [get_pins clkbuf_${station}_$part/Y]] \
                          -filter "direction==input"] {
      set leaf [get_cells -of_objects $leaf_input]
      foreach leaf_output [get_pins -of_objects $leaf -filter "direction==output"] {
        foreach load [get_pins -of_objects [get_nets -of_objects $leaf_output] -filter "direction==input"] {
          if { [get_property $load is_register_clock] } {
            lappend registers $load
          }
        }
      }
    }
  }
  return $registers
}

proc flc_mean_arrival { pins } {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" || $arrival eq "INF" || $arrival eq "-INF" } {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 970 "early_branch: no clock arrival on [llength $pins] pins"
  }
  return [list [expr {$sum / $count}] $count]
}

proc flc_trim_early_branches { early tolerance buffer_cell max_buffers } {
  set block [ord::get_db_block]
  set all_clock_pins [all_registers -clock_pins]
  foreach station {u_down u_up} {
    set registers [flc_branch_registers $station]
    if { [llength $registers] == 0 } {
      utl::info FLW 971 "early_branch: $station has no early branch"
      continue
    }
    for {set added 0} {1} {incr added} {
      lassign [flc_mean_arrival $all_clock_pins] mean count
      lassign [flc_mean_arrival $registers] branch branch_count
      set short [expr {$mean - $early - $branch}]
      utl::info FLW 972 [format "early_branch: %s, %d registers at %.1f ps, mean of %d registers %.1f ps, %.1f ps short of %.1f ps before it" \
        $station $branch_count $branch $count $mean $short $early]
      if { $short <= $tolerance } {
        break
      }
      if { $added >= $max_buffers } {
        utl::warn FLW 973 "early_branch: $station still [format %.1f $short] ps early after $added buffers"
        break
      }
      # one buffer in front of both branch buffers, midway between them
      set loads [list clkbuf_${station}_0/A clkbuf_${station}_1/A]
      lassign [[$block findInst clkbuf_${station}_0] getLocation] x0 y0
      lassign [[$block findInst clkbuf_${station}_1] getLocation] x1 y1
      set name clkdelay_${station}_$added
      insert_buffer -buffer_cell $buffer_cell -load_pins $loads \
        -location [list [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]] \
        -buffer_name $name -net_name clknet_delay_${station}_$added
      set net [[[$block findInst clkbuf_${station}_0] findITerm A] getNet]
      $net setSigType CLOCK
      utl::info FLW 974 "early_branch: [[[$net getFirstOutput] getInst] getName] ($buffer_cell) in front of clkbuf_${station}_0 and _1"
    }
  }
}
