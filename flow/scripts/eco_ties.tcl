# ============================================================================
# eco_ties.tcl : tie cells for constant inputs left undriven, routed slice
# ============================================================================
# The row removal beside the west SRAMs once removed the tie cells that the
# floorplan had placed there, and left 20 constant inputs undriven. It now
# removes tap and end cells only. This patch gives a database routed before
# that fix a tie cell for each undriven net and routes the new connections.
# With nothing undriven it writes the database unchanged.

read_db $::env(ECO_IN)
set block [ord::get_db_block]

# The tie cell that drove each net in the floorplan database gives the
# level to restore.
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(ECO_REFERENCE)
set reference_block [[$reference getChip] getBlock]

# ---------------------------------------------------------------- undriven nets
set undriven {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driven 0
  set loads  {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driven 1
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { !$driven && [llength $loads] > 0 } {
    lappend undriven [list $net $loads]
  }
}
utl::info FLW 960 "eco_ties: [llength $undriven] undriven nets"
if { [llength $undriven] == 0 } {
  write_db $::env(ECO_OUT)
  exit
}

# ---------------------------------------------------------------- ties
# Every cell already placed stays where it is. Each new tie stands at the
# centre of its loads and is legalized alone.
set placed {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}

set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

set index 0
foreach entry $undriven {
  lassign $entry net loads
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set original [$reference_block findNet [$net getName]]
  set tie_master ""
  if { $original ne "NULL" } {
    foreach iterm [$original getITerms] {
      if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getMTerm] getMaster] getName]] } {
        set tie_master [[ord::get_db] findMaster [[[$iterm getMTerm] getMaster] getName]]
      }
    }
  }
  if { $tie_master eq "" } {
    utl::error FLW 964 "eco_ties: [$net getName] has no tie cell in $::env(ECO_REFERENCE)"
  }
  set tie [odb::dbInst_create $block $tie_master eco_tie_$index]
  $tie setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $tie setPlacementStatus PLACED
  foreach iterm [$tie getITerms] {
    if { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  set names {}
  foreach iterm $loads {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  utl::info FLW 961 "eco_ties: eco_tie_$index ([$tie_master getName]) drives [$net getName]: [join $names {, }]"
  incr index
}
global_connect
detailed_placement -max_displacement {40 10}
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_ties_drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(ECO_OUT)
