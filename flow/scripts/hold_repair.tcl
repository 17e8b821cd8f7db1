# ============================================================================
# hold_repair.tcl : setup, then hold with hold cells and a scan-hop margin
# ============================================================================

# Most hold buffers sat on scan hops, where a BUFx2 on nearly every hop
# made 12% of the slice's cell area (signoff_r1). The platform bars every
# xp cell, so the kit's hold cells are freed for the hold passes alone.
# Functional endpoints keep HOLD_SLACK_MARGIN. A scan hop is a QN pin
# wired to the next flop's SI pin a few microns away, where placement and
# routed parasitics differ little, so the SI pins are repaired to
# SCAN_HOLD_MARGIN in a second pass with the smallest hold cell.
proc flc_repair_timing { args } {
  set setup_args {}
  if { [info exists ::env(FLC_SETUP_REPAIR_ARGS)] } {
    set setup_args $::env(FLC_SETUP_REPAIR_ARGS)
  }
  repair_timing_helper -setup {*}$args {*}$setup_args

  set scan_pins {}
  foreach pin [all_registers -data_pins] {
    if { [get_property $pin lib_pin_name] eq "SI" } {
      lappend scan_pins $pin
    }
  }
  utl::info FLW 932 "hold repair: [llength $scan_pins] scan inputs at a margin of $::env(SCAN_HOLD_MARGIN) ps"

  set hold_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
  unset_dont_use $hold_cells
  if { [llength $scan_pins] > 0 } {
    set_false_path -hold -to $scan_pins
  }
  repair_timing_helper -hold {*}$args
  set_dont_use $hold_cells

  if { [llength $scan_pins] > 0 } {
    unset_path_exceptions -hold -to $scan_pins
    set small_cells [get_lib_cells */HB1xp67_*]
    unset_dont_use $small_cells
    repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN) -verbose {*}$args
    set_dont_use $small_cells
  }
}

# Hold repair can put a cell on one branch of an input port's net, which
# leaves the port driving logic beside its buffer (scan_en at the top in
# signoff_r1). Such a port gets one buffer ahead of all its loads, placed
# by the detailed placement that follows in the top's tree stage.
proc flc_buffer_input_ports {} {
  set block [ord::get_db_block]
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if { [$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK" } {
      continue
    }
    if { [llength [$net getITerms]] > 1 } {
      set name [regsub -all {[][]} [$port getName] _]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
        -buffer_name port_buffer_${name} -net_name port_net_${name}
      utl::info FLW 933 "hold repair: buffer after input [$port getName]"
    }
  }
}

# A hold cell on a path within setup_window ps of failing setup is swapped
# to the smallest hold cell that keeps the hold slack at its output at
# HOLD_SLACK_MARGIN. A smaller hold cell fits the larger one's site. At the
# top's tree stage an HB4xp67 at a metadata input (65 ps at FF, 156 ps at
# SS) failed setup at 15 agent registers once legalized; in a routed ECO
# round an HB4xp67 that the tree stage put at meta_rsp_data[36] gave
# 184 ps at SS and 109.6 ps of hold slack at FF, and the wire buffer that
# round 1's slew repair added behind it took 16 agent registers to -45.2 ps
# of setup (runs/top_agent_r1.rst).
proc flc_shrink_hold_cells { setup_window } {
  set block [ord::get_db_block]
  set hold_cells {}
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                  -slack_max $setup_window] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if { [string match HB* [get_property $cell ref_name]] } {
        dict set hold_cells [get_full_name $cell] 1
      }
    }
  }
  set swapped 0
  foreach name [dict keys $hold_cells] {
    set inst     [$block findInst $name]
    set original [$inst getMaster]
    foreach size {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} {
      set master [[ord::get_db] findMaster $size]
      if { $master eq $original } {
        break
      }
      $inst swapMaster $master
      if { [get_property [get_pins $name/Y] slack_min] >= $::env(HOLD_SLACK_MARGIN) } {
        incr swapped
        break
      }
      $inst swapMaster $original
    }
  }
  utl::info FLW 964 "hold repair: $swapped of [dict size $hold_cells] hold cells on setup-critical paths made smaller"
  return $swapped
}
