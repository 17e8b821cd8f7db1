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
