# ============================================================================
# eco_route.tcl : timing repair on a routed database, incremental route
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# A new variant has no report folder yet, and the router's DRC report
# would fail at the end of an otherwise finished route.
file mkdir $::env(REPORTS_DIR)

# Each round of the stage writes its reports under a name of its own.
set eco_tag [expr {[info exists ::env(ECO_TAG)] && $::env(ECO_TAG) ne "" ? $::env(ECO_TAG) : "eco"}]

read_db $::env(ECO_IN)
set block [ord::get_db_block]

# Fill goes back in at the flow's own fill stage after this one.
remove_fillers

# ---------------------------------------------------------------- parasitics
# The kit has one set of extraction rules, and each corner reads the same
# SPEF (eco_extract.tcl). Read once without -corner, fast-corner hold
# differed from sign-off's by 6 ps.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
source $::env(PLATFORM_DIR)/setRC.tcl

# ---------------------------------------------------------------- constraints
# The port delays follow the mean clock arrival, so the SDC is read only
# once the extracted parasitics are in.
set ::clock_tree_built 1
source $::env(FLC_SDC_FILE)

# Sign-off times SI pins for setup only at the shift period, where they
# have microseconds to spare. At the functional period the scan inputs
# missed by 32 ps in this session, and setup repair would strip the hold
# cells from those hops, so their setup is left out here.
set scan_pins [get_pins -quiet -hierarchical */SI]
if { [llength $scan_pins] > 0 } {
  set_false_path -setup -to $scan_pins
}

# Changed nets get placement estimates, every other net keeps its
# extracted values.
est::set_parasitics_src placement

proc report_eco_timing { stage } {
  utl::info FLW 990 "eco_route: $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -scenes $corner -group_path_count 20 \
      -endpoint_path_count 1 -slack_max 0 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 40 \
      -endpoint_path_count 1 -slack_max 0 -format end
  }
}

report_eco_timing "before repair"

# ---------------------------------------------------------------- netlist before
# Masters, places and connections are kept so that only changed cells move
# and only changed nets lose their wires.
array set master_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

array set pins_before {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    set pins_before([$net getName]) [net_pins $net]
  }
}

# ---------------------------------------------------------------- repair
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# A round with ECO_REPAIR=0 repairs nothing by itself and takes only the
# steps that its level turns on below.
set eco_repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "0"}]

