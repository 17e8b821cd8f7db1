================================================================================
Slice sign-off run (slice_signoff_r1)
================================================================================

``signoff run signoff/flc_slice.toml --record`` on the routed slice after
``make slice-eco-ties`` (``runs/slice_eco_ties.rst``), with the bench, RTL
and constraints of the commit that carries this record. The verdict lines,
as printed, follow. The figures were written to ``runs/signoff.csv``.

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 16 s
  PASS  size         2 of 2 items passed, 20 s
  PASS  structure    7 of 7 items passed, 24 s
  PASS  design       14 of 14 items passed, 34 s
  PASS  grid         7 of 7 items passed, 53 s
  PASS  crossings    2 of 2 items passed, 58 s
  PASS  equiv        6 of 6 items passed, 75 s
  PASS  macros       11 of 11 items passed, 84 s
  PASS  parasitics   3 of 3 items passed, 94 s
  OPEN  electrical   6 of 13 items passed, 95 s
          fail slew/func/SS: 16 pins over; worst u_compress.u_packer/g_line[1].u_line_gate.u_icg/SE 0.3674 ns (at most 0.32), u_compress.u_packer/g_line
          fail slew/func/TT: 29 pins over; worst u_compress.u_packer/g_line[1].u_line_gate.u_icg/SE 0.3555 ns (at most 0.32), u_compress.u_packer/g_line
          fail slew/func/FF: 44 pins over; worst u_compress.u_packer/g_line[1].u_line_gate.u_icg/SE 0.3566 ns (at most 0.32), u_compress.u_packer/g_line
          fail slew/shift/SS: 16 pins over; worst u_compress.u_packer/g_line[1].u_line_gate.u_icg/SE 0.3674 ns (at most 0.32), u_compress.u_packer/g_lin
          fail slew/shift/TT: 29 pins over; worst u_compress.u_packer/g_line[1].u_line_gate.u_icg/SE 0.3555 ns (at most 0.32), u_compress.u_packer/g_lin
          fail slew/shift/FF: 44 pins over; worst u_compress.u_packer/g_line[1].u_line_gate.u_icg/SE 0.3566 ns (at most 0.32), u_compress.u_packer/g_lin
          fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 
  PASS  corners      11 of 11 items passed, 97 s
  OPEN  slack        29 of 36 items passed, 100 s
          fail setup/func/SS: -0.017924 ns (at least 0), u_compress.u_ingress/beat_data[123]$_DFFE_PP_/QN to u_compress.u_range/a_max[14]$_DFFE_PP_/D; 3
          fail hold/func/SS: -0.052998 ns (at least 0), up_in_flit[76] to u_up.entry[316]$_DFFE_PP_/D; 3 of 29990 endpoints miss, by 0.148 ns in all
          fail hold/func/TT: -0.048161 ns (at least 0), up_in_flit[76] to u_up.entry[316]$_DFFE_PP_/D; 4 of 29990 endpoints miss, by 0.1401 ns in all
          fail hold/func/FF: -0.050519 ns (at least 0), up_in_flit[76] to u_up.entry[316]$_DFFE_PP_/D; 11 of 29990 endpoints miss, by 0.2124 ns in all
          fail hold/shift/SS: -0.052998 ns (at least 0), up_in_flit[76] to u_up.entry[316]$_DFFE_PP_/D; 3 of 29990 endpoints miss, by 0.148 ns in all
          fail hold/shift/TT: -0.048161 ns (at least 0), up_in_flit[76] to u_up.entry[316]$_DFFE_PP_/D; 4 of 29990 endpoints miss, by 0.1401 ns in all
          fail hold/shift/FF: -0.050519 ns (at least 0), up_in_flit[76] to u_up.entry[316]$_DFFE_PP_/D; 11 of 29990 endpoints miss, by 0.2124 ns in all
  PASS  lvs          7 of 7 items passed, 178 s
  PASS  bench        14 of 14 items passed, 335 s
  PASS  coverage     3 of 3 items passed, 447 s
  PASS  drc          3 of 3 items passed, 545 s
  PASS  exceptions   3 of 3 items passed, 559 s
  PASS  constrained  19 of 19 items passed, 560 s
  OPEN  clocks       8 of 10 items passed, 560 s
          fail slew/func/TT: 67.071 ps (at most 60), u_decompress.u_unpacker/unpacked[223]$_DFFE_PP_/CLK; 5 of 14251 pins over
          fail slew/shift/TT: 67.071 ps (at most 60), u_decompress.u_unpacker/unpacked[223]$_DFFE_PP_/CLK; 5 of 14251 pins over
  PASS  sdc          20 of 20 items passed, 561 s
  PASS  routing      6 of 6 items passed, 593 s
  PASS  rtl          7 of 7 items passed, 639 s
  PASS  mutants      2 of 2 items passed, 650 s
  FAIL  gatesim      22 of 23 items passed, 951 s
          fail pending/*: nothing fails under the pending row flc_slice:gatesim: remove the row
  PASS  power        3 of 3 items passed, 1039 s
  PASS  ir           2 of 2 items passed, 1097 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL flc_slice (not signed off): 23 passed; failed: gatesim; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels

Every item that is open stands in ``signoff/pending``. An earlier whole run
on the database before the tie patch failed structure, equivalence, RTL,
constraints and gate-level runs on the 20 undriven constant inputs, the
shift mode's ``scan_out`` budget (fixed in the slice's constraints) and the
slice-level mutants (fixed in the bench). A second one failed only the
gate-level runs from registers at ones, which tripped the agent's credit
assertion before any reset; the agent's assertions now wait for a first
reset, and this run passes them.
