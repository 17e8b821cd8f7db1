================================================================================
Top static drop at the slices' centres (top_ir_r1)
================================================================================

The top of ``signoff_r3`` read a static drop of 2.915% on VSS and 2.143% on
VDD against its 1.8% share, fed at 16 um pads on a 40 um grid. The worst
points were the eight slice instances themselves::

  u_slice0,VSS,M1,96.6600,658.3680,0.020405
  u_slice2,VSS,M1,96.6600,286.8480,0.020331
  u_slice1,VSS,M1,96.6600,472.7040,0.020162
  u_slice3,VSS,M1,96.6600,101.1840,0.019859
  u_slice4,VSS,M1,309.2040,658.3680,0.009685

The solver takes a hardened slice's whole current (39.7 mW each) at its
centre and joins that node to each of the slice's M6 supply rows at the
centre's x. The segment currents show 0.9 to 1.9 mA a row flowing along the
rows' 0.288 um M6 from the centre to the nearest M9 stacks. The four west
slices read twice the drop of the east ones with the same grid, because the
M9 straps that stand under a pad lie 15.6 um from a west slice's centre and
1.9 um from an east one's. M9 straps that no pad covers carry little, since
over a slice no horizontal layer of the top joined them: the core grid's M8
stops at the slices' halo.

1 Trials
========

Each trial ran the floorplan's grid script and ``pdngen`` on the tap-cell
database of ``signoff_r3``'s top in a scratch session, wrote the feed points
with ``scripts/ir_sources.py`` from that grid, and then repeated the
sign-off's IR script on it (the same layer resistances and feed boxes) with
the slices' power alone, since the top's own cells stand unplaced at that
stage. The base grid gave the sign-off's figures to the digit, so the
trials compare directly.

=====================================================  =======  =======
Grid                                                   VDD      VSS
=====================================================  =======  =======
``signoff_r3``'s grid                                  2.14%    2.91%
M9 pairs at 10.121 um, each column's pin between       2.46%    2.86%
the pair's straps, 2.1 um from each
the same with the straps 1.8 um from the pin           2.49%    2.84%
M8 straps of the core grid's pattern over the slices   5.52%    7.35%
M8 straps over the slices' supply rows (built)         1.37%    1.47%
=====================================================  =======  =======

Moving the M9 stacks next to the slices' centres changed nothing, because
the straps there stand under no pad. The core grid's M8 pattern over the
slices crossed the M9 stacks of the other net, so ``pdngen`` left out most
of the stacks into the slices' M6.

2 Fix
=====

``flow/flc_top/slice_m8.tcl`` (the pdn stage's post hook) puts an M8 strap
of 1.6 um over each of a slice's 32 VSS and 32 VDD M6 rows, of the row's own
net, widened away from its partner row, 512 straps in all. The existing M9
stacks already land on those rows, so the straps tie every M9 strap of a
net to every other along the row without a new via, and M7 over the slices
stays as it was for the H-tree. The straps keep inside the slices and 2.1
um apart between pairs. M8 takes no signal at the top (the router's M8 has
no capacity), and the deck's M8 spacing rules between long straps are ones
that stock blocks also show.

3 Not checked
=============

The trials left out the top's own cells (27 mW), so the built grid is
judged again by the top's sign-off run. DRC and LVS of the new straps were
not run here.
