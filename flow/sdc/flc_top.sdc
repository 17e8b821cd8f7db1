# ============================================================================
# flc_top.sdc : top constraints, func and shift modes
# ============================================================================
# Times in ps, loads in fF. The mode comes from SIGNOFF_MODE (func or shift).
# The flow leaves it unset, which gives the func clocks with scan_en free.

# ---------------------------------------------------------------- mode
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

if {$mode eq "shift"} {
  set l2_period  10000.0
  set reg_period 10000.0
} else {
  set l2_period  909.0
  set reg_period 10000.0
}

# ---------------------------------------------------------------- clocks
create_clock -name clk_l2  -period $l2_period  [get_ports clk_l2]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]

set_clock_uncertainty -setup 30 [get_clocks {clk_l2 clk_reg}]
set_clock_uncertainty -hold  10 [get_clocks {clk_l2 clk_reg}]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------- register bridge
# clk_reg and clk_l2 are asynchronous. Every crossing goes through the
# bridge's two-flop synchronizers or a holding register that is stable
# before its handshake level is synchronized, so the wire delay is bounded
# to one clk_l2 period instead of cut, and hold is not checked.
set crossing_bound $l2_period

# Request level, address and write data into clk_l2, bounded
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_l2]

# Acknowledge level and read data into clk_reg, bounded
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_l2] -to [get_clocks clk_reg]

# Asynchronous crossing into clk_l2, no hold check
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_l2]

# Asynchronous crossing into clk_reg, no hold check
set_false_path -hold -from [get_clocks clk_l2] -to [get_clocks clk_reg]

# ---------------------------------------------------------------- scan mode
# Shift and capture are told apart by scan_en only at sign-off. The flow
# leaves it free, so shift paths get hold repair too. scan_en only toggles
# while shifting at 10 ns, so in the flow its setup is timed at eleven
# clk_l2 periods (9.999 ns) and its hold at the same edge as usual.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  # With scan_en at 0 every scan flop takes D. scripts/prove_scan_func.py
  # proves on both final netlists that every SE pin and every slice's
  # scan_en pin follow scan_en through buffers, and that a slice's scan_in
  # ports reach SI pins only, which its Liberty view cannot show. A false
  # path through the SI pins within each clock was dropped, since sign-off's
  # exception audit found that it covered no path (signoff_r3). The scan
  # links between clk_l2 and clk_reg keep the crossing bound.
  # Paths into the slices' scan inputs end at SI pins inside each slice
  set slice_scan_in {}
  foreach pin [get_pins -quiet u_slice*/scan_in*] {
    if {![get_property $pin is_hierarchical]} {
      lappend slice_scan_in $pin
    }
  }
  if {[llength $slice_scan_in] > 0} {
    # Slice scan inputs carry no functional data
    set_false_path -to $slice_scan_in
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

  # The clk_reg flops' SE pins would fall under the one-period crossing
  # bound above, which wins over a multicycle, so they get the same eleven
  # periods as a bound of their own.
  set_max_delay [expr {11 * $l2_period}] -ignore_clock_latency \
    -from [get_ports scan_en] -to [get_clocks clk_reg]

  # The scan links into and out of the slices carry data only while
  # shifting at 10 ns, since scan_en is 0 in every other mode and selects
  # the functional input of each scan flop, so they get the same eleven
  # periods. Each slice chain ends in a lockup latch, which would otherwise
  # leave the next link half a period.
  set_multicycle_path -setup 11 -to      [get_pins u_slice*/scan_in*]
  set_multicycle_path -hold  10 -to      [get_pins u_slice*/scan_in*]
  set_multicycle_path -setup 11 -through [get_pins u_slice*/scan_out*]
  set_multicycle_path -hold  10 -through [get_pins u_slice*/scan_out*]
}

# ---------------------------------------------------------------- ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# The specification's 0.32 ns transition limit holds on every net. The
# cells' Liberty carries it as max_transition, but the slice's timing view
# gives its input pins none, so without this line neither the flow's
# repair nor the timing checks saw a slice input: on the top of
# signoff_r7, 85 slice pins stood over 0.32 ns, scan_en up to 2.79 ns
# (one BUFx8 drove all eight slices) and scan_in links up to 0.64 ns.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set l2_outside  [at_mean_arrival clk_l2]
set reg_outside [at_mean_arrival clk_reg]

