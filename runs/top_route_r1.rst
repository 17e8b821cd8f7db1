================================================================================
Top floorplan, trees and global route (top_cts_r2 to top_cts_r11)
================================================================================

Global route of the top failed in ``top_grt_r1`` (``runs/top_cts_r1.rst``).
Seven further runs of the top, from its floorplan or its tree, found four
causes and fixed them. All ran in ``build/flc_top`` on the views of
the routed slice of ``slice_route_r1`` (mean register arrival 281.7 ps at
SS, 170.9 ps at FF), 6 threads, with the figures below from the stage logs
at SS with placement parasitics.

1 Tree balance at FF
====================

In ``top_cts_r1`` the band roots of the register subtree were fed from the
spine's centre. The taps' long M6 and M7 wires do not speed up with the
cells, so at FF the slices were clocked 39 ps after the top's registers
(taps 248.5 ps plus 170.9 ps against a register mean of 380.4 ps), and
every L2 input into a slice needed hold buffers there. Each band root is
now fed from a tap net through a feed buffer in the split channel
(``flow/scripts/htree.tcl``). Within a band the registers behind clock
gates came up to 100 ps after the others. ``flow/scripts/top_post_cts.tcl``
now delays each band's root until nine tenths of its leaf nets reach the
target, then delays each early leaf on its own.

==========  ==========================================  =================
Run         Change                                      Result
==========  ==========================================  =================
top_cts_r2  tap-fed roots, leaf delays of 12 ps a pad   2,088 leaf pads,
            chasing the latest leaf                     south band at
                                                        733.9 ps against
                                                        614.4, stopped
top_cts_r3  root to the ninth decile, leaf pads of      98 leaf pads,
            20 ps, at most four a leaf                  registers 587.3
                                                        to 655.8 ps,
                                                        11,822 hold
                                                        buffers
==========  ==========================================  =================

The early arrivals still differ at FF (373.8 ps for the taps plus the
slice against an early register mean of 328.0 ps), since the subtree's
pads are cells. The check is printed by the stage (``FLW-0960``).

2 Spine at the south end
========================

The bus from the middle station to the south station and the agent shared
the spine's vertical tracks south of the split channel between rows 2 and
3. Three placements were tried.

==========  ==========================================  =================
Run         Placement                                   Global route
==========  ==========================================  =================
top_grt_r2  agent fence 27.6 x 78 um in the spine       14,848 boxes
            above the south station                     after 10
                                                        iterations,
                                                        stopped
top_grt_r3  agent registers in the south strip          400,801 overflow
            (top_cts_r4: setup -0.5 ps, 10,428 hold     after 5
            buffers)                                    iterations, the
                                                        strip's
                                                        horizontal
                                                        tracks, stopped
top_grt_r4  bus south of the split channel over         193,975 overflow
            slices 3 and 7 through relay buffers,       after 5, stopped
            station in the strip, agent in the spine
            (top_cts_r5: setup -107.8 ps)
top_grt_r5  relays and station registers lined up       163,626 overflow
            after global placement (top_cts_r6)         after 5, stopped
top_grt_r6  relays spread evenly across 78 um           146,119 overflow
            (top_cts_r7: setup -108.7 ps)               after 5, stopped
==========  ==========================================  =================

The relay runs overflowed over the slices themselves, which section 3
explains.

3 Top layer over the slices
===========================

In every run the congestion report gave the vertical edges over the slices
a capacity of 0, the H-tree branches among them, while M7 is free there in
the slice's abstract. A global route of the 272 west relay nets alone
showed the cause. With M7 as the top routing layer the router took them
round through the spine (78,622 um, 289 um a net). With M8 added to the
range and M8's capacity set to zero, M7's resource rose from 1,080,174 to
3,403,956 and the same nets ran straight over the slice (55,394 um, no
overflow, no wire on M8)::

  M7             3403956         56262            1.65%             0 /  0 /  0
  M8                   0             0            0.00%             0 /  0 /  0

The router gives its top layer no capacity over a block whose obstructions
end one layer below. ``flow/flc_top/pre_route.tcl`` now sets the range to
M2-M8 with M8 at no capacity, and ``flow/flc_top/pre_detail_route.tcl``
holds detailed routing to M7.

4 Agent logic
=============

With M7 free over the slices, the global route of ``top_cts_r7`` (relays
and stations spread and lined up bit by bit, ``flow/flc_top/bus_align.tcl``)
fell to 44,072 overflow after 5 iterations (``top_grt_r7``), all of it in the spine between y 50 and
150 um and beside it. The agent's registers stood in their fence and their
logic, which flat synthesis leaves unnamed, 40 to 90 um north of it::

  u_agent.entry_fields\[0\]\[319\]$_DFFE_PP_/QN   205.1  66.0
  _18632_/A1 OA21x2_ASAP7_75t_L                   203.7 136.5

The fence now also takes every gate whose outputs feed only the agent's
registers or such gates (4,777 gates), and spans the spine from the south
strip to the split channel (``flow/flc_top/macros.tcl``).

5 top_cts_r8
============

The following table compares the tree stages before and after the agent's
logic joined its fence.

================================  ===============  ===============
Figure                            top_cts_r7       top_cts_r8
================================  ===============  ===============
Setup WNS after repair            -108.7 ps        -2.6 ps
Hold WNS after repair             +10.4 ps         +7.0 ps
Hold buffers                      10,804           4,041
Top registers at SS               595.1-637.2 ps   595.4-669.7 ps
Design area                       255,813 um2      255,953 um2
================================  ===============  ===============

