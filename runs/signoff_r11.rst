================================================================================
Release run of the repaired RTL with the early branch set (signoff_r11)
================================================================================

This run continues ``signoff_r10`` in its clone and build folder. The
clone was moved from c10719d to 2c1312c and then to 45f6448 (the early
branch step of the slice's routed ECO round, the SRAM views without power
for both sign-off configurations, and a fix to a log line of that step).
None of these commits changes an input of the slice's synthesis,
floorplan, placement, tree or routing, so the slice was taken up again at
the stage that changed, its routed ECO round:

* ``5_2_route.odb`` was set back to the detailed router's output of
  ``signoff_r10`` (``5_2_route_pre_eco.odb``, kept by that round) and the
  round's stamp ``eco.done`` removed;
* the top's build folder was removed, since the top is built on the
  slice's views;
* ``make signoff FLOW_CORES=12 SIGNOFF_FLAGS=--record`` was started.

The first start at 2c1312c stopped in the round itself, after the early
branch step had placed its buffer, on a log line that looked up the
buffer's cell over both corners' libraries (STA-2201); 45f6448 names the
cell from its argument, and ``make signoff`` was started again from the
same routed database.

1 The early branch
==================

The slice's chain input registers hang on an early branch of the clock
tree (``flow/scripts/post_cts.tcl``), which in ``signoff_r10`` came in
about 48 ps before the mean arrival for the up station and failed the port
register skew limit (50.9 ps against 45.45 ps). The branch taps a net of
the tree's third level, and the tree balances its third-level nets only
further down: the up station's feed, ``clknet_3_4_0_clk_l2``, arrives at
95.8 ps at SS and the down station's, ``clknet_3_3_0_clk_l2``, at
118.9 ps (the eight third-level nets span 95.3 to 122.7 ps), read in an
STA session on ``signoff_r10``'s final database with its sign-off SS
parasitics.

The routed ECO round now measures the branch on the extracted tree before
any other repair (``flow/scripts/early_branch.tcl``, ``SLICE_ECO_EARLY_BRANCH
= 25`` in ``flow/flow.mk``) and puts delay buffers in front of a branch's
two buffers until its registers stand no more than 25 ps before the mean
arrival over all registers. Its log in this run::

  early_branch: u_down, 324 registers at 213.3 ps, mean of 14264 registers 229.9 ps, -8.4 ps short of 25.0 ps before it
  early_branch: u_up, 327 registers at 178.3 ps, mean of 14264 registers 229.9 ps, 26.6 ps short of 25.0 ps before it
  early_branch: clkdelay_u_up_017225 (BUFx4f_ASAP7_75t_L) in front of clkbuf_u_up_0 and _1
  early_branch: u_up, 327 registers at 203.7 ps, mean of 14264 registers 230.3 ps, 1.6 ps short of 25.0 ps before it

The later branch cost hold on the up station's inputs (hold TNS at the
round's start -29.6 ps, -44.5 ps after the branch), which the round's
repair then met: setup +3.18 ps and hold +2.68 ps in its session, 524
cells new, resized or moved and 1,045 nets routed again.

2 Slice sign-off
================

A first sign-off run of the slice, started by ``make signoff``, passed
every item it had finished, among them the clock checks, and failed
``clocks`` only on its pending row, under which nothing failed any more.
It was stopped before its power and IR items, the row was removed
(7e91690), and the slice's run was made again on the same build with
``signoff run signoff/flc_slice.toml --record --out build/signoff/flc_slice``,
so that the top's levels check reads a passing run::

  SIGNOFF PASS flc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

========================  ===========  ===========
Figure                    signoff_r10  signoff_r11
========================  ===========  ===========
``synth_cells``           55,152       55,152
Cell area (um2)           10,739.2     10,740
Setup slack (ps)          +3.2         +0.5 (func, SS)
Hold slack (ps)           +3.4         +3.8 (shift, FF)
Port register skew (ps)   50.9 (fail)  37.3
Clock skew (ps)           not listed   62.4
Static drop, VDD          0.343%       0.335%
``power_mw``              60.7         42.17
Macro power (mW)          39.7         21.19
========================  ===========  ===========

The worst setup path is now a chain input, ``up_in_flit[62]`` into
``u_up.entry[302]`` at SS (+0.46 ps), where the hold cells that the later
branch needed stand in the path.

3 SRAM power
============

Both sign-off configurations now point each SRAM's ``[[macro]]`` at a copy
of the kit's Liberty view without its power (``make sram-libs``,
``scripts/sram_power_free_lib.py``: six ``internal_power`` groups out, cell
leakage 0), and set ``macro_mw`` to 4 mW for each ``fakeram7_64x256`` and
2.5 mW for each ``fakeram_256x64``. The slice's drop analysis
(``ir/VDD.tcl`` of the run above) draws::

  u_compress.g_stage[0].u_sram/u_ram  4.050 mW
  u_compress.g_stage[1].u_sram/u_ram  4.029 mW
  u_decompress.u_stage0/u_ram         4.069 mW
  u_decompress.u_stage1/u_ram         4.035 mW
  u_meta/u_way0/u_ram                 2.506 mW
  u_meta/u_way1/u_ram                 2.504 mW

