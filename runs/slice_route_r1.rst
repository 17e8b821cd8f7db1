================================================================================
Slice routing, fill and GDS (slice_route_r1)
================================================================================

The slice of ``slice_grt_r4`` was routed in detail, filled and streamed with
the flow's stages (``do-5_2_route`` to ``do-gds``, 8 threads). The views for
the top were written from ``6_final.odb``, one openroad session a corner
(``make slice-views SLICE_VIEW_STAGE=6_final``).

1 Detailed routing
==================

::

  [INFO DRT-0199]   Number of violations = 32781.   (iteration 0)
  [INFO DRT-0199]   Number of violations = 6601.    (iteration 1)
  [INFO DRT-0199]   Number of violations = 0.
  Elapsed time: 40:13.91[h:]min:sec. ... Peak memory: 28598076KB.

The repair after global routing spent 909 s on 74 setup endpoints, most on
chain inputs whose first register the global-route clock wires had moved
early (``up_in_flit[75] -> u_up.entry[315]``, -55.4 ps throughout), and left
the slice at -6.4 ps.

2 Result
========

The flow's final report (``6_finish.rpt``) and the slice's own scripts read
the following.

======================================  ======================================
Figure                                  slice_route_r1
======================================  ======================================
Detailed route violations               0
Setup WNS, TNS at SS                    -17.9 ps, -245.9 ps
Worst hold path                         ``up_in_flit[76] -> u_up.entry[316]``
Clock skew (setup, flow report)         232.6 ps (117 to 320 ps latency)
Mean register arrival, SS / TT / FF     281.7 / 210.3 / 170.9 ps (14,257 pins)
Design area                             19,845 um2, 65.0% of the core
Hold cells (``holdN``)                  20,636, 1,504.5 um2, 12.4% of cell area
SLVT share of cells                     3.9%
======================================  ======================================

3 What failed
=============

The slice's sign-off run on this database found 20 nets with loads and no
driver, constant inputs whose tie cells the row removal of
``slice_grt_r4`` had taken with the tap cells (the floorplan places tie
cells next to their loads, and some stood in the removed rows)::

  2_1_floorplan undriven 0
  2_floorplan   undriven 264
  3_place       undriven 20

``flow/flc_slice/channels.tcl`` now removes tap and end cells only. The
routed database of this run was patched by ``flow/scripts/eco_ties.tcl``
(a tie cell for each undriven net, incremental global and detailed route),
see ``runs/slice_eco_ties.rst``.

The hold-cell share is over the 10% limit, and the clock skew inside the
slice alone is over the 100 ps limit for the flat block.
