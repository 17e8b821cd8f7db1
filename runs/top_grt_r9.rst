================================================================================
Straight guides for the H-tree tap nets (top_grt_r9)
================================================================================

In ``signoff_r3`` each west tap net reached its slice's clock pin by an M7
run 5 um east of the pin's column and M6 jogs back over the slice, and each
east tap by one M6 step over the slice. Detailed routing turned the jogs
into 12 M6 shorts against the slices, and the LVS trace found VDD and VSS
shorted to four tap nets through them.

1 Cause
=======

Global routes of the top were repeated in scratch sessions on the tree
stage of ``signoff_r3`` at 4 threads. Over a slice the top has no
horizontal resource, since the slice's obstruction fills M6 and M8 has no
capacity. M7 is not short there: every M7 column over the slices, the pin
columns included (gcell columns 169 and 542), keeps 3 free tracks, and the
power via pads take M7 only at the M9 strap columns. The tap buffer's pin
lies one gcell west of the slice pin's gcell in both columns, so each tap
needs one horizontal step, which is legal only in the channel.

The router's first pass routes all eight taps straight. With the taps
moved into the pin column and no overflow passes, each is one M7 run to
the pin's gcell. The 30 overflow passes then rip the tap nets up with the
congested nets and route them again with M6 jogs over the slices, with the
taps aligned or not. Why those passes take up the tap nets was not found.

2 Fix
=====

``flow/flc_top/tap_access.tcl``, called by the global route wrapper in
``pre_route.tcl`` after the main route, replaces the stored guides of the
eight tap nets with a via stack at the buffer pin, one M6 gcell step in the
channel, one M7 box up the pin's column and M6 in the pin's gcell alone.
The flow's guide file and ``5_1_grt.odb`` keep the new guides, which the
detailed router reads.

============================================  =====================  ========
Global route on the tree stage                Tap nets with M6 over  Overflow
                                              a slice off the pin
============================================  =====================  ========
``signoff_r3`` (and a repeat of it)           8 of 8                 316
taps aligned to the pin column                8 of 8                 316
guides replaced (built)                       0 of 8                 316
``signoff_r4`` tree stage with the fix        0 of 8                 642
============================================  =====================  ========

The router's own count still includes the tap jogs (44 of the M6 edges),
since the guides are replaced after it. In ``signoff_r4`` the route ended
with 642 overflowing edges, 514 of them vertical M5 in the spine against 211
in ``signoff_r3``, after the top's slews were repaired 10% under the limit
at placement. The congestion report lists only the tap edges, so the M5
edges were not placed, and detailed routing was started with them.

3 Not checked
=============

Detailed routing, DRC and LVS of the new guides are judged in
``signoff_r4``, as is the triple-width rule on the tap nets where they
land on the slices' thin M6 pins. Timing after global route still reads
the router's own jogged tap routes.
