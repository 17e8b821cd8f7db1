================================================================================
Vertical overflow in the spine (top_grt_r12)
================================================================================

``signoff_r4``'s top global route ended with 642 overflowing edges, 514 of
them vertical on M5, and the congestion report listed only the tap nets'
edges. The top was built again in a scratch clone through global route
(4 threads), on slice views written from the slice's tree stage of
``signoff_r5`` (mean register arrival 239.1 ps at SS, against 216.7 ps
routed), so its tree is balanced some 20 ps later than a build on the
routed views; the routing demand is that of the flow.

1 Where
=======

The stored guides of ``5_1_grt.odb`` were counted per gcell (0.57 um) and
layer in a scratch session. The spine runs from x 185.112 to 220.752 um,
between the slice columns. Its M5 gcells carry 5 to 9 guides each across
the spine, and the gcell column at its east edge (x 219.95 to 220.52 um)
carries 10 along y 160 to 240 um and 340 to 520 um: 465 of the 503
overflowing M5 edges lie there. The nets in that column at y 200, 400 and
480 um are the scan links between the east slices (``slice_scan_in`` of
slices 6 and 5, 10 of 16 links a gcell) and one status bit. M7 in the
spine carries 0 to 6 guides a gcell and M3 5 to 10.

At the flow's adjustment of 0.25 an M5 gcell of 11 tracks counts 8, so
the spine's M5 is full across its width before the scan links, and the 30
passes moved no net off the edge column. Detailed routing of ``signoff_r4``
cleared all 514 M5 edges (3 violations left, all elsewhere).

2 Trial
=======

The same tree stage was routed in scratch sessions with only the M5
adjustment changed:

===========  ===========  ===========  ===========  ===========
M5 adjust    M5           M6           M7           Total
===========  ===========  ===========  ===========  ===========
0.25 (flow)  503          65           195          763
0.15         29           53           40           122
0.10         62           53           111          226
===========  ===========  ===========  ===========  ===========

The M6 edges are the tap nets' (their guides are replaced after the main
route). The flow takes 0.15 on M5 from ``signoff_r5`` on
(``flow/flc_top/pre_route.tcl``). The remaining M7 edges were not placed.
The scan links between the east slices still run along the spine's edge;
a slice pin plan that puts each slice's scan outputs beside the next
slice's scan inputs would take them off the spine, and has not been built.
