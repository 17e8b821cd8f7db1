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
