Top build to GDS and its first sign-off run (top_full_r2)
=========================================================

1 Builds
========

Two clean clones of commit 0c11e3e, each at 8 threads:

* ``fresh_r1``: ``make signoff`` from an empty build folder. It built the
  slice to GDS and its views, ran the slice's sign-off run (24 checks pass,
  open ``ir``, ``slack``, ``clocks``, ``electrical``, the same figures as
  ``slice_full_r1``), built the top through detailed route and its final
  stage, and stopped at the GDS merge::

    [ERROR] LEF Cell 'flc_slice' has no matching GDS/OAS cell. Cell will be empty.

  The top's configuration did not name the slice's layout for the merge;
  it does now (``ADDITIONAL_GDS`` in ``flow/flc_top/config.mk``, f540b95).
* ``top_full_r2``: the clone of ``top_full_r1``, whose slice had been built
  there from the same slice inputs, rebuilt the top from its floorplan with
  ``make signoff``, stopped at the same merge, and after the fix ran the
  flow's merge target alone (``do-gds-merged``) and then the top's sign-off
  run and the own checks. Both builds gave the same top: 12,189 hold
  buffers, setup -75.0 ps and hold +12.1 ps after the tree (placement
  parasitics), 1,610 overflowing edges after global route, and 192
  violations after detailed route.

In ``top_full_r2`` the sign-off runs of the slice and of the top were
killed by the kernel for memory twice (Out of memory: Killed process,
11.5 GB and 9.5 GB of the sign-off command alone): once beside the own
checks and ``fresh_r1``'s detailed route, once beside the own checks only.
The top's run was then repeated alone, then the own checks, then flat
timing, and the slice's sign-off folder was taken from ``fresh_r1``, which
built the same slice. ``make signoff`` now runs the top's sign-off run and
the own checks one after the other.

2 Tree, global and detailed route
=================================

The tree stage put the eight taps at 327.1 to 328.6 ps at SS (1.5 ps of
spread) and the top's registers at 594.7 to 637.7 ps, then inserted 12,189
hold buffers; setup -75.0 ps and hold +12.1 ps at placement parasitics.

With the L2 pins on their slice pins' layers and 13,634 M7 keep-outs
around the power via pads (runs/top_route_r1.rst, section 8), global route
ended with 1,610 overflowing edges, 1,284 of them on M7, nearly all in
gcells of zero capacity where a via stack column meets a slice rail row::

  M7             3338944        208638            6.25%             0 /  2 / 1284
  Total         11108850       1714410           15.43%             7 /  5 / 1610

Over a slice the top has only M7, which runs north-south, so a net cannot
move sideways there: a relay run that enters a slice in a stack column
crosses a zero-capacity gcell at every rail row. 47 of the 544 relay runs
were guided down stack columns and 103 around the slices, though their
relays and stations stand at one x clear of the columns (``bus_relay_26``:
relay and station at x = 60.3 um, guide down the column at 25.65 um). Why
the router leaves the direct column is not yet known.

Detailed route took 64 passes in 82 minutes and went from 21,370
violations to 192, all but three on three relay runs::

  [INFO DRT-0199]   Number of violations = 21370.
  [INFO DRT-0199]   Number of violations = 10209.
  [INFO DRT-0199]   Number of violations = 611.
  [INFO DRT-0199]   Number of violations = 192.

``scripts/drc_summary.py`` on the router's final report::

     76  Short                  M6   interior    inst net   (362.101, 33.728) inst:u_slice7 net:bus_relay_476
     61  Short                  M6   interior    net        (362.101, 33.728) net:bus_relay_476 net:VSS
     19  Lef58CutSpacingTable   V6   interior    net        (266.464, 110.208) net:bus_relay_362
     16  Metal Spacing          M7   interior    net obstruction (43.798, 82.084) obstruction:  obstruction:  net:bus_relay_51
      8  Short                  M7   interior    net obstruction (43.839, 82.084) obstruction:  net:bus_relay_51
      8  Metal Spacing          M7   interior    net        (43.776, 82.148) net:bus_relay_51 net:VSS
      3  Rect Only              M6   interior    net        (308.752, 569.968) net:htree_tap_4_out

3 Sign-off run of the top
=========================

