================================================================================
Top clock trees as a flow stage (top_cts_r1) and global route (top_grt_r1)
================================================================================

The top was synthesized, floorplanned and placed in ``build/flc_top`` on
slice views written from the slice's tree database, and its tree stage was
then run on the views of the routed slice (``slice_route_r1``), whose clock
pin has 8 fF and whose mean register arrival is 281.7 ps at SS. The stage
runs ``flow/scripts/htree.tcl`` before the tree builder and
``flow/scripts/top_post_cts.tcl`` after it, 8 threads, SS and FF loaded.

1 Tree builder calls
====================

A second ``clock_tree_synthesis`` in one session stopped at its
characterization::

  [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023

The hook therefore builds no tree itself. It places the H-tree, hangs the
top's registers on their subtree roots, and sets ``CTS_ARGS`` to the list of
nets that the stage's own builder may build (the subtree roots, the nets
behind the top's clock gates, and ``clk_reg``). The subtree is balanced in
the POST hook.

2 Subtree
=========

Three trials on the tree views of the slice decided the subtree's form.

==============================================  ======================  ===============
Subtree                                         Top registers, SS       Hold buffers
==============================================  ======================  ===============
One root at the centre, builder defaults        566 to 657 ps (1)       9,954, stopped
One root, buffer distance 80, diameter 50       578 to 708 ps           not run
Three band roots, buffer distance 80            594 to 696 ps           28,669
==============================================  ======================  ===============

(1) The slices' clock pins counted among the registers in this trial.

With one root at the centre, the builder drove the spine's far ends through
single stages of 279 ps (``clkbuf_0_htree_top_out``) and 262 ps
(``clkbuf_leaf_90_htree_top_out_regs``), and the north and south stations
were clocked up to 100 ps after the mean. Hold repair then stopped at the
resizer's buffer limit::

  [ERROR RSZ-0060] Max buffer count reached.

The subtree now has a root for each of three bands, cut at the split
channels between slice rows, each at its registers' mean height and fed
from the centre over M7 by repeaters 130 um apart, and each band is padded
to the target on its own. ``-balance_levels`` joins the builder's arguments,
and the repair may add buffers up to 60% of the instances.

3 Result on the routed slice views
==================================

::

  [INFO FLW-0951] htree: slice latency 281.7 ps (view figure '252.57537000000002')
  [INFO FLW-0958] htree: top registers 593.9 to 695.8 ps
  [INFO FLW-0956] htree: u_slice0/clk_l2 arrives at 356.6 ps
  [INFO FLW-0956] htree: u_slice4/clk_l2 arrives at 356.2 ps

The following table gives the stage's figures at SS with placement
parasitics, from its log.

======================================  ======================================
Figure                                  top_cts_r1
======================================  ======================================
Tap arrival, 8 slices                   356.2 to 356.8 ps (spread 0.6 ps)
Target, taps plus slice mean            639.2 ps
Band register means after padding       north 641.6, middle 621.2 (16 pads,
                                        the limit), south 637.2 ps
Top registers                           593.9 to 695.8 ps
Setup WNS before and after repair       -200.9 ps, -74.8 ps (TNS -1,689 ps)
Hold WNS before and after repair        -100.3 ps, -9.4 ps
Hold endpoints, hold buffers            7,178, 18,668 (RSZ-0064 at the end)
Hold cells, share of top cell area      25.0% (``scripts/layout_shares.py``)
Design area                             256,358 um2, 83% of the core
======================================  ======================================

Most hold endpoints are the L2 inputs into the slices (about 1,700 bits),
the north bus station's inputs, the agent's response registers and scan
links inside the stations. The slice inputs pass at SS by construction and
miss at FF, since the H-tree's long M7 wires do not speed up with the cells
while the slice's own tree does.

4 Global route (top_grt_r1)
===========================

Global routing of this database did not converge. The report after five
extra iterations holds 4,090 congested boxes: 1,420 in the spine's south
end around the agent's fence (``u_agent.g_entry[*].allocate`` and
``answered``), the rest along the column lines over the slices, where M7
alone is free, on the H-tree branches with their double width and spacing
(``htree_west_north_out`` and the like), the slices' status, configuration
and scan nets. The router began to drop the H-tree's rules one net at a
time::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: htree_tap_4_out

The run was stopped. A scratch global route of the same database with
every rule taken off and ``-allow_congestion`` (10 extra iterations) ended
with 4,679 overflowing edges, nearly all vertical::

  M3              2040319        721865           35.38%             0 /  4 / 3376
  M5              1504571        409289           27.20%             0 /  3 / 851
  M7              1079475        142326           13.18%             0 /  3 / 340
  Total           8849539       1647472           18.62%             3 / 11 / 4679

Of its 3,880 boxes, 1,201 lie over the agent's fence (x 175 to 225 um,
y 100 to 150 um), a column 21.6 um wide and 100 um tall that holds 2,544
registers and takes the logic around them, so its nets run vertically on M3
and M5. The agent's fence needs the spine's full width and less height. The
top has no routed database, GDS or sign-off run.

5 Not checked
=============

Insertion delay and skew were not measured flat. The taps at 356 ps plus
the slice's registers (117 to 320 ps from its pin) give up to 677 ps, and
the top's registers reach 696 ps, both over the 595 ps limit, so the
flat block spans at least 473 to 696 ps against the 100 ps skew limit.
