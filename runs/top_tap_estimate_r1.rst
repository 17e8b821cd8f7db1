================================================================================
H-tree taps and the top's band target (top_tap_estimate_r1)
================================================================================

Flat timing of ``signoff_r8`` put the latest clock pin at 639.3 ps and the
arrival spread at 109.3 ps, against 595 and 100 ps. This run reads where
the time goes, from the flat block and from the top's H-tree stage by
stage, finds three causes, and judges the fixes at the tree stage and at
global route. No routed build has the fixes yet.

1 Where the clock arrives
=========================

An STA session in a scratch folder linked both levels of ``signoff_r8``
flat with the sign-off run's SS SPEF files and the func SDC (as
``scripts/flat_timing.py`` does) and wrote the late arrival at every
``clk_l2`` register and SRAM clock pin (118,805 pins). Slice figures count
from the slice's first clock cell, the tap, whose arrival is given below.

=======================  =======  ========  ========  ========
Group                    Pins     Min (ps)  Mean      Max
=======================  =======  ========  ========  ========
slice, from its tap      14,263   184.8     230.4     260.0
slices, from the pin     114,104  530.0     586.4     622.8
top, ``u_agent``         2,543    595.3     617.2     639.3
top, ``u_bus_south``     544      609.7     616.0     622.5
top, ``u_bus_mid``       544      584.6     591.8     607.6
top, ``u_bus_north``     544      589.6     594.2     601.7
top, ``u_cfg_bcast``     304      569.8     588.7     608.4
top, all registers       4,701    569.8     608.1     639.3
=======================  =======  ========  ========  ========

Inside a slice, 90% of the pins lie between 213.5 and 245.9 ps. The early
tail is the chain input registers on their own branch (``u_up`` from
184.8 ps), and the late tail is the unpacker's ``held`` registers (up to
260.0 ps). The taps came in at 362.5 to 362.7 ps (0 to 3), 353.0 and
353.3 ps (4, 5) and 345.3 and 345.5 ps (6, 7). So the slices alone reach
622.8 ps, and the top's registers stand 21.7 ps after the slices' mean.

2 The H-tree stage by stage
===========================