if { $eco_repair } {
  # The chain inputs' early clock branch of the slice (post_cts.tcl) is set
  # on the extracted tree before any other repair (early_branch.tcl). A level
  # turns this on with ECO_EARLY_BRANCH, the ps before the mean clock arrival
  # at which the branch's registers stand. The SDC's port delays keep the
  # reference register chosen before, whose arrival this does not change.
  if { [info exists ::env(ECO_EARLY_BRANCH)] && $::env(ECO_EARLY_BRANCH) ne "" } {
    source flow/scripts/early_branch.tcl
    flc_trim_early_branches $::env(ECO_EARLY_BRANCH) 4.0 BUFx4f_ASAP7_75t_L 4
    report_eco_timing "after the early branch"
  }

  # Slews first: the flow's last repair ran on estimated wires, and one
  # scan-enable net of 68 clock-gate SE pins came out at 0.336 ns against
  # 0.32 ns once extracted (signoff_r3). The margin is the flow's own.
  set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] && $::env(SLEW_MARGIN) ne "" ? $::env(SLEW_MARGIN) : 0}]
  # A level may repair to a margin of its own here (ECO_SLEW_MARGIN, percent),
  # since the nets that a round changes are judged on placement estimates.
  if { [info exists ::env(ECO_SLEW_MARGIN)] && $::env(ECO_SLEW_MARGIN) ne "" } {
    set slew_margin $::env(ECO_SLEW_MARGIN)
  }
  set cap_margin  [expr {[info exists ::env(CAP_MARGIN)] && $::env(CAP_MARGIN) ne "" ? $::env(CAP_MARGIN) : 0}]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin

  # A net whose extracted slew stays over the limit after repair_design,
  # which judges it on an estimate of its own, gets its loads split
  # (split_loads.tcl). A level turns this on with ECO_SPLIT_MARGIN, percent
  # under the cells' 320 ps limit, which is the specification's 0.32 ns.
  if { [info exists ::env(ECO_SPLIT_MARGIN)] && $::env(ECO_SPLIT_MARGIN) ne "" } {
    source flow/scripts/split_loads.tcl
    flc_split_loads 320.0 $::env(ECO_SPLIT_MARGIN) 8 BUFx12f_ASAP7_75t_R
  }

  source flow/scripts/hold_repair.tcl
  flc_repair_timing

  # Hold repair leaves an endpoint under its margin where the cell would
  # have to go in front of the setup-critical branch too (RSZ-0064), and an
  # endpoint at +0.4 ps in this session read -0.4 ps at sign-off (signoff_r4). Such a miss gets a hold
  # cell on the one input along its fast path that has the most setup slack
  # to spare, so the slow branch keeps its timing.
  set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set hold_index 0
  for {set pass 0} {$pass < 4} {incr pass} {
    # The paths are read out in full before any other timing query, which
    # would free the timer's path objects.
    set misses {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100 \
                        -endpoint_path_count 1 -slack_max $::env(HOLD_SLACK_MARGIN)] {
      set loads {}
      foreach point [lrange [get_property $path_end points] 1 end] {
        set pin [get_property $point pin]
        if { [get_property $pin direction] eq "input" && ![get_property $pin is_port]
             && ![get_property $pin is_register_clock] } {
          lappend loads [get_full_name $pin]
        }
      }
      lappend misses [list [get_property $path_end slack] $loads]
    }

    set mends [dict create]
    foreach miss $misses {
      lassign $miss hold_slack loads
      set best ""
      foreach load $loads {
        set setup_slack [get_property [get_pins $load] slack_max]
        if { $best eq "" || $setup_slack > [lindex $best 1] } {
          set best [list $load $setup_slack]
        }
      }
      if { $best ne "" && ![dict exists $mends [lindex $best 0]] } {
        dict set mends [lindex $best 0] [list $hold_slack [lindex $best 1]]
      }
    }

    # A hold cell adds 2.5 to 3 times at the slow corner what it adds at
    # the fast one. Cells added ahead of a pin with less setup slack than
    # the smallest cell's 30 ps at the slow corner broke setup in a trial.
    set mended 0
    dict for {load slacks} $mends {
      lassign $slacks hold_slack setup_slack
      set needed [expr {$::env(HOLD_SLACK_MARGIN) - $hold_slack}]
      set budget [expr {($setup_slack - $::env(SETUP_SLACK_MARGIN)) / 3.0}]
      if { $budget < 10.0 } {
        utl::warn FLW 991 "eco_route: $load has [format %.1f $setup_slack] ps of setup slack, no room for hold"
        continue
      }
      set cell [lindex $hold_cells [expr {min(3, int(min($needed, $budget) / 15.0))}]]
      insert_buffer -buffer_cell $cell -load_pins [list $load] \
        -buffer_name eco_hold_$hold_index -net_name eco_hold_net_$hold_index
      utl::info FLW 992 "eco_route: $cell before $load (hold [format %.1f $hold_slack] ps, setup [format %.1f $setup_slack] ps)"
      incr hold_index
      incr mended
    }
    if { $mended == 0 } {
      break
    }
  }

  # A level may swap the hold cells on setup-critical paths to the smallest
  # size that keeps its hold margin (ECO_SHRINK_HOLD=1; hold_repair.tcl):
  # the repairs above judge changed nets on placement estimates, and the
  # top's first round left 16 agent registers at -45.2 ps behind an HB4xp67
  # of the tree stage with 109.6 ps of hold slack (runs/top_agent_r1.rst).
  if { [info exists ::env(ECO_SHRINK_HOLD)] && $::env(ECO_SHRINK_HOLD) eq "1" } {
    flc_shrink_hold_cells $::env(SETUP_SLACK_MARGIN)
  }
}

# Drivers of nets whose extracted slew stands within ECO_SLEW_UPSIZE
# percent of the 320 ps limit are made twice as strong (slew_drivers.tcl).
if { [info exists ::env(ECO_SLEW_UPSIZE)] && $::env(ECO_SLEW_UPSIZE) ne "" } {
  source flow/scripts/slew_drivers.tcl
  flc_upsize_slew_drivers 320.0 $::env(ECO_SLEW_UPSIZE)
}

report_eco_timing "after repair"

# ---------------------------------------------------------------- placement
# Cells that kept their master and place are locked, so the legalizer
# moves only new and resized cells.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] ne "PLACED" || ![info exists master_before($name)] } {
    continue
  }
  if { [lindex $master_before($name) 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ---------------------------------------------------------------- changed nets
set changed_insts 0
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { ![info exists master_before($name)] || $master_before($name) ne $now } {
    dict set moved $name 1
    incr changed_insts
  }
}

set changed_nets 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  set changed [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if { [dict exists $moved [[$iterm getInst] getName]] } {
      set changed 1
    }
  }
  if { $changed } {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed_nets
  }
}
# Nets that the route stage left with violations are routed again too
# (an M6 pin-access short at a slice edge in signoff_r4's top). A clean-up
# round names the router checker's report of the routed database in
# ECO_DRC_REPORT instead, which must exist.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if { [info exists ::env(ECO_DRC_REPORT)] && $::env(ECO_DRC_REPORT) ne "" } {
  set drc_report $::env(ECO_DRC_REPORT)
  if { ![file exists $drc_report] } {
    utl::error FLW 997 "eco_route: router report $drc_report is missing"
  }
}
if { [file exists $drc_report] } {
  set handle [open $drc_report]
  set text [read $handle]
  close $handle
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr changed_nets
      utl::info FLW 996 "eco_route: [$net getName] routed again for a route violation"
    }
  }
}

