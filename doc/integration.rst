.. ============================================================================
.. integration.rst : placing Naartjie-FLC in a chip
.. ============================================================================

==============================
Naartjie-FLC integration notes
==============================

1 Block
=======

Naartjie-FLC is placed in a chip as one hard block, ``flc_top``, in the ASAP7
kit. It compresses the lines that eight L2 slices evict and decompresses the
lines that memory returns to them. It contains eight copies of the hardened
partition ``flc_slice``, the metadata agent with its 64-bit memory port, the
register port on its own clock, the 544-bit pass-through bus of the L2
crossbar and the ``clk_l2`` H-tree. The ports, the transfers on them and the
register map are specified in the Naartjie-FLC interface. The floorplan,
clocks, resets and budgets are derived in the Naartjie-FLC specification.

The block's physical data are listed below. Measured figures name their run.

===================  ===========================================================
Item                 Value
===================  ===========================================================
Outline              405.808 x 763.616 um with its origin at the south-west
                     corner, 309,881 um2 (``signoff_r1``)
Partitions           8 x ``flc_slice``, 176.904 um square, slices 0 to 3 in R0
                     in the west column and 4 to 7 in MY in the east column
SRAMs                48, six in each slice
Signal routing       M1 to M7, where M7 over the slices carries the H-tree alone
Supply               M8 and M9 mesh, supply pins on M9 (section 4)
Power                364 mW at TT on the workload run, as the top's drop
                     analysis totals it, of it 337.4 mW in the eight
                     slices at 42.17 mW each (``signoff_r12``)
===================  ===========================================================

The block uses M1 to M9 over its whole outline, so chip wiring passes around
it.

2 Pins
======

2.1 Edges and layers
--------------------

The L2 streams of slices 0 to 3 are on the west edge and those of slices 4 to
7 on the east edge. The clocks, both resets, scan, the register port and
``bus_in`` are on the north edge, and ``bus_out`` and the metadata port on the
south edge. The groups are listed below as placed in the floorplans of
``top_grt_r8``, with x measured from the west edge. The LEF view gives the
exact shapes.

=============================================  =====  =====  ======  ======================  ==================
Group                                          Pins   Edge   Layer   Position                Pitch
=============================================  =====  =====  ======  ======================  ==================
``clk_l2``, ``rst_l2_n``, ``scan_en``,         35     North  M5      x 162.9 to 169.4 um     0.192 um
``scan_in``, ``scan_out``
``bus_in``                                     544    North  M5      x 176.7 to 228.9 um     0.096 um
``clk_reg``, ``rst_reg_n``, register port      85     North  M5      x 232.9 to 249.0 um     0.192 um
Metadata request and ``meta_req_ready``        120    South  M5      x 151.7 to 174.6 um     0.192 um
``bus_out``                                    544    South  M5      x 176.7 to 228.9 um     0.096 um
Metadata response and ``meta_rsp_ready``       71     South  M5      x 231.0 to 244.4 um     0.192 um
L2 streams of slices 0 to 3                    4,832  West   M4, M6  Level with each slice   0.096 um, 0.128 um
L2 streams of slices 4 to 7                    4,832  East   M4, M6  Level with each slice   0.096 um, 0.128 um
=============================================  =====  =====  ======  ======================  ==================

Within a group the pins follow the order of the names above, each bus with
bit 0 westmost. ``clk_l2`` is the westmost pin of the north edge. ``bus_in``
and ``bus_out`` stand at the same x, centred on the spine (x 202.9 um), so
each bit runs straight down the spine. North and south pins are M5 shapes of
0.024 x 0.240 um.

2.2 L2 pins
-----------

