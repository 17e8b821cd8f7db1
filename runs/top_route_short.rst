================================================================================
Top routing short at u_slice3 (top_route_short)
================================================================================

``make signoff`` from a clean checkout at 448814d failed the top's routing
item on one marker, a short on M6 between ``net23164`` and ``u_slice3`` at
(185.031, 43.920) um. The slice of that build is signed off. The top was
rebuilt here from an empty build folder at eight threads (slice identical
to ``signoff_r14``: SIGNOFF PASS flc_slice with 28 passed, setup +4.5 ps,
hold +1.6 ps, 42.143 mW) to find the cause. The repair is the clean-up
round of the top's ECO stage (commits c14833a and 3263819).

1 Cause
=======

``net23164`` joins a buffer below slice 3 to four agent registers. The
router takes it along M6 under the slice's south edge and up M7 at
x = 184.976 um, which is 0.136 um inside the slice's east edge (185.112 um).
M7 runs free over the slices, but the slice's abstract covers its whole
area with an M6 obstruction, so the M6 jog that leads the net out of the
slice starts inside that obstruction. The router left this one marker at
every stage, and each ECO round routed the net again because the route
stage's report named it, with the same result.

=====================  ==========================================
Stage                  Router's report
=====================  ==========================================
Route                  1 short, M6, (184.949-185.112, 38.784-38.816)
ECO round 1            1 short, M6, (184.949-185.112, 43.904-43.936)
ECO round 2            1 short, M6, (184.949-185.112, 43.904-43.936)
Fix round              1 short, M6, (184.949-185.112, 43.904-43.936)
=====================  ==========================================

The marker of the fix round is the one that sign-off reported. On round 1's
database no other signal net has M7 within 0.44 um of a slice's east or
west edge.

2 Repair
========

After the fix round, while the last round's router report lists any
marker, a round that repairs nothing routes again each signal net that the
report marks, for at most two rounds (``top-eco-clean``,
``TOP_CLEAN_ROUNDS``). During its detailed route, M7 is kept out of a
0.4 um strip inside each slice's east and west edges (``TOP_CLEAN_EDGE_GUARD``,
``ECO_BLOCK_EDGE_GUARD`` in ``flow/scripts/eco_route.tcl``). The keep-outs
are removed before the database is written. A round ends with a report of
its own, and ``top-done`` prints the markers left after the last round.

The clean-up round was run on a copy of round 1's database, with that
round's report. It routed ``net23164`` alone, with its M7 at x = 185.168,
185.232 and 185.36 um, outside the slice, and the router ended with 0
violations in 5 min 3 s::

  [INFO FLW-0996] eco_route: net23164 routed again for a route violation
  [INFO FLW-0989] eco_route: 16 keep-outs on M7 inside the blocks' east and west edges
  [INFO DRT-0199]   Number of violations = 0.

In the rebuild itself, ``top-done`` found the fix round's marker and ran one
clean-up round on the fix round's database, whose router also ended with 0
violations::

  top-done: 1 router markers in build/flc_top/reports/asap7/flc_top/base/5_2_route_fix_drc.rpt, clean-up round 1
  [INFO FLW-0996] eco_route: net23164 routed again for a route violation
  [INFO DRT-0199]   Number of violations = 0.

3 Sign-off
==========

The rebuild's ``make signoff`` then started the top's sign-off run on the
repaired top. When this record was written it had passed, among others::

  PASS  slack        30 of 30 items passed, 113 s
  PASS  electrical   13 of 13 items passed, 112 s
  PASS  bench        16 of 16 items passed, 465 s
  PASS  gatesim      24 of 24 items passed, 577 s
  PASS  routing      6 of 6 items passed, 684 s

The run had not finished, so DRC, LVS, clocks, IR, mutants, levels and the
verdict were not read, and the own checks, the views and flat timing of
this build were not run. The route stage itself still leaves the marker
for the clean-up round to mend, since the keep-outs are set only there.