# Signal wires closer than the spacing table's 0.072 um to a rule wire, on
# the layers in ECO_NDR_CONFLICTS, are routed again, with keep-outs beside
# the rule wires they came near (ndr_guard.tcl).
set ndr_segments {}
if { [info exists ::env(ECO_NDR_CONFLICTS)] && $::env(ECO_NDR_CONFLICTS) ne "" } {
  source flow/scripts/ndr_guard.tcl
  set ndr_segments [flc_ndr_conflicts $::env(ECO_NDR_CONFLICTS) 0.072]
}

set removed 0
foreach name [array names master_before] {
  if { [$block findInst $name] eq "NULL" } {
    incr removed
  }
}
utl::info FLW 993 "eco_route: $changed_insts cells new, resized or moved, $removed removed, $changed_nets nets to route"

# The routed nets fill the router's grid, so the changed nets meet
# overflow (GRT-0116 on 926 nets). Their guides still serve the detailed
# router, which clears it.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/5_2_route_${eco_tag}_congestion.rpt

# ---------------------------------------------------------------- detailed route
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $::env(REPORTS_DIR)/5_2_route_${eco_tag}_drc.rpt -verbose 1

source_env_var_if_exists PRE_DETAIL_ROUTE_TCL

# Keep-outs beside the wires of the nets with a routing rule, on the
# layers in ECO_NDR_GUARD, for the ECO's detailed route only
# (ndr_guard.tcl): the router routed an ECO net past an H-tree jog at
# 0.064 um and reported no violation (signoff_r8).
set ndr_guard {}
if { [info exists ::env(ECO_NDR_GUARD)] && $::env(ECO_NDR_GUARD) ne "" } {
  source flow/scripts/ndr_guard.tcl
  set ndr_guard [flc_ndr_guard_add $::env(ECO_NDR_GUARD) 0.072 0.024]
} elseif { [llength $ndr_segments] > 0 } {
  set ndr_guard [flc_ndr_guard_add $::env(ECO_NDR_CONFLICTS) 0.072 0.024 $ndr_segments]
}

# Keep-outs on layer and width ECO_BLOCK_EDGE_GUARD over a strip inside the
# east and west edges of each hardened block, for this route only. M7 runs
# over the slices, and a vertical M7 wire just inside a slice's edge can
# only step down to M6 inside the slice's M6 obstruction, which the router
# leaves as a short when it finds no other way.
set edge_guard {}
if { [info exists ::env(ECO_BLOCK_EDGE_GUARD)] && $::env(ECO_BLOCK_EDGE_GUARD) ne "" } {
  lassign $::env(ECO_BLOCK_EDGE_GUARD) guard_layer guard_width
  set layer [[ord::get_db_tech] findLayer $guard_layer]
  set width [expr {round($guard_width * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" } {
      continue
    }
    set box [$inst getBBox]
    lappend edge_guard [odb::dbObstruction_create $block $layer \
                          [$box xMin] [$box yMin] [expr {[$box xMin] + $width}] [$box yMax]]
    lappend edge_guard [odb::dbObstruction_create $block $layer \
                          [expr {[$box xMax] - $width}] [$box yMin] [$box xMax] [$box yMax]]
  }
  utl::info FLW 989 "eco_route: [llength $edge_guard] keep-outs on $guard_layer inside the blocks' east and west edges"
}

# The router can stop on a pin with no access point on a net that was not
# touched, when a new cell stands beside it (DRT-1231). That net's wires go
# too, and the route runs again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  if { $attempt == 3 || [llength $pins] == 0 } {
    utl::error FLW 994 "eco_route: detailed route failed: $message"
  }
  foreach {match name} $pins {
    set iterm [$block findITerm $name]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL" } {
      odb::dbWire_destroy [[$iterm getNet] getWire]
      utl::info FLW 995 "eco_route: wires of [[$iterm getNet] getName] removed for $name"
    }
  }
}

if { [llength $ndr_guard] > 0 } {
  flc_ndr_guard_remove $ndr_guard
}
foreach obstruction $edge_guard {
  odb::dbObstruction_destroy $obstruction
}

source_env_var_if_exists POST_DETAIL_ROUTE_TCL

check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_${eco_tag}_antennas.log

write_db $::env(ECO_OUT)
