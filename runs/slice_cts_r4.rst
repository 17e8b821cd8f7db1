================================================================================
Slice hold cells and scan-hop margin (slice_cts_r4 to slice_cts_r7)
================================================================================

The routed slice of ``signoff_r1`` carried 20,550 hold buffers, 12.39% of its
cell area against the 10% budget. Four runs of the tree stage on one
placement (this build's ``3_place``, 8 threads) looked for the cause. Hold
cells were counted by name and master on each ``4_1_cts.odb``, and the
chain each one sits on was followed to the pin where it ends.

1 Where the hold buffers sit
============================

The first run (``slice_cts_r4``) kept the stock hold repair, with the
margins of the new slice settings (setup 20 ps, hold 15 ps, slew 15%). It
left 14,153 BUFx2 hold buffers (1,032 um2), which end on these pins::

   8260  flop:SI
   2362  flop:SI,logic
   2157  logic
    654  flop:D,logic
    540  flop:D
    153  port
     26  SRAM data inputs

So three quarters sit on scan hops. A hop is a QN pin wired to the next
flop's SI pin a few microns away, and with a 15 ps margin nearly every hop
takes one BUFx2, whatever the skew. The SRAM inputs take almost none.

2 Hold cells and a scan-hop margin
==================================

The platform bars every cell with ``xp`` in its name, which takes out the
kit's hold cells too. At FF, HB4xp67 gives 33.8 ps for 0.102 um2 and HB1xp67
11.6 ps for 0.058 um2, against 12.8 ps for 0.073 um2 from BUFx2.
``flow/scripts/hold_repair.tcl`` repairs setup first, then hold on every
endpoint but the SI pins with HB1 to HB4 freed and the full margin, then
the SI pins alone at ``SCAN_HOLD_MARGIN`` (5 ps) with HB1 freed. The tree
stage and the repair after global route both use it.

The table below compares the runs after the tree stage's repair, with
placement parasitics at SS and FF together.

===================  ==============  ==============  ================  ================
Figure               r4, stock       r5, HB1-4 free  r6, two passes    r7, SRAM buffers
===================  ==============  ==============  ================  ================
Hold cells           14,154          10,793          7,316             7,416
Hold cell area       1,032 um2       1,101 um2       495 um2           502 um2
Setup WNS            -5.9 ps         +11.9 ps        -17.1 ps          -16.8 ps
Hold WNS             -90.0 ps        -60.0 ps        -49.9 ps          -49.5 ps
Design area          19,470 um2      not read        not read          19,026 um2
===================  ==============  ==============  ================  ================

With all four hold cells free (r5), the repair took HB4 for every hop, which
cut the count but not the area. The two passes halve the area. The setup
misses of r6 and r7 are scan_in to SI paths through HB1 cells (scan_in[7]
to ``u_compress.u_ingress/desc_addr[357]``/SI, -22.4 ps), timed at the
functional period in the flow only. Shift mode times them at 10 ns.

3 SRAM clock buffers
====================

The worst hold endpoints of r6 were captured at 373 ps by four leaves of
the ungated register tree (``clkbuf_leaf_5`` to ``_8``, 350 to 373 ps,
against 265 to 342 ps for 99% of the sinks), the leaves next to the two
SRAMs of the compressor stages. Their launch came at 224 to 250 ps::

  u_compress.u_range/b_tag[8]/QN -> min_valid/SI     -32.6 ps (SS)
  down_in_flit[79] -> u_down.entry_valid[1]/D        -0.6 ps after repair

Each SRAM clock buffer stood at its SRAM's edge, so its input wire of up to
60 um loaded the upper tree net. In r7 it stands beside the leaf buffer
that it copies and drives the wire to the pin. The four leaves moved to 337
to 357 ps, and the worst hold endpoint did not change. The rest of the
spread comes from the tree builder's balance of gated and ungated branches
and was not changed.

4 Not checked
=============

The routed figures of these settings come from the next sign-off run. The
hold repair of a ``signoff`` corner was not compared with the flow's. The
scan_in to SI setup paths were not taken out of the flow's repair.
