# ============================================================================
# slew_drivers.tcl : upsize drivers of nets near the slew limit
# ============================================================================
# Sourced by eco_route.tcl.
#
# repair_design and split_loads.tcl leave a net whose extracted slew is just
# under or over the limit when its own Steiner estimate reads it well under,
# and split_loads.tcl takes only nets of many loads. The top's port
# meta_req_addr[33] of signoff_r11 read 0.3233 ns at SS at sign-off behind
# a BUFx2 port buffer placed beside the agent, 130 um of wire from its pin.
#
# Every signal net whose worst slew at a load pin or output port, read from
# the parasitics the session holds, is over (1 - margin) of the limit gets
# its driver swapped for the cell of the same function and threshold voltage
# with the smallest drive of at least twice its own. Drivers without such a
# cell are reported and left.

# flc_drive_ladder master
# The same function's masters at the same threshold voltage, with their
# drive strength, smallest first.
proc flc_drive_ladder { master } {
  if { ![regexp {^(.+?)x(\d+)(p\d+)?(f?)_ASAP7_75t_(\w+)$} $master -> family whole fraction fast vt] } {
    return {}
  }
  set ladder [dict create]
  foreach library [[ord::get_db] getLibs] {
    foreach cell [$library getMasters] {
      set name [$cell getName]
      if { [regexp {x1p|xp} $name] } {
        continue
      }
      if { [regexp "^${family}x(\\d+)(p\\d+)?(f?)_ASAP7_75t_${vt}\$" $name -> drive part f] } {
        dict set ladder $name [expr {$drive + ($part eq "" ? 0.0 : "0.[string range $part 1 end]")}]
      }
    }
  }
  set steps {}
  dict for {name drive} $ladder {
    lappend steps [list $name $drive]
  }
  return [lsort -real -index 1 $steps]
}

# flc_upsize_slew_drivers limit_ps margin_pct
# Returns the number of drivers swapped.
proc flc_upsize_slew_drivers { limit_ps margin_pct } {
  set block [ord::get_db_block]
  set threshold [expr {$limit_ps * (1.0 - $margin_pct / 100.0)}]

  # candidates first, so the netlist is not changed while it is walked
  set candidates {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if { $sta_net eq "" } {
      continue
    }
    # clock nets are the tree's, never this step's
    set pins [get_pins -quiet -of_objects $sta_net -filter "direction==input"]
    set clocked 0
    foreach pin $pins {
      if { [llength [get_property $pin clocks]] > 0 } {
        set clocked 1
        break
      }
    }
    if { $clocked } {
      continue
    }

    # output ports by name, since ports have no clock properties
    set loads $pins
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend loads [get_ports -quiet [$bterm getName]]
      }
    }
    set worst 0.0
    foreach load $loads {
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $load $property]
        if { $slew ne "" && $slew > $worst } {
          set worst $slew
        }
      }
    }
    if { $worst <= $threshold } {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      utl::warn FLW 1020 "slew_drivers: [$net getName] at [format %.1f $worst] ps has no cell driver"
      continue
    }
    lappend candidates [list [$net getName] [$driver getName] $worst]
  }

  set swapped 0
  foreach candidate $candidates {
    lassign $candidate net_name inst_name worst
    set inst   [$block findInst $inst_name]
    set master [[$inst getMaster] getName]
    set ladder [flc_drive_ladder $master]
    set own    [lsearch -index 0 -inline $ladder $master]
    set choice ""
    if { $own ne "" } {
      foreach step $ladder {
        if { [lindex $step 1] >= 2.0 * [lindex $own 1] } {
          set choice [lindex $step 0]
          break
        }
      }
    }
    if { $choice eq "" } {
      utl::warn FLW 1021 "slew_drivers: $net_name at [format %.1f $worst] ps, no larger cell than $master for $inst_name"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $choice]
    utl::info FLW 1022 "slew_drivers: $net_name at [format %.1f $worst] ps, $inst_name $master -> $choice"
    incr swapped
  }
  utl::info FLW 1023 "slew_drivers: [llength $candidates] nets over [format %.1f $threshold] ps, $swapped drivers swapped"
  return $swapped
}
