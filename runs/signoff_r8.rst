================================================================================
Sign-off run 8 (signoff_r8)
================================================================================

``make signoff FLOW_CORES=12 SIGNOFF_FLAGS=--record`` from an empty build
folder in a clean clone of main at 11d1fb7, with nothing pulled in, meant
as the release run. Beside the top's sign-off run, the own checks
(``own-checks-layout``'s commands, the top's scan shift in a folder of its
own), ``scripts/flat_timing.py`` (4 threads) and ``make views
FLOW_CORES=4`` were run by hand on the same build, as in ``signoff_r7``.
Against ``signoff_r7`` this build carries the top's tree-stage changes of
``runs/top_clock_rc_r1.rst``, the design-wide 0.32 ns transition limit in
the top's SDC and the routed ECO's load split (``runs/top_slew_r1.rst``).

1 Slice
=======

The slice's build and sign-off equal ``signoff_r7``'s (cell area 10,698.4
um2, the same wire length)::

  SIGNOFF PASS flc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

2 Top
=====

Floorplan at 10:42, global placement at 10:57, the tree stage at 11:25,
global route at 11:31 with 64 overflowing edges, all on M6 (378 in
``signoff_r7``), detailed routing at 11:48, the two routed ECO rounds at
12:13 and 12:24 and the final report at 12:30 (about 1 h 50 min).

The placement repair found 521 slew misses and inserted 1,164 buffers in
519 nets (510 and 1,145 in 506 in ``signoff_r7``). The tree stage put the
taps at 377.4 to 384.5 ps and the top's registers at 590.7 to 627.5 ps on
its layer-figure estimate, and read setup -7.98 ps and hold -7.81 ps
after its repair at a 40 ps margin.

=====================================  ===========  ===========
Routed ECO                             setup, ps    hold, ps
=====================================  ===========  ===========
round 1, before repair                 -23.62       -6.65
round 1, session after repair          -10.40       +6.01
round 2, before repair (routed)        -65.46       -2.00
round 2, session after repair          -10.66       +6.02
sign-off (SS setup, FF hold)           -26.62       +5.51
=====================================  ===========  ===========

Round 1 found 464 slew misses at its 30% margin, inserted 499 buffers in
412 nets and 302 hold buffers, split two nets (34 loads at 309.6 ps and 36
at 312.3 ps), and routed 2,724 nets; its detailed route stopped once on
DRT-1231 and ended at 171 violations. Round 2 found 65 slew misses,
inserted 78 buffers in 63 nets and 31 hold buffers, split one net
(``net32584``, 41 loads at 315.9 ps), routed 714 nets and ended at 0
violations.

