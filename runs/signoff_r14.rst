================================================================================
Flush repair laid out at both levels (signoff_r14)
================================================================================

This run lays out the repair of a flush that ended with lines still dirty
whose updates were queued when the command arrived
(``runs/flush_queued.rst``). The repair is in the slice, so the slice was
built again from synthesis, the top was built again on it, and both were
signed off. The own checks, the hand-off views and flat timing were then
run on the result.

1 Sources
=========

The release clone of ``signoff_r13`` kept its build folder and was moved to
fbf0187 (the RTL repair). The bench and documents of 2fdfeb1 and ce25b66
were pulled before the slice's first sign-off run, and the slice's ECO
stages of 47ccd06 and 97043d0 before the final slice run and the top's.
The RTL and the bench are the same at each of these commits.

2 Slice
=======

``make slice-done FLOW_CORES=12`` rebuilt the slice from synthesis:
synthesis at 14:19 to 14:21 (55,311 cells by the sign-off run's count,
against 55,152 in ``signoff_r12``), global routing by 14:56 with no overflow, and detailed
routing by 15:29. The flow then had one ECO round. ``make slice-views``
wrote the views by 16:04, and the top's flow started on them.

The slice's first sign-off run failed ``slack``, so it was stopped::

  fail setup/func/SS: -0.011776 ns (at least 0), down_in_flit[57] to u_down.entry[57]$_DFFE_PP_/D; 29 of 16634 endpoints miss, by 0.1034 ns in all

The round had ended at +3.08 ps in its own session. Its early-branch step
had put a delay buffer in front of the chain inputs' clock branch
(``clkdelay_u_down_017023``) and timed it on placement estimates, and the
failing paths are the chain inputs through that branch. So two more rounds
were run by hand, each on a fresh extraction of the routed database:

=====================  ====================  ====================  =========================
Round, setup margin    Before repair         After, in session     Change
=====================  ====================  ====================  =========================
1 (``eco``), 3 ps      +24.14 ps, -14.42 ps  +3.08 ps, +5.42 ps    795 cells, 1,576 nets,
                                                                   two early-branch delay
                                                                   buffers
2 (``eco_r2``), 3 ps   -11.93 ps, +1.57 ps   +3.04 ps, +6.01 ps    85 cells, 166 nets
3 (``eco_r3``), 10 ps  -2.90 ps, +1.59 ps    +10.06 ps, +6.01 ps   76 cells, 151 nets
=====================  ====================  ====================  =========================

Each pair is setup at SS and hold at FF, read in the round's session on the
flow's own constraints. Hold is repaired to 6 ps in every round.

After round 2 the sign-off command's ``slack`` item alone (``signoff run
--only slack`` with its own output folder) read -2.8 ps at SS on two
endpoints (``up_in_flit[24]`` into ``u_up``). A first try of round 3
stopped in its setup repair on RSZ-0074 (a net's global route that reaches
one of its three pins) while rebuffering, and left the database as it
was. Round 3 was then run with setup repaired by sizing, pin swaps and
cloning alone, as at the top. After it, the ``slack`` item passed with
setup +4.5 ps at SS and hold +1.6 ps. The rounds and their margins are now
the slice's ECO stage in ``flow/flow.mk`` (``SLICE_ECO_ROUNDS``,
``SLICE_ECO_ROUND_SETUP_MARGINS``, ``SLICE_ECO_SIZING_FROM``), so ``make
slice-done`` runs the same three rounds.

The second full sign-off run of the slice, on this layout, failed one item
(``clocks``) after 24 minutes, and was stopped::

  fail slew/func/TT: 60.143 ps (at most 60), u_compress.u_egress.evict_out_data[194]$_DFFE_PP_/CLK; 1 of 14260 pins over

The register hangs with two others on the clock gate ``_6790__split33``
(ICGx4, LVT). The rounds do not touch clock nets, so the gate was given its
SLVT twin, which has the same outline and pins, on the routed database
(``flow/scripts/eco_swap.tcl``, the stage ``slice-eco-swap`` with
``SLICE_ECO_SWAPS``, which ``make slice-done`` now runs after the rounds).
The stage stops on a pair whose master has another outline; it did so on
ICGx5 SLVT, tried first by hand (FLW-0983). The fill, final report and GDS
were then made again, and ``signoff run --only slack,clocks`` passed both
items (setup +4.5 ps, hold +1.6 ps). The views were written again into a
folder of their own and moved into place. The abstract is unchanged (the
LEF is the same, byte for byte).

3 Top
=====

``make top-done FLOW_CORES=10`` started at 16:04 on the views after the
slice's first round. It was stopped once by mistake in detailed placement
and restarted at that stage; it ended at 17:24. The figures of its rounds
are listed below.

========================  ============  ===========
Round                     Setup, SS     Hold, FF
========================  ============  ===========
1 (``eco``), before       +3.63 ps      -5.05 ps
1, after                  +21.10 ps     +6.03 ps
2 (``eco_r2``), before    +12.97 ps     +5.49 ps
fix, after                +20.74 ps     +6.02 ps
========================  ============  ===========

Global routing left 44 overflowing edges, which detailed routing cleared.
Its stages after placement read the slice views of the first round. The
top's GDS merge was run again (``do-gds`` of the top's flow) after each
new slice GDS, last at 18:40, so that the top's GDS holds the slice's final
layout. The ``slack`` item alone on the top with the final slice
views read setup +20.7 ps and hold +6.0 ps.

4 Sign-off runs
===============

The slice's sign-off run on the final layout (18:50 to 19:23, with the
bench and documents of 97043d0)::

  SIGNOFF PASS flc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

