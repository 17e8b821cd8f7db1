================================================================================
Own checks and their failure on a bad input
================================================================================

Each script that the project writes for what the sign-off command does not
measure was run once on a good input and once on a bad one. The lines below
are the scripts' own output.

Floorplan and scan check
========================

``scripts/check_floorplan.py`` on the stitched global placement of the slice
(``build/flc_slice/results/asap7/flc_slice/base/3_3_place_gp.odb``) passes all
twelve checks::

  PASS  utilization            57.5% of the core, band 45-65%
  PASS  scan chains            16 of 16 scan_out pins behind a lockup latch, 16 latches, open SE or SI 0
  PASSED: 0 of the checks failed

With a wrong routing layer and utilization band (``--max-layer M5
--utilization 0.40:0.52``) it exits 1::

  FAIL  routing layers         MAX_ROUTING_LAYER M6 against M5, shapes above it: ['VDD', 'VSS', 'clk_l2']
  FAILED: 2 of the checks failed

With one chain too few expected (``--chains 15``) it exits 1::

  FAIL  scan chains            16 of 15 scan_out pins behind a lockup latch, 16 latches, open SE or SI 0

Since the tree stage puts a buffer between each lockup latch and its
scan_out port, the check follows the port through buffers to the latch. On
the routed slice of ``signoff_r2`` it passes, and it failed on a copy in
which ``scan_out_buffer_0`` takes a flop's QN instead of its latch::

  FAIL  scan chains            15 of 16 scan_out pins behind a lockup latch, 16 latches, open SE or SI 0

Scan shift simulation
=====================

``scripts/scan_shift_sim.py`` on the flat netlist written from the stitched
placement shifts a pattern through all 16 chains in Icarus::

  SCAN SHIFT PASS: 16 chains, 14235 flops, 954 cycles

With the SI pin of the flop at position 400 of chain 7 cut in a copy of the
netlist::

  FAIL chain 7: 64 of 64 bits wrong at scan_out[7]
  SCAN SHIFT FAIL

The check covers shifting only, not capture. It has not yet run on a routed
netlist.

Four-state simulation
=====================

``scripts/fourstate_sim.sh`` simulates the synthesized netlists in Icarus with
the kit's own cell models (prepared as for the scan shift check) and the
project's SRAM models. Every flop starts unknown. The testbench holds both
resets low for 16 cycles (slice) or 48 cycles (top), releases them and then
samples the control outputs at every falling edge of ``clk_l2`` for 1,000
cycles. Payload inputs are driven unknown while their valid is low, and every
valid, ready, credit, scan enable and configuration input is defined. The top
run also reads ``STATUS`` and ``TOP_STATUS`` through the register port after
the sweep. The input readies must be high 270 cycles (slice) or 280 cycles
(top) after the release. The RTL is not used, because Icarus 13 rejects three
of its constructs.

The checked outputs are listed below. Payload outputs (addresses, sizes, data,
the other flit bits, ``meta_req_write`` and the other request fields,
``bus_out`` and ``scan_out``) have no reset value and are not checked, since
no valid rises in these runs.

=========  ================================================================================
Level      Control outputs
=========  ================================================================================
flc_slice  evict_in_ready, evict_out_valid, fill_in_ready, fill_out_valid, read_in_ready,
           read_out_valid, down_in_credit, up_in_credit, down_out_flit[79],
           up_out_flit[79], status_word (32 bits)
flc_top    evict_in_ready, evict_out_valid, fill_in_ready, fill_out_valid, read_in_ready,
           read_out_valid (8 bits each), meta_req_valid, meta_rsp_ready, reg_ack,
           reg_rdata (32 bits, reset 0)
=========  ================================================================================

The run below used the slice's and the top's Yosys netlists (``1_2_yosys.v``),
with the top netlist holding the eight slices as black boxes::

  scripts/fourstate_sim.sh \
    --slice build/flc_slice/results/asap7/flc_slice/base/1_2_yosys.v \
    --top build/flc_top/results/asap7/flc_top/base/1_2_yosys.v

  FOURSTATE PASS: flc_slice, 11 control outputs, 1000 cycles after reset, 0 failing
  FOURSTATE slice: compile 8 s, run 12 s
  FOURSTATE PASS: flc_top, 10 control outputs, 1000 cycles after reset, 0 failing
  FOURSTATE top: compile 80 s, run 124 s
  FOURSTATE PASS

Both levels pass, as summarized below. The whole script took 3 min 44 s on one
thread.

=========  ======================================  ==========  =========  ======
Level      Netlists                                Compile     Run        Result
=========  ======================================  ==========  =========  ======
flc_slice  slice                                   8 s         12 s       pass
flc_top    top and eight slices                    80 s        124 s      pass
=========  ======================================  ==========  =========  ======

In a copy of the slice netlist whose ``evict_in_ready`` flop takes its own
output as data (its reset removed), the check exits 1::

  FOURSTATE unknown evict_in_ready     first at cycle 0, 1001 of 1001 cycles
  FOURSTATE input readies not high 1000 cycles after reset
  FOURSTATE FAIL: flc_slice, 11 control outputs, 1000 cycles after reset, 2 failing
  FOURSTATE FAIL: slice simulation, exit 1

