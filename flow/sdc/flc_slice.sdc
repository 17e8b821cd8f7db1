# ============================================================================
# flc_slice.sdc : slice constraints, func and shift modes
# ============================================================================
# Times in ps, loads in fF. The mode comes from SIGNOFF_MODE (func or shift).
# The flow leaves it unset, which gives the func clocks with scan_en free.

# ---------------------------------------------------------------- mode
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

if {$mode eq "shift"} {
  set period 10000.0
} else {
  set period 909.0
}

# ---------------------------------------------------------------- clock
create_clock -name clk_l2 -period $period [get_ports clk_l2]

set_clock_uncertainty -setup 30 [get_clocks clk_l2]
set_clock_uncertainty -hold  10 [get_clocks clk_l2]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only, so they take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ---------------------------------------------------------------- scan mode
# Shift and capture are told apart by scan_en only at sign-off. The flow
# leaves it free, so shift paths get hold repair too. scan_en only toggles
# while shifting at 10 ns, so in the flow its setup is timed at eleven
# clk_l2 periods (9.999 ns) and its hold at the same edge as usual.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  # With scan_en at 0 every scan flop takes D, and the kit's SI checks keep
  # no condition on SE that case analysis would remove, so paths that end
  # at an SI pin are no functional paths. scripts/prove_scan_func.py proves
  # on the final netlist that every SE pin follows scan_en through buffers.
  # A netlist before the scan flops are swapped in has no SI pin, and an
  # empty list fails the constraint.
  set scan_si [get_pins -quiet -hierarchical */SI]
  if {[llength $scan_si] > 0} {
    # Paths that end at SI pins carry no functional data
    set_false_path -to $scan_si
  }
} elseif {$mode eq "shift"} {
  # scan_en stays free while shifting. With scan_en held at 1, static
  # timing took each clock gate's CLK to GCLK arc as constant (the kit's
  # ICG gives GCLK as CLK & IQ from a state table), so the clock stopped at
  # every gate: in the flat shift run of top_full_r2, 107,440 of 118,837
  # clock pins had no arrival. Free, it times D and SI paths alike at the
  # shift period, which covers the shift paths.
} else {
  set_multicycle_path -setup 11 -from [get_ports scan_en]
  set_multicycle_path -hold  10 -from [get_ports scan_en]
}

# ---------------------------------------------------------------- ports
# Port budgets (T = clock period, delays outside the slice)
#
#   L2 streams     the top keeps 364 ps outside its pin and gives its port
#                  buffer and strip wire 25 ps, so the slice sees 389 ps
#                  (the top's shift budget of 0.3 T plus 25 ps in shift).
#   chain hops     sender register to pin   0.4 T
#                  channel wire             0.1 T
#                  tap-to-tap skew          0.1 T
#                  receiver pin to register 0.4 T
#                  input delay  = 0.4 T + 0.1 T + 0.1 T = 0.6 T  (545 ps)
#                  output delay = T - 0.4 T             = 0.6 T  (545 ps)
#   chain hold     the sender holds its pin 45.5 ps (5% of 909 ps) past its
#                  clock (output -min), the receiver takes that less the
#                  91 ps skew, so its input -min is -45.5 ps and hold on the
#                  hop is met inside the receiving slice, in both modes.
#   cfg, status,   single-cycle like a chain hop, since the broadcast and
#   reset, scan    status registers sit in the spine one channel away.

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

if {$mode eq "shift"} {
  set l2_budget [expr {0.30 * $period + 25.0}]
} else {
  set l2_budget [expr {364.0 + 25.0}]
}
# Skew and hold margins are physical, so they keep their func values
# (10% and 5% of 909 ps) when shift slows the clock.
set hop_budget [expr {0.60 * $period}]
set hop_hold   [expr {0.05 * 909.0}]
set hop_skew   [expr {0.10 * 909.0}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_l2]

# L2 streams, west edge
set l2_inputs [get_ports {evict_in_valid evict_in_addr[*] evict_in_format evict_in_data[*]
                          evict_out_ready
                          fill_in_valid fill_in_addr[*] fill_in_size[*] fill_in_data[*]
                          fill_out_ready
                          read_in_valid read_in_addr[*]
                          read_out_ready}]
set l2_outputs [get_ports {evict_in_ready
                           evict_out_valid evict_out_addr[*] evict_out_size[*] evict_out_data[*]
                           fill_in_ready
                           fill_out_valid fill_out_addr[*] fill_out_data[*]
                           read_in_ready
                           read_out_valid read_out_addr[*] read_out_size[*]}]

set_input_delay  {*}$outside -max $l2_budget $l2_inputs
set_input_delay  {*}$outside -min 0.0        $l2_inputs
set_output_delay {*}$outside -max $l2_budget $l2_outputs
set_output_delay {*}$outside -min 0.0        $l2_outputs

# chain hops, north and south edges
set hop_inputs  [get_ports {down_in_flit[*] up_out_credit up_in_flit[*] down_out_credit}]
set hop_outputs [get_ports {down_in_credit up_out_flit[*] up_in_credit down_out_flit[*]}]

set_input_delay  {*}$outside -max $hop_budget                    $hop_inputs
set_input_delay  {*}$outside -min [expr {$hop_hold - $hop_skew}] $hop_inputs
set_output_delay {*}$outside -max $hop_budget                    $hop_outputs
set_output_delay {*}$outside -min [expr {-$hop_hold}]            $hop_outputs

# configuration, status, reset and scan, east edge
set spine_inputs  [get_ports {cfg_word[*] rst_l2_n slice_id[*] scan_en scan_in[*]}]
set spine_outputs [get_ports {status_word[*] scan_out[*]}]

set_input_delay  {*}$outside -max $hop_budget                    $spine_inputs
set_input_delay  {*}$outside -min [expr {$hop_hold - $hop_skew}] $spine_inputs
set_output_delay {*}$outside -max $hop_budget                    $spine_outputs
set_output_delay {*}$outside -min [expr {-$hop_hold}]            $spine_outputs

# scan_out is driven by the chains' lockup latches, which open on the falling
# edge, and the tester samples it only while shifting at 10 ns. The flow
# times it like scan_en. In func mode only its hold is kept, since the shift
# mode times its setup at the shift period.
if {$mode eq "shift"} {
  # The latch launches on the falling edge, so the pin keeps half the shift
  # period and the outside the top's 30%.
  set_output_delay {*}$outside -max [expr {0.30 * $period}] [get_ports {scan_out[*]}]
} elseif {$mode eq "flow"} {
  set_multicycle_path -setup 11 -to [get_ports {scan_out[*]}]
  set_multicycle_path -hold  10 -to [get_ports {scan_out[*]}]
} elseif {$mode eq "func"} {
  set_false_path -setup -to [get_ports {scan_out[*]}]
}