The same figures at each H-tree cell, from the routed top with the SS SPEF
and the slice's SS view, against the tree stage's estimate on the same
``signoff_r8`` database (``4_cts.odb`` with the flow's wire figures). Each
cell is ``BUFx16f`` in LVT, the taps ``BUFx24``.

==========================  ============  ============  =============
Pin                         Tree stage    Routed        Routed slew
==========================  ============  ============  =============
``htree_west/A``            180.9         179.8         72.3
``htree_west_north/A``      232.5         234.4         62.9
``htree_east_north/A``      232.2         227.8         41.9
``htree_tap_0/A``           307.6         305.3         108.8
``htree_tap_4/A``           306.7         295.6         109.7
``htree_tap_6/A``           302.5         290.2         93.3
``htree_tap_0/Y``           357.0         353.0
``u_slice0/clk_l2``         382.5         362.4         33.8
``u_slice4/clk_l2``         381.6         352.8         33.9
``u_slice6/clk_l2``         375.6         345.1         33.4
==========================  ============  ============  =============

Cells give 232 ps of the 362 ps to a west tap, wires the rest.

3 Causes
========

West column run. In the SS SPEF the west column net ``htree_west_out``
has 63 resistors and 2,507.6 ohm, and the east one 7 and 1,463.2 ohm, for
the same 106.3 um. The DEF shows the west run on M6 at y 380.496 um,
broken every 5.4 um by a dip through M5 to M4. An M8 VDD strap runs over
the middle channel (y 379.68 to 381.28 um), fed from each M5 strap by a
via stack whose M6 landing spans y 380.213 to 380.747 um, and the west
column buffer stood on the row above the channel's centre, so its run
took that track. The east buffer stood on the row below, and its run at
y 379.984 um passes under no stack. The extra kilohm makes the west half
buffers' input 6.6 ps later with a 63 ps slew (42 ps on the east), and
taps 0 to 3 9.6 ps later than 4 and 5.

Tap runs estimated as signal nets. The estimate at the tree stage gives
the run from a tap buffer to its slice's clock pin 25.5 ps, with a slew of
79.8 ps at the pin, where the routed run takes 9.4 ps (33.8 ps). The run
is 92.5 um of M7 (1,252 ohm and 10.4 fF in the SPEF), but the estimate
gives it 14.3 fF of wire, the platform's signal figure. With the signal
figures set to the M7 clock figures for a trial, the same session gave
10.1 ps and 37.0 ps. The estimator takes these nets for signal nets,
since their only load is the slice view's clock pin. The top's bands are
balanced to the mean tap plus the slice's latency, so they were balanced
to taps 16 ps too late, and with the west run's detour and the view's
mean latency (221.4 ps against 230.4 ps in the flat block) the routed
bands stood 21.7 ps after the slices' mean.

LVT clock cells. The plan keeps clock buffers in LVT. Routed, that
leaves the taps at 345 to 363 ps against the 350 ps share, and with the
slices' 260 ps no tap arrival above 335 ps meets 595 ps.

4 Changes
=========

- ``flow/scripts/htree.tcl``: the trunk, tap, band feed and subtree
  buffers, the top's clock gates and leaf drivers are SLVT. The two
  column buffers stand side by side on the row below the middle
  channel's centre, 2 um apart.
- ``flow/scripts/htree.tcl``: a clock gate copy or leaf driver whose
  group lies inside a fence joins it. Before, 158 of the agent's 209
  gates stood on the fence's margins (``top_agent_r1``), and in
  ``signoff_r8`` the agent's 30 latest registers hung 8 to 27 um from
  gates there, in groups of 15 or 16, where the ten earliest hung 4 to
  16 um from theirs in groups of 2 to 5.
- ``flow/scripts/top_post_cts.tcl``: the taps are read once with the
  signal figures set to the clock figures, and the platform's figures
  are then set again. The band target, FLW-0956 and FLW-0960 use those
  readings. The ``clk_reg`` subtree's buffers are found and upsized as
  SLVT cells.

The slice is unchanged, and no slice view changes.

5 Result at the tree stage
==========================

A scratch clone ran the top's tree stage (three threads) from the
placement of ``top_agent_r3`` with ``signoff_r8``'s slice views, once
with SLVT cells (t1), then with the column buffers moved (t1b), with the
tap reading (t1c) and with the fence join (t1e). ``top_agent_r3`` is the
same placement in LVT. From the stage's FLW lines and repair report:

=============================  ============  ============  ============  ============
Figure                         top_agent_r3  t1b           t1c           t1e
=============================  ============  ============  ============  ============
Taps, as the stage reads them  377.4-384.5   330.8-337.4   316.5-322.9   316.5-322.9
Band target                    603.8         556.9         542.5         542.5
Top registers, late            578.8-616.9   540.9-576.4   526.2-558.7   526.3-553.6
South band, late               578.8-614.6   545.3-576.4   527.6-558.7   528.1-551.5
FF: taps plus slice latency    378.8         364.5         350.9         350.9
FF: top registers' early mean  348.0         345.4         336.7         336.4
Setup after repair             +25.26        +25.39        +35.82        +35.73
Hold after repair              -14.36        -0.46         -4.96         -5.60
Hold cells inserted            304           228           229           171
Global route overflow          65            70                          45
=============================  ============  ============  ============  ============

In t1e, 390 new clock cells joined fences (FLW-0961).

t1 read within 0.2 ps of t1b. After repair the hold misses of t1c and
t1e are the eight ``evict_out_ready`` slice inputs at FF (-5.60 ps worst
in t1e, -34.86 ps in all), the inputs on which ``top_agent_r3``'s routed
ECO ended at +0.4 ps. Their setup slack at SS is about 43 ps, and a hold
cell there would take it under the stage's 40 ps setup margin, so this
stage leaves them to the routed ECO. Global route of t1b ended
with 70 overflowing edges (44 on M6, 26 on M7; ``top_agent_r3`` 65).

Carried over to the routed tree with ``signoff_r8``'s differences (the
routed taps 14 to 16 ps earlier than the clock-figure reading once the
west run is clean, the bands 4 ps earlier than estimated), t1e gives taps
near 300 to 309 ps, slices from 485 to 569 ps with a mean near 537 ps,
and top registers near 522 to 550 ps: the latest pin about 26 ps inside
595 ps and the spread about 84 ps. Section 6
checks this on a routed build.

