================================================================================
Top clock estimate and band feeds (top_clock_rc_r1)
================================================================================

In ``signoff_r6`` the top's register bands, balanced at the tree stage to
the mean tap arrival plus the slice's mean latency (539.2 ps), reached
their registers at 584.0 to 655.7 ps once routed and extracted (flat
timing), and the taps came in at 345.3 to 357.0 ps against 317.2 to 318.7
ps at the tree stage. This run finds why and judges a fix at the tree
stage and at global route. No routed build of the fix has been made.

1 Where the difference comes from
=================================

STA sessions in a scratch folder read ``signoff_r6``'s top databases with
the SS Liberty files and the slice's SS view: ``4_cts.odb`` with placement
parasitics under several clock-wire settings, ``5_1_grt.odb`` with
global-route parasitics, and ``6_final.odb`` with the sign-off run's
``parasitics/SS.spef``. Late arrivals at SS, in ps; "feed" is the input of
the band's feed buffer, "root" the band root's output, "regs" the mean over
the band's register clock pins:

=====================================  =====  ===========  ===========  ===========
Parasitics                             taps   north        middle       south
                                              feed/root/   feed/root/   feed/root/
                                              regs         regs         regs
=====================================  =====  ===========  ===========  ===========
tree stage, the flow's H-tree figures  317.8  294/419/539  294/416/548  294/390/546
tree stage, layer figures M6/M7        378.2  355/496/623  354/495/635  355/464/625
global route (the flow's own route)    375.6  367/514/651  366/511/660  368/481/654
routed, sign-off SPEF                  350.8  348/483/619  337/463/605  348/451/625
=====================================  =====  ===========  ===========  ===========

The H-tree's nets run at triple width, and ``htree.tcl`` estimated them at
half the single-width resistance. The kit's extraction rules hold one width
per layer (0.032 um on M7, with a resistance of 0.0125095 per unit of
length, the platform's 12.5 ohm/um), so the extractor gives a wide wire the
single-width resistance: the 124.5 um M7 run of ``htree_spine_0_out`` came out at
1,559.18 ohm (12.5 ohm/um) in the SS SPEF, with 99.2 and 87.0 ohm of
vias and short runs at its two ends. Under the sign-off extraction the
triple width buys spacing but no resistance. With the layers' own figures
(M6 11.86 and M7 12.53 ohm/um, 0.176 and 0.147 fF/um) the tree stage reads
each band's delay from its feed buffer's input to its registers within
12 ps of the routed one (north 268.6 against 270.6 ps, middle 280.2
against 267.9, south 270.3 against 276.4); the H-tree figures read it 14
to 26 ps short. The taps' last run, from the tap buffer to the slice pin,
reads 24 ps there against 3 ps routed, so measured from the taps the
layer figures read the bands 23 ps (north) and 27 ps (south) short and
2 ps (middle) long, against 47, 24 and 45 ps short with the H-tree
figures.

Read with the layer figures, the bands of that tree stand 24, 35 and 25 ps
beyond the taps' arrival plus the slice's mean latency (north and middle
with one pad each, the south band with none), where the H-tree figures read
them on target; routed, the south band stands 53 ps after the slices' mean
(625 against 350.8 + 221.4 = 572.2 ps). Even without pads the south band
cannot come earlier: its feed, corner and root stages come on top of the
tap stage, since each feed buffer hung on its tap's output net.

2 Changes
=========

- ``flow/scripts/htree.tcl``: the clock-wire estimate takes the M6 and M7
  layer figures, and each band's feed buffer takes the tap buffer's input
  (the half net in the split channel) instead of its output.
- ``flow/scripts/top_post_cts.tcl``: where a band's last pad brings it
  further from the target than it stood without the pad, the pad is taken
  out again. The FLW-0955 line counts the pads kept.

3 Result at the tree stage and at global route
==============================================

A scratch clone at the changes ran the top's tree stage and global route
(``do-cts do-grt``, three threads) on ``signoff_r6``'s placed top and
slice views. Band lines of the tree stage (FLW-0955, FLW-0959):

======  =======================  ==================  ==================
Band    Pads, mean (target)      Late spread         Early mean
======  =======================  ==================  ==================
north   1, 605.9 ps (603.8 ps)   593.1 to 613.8 ps   353.8 ps
middle  1, 605.3 ps (603.8 ps)   594.5 to 622.4 ps   357.7 ps
south   0, 595.8 ps (603.8 ps)   559.3 to 614.2 ps   344.5 ps
======  =======================  ==================  ==================

The first tree of the run, before the pad change, kept the south band's
pad and read 618.9 ps. Taps at the tree stage: 377.4 to 384.5 ps; the
two east-south taps, whose half net carries no feed buffer, arrive 6 to
7 ps before the other six, and the half nets' far ends now see a slew of
121 ps (108 ps in ``signoff_r6``).

At global route, from the same scratch session as the table of section 1:

===============================  =================  =================
Global route, SS                 signoff_r6         this run
===============================  =================  =================
taps, mean                       375.6 ps           380.2 ps
band means beyond the taps       275, 284, 279 ps   251, 248, 244 ps
top registers, latest            681.6 ps           649.3 ps
worst setup (one corner)         -62.98 ps          -44.41 ps
overflowing edges (M5, M6, M7)   200 (54, 66, 80)   328 (177, 66, 85)
===============================  =================  =================

In ``signoff_r6`` the routed bands stood 7, 30 and 5 ps inside their
global-route figures beyond the taps, and the latest register 26 ps inside.
Carried over, the routed bands would stand 244, 218 and 238 ps beyond
the taps against the slices' 221.4 ps, and the latest top register near
620 ps. That is a projection, not a measurement: the insertion limit of
595 ps would still be missed by about 25 ps, while the flat skew would
come to about 90 ps against 100 ps. The south band's own spread (65 ps at
global route) and its depth are the next cause to work on.

The overflow rose from 200 to 328 edges, 123 more on M5 in the spine, with
no change to the spine's content. The release-candidate run
``signoff_r7``, with the flow of ``signoff_r6`` unchanged, read 378 edges
(M5 243) at the same stage, so the count varies from run to run by more
than this change moved it; the scratch stages also ran at three threads
where the builds run at twelve.

4 Flat hold misses
==================

A flat STA session on ``signoff_r6``'s netlists and FF parasitics
(``scripts/flat_timing.tcl`` set-up, func mode) listed the 308 hold misses
at FF: 146 at ``u_bus_north.bus_out[*]`` D pins, about 125 in
``u_agent``, and one each at the slices' egress and ingress registers. The
worst two are input-port paths. ``bus_in[11]`` has a minimum input delay
of 0 ps that counts from the mean-arrival reference pin, here a slice
register at 341.6 ps (early, FF), and is captured at
``u_bus_north.bus_out[11]`` at 432.2 ps (late), -16.86 ps. The same holds
at ``evict_out_ready[0]`` into slice 0 (capture at 406.2 ps through tap 0,
launch reference through tap 6), -16.43 ps. The misses follow from the top
registers standing later than the slices' mean, which section 3 reduces,
and from the derate on the unshared H-tree between the reference pin and
the capture pin.

The taps' last run was read in the same sessions from the tap buffer's
output to the slice's clock pin on ``signoff_r6``: 24.4 to 25.3 ps with
placement parasitics at the layer figures, 11.3 to 11.7 ps at global
route and 9.2 to 9.7 ps routed. The run lies over the slice, where the
top's extraction sees no slice metal beside it, so the layer capacitance
over-reads it; the balance target, which counts from the slice pins, is
then about 15 ps late. Routed, the four east taps' buffers drove 10.5 to
11.2 ps before the west ones (335.9 to 336.5 ps against 346.3 to
347.1 ps), where global route and the placement estimate put them within
1.7 ps; the tap spread of ``signoff_r6`` (11.6 ps) comes from there.
Neither is changed here.

5 Setup margin of the tree stage's repair
=========================================

The tree stage read the top's setup at +0.11 ps and the same database at
global route read -44.41 ps (one-corner session with global-route
parasitics; -1.98 and -62.98 ps in ``signoff_r6``), and the routed ECO
rounds repair by sizing and pin swaps only. The tree stage's repair, which
may still buffer, ran at ``SETUP_SLACK_MARGIN`` 0. A third scratch tree
stage and global route, with the changes of section 2 and a margin of
40 ps, on the same placement and thread count:

===============================  =================  =================
                                 margin 0           margin 40 ps
===============================  =================  =================
tree stage setup / hold          +0.11 / -3.73 ps   +5.48 / -15.07 ps
hold buffers at the tree stage   367                385
global route, worst setup (SS)   -44.41 ps          -14.13 ps
overflowing edges                328                198
band means, global route         631, 628, 624 ps   631, 628, 624 ps
===============================  =================  =================

The top's configuration now repairs to 40 ps at the tree stage. The hold
misses left at the tree stage (RSZ-0064, worst ``u_reset.l2_pin_rst_n``
SE) are repaired by the routed ECO rounds at their 6 ps margin, as in
``signoff_r6``; this has not been run on a routed build.

6 The slices' share of the insertion limit
==========================================

An STA session on ``signoff_r6``'s routed slice alone (``6_final.odb``,
the flow's SDC, the sign-off run's ``parasitics/SS.spef``) read its
14,257 register clock pins at 187.2 to 262.4 ps after the clock port,
mean 232.9 ps, latest ``u_decompress.u_unpacker/held[398]``. The view,
written without the port's driving cell, gives a mean of 221.4 ps, so the
latest pin stands about 251 ps after the slice's clock pin against the
225 ps share of the specification's budget (section 12.3). With the taps
at 345.3 to 357.0 ps, the slices' own latest pins reach about 605 ps, over
the 595 ps limit whatever the top's bands do; 30 of the pins lie at 260 ps
or later after the port and 516 at 250 ps or later. The insertion limit needs the
slice's latest leaves earlier as well as the top's bands.
