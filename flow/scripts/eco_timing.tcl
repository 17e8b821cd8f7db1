# ============================================================================
# eco_timing.tcl : last timing, slew and port repairs on the routed slice
# ============================================================================
# Sourced ahead of fill in the fill stage, on the routed database. Cells
# that no repair touches keep their place, and only nets whose pins
# changed or moved are routed again.

set block [ord::get_db_block]

# ---------------------------------------------------------------- parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
read_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
set_propagated_clock [all_clocks]

proc eco_report {label} {
  puts "eco_timing: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators
}
eco_report "routed"

# ---------------------------------------------------------------- snapshot
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set net_pins [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set net_pins [$net getName] [lsort $pins]
}

set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

# ---------------------------------------------------------------- repairs
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10

# ---------------------------------------------------------------- port hold
# The resizer left the chain inputs short of hold (up_in_flit into the up
# station's entries). Each input path still missing hold gets a delay
# buffer ahead of its endpoint, one a pass, until it meets hold.
set delay_cell BUFx2_ASAP7_75t_R
set delay_count 0
foreach pass {1 2 3 4 5 6 7 8} {
  set paths [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1]
  set inserted 0
  foreach path $paths {
    set start [get_property $path startpoint]
    if { [llength [get_ports -quiet [get_full_name $start]]] == 0 } {
      continue
    }
    set endpoint [get_property $path endpoint]
    set net      [get_nets -of_objects $endpoint]
    set name     eco_hold_$delay_count
    lassign [[sta::sta_to_db_pin $endpoint] getAvgXY] found load_x load_y
    insert_buffer -buffer_cell $delay_cell -net [get_full_name $net] -load_pins [get_full_name $endpoint] \
      -location [list [ord::dbu_to_microns $load_x] [ord::dbu_to_microns $load_y]] \
      -buffer_name $name -net_name $name
    incr delay_count
    incr inserted
  }
  utl::info FLW 980 "eco_timing: pass $pass, $inserted delay buffers ahead of input endpoints"
  if { $inserted == 0 } {
    break
  }
}

# ---------------------------------------------------------------- scan_out buffers
# The chains end in lockup latches stitched after the port buffers went in,
# so each scan_out port gets its buffer here, beside its pin.
set port_cell [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if { ![string match {scan_out*} [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set buffered 1
    }
  }
  if { $buffered } {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core    [$block getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 270)}]
  set buffer [odb::dbInst_create $block $port_cell eco_port_[incr port_buffers]]
  set out    [odb::dbNet_create $block eco_port_$port_buffers]
  $bterm disconnect
  $bterm connect $out
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
utl::info FLW 981 "eco_timing: $port_buffers scan_out port buffers"

# ---------------------------------------------------------------- clock slew
# Sign-off holds clock pins to 60 ps at TT. A leaf buffer whose registers
# sees more than 60 ps at SS, and so possibly at TT, is sized up one step.
set larger [dict create BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L]
set sized {}
foreach pin [all_registers -clock_pins] {
  if { [get_property $pin slew_max] <= 60.0 } {
    continue
  }
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  if { [dict exists $larger $master] && [lsearch $sized [$inst getName]] < 0 } {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[dict get $larger $master]] 0]
    lappend sized [$inst getName]
  }
}
utl::info FLW 982 "eco_timing: [llength $sized] clock buffers sized up"

# ---------------------------------------------------------------- placement
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name] } {
    continue
  }
  if { [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {40 10}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ---------------------------------------------------------------- routing
# Wires go on every net whose pins changed, or whose cells moved or
# changed size.
set rerouted 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set pins {}
  set touched 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    set name [$inst getName]
    if { ![dict exists $before $name]
         || [dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]] } {
      set touched 1
    }
  }
  if { !$touched && (![dict exists $net_pins [$net getName]]
                     || [dict get $net_pins [$net getName]] ne [lsort $pins]) } {
    set touched 1
  }
  if { $touched && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 983 "eco_timing: [llength $locked] cells kept in place, $rerouted nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1

# ---------------------------------------------------------------- after
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
read_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
eco_report "after the repairs"
