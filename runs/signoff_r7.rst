================================================================================
Seventh build of both levels by make signoff (signoff_r7)
================================================================================

``make signoff FLOW_CORES=12 SIGNOFF_FLAGS=--record`` was started at 02:45
in a clean clone of main at dd7b92e, with an empty build folder, as the
release run. Nothing was pulled into the clone during the run. The flow is
that of ``signoff_r6``, whose top took three commits mid-way; the slice's
figures below equal ``signoff_r6``'s, and the top's differ.

The run does not become release 1.0: against the closure figures of
``signoff_r6`` the top regressed on slew at FF (4 pins over the limit,
none before) and flat hold at FF (-18.9 against -16.9 ps), and the
release asks for a fix and a new run rather than a release on older
figures (see section 6).

1 Slice
=======

Synthesis at 02:44, the tree stage at 03:06, global route at 03:19,
detailed routing at 04:00, the routed ECO stage at 04:20 and GDS at 04:26;
views at 04:30 (1 h 45 min from the empty folder at twelve threads). The
slice's sign-off run, beside the top's flow, ended::

  SIGNOFF PASS flc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with the figures of ``signoff_r6``: setup +2.645 ps, hold +2.285 ps, cell
area 10,698 um2, power 39.607 mW, 55,069 cells, 100% beat rate.

2 Top
=====

Floorplan at 04:31, placement at 04:47, the tree stage at 05:00 (bands at
539.0, 547.9 and 546.2 ps against 539.2 ps, as in ``signoff_r6``), global
route at 05:06 with 378 overflowing edges (M5 243, M6 65, M7 70; 200 in
``signoff_r6``), detailed routing at 05:21 with 0 violations, the two
routed ECO rounds at 05:47 and 05:58 and GDS at 06:04 (1 h 34 min).

=====================================  ===========  ===========
Routed ECO                             setup, ps    hold, ps
=====================================  ===========  ===========
round 1, before repair                 -79.77       -18.03
round 1, session after repair          -24.59       +6.01
round 2, before repair (routed)        -71.77       -0.70
round 2, session after repair          -20.97       +6.01
sign-off (SS setup, FF hold)           -25.11       +0.07
=====================================  ===========  ===========

Round 1 found 502 slew misses at its 30% margin, inserted 525 buffers in
432 nets and 102 hold buffers, and routed 2,994 nets; its detailed route
stopped once on DRT-1231 at ``u_agent.buffer[0][300]/SI``, removed that
net's wires, routed again and ended at 232 violations after its last
pass. Round 2 found 91 slew misses, inserted 72 buffers in 85 nets and
34 hold buffers, routed 581 nets, and its route ended at 0 violations.