The top's sign-off run (about 12:31 to 13:25) ended::

  SIGNOFF FAIL flc_top (not signed off): 25 passed; failed: routing, electrical; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record
  fail pending/*: nothing fails under the pending row flc_top:electrical: remove the row
  fail setup/func/SS: -0.026624 ns (at least 0), u_agent.entry_state[0][3]$_SDFFCE_PP0P_/QN to u_agent.up_flit[0][4]$_SDFF_PN0_/D; 63 of 15872 endpoints miss, by 0.7392 ns in all
  fail rules/Metal_Spacing/M7: 1 in .../routing/violations.txt: htree_top_south_0_out and net31644 at 210.880 100.464 um

The slew check passes, with the slice pins now under the limit too, so
the electrical row was removed. With the rows renewed (electrical removed,
routing added, slack restated), ``signoff run signoff/flc_top.toml --only
electrical,slack,routing`` on the same build, from a clone of main, ended
``SIGNOFF PARTIAL flc_top (not signed off): 1 passed; open: routing,
slack``. The worst setup path runs inside the
agent through a 41-load decode net: three BUFx24 wire buffers, then the
split buffer ``eco_split_132665`` of round 2 (74 ps into 21 loads). The
split took the net's slew under the limit and added a stage that the
round's setup repair, which sizes and swaps pins only, cannot take out.
The M7 marker lies between the south band's feed and ``net31644``, an 89
um run in the spine from a repair buffer to a bus station input; the
detailed router had ended at 0 violations. LVS, DRC, the static drop
(1.755% against 1.8%), crossings, clocks, levels, the RTL and netlist
comparisons, gate-level runs, bench, coverage, mutants and power (345.2
mW) pass. Cell area 4,821.1 um2.

================================  ======================  ======================
Figure                            signoff_r7              signoff_r8
================================  ======================  ======================
Top setup, func, SS               -25.1 ps, 47 endpoints  -26.6 ps, 63 endpoints
Top setup TNS                     -0.486 ns               -0.739 ns
Top hold, FF                      +0.07 ps                +5.5 ps
Top slew misses                   4 at FF (0.3229 ns)     0
Routing markers                   0                       1 (M7 at a band feed)
Global route overflow             378                     64
Static drop                       1.469%                  1.755%
Hold cells, top                   7.00%                   8.00%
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
Top hold cells, SLVT share (routed)         8.00%, 3.61%, pass
Scan function proof, slice and top          PROOF HOLDS at both levels
Slice scan shift                            pass, 16 chains, 14,235 flops, 954 cycles
Four-state check, slice and top             pass (11 and 10 control outputs)
Top scan shift (flat, all eight slices)     pass, 16 chains, 118,667 flops, 7,484 cycles
==========================================  =======================================

The top's flat scan shift compiled in 54 s and shifted in 3,326 s::

  SCAN SHIFT PASS: flc_top, 16 chains, 118667 flops, 7484 cycles

``make signoff`` goes on to run the own checks again one after the
other once the top's sign-off run ends; that repeat was still running
when this record was written.

4 Flat timing
=============

``scripts/flat_timing.py`` (both modes, 4 threads) on the two sign-off
folders; it ends ``flat_timing: FAIL`` on setup and hold, insertion and
spread:

================================  ======================  ======================
Figure                            SS                      FF
================================  ======================  ======================
Setup WNS (TNS), func             -26.6 ps (-95.2)        +146.6 ps
Hold WNS (TNS), func              -10.8 ps (-46.4)        -18.6 ps (-459.9)
Setup, shift                      +3,025.4 ps             +4,487.4 ps
Hold, shift                       -10.8 ps                -18.6 ps
Insertion, any clock pin          530.0 to 639.3 ps       360.5 to 437.9 ps
Arrival spread                    109.3 ps                77.3 ps
Taps                              345.3 to 362.7 ps       248.0 to 265.0 ps
Tap spread                        17.4 ps                 17.0 ps
Chain hops, least slack           pass                    112.3 ps (hold)
================================  ======================  ======================

Against ``signoff_r7`` the latest pin came 12.6 ps earlier and the spread
fell by 12.7 ps, with the top's registers nearer the slices; hold TNS at
FF fell from -2,837.5 to -459.9 ps. The four west taps (0 to 3) arrive
at 362.6 ps, taps 4 and 5 at 353 ps and taps 6 and 7 at 345 ps, so the
tap spread rose from 11.7 to 17.4 ps and still passes.

5 Views
=======

``make views FLOW_CORES=4`` wrote 64 files for both levels in 15 min 51 s
(``views_manifest: 64 files of flc_slice, flc_top``).

6 Why this is not release 1.0
=============================

Closed against ``signoff_r7``: the top's slew (and the slice pins that no
check had read), hold margin, global route overflow, and part of the flat
insertion, spread and hold. Regressed: setup at the top by 1.5 ps on more
endpoints, through a net that the ECO's new load split buffered, and one
routing marker at the south band's feed. So the run is not released.
The fixes that follow from it: a buffer tree for the agent's high-fanout
decode nets before routing, in place of a split after it, and keeping
signal runs off M7 beside the band feeds in the spine.
