================================================================================
Fourth build of both levels, stage by stage (signoff_r4)
================================================================================

Both levels were built stage by stage in the main checkout after
``signoff_r3``, with the routed ECO stage at both levels, the top's M8
straps over the slices (``runs/top_ir_r1.rst``), the tap nets' guides
(``runs/top_grt_r9.rst``) and the top's slews repaired 10% under the limit
at placement. The build folder was lost with its machine before the top's
sign-off run had finished, so this record holds only what was read from
the logs and reports while it stood. The next build from an empty folder
(``signoff_r5``) stands in for the lost results.

1 Slice
=======

The slice's route of ``signoff_r3`` was taken through the routed ECO stage
three times, each run from the same route:

================  ===========  =========================================================
ECO variant       Hold margin  Result read in the ECO session
================  ===========  =========================================================
``eco4``          3 ps         22 buffers for slew, setup +5.75 ps
``eco5``          6 ps         sign-off read the chain input hold of ``eco4`` 0.8 ps
                               worse than the ECO session (-0.4 against +0.4 ps), so the
                               margin was raised
``eco6``          6 ps         the mend pass takes endpoints under the margin, and the
                               router's violation nets are found by their stored names:
                               detailed route to 0 violations
================  ===========  =========================================================

The views written from ``eco6`` (one session a corner) give a mean register
arrival of 216.7 ps at SS, 161.1 ps at TT and 131.4 ps at FF after the
clock pin.

The slice's sign-off run on ``eco6`` ended ``SIGNOFF FAIL`` with 27 items
passed and two failed, slack and electrical, both only because their
pending rows had nothing left to hold: setup passed at +3.95 ps and hold at
+0.089 ps, and no pin was over its slew limit. The rows were removed, and
the run again without them had not finished when the machine was lost.

2 Top
=====

The top was built from the floorplan on the slice's ``eco6`` views.

- Tree stage: taps 316.8 to 318.3 ps; band means north 541.1 ps, middle
  562.3 ps and south 546.1 ps against a target of 534.1 ps, so the middle
  band is still 28 ps late; nine drivers of the clk_reg tree were resized.
- Global route: 642 overflowing edges (514 on M5, 66 on M6, 62 on M7), with
  ``-allow_congestion``; 0 of 8 tap nets with M6 over a slice off the pin.
- Detailed route: 24 min to 3 violations, all on ``slice_status[104]`` at
  the east edge of ``u_slice3``.
- Routed ECO stage: setup -73.3 to -37.4 ps in the ECO session (worst
  ``u_slice7`` ``evict_out_ready``), hold -26.5 to -4.8 ps, 84 buffers for
  slew, 705 cells and 1,430 nets touched; detailed route to 1 violation.

A sign-off run of the routed top with ``--only ir,routing`` (on the slice
power of ``eco5``) passed the static drop, with the supplies at the pads:
VSS 1.77% (worst at the west edge, 5.43, 483.84 um) and VDD 1.37%, against
2.92% and 2.14% in ``signoff_r3``. Routing stayed open on two items: an M7
spacing between ``htree_west_out`` and a signal net at (201.25, 380.69),
which the checker notes as a non-default spacing rule it does not hold,
and the M6 short of ``slice_status[104]`` at ``u_slice3`` (185.00,
144.59). The tap nets' shorts of ``signoff_r3`` were gone.

3 Not run or not finished
=========================

The top's full sign-off run, flat timing, the scan shift simulations and
the four-state check were not run to the end on this build. The DRC of the
triple-width H-tree and the LVS of the tap guides were not read.
