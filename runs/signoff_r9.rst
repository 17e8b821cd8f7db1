================================================================================
Sign-off run 9 (signoff_r9)
================================================================================

``make signoff FLOW_CORES=12 SIGNOFF_FLAGS=--record`` from an empty build
folder in a clean clone of main at 6932ca5, with nothing pulled in, meant
as the release run. Against ``signoff_r8`` this build carries the agent
fence with its clock gates and enable logic, the hold-cell shrink in the
ECO rounds, leaf drivers on distinct points, the ECO keep-outs off and the
slice views' input transition limit (``runs/top_agent_r1.rst``). Beside the
top's sign-off run, the own checks (``own-checks-layout``'s commands, the
top's scan shift in a folder of its own), ``scripts/flat_timing.py`` (4
threads) and ``make views FLOW_CORES=4`` were run by hand on the same
build, as in ``signoff_r8``. ``make signoff`` then began its own serial
repeat of the own checks, which was stopped, so its exit status was not
reached.

1 Slice
=======

Synthesis at 19:49, routing done at 21:13, GDS at 21:20 and views at 21:22
(1 h 34 min). The slice equals ``signoff_r8``'s (cell area 10,698.4 um2,
the same wire length and figures)::

  SIGNOFF PASS flc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +2.6 ps at SS (``up_out_credit`` to ``u_up.credits[0]``), hold +2.3
ps at FF, static drop 0.296% (VDD).

2 Top
=====

Floorplan at 21:25, global placement at 21:39, the tree stage at 21:55,
global route at 22:00 with 65 overflowing edges, detailed routing at
22:10, the two routed ECO rounds at 22:27 and 22:36 and the final report
at 22:41 (1 h 17 min). The flow's figures at every stage equal those of
the scratch build ``top_agent_r3b`` (``runs/top_agent_r1.rst``, section
9), which ran at twelve threads from the same inputs.

=====================================  ===========  ===========
Routed ECO                             setup, ps    hold, ps
=====================================  ===========  ===========
round 1, before repair                 -4.51        -5.63
round 2, before repair (routed)        -24.89       +0.45
round 2, session after repair          +11.52       +0.51
sign-off (SS setup, FF hold)           +9.77        +0.39
=====================================  ===========  ===========

Round 1 ended its detailed route at 123 violations on M2 to M5 and round
2 at 0. Round 2 left the hold of three ``evict_out_ready`` inputs as it
found them (FLW-0991: 24.3 to 25.1 ps of setup slack, no room for a hold
cell at its margin).

