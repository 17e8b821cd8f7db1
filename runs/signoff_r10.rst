================================================================================
Release run of the repaired RTL, slice only (signoff_r10)
================================================================================

``make signoff FLOW_CORES=12 SIGNOFF_FLAGS=--record`` was started from an
empty build folder in a clean clone at b351fcd, the first commit with the
RTL repairs of ``runs/rtl_repairs_r1.rst`` and the SRAM power setting of the
slice. The slice was built, repaired by its routed ECO stage and signed off
by the command. The top's flow was stopped in its tree stage, unfinished, so
this run gives no top, flat or own-check figures, and the top of
``signoff_r9`` (before the RTL repairs) is still the latest.

1 Slice ECO round
=================

The slice's routed ECO round stopped in its setup repair::

  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
  Error: eco_route.tcl, 119 GRT-0703

It had just removed two buffers (WNS -54.8 to -16.3 ps), as rebuffering had
stopped the top's rounds before. The slice's rounds now repair setup without
removing buffers (``SLICE_ECO_SETUP_ARGS``, commit d69db9f). The clone was
moved to d69db9f and ``make signoff`` started again in it, which reused the
routed slice and ran the round again. The round then ended at setup +3.18 ps
and hold +2.68 ps in its session (22 cells resized, 508 cells new, resized
or moved). The clone was moved to c10719d before the slice's sign-off run,
which adds the bench checks and documents and changes no input of the
slice's layout (``git diff --stat d69db9f c10719d``: ``tb/`` and ``doc/``).

2 Slice sign-off
================

``SIGNOFF FAIL flc_slice (not signed off): 26 passed; failed: clocks``. The
figures against ``signoff_r9`` are listed below.

========================  ===========  ===========
Figure                    signoff_r9   signoff_r10
========================  ===========  ===========
``synth_cells``           55,069       55,152
Cell area (um2)           not listed   10,739.2
Setup slack (ps)          +2.6         +3.2
Hold slack (ps)           +2.3         +3.4
Port register skew, SS    passed       50.9 ps (fails, limit 45.45)
Static drop, VDD          0.296%       0.343%
``power_mw``              39.6         60.7
Bench, twelve runs        not listed   17.9 s of simulation
========================  ===========  ===========

The one failing item::

  fail port_skew/func/SS/clk_l2: 0.050938 ns (at most 0.04545), u_up.local_flit[36]$_DFFE_PP_/CLK at 0.16, mean 0.211; 317 of 2382 port registers over

The chain input registers hang on an early branch (``flow/scripts/post_cts.tcl``)
to give hold room against a hop that may change 45 ps early. It was built to
stand about 20 ps before the port registers' mean. An STA session on the
slice's final database with the sign-off run's SS SPEF read the clock at the
registers behind the up station's inputs (``u_up``, 327 registers) at 174.6
to 181.9 ps and behind the down station's (``u_down``, 324) at 209.5 to
238.5 ps, so in this build the up station's branch came in about 35 ps
earlier than the down station's. Its cause in the tree (which feed net the
branch took) has not been traced. The item is listed in ``signoff/pending``.

3 SRAM power in the static drop
===============================

The slice's configuration sets ``macro_mw`` to 4 mW for each
``fakeram7_64x256`` and 2.5 mW for each ``fakeram_256x64``. The command adds
this to each SRAM's Liberty power, so the drop analysis (``ir/VDD.tcl``)
drew 7.14 mW at each ``fakeram7_64x256`` (3.14 mW from Liberty) and 5.60 mW
at each ``fakeram_256x64`` (3.10 mW), 39.74 mW for the six against the
specified 21 mW. The power report (``power/instances.tsv``) keeps the
Liberty figures, 18.74 mW for the six. Every SRAM therefore draws more
current in this analysis than on the specified basis, and a resistive grid's
static drop does not rise when any load's current falls, so the slice's drop
on the specified basis is at most the 0.343% read here, against its 0.7%
share. The command has no setting that takes a macro's Liberty power out,
so each SRAM is not counted once at the specified figure in the slice's own
analysis.

The top counts each slice at its own run's power unless it is set. The top's
configuration now sets each slice at 41.98 mW: the slice's 39.72 mW on
Liberty power less its SRAMs' 18.74 mW, plus the specified 21 mW. No top run
has used it yet.

4 Not run
=========

The top's flow was stopped in its tree stage, so the top's sign-off run,
the layout checks, flat timing and ``make views`` were not run. The tree
stage had written, at SS with the tree's estimates, taps at 316.3 to
322.8 ps and the top's registers at 524.3 to 571.8 ps, 393 new cells joined
to their fences.
