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
