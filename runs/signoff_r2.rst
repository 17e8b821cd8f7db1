================================================================================
Second build of both levels and their sign-off runs (signoff_r2)
================================================================================

Both levels were built stage by stage from an empty build folder in the
main checkout, at 8 threads, with the changes after ``signoff_r1``: the
hold repair in two passes with the kit's hold cells
(``runs/slice_cts_r4.rst``), the SRAM clock buffers beside their leaf, the
scan_out port buffers, setup and slew margins at the slice, and the
H-tree nets alone on M6 and M7 in the top's global route
(``runs/top_grt_r7.rst``). The slice was built from the flow files of
6bc12df and the RTL before ee38579, whose change is in simulation-only
check code (``runs/gatesim_reset.rst``). The slice's sign-off run read the
RTL of ee38579 and proved the netlist equal to it (``rtl`` passes). The top
was built from ee38579 with the hook changes of 11f118d.

1 Slice
=======

Synthesis to routing took 1 h 50 min, 56 min of it in detailed routing
(4,263 violations after the second pass, 0 after the fifth). The flow's
final report gives setup -37.2 ps on scan_in[7] to an SI pin, a path that
only the flow times at the functional period, +21.2 ps on the functional
ingress to range path, and hold -31.2 ps at FF on a chain input.

The sign-off run (``signoff run signoff/flc_slice.toml --record``, 27 min)
ended ``SIGNOFF OPEN flc_slice (not signed off): 26 passed; open: slack``.
The clock and electrical checks now pass: clock pin slew 58.0 ps at TT
(limit 60), port register skew 40.6 ps at SS (limit 45.5), no signal slew
over 0.32 ns, and the scan_out ports behind their buffers. Slack::

  setup/func/SS  -0.9 ps   up_in_flit[11] to u_up.entry[171], 1 of 15,756 endpoints
  hold/func/TT   -9.5 ps   down_in_flit[79] to u_down.entry_valid[1], 1 endpoint
  hold/func/FF   -31.1 ps  the same path, 7 endpoints
  hold/shift/FF  -31.1 ps  the same path, 21 endpoints

The hold misses are chain inputs whose capture flops sit on the latest
leaves of the register tree (about 345 ps at SS against a port reference
near 300 ps). Hold repair stopped there (RSZ-0064), since more delay on
the path would break its setup at SS.

The table below compares the slice of the two runs.

========================  ================  ================
Figure                    signoff_r1        signoff_r2
========================  ================  ================
Checks passed             23                26
Setup WNS, SS             -14.4 ps (61)     -0.9 ps (1)
Hold WNS, FF              -18.8 ps (3)      -31.1 ps (7)
Cell area                 12,089.8 um2      11,348.8 um2
Hold cells, own check     12.39%            6.50%
Wire length               686,703 um        642,118 um
Power, TT                 41.84 mW          40.93 mW
IR drop                   0.58%             0.66% (VSS)
========================  ================  ================

The run wrote its figures to ``runs/signoff.csv``.

2 Top
=====

The top was built on the slice's final views (one session a corner, mean
register arrival 269.9 ps at SS and 164.0 ps at FF). The tree stage put
the eight taps at 332.1 to 333.6 ps at SS and the top's registers at 578.1
to 639.3 ps, against 594.7 to 637.7 ps in ``top_full_r2``. After the two
hold passes and the setup repair, at placement parasitics::

  worst slack max -8.34
  worst slack min 2.36

against -47.2 ps of setup after the tree in ``signoff_r1``. The
hold-buffer share at global route is 8.23% of cell area (3,982 cells,
371.5 of 4,513.9 um2), against 15.16% routed in ``signoff_r1``. With the
H-tree nets alone on the M6 to M8 clock layers, global route ended with
1,814 overflowing edges, 1,543 on M7::

  M7             3368187        203727            6.05%             0 /  5 / 1543
  Total         11161020       1653956           14.82%             4 / 14 / 1814

against 1,077 in ``signoff_r1``. Detailed routing converged slowly on
that overflow: 11,234 violations after the first pass, 272 after the
tenth and 171 after the 28th, an hour in. The build was stopped during the passes that followed
at the end of the session, so the top of this run has no GDS and no
sign-off run, flat timing, flat scan shift or four-state check.

3 What comes next
=================

* Detailed routing of the top from this global route (``5_1_grt.odb``),
  then its sign-off run, which will show whether the H-tree on M6 and M7
  brings the extracted taps to the tree stage's estimate (332 ps), and
  which is the first run of the gatesim, structure and constrained fixes.
* The relay runs in zero-capacity via columns, now with 1,543 overflowing
  M7 edges, which set the length of detailed routing at the top.
* A routed ECO stage for the slice: its last misses are the chain input
  ``down_in_flit[79]`` into ``u_down.entry_valid[*]`` (hold -31.1 ps at
  FF) and one setup endpoint (-0.9 ps). The capture flops are on the
  latest leaves of the register tree, so an earlier leaf for them, or
  hold repair with no margin on the routed database, are the candidates.
