================================================================================
H-tree nets alone on M6 and M7 at global route (top_grt_r7)
================================================================================

With every clock net held to M6 to M8 (``top_grt_r5``), the H-tree went on
M6 and M7 as the plan draws it, but the leaf nets of the top's register
subtrees went there too, and global route overflowed on 531 more edges.
The router takes its clock nets from the timing graph, so the signal type
of a net does not change its layers.

``flow/flc_top/pre_route.tcl`` now stops clock propagation at the three
subtree roots (``htree_top_north``, ``_middle``, ``_south``) and at the
clk_reg port for the main global route only, with the clock layers at M6
to M8, and sets the sense back to positive right after it. The trial ran in
a scratch clone at 6 threads, on this build's synthesized top and the
slice views written from the slice's tree stage (``slice_cts_r5``), from
placement to global route.

Guide length by layer, from the global route's guides::

  htree_spine_0_out       M7 125 um
  htree_spine_1_out       M7 125 um
  htree_west_out          M6 107 um, M7 3 um
  htree_west_north_out    M7 186 um, M6 3 um
  htree_tap_0_out         M7 91 um, M6 11 um
  htree_feed_north_out    M6 109 um
  htree_top_north_0_out   M7 69 um
  htree_root_out          M6 40 um

Every subtree leaf net has guides on M1 to M4 only. Global route ended
with 1,424 overflowing edges, 1,184 of them on M7::

  M6             1065905         74747            7.01%             2 /  0 / 93
  M7             3368187        200532            5.95%             0 /  8 / 1184
  Total         11161177       1662439           14.89%             5 / 14 / 1424

against 1,077 in ``signoff_r1`` and 1,582 in ``top_grt_r5``. The placement
is not the one of those runs, so the difference is an estimate. The tree
stage put the taps at 329.4 to 330.9 ps and the top's registers at 575.4
to 671.4 ps, with setup -15.1 ps and hold -15.9 ps after repair at
placement parasitics.

The sense lines are written into the stage's SDC (``5_1_grt.sdc``) as
``set_sense -type clock -positive``, which leaves the clocks as they were.
The trial was not taken to detailed routing, and its timing at global route
was not read.
