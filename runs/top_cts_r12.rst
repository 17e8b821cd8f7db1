================================================================================
Middle band of the top's registers fed from the north split (top_cts_r12)
================================================================================

The top's registers hang from three band roots, each fed from a tap: the
north band from tap 0 at the north split channel, the south band from tap
3 at the south split, and the middle band from tap 6 at the south split.
Delay pads only add delay, so a band whose own path is later than the
target (mean tap plus the slice's mean latency) stays late. In
``signoff_r4`` the middle band's mean was 562.3 ps against a target of
534.1 ps, north 541.1 ps and south 546.1 ps.

1 Cause
=======

The middle band's root stands at y 411.9 um, 217.6 um from its feed at the
south split (y 194.3 um). The feed climbs the spine in runs of at most
130 um, so the middle band had two runs and four cells from its tap, where
the north band (129.6 um) and the south band (93.6 um) have one run and
three cells. The extra BUFx16f stage is the difference.

2 Fix
=====

The middle band is fed from tap 5 at the north split (y 565.9 um), 153 um
from its root, and a feed climbs in runs of at most 160 um
(``flow/scripts/htree.tcl``), so every band has one run and three cells.
The tree stage was built in a scratch clone (4 threads) on slice views
written from the slice's tree stage of ``signoff_r5`` (target 556.6 ps):

==================  ===========================  ===========================
Band                tap 6, two runs              tap 5, one run
==================  ===========================  ===========================
North               559.3 ps (1 pad)             559.3 ps (1 pad)
Middle              562.5 ps (0 pads)            555.2 ps (1 pad)
South               566.2 ps (1 pad)             566.2 ps (1 pad)
Middle, early, FF   308.9 ps                     303.2 ps
==================  ===========================  ===========================

Without its pad the middle band now lies about 7 ps under the target
where it lay 6 ps over it, so its own path is some 14 ps shorter and it can
be balanced like the other two. The early means of the three bands lie
within 2.3 ps. The routed figures come with ``signoff_r5``.
