================================================================================
Flat hold at the top's input registers (flat_hold_ports)
================================================================================

Flat timing across both levels missed hold at FF by 2.4 ps in
``signoff_r14``, at registers of the north bus station fed from ``bus_in``
and of the metadata agent fed from ``meta_rsp_data``, while the top's own
sign-off read +6.0 ps. This record gives the cause, the change to the top's
SDC (42f941f) and two trial ECO rounds that tested it on a routed top. The
top built with the change is ``signoff_r15`` (``runs/signoff_r15.rst``).

1 The top before the change
===========================

The top of ``runs/top_route_short.rst`` (rebuilt from an empty build
folder with the slice of ``signoff_r14``, with its clean-up round) was
read by ``scripts/flat_timing.py`` in func mode, on the sign-off run's
netlists and parasitics of both levels (six threads)::

  flat_timing: func slow setup_wns 2.0
  flat_timing: func fast hold_wns -5.2
  flat_timing: func fast hold_tns -130.0

===========================================  =========
Endpoint (func, FF)                          Hold slack
===========================================  =========
``u_bus_north.bus_out[509]`` from ``bus_in``  -5.18 ps
``u_agent.entry_fields[6][56]``               -4.91 ps
``u_bus_north.bus_out[47]``                   -4.77 ps
``u_agent.entry_fields[10][27]``              -4.61 ps
``u_agent.entry_fields[1][42]``               -4.49 ps
===========================================  =========

Shift mode was not run on this top.

2 Cause
=======

The top's SDC counts every port delay from the register nearest the mean
clock arrival of the design that reads it (``at_mean_arrival`` of the
sign-off command's SDC helper). The top's sign-off run and every repair of
the top's flow read the top with the slices as macros, so the mean is that
of the top's 4,703 registers. Flat timing reads the same SDC with the
slices linked in, so the mean is decided by the slices' 114,128 registers.
A session on the flat design at FF in func mode read (``sta``, the flat
timing script's set-up, then the clock pins' early arrivals):

=====================================================  ==============
Clock pin                                              Early arrival
=====================================================  ==============
Top's reference, ``u_agent.entry_addr[0][28]``          333.8 ps
Flat reference, a register in ``u_slice4``              320.7 ps
Mean of the top's registers                             334.5 ps
Mean of the slices' registers                           320.2 ps
=====================================================  ==============

At FF the top's registers are clocked about 14 ps later than the slices',
so every minimum input delay on ``clk_l2`` starts 13.0 ps earlier in flat
timing than in the top's own timing, and every input path has 13.0 ps less
hold there. The top's repairs worked to a hold margin of 6 ps against the
top's reference, so any input path that they left between 6 and 13 ps
failed in flat timing. Which registers those are changes with each build,
which is why the figure moved from -2.4 to -0.5 and back to -2.4 ps over
``signoff_r12`` to ``signoff_r14``. The tree stage balances the top's
subtree to the slices at SS on late arrivals. Its check at FF
(``FLW-0960``) read the slices 7.9 ps later than the top's registers on
this build (346.1 against 338.2 ps), the wrong way round against flat
timing. It adds the slice's mean late latency from the view writer
(132.8 ps at FF) to the taps' early arrivals on placement estimates; why it
differs from flat timing was not traced further. It is a report only and
steers nothing.

3 Change
========

In the flow's own mode (``SIGNOFF_MODE`` unset), which only the layout
flow's repairs read, the minimum input delay of every ``clk_l2`` input is
-15 ps against the top's reference: the 13.0 ps between the references and
2 ps beside it. The hold repairs then cover both references. Sign-off's
func and shift modes keep 0, so neither the top's sign-off run nor flat
timing reads anything new, and neither limit moved. Outputs are not
changed: at FF the earlier flat reference gives their hold more room, not
less.

4 Trial rounds on the routed top
================================

Two ECO rounds of ``make top-eco-round`` (``TOP_ECO_TAG`` eco_t1 and
eco_t2, six threads) were run on a copy of the routed top of section 1 with
the changed SDC. The copies' netlists and OpenRCX parasitics (the flow's
extraction, not the sign-off command's) were then read by
``scripts/flat_timing.py``.

Round 1 (flow's terms, -15 ps at the inputs)::

  before repair  setup  +3.55 ps  hold  -7.11 ps (TNS -277.95 ps)
  after repair   setup +14.98 ps  hold  +6.02 ps

Flat timing of round 1's database met hold at FF (+1.5 ps in func and
shift mode, at a path from a slice into the top, the same +1.6 ps as in
section 1's build; no input path is the worst) and at SS (+21.8 ps func,
+16.0 ps shift), and missed setup at SS by 33.6 ps (TNS -136.1 ps) at seven
``u_agent.entry_fields`` registers of bits 16 and 56. The round's second
hold pass, which works with HB1xp67 alone, put two such cells in series
on shared nets of ``meta_rsp_data[22]`` behind the input buffer: the
first drives 10.4 fF and gives 125.3 ps at SS, the second 6.9 fF and
113.5 ps (a ``sta`` session of the top alone with the slice's slow view).
The round's session had timed them on placement estimates.

Round 2, on round 1's database, read the extracted setup miss and repaired
it by sizing::

  before repair  setup -32.19 ps (TNS -126.08 ps)  hold  +0.10 ps
  after repair   setup +21.04 ps                   hold  +6.02 ps

Flat timing of round 2's database passed in both modes::

  flat_timing: func slow setup_wns 3.1
  flat_timing: func fast hold_wns 1.5
  flat_timing: shift slow hold_wns 16.0
  flat_timing: shift fast hold_wns 1.5
  flat_timing: PASS

The worst hold at FF is again the path from a slice into the top at
+1.6 ps (``slice_to_top_hold``), which the change does not touch. These
figures come from the flow's extraction and were not read by the sign-off
command; the trial databases are not the build.

In the build of ``signoff_r15`` the second of two rounds left one setup
miss that its session had not seen, so the top now takes three repair
rounds before its fix round (``TOP_ECO_ROUNDS``, ``runs/signoff_r15.rst``).
