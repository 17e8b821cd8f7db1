================================================================================
Register bridge repair and top rebuild (signoff_r13)
================================================================================

This run lays out a repair of the register bridge at the top. The slice is
unchanged, so its database, views and sign-off run are those of
``signoff_r12``; the top was rebuilt from synthesis on them and signed off
again, and the own checks, the hand-off views and flat timing were run on
the result.

1 The defect
============

The repair of register accesses across ``rst_l2_n`` (``runs/rtl_repairs_r1.rst``)
made the bridge withdraw its acknowledge when the register file was reset
while the request was still held, issue the access again once the register
file was ready, and raise the acknowledge once more while the request was
held. The bridge sees the request only through the port register and two
``clk_l2`` flops, so by the time it withdrew its acknowledge the first one
could already have reached ``reg_ack``, which the port then held until the
request fell. The second acknowledge crossed into ``clk_reg`` after
``reg_ack`` had fallen: ``reg_ack`` rose with ``reg_req`` low, or as the
acknowledge of the master's next access, carrying the wrong data (a read of
``CTRL`` returned 0x00, a read of ``ID`` 0x00000000).

In a unit harness of the port, the bridge and the register file under Icarus
Verilog, with a master that lowers ``reg_req`` at the first ``clk_reg`` edge
that shows ``reg_ack`` high and starts the next access at the first that
shows it low, and ``rst_l2_n`` of 4 and 10 cycles at offsets 0 to 69
``clk_l2`` cycles after a ``CTRL`` write's request, the bridge and port of
62cf89b raised ``reg_ack`` with ``reg_req`` low 39 times, and the reads of
``ID`` and ``CTRL`` that followed returned 0 at offsets 42 to 50 (4-cycle
reset) and 36 to 47 (10-cycle reset).

2 The repair (c20c49d)
======================

The bridge now raises its acknowledge once for each access and holds it
until it sees the request fall, through a reset of the register file too.
The reissue after a reset still runs, so a write stands after the reset as
the interface, section 8.6, states, and the boundary at which it stands is
unchanged (reset sampled more than 3 ``clk_l2`` cycles before the first
``clk_reg`` edge at which ``reg_req`` is low at the port). A reissue after
the acknowledge leaves the read data as it was, so the data in flight to
the port stays stable. With the acknowledge held by the bridge, the port's
own hold of ``reg_ack`` is removed.

The window in which a read can return the value from before the register
file's reset moves. The bridge can take read data from before the reset
and raise its acknowledge up to one ``clk_l2`` cycle after the reset, and
``reg_ack`` rises at the third ``clk_reg`` edge after the bridge's
acknowledge, so such a read can complete with ``reg_ack`` up to three
``clk_reg`` cycles and one ``clk_l2`` cycle after the reset (31 ns at 10 ns
and 909 ps), where the withdrawn acknowledge gave 23 ns. The specification
(section 5), the interface (section 8.6), the integration notes (section
5.1) and the bench state 31 ns.

3 The test (99a16bd)
====================

The bench's register master watch now fails any ``reg_ack`` that rises
without a request held at the two ``clk_reg`` edges before the one that
shows it, in every run. ``registers`` ends with ``CTRL`` writes across
``rst_l2_n`` from a master that lowers ``reg_req`` at the first falling
``clk_reg`` edge that shows ``reg_ack`` high and raises the next request at
the first that shows it low: four trials like the reported cases (0x20 with
a 10-cycle reset and a ``CTRL`` read, 0x2B with no access after, 0x15 with
an ``ID`` read at two offsets), then one trial at each offset from 0 to 72
cycles after the request with the reset length and the next access taken
in turn. ``register_resets`` (``make sim``) runs every offset with both
reset lengths and all three next accesses (438 trials).

Runs of the project's own Verilator build:

================================  ===========================================  =========================
Build                             ``registers``                                ``register_resets``
================================  ===========================================  =========================
Bench of 99a16bd, RTL of 62cf89b  ``BENCH FAIL reg_ack rose while reg_req was  fails the same way
                                  low (address 0000)``, in the status-read     (address 0004)
                                  sweep that precedes the new trials
Same, new trials run first        (not run)                                    fails the same way
                                                                               (address 0004) in the
                                                                               trial at offset 19 with
                                                                               a 10-cycle reset and no
                                                                               access after
Bench and RTL of 99a16bd          pass, 62,983 cycles: 45 kept, 27 undone, 1   pass: 276 kept, 161
                                  at the boundary                              undone, 1 at the boundary
================================  ===========================================  =========================

The second row is a scratch copy of the bench in which
``register_resets`` runs the new trials before the older sweep; it is not
committed. On the RTL of 99a16bd all twelve sign-off runs and the five
``make sim`` runs pass.

4 Build
=======

The release clone of ``signoff_r12`` kept its build folder, so its slice
database, slice views and the slice's sign-off outputs were reused; the
slice's sources are unchanged. The clone was moved to c20c49d and ``make
top-done FLOW_CORES=10`` rebuilt the top from synthesis, since its RTL was
newer than every stage. The top's stages ran from 07:32 to 09:15 (1 h 42
min): synthesis, floorplan and placement by 07:45, detailed routing from
08:07 to 08:23 (15 min 51 s), the two repair rounds and the fix round, and
the finish stages. The figures of the rounds are listed below, each read
on a fresh extraction of the routed database before its repair.

========================  ============  ===========  =========================
Round                     Setup, SS     Hold, FF     Change
========================  ============  ===========  =========================
1 (``eco``)               -22.83 ps     -14.16 ps    695 cells, 1,373 nets
2 (``eco_r2``)            -30.15 ps     +5.41 ps     64 cells, 140 nets
fix                       +14.22 ps     +6.01 ps     1 net routed again
========================  ============  ===========  =========================

