# ============================================================================
# channels.tcl : no rows between the core edge and the west SRAMs
# ============================================================================

# The channel between the core's west edge and each west SRAM filled with
# L2 port logic whose other end lies at the SRAM's east pins, and global
# routing overflowed over the SRAM's west end. The rows there are removed
# with their tap and end cells, so the channels take no cells.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set reach  [ord::microns_to_dbu 20.0]

set channels {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] - [$core xMin] < $reach } {
    lappend channels [list [$core xMin] [expr {[$box yMin] - $halo_y}] [$box xMin] [expr {[$box yMax] + $halo_y}]]
  }
}
if { [llength $channels] != 2 } {
  utl::error FLW 941 "channels: expected two west SRAMs, found [llength $channels]"
}

# Only the tap and end cells go with the rows. Tie cells that the floorplan
# placed there are moved out by legalization, since they hold inputs low.
set placed {}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] && [[$inst getMaster] getName] eq $::env(TAP_CELL_NAME) } {
    lappend placed $inst
  }
}

set rows  0
set cells 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    if { [$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2 } {
      foreach inst $placed {
        lassign [$inst getLocation] x y
        if { $y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax] } {
          odb::dbInst_destroy $inst
          incr cells
        }
      }
      odb::dbRow_destroy $row
      incr rows
      break
    }
  }
}
utl::info FLW 942 "channels: $rows rows and $cells tap and end cells removed beside the west SRAMs"
