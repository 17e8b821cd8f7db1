================================================================================
Top rebuilt with the input hold change and three ECO rounds (signoff_r15)
================================================================================

The top was rebuilt from synthesis with the SDC change of 42f941f, whose
flow mode counts the minimum input delays on ``clk_l2`` 15 ps before the
top's mean register arrival (``runs/flat_hold_ports.rst``), on the slice of
the rebuild in ``runs/top_route_short.rst``. It was signed off, and flat
timing, the own checks and the views were run on it.

1 Sources and slice
===================

The release clone of ``runs/top_route_short.rst`` kept its build folder.
Its slice was built there from an empty build folder at 448814d plus the
bench change of ccd7d24, and its sign-off run passed (``SIGNOFF PASS
flc_slice: 28 passed``; setup +4.5 ps at SS, hold +1.6 ps at FF,
42.143 mW, 55,311 cells, the figures of ``signoff_r14``). The RTL and the
bench have not changed since, and the slice was not built or signed off
again. The top's folder of that build was moved out of the build folder,
the clone was moved to 42f941f, and ``make top-done FLOW_CORES=8`` rebuilt
the top from synthesis (02:26 to 03:56, 90 min, beside the trial rounds of
``runs/flat_hold_ports.rst`` at six threads).

2 Top
=====

The tree stage gave the same tree as before the change (top registers
526.1 to 561.5 ps at SS, the same ``FLW-0960`` figures) and ended at setup
+23.54 ps and hold -9.23 ps in the flow's terms, in which every input's
hold counts 15 ps early. Global routing left 49 overflowing edges
(``-allow_congestion``), and the route stage's router ended with 0
violations. The rounds read, in their sessions, on the flow's extraction:

======================  =====================  =====================  ===========
Round                   Before repair          After, in session      Router
======================  =====================  =====================  ===========
1 (``eco``)             -2.89 ps, -12.61 ps    +3.69 ps, +6.01 ps     0
2 (``eco_r2``)          -44.96 ps, +4.91 ps    +20.26 ps, +6.00 ps    0
fix                     -5.32 ps, +6.01 ps     (repairs nothing)      0
======================  =====================  =====================  ===========

Each pair is setup at SS and hold at FF. Round 2 read the setup that
round 1's hold cells cost on the metadata inputs (``u_agent.entry_fields``,
as in the trial of ``runs/flat_hold_ports.rst``) and repaired it. The fix
round's extraction read -5.32 ps at one endpoint,
``u_reg_file.rf_rdata[0]``. The sign-off command's run on this top was
stopped after its ``slack`` item had failed on the same path and figure::

  fail setup/func/SS: -0.005325 ns (at least 0), u_agent.marker_seen[4]$_SDFF_PP0_/QN to u_reg_file.rf_rdata[0]$_SDFFE_PN0P_/D; 1 of 15830 endpoints miss, by 0.005325 ns in all

Before it was stopped, that run passed every other item it reached
(routing 6 of 6, LVS, IR, mutants, bench, gatesim and the rest; DRC was
not reached). The path runs from the agent by the south slices through
four placement buffers to the register file in the north. A third repair
round was then run on round 2's database, and the fix round after it, as
``TOP_ECO_ROUNDS = 3`` in ``flow/flow.mk`` now gives them:

======================  =====================  =====================  ===========
Round                   Before repair          After, in session      Router
======================  =====================  =====================  ===========
3 (``eco_r3``)          -5.32 ps, +6.01 ps     +20.16 ps, +6.01 ps    1 (M3 short)
fix                     +2.49 ps, +5.56 ps     (repairs nothing)      0
======================  =====================  =====================  ===========

Round 3 left one short on M3 between ``net22277`` and ``net31520``, which
the fix round's router cleared. No clean-up round was needed, and
``top-done`` no longer runs them (2753275). The fill, final report and GDS
followed (``make top-eco-finish``, ``make top-final``, 05:02).

3 Sign-off runs
===============

The slice's run is the one of ``runs/top_route_short.rst`` (2026-12-28,
20:34), on the slice of this build::

  SIGNOFF PASS flc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +4.5 ps at SS (``up_in_flit[16]`` into ``u_up.local_flit[16]``),
hold +1.6 ps at FF in shift mode (+3.5 ps in func mode), port register
skew 26.7 ps, static drop 0.307% on VDD and 0.297% on VSS, worst slew
0.287 ns, 42.143 mW and 55,311 cells, the figures of ``signoff_r14`` but
for the port register skew (24.9 ps there).

The top's run on the final layout (05:02 to 05:59, beside ``make
own-checks-layout``, ``make views`` and the flat timing runs below)::

  SIGNOFF PASS flc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