Each L2 pin of the top faces the slice pin that it feeds, at the same height
and on the same layer, so each connection is a straight wire through the
8 um strip. A slice's 1,208 L2 pins fill a field 75.1 um high on M4 (every
0.096 um) and M6 (every 0.128 um, clear of the slice's supply straps), merged
by height. From north to south the field holds ``evict_in``, ``evict_out``,
``read_in`` with ``read_out``, ``fill_in`` and ``fill_out``. The fields lie
at the heights below, from the slice floorplan of ``signoff_r2`` and the rows
of ``top_grt_r8``, measured from the south edge.

===  =======  ===================
Row  Slices   L2 field
===  =======  ===================
0    0 and 4  y 621.1 to 696.3 um
1    1 and 5  y 435.3 to 510.5 um
2    2 and 6  y 249.6 to 324.7 um
3    3 and 7  y 63.8 to 139.0 um
===  =======  ===================

2.3 Drive and load
------------------

Every input, the clocks included, is timed with a ``BUFx4_ASAP7_75t_R``
driving it, and every output with a load of 4 fF. Each port passes one
buffer in the strips. The port budgets are given in the interface, section 3,
and their split inside the block in the specification, section 12.8.

Every pin of the block, the slices' pins inside it included, is held to
the specification's 0.32 ns transition: the top's SDC sets
``set_max_transition 320`` on the design. ``write_timing_model`` gives a
partition's input pins no ``max_transition``, so the view session adds
``max_transition : 320`` (ps) to every input pin and bus of each Liberty
view it writes (``flow/scripts/view_limits.tcl``); a design that reads the
views then holds the slices' inputs to the limit without an SDC line of
its own. The views of ``signoff_r9`` and later runs carry it. Those of ``signoff_r8`` and
of earlier runs were written before this step and carry no such limit, and
there an integrator must set it in the SDC: before the top's line was added, ``scan_en`` reached the
slices at up to 2.79 ns and the scan links at up to 0.64 ns in
``signoff_r7`` (``runs/top_slew_r1.rst``).

3 Clocks
========

3.1 Latency at the ports
------------------------

``clk_l2`` runs at 909 ps in mode ``func`` and at 10 ns in mode ``shift``.
``clk_reg`` runs at 10 ns and is asynchronous to ``clk_l2``. The H-tree runs
from the ``clk_l2`` pin to one tap in each slice, and each slice builds its
own tree from its tap.

Port budgets count from the mean arrival of ``clk_l2`` at the block's
registers, and not from the clock pin (the specification, section 12.6). The
chip must clock the registers on the other side of every ``clk_l2`` port at
that latency, within 10 ps at SS and at FF. The insertion delay from the pin
to any register or SRAM is at most 595 ps, and the skew across the block at
most 100 ps.

The sign-off run of each level reports its mean arrival as
``clock_latency_ns``, and the figure to publish is that of the top in the
release run. The latest measured figures are listed below.

=================================================  ===================  =================  ========================
Figure                                             SS                   FF                 Run
=================================================  ===================  =================  ========================
Slice registers after the slice's pin, mean        211.2 ps             130.6 ps           ``signoff_r12``, slice
Taps after the block's pin, routed                 315.5 to 322.9 ps    244.5 to 252.2 ps  ``signoff_r12``, flat
Any register or SRAM after the block's pin         501.7 to 579.0 ps    356.4 to 439.2 ps  ``signoff_r12``, flat
Arrival spread over the block                      77.3 ps              82.8 ps            ``signoff_r12``, flat
=================================================  ===================  =================  ========================

The H-tree runs on M6 and M7, and its buffers and the top's clock cells
are SLVT (the specification, section 12.3). In ``signoff_r12`` every
register and SRAM is reached within the insertion limit and the spread is
within 100 ps at both corners. The top's mean arrival in that run's
sign-off is 505.8 ps at SS (``clock_latency_ns``). The run is not a
release, so these figures are the latest measured and not yet the ones to
publish.

3.2 Scan shift
--------------

In mode ``shift`` ``scan_en`` is 1, both clocks run at 10 ns and both resets
are held high. Every port then has a budget of 3 ns (30% of the period). The
16 chains run through the slices in the order 0, 1, 2, 3, 7, 6, 5, 4 and then
through the top's own registers. Each slice's part of a chain ends in a
lockup latch.

4 Supply
========

4.1 Pins and grid
-----------------

VDD and VSS enter on the block's M9 straps, which are its only supply pins.
The straps are 1.6 um wide and run north to south over the whole outline in
VDD and VSS pairs, 0.8 um apart, one pair every 10 um. M8 straps of 1.6 um
every 8 um run east to west beneath them outside the slices, and over each
slice an M8 strap of 1.6 um lies on every one of the slice's M6 supply rows.
Each M9 strap drops to every M6 supply strap of a slice that it crosses
through a stack of two cut columns, and the M8 straps over a slice join the
M9 straps of a net along each row.

4.2 Static drop
---------------

The static drop limit of 2.5% of the supply covers the block from its M9
pins to every cell. It is shared between the levels because their drops add.
The shares and the latest figures are listed below. Each figure is the
sign-off's static analysis at the typical corner with the power of the
workload run, each SRAM counted once at the power that the specification,
section 11, sets (4 mW for each ``fakeram7_64x256`` and 2.5 mW for each
``fakeram_256x64``), and each slice at the top at its own run's power
(42.17 mW).

=====  =====  ==========================================  ===============
Level  Share  Measured                                    Run
=====  =====  ==========================================  ===============
Slice  0.7%   0.335% on VDD                               ``signoff_r12``
Top    1.8%   1.56% on VSS, 1.45% on VDD, fed at pads     ``signoff_r12``
Block  2.5%   1.90% (slice 0.335%, top 1.56%)             ``signoff_r12``
=====  =====  ==========================================  ===============

The shares assume that the chip's grid above M9 feeds each net at 16 um
pads on a 40 um grid, VDD and VSS half a pitch apart (the specification,
section 11), and the top's sign-off runs since ``signoff_r3`` feed each net
at such points. The drop in the chip's grid above those points is the
chip's and is not part of the 2.5%. Both levels meet their shares in
``signoff_r6`` to ``signoff_r12``, after the rail ends beside the slice's
SRAMs were placed next to a feed (the specification, section 11) and the
top's outer strips were fed across from the M8 straps over the slices. In
``signoff_r12`` the top's worst drop is 11.0 mV on VSS (1.56%), with 0.24%
of its share left.

5 Resets
========

5.1 Sequencing
--------------

Both resets are synchronous and active low, and each needs its clock running
while it is low. Each must be held low for at least four cycles of its own
clock. They may be asserted and released in either order, because the reset
of each domain alone is specified (the specification, sections 7.2 and 7.3).
No port accepts a transfer while the logic behind it is in reset. The effect
of each reset is listed below.

===============  ===========  =================================  ===================================================
Reset            Clock        Clears                             After the release
===============  ===========  =================================  ===================================================
``rst_l2_n``     ``clk_l2``   Slices, agent, register file and   ``read_in_ready`` rises 259 ``clk_l2`` edges after
                              configuration broadcast            the pin register samples the rise, and
                                                                 ``evict_in_ready`` and ``fill_in_ready`` 260, once
                                                                 the metadata sweep has ended (testbench run
                                                                 ``reset_l2``). Software writes ``CTRL`` and
                                                                 ``META_BASE`` again.
``rst_reg_n``    ``clk_reg``  Register port and bridge           An access in flight is abandoned, and a write in
                                                                 it may or may not have taken effect. A request
                                                                 held through the reset is served as a new access.
===============  ===========  =================================  ===================================================

The memory side must reset its metadata port with ``rst_l2_n``, and it must
commit every write accepted on ``meta_req`` before the reset. A register
write that meets ``rst_l2_n`` takes effect after it. A read whose ``reg_ack``
rises within 31 ns of the register file's reset can return the value from
before the reset (the interface, section 8.6), so software reads
configuration back only with an access that starts after the input readies
have risen. The bus stations have no reset.

5.2 Flush before reset
----------------------

Dirty metadata stays in the slices until it is written back, so a reset of
``clk_l2`` without a flush loses it, and memory keeps the old sizes of lines
that have since been evicted. Software resets the block in the following
order:

1. Stop the eviction streams and wait until the last accepted line has left
   ``evict_out``.
2. Check that ``TOP_STATUS.flush_busy`` is 0, then write ``CMD.flush``.
3. Wait until ``TOP_STATUS.flush_busy`` reads 0. Every write-back has then
   been accepted on ``meta_req``.
4. Hold ``rst_l2_n`` low for at least four cycles.
5. After the release, write ``CTRL`` and ``META_BASE`` again, and only then
   let the L2 send requests.

5.3 Read before evict
---------------------

The L2 must not evict a line while its own read of that line has not left
``read_out``. A read accepted in the same cycle as the eviction's first beat,
or later, waits for the eviction's metadata write and returns the new size.
A read accepted earlier may return the old size or the new one (the
interface, section 8.1). The other rules that the block needs from its
neighbours, among them the order of requests at the memory side and the
alignment of the metadata base, are listed in the interface, section 9.

6 Pass-through bus
==================

The bus enters on ``bus_in`` at the north edge and leaves on ``bus_out`` at
the south edge three ``clk_l2`` cycles later, equal on every bit. Its three
register stages stand in the spine near the north edge, at mid-height and
near the south edge, and the bus never crosses a slice. The stages have no
reset and no clock gating, so the bus runs through both resets, and
``bus_out`` is undefined for the first three cycles after ``clk_l2`` starts.
The bus carries no qualifier at this block. Both edges have a budget of
455 ps.

7 Registers
===========

The register map, its fields and the configuration word are specified in the
Naartjie-FLC interface, section 6, and the four-phase handshake of the
register port, with the bound on its time to the acknowledge, in section
2.2. The port runs on ``clk_reg`` with a budget of 4.5 ns.

8 Views
=======

``make views`` writes the hand-off views of the block from the final
databases of both levels, with a manifest that lists every file written. The
views are listed below.

=========  ======================================================================
View       Contents
=========  ======================================================================
GDS        Layout of the top with the layout of the eight slices merged in
LEF        Abstract with the outline, the pins and the obstructions
Liberty    Timing models at SS, TT and FF, one file for each corner
Netlist    Final Verilog netlists
SPEF       Extracted parasitics
SDC        Constraints of each mode, ``func`` and ``shift``, as sign-off reads them
Manifest   The list of the files above
=========  ======================================================================

Each Liberty view is written in an OpenROAD session of its own with only its
corner's libraries loaded, because with several corners loaded the fast view
takes the slow corner's clock-to-output delay and hides hold misses. The SDC
read for it has no driving cells, because the timing model would otherwise
add the port driver's delay to every arc. Its arcs count from the ``clk_l2``
pin and hold the block's own tree. The slice's views, on which the top is
built, are written the same way by ``make slice-views``.

9 Not checked
=============

The items below were not checked, or were checked only in part.

* Release 1.0 has not been made. In ``signoff_r15`` both levels pass the
  sign-off command and flat timing across both levels passes (setup +2.5 ps
  at SS, hold +0.9 ps at FF), but that build was not made by ``make
  signoff`` from a clean clone.
* The kit has no antenna rules, so the antenna check has nothing to judge,
  and the LEF view carries no antenna figures for the chip's own check.
* The 48 SRAMs are the kit's ``fakeram7_64x256`` and ``fakeram_256x64``,
  abstract models with a typical timing view only. They are timed with a 10%
  derate in place of 5%. Power and IR analysis count each at the figure of
  the specification, section 11 (4 mW and 2.5 mW at 1.1 GHz), read through
  a copy of its Liberty view without power, plus the switching power of the
  nets that its outputs drive: 21.19 mW for the six of a slice in
  ``signoff_r12``. Every timing, power and IR figure that includes them is an
  estimate.
* The static drop is analysed with the slices' current drawn at their
  centres, as the sign-off command models a partition. Current density is
  not judged, and the kit gives no limit for it.
* ``scripts/flat_timing.py`` reports the block's worst slack, each chain hop
  between slices and two lumped directions between the top and the slices.
  The L2 streams, the credits between slices and the scan links appear only in
  the block's worst slack. Its run on ``signoff_r12`` linked the slice and the
  top of that one build.
* Every scan chain was shifted in simulation on the routed levels of
  ``signoff_r12`` (16 chains, 118,725 flops), but no test patterns or fault
  coverage are provided.
* The views of ``signoff_r15`` come from databases that pass the sign-off
  command at both levels and flat timing. The other figures of these notes
  name the run that made them, most of them ``signoff_r12``.