Each SRAM counts once, at its specified figure plus the switching power
of the nets that its outputs drive (0.004 to 0.069 mW), which the power
report lists as the SRAM's switching power, 21.19 mW for the six. Their
internal and leakage power in ``power/instances.tsv`` is 0. The slice's
static drop on this basis is 0.335% on VDD against its 0.7% share. The
same setting was tried first on ``signoff_r10``'s slice with ``--only
power,ir,macros`` (0.335%, 42.17 mW, macros passing with the new views).

The top counts each slice at the power of the slice's own sign-off run
(42.17 mW), with no setting of its own.

4 Top
=====

The top was built from the slice's views of this run in a build folder of
its own. Its tree stage placed 385 new cells in their fences and balanced
the three register bands to 539.9 to 540.9 ps at SS on the tree's
estimates (target 540.2 ps), with setup +26.08 ps and hold +5.01 ps after
its repair. Global route ended with 45 overflowing edges (it runs with
``-allow_congestion``), which the detailed router cleared. The first
routed ECO round read setup -26.86 ps and hold -14.00 ps on its fresh
extraction and changed 674 cells; the second read +8.09 ps and +0.45 ps
and changed 55.

``make signoff`` then ran the top's sign-off, the layout checks and ``make
views`` side by side. The top's run took 98 minutes (its DRC windows and
exception audit the longest)::

  SIGNOFF FAIL flc_top (not signed off): 26 passed; failed: routing, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every other item passes, the clock checks, DRC, LVS and the levels check
among them (``synth_cells`` 13,312, ``power_mw`` 364.26).

The two failing items::

  fail slew/func/SS: 1 pins over; worst meta_req_addr[33] 0.3233 ns (at most 0.32)
  fail slew/shift/SS: 1 pins over; worst meta_req_addr[33] 0.3233 ns (at most 0.32)
  fail rules/Metal_Spacing/M6: 2 in routing/violations.txt: htree_top_south_pad_025992 and net29857 at 210.572 74.496 um, htree_top_south_pad_025992 and net29857 at 210.576 74.496 um

The slew pin is the output port ``meta_req_addr[33]``, driven by its port
buffer ``output11073`` (``BUFx2_ASAP7_75t_L``). The buffer stands at
188.4 um, 102.9 um beside the agent, and the pin at 159.6 um on the south
edge, so the net runs about 130 um (read from the final database). The ECO
rounds judged the nets they changed on placement estimates, and split
loads only of nets with more than one load. The routing marker lies between
the south register band's H-tree pad net and a signal net; the sign-off
check holds nets with a non-default rule to the LEF's spacing, and the
detailed router ended its base route and both ECO rounds with no
violation by its own count. Neither has been repaired: a repair on the
routed top and a full sign-off run of it did not fit in the time of this
run, and both are listed in ``signoff/pending``.

The top's ``slack`` item passes. Its tables (``timing/MODE/CORNER/sta.tsv``)
give setup +17.7 ps at SS in func mode, at the clock gate enable
``_19672__split1/ENA`` from ``meta_rsp_valid``, and hold +2.1 ps at FF in
both modes, at a scan input in ``u_cfg_bcast``. In ``signoff_r9`` they were
+9.8 ps and +0.4 ps.

Each slice counts at the 42.17 mW of its own run (the power item's note:
``each flc_slice counts with the 42.17 mW of its own run``), and the top's
drop analysis reads 1.45% on VDD and 1.56% on VSS (``ir/VDD.log``,
``ir/VSS.log``) against its 1.8% share; with the slice's 0.335% the block
stands at 1.90% against 2.5%.

The mutant runs leave a survivor in the repaired logic at each level: at
the top survivor 20, ``u_reg_bridge.ready_l2`` stuck at 0 in the reissue
condition that sets ``again``, and in the slice survivor 96,
``marker_req || flush_req || mb_replay_req`` stuck at 0 in the wait count
of ``flc_meta_pipe``. Both checks pass their bars. The sign-off bench's
runs do not kill these two; ``register_resets`` and ``evict_load_flush``
of ``make sim`` exercise that logic and were not run against them.

5 Own checks and views
======================

``make own-checks-layout`` ran beside the top's sign-off run and passed
every check (``build/signoff/own_checks.log``): the slice's floorplan and
scan check (routed utilization 60.5%), the shares at each stage (hold
cells 3.90% of the slice's and 6.24% of the top's routed cell area, SLVT
3.63% and 2.18% of cells), the scan function proof at both levels, the
scan shift simulations of the slice (16 chains, 14,242 flops, 955 cycles)
and of the flat top (16 chains, 118,725 flops, 7,491 cycles, 58 min), and
the four-state check at both levels. The top's hold-cell share was 10.31%
in ``signoff_r9``.

``make views`` wrote 64 files of both levels with their manifest.

6 Flat timing
=============

Flat timing (``make flat-timing``) follows the top's sign-off run, which
reads its parasitics; it had just started when this record was written
and was ended with the session, so it gave no figures;
the flat figures, insertion delay and tap spread in ``signoff/pending``
and the README are still those of ``signoff_r9``.
