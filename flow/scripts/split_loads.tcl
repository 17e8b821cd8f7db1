# ============================================================================
# split_loads.tcl : split the loads of a net whose extracted slew is too high
# ============================================================================
# Sourced by eco_route.tcl after repair_design.
#
# repair_design judges each net it would repair on a Steiner estimate of
# its own. A net whose extracted slew is over the limit while that
# estimate is under it is left as it is: in the second routed ECO round of
# signoff_r7's top, net30310 (a BUFx24 that the first round inserted, 41
# OA211 loads across the agent) read 0.3235 ns from the extracted
# parasitics before and after repair_design at a 30% margin, and sign-off
# read 0.3229 ns at FF on four of its loads.
#
# Here every signal net with at least FLC_SPLIT_MIN_LOADS loads whose worst
# load slew, from the parasitics the session holds (extracted for nets
# that were not changed), is over (1 - margin) of the limit, gets its
# loads split in two halves along the longer side of their bounding box.
# Each half is driven by a buffer at its centre; the net's old driver then
# drives the two buffers. The setup repair that follows sees the new
# stage, and the incremental route routes the three nets.

# flc_split_loads limit_ps margin_pct min_loads buffer_cell
# Returns the number of nets split.
proc flc_split_loads { limit_ps margin_pct min_loads buffer_cell } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set threshold [expr {$limit_ps * (1.0 - $margin_pct / 100.0)}]

  # Candidates first, so the netlist is not changed while it is walked.
  set candidates {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set loads {}
    set clocked 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] < $min_loads } {
      continue
    }
    set worst 0.0
    set sta_net [get_nets -quiet [$net getName]]
    if { $sta_net eq "" } {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction==input"] {
      if { [get_property $pin is_register_clock] || [get_property $pin is_clock] } {
        set clocked 1
        break
      }
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if { $slew ne "" && $slew > $worst } {
          set worst $slew
        }
      }
    }
    if { $clocked || $worst <= $threshold } {
      continue
    }
    lappend candidates [list [$net getName] $worst]
  }

  set index 0
  foreach candidate $candidates {
    lassign $candidate name worst
    set net [$block findNet $name]
    set points {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend points [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    foreach group [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
      set pins [lmap point $group {lindex $point 0}]
      set cx 0.0
      set cy 0.0
      foreach point $group {
        set cx [expr {$cx + [lindex $point 1]}]
        set cy [expr {$cy + [lindex $point 2]}]
      }
      set cx [expr {$cx / [llength $group] / $dbu}]
      set cy [expr {$cy / [llength $group] / $dbu}]
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
        -location [list $cx $cy] \
        -buffer_name eco_split_$index -net_name eco_split_net_$index
      incr index
    }
    utl::info FLW 997 "split_loads: $name, [llength $points] loads at [format %.1f $worst] ps (limit $limit_ps ps, margin $margin_pct%), split in two along [expr {$axis == 1 ? "x" : "y"}]"
  }
  utl::info FLW 998 "split_loads: [llength $candidates] nets split"
  return [llength $candidates]
}