In ``top_cts_r7`` the worst setup paths ran from ``meta_rsp_tag`` to the
enables of the agent's response clock gates, whose clock arrives about
150 ps ahead of their registers.

6 Relay runs and the via stacks
===============================

The overflow left in ``top_grt_r8`` (13,019 after 10 iterations) lay on the
relay runs at columns 20 um apart, under the M9 straps, where the via
stacks from the slices' M6 rails to M9 block M7 every 2.7 um::

  via6_7_1600_288_4_4_340_80   118 in 34 x 160 um over slice 3

The relays are now put clear of those columns, 1.2 um either side, and of
the slices' spine edge and the H-tree column lines, and are fixed on the
site grid after global placement with their station registers, since
legalization had moved them back under the stacks (``top_grt_r9``, 11,605
overflow after 5 iterations). ``top_cts_r10`` fixed them in place
(setup -11.5 ps, hold +8.0 ps, 3,434 hold buffers) with a margin of
0.35 um, and its global route still overflowed at the columns (11,643
after 5 iterations), so the margin is now 1.2 um (``top_cts_r11``).

7 First build from a clean checkout (top_full_r1)
================================================

The top was then built in a fresh clone on the slice views of
``slice_full_r1``, at 8 threads, with the relay and station halves spread
over 128 um each side. Legalization failed on 69 long-wire buffers that the
resizer had put on the relay feeds' routes over slice 2 (DPL-0036), so cells
over a slice are now moved past its nearest edge before legalization
(``flow/flc_top/evacuate.tcl``, 2,798 cells after resizing, 2,465 after the
tree). The tree stage then gave setup -73.8 ps and hold +13.0 ps with
12,251 hold buffers, more than ``top_cts_r11`` (5,102), since the moved
cells stand further from their loads.

Global route left 1,384 overflowing edges after 10 iterations, 1,129 of
them on M7 over slices 3 and 7 beside the via stacks::

  M7             3360505        211299            6.29%             0 /  2 / 1129
  Total         11130416       1711746           15.38%             6 /  5 / 1384

After 30 iterations the router began to drop the H-tree's rule one net at
a time, with 30 more iterations each (``GRT-0273`` on ``htree_tap_0_out``).
The rules are now taken off for global routing and put back for detailed
routing, and global route goes on with the overflow. Its repair stage put
long-wire buffers over the slices again (DPL-0036 on 9), so the top has no
repair after global route, and the flow's incremental routes around its
empty power recovery are skipped, since they stopped on the overflow
(GRT-0116) or, given ``-allow_congestion``, dropped the routes (EST-0005).

Detailed routing then started with the H-tree's rules restored on 31 nets
and fell slowly over its first passes::

  [INFO DRT-0199]   Number of violations = 15993.
  [INFO DRT-0199]   Number of violations = 15326.
  [INFO DRT-0199]   Number of violations = 11848.

The session ended in its eighth pass at 11,012 violations, so this build
has no routed database, GDS, sign-off run or flat timing.

8 Detailed route faults of top_full_r1
======================================

The router wrote its violations after the fifth pass
(11,247). Sorted by type, layer and
place, 9,966 of them stand on M4 at the west and east die edges and 804 on
M7 over slices 3 and 7; they barely moved from the third pass on::

  3119  Lef58EolKeepOut  M4  west edge   fill_in_data[777] / [778]
  3118  Lef58EolKeepOut  M4  east edge
  1240  Short            M4  west edge
  1240  Short            M4  east edge
   771  Short            M7  over slices 3 and 7   bus_relay_26 / VDD
   628  Metal Spacing    M4  west edge
   621  Metal Spacing    M4  east edge

*Die edges.* The slice interleaves M4 and M6 pins on its west edge (742 on
M4, 466 on M6), a pin on one layer half a track from its neighbours on the
other. ``flow/flc_top/pins.tcl`` put every L2 pin on M4 at the height of
the slice pin it faces, so an L2 pin facing an M6 slice pin overlapped the
M4 pins beside it (``fill_in_data[815]`` at 94.212-94.236 um and ``[814]``
at 94.224-94.248 um). The L2 pins now take the layer and width of the
slice pin they face (3,728 on M6, 5,936 on M4).

*M7 over the slices.* Each short is a sliver 2 nm wide along a power via
pad: ``bus_relay_26`` runs on the M7 track at x = 26.192 um, whose wire edge
meets the M7 pad of the VDD via stack at 24.784-26.176 um. The global router
counts a track as free when no pad overlaps it, so its gcell column
25.65-26.22 um kept one track at the stack rows, the one beside the pad,
and the detailed router, held to the guides, came back to it at every
stack row. Every M7 pad of a VDD or VSS via (13,634) now gets an
obstruction one wire width and one spacing wider on each side before global
route (``flow/flc_top/pre_route.tcl``), which both routers count; they are
removed after detailed routing (``flow/flc_top/post_detail_route.tcl``).

The rest are 32 M6 and 8 M4/M5 shorts between top nets and the east edge of
slice 2 at its pins, and 40 M6 faults of ``htree_tap_6_out`` against a VDD
pad, which the H-tree's double-width rule, restored only for detailed
routing, may explain.