6 Routed check
==============

t1e was then routed (``make top-route``, three threads, 0 violations at
the end of detailed routing) and extracted with the flow's ECO extraction
(``eco_extract.tcl``). An STA session with the SS Liberty files, the
slice's SS view and that SPEF read the clock beside ``signoff_r8``'s
database before its ECO, extracted the same way. This extraction reads
``signoff_r8``'s taps 3.5 ps later than sign-off's.

==============================  ========================  ========================
Figure, routed, SS              signoff_r8, before ECO    t1e, routed
==============================  ========================  ========================
``htree_west_north/A``          237.9                     201.2
``htree_east_north/A``          231.3                     200.8
Taps 0 to 3                     365.8 to 366.0            310.0 to 310.2
Taps 4, 5                       356.3, 356.6              310.1, 310.5
Taps 6, 7                       348.6, 348.8              303.1, 303.3
Tap spread                      17.4                      7.4
Top registers                   575.4 to 643.5            507.7 to 548.4
Top registers' mean             612.2                     532.1
Setup, SS, before the ECO       -30.77                    -6.88
==============================  ========================  ========================

The west column net now has 1,469.5 ohm in 8 pieces (east 1,443.0 ohm).
With the slices' own 184.8 to 260.0 ps and sign-off's 3.5 ps, the flat
block would reach its registers at about 484 to 567 ps, a spread of about
83 ps, with the top's registers' mean about 7 ps before the slices' mean
(about 536 ps). The ECO rounds, sign-off and flat timing of this build
were not run.

7 Flat timing of the routed scratch build
=========================================

The routed t1e was finished without its ECO rounds (a dry run of
``make top-done`` had left ``eco.done`` behind, so the rounds were
skipped), and ``signoff run --only parasitics,slack,clocks,electrical``
and ``make flat-timing`` (four threads) ran on it with ``signoff_r8``'s
slice sign-off folder. The top alone read setup -6.9 ps at SS (7
endpoints in the agent), hold -0.8 ps at FF (2 scan inputs) and 27 pins
over the slew limit, the state that the ECO rounds repair in
``signoff_r9`` (-4.5 ps, -5.6 ps and 300 slew misses at the round's 30% margin in its first
round). Flat, against ``signoff_r9``:

==============================  ====================  ====================
Figure                          signoff_r9            t1e, no ECO
==============================  ====================  ====================
Taps, SS                        349.6 to 366.9 ps     303.4 to 310.7 ps
Tap spread, SS                  17.4 ps               7.3 ps
Insertion, SS                   534.3 to 627.0 ps     488.2 to 571.2 ps
Arrival spread, SS              92.7 ps               83.0 ps
Arrival spread, FF              68.0 ps               58.9 ps
func setup, SS                  -2.1 ps               -8.2 ps
func hold, SS                   -11.5 ps              +10.4 ps
func hold, FF                   -19.4 ps              -9.0 ps
==============================  ====================  ====================

The latest pin, the spread and the tap spread now meet their limits,
with 23.8 ps, 17.0 ps and 12.7 ps to spare. The setup misses are the
paths that the ECO rounds repair at the top (``u_agent.up_flit[0][45]``,
-6.9 ps) and slice inputs behind them (``u_slice3``'s ``beat_limit[1]``,
-8.3 ps). The FF hold misses are the ``evict_out_valid`` registers of
four slices fed from ``evict_out_ready``, as in ``signoff_r9`` but half as
large. The top's own sign-off times that input against its own
registers' mean, where ``signoff_r9`` left +0.4 ps, and flat timing
against the whole block's, so the top's ECO needs a hold margin there
that covers the difference. This build is a scratch build without its
ECO; it is not a sign-off run.