``signoff run signoff/flc_top.toml`` on ``top_full_r2``. The final
netlist declares each relay run's net with the name of its relay buffer
(``bus_relay_0`` is both a wire and a cell), which Yosys and Icarus refuse::

  final.v:74027: ERROR: Cannot add cell `\bus_relay_0' because a signal with
  the same name was already created

so ``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``, ``ir`` and
the gate-level runs of the final netlist did not run, and the parasitics of
the 544 relay runs were not read (``parasitics``: 544 of 54,445 nets).
The runs now get net names of their own (``bus_relay_run_N``,
``flow/flc_top/macros.tcl``, 5f6939a); the top was not rebuilt with it.

The results, as the run printed them, are in section 5.

5 Sign-off results of the top
=============================

The summary line and the failed or open checks, shortened::

  SIGNOFF FAIL flc_top (not signed off): 9 passed; failed: size, placement,
    macros, grid, antenna, corners; open: gatesim, equiv, rtl, structure,
    crossings, routing, power, ir, drc, lvs, parasitics, slack, clocks,
    electrical, levels, record; not applicable: frozen, rebuilt, faults

  FAIL  size, placement, macros, grid, antenna, corners
        fail pending/*: nothing fails under the pending row ...: remove the row
  OPEN  slack  setup/func/SS: -0.39261 ns, u_slice5/scan_out[3] to
        u_slice4/scan_in[3]; 1191 of 15834 endpoints miss, by 54.33 ns in all
        hold/func/SS: -0.11324 ns, u_slice2/status_word[2] to
        u_cfg_bcast.status_words[66]; 323 of 15801 endpoints miss
        hold/func/FF: -0.14936 ns, u_agent.entry_addr[1][57] to
        u_agent.entry_fields[1][194]/SI; 1402 of 15801 endpoints miss
        output_hold/func/FF: -0.044011 ns, u_slice7/evict_out_data[249] to
        evict_out_data[2041]; 3933 of 5537 endpoints miss
  OPEN  clocks port_skew/func/SS/clk_l2: 0.14013 ns (at most 0.04545),
        u_agent.entry_fields[1][172] at 0.9793, mean 0.8392; 144 of 2070
        slew/func/TT: 86.959 ps (at most 60); 36 of 4835 pins over
  OPEN  electrical slew/func/SS: 312 pins over; worst wire24220/A 0.6785 ns
  OPEN  routing 159 M6 shorts, 19 V6 cut spacing, 8 M7 spacing, 1 M7 short,
        3 M6 rect-only, all on bus relay runs and htree_tap_4_out
  OPEN  lvs    2 shorts: VDD to VSS to bus_relay_104 to bus_relay_106,
        bus_relay_25 to bus_relay_51 to the inside of u_slice3
  OPEN  drc    M6.W.2 1102, M7.W.2 678, V8.S.1-2 6678, M6.AUX.3 8, M6.W.3 7,
        V6.S.1-2-3 2, on 632 of the die's 3157 windows
  OPEN  gatesim synthesized netlist: every test fails at time 0 on
        flc_meta_pipe.sv:760 "down-queue claim count out of step" in
        u_slice1; final netlist: did not build (name clash)
  OPEN  rtl, structure, crossings, equiv, power, ir: did not run (name clash)
  OPEN  parasitics 544 of 54445 nets without parasitics (the relay runs)
  OPEN  levels  flc_slice: no run of its own has judged this GDS
  OPEN  record  runs/signoff.csv has no row for flc_top

The six rows that nothing fails under any more are taken out of
``signoff/pending``. The maximum-width and V8 faults stand in the via
stacks from the slices' M6 rails to the M9 straps, whose 1.6 um pads on
M6 and M7 are wider than the 640 nm that the deck allows; the stacks need
narrower pads or arrays split to the rule, which the top's grid script
(``flow/flc_top/pdn.tcl``) does not do yet.

The synthesized netlist's gate-level failure comes from the slices' reset:
at the top it passes through reset registers, which power up in any
state, so at the first edge a slice could be out of reset with its
registers unset and its assertion fired. The slice's assertions now wait
for a first reset, as the agent's already did (6bfedf3); the run was not
repeated.

The worst setup paths at every corner are scan hops into a slice's
``scan_in`` (from another slice's ``scan_out`` at SS, from a top lockup
latch at TT and FF), timed at the functional period; the worst hold paths
run from a slice's ``status_word`` into the top's broadcast registers (SS,
TT) and inside the agent (FF). The other failing endpoints were not sorted
in this run.

4 Own checks
============

``make own-checks-layout`` on ``top_full_r2``:

* floorplan check of the slice: fails on utilization (65.0% against the
  45-65% band), the other 13 checks pass;
* ``layout_shares.py``: hold buffers 17.75% of the top's cell area (12,189
  cells, 888.6 of 5,006.7 um2) and 12.41% of the slice's, against under 10%;
  SLVT 2.09% of the top's cells and 3.93% of the slice's;
* scan shift of the routed slice: passes (16 chains, 14,235 flops, 954
  cycles);
* four-state check: passes on the routed slice (11 control outputs, 1,000
  cycles after reset), fails to compile the top's final netlist (the name
  clash above);
* scan shift of the flat top: fails to compile the top's final netlist (the
  name clash above).

6 Flat timing
=============

``make flat-timing`` on the sign-off outputs of ``top_full_r2`` (the
slice's from ``fresh_r1``): both final netlists linked flat, the top's SPEF
and the slice's SPEF on each of the eight slices, four sessions (func and
shift, SS and FF). The relay runs' parasitics were not found (``Warning
1652: ... pin bus_relay_374:120 not found``), as in the sign-off run. The
script's worst slack first came from the first path group only (+608.6 ps
at SS while TNS stood at -60 ns); it now reads ``worst_slack``::

  flat_timing: func slow setup_wns -749.7
  flat_timing: func slow hold_wns -205.6
  flat_timing: func slow setup_tns -60023.6
  flat_timing: func slow top_to_slice_setup -21.2
  flat_timing: func slow slice_to_top_hold -124.0
  flat_timing: func slow insertion_max 1047.1 u_agent.entry_fields[1][172]$_DFFE_PP_/CLK
  flat_timing: func slow insertion_min 734.6 u_slice4/u_compress.u_ingress/beat_data[31]$_DFFE_PP_/CLK
  flat_timing: func slow arrival_spread 312.5
  flat_timing: func fast setup_wns -461.2
  flat_timing: func fast hold_wns -226.8
  flat_timing: func fast arrival_spread 271.5
  flat_timing: FAIL, shift slow 11397 of 118837 clock pins timed

All 96 chain hop figures (up and down, setup and hold, both modes and
corners) pass, the least at 69.4 ps. The worst func setup path ends on a
scan input (``u_slice4/u_down.out_body[49]/SI``, arrival 2,314 ps), so the
flat constraints time scan paths in func mode. In shift mode only 11,397 of
the 118,837 clock pins are timed. Insertion delay and spread fail their
limits (595 ps and 100 ps) by far; the latest pins are the top's agent
registers.
