================================================================================
Sign-off run with the top's fix round (signoff_r12)
================================================================================

The build folder was lost between sessions, so this run rebuilt both
levels from an empty build folder in a clean clone of main at 189ae4f, at
twelve threads. The steps of ``make signoff`` were run by hand so that the
pending rows could follow the routed top:

* ``make sram-libs``, ``make slice-done`` and ``make slice-views
  SLICE_VIEW_STAGE=6_final``, then ``make top-done``, in one script;
* 77d930f (testbench and test plan only) was pulled into the clone before
  the slice's sign-off run started, and ``signoff run
  signoff/flc_slice.toml --record --out build/signoff/flc_slice`` ran beside
  the top's flow;
* f42c891 (the fix round's slew step) and 7b3c0b7 (pending rows) were
  pulled in later, as sections 2 and 3 say;
* the top's sign-off run, ``make own-checks-layout``, ``make views`` and
  ``make flat-timing`` followed on the finished top, as ``make signoff``
  runs them.

The slice was synthesized at 00:20, detailed routing ended at 01:38, its
routed ECO round at 02:00 and its views at 02:10. The top's floorplan
followed at 02:11, detailed routing at 03:07 and the two repair rounds at
03:25 and 03:35. The routed ECO rounds read the same figures as in
``signoff_r11``: the slice's round changed 524 cells and routed 1,045 nets
again, the top's first round read setup -26.86 ps and hold -14.00 ps
before its repair and changed 674 cells, and the second read +8.09 ps and
+0.45 ps and changed 55. The top now ends with the fix round (``make top-eco-fix``) before
its fill and final report.

1 Slice
=======

The slice's sign-off run took 54 minutes beside the top's flow::

  SIGNOFF PASS flc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of ``signoff_r11``: setup +0.46 ps at SS in func
mode, hold +3.8 ps at FF in shift mode, port register skew 37.3 ps, static
drop 0.335% on VDD and ``power_mw`` 42.17. The mutant draw on the new bench
catches 28 of 30 (survivors 7 and 24, argued equivalent in the test plan)
and 20 of 20 control mutants, so control mutant 96 of ``signoff_r11`` is
now caught by ``fill_written``.

2 Top fix round
===============

The fix round (``make top-eco-fix``, ``ECO_REPAIR=0``) takes the second
round's routed database, extracts it afresh and repairs nothing by
itself. It first stopped on the new step that upsizes slew drivers::

  Error: eco_route.tcl, 215 port objects do not have a is_register_clock property.

The step read each load's clock properties, which ports do not have.
f42c891 reads output ports through the net's terminals and skips a net
when any load pin carries a clock, which also leaves the H-tree's buffer
inputs alone (they are no register clocks). The round was then run again
from the same routed database::

  slew_drivers: meta_req_addr[18] at 312.8 ps, output11056 BUFx2_ASAP7_75t_L -> BUFx4_ASAP7_75t_L
  slew_drivers: meta_req_addr[33] at 323.3 ps, output11073 BUFx2_ASAP7_75t_L -> BUFx4_ASAP7_75t_L
  slew_drivers: meta_req_addr[36] at 304.6 ps, output11076 BUFx2_ASAP7_75t_L -> BUFx4_ASAP7_75t_L
  slew_drivers: 3 nets over 304.0 ps, 3 drivers swapped
  ndr_guard: net29857 on M6 0.064 um from htree_top_south_pad_025992 near 201.74 74.43 um
  ndr_guard: 17340 signal nets read beside 65 rule wire segments, 1 routed again
  eco_route: 3 cells new, resized or moved, 0 removed, 6 nets to route
  ndr_guard: 2 keep-outs beside 1 M6, M7 rule wire segments, 0 left out beside another rule wire

The port read at 323.3 ps is the sign-off figure of ``signoff_r11``
(0.3233 ns), so the round's extraction and the sign-off command agree on
it. The detailed router took 6 min 49 s and ended at 0 violations, and
the finish stages wrote the GDS at 03:59.

3 Top sign-off
==============

Before the top's sign-off run, 7b3c0b7 (the two pending rows of the
top's slew pin and routing marker removed) was pulled into the clone, so
that a stale row would not fail the run. The run took 60 minutes, beside
``make own-checks-layout`` and ``make views``::

  SIGNOFF PASS flc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Both levels of this run pass the sign-off command. The figures that
moved against ``signoff_r11`` are listed below.

===========================  ============================  ==============================
Item                         signoff_r11                   signoff_r12
===========================  ============================  ==============================
Slew, SS, worst pin          0.3233 ns, ``meta_req_addr``  0.287 ns, an agent register's
                             ``[33]`` (fails)              D pin (``entry_fields``)
Routing rules                2 markers on M6 (fails)       0 violations
Setup, SS, func              +17.7 ps                      +17.5 ps
Hold, FF                     +2.1 ps                       +2.1 ps
Static drop, VSS and VDD     1.56%, 1.45%                  1.56%, 1.45%
``power_mw``                 364.26                        364.26
Levels                       pass                          pass (slice of this run)
===========================  ============================  ==============================

The worst setup path is still ``meta_rsp_valid`` into the clock gate
enable ``_19672__split1/ENA``, and the port register skew of ``clk_l2``
is 11.9 ps at SS against 45.45 ps. DRC ran on 632 of the die's 3,157
windows and found no marker outside the 21 rules that stock blocks break
too.

The mutant draw of the top catches 28 of 30 and 19 of 20 control
mutants. Survivors 8 and 94 are argued equivalent in the test plan.
Survivor 20 is the register bridge's ``again`` logic with ``ready_l2``
stuck at 0 in the acknowledge state. Only ``again`` changes, so every
access is issued a second time just after the bridge has seen the request
fall, and this shows at the ports only through a register-file reset in
the few cycles around that point. The access-time check of 77d930f
catches a wider fault made in a copy of the RTL (acknowledge and state
changed too) and does not catch this one.

4 Own checks, views and flat timing
===================================

``make own-checks-layout`` ran beside the top's sign-off run and passed
every check: the slice's floorplan and scan check (routed utilization
60.5%), the shares at each stage (hold cells 3.90% of the slice's and
6.24% of the top's routed cell area, SLVT 3.63% and 2.18% of cells), the
scan function proof at both levels, the scan shift simulations of the
slice (16 chains, 14,242 flops, 955 cycles) and of the flat top (16
chains, 118,725 flops, 7,491 cycles, 59 min), and the four-state check at
both levels. ``make views`` wrote 64 files of both levels with their
manifest.

``make flat-timing`` followed the top's run (8 threads, 27 minutes) and
failed::

  flat_timing: FAIL, func slow setup_wns -0.6 ps
  flat_timing: FAIL, func fast hold_wns -2.4 ps
  flat_timing: FAIL, shift fast hold_wns -2.4 ps

The figures against ``signoff_r9``, the last run with flat timing, are
listed below.

================================  ==================  ==================
Figure                            signoff_r9          signoff_r12
================================  ==================  ==================
Setup, func, SS                   -2.1 ps             -0.6 ps
Hold, FF, func and shift          -19.4 ps            -2.4 ps
Insertion, SS                     534.3 to 627.0 ps   501.7 to 579.0 ps
Arrival spread, SS and FF         92.7, 68.0 ps       77.3, 82.8 ps
Taps, SS                          349.6 to 366.9 ps   315.5 to 322.9 ps
Tap spread, SS                    17.4 ps             7.4 ps
Least chain hop hold, FF          112.3 ps            109.4 ps
================================  ==================  ==================

The clock limits of the flat block are now met: the SLVT H-tree of
``runs/top_tap_estimate_r1.rst`` brings the taps in 34 to 44 ps earlier,
and the latest register, inside ``u_slice5``, stands 256.1 ps after its
tap. The one setup miss is the clock gate enable ``_6863__split25/ENA`` in
``u_slice3`` (-0.63 ps, the only failing endpoint), which the slice's own
sign-off reads at +11.5 ps from its ``evict_out_ready`` input. The flat
path starts at the block's input port, and how its budget there differs
from the slice's own by 12.1 ps was not traced. The hold misses are the
north bus station's registers fed from ``bus_in`` (-2.39 ps at
``bus_out[5]``, four endpoints, TNS -10.0 ps). Their minimum input delay
counts from the block's mean arrival, and the station's registers are
clocked later than that mean, as the input-port hold misses of
``signoff_r9`` were. Neither shows in the top's own sign-off
(hold +2.1 ps, setup +17.5 ps), and neither has been repaired. Both stay
in ``signoff/pending`` under ``flat_timing``, and the row of the
insertion delay is removed.

5 What was not run
==================

``make signoff`` itself was not run as one command: its steps were run by
hand as listed at the top, so its exit status does not exist for this
run. The trials that the bench's ``registers`` run gained after this run
catch the top's survivor 20 in a copy of the RTL, and on the synthesized
netlist in a run of the top's mutant check alone (29 of 30 caught; the
verification plan, section 7). Neither level's full sign-off run was
repeated with them.
