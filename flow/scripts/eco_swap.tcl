# ============================================================================
# eco_swap.tcl : threshold-voltage swaps on a routed database
# ============================================================================
# ECO_SWAPS lists instance=master pairs. Each instance takes a master of the
# same function and outline at another threshold voltage, so its pins and
# the routing stay where they are and only the GDS changes. A pair whose
# instance or master is missing, or whose master has another outline or
# other pins, stops the stage.

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach pair $::env(ECO_SWAPS) {
  if { ![regexp {^([^=]+)=([^=]+)$} $pair -> name master_name] } {
    utl::error FLW 980 "eco_swap: '$pair' is not instance=master"
  }
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 981 "eco_swap: no instance $name"
  }
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 982 "eco_swap: no master $master_name"
  }
  set old [$inst getMaster]
  if { [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight] } {
    utl::error FLW 983 "eco_swap: $master_name has another outline than [$old getName]"
  }
  set old_pins [lsort [lmap term [$old getMTerms] { $term getName }]]
  set new_pins [lsort [lmap term [$master getMTerms] { $term getName }]]
  if { $old_pins ne $new_pins } {
    utl::error FLW 984 "eco_swap: $master_name has other pins than [$old getName]"
  }
  $inst swapMaster $master
  utl::info FLW 985 "eco_swap: $name [$old getName] -> $master_name"
  incr swapped
}
if { $swapped == 0 } {
  utl::error FLW 986 "eco_swap: ECO_SWAPS names no instance"
}
write_db $::env(ECO_OUT)
