================================================================================
Fifth build of both levels by make signoff (signoff_r5)
================================================================================

``make signoff FLOW_CORES=10 SIGNOFF_FLAGS=--record`` was run in the main
checkout at 16fc770 from an empty build folder, after the build folder of
``signoff_r4`` had been lost with its machine. The top's flow took three
changes that were committed while the slice was being built and before the
top's stages that read them: the M5 adjustment of its global route
(``runs/top_grt_r12.rst``), the middle band's feed (``runs/top_cts_r12.rst``)
and the H-tree rule's spacing of 0.072 um. The pending rows that the runs
read are those of the commits before this record.

1 Slice
=======

Synthesis to the tree stage took 31 min, global route 15 min with no
overflow, and detailed routing 48 min to 0 violations. The routed ECO stage
read setup +15.5 ps and hold -26.3 ps before repair, inserted 34 buffers for
slew and 258 hold buffers, touched 625 cells and 1,240 nets, and routed them
again to 0 violations in seven passes. The ECO session then read setup
+4.1 ps and hold +6.0 ps. The views give a mean register arrival of
218.8 ps at SS, 164.3 ps at TT and 135.1 ps at FF after the clock pin
(216.7, 161.1 and 131.4 ps in ``signoff_r4``).

The slice's sign-off run (35 min) ended::

  SIGNOFF FAIL flc_slice (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup passes at +2.7 ps and hold at +2.8 ps, and slack, electrical, clocks,
routing, DRC, LVS, the gate-level runs and the RTL and netlist comparisons
all pass. The one item open is the static drop::

  fail drop/VSS: 0.72743 % (at most 0.7), 5.09 mV at clkdrv_49 (129.168, 109.08)

The worst points lie along the row at y 109.08 um where it ends at
x 130.30 um, under the leaf driver ``clkdrv_49``, the SRAM clock buffer
``clkbuf_sram_4`` and two pipeline cells, and the next worst under
``clkbuf_4_7__f_clk_l2`` at y 66.42 um in the same column. The VSS shapes
of the final database around that point were listed in a scratch session.
The rows below y 111.5 um end at the 2 um halo of ``u_meta/u_way0``'s RAM
(x 132.35 um), and the M5 VSS strap at x 130.92 um lies in the halo, so it
has no via to those rails. The last 4.7 um of each M1 and M2 rail is fed
only from the M5 strap and M3 vias at x 125.5 um::

  M2   1.080 109.071 130.302 109.089     rail, ends at the halo
  M5 125.520   4.284 125.640 171.972     last strap over the rail
  M5 130.920   1.104 131.040 175.008     strap in the halo, no via below

The grid is that of ``signoff_r3``, whose slice read 0.47% with the
placement of ``signoff_r2``. The placement made from an empty folder puts
the clock drivers at that dead end. A feed at each row end beside a macro
halo (a strap or via stack placed by the floorplan) would remove it, but it
changes the slice's floorplan and so the top built on its views, and was
not built in this run. The item stays open in ``signoff/pending``.

================================  ======================  ======================
Figure                            signoff_r3              signoff_r5
================================  ======================  ======================
Setup, func, SS                   +12.1 ps                +2.7 ps
Hold, all modes, FF               -16.6 ps (9)            +2.8 ps
Signal slew over 0.32 ns          4 pins at SS, 17 at FF  none
Mean register arrival, SS         216.7 ps                218.8 ps
Cell area                         10,667.2 um2            10,733 um2
Power                             39.66 mW                39.66 mW
Static IR drop                    0.47%                   0.727%
Detailed route                    55.6 min, 0 violations  48 min, 0 violations
================================  ======================  ======================

2 Top
=====

The top was built on the slice's views of this run. Floorplan and placement
took 17 min, the tree stage 11 min and global route 6 min. The tree stage
put the taps at 316.9 to 318.4 ps and balanced the register bands to a
target of 536.3 ps::

  htree: north band, 831 registers, late 540.3 to 551.9 ps (mean 547.2), early 294.1 to 303.1 ps (mean 299.6)
  htree: middle band, 783 registers, late 521.8 to 544.2 ps (mean 534.3), early 286.0 to 299.1 ps (mean 293.6)
  htree: south band, 3087 registers, late 529.7 to 561.9 ps (mean 546.4), early 287.3 to 304.2 ps (mean 295.6)

The middle band, fed from the north split since ``top_cts_r12``, is no
longer the late one (562.3 ps in ``signoff_r4``). The south band now lies
10 ps over the target without a pad, and the north band's one pad put it
11 ps over. Setup after the tree was -2.8 ps and hold +5.0 ps at placement
parasitics. Global route ended with 251 overflowing edges (168 on M5, 64 on
M6, 19 on M7) against 642 in ``signoff_r4``, and detailed routing took
26.6 min to 3 violations, all on ``slice_status[102]`` at the east edge of
``u_slice3``. The routed ECO stage read::

  before repair: worst slack max -81.32 ps, min -16.11 ps
  after repair:  worst slack max -2.12 ps, min 3.29 ps
  541 cells new, resized or moved, 1039 nets to route

and routed them again to 1 violation.

The top's sign-off run (60 min) ended::

  SIGNOFF FAIL flc_top (not signed off): 20 passed; failed: crossings, ir, lvs, clocks; open: routing, drc, slack, electrical, levels

LVS and the clock checks failed only because their pending rows had nothing
left to hold, and the rows were removed: LVS passes for the first time at
the top, and the clock pin slew of ``signoff_r3`` is gone. Hold passes in
every mode and corner (+2.2 ps). The other items::

  fail synchroniser/u_reg_bridge.ack_l2: ... stage 1 of 2 (u_reg_bridge.u_sync_ack.stage1) must feed one flip-flop of its own clock and nothing else, and feeds top_scan_lockup_reg_6, u_reg_bridge.u_sync_ack.q
  fail drop/VSS: 1.8623 % (at most 1.8), 13 mV at output8123 (5.481, 478.98)
  fail rules/Short/M6: 1 in .../routing/violations.txt: inst:u_slice3 and slice_status[102] at 184.998 141.072 um
  fail rule/M8.L.1: 178 of 'Minimum feature length of M8 : 40nm' at (221.83, 141.55) in flc_top ...
  fail setup/func/SS: -0.064088 ns (at least 0), u_agent.entry_state[2][6]$_SDFFCE_PP0P_/QN to _19577_/ENA; 141 of 15874 endpoints miss, by 3.205 ns in all
  fail slew/func/SS: 43 pins over; worst _17744_/A2 0.4565 ns (at most 0.32)
  fail flc_slice: build/signoff/flc_slice/report.json says FAIL

- Crossings: the scan stitching ended chain 6's clk_reg share on the first
  stage of the acknowledge synchronizer, whose output then also drove the
  chain's lockup latch. The stitching now keeps synchronizer first stages
  off segment ends (``flow/scripts/top_scan_stitch.tcl``). It was run
  through global placement in a scratch clone and has not been built to
  sign-off.
- IR drop: the worst point is an L2 output buffer in the west strip beside
  ``u_slice1``, where ``signoff_r4`` also read its worst (1.77%). The top's
  share is 1.8%.
- Routing: one M6 short on a slice status pin at the east edge of
  ``u_slice3``, as in ``signoff_r4`` (bit 104 there). The router's wire
  enters the slice's obstruction by 0.23 um beside the pin.
- DRC: all 178 markers stand at x 221.83 um, the west end of the M8 straps
  over the mirrored east slices, at every M6 supply row. An M8 shape ends
  3 nm west of each strap. It was not found among the supply shapes of the
  final database in a scratch session, so the cause is not traced. The
  H-tree's width markers of ``signoff_r3`` are gone with the triple width.
- Setup: the worst paths end at the enables of the agent's clock gates,
  which hang on leaf buffers one stage above the registers that launch the
  enable logic (0.81 ns of logic). The ECO session read -2.1 ps on the same
  database, and the difference from sign-off was not traced.

================================  ======================  ======================
Figure                            signoff_r3              signoff_r5
================================  ======================  ======================
Global route overflow             316                     251
Detailed route                    12 violations, 49 min   3, 26.6 min; 1 after ECO
LVS                               2 shorts (tap nets)     pass
DRC                               16 H-tree width         178 M8.L.1 at strap ends
Setup, func, SS                   -73.1 ps (376)          -64.1 ps (141)
Hold, all modes, FF               -22.7 ps (155)          +2.2 ps
Signal slew over 0.32 ns, SS      203 pins                43 pins
Static IR drop (pads)             2.92%                   1.86%
Hold cells, share                 4.57%                   7.58%
Power                             344.3 mW                344.8 mW
================================  ======================  ======================

3 Own checks
============

The slice's floorplan and scan check passes. Hold cells take 3.89% of the
slice's cell area and 7.58% of the top's, SLVT cells 3.94% and 2.19%. The
scan function proof holds at both levels, the slice's scan shift passes
(16 chains, 14,235 flops, 954 cycles) and the four-state check passes at
both levels.

The flat scan shift simulation of the top passes (16 chains, 118,667 flops,
7,484 cycles, 58 min of simulation).

4 Flat timing
=============

``scripts/flat_timing.py`` was run on the two sign-off runs' netlists and
parasitics (8 threads, in its own work folder beside the copy that
``make signoff`` started, which was stopped to leave the cores to it). Its
func session at SS took 8 min::

  flat_timing: func slow setup_wns -64.1
  flat_timing: func slow hold_wns -28.9
  flat_timing: func slow insertion_max 661.3 u_agent.entry_fields[0][163]$_DFFE_PP_/CLK
  flat_timing: func slow insertion_min 515.0 u_slice6/u_meta/u_pipe/p2_rdata0[56]$_DFFE_PP_/CLK
  flat_timing: func slow arrival_spread 146.3
  flat_timing: func slow tap_spread 11.8

The taps arrive at 347.3 to 359.0 ps, against 316.9 to 318.4 ps at the tree
stage and 410 to 428 ps for the double-width tree of ``signoff_r3``
(``flat_mixed_r1``). The latest clock pins are the top's own registers, so
the insertion and skew misses come from the top's register subtrees as much
as from the taps. The func session at FF (7 min) read setup +158.6 ps, hold -30.1 ps
(TNS -5,125.4 ps), insertion 350.3 to 453.9 ps, an arrival spread of
103.7 ps and a tap spread of 11.3 ps. The chain hops of both sessions pass,
the least by 116.6 ps. The shift sessions had not finished when the
session's results were written down. ``make signoff`` runs them all.
