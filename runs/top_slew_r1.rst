================================================================================
Slews at slice pins and a net the routed ECO left (top_slew_r1)
================================================================================

``signoff_r7``'s top failed the electrical check on four loads of one agent
net at FF (0.3229 ns against 0.32 ns) after both routed ECO rounds. This
run traces why the ECO left that net, and in doing so finds slews at the
slice pins that no check had read. Every session below read ``signoff_r7``'s
top databases in a scratch folder, with the flow's Liberty files of both
corners, the slice's views of that build and the top's SDC
(``flow/sdc/flc_top.sdc``).

1 The net that the ECO left
===========================

Round 2 of the routed ECO reads the extracted parasitics of round 1's
route. On its input (``5_2_route_pre_eco_r2.odb`` and its SPEF), the same
steps as ``flow/scripts/eco_route.tcl`` up to ``repair_design`` gave::

  net30310 driver wire30315/Y BUFx24_ASAP7_75t_R loads 41
  worst load slew 323.5 ps at _18237_/A2          (before repair_design)
  [INFO RSZ-0034] Found 91 slew violations.
  [INFO RSZ-0038] Inserted 72 buffers in 85 nets.
  worst load slew 323.5 ps at _18237_/A2          (after repair_design)

``repair_design`` counts the net among its violations from the extracted
values, but it judges the repair of each net on a Steiner estimate of its
own, which reads this net under the limit at its 30% margin; so it leaves
the net as it is. The driver is already the largest buffer, so no sizing
move helps either.

Fix (``flow/scripts/split_loads.tcl``, called by ``eco_route.tcl`` after
``repair_design`` where ``ECO_SPLIT_MARGIN`` is set; the top sets 5%): a
signal net of at least 8 loads whose worst load slew, from the parasitics
the session holds, is over 95% of 320 ps gets its loads split in two
halves along the longer side of their bounding box, each half behind a
BUFx12f at its centre. On round 2's input it split two nets::

  [INFO FLW-0997] split_loads: net5901, 8 loads at 2791.4 ps (limit 320.0 ps, margin 5%), split in two along y
  [INFO FLW-0997] split_loads: net30310, 41 loads at 323.5 ps (limit 320.0 ps, margin 5%), split in two along y

After the split ``_18237_/A2`` read 43.9 ps on placement estimates, and
the detailed placement legalized the new cells (largest move 16.5 um).
This was judged in the session only; the split has not been through a
routed round. ``net5901`` led to section 2.

2 Slews at the slice pins
=========================

``net5901`` is the top's ``scan_en``: one BUFx8 input buffer drives the
``scan_en`` pins of all eight slices. The slice's timing view
(``write_timing_model``) gives its input pins no ``max_transition``, and
the top's SDC set none, so the flow's repair and the timing checks had no
limit at those pins. On ``signoff_r7``'s final top with its SPEF, adding
``set_max_transition 320 [current_design]`` took the slew violators from 4
to 89::

  u_slice7/scan_en    320.0 2792.3 -2472.3 (VIOLATED)
  u_slice3/scan_en    320.0 2786.6 -2466.6 (VIOLATED)
  u_slice2/scan_in[5] 320.0  644.4 -324.4 (VIOLATED)
  u_slice3/up_in_flit[23] 320.0 388.5 -68.5 (VIOLATED)

=================================  =====  ==========================
Slice pins over 0.32 ns            pins   worst, ns
=================================  =====  ==========================
``scan_en``                        8      2.792 (``u_slice7``)
``scan_in[*]`` (chain links)       68     0.644 (``u_slice2``)
``up_in_flit[*]`` (from the agent) 8      0.389 (``u_slice3``)
``down_out_credit``                1      0.321 (``u_slice3``)
=================================  =====  ==========================

441 slice input pins stood over 100 ps. The slice was built and signed
off with a BUFx4 driving each input, so these slews are outside what the
slice was timed with, and ``scan_en`` at 2.8 ns is far outside the cells'
characterized range.

Fix: ``set_max_transition 320 [current_design]`` in the top's SDC (the
specification's 0.32 ns on every net). On ``signoff_r7``'s placed top
(``3_place.odb``, placement parasitics) with that SDC, ``repair_design``
at the flow's 10% margin found 129 slew violations, inserted 183 buffers
in 129 nets and left none; the ``scan_en`` pins then read 53 to 169 ps.
Sign-off reads the same SDC, so its electrical check now covers the slice
pins too.

3 What follows
==============

Both fixes are in the flow from commit 11d1fb7 and go into the next build
from an empty folder. Not done: the slice's Liberty view still carries no
``max_transition`` on its inputs, so an integrator's own tools see no
limit there unless their SDC sets one (``doc/integration.rst``).