===========================  ==============================  ==============================
Item                         signoff_r14                     signoff_r15
===========================  ==============================  ==============================
Setup, SS, func              +20.7 ps, ``meta_rsp_data[34]``  +2.5 ps, ``u_agent.marker_seen[4]``
                             into ``u_agent.entry_fields``   to ``u_reg_file.rf_rdata[0]``
Hold, FF, func and shift     +6.0 ps, a scan input in        +6.0 ps, a scan input in
                             ``u_agent``                     ``u_bus_south``
Slew, SS, worst pin          0.279 ns, ``meta_req_addr[31]``  0.260 ns, ``meta_req_addr[29]``
Port register skew, SS       10.7 ps                         16.1 ps
Static drop, VSS and VDD     1.56%, 1.45%                    1.56%, 1.45%
``power_mw``                 364.02                          364.14
``synth_cells``              13,690                          13,690
Cell area                    4,412.2 um2                     4,596.1 um2
Routing rules, DRC, LVS      pass                            pass
===========================  ==============================  ==============================

The ``levels`` item passed with the slice's run. The top's mutant draw
catches 29 of 30 and 19 of 20 control mutants (survivors 8 and 94, as
before), and its bench reports 22.0 s of simulation for the twelve runs
together (``rtl_simulation_s``, limit 40 s, read beside the other jobs).
``runs/signoff.csv`` holds the top's figures of this run (``--record``);
its slice rows are those of ``signoff_r14``, which this slice's run
equals.

4 Flat timing
=============

``scripts/flat_timing.py`` read both sign-off runs' netlists and
parasitics (four threads, 05:15 to 05:44)::

  flat_timing: func slow setup_wns 2.5
  flat_timing: func slow hold_wns 21.3
  flat_timing: func fast hold_wns 0.9
  flat_timing: shift slow hold_wns 16.0
  flat_timing: shift fast hold_wns 0.9
  flat_timing: PASS

================================  ==================  ==================
Figure                            signoff_r14         signoff_r15
================================  ==================  ==================
Setup, func, SS                   +5.7 ps             +2.5 ps
Hold, FF, func and shift          -2.4 ps             +0.9 ps
Hold TNS, FF                      -8.4 ps             0
Insertion, SS                     505.3 to 570.9 ps   497.8 to 563.5 ps
Arrival spread, SS and FF         65.6, 58.6 ps       65.6, 63.1 ps
Taps, SS                          305.5 to 312.9 ps   298.1 to 305.5 ps
Tap spread, SS                    7.4 ps              7.4 ps
Least chain hop hold, FF          121.7 ps            121.7 ps
================================  ==================  ==================

The worst hold at FF is now a path from a slice into the top
(``slice_to_top_hold`` +0.9 ps); no input path of the top is among the
worst. ``make flat-timing`` ran again after the top's sign-off run, on the
same outputs (eight threads, 05:59 to 06:23), and printed the same lines.

The specification, section 12.8, also asks that the top's registers'
latency and the tap arrival plus the slice's latency differ by at most
10 ps. ``scripts/flat_timing.py`` does not measure that. On this build the
early arrivals at FF average 334.5 ps at the top's 4,703 registers and
320.5 ps at the slices' 114,128 registers, 14.0 ps apart; at SS they
average 455.8 and 454.5 ps, 1.3 ps apart (the flat timing script's set-up
in ``sta``, one session a corner, func mode). The tree is balanced at SS,
where the bound holds; at FF the gap is 14.0 ps, over the 10 ps, if the
bound is read at every corner. This is the gap that the change of
``runs/flat_hold_ports.rst`` covers for hold.

5 Own checks and views
======================

``make own-checks-layout`` passed every check: the slice's floorplan and
scan check (routed utilization 60.6%), the shares at each stage (hold
cells 3.96% of the slice's and 9.72% of the top's routed cell area, SLVT
3.27% and 2.26% of cells), the scan function proof at both levels, the
scan shift simulations of the slice (16 chains, 14,244 flops, 955 cycles)
and of the flat top (16 chains, 118,741 flops, 7,492 cycles, shift
3,764 s), and the four-state check at both levels. ``make views`` wrote 64
files of both levels with their manifest.

The top's hold cells rose from 5.94% of its cell area in ``signoff_r14``
to 9.72% (446.8 of 4,596.1 um2), against the limit under 10%, as the
inputs' hold is now repaired 15 ps early. The change leaves little room
there.

6 What was not run
==================

``make signoff`` was not run as one command, and the top was built in the
build folder of ``runs/top_route_short.rst``, where the slice was built
from an empty build folder. The top's third repair round and its fix round
were run by hand (``make top-eco-round TOP_ECO_TAG=eco_r3``, ``make
top-eco-fix``, ``make top-eco-finish``, ``make top-final``) on round 2's
database after ``make top-done`` had ended with two rounds; they are the
steps that ``TOP_ECO_ROUNDS = 3`` gives. The slice was not signed off
again in this session. This build is not release 1.0.
