================================================================================
Flat timing on a mixed build (flat_mixed_r1)
================================================================================

``scripts/flat_timing.py`` had not finished its first corner in 50 minutes
on ``signoff_r3``. It was run again in a scratch folder on the sign-off
outputs of the slice of ``slice_eco_r5`` and the top of ``signoff_r3``
(the top was built on the slice views of ``signoff_r3``, so the two levels
are of different builds and the figures below are diagnostic, not a
sign-off of either build). The scratch folder was lost with the machine;
the figures are those read from its reports while it stood.

1 Cause of the slow run
=======================

The top's SDC held a within-clock false path ``-through`` every slice SI
pin. Linked flat, that exception held the first timing update for over
10 minutes. The exception covered no path in the top's own sign-off run and
was removed from the top's SDC; the flat run sets the slice's func-mode
false path to its SI pins by ``-to`` on the slices' SI pins. A func session
at SS then took 5.5 minutes.

2 Figures
=========

================================================  ==========================
Figure                                            flat_mixed_r1
================================================  ==========================
Setup, func, SS                                   -58.4 ps (into the register
                                                  file's rf_rdata[4])
Hold, func                                        -49.8 ps (u_bus_north
                                                  bus_out from bus_in),
                                                  -47.8 ps at FF
Slice to top hold at FF                           -15.8 ps
Insertion delay, clk_l2 pin to any sink, SS       583.3 to 715.8 ps (limit
                                                  595 ps)
Arrival spread, SS and FF                         132.5 ps and 100.4 ps
                                                  (limit 100 ps)
Tap arrivals, routed, SS                          410 to 428 ps (spread
                                                  17.4 ps, limit 20 ps)
Chain hops (96)                                   all pass
================================================  ==========================

The routed taps arrive at 410 to 428 ps at SS where the tree stage's
estimate gave 316.8 to 318.3 ps: the H-tree's clock wire estimate is about
30% optimistic, and that difference alone puts the latest slice registers
over the 595 ps insertion limit. The specification's clock budget counts
from the tree stage's figure.