The top's sign-off run (06:05 to 06:57) ended::

  SIGNOFF FAIL flc_top (not signed off): 25 passed; failed: routing, electrical; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record
  fail slew/func/FF: 4 pins over; worst _18237_/A2 0.3229 ns (at most 0.32), _18095_/A2 0.3227 ns (at most 0.32)
  fail slew/shift/FF: 4 pins over; worst _18237_/A2 0.3229 ns (at most 0.32), _18095_/A2 0.3227 ns (at most 0.32)
  fail setup/func/SS: -0.02511 ns (at least 0), meta_rsp_tag[0] to _19581__split3/ENA; 47 of 15883 endpoints miss, by 0.4863 ns in all
  fail pending/*: nothing fails under the pending row flc_top:routing: remove the row

The routing check passes (no marker at the H-tree's wire this time), so
its row was removed. With the rows renewed (routing removed, electrical
added, slack restated), ``signoff run signoff/flc_top.toml --only
electrical,slack,routing`` on the same build, from a clone of main, ended
``SIGNOFF PARTIAL flc_top (not signed off): 1 passed; open: slack,
electrical``. Hold passes at every corner (+0.068 ps). The four
slew pins are loads of one net, ``net30310``, driven by ``wire30315``, a
BUFx24 that round 1 inserted, with 41 OA211 loads in the agent; SS reads
0.312 ns on the same pin. Round 2 judged the nets it changed on placement
estimates and left this one. LVS, DRC (632 of 3,157 windows), the static
drop (1.469% VSS at ``u_slice0``, 1.366% VDD), crossings, clocks, levels,
the RTL and netlist comparisons, gate-level runs, bench, coverage, mutants
and power (344.76 mW) pass. Cell area 4,725.7 um2.

================================  ======================  ======================
Figure                            signoff_r6              signoff_r7
================================  ======================  ======================
Top setup, func, SS               -24.7 ps, 51 endpoints  -25.1 ps, 47 endpoints
Top setup TNS                     -0.645 ns               -0.486 ns
Top hold, FF                      -1.7 ps                 +0.07 ps
Top slew misses                   0                       4 at FF (0.3229 ns)
Routing markers                   1 (M6 at H-tree wire)   0
Global route overflow             200                     378
Static drop VSS / VDD             1.47% / 1.37%           1.469% / 1.366%
================================  ======================  ======================

3 Own checks
============

The own checks were run by hand on this build beside the top's sign-off
run, with the Makefile's commands (``own-checks-layout``, the top's scan
shift in a folder of its own), so that they finished within the session;
``make signoff`` goes on to run them again one after the other once the
top's sign-off run ends, and that repeat was still running when the
session's work was committed.

==========================================  =======================================
Check                                       Result
==========================================  =======================================
Slice floorplan and scan check              pass
Slice utilization at synthesis              52.4% (plan 52 +/- 1), pass
Slice hold cells, SLVT share (routed)       3.64%, 3.96%, pass
Top hold cells, SLVT share (routed)         7.00%, 2.92%, pass
Scan function proof, slice and top          PROOF HOLDS at both levels
Slice scan shift                            pass, 16 chains, 14,235 flops, 954 cycles
Four-state check, slice and top             pass (11 and 10 control outputs)
Top scan shift (flat, all eight slices)     pass, 16 chains, 118,667 flops, 7,484 cycles
==========================================  =======================================

The top's flat scan shift (``scripts/scan_shift_sim.py`` on both final
netlists) compiled in 61 s and shifted in 2,931 s::

  SCAN SHIFT PASS: flc_top, 16 chains, 118667 flops, 7484 cycles

4 Flat timing
=============

``scripts/flat_timing.py`` (both modes, 4 threads, 28 min), by hand on the
two sign-off folders once the top's netlist and parasitics were written:

================================  ======================  ======================
Figure                            SS                      FF
================================  ======================  ======================
Setup WNS (TNS), func             -19.5 ps (-47.7)        +139.7 ps
Hold WNS (TNS), func              -10.6 ps (-123.9)       -18.9 ps (-2,837.5)
Setup, shift                      +2,858.1 ps             +4,023.1 ps
Hold, shift                       -10.6 ps                -18.9 ps
Insertion, any clock pin          529.9 to 651.9 ps       360.6 to 448.8 ps
Arrival spread                    122.0 ps                88.3 ps
Taps                              345.2 to 356.9 ps       spread 11.2 ps
Chain hops, least slack           pass                    114.2 ps (hold)
================================  ======================  ======================

The script ends ``flat_timing: FAIL`` on setup and hold, insertion and
spread; the tap spread (11.7 ps at SS) passes. The hold misses are
input-port paths captured at the top's late registers
(``runs/top_clock_rc_r1.rst``, section 4).

5 Views
=======

``make views FLOW_CORES=4`` on this build wrote 64 files for both levels
in 15 min 25 s (``views_manifest: 64 files of flc_slice, flc_top``); the
manifest names commit dd7b92e with a clean tree and each input's
checksum.

6 Why this is not release 1.0, and what follows
===============================================

Closed in this run against ``signoff_r6``: the routing marker, the top's
hold, and a little of the flat setup, insertion and spread. Regressed:
slew at FF on four pins and flat hold at FF. Setup at the top is within
0.4 ps of ``signoff_r6`` on fewer endpoints. Since the top of
``signoff_r6`` was built from commits pulled in mid-way, the difference
between the two builds is not attributed to one change.

A third routed ECO round (``make top-eco-round TOP_ECO_TAG=eco_r3`` and
``make top-eco-finish``, six threads) was run in a scratch clone on a copy
of this build, and ``signoff run signoff/flc_top.toml --only
electrical,slack`` on its result. The round read -25.16 ps before repair,
found 29 slew misses at its 30% margin, inserted 3 buffers in 29 nets and
routed to 0 violations, but sign-off read the same four slew pins
(0.3229 ns at ``_18237_/A2``) and setup at -31.5 ps on 42 endpoints. The
round's slew repair does not act on ``net30310``, and more rounds are not
the fix; the net needs its 41 loads split before routing, or a buffer
placed on it by a scripted edit. The flow was not changed for it.
