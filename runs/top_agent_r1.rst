================================================================================
The agent's fence, its clock gates and the routed ECO (top_agent_r1, top_agent_r2)
================================================================================

``signoff_r8``'s top missed setup by 26.6 ps at SS on 63 endpoints, all
inside or at the agent, and had one M7 spacing marker at the south band's
clock feed. This record traces both to their cause and follows the fixes
through two top builds in a scratch folder. Both builds read the slice of
``signoff_r8`` (its views, GDS and sign-off folder; the slice build repeats
exactly at 12 threads), and both ran at ``FLOW_CORES=12``.

1 Cause of the setup misses
===========================

The 63 endpoints of ``signoff_r8`` at SS fall in three groups (the sign-off
run's ``timing/func/SS/sta.tsv``):

=====================================  =========  ===========
Group                                  Endpoints  Worst
=====================================  =========  ===========
``meta_rsp_tag`` to agent clock-gate   50         -25.7 ps
enables (``_195xx_*/ENA``)
``u_agent.entry_state[0][3]`` to       8          -26.6 ps
``u_agent.up_flit[0][*]``
``evict_out_ready[4..7]`` to the east  4          -8.9 ps
slices' pins
=====================================  =========  ===========

The agent's fence (``flow/flc_top/macros.tcl``) stood in the spine from
y 41 to 184 um, 27.5 um wide, and held 7,186 cells at 38.5% (global
placement's region report, 1,515 um2 in 3,934 um2). The registers spread
over its whole height (y 41 to 183 um). The fence takes the agent's
registers and the gates that feed only them, but the cone search stopped at
clock gates, so none of the agent's clock gates was fenced. In the final
database all 249 agent clock gates (the 51 of synthesis and the clones
that ``htree.tcl`` makes to split their register groups by location) stood
outside the fence on its 3 um margins (x 188 and 217 um), and so did their
enable logic. The worst enable path ran from the
``meta_rsp_tag[4]`` pin at the south edge through cells at y 53.7, 117.7,
128.0, 168.2 and 192.0 um (above the fence, in the channel under slice 2)
back to its clock gate at y 107.5 um: some 285 um of vertical travel for a
gate 107 um from the pin. The ``up_flit`` paths reach a 41-load decode net
over three BUFx24 wire buffers and the ECO's split buffer, whose loads
cover the fence's 143 um.

2 Fix: the fence takes the clock gates and follows its content
==============================================================

``macros.tcl`` now adds to the agent's members every clock gate whose gated
clock reaches only agent registers (51 at the floorplan), and the cone
search walks back from those gates too, so their enable logic joins the
fence (4,876 gates, against 4,642). The fence keeps the spine's width less
3 um a side and takes the height that holds its cells at 55%::

  [INFO FLW-0935] macros: 51 clock gates drive only the agent's registers
  [INFO FLW-0934] macros: 4876 gates feed only the agent's registers and clock gates
  [INFO FLW-0936] macros: agent cells 1448.9 um2, fence top at 136.31 um
  [INFO FLW-0932] macros: 7471 cells of u_agent fenced at 189.162 41.04 216.702 136.08

After placement all 51 gates stand inside the fence and the registers span
y 41.0 to 135.5 um. The clones that ``htree.tcl`` makes at the tree stage
join no fence: of the 209 agent clock gates after the tree stage, the 51
originals stand inside and most of the 158 clones on the fence's margins
(56 at x 188 um, 86 at x 217 um). Their enable wires are then up to the
fence's width longer; adding each clone to its original's fence was not
tried.

3 top_agent_r1: floorplan to routed ECO
=======================================

Top flow from the floorplan on ``signoff_r8``'s top netlist and slice views.

Tree stage (``4_1_cts.log``), against ``signoff_r8``:

================================  ==================  ==================
Figure                            signoff_r8          top_agent_r1
================================  ==================  ==================
Setup after repair                -7.98 ps            +25.36 ps
Setup TNS                         -74.81 ps           0
Hold after repair                 -7.81 ps            -14.66 ps
Hold TNS                          -45.48 ps           -120.85 ps
Setup repair time                 326 s               69 s
South band root                   y 100.4 um          y 76.8 um
South band mean, pads             614.1 ps, 1 pad     593.5 ps, none
Top registers (estimate)          590.7 to 627.5 ps   578.8 to 616.9 ps
Global route overflow             64 (M6)             65 (M6)
================================  ==================  ==================

The worst hold at the tree stage is ``u_slice1/evict_out_ready`` (an L2
input to a west slice), as ``u_slice3/evict_out_ready`` was in
``signoff_r8``; the hold repair cannot pad it without failing its setup.

The routed database read from its extracted parasitics before the ECO: no
setup endpoint below 0 at either corner, hold -7.07 ps (TNS -33.64 ps),
against setup -23.62 ps and hold -6.65 ps in ``signoff_r8``. Round 1
ended its session at setup +8.81 ps and hold +1.13 ps on estimates, with
0 nets split and 0 routing violations (``signoff_r8``'s round 1 ended at
171).

Round 2 then read round 1's routed result at setup -45.19 ps (TNS
-589.59 ps) on 20 agent registers, ``u_agent.entry_fields[*][24 + 40 k]``.
Each is fed from ``meta_rsp_data[36]`` through an HB4xp67 that the tree
stage's hold repair put at the pin, a port buffer and a wire buffer that
round 1's slew repair added::

  meta_rsp_data[36] (in)                          24.79  1082.06
  hold31357/Y (HB4xp67_ASAP7_75t_R)     slew 212.5 184.05  1266.11
  input5597/Y (BUFx2_ASAP7_75t_L)                 81.18  1347.29
  wire31340/Y (BUFx6f_ASAP7_75t_R)  16 loads      81.86  1429.16
  u_agent.entry_fields[1][24]$_DFFE_PP_/D         11.81  1440.97   slack -45.19

while the same pin had 109.6 ps of hold slack at FF. The ECO's setup
repair only resizes, swaps pins and clones, and takes no hold cell down
in size. The tree stage already shrinks hold cells on setup-critical
paths, but at that stage the path was not within its 20 ps window.

4 Fix: hold cells shrunk in each ECO round
==========================================

The tree stage's step is now ``flc_shrink_hold_cells`` in
``flow/scripts/hold_repair.tcl``, and each routed ECO round of the top
calls it after its repairs with the round's setup margin
(``ECO_SHRINK_HOLD=1``; the slice's ECO is unchanged). On round 2's input
of ``top_agent_r1`` the step alone gave::

  before  u_agent.entry_fields[1][24] setup -45.19 ps, hold 109.64 ps, HB4xp67
  [INFO FLW-0964] hold repair: 182 of 282 hold cells on setup-critical paths made smaller
  after   u_agent.entry_fields[1][24] setup +15.84 ps, hold 74.69 ps, HB1xp67
  worst setup -45.19 -> -2.32 ps, worst hold -4.32 -> -4.32 ps

``top_agent_r2`` runs both ECO rounds again with this step, from the same
routed database as ``top_agent_r1`` (its ``5_2_route_pre_eco.odb``).

5 The M7 marker and the ECO's keep-outs
=======================================

The marker of ``signoff_r8`` stands between the south band feed's 1.5 um
M7 jog (``htree_top_south_0_out`` at x 210.960 um, 0.096 um wide, under
the H-tree's rule) and ``net31644``, which round 1 of that run routed 89 um
down the spine on the track at x 210.832 um: 0.064 um between the edges,
where the technology's spacing table asks 0.072 um beside any wire wider
than 0.033 um. The jog was there from the main route on; the net came in
with round 1 (read from the round's input and output databases). Both
rounds' router reports had no violation at that place, and a run of the
router's own check on the flow's database over a 20 um box around it
reported 13 single-net markers there but not this one, so the router does
not see this pair. The same class of marker was found once before, beside
``htree_west_out`` in ``signoff_r4``.

The ECO's detailed route now has keep-outs on M6 and M7 along each long
side of every wire of a net with a routing rule, from 0.072 um to 0.096 um
off its edge (``flow/scripts/ndr_guard.tcl``, ``TOP_ECO_NDR_GUARD``). They
cover the track 0.064 um from the edge and leave the next one free, and
they leave the database after the route. On ``signoff_r8``'s routed top the
172 keep-outs overlap the wires of one signal net, ``net31644``, at
exactly the marker's box::

  [INFO FLW-1014] ndr_guard: 172 keep-outs beside the M6, M7 wires of 27 nets with a routing rule
  overlap net31644 M7 210832 23696 210832 109712 keepout 210816 99680 210840 101248
  total overlaps 1

In ``top_agent_r1`` round 1 placed 162 keep-outs and ended with 0
violations.

6 top_agent_r2: both ECO rounds again, and its sign-off run
===========================================================

Rounds 1 and 2 ran again with the keep-outs and the hold-cell step on
``top_agent_r1``'s routed database (same input, same figures before
repair). Round 1 shrank 6 of 12 hold cells within the 20 ps window and
ended with 0 routing violations; its routed result read setup -5.25 ps
(TNS -29.69 ps) and hold -4.33 ps, against -45.19 ps and -4.32 ps without
the step. Round 2 shrank 56 of 115, ended its session at setup +1.72 ps and
hold -4.33 ps, and its router went from 2 violations to 0 in 34
iterations.

``signoff run signoff/flc_top.toml`` on the result (49 min) ended
``SIGNOFF FAIL flc_top (not signed off): 18 passed``:

=============================  ====================  ======================
Figure                         signoff_r8            top_agent_r2
=============================  ====================  ======================
Setup, func SS                 -26.6 ps, 63 ends     +1.5 ps
                                                     (``evict_out_ready[7]``)
Hold, func FF                  +5.5 ps               -4.7 ps on 4 ends
                                                     (``evict_out_ready[0..3]``)
Routing markers                1 (M7)                0
DRC (deck)                     pass                  pass
Cell area                      4,821.1 um2           4,583.3 um2
Wire length                    877,656 um            842,664 um
Clock skew (sign-off figure)   62.0 ps               45.0 ps
Port skew (sign-off figure)    33.8 ps               25.3 ps
=============================  ====================  ======================

The routing check asked for the pending row ``flc_top:routing`` to be
removed, since nothing fails under it. The timing figures leave out the
paths of the 14 unclocked registers named below.

The run also failed structure, crossings, equivalence with the synthesized
netlist and with the RTL, the gate-level runs, power and IR, and the
constrained-endpoint check, all on one cause: clock gate ``_19574_`` had no
net on its clock pin, so 14 agent registers (``u_agent.entry_addr[2][*]``)
took no clock, and the gate-level workload failed in the metadata pipes
of the slices. The record check failed on figures that differ from the
recorded ones of ``signoff_r8``, as a changed design must.

7 The unclocked gate
====================

Replaying the tree stage on ``top_agent_r1``'s placed database showed the
pin connected after ``htree.tcl`` (to ``htree_top_south_out``) and
unconnected after ``clock_tree_synthesis``. ``htree.tcl`` puts each clock
gate at the centre of the registers it drives, and ``_19574_`` and
``_19576_`` got the same point (198.789, 69.872 um); the tree builder then
left one of the two sinks without a net. In the wider fence of
``signoff_r8`` no two drivers shared a point. Two fixes
(``flow/scripts/htree.tcl``, ``flow/scripts/top_post_cts.tcl``):

- every leaf driver takes a point of its own, one site east of a taken
  one (508 distinct points on the same database, and ``_19574_`` on
  ``clknet_leaf_25_htree_top_south_out`` after the tree builder);
- the tree stage stops (FLW-1016) if any clock gate or leaf driver has no
  net on its clock pin. The check stops on ``top_agent_r1``'s tree-stage
  database (``1 leaf drivers without a clock: _19574_``) and passes on
  ``signoff_r8``'s.

8 top_agent_r3: the tree stage again, and the keep-outs set aside
=================================================================

The top flow ran again from ``top_agent_r1``'s placed database with the
fixes of section 7 (``51d2842``). At the tree stage every clock gate and
leaf driver took a clock (FLW-1017); setup read +25.26 ps and hold
-14.36 ps after repair, and global routing ended with 65 overflowing edges
on M6, as in ``top_agent_r1``. The routed database read setup -4.51 ps and
hold -5.63 ps before the ECO.

Round 1 (with the keep-outs) shrank 5 of 10 hold cells and ended its
session at setup +9.44 ps and hold -0.03 ps, but its router stopped at 132
violations, mostly on M2 and M3 at pins, as round 1 of ``signoff_r8`` had
stopped at 171. Round 2 read its result at setup -21.02 ps and hold
+2.31 ps and repaired to +10.97 and +3.69 ps, and then its router stopped
on an open net::

  INSTTERM: (INST/CELL/TERM/NET) htree_tap_4 BUFx24_ASAP7_75t_L Y htree_tap_4_out
  [ERROR DRT-0206] checkConnectivity error.

The open end is the via stack at the tap buffer's output (308.94, 570.06
um), where the tap net meets its M7 run up to slice 4. Round 2 ran again
on the same input without keep-outs and stopped on the same open net, so
the damage came with round 1's result. Round 1's marker report has two
markers in that channel between a keep-out and a rule wire::

  Metal Spacing  srcs: obstruction: net:htree_east_north_out  (308.604, 565.344) - (308.736, 565.376) M6
  Metal Spacing  srcs: obstruction: net:htree_feed_middle_out (308.604, 565.216) - (308.736, 565.248) M6

The feed buffer of the middle band stands beside tap 4's buffer there, so
the keep-outs of one rule wire came within the spacing of the next. How
round 2's router came to open the tap net from what round 1 left there was
not traced. In ``top_agent_r2`` (another tree
stage) round 1 ended with no marker. The keep-outs are therefore off by
default (``TOP_ECO_NDR_GUARD`` empty) until strips that come near another
rule wire are left out, and the ECO rounds ran a third time from the same
routed database without them.

9 top_agent_r3 without keep-outs, and a partial sign-off run
============================================================

Both ECO rounds ran a third time from ``top_agent_r3``'s routed database,
without keep-outs. Round 1 shrank 5 of 10 hold cells and ended with 123
router markers, none on a rule wire, all on M2 to M5 and their vias (as
round 1 of ``signoff_r8`` had ended at 171). Round 2 read its result at
setup -24.89 ps (TNS -45.04 ps) and hold +0.45 ps, ended its session at
+11.52 and +0.51 ps, and its router ended with 0 markers in 4 iterations.

``signoff run -j 14 signoff/flc_top.toml --only
structure,crossings,constrained,slack,routing,electrical,equiv,rtl`` on
the result (a partial run, so no sign-off; DRC, LVS, the gate-level runs,
power and IR were not run on this build):

- structure, crossings, equivalence with the synthesized netlist and with
  the RTL, and electrical pass: every register is clocked.
- slack: every setup and hold item passes; the only failing item asks for
  the pending row ``flc_top:slack`` to be removed. Worst func setup
  +9.8 ps at SS (``evict_out_ready[6]`` into slice 6), worst func hold
  +0.4 ps at FF (``evict_out_ready[1]`` into slice 1).
- routing: no marker; the only failing item asks for the pending row
  ``flc_top:routing`` to be removed.

- constrained: the check had not finished when this record was written,
  so its result is not known here.

Flat timing, insertion delay and skew were not run on this build.
