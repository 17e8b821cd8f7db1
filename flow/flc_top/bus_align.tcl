# ============================================================================
# bus_align.tcl : south bus relays over their station registers
# ============================================================================
# Over slices 3 and 7 only M7 is free, and it runs vertically. Each relay
# in the split channel and its station register in the south strip are
# therefore put at one x after global placement, so the run between them
# is one straight M7 wire. Detailed placement then legalizes both within
# their fences. The scan chains are stitched first, as in the stitch hook
# alone.

source flow/scripts/top_scan_stitch.tcl

set block [ord::get_db_block]
set moved 0
for {set bit 0} {$bit < 544} {incr bit} {
  set relay   [$block findInst bus_relay_$bit]
  set station [$block findInst "u_bus_south.bus_out\\\[$bit\\\]\$_DFF_P_"]
  if { $relay eq "NULL" || $station eq "NULL" } {
    utl::error FLW 970 "bus_align: relay or station register of bus bit $bit not found"
  }
  lassign [$relay getLocation] relay_x relay_y
  lassign [$station getLocation] station_x station_y
  set width [[$station getMaster] getWidth]
  $station setLocation [expr {$relay_x + ([[$relay getMaster] getWidth] - $width) / 2}] $station_y
  incr moved
}
utl::info FLW 971 "bus_align: $moved station registers put under their relays"
