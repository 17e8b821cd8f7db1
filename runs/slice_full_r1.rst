================================================================================
Slice rebuilt from a clean checkout (slice_full_r1)
================================================================================

The slice was built from a fresh clone of the repository with ``make
slice-final`` and ``make slice-views SLICE_VIEW_STAGE=6_final`` at 8
threads, synthesis to GDS in 65 minutes, with no hand step. The row removal
beside the west SRAMs now keeps the tie cells, so the tie patch of
``slice_eco_ties`` is not needed, and no input is left undriven. The
sign-off run read this build (``signoff run signoff/flc_slice.toml``).

1 Result
========

The table compares the rebuild with the patched route of
``slice_signoff_r1``.

============================  ======================  ======================
Figure                        slice_signoff_r1        slice_full_r1
============================  ======================  ======================
Setup WNS, func, SS           -17.9 ps                -10.1 ps (17 endpoints)
Hold WNS, func, SS / FF       -53.0 ps                -53.3 / -47.5 ps
Mean register arrival, SS     281.7 ps                287.4 ps (FF 170.9)
Clock pin slew at TT          67.1 ps                 69.1 ps (13 pins)
Static IR drop                0.49%                   0.92% (VSS)
Power at TT                   41.9 mW                 41.9 mW
Router violations, DRC        0, 0                    0, 0
Checks passed                 23                      24
============================  ======================  ======================

The worst setup path is ``cfg_word[4]`` to ``u_ctrl/cfg[4]``. Hold misses
on the chain inputs as before::

  fail hold/func/SS: -0.053254 ns, up_in_flit[74] to u_up.entry[314]$_DFFE_PP_/D
  fail drop/VSS: 0.92271 % (at most 0.7), 6.46 mV at clkbuf_sram_4 (129.384, 109.08)
  fail port_skew/func/SS/clk_l2: 0.055313 ns (at most 0.04545), u_decompress.u_unpacker/capture[227]

The drop now peaks at the clock buffer of a west SRAM (``clkbuf_sram_4``),
which this route put between the rails' feed points. The electrical rules
fail on signal slews over 0.32 ns (131 to 162 pins by corner) and on the
16 unbuffered ``scan_out`` ports.

2 Routed ECO (slice_eco_r1)
===========================

A stage before fill that ran ``repair_design``, ``repair_timing`` for setup
and hold, delay buffers on the chain inputs, ``scan_out`` port buffers and
clock leaf sizing, with an incremental global route, was tried once. It
changed 375 nets, but its detailed route rerouted every net::

  [INFO DRT-0184] Done with 380113 vertical wires in 7 frboxes and 278607 horizontal wires in 7 frboxes.
      Completing 100% with 3623094 violations.
  Error: checkConnectivity break, net fill_in_data[103]
  Command terminated by signal 11

The stage was taken out of the flow, and the slice's misses above stay
open.