===========================  ==============================  ==============================
Item                         signoff_r13 (layout of r12)     signoff_r14
===========================  ==============================  ==============================
Setup, SS, func              +0.46 ps, ``up_in_flit[62]``    +4.5 ps, ``up_in_flit[16]`` into
                                                             ``u_up.local_flit[16]``
Hold, FF                     +3.8 ps, shift mode             +1.6 ps, shift mode (a scan input
                                                             in ``u_meta/u_pipe``); func
                                                             +3.5 ps
Port register skew, SS       37.3 ps                         24.9 ps
Clock slew, TT               (passed)                        55.3 ps
Static drop, VDD and VSS     0.335%                          0.307%, 0.297%
``power_mw``                 42.17                           42.14
``synth_cells``              55,152                          55,311
Cell area                    10,740.4 um2                    10,767.4 um2
Routing rules, DRC, LVS      pass                            pass
===========================  ==============================  ==============================

Its mutant draw catches 28 of 30 (survivors 7 and 24, as before, argued
equivalent in the test plan) and 20 of 20 control mutants. Its bench
reports 12.0 s of simulation for its runs together (``rtl_simulation_s``).
The slice's ``--record`` rows were reset in the clone before the top's run
pulled main, so the slice's rows of ``runs/signoff.csv`` were written from
the run's ``report.json`` figures, in the same form.

The top's sign-off run followed alone (19:23 to 20:05, beside ``make
own-checks-layout`` and ``make views``, with the commits up to 97043d0)::

  SIGNOFF PASS flc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

===========================  ==============================  ==============================
Item                         signoff_r13                     signoff_r14
===========================  ==============================  ==============================
Setup, SS, func              +14.2 ps, between two agent     +20.7 ps, ``meta_rsp_data[34]``
                             registers                       into ``u_agent.entry_fields``
Hold, FF                     +6.0 ps, a scan input in        +6.0 ps, a scan input in
                             ``u_agent``                     ``u_agent``
Slew, SS, worst pin          0.250 ns, ``meta_req_addr[0]``  0.279 ns, ``meta_req_addr[31]``
Port register skew, SS       11.5 ps                         10.7 ps
Static drop, VSS and VDD     1.56%, 1.45%                    1.56%, 1.45%
``power_mw``                 364.23                          364.02
``synth_cells``              13,690                          13,690
Cell area                    4,407.1 um2                     4,412.2 um2
Routing rules, DRC, LVS      pass                            pass
===========================  ==============================  ==============================

The ``levels`` item passed, with the slice's run newer than every RTL and
bench change. The top's mutant draw catches 29 of 30 and 19 of 20 control
mutants (survivors 8 and 94, as before). Its bench reports 14.6 s of
simulation for the twelve runs together (``rtl_simulation_s``, limit 40 s).

5 Own checks, views and flat timing
===================================

``make own-checks-layout`` ran beside the top's sign-off run and passed
every check: the slice's floorplan and scan check (routed utilization
60.6%), the shares at each stage (hold cells 3.96% of the slice's and
5.94% of the top's routed cell area, SLVT 3.27% and 2.39% of cells), the
scan function proof at both levels, the scan shift simulations of the
slice (16 chains, 14,244 flops, 955 cycles) and of the flat top (16
chains, 118,741 flops, 7,492 cycles, shift 40 min), and the four-state
check at both levels. ``make views`` wrote 64 files of both levels with
their manifest.

Flat timing was run twice. The first run (18:53 to 19:12, six threads)
read the slice's sign-off outputs of the final slice run, once its
parasitics were written, and the top's netlist and parasitics from the
``--only slack`` run of section 3, on the same top database. ``make
flat-timing`` then ran after the top's sign-off run on its outputs.

Both runs gave the same figures, and both failed::

  flat_timing: FAIL, func fast hold_wns -2.4 ps
  flat_timing: FAIL, shift fast hold_wns -2.4 ps

================================  ==================  ==================
Figure                            signoff_r13         signoff_r14
================================  ==================  ==================
Setup, func, SS                   +1.6 ps             +5.7 ps
Hold, FF, func and shift          -0.5 ps             -2.4 ps
Hold TNS, FF                      -0.8 ps             -8.4 ps
Insertion, SS                     499.0 to 576.2 ps   505.3 to 570.9 ps
Arrival spread, SS and FF         77.2, 68.1 ps       65.6, 58.6 ps
Taps, SS                          312.7 to 320.1 ps   305.5 to 312.9 ps
Tap spread, SS                    7.3 ps              7.4 ps
Least chain hop hold, FF          109.4 ps            121.7 ps
================================  ==================  ==================

The hold misses are again at the north bus station's registers fed from
``bus_in``: ``bus_out[53]`` at -2.38 ps, ``bus_out[36]`` at -1.48 ps and
``bus_out[538]`` at -0.99 ps. Two registers of the metadata agent miss too:
``entry_fields[9][26]`` at -1.25 ps and ``entry_fields[10][24]`` at
-0.88 ps. The top's own sign-off reads hold +6.0 ps. Its input delays count
from the block's mean arrival, and these registers are clocked later than
that mean. The misses have not been repaired, and they stay in
``signoff/pending`` under ``flat_timing``.

6 What was not run
==================

``make signoff`` was not run as one command, and neither level was built
from an empty build folder. The slice was rebuilt from synthesis in the
build folder of ``signoff_r13``. Its second and third ECO rounds were run
by hand, at the margins that ``flow/flow.mk`` now gives them. The top's
stages after placement used the slice's views of the first round.