The top's sign-off run (22:41 to 23:30) ended::

  SIGNOFF FAIL flc_top (not signed off): 26 passed; failed: routing, slack; not applicable: lock, frozen, antenna, rebuilt, faults, record
  fail pending/*: nothing fails under the pending row flc_top:slack: remove the row
  fail pending/*: nothing fails under the pending row flc_top:routing: remove the row

Only the two pending rows fail: every slack item and every routing item
passes. Setup is +9.8 ps at SS (``evict_out_ready[6]`` into
``u_slice6``), hold +0.4 ps at FF (``evict_out_ready[1]`` into
``u_slice1``), and routing has 0 violations, opens and shorts. LVS, DRC,
the static drop (1.492% on VDD, 1.469% on VSS, against 1.8%), clocks
(port skew 10.6 ps at SS against 45.5 ps), slew, capacitance, crossings,
equivalence, the RTL comparison, gate-level runs, bench, coverage,
mutants and power (342.9 mW) pass. Cell area 4,573.3 um2, wire length
842,150 um.

With the two rows removed, as the run asks, ``signoff run -j 8
signoff/flc_top.toml`` ran again on the same build from the release clone
and ended ``SIGNOFF PASS flc_top: 29 passed`` (section 6).

================================  ======================  ======================
Figure                            signoff_r8              signoff_r9
================================  ======================  ======================
Top setup, func, SS               -26.6 ps, 63 endpoints  +9.8 ps
Top hold, FF                      +5.5 ps                 +0.4 ps
Routing markers                   1 (M7 at a band feed)   0
Global route overflow             64                      65
Static drop                       1.755%                  1.492%
Cell area                         4,821.1 um2             4,573.3 um2
Hold cells, top                   8.00%                   10.31%
Power                             345.2 mW                342.9 mW
================================  ======================  ======================

3 Own checks
============

Run by hand on this build beside the top's sign-off run, with the
Makefile's commands:

==========================================  =======================================
Check                                       Result
==========================================  =======================================
Slice floorplan and scan check              pass
Slice utilization at synthesis              52.4% (plan 52 +/- 1), pass
Slice hold cells, SLVT share (routed)       3.64%, 3.96%, pass
Top hold cells (routed)                     10.31% (4,870 cells, 471.6 um2), FAIL
Top SLVT share (routed)                     2.17%, pass
Scan function proof, slice and top          PROOF HOLDS at both levels
Slice scan shift                            pass, 16 chains, 14,235 flops, 954 cycles
Four-state check, slice and top             pass (11 and 10 control outputs)
Top scan shift (flat, all eight slices)     pass, 16 chains, 118,667 flops, 7,484 cycles
==========================================  =======================================

The top's hold cells failed their limit (under 10% of cell area)::

  FAIL  flc_top    final      hold buffers       10.31% of cell area (4870 cells, 471.6 of 4573.3 um2), limit under 10%

Against ``signoff_r8`` the hold cells grew from 385.7 to 471.6 um2 and
the cell area shrank from 4,821.1 to 4,573.3 um2. Read the same way,
the database before the ECO holds 454.9 um2 (10.10%), so the cells come
from the tree stage's repair. The scratch top of
``runs/top_tap_estimate_r1.rst`` holds 385.7 um2 of them (8.70%) at the
same point.

4 Flat timing
=============

``scripts/flat_timing.py`` on the two sign-off runs' netlists and SPEF
files (6 to 7 minutes a mode and corner at four threads):

==============================  ====================  ====================
Figure                          signoff_r8            signoff_r9
==============================  ====================  ====================
func setup, SS                  -26.6 ps              -2.1 ps (TNS -9.8)
func hold, SS                   -10.8 ps              -11.5 ps (TNS -45.3)
func hold, FF                   -18.6 ps              -19.4 ps (TNS -127.0)
shift setup                     met                   met
Insertion, SS                   530.0 to 639.3 ps     534.3 to 627.0 ps
Arrival spread, SS              109.3 ps              92.7 ps
Taps, SS                        345.3 to 362.7 ps     349.6 to 366.9 ps
Tap spread, SS                  17.4 ps               17.4 ps
Chain hops, least hold (FF)     112.3 ps              112.3 ps
==============================  ====================  ====================

The latest pin is now inside a slice (``u_slice3``'s unpacker,
``held[398]``, 260.1 ps after tap 3) rather than at the top's registers,
and the spread is under its 100 ps limit. The setup misses are the
enables of clock gate copies in ``u_slice6`` and ``u_slice7`` (-2.05 ps),
whose taps arrive earliest. The hold misses are the
``evict_out_valid`` registers of the west slices (-11.48 ps in
``u_slice1``), fed from the ``evict_out_ready`` inputs, whose 0 ps minimum
delay counts from the flat block's mean arrival while the west taps stand
10 to 17 ps after the others. Both follow from the tap spread and from the
top's registers standing after the slices' mean, which the H-tree changes
of ``runs/top_tap_estimate_r1.rst`` address.

5 Views
=======

``make views FLOW_CORES=4`` on this build wrote 64 files of both levels
with their manifest (``build/views/MANIFEST.txt``).

6 Top sign-off with the stale rows removed
==========================================

In the release clone, ``signoff/pending`` lost its rows ``flc_top:slack``
and ``flc_top:routing`` (the rest unchanged), and ``signoff run -j 8
signoff/flc_top.toml --out build/signoff/flc_top_rerun`` ran on the same
build (23:39 to 00:55, beside other runs, so DRC took 4,079 s and the
clock checks 2,701 s). It ended::

  SIGNOFF PASS flc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

with the same figures as the release run (setup +9.769 ps, hold +0.386
ps, cell area 4,573.3 um2). ``record`` counts among the 29 here, since the
run had no ``--record``. Both levels of ``signoff_r9``
therefore pass the sign-off command. The block is not signed off, since
the flat insertion delay, flat timing and the top's hold-cell share miss
their targets (sections 3 and 4).