Global routing left 44 overflowing edges (``signoff_r12``: 45), which
detailed routing cleared. The fix round found no net within 5% of the slew
limit and routed again one net (net29078) that lay 0.064 um from the
H-tree wire ``htree_top_south_0_out`` on M7; its router ended with 0
violations.

5 Sign-off runs
===============

The bench of 99a16bd was pulled into the clone before any sign-off run.
The top's first sign-off run (09:15 to 10:25, beside ``make
own-checks-layout`` and ``make views``) passed every item but one::

  fail flc_slice: /var/cache/rel5_build/signoff/flc_slice/report.json says PASS, but changed since: rtl/flc_reg_bridge.sv, rtl/flc_reg_port.sv
  SIGNOFF FAIL flc_top (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

The slice's sign-off run reads the whole RTL of the design, since the
slice is tested where it stands by the top's bench, so the top's
``levels`` check holds it to the top's RTL too. The slice's sign-off run
was therefore repeated on its unchanged layout (10:27 to 11:27)::

  SIGNOFF PASS flc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of ``signoff_r12``: setup +0.46 ps at SS, hold
+3.8 ps at FF in shift mode, port register skew 37.3 ps, static drop
0.335%, ``power_mw`` 42.17. Its mutant draw catches 28 of 30 (survivors 7
and 24) and 20 of 20 control mutants, and its bench reports 20.3 s of
simulation for its runs together (``rtl_simulation_s``; the longest run is
``registers`` at 62,983 cycles).

A second top sign-off run, started beside the slice's at 10:42, was
killed by the kernel for want of memory at 11:26 (the two runs together
exceeded the machine's 47 GB), so the top's run was started again alone at
11:27::

  SIGNOFF PASS flc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

It took 64 minutes. Every figure equals that of the first run on the same
layout, except the bench's simulation time of the twelve runs together
(``rtl_simulation_s`` 31.6 s, against 27.2 s in the first run and a limit
of 40 s). The figures are listed below against ``signoff_r12``.

===========================  ==============================  ==============================
Item                         signoff_r12                     signoff_r13
===========================  ==============================  ==============================
Setup, SS, func              +17.5 ps, ``meta_rsp_valid``    +14.2 ps, between two agent
                             into a clock gate enable        registers
Hold, FF                     +2.1 ps                         +6.0 ps, a scan input in
                                                             ``u_agent``
Slew, SS, worst pin          0.287 ns                        0.250 ns, ``meta_req_addr[0]``
Port register skew, SS       11.9 ps                         11.5 ps
Static drop, VSS and VDD     1.56%, 1.45%                    1.56%, 1.45%
``power_mw``                 364.26                          364.23
``synth_cells``              13,312                          13,690
Cell area                    4,379.4 um2                     4,407.1 um2
Routing rules, DRC, LVS      pass                            pass
===========================  ==============================  ==============================

The top's mutant draw catches 29 of 30 and 19 of 20 control mutants
(survivors 8 and 94, argued equivalent in the test plan); mutant 20, the
bridge's ``again`` logic that survived ``signoff_r12``, is caught by
``registers``. The top's synthesized netlist has 378 cells more than in
``signoff_r12`` for a change of a few registers' logic; where they come
from was not traced.

6 Own checks, views and flat timing
===================================

``make own-checks-layout`` ran beside the top's first sign-off run and
passed every check: the slice's floorplan and scan check (routed
utilization 60.5%), the shares at each stage (hold cells 3.90% of the
slice's and 6.01% of the top's routed cell area, SLVT 3.63% and 2.37% of
cells), the scan function proof at both levels, the scan shift
simulations of the slice (16 chains, 14,242 flops, 955 cycles) and of the
flat top (16 chains, 118,725 flops, 7,491 cycles, 69 min), and the
four-state check at both levels. ``make views`` wrote 64 files of both
levels with their manifest. Neither reads the sign-off runs, so neither
was repeated.

``make flat-timing`` followed the top's last sign-off run (12 threads, 30
minutes) and failed::

  flat_timing: FAIL, func fast hold_wns -0.5 ps
  flat_timing: FAIL, shift fast hold_wns -0.5 ps

================================  ==================  ==================
Figure                            signoff_r12         signoff_r13
================================  ==================  ==================
Setup, func, SS                   -0.6 ps             +1.6 ps
Hold, FF, func and shift          -2.4 ps             -0.5 ps
Insertion, SS                     501.7 to 579.0 ps   499.0 to 576.2 ps
Arrival spread, SS and FF         77.3, 82.8 ps       77.2, 68.1 ps
Taps, SS                          315.5 to 322.9 ps   312.7 to 320.1 ps
Tap spread, SS                    7.4 ps              7.3 ps
Least chain hop hold, FF          109.4 ps            109.4 ps
================================  ==================  ==================

The setup miss of ``signoff_r12`` inside ``u_slice3`` is gone. The hold
misses are again at the north bus station's registers fed from ``bus_in``:
``bus_out[512]`` at -0.46 ps and ``bus_out[382]`` at -0.33 ps (TNS
-0.8 ps). Their minimum input delay counts from the block's mean arrival,
and the station's registers are clocked later than that mean. The top's
own sign-off reads hold +6.0 ps; the misses have not been repaired, and
they stay in ``signoff/pending`` under ``flat_timing``.

7 What was not run
==================

``make signoff`` was not run as one command, and neither level was built
from an empty build folder: the slice's layout and views are those of
``signoff_r12``, and the top was rebuilt on them. The unit harness of
section 1 is a scratch bench and is not committed.
