# ============================================================================
# write_views.tcl : one corner's Liberty view of a partition
# ============================================================================
# Run once for each corner, with only that corner's libraries loaded. With
# several corners in one session the fast view gets the slow clock-to-output,
# which hides hold misses at the top.

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)

# ---------------------------------------------------------------- constraints
# write_timing_model adds the clock port's driving cell to every arc (about
# 25 ps at SS), while the top times its own tree up to the partition's pin.
# The SDC sets one driver on all inputs, the clock among them, so every
# set_driving_cell line is left out of the SDC read here.
set source_sdc [open $::env(VIEW_SDC) r]
set view_sdc   [open $::env(VIEW_DIR)/$::env(VIEW_NAME).sdc w]
set dropped 0
while { [gets $source_sdc line] >= 0 } {
  if { [regexp {^set_driving_cell } $line] } {
    incr dropped
    continue
  }
  puts $view_sdc $line
}
close $source_sdc
close $view_sdc
if { $dropped == 0 } {
  utl::warn FLW 950 "write_views: no set_driving_cell found"
}
read_sdc $::env(VIEW_DIR)/$::env(VIEW_NAME).sdc

# ---------------------------------------------------------------- parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
set stage [string index [file tail $::env(VIEW_ODB)] 0]
set spef  [file rootname $::env(VIEW_ODB)].spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- views
# The top counts the source latency up to the partition's clock pin itself.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(VIEW_CELL) \
  $::env(VIEW_DIR)/$::env(VIEW_NAME).lib

# The timing model gives the partition's input pins no max_transition, so
# a design that reads the view has no limit there unless its SDC sets one:
# on signoff_r7's top 85 slice pins stood over 0.32 ns unchecked
# (runs/top_slew_r1.rst). The specification's 0.32 ns limit on every net
# goes onto every input pin and bus of the view, in its time unit.
source flow/scripts/view_limits.tcl
flc_view_input_limit $::env(VIEW_DIR)/$::env(VIEW_NAME).lib 0.32

# ---------------------------------------------------------------- clock latency
# Mean late arrival at the slice's registers from its clock pin, which the
# slice's port delays count from and the top's register subtree is
# balanced to.
set total 0.0
set count 0
foreach pin [all_registers -clock_pins -clock $::env(VIEW_CLOCK)] {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival ne "" && $arrival ne "INF" } {
    set total [expr {$total + $arrival}]
    incr count
  }
}
if { $count == 0 } {
  utl::error FLW 951 "write_views: no timed register on $::env(VIEW_CLOCK)"
}
set handle [open $::env(VIEW_DIR)/$::env(VIEW_NAME).latency w]
puts $handle [format "%s %.1f %d" $::env(VIEW_CLOCK) [expr {$total / $count}] $count]
close $handle

if { [info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne "" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