# The input delays count from the mean register arrival of the design that
# reads this file. The top's own sign-off reads it with the slices as
# macros, so the mean is the top's registers'. Flat timing across both
# levels (specification, section 12.8) reads it with the slices' 114,128
# registers in, so the mean is theirs, and at FF the top's registers are
# clocked later than the slices' (13.0 ps between the two references on the
# top of the routing repair, runs/flat_hold_ports.rst). Every clk_l2 input
# path into a top register then had that much less hold in flat timing than
# the flow's repair saw. The flow's own mode, which only the layout flow's
# repairs read, counts the minimum input delays on clk_l2 this many ps
# before the top's mean instead, so that its hold repair covers both
# references. Sign-off's func and shift modes keep 0.
set l2_input_min 0.0
if {$mode eq "flow"} {
  set l2_input_min -15.0
}

if {$mode eq "shift"} {
  set reg_budget  [expr {0.30 * $reg_period}]
  set bus_budget  [expr {0.30 * $l2_period}]
  set meta_budget [expr {0.30 * $l2_period}]
  set l2_budget   [expr {0.30 * $l2_period}]
} else {
  set reg_budget  4500.0
  set bus_budget  455.0
  set meta_budget 409.0
  set l2_budget   364.0
}

# register port, north edge
set reg_inputs  [get_ports {rst_reg_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$reg_outside -max $reg_budget $reg_inputs
set_input_delay  {*}$reg_outside -min 0.0         $reg_inputs
set_output_delay {*}$reg_outside -max $reg_budget $reg_outputs
set_output_delay {*}$reg_outside -min 0.0         $reg_outputs

# pass-through bus, north in and south out
set_input_delay  {*}$l2_outside -max $bus_budget [get_ports {bus_in[*]}]
set_input_delay  {*}$l2_outside -min $l2_input_min [get_ports {bus_in[*]}]
set_output_delay {*}$l2_outside -max $bus_budget [get_ports {bus_out[*]}]
set_output_delay {*}$l2_outside -min 0.0         [get_ports {bus_out[*]}]

# metadata memory port, south edge
set meta_inputs  [get_ports {meta_req_ready meta_rsp_valid meta_rsp_tag[*] meta_rsp_data[*]}]
set meta_outputs [get_ports {meta_req_valid meta_req_write meta_req_tag[*] meta_req_addr[*]
                             meta_req_data[*] meta_req_mask[*] meta_rsp_ready}]

set_input_delay  {*}$l2_outside -max $meta_budget $meta_inputs
set_input_delay  {*}$l2_outside -min $l2_input_min $meta_inputs
set_output_delay {*}$l2_outside -max $meta_budget $meta_outputs
set_output_delay {*}$l2_outside -min 0.0          $meta_outputs

# L2 streams, west and east edges
set l2_inputs [get_ports {evict_in_valid[*] evict_in_addr[*] evict_in_format[*] evict_in_data[*]
                          evict_out_ready[*]
                          fill_in_valid[*] fill_in_addr[*] fill_in_size[*] fill_in_data[*]
                          fill_out_ready[*]
                          read_in_valid[*] read_in_addr[*]
                          read_out_ready[*]}]
set l2_outputs [get_ports {evict_in_ready[*]
                           evict_out_valid[*] evict_out_addr[*] evict_out_size[*] evict_out_data[*]
                           fill_in_ready[*]
                           fill_out_valid[*] fill_out_addr[*] fill_out_data[*]
                           read_in_ready[*]
                           read_out_valid[*] read_out_addr[*] read_out_size[*]}]

set_input_delay  {*}$l2_outside -max $l2_budget $l2_inputs
set_input_delay  {*}$l2_outside -min $l2_input_min $l2_inputs
set_output_delay {*}$l2_outside -max $l2_budget $l2_outputs
set_output_delay {*}$l2_outside -min 0.0        $l2_outputs

# reset and scan, north edge
set_input_delay  {*}$l2_outside -max $l2_budget [get_ports {rst_l2_n scan_en scan_in[*]}]
set_input_delay  {*}$l2_outside -min $l2_input_min [get_ports {rst_l2_n scan_en scan_in[*]}]
set_output_delay {*}$l2_outside -max $l2_budget [get_ports {scan_out[*]}]
set_output_delay {*}$l2_outside -min 0.0        [get_ports {scan_out[*]}]
