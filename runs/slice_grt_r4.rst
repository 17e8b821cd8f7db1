================================================================================
Slice global route: west channels without rows
================================================================================

The slice was rebuilt from synthesis on a new machine with the r3 settings
(L2 pins between the west SRAMs, clock gates split at 128 registers). The
tree stage gave the same figures as ``slice_cts_r3`` (setup WNS -48.2 ps,
hold WNS -99.1 ps at SS, 17,613 cells named ``holdN`` in the database). Global routing then did not
finish.

1 Global routing of the r3 tree
===============================

The first pass left overflow, and the router began to drop the tree's
non-default rules one net at a time with 30 more iterations each::

  [INFO GRT-0101] Running extra iterations to remove overflow.
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__3866__split2

With the rules taken off before routing (``flow/scripts/pre_grt.tcl``) and
``-allow_congestion``, the first pass ended with 87 overflowing edges, one
to three tracks each, and the incremental route after the resizer's repair
had not ended after 45 minutes (stopped). A scratch route of the same
database (``global_route -allow_congestion -verbose`` without rules) wrote
the congestion report::

  Total          3187821       1185725           37.20%             5 /  3 / 68

Every one of the 57 reported boxes lay between x = 2 and 24 um and y = 34
and 54 um, over the west end and the north-west corner of the south-west
SRAM (``u_decompress.u_stage0``, x 16.8 to 50.0 um, pins on its east edge).
The nets in them were the SRAM's write data (``u_decompress.ram_wdata``) and
the unpacker's read path. A count on the tree database found 2,384 cells in
the 15.7 um channel between the core's west edge and that SRAM, most of them
``fill_out_data`` registers of the fill egress, pulled there by the L2 pins
above the SRAM. Their nets to the SRAM's east pins crossed the SRAM on M5
and M6.

2 Fix
=====

``flow/flc_slice/channels.tcl`` (``POST_TAPCELL_TCL``) removes the rows
between the core's west edge and both west SRAMs, with their tap and end
cells, so the channels take no cells::

  [INFO FLW-0942] channels: 361 rows and 1002 tap and end cells removed beside the west SRAMs

A first try with placement blockages over the channels failed detailed
placement: the end cells of the rows stayed inside the blockages
(``DPL-0004 Placed in rows check failed (726)``), and cells left over the
blockages by global placement were more than 100 rows from a free site
(``DPL-0034``, 43 cells).

3 Result (slice_grt_r4, build flc_slice_b)
==========================================

::

  Total          3200478       1138257           35.57%             0 /  0 /  0

=====================================  ==============  ==============
Figure                                 slice_cts_r3    slice_grt_r4
=====================================  ==============  ==============
Placed setup, worst slack, SS          +22.2 ps        +16.1 ps
Standard cells after placement         17,664 um2      17,647 um2
Setup WNS after the tree, SS           -48.2 ps        -5.8 ps
Hold WNS after the tree                -99.1 ps        -78.9 ps
Hold cells (``holdN``) after the tree   17,613          15,964
Hold cell area after the tree          1,284 um2       1,164 um2
Design area after the tree             19,643 um2      19,500 um2
Global route overflow                  87 (stopped)    0
=====================================  ==============  ==============

The remaining hold misses after the tree are input ports whose first
register is clocked up to 46 ps after the mean (``scan_in[15]`` to
``u_ctrl/status_word[3]`` SI, -90.9 ps at FF on the r3 tree), which the
repair after global routing takes on again.
