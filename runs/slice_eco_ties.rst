================================================================================
Tie cells restored on the routed slice (slice_eco_ties)
================================================================================

The slice's first sign-off run on ``slice_route_r1`` found 20 nets with loads
and no driver::

  fail undriven: 20 undriven nets and pins ... _4187_.A1, _4189_.A1, _4191_.A1,
  _4193_.A1, u_compress.u_range.a_max[37]$_DFFE_PP_.D and 15 more
  fail registers: 48 of 14235 registers' next states differ from the synthesised netlist
  fail final/test=workload: ... BENCH FAIL slice 1 evict_out beat 0 addr 0010412 size 16,
  expected addr 0010412 size 15

The floorplan places a tie cell beside each constant input
(``2_1_floorplan.odb``). The row removal beside the west SRAMs
(``flow/flc_slice/channels.tcl``) destroyed every placed cell in the removed
rows, tie cells among them. Counting undriven nets in the stage databases::

  2_1_floorplan undriven 0
  2_floorplan   undriven 264
  3_place       undriven 20

The row removal now takes tap and end cells only, so a clean build has no
undriven net. The routed database of this session was patched by
``make slice-eco-ties``, which runs ``flow/scripts/eco_ties.tcl`` on
``5_2_route.odb`` and then the fill, final report and GDS again. The script
finds each net with loads and no driver, reads the tie cell that drove it in
``2_1_floorplan.odb``, places the same tie at the centre of its loads (every
other cell locked), removes the net's wires and routes it again
incrementally::

  [INFO FLW-0960] eco_ties: 20 undriven nets
  [INFO FLW-0961] eco_ties: eco_tie_0 (TIEHIx1_ASAP7_75t_L) drives net279: u_meta/_05769_/A, ...
  [INFO FLW-0961] eco_ties: eco_tie_1 (TIELOx1_ASAP7_75t_L) drives net143: u_compress.u_range/a_max\[37\]$_DFFE_PP_/D

A first version tied every net low. A check of the floorplan database then
showed that ``net279`` had been driven by a ``TIEHIx1_ASAP7_75t_L``, so that
version was discarded before its database was used, and the script now takes
the level from the floorplan database and stops when it finds none.

The first detailed route of the patch found 28 violations in its first pass
and none after its second (20 minutes, 4 threads, 26 GB).