A missing netlist, a compile error, a time-out (1,800 s for each tool) or a
run without a pass line also fails. The check has not run on the routed
netlists (``6_final.v``) yet. The SRAM models leave the memory unchanged when
a write has an unknown address or write enable, so such a write is not seen.
Traffic after reset and a reset of one clock domain alone are not simulated.

Routed slice
============

The checks below ran on the routed slice after ``make slice-eco-ties``
(``runs/slice_eco_ties.rst``).

The scan shift simulation (``make scan-shift``, ``6_final.v`` with the
chain list of the stitching) flushed every chain::

  chain length inverting  bits errors
      0    889         1    65      0
      1    890         0    64      0
  ...
  SCAN SHIFT PASS: 16 chains, 14235 flops, 954 cycles

The four-state simulation of the routed slice netlist alone
(``scripts/fourstate_sim.sh --slice .../6_final.v``) passes::

  FOURSTATE PASS: flc_slice, 11 control outputs, 1000 cycles after reset, 0 failing

``scripts/layout_shares.py`` on the slice's databases and on the top's tree
database (``4_cts.odb`` given as the final one) reads:

=========  ===========  ===================  ============================  ===========
Level      Database     Utilization          Hold cells, share of area     SLVT share
=========  ===========  ===================  ============================  ===========
flc_slice  synthesis    52.4% (pass)         none                          4.8% (pass)
flc_slice  routed       65.0%                20,636 cells, 12.4% (fail)    3.9% (pass)
flc_top    placed       82.9%                none                          1.9% (pass)
flc_top    after tree   83.4%                18,668 cells, 25.0% (fail)    1.8% (pass)
=========  ===========  ===================  ============================  ===========

The floorplan and scan check on the routed slice fails one item, the
utilization band of 45 to 65% that it holds for placement::

  FAIL  utilization            65.0% of the core, band 45-65%

Its other twelve items pass (macro orientation, keep-outs, pin sides, west
pin field, clock pin, scan flops and chains, routing layers, supply pins).

Flat timing (``scripts/flat_timing.py``) has not run, since it reads the
sign-off runs' netlists and parasitics of both levels and the top is not
routed. Its Tcl part was tried on the synthesized netlists without
parasitics, which only showed that it reads, links and reports. Given a
top folder with no parasitics it exits 1::

  flat_timing: FAIL, 0 slow SPEF files in build/signoff/nonexistent/parasitics

The top's scan chains through the slices have no shift simulation yet, and
the four-state check has not run on a routed top.

Scan enable proof behind the func-mode SI exceptions
====================================================

``scripts/prove_scan_func.py`` backs the func-mode false paths to SI pins
and to the slices' scan inputs (``flow/sdc/flc_slice.sdc``,
``flow/sdc/flc_top.sdc``). On the final netlists of ``top_full_r2``::

  $ scripts/prove_scan_func.py --netlist <slice 6_final.v> --module flc_slice --scan-in scan_in
  PASS  SE of 14235 scan flops and scan_en of 0 flc_slice instances come from port scan_en through buffers and an even number of inverters
  PASS  16 scan_in ports reach 16 SI pins and nothing else
  PROOF HOLDS
  $ scripts/prove_scan_func.py --netlist <top 6_final.v> --module flc_top
  PASS  SE of 4787 scan flops and scan_en of 8 flc_slice instances come from port scan_en through buffers and an even number of inverters
  PROOF HOLDS

With ``rst_l2_n`` named as the enable it exits 1::

  FAIL  14235 of 14235 scan enables do not come from rst_l2_n through buffers: rst_n$_DFF_P_/SE comes from scan_en; ...
  PROOF FAILS

In a copy of the slice netlist with ``scan_in[0]`` on the D pin of one cell
it exits 1::

  FAIL  1 scan input sinks are not SI pins: scan_in[0] reaches OR4x1_ASAP7_75t_L _4196_/D
  PROOF FAILS

Tap arrival spread
==================

``scripts/flat_timing.py`` reports each slice's clock arrival where its
clock net meets its first cells, and fails on a spread over 20 ps at SS or
on fewer than eight taps timed. On the sign-off outputs of ``top_full_r2``
the taps arrive at 475.2 to 479.6 ps at SS (4.4 ps) and 367.4 to 371.5 ps
at FF. With the limit set to 1 ps (``--modes func --tap-limit 1.0``) it
exits 1 with, among the other misses of that build::

  flat_timing: FAIL, tap arrival spread 4.4 ps over 1 ps

The same runs time all 118,837 clock pins in shift mode, against 11,397
before shift mode left scan_en free (``flow/sdc/flc_top.sdc``).

Hold-buffer share
=================

``scripts/layout_shares.py`` counts the cells that hold repair inserts
(named ``holdN``) and, since the two-pass hold repair, every other cell
whose master is one of the kit's hold cells (HB1xp67 to HB4xp67), which
the hold pass makes of buffers already on a path. On the routed slice of
``signoff_r2`` the share is 6.50% (10,022 cells, 738.2 of 11,348.8 um2).
It failed on the routed slice of ``signoff_r1`` (12.39%) and on the top of
the trial ``top_grt_r7`` (12.36%).
