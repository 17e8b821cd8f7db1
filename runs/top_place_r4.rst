================================================================================
Top placement with a local metadata base and delayed counters
================================================================================

The top was synthesized and placed twice on the slice's placed views
(``make slice-views SLICE_VIEW_STAGE=3_place``), with the outline, slice
placement, fences and scan stitching of ``top_place_r2``. Both runs used the
flow's mode of ``flow/sdc/flc_top.sdc``, at SS with 5% derates and 30 ps
uncertainty, and were read with ``flow/scripts/report_timing.tcl``.

1 Changes before top_place_r3
=============================

The ``scan_en`` paths to the ``SE`` pins of the ``clk_reg`` flops fell under
the one-period bound of the clk_l2-to-clk_reg crossing, which wins over the
multicycle on ``scan_en``. They now get a bound of eleven ``clk_l2`` periods of
their own (``set_max_delay -from [get_ports scan_en] -to [get_clocks
clk_reg]``), the same as every other ``scan_en`` path in the flow's mode. Both
sign-off modes hold ``scan_en`` by case analysis, so they never see it.

The agent's ``MISS_COUNT`` and ``WB_COUNT`` counters now count a registered
copy of the take, so the column choice no longer reaches their 32-bit carry
chains (``-96.8 u_agent.entry_state[0][13] -> u_agent.miss_count[23]`` in
``top_place_r2``). The counters follow the take by one cycle.

2 top_place_r3
==============

The ``scan_en`` and counter paths were gone, and a new worst path appeared::

  wns max -159.39
  -159.4 u_agent.stage_entry[1] -> u_agent.meta_req_addr[39]

The address adder (``meta_base + word_offset``) had been placed between its
operands. ``meta_base`` comes from the register file, fenced at the north end
of the spine, so its cells stood 250 to 400 um north of the agent's fence::

  place22509   214.1 121.5      (agent fence y 40.2 to 139.9)
  _14465_      209.7 395.0
  _14430_      206.7 440.1

3 Fix and top_place_r4
======================

The agent keeps a registered copy of ``meta_base`` (``base_local``) inside its
fence, and the adder takes that copy. The long wire from the register file is
now a full cycle, register to register. A write of ``META_BASE`` takes effect
one cycle later, which the interface document states. The testbench passes on
the changed RTL (``signoff run --only bench``, 16 of 16 items).

::

  wns max -17.97
  tns max -29.34
  worst slack min 7.92
  -18.0 top_scan_lockup_south_1 -> u_slice7 (scan_in[1])
  -1.6  meta_rsp_valid -> u_agent.entry_state[0][4]

The worst path is a scan link in the flow's mode: a lockup latch drives
slice 7's ``scan_in[1]`` over an unbuffered wire with a 604 ps slew, which
placement's repair left alone. Timing repair after the tree buffers it, and
neither sign-off mode times it at 909 ps.

====================================  ==============  ==============  ==============
Figure                                top_place_r2    top_place_r3    top_place_r4
====================================  ==============  ==============  ==============
Synthesized cells (``synth_stat``)    13,199          13,156          13,158
Setup WNS, SS                         -415.7 ps       -159.4 ps       -18.0 ps
Setup TNS, SS                         -28,808 ps      -1,641 ps       -29.3 ps
Hold WNS (ideal clocks)               +11.7 ps        +12.2 ps        +7.9 ps
Worst path                            ``scan_en``     address adder   scan link
====================================  ==============  ==============  ==============

The slice's own placement (3_place of the same session, ``make
slice-timing``) reads a worst setup slack of +22.2 ps at SS, so both levels
are placed within 5% of the period.

4 Not checked
=============

The placement used the slice's placed views, whose clock has no tree, so
paths into and out of the slices are timed with ideal clocks on both sides.
The mutants were not rerun on the changed agent; the bench was.
