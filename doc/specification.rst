.. ============================================================================
.. specification.rst : function, floorplan and budgets of Naartjie-FLC
.. ============================================================================

==========================
Naartjie-FLC specification
==========================

1 Design
========

Naartjie-FLC is a floating-point line compressor for the L2 of a data-center
GPU. It contains eight slices, and each slice sits between the line buffers of
one L2 slice and its memory-side port. Evicted lines are compressed on their
way to memory and filled lines are decompressed on their way back. A metadata
cache in each slice records the compressed size of every line, and a metadata
agent at the top reads and writes that metadata in memory. The GPU has 96 L2
slices, served by 12 of these blocks.

The block is built in two levels in the ASAP7 kit. The hardened partition
``flc_slice`` holds one slice and is placed eight times as ``u_slice0`` to
``u_slice7``. The top ``flc_top`` holds the metadata agent, the register port
with its configuration broadcast, the 544-bit pass-through bus of the L2
crossbar, the reset pipeline and the clock H-tree. The main clock ``clk_l2``
runs at 1.1 GHz (909 ps).

A line is 128 bytes of FP32 or FP16 words and moves as four 256-bit beats.
Beat 0 holds bytes 0 to 31. Every L2 stream takes or gives one beat per cycle,
so each path of a slice moves one line every four cycles. At 96 slices this is
3.4 TB/s, which matches the 3.3 TB/s peak of the HBM3E stacks. The rate is
sustained while the block's misses and write-backs stay within the agent's take
rate of one flit every two cycles (section 4.2). Beyond it ``evict_in_ready``
falls. Lines at random addresses on every slice exceed it, because every
eviction then displaces a dirty victim, which is two write-backs per cycle for
the block.

The sizes are listed below. Cells are counted in the synthesized netlist
before port buffers, hold buffers and the clock tree (``logic_cells``). The
synthesized figures are from the first synthesis (Yosys in
OpenROAD-flow-scripts, ASAP7). RTL freeze has not been declared.

=====================  ========  ===============  ===============================================
Level                  Estimate  First synthesis  SRAMs
=====================  ========  ===============  ===============================================
``flc_slice``          26,000    55,352           2 x ``fakeram_256x64``, 4 x ``fakeram7_64x256``
``flc_top`` own logic  13,000    not yet counted  none
Whole block            221,000   not yet counted  48
=====================  ========  ===============  ===============================================

The slice is 2.1 times its estimate. Unit syntheses put about 23,800 cells in
the compress path, 14,500 in the decompress path and 15,700 in the metadata
cache. The estimate is missed, and the slice is neither padded nor cut to meet
it. The partition side and the outline in section 12 follow from the
synthesized area. The top's fixed content is reported beside its count. It is
1,632 bus flops, which are counted, and about 11,000 port buffers, which are
added after synthesis and are not.

2 Line format
=============

2.1 Compression rule
--------------------

The format of each line comes with it on the eviction stream
(``evict_in_format`` is 0 for FP32 with 32 words and 1 for FP16 with 64
words). Word ``j`` occupies bits ``[32j+31:32j]`` (FP32) or ``[16j+15:16j]``
(FP16) of the line, counting from bit 0 of beat 0.

The range unit takes the minimum and maximum exponent over the normal words,
whose exponent field is neither zero nor all ones. The delta width ``w`` is the
smallest value for which the maximum less the minimum fits in the codes 0 to
2^w - 2. Code 2^w - 1 is reserved for words whose exponent field is zero (zero
and subnormal words). A line with no normal word uses ``w`` = 1 and base 0.

A line stays raw in any of these cases:

* a word is Inf or NaN (exponent field all ones),
* ``w`` exceeds the effective width limit, which is the smaller of the
  configured limit (``CTRL``) and 5 for FP32 or 3 for FP16,
* compression is disabled (``CTRL.compress_en`` = 0).

A configured limit of 0 therefore sends every line of that format raw,
because ``w`` is at least 1.

2.2 Packed layout
-----------------

The packed fields follow one another from bit 0 of beat 0 in the order given
below. Each field is stored with its least significant bit first, and the entry
for word ``j`` follows that of word ``j - 1``. N is the number of words and M
the mantissa width (N = 32 and M = 23 for FP32, N = 64 and M = 10 for FP16).

===============  ====================  ================================
Field            First bit             Contents
===============  ====================  ================================
Header           0                     mode [1:0], base exponent [9:2],
                                       width [12:10], zero [15:13]
Signs            16 + j                sign of word j
Exponent deltas  16 + N + w j          exponent - base, or 2^w - 1
Mantissas        16 + N (1 + w) + M j  mantissa of word j, unchanged
Padding          16 + N (1 + w + M)    zero up to bit 1023
===============  ====================  ================================

The mode is 0 for raw, 1 for FP32 and 2 for FP16. The size counts 8-byte
units, so a packed line takes ceil((16 + N (1 + w + M)) / 64) units. The widest
useful delta is the largest ``w`` that still saves a unit, which gives the sizes
in the following table.

======  =====  =====  ===========  ===========
Format  ``w``  Range  Packed bits  Size, units
======  =====  =====  ===========  ===========
FP32    1      0      816          13
FP32    2      2      848          14
FP32    3      6      880          14
FP32    4      14     912          15
FP32    5      30     944          15
FP16    1      0      784          13
FP16    2      2      848          14
FP16    3      6      912          15
Raw                   1024         16
======  =====  =====  ===========  ===========

A raw line carries no header and leaves unchanged with size 16. Every line
still moves as four beats, with the bits beyond the packed fields zero. Sizes
on every port are 13 to 16 only. The decompressor restores each exponent as
base + code, or zero for the reserved code, and copies sign and mantissa, so
the round trip is exact for every finite line, zeros and subnormals included.

3 Slice
=======

3.1 Units
---------

The slice contains the following units. The containers are the modules that
the slice instantiates directly.

==================  =====================  ==================================================================
Unit                Container              Function
==================  =====================  ==================================================================
Evict ingress       ``flc_compress``       Port registers, beat count, staging write, tracker push
Compress staging    ``flc_compress``       Two ``fakeram7_64x256``, alternating by line, 16 lines each
Range unit          ``flc_compress``       Minimum and maximum normal exponent over the four beats
Packer              ``flc_compress``       Reads a staged line back and places every field in a line register
Evict egress        ``flc_compress``       Output registers with address and size, metadata update
Fill ingress        ``flc_decompress``     Port registers, staging write of the packed line and its size
Decompress staging  ``flc_decompress``     Two ``fakeram7_64x256``, alternating by line
Unpacker            ``flc_decompress``     Line register, rebuilds four raw beats
Fill egress         ``flc_decompress``     Output registers with address
Metadata cache      ``flc_meta_cache``     Two ``fakeram_256x64`` ways, LRU bit per set in flops, pipeline
Miss buffer         ``flc_meta_cache``     Four entries, each with a write-back register and written mask
Down queue          ``flc_meta_cache``     Eight local down flits in creation order
Sequencer           ``flc_meta_cache``     Invalidate sweep and flush walk
Eviction tracker    ``flc_evict_tracker``  40 addresses of lines whose metadata write is not done
Down station        ``flc_down_station``   Misses, write-backs and flush markers, four-entry input, credits
Up station          ``flc_up_station``     Fills, four-entry input, credits
Slice control       ``flc_slice_ctrl``     Configuration capture, commands, counters, status word
==================  =====================  ==================================================================

3.2 Compress and decompress paths
---------------------------------

A line is written into the staging SRAM of its parity while the range unit
follows its beats, and the packer reads the other SRAM. When both need one
SRAM, the writer wins and the packer waits. Each path stages 32 lines.

The packer works on the whole line, because the signs of all words come before
any delta. Once the fourth beat is written it reads the line back over four
cycles into one of two 1024-bit line registers. The offsets depend only on
format and width, so each output bit selects from at most eight sources. The
unpacker mirrors this, with the fill's size selecting raw (16) or packed (13
to 15). Every SRAM output is registered before any logic, because the SRAM
read starts the critical path.

3.3 Metadata cache
------------------

A line address of 26 bits splits into tag [25:10], set [9:2] and line [1:0].
An entry is the group of four lines that shares a tag and set (address
[25:2]). Each way holds, per set, a 16-bit tag and for each line a valid bit, a
dirty bit, the size, the mode and the width. A way whose four valid bits are
zero is empty.

Every SRAM access is a read or a whole-word write, so an update is a
read-modify-write. The pipeline reads the ways, registers the words, forwards,
compares and merges, and writes three cycles after the read. Every
in-flight access of a set takes the word and LRU bit that the write stage
writes, by forwarding from the two younger writes, including an access that
enters in the same cycle. No update is lost and two allocations never pick the
same way. A read hit writes only the LRU flop. The accesses are listed below in
the order of their priority at the arbiter.

=================  ==================================================================
Access             Effect
=================  ==================================================================
Invalidate step    Writes zero to one set of both ways
Fill install       Writes the lines that are invalid and not in its written mask,
                   clean, allocating the entry if it is absent
Eviction update    Writes the line's field as valid and dirty, allocating the entry
                   if it is absent
Flush marker       Queues the slice's flush marker
Flush step         Writes back the dirty lines of both ways of one set and clears
                   dirty
Re-lookup          Looks up again a read whose line was masked in its fill
Read lookup        Answers on ``read_out`` with the size, or takes a miss-buffer
                   entry and sends a miss
=================  ==================================================================

An eviction update gives way after a wait. When a flush marker, flush step,
re-lookup or read lookup has waited 64 consecutive cycles without being
chosen, eviction updates are held back until one of them is chosen. A read
lookup counts only while down-queue slots or priority alone hold it, that is
with a miss-buffer entry and a hit-queue slot free and no eviction of its line
pending. Invalidate steps, fill installs and the eviction updates that a flush
command waits for (rule 6 of section 4.3) are never held back.

Allocation takes an empty way first, else the least recently used one. A read
hit, an eviction update and a fill that installs a line make their way the most
recently used. A dirty victim is written back with a line mask that has a bit
for each dirty line. A fill that installs nothing does not allocate, write or
write back. At full rate on both paths each way needs at most three accesses in
four cycles.

A new read is taken only when a miss-buffer entry, a hit-queue slot and two
down-queue slots are free. A read that hits leaves ``read_out`` with its size
and may pass reads that missed. When all four entries wait on memory, hits
behind the head wait too, so with a 400-cycle memory a slice that misses on
every read takes about one read per 100 cycles. An all-zero field from memory
is installed as size 16, mode raw, so zeroed memory is valid.

The down queue holds eight flits and sends them in creation order. A read
claims two slots (its miss, and the write-back register that its miss-buffer
entry keeps until the fill), a flush step two, an eviction update and the
marker one each. A write-back therefore always leaves ahead of a later miss to
the same entry.

3.4 Read after eviction
-----------------------

A ``read_in`` whose line matches an eviction whose first beat has been
accepted, but whose metadata write is not done, waits at the head of the read
path until that write is done. Matches are taken while the read is in the
staging register, and each tracker entry is cleared as its eviction's metadata
write completes, so the read may leave in the next cycle with the new size. A
read accepted in the same cycle as the eviction's first beat waits. A read
accepted earlier may leave with the old or the new size, so the L2 must not
evict a line while its own read of it has not left ``read_out``.

The tracker holds 40 addresses, which covers the 32 staged lines, two lines in
the packer and the lines in egress. Evict ingress refuses the first beat of a
new line while the tracker is full.

3.5 Slice control
-----------------

The slice registers ``cfg_word`` once more and takes the status select and the
command pulses in every cycle. The fields that shape a line's format are
sampled at the line's first beat, so a change never splits a line. Seven 32-bit
counters count the event pulses, and ``status_word`` is a register that
follows the status select.

4 Metadata protocol
===================

4.1 Chains
----------

Each column of partitions forms two registered chains of 80 bits. Down flits
(misses, write-backs and flush markers) travel from slice 0 to slice 3 and on
to the agent, and from slice 4 to slice 7 and on to the agent. Up flits (fills)
travel back. Every hop is one cycle, from a register in the sender to a
register in the receiver, with no logic in the channel.

Each station holds four input entries, which cover the credit loop of four
cycles at one flit per cycle. A station keeps the order of one slice's own
flits, and alternates between through traffic and local flits when both wait.
A slice always accepts fills addressed to it.

Installing a fill can evict a dirty victim. Each miss-buffer entry therefore
owns a write-back register, which is reserved before its miss is sent. A fill
never waits for space on the down chain, which breaks the cycle from agent
entry to up credit to install to down slot and back to agent entry.

4.2 Agent
---------

The agent sits at the south end of the spine. It takes one flit from the
column heads into its request stage, which loads only when empty, so it takes
at most one flit every two cycles. The columns alternate, and a column whose
head is a miss with no free entry is skipped, so one blocked column never stops
the other. While a flush marker waits at the head of one column, the agent
takes no flit from the other column, so the marker is recorded once the flits
ahead of it have been accepted on ``meta_req``. The agent keeps the order of
the flits of one column.

A miss takes the lowest free of ``META_MSHRS`` entries and becomes a 64-bit
read on ``meta_req`` with the entry number as its tag, byte mask 0xFF and data
0. The entry records the slice, the metadata entry and the miss-buffer index.
The response may come in any order, is accepted in every cycle outside reset,
and goes up the slice's column as a fill carrying the same index. The entry is
freed when the fill is sent, which needs an up credit. A write-back becomes a
write with the byte mask of its dirty lines and takes no entry.

The metadata of four lines is one 64-bit word in memory with 16 bits per line
(size 5, mode 2, width 3, zero 6). Its address is
``meta_base + ((slice << 24) + entry) * 8``. The memory side keeps the order of
requests to one address.

4.3 Protocol rules
------------------

The rules below settle the cases where requests meet on one entry. Rules 4 and
5 were found by the protocol model and were not in the plan.

1. The miss-buffer index travels in the down miss flit, the agent entry and the
   up flit. A fill answers exactly the miss with its index.
2. Every read that misses takes its own miss-buffer entry and sends its own
   miss. Misses are not merged.
3. A fill installs only the lines that are invalid at install time and not in
   its written mask. The waiting read is answered from the fill if its line is
   not masked. If its line is masked (written since the miss), the read is
   looked up again. If that lookup misses, it sends a new miss, which follows
   the earlier write-back on the chain, so memory returns the new size.
4. A miss's written mask starts with the lines of the entry that are dirty at
   lookup, plus any eviction to that entry still in the pipeline. Every
   eviction to the entry while the miss is outstanding adds its line.
5. A held victim write-back leaves before any later local flit.
6. A flush command starts the flush sequencer of every slice. It first lets
   the eviction updates that are queued when the command arrives be written,
   then walks every set, writes back every dirty entry, clearing dirty, and
   sends a flush marker after every write-back queued before it. The agent records a marker only when its
   request stage and ``meta_req`` are empty, so every flit ahead of the marker
   in that column has been accepted. The top's flush status is busy until all
   eight markers since the last flush command have been recorded.
7. A write accepted on ``meta_req`` is committed even if ``rst_l2_n`` follows.
   The memory side's port is reset with ``rst_l2_n``, so no read response
   crosses a reset. With rule 6, a completed flush guarantees that memory
   holds the flushed sizes.

A line's metadata update is written after its last beat has left
``evict_out``. Until then it waits in the slice's two-entry update queue and
as the pipeline's held update, at most three updates in all, for a
down-queue slot. The sequencer counts those updates when the command arrives
and starts its walk at set 0 once they have been written, so a flush covers
every line whose last beat left ``evict_out`` before the command, and the
metadata writes done before the walk reaches their set. Lines evicted after
the walk has passed their set stay dirty, so software stops the eviction
streams and waits until the last accepted line has left ``evict_out`` before
it writes the command. A new flush command restarts the sequencer in the
same way, and a flush during an invalidate waits for the sweep.

The message protocol and the metadata pipeline are model-checked in Murphi
under ``make model``. The models and what they leave out are described in the
Naartjie-FLC verification plan.

5 Top
=====

The top contains the following units.

=======================  ==================================================================
Unit                     Function
=======================  ==================================================================
Metadata agent           Chain ends of both columns, ``META_MSHRS`` entries, memory port
Register port            ``clk_reg`` side of the four-phase handshake
Register bridge          Request and acknowledge across to ``clk_l2`` through ``flc_sync2``
Register file            Configuration, command and status registers in ``clk_l2``
Configuration broadcast  One register stage per row in the spine, then the slice's own
Bus stations             Three 544-bit register stages in the spine, no reset, no gating
Reset pipeline           Pin registers for both resets, one register per row
Port buffers             One buffer per top port, placed in the strips
=======================  ==================================================================

The register request is synchronized into ``clk_l2``, where address and
write data are captured while the request is held. Read data returns in a
holding register that is stable before the acknowledge is synchronized back.
The bridge's handshake registers are reset from ``rst_reg_n``, synchronized
into ``clk_l2`` for its ``clk_l2`` half by a synchronizer without a reset of
its own. A synchronized "register file ready" level gates the start of each
access. When the register file is reset during an access, the bridge returns
to its start state and issues the captured request again once the register
file is ready. An access lasts from its start until the bridge sees the
request fall, so this covers an acknowledge still on its way to ``clk_reg``,
and a write in it takes effect after the reset. The bridge sees the register
file's reset 3 ``clk_l2`` cycles after it, and it sees the request fall at the
third ``clk_l2`` edge after the ``clk_reg`` edge at which the port register
samples ``reg_req`` low. The bridge raises its acknowledge once for each
access and holds it until it sees the request fall, through a reset of the
register file too. The acknowledge of a reissued access is raised only
while the request is still held, and a reissue after the acknowledge leaves
the read data as it was. ``reg_ack`` rises at the third ``clk_reg`` edge
after the bridge raises its acknowledge and falls at the third after the
bridge lowers it. An acknowledge raised up to one ``clk_l2`` cycle after
the register file's reset can carry read data from before it, so a read can
return the value from before the reset although ``reg_ack`` rises up to
three ``clk_reg`` cycles and one ``clk_l2`` cycle after the register file's
reset (31 ns at 10 ns and 909 ps).

A write of ``STATUS_SEL`` reaches the register file's status inputs 5 cycles
later, and a read of ``STATUS`` waits 6 cycles (``STATUS_WAIT``) before it
samples them, so it returns the new selection.

The pass-through bus enters on ``bus_in`` at the north edge and leaves on
``bus_out`` at the south edge. Every bit passes exactly three registers, so
the latency is three cycles on every bit. The stations sit in the spine near
the north edge, at mid-height and near the south edge. The bus carries no
qualifier at this block, so its registers are not clock-gated. This is the one
exception to gating throughout.

6 Clocks and modes
==================

The clocks and modes are listed below.

===========================  ===============================================  ======  =========
Name                         Kind                                             func    shift
===========================  ===============================================  ======  =========
``clk_l2``                   Main clock, north edge                           909 ps  10 ns
``clk_reg``                  Register port clock, asynchronous to ``clk_l2``  10 ns   10 ns
``rst_l2_n``, ``rst_reg_n``  Synchronous, active low, one per domain          active  held high
``scan_en``                  Shift enable                                     0       1
===========================  ===============================================  ======  =========

Uncertainty is 30 ps for setup and 10 ps for hold on every clock. Timing uses
SS (0.63 V, 100 C) and FF, with 5% derates early and late. Resets are
synchronous, and the bus stations have none. Clock gates are ``ICGx1_ASAP7_75t_R``
cells, inserted by synthesis and through ``flc_icg`` for large banks, with
``SE`` tied to ``scan_en``.

The only crossings between the clocks are the register bridge and the
synchronized ``rst_reg_n`` and ready levels. All other logic is in ``clk_l2``
at the top and in the slices.

7 Resets
========

7.1 Reset paths
---------------

Each reset is registered at its pin and passes a fixed number of stages before
it acts. The following table counts the cycles from the edge at which the pin
register samples a change to the first edge at which the logic sees it.

=================================  ================================  ====================
Logic                              Stages                            Cycles
=================================  ================================  ====================
Slice logic                        pin, row in the spine, slice      3 of ``clk_l2``
Top ``clk_l2`` logic               pin, local                        2 of ``clk_l2``
Register port, bridge ``clk_reg``  pin                               1 of ``clk_reg``
Bridge ``clk_l2`` half             pin (``clk_reg``), ``flc_sync2``  3 to 4 of ``clk_l2``
=================================  ================================  ====================

Each reset must be held low for at least four cycles of its own clock. This
covers the one-cycle offset between the agent and the slices at the ends of the
chains.

7.2 Reset of ``clk_l2`` alone
-----------------------------

A reset on ``rst_l2_n`` clears the slices, the agent, the register file and the
configuration broadcast. Lines in flight in the slices are lost, and so is
dirty metadata, so software flushes before it resets the block. The register
file returns to its reset values, so ``CTRL`` and ``META_BASE`` must be written
again. The register port and the bridge keep their handshake state, and an
access in flight completes after the reset (section 5). The bus stations have
no reset and keep passing data.

Ready and acknowledge outputs are registers that reset to zero. After the
slices leave reset, the metadata cache writes zero to all 256 sets of both ways,
one set per cycle. ``evict_in_ready``, ``fill_in_ready`` and ``read_in_ready``
stay low until the sweep has ended. The sequence measured in the testbench is
given below, with the pin register sampling the change at edge 0.

=============================================  ====================
Event                                          ``clk_l2`` edge
=============================================  ====================
Top logic reset, ``meta_rsp_ready`` low        2 after the fall
Slice logic reset, every input ready low       3 after the fall
Slice logic runs, sweep starts                 3 after the rise
``read_in_ready`` high                         259 after the rise
``evict_in_ready`` and ``fill_in_ready`` high  260 after the rise
=============================================  ====================

``read_in_ready`` is registered from the sequencer's next state, so it rises
one edge before the other two.

The first beat that each stream takes after the reset is beat 0 of a line, so
a source starts a cut line again, and it may lower valid while ``rst_l2_n`` is
low.

An invalidate command runs the same sweep with the input readies low and drops
dirty metadata. Updates already in the pipeline finish first, and evictions
and fills waiting at the inputs are applied after the sweep. Miss-buffer and
tracker entries are kept, and a second invalidate while one runs is ignored.

7.3 Reset of ``clk_reg`` alone
------------------------------

A reset on ``rst_reg_n`` clears only the register port and the bridge.
``reg_ack`` falls one ``clk_reg`` cycle after the pin register. An access in
flight is abandoned, and a write in it may or may not have taken effect. The
configuration, the slices and the agent keep running. A request held high
through the reset is served as a new access after it.

8 Scan
======

Scan is full scan, in mode ``shift`` with ``scan_en`` high and every clock at
10 ns. Each slice has 16 chains, each ending in a lockup latch because
neighbouring slices are clocked from different taps. The RTL ties ``scan_out``
to zero. Flops are swapped for ``SDFH`` scan flops by an odb script, because
the kit's ``scan_replace`` fails on ASAP7, and chains are stitched by location
after global placement. At the top, each chain runs through the slices in the
order 0, 1, 2, 3, 7, 6, 5, 4 and through a share of the top's ``clk_l2``
registers. The ``clk_reg`` registers form a segment behind a lockup latch.

9 Floorplan
===========

9.1 Outline and partitions
--------------------------

The outline is a rectangle of 405.8 x 763.6 um (1.88 to 1), derived in section
12.2. The partitions are squares of side P = 176.9 um in two columns of four.
From north to south the rows hold slices 0 and 4, 1 and 5, 2 and 6, and 3 and
7, with slices 0 to 3 in the west column. The east column is the same abstract
in orientation MY, so its L2 edge faces east. The regions between and around
the partitions are listed below.

=================  =====  ==============================================================
Region             Width  Contents
=================  =====  ==============================================================
Spine              36 um  Three bus stations, agent beside slices 3 and 7, register port
                          and file (north end), row stages, clock trunk
Channels, rows     8 um   Chain hops (straight wires), clock branches and buffers
West, east strips  8 um   L2 port buffers of the four slices of that column
North strip        16 um  Clock, register port, resets, scan and ``bus_in`` buffers
South strip        12 um  ``bus_out`` and metadata port buffers, agent's chain wires
=================  =====  ==============================================================

The L2 streams of slices 0 to 3 are on the west edge and those of slices 4 to
7 on the east edge. Clocks, resets, the register port, ``bus_in`` and scan are
on the north edge, and ``bus_out`` and the metadata port on the south edge.
Each slice's L2 pins lie within its row's height in the same order as the
slice's own pins, so each top connection is a straight wire through the strip.

The bus stays in the spine from pin to pin. Its three stations stand 22 to
38 um from the north edge, at mid-height and 22 to 38 um from the south edge,
so every bit passes exactly three registers and never crosses a partition,
and M7 over the partitions carries only the H-tree. ``bus_in`` and
``bus_out`` are 544 M5 pins at a 0.096 um pitch, centred on the spine at the
north and south edges. The metadata port's 120 request pins and 71 response
pins lie west and east of ``bus_out`` at a 0.192 um pitch.

The agent is fenced in the spine beside slices 3 and 7, from 41 um above the
south edge, 27.5 um wide (the spine less 3 um a side). The chain pins of
slices 3 and 7 lie on their south edges, 77 to 116 um and 290 to 329 um from
the west edge, and their 324 wires reach the agent through the south strip.
The fence holds the agent's registers, its 51 clock gates and every gate
that feeds only them, about 1,450 um2 of cells, and its height follows
that content at 55%: it ends 136 um above the south edge
(``runs/top_agent_r1.rst``). Up to ``signoff_r8`` it reached 6 um below the
channel between rows 3 and 4 at 38.5%, without the clock gates, which then
stood on its margins with their enable logic, and the agent's enable and
decode paths ran the fence's 143 um height and missed setup by up to
26.6 ps in that run. In the
spine the bus takes 544 of about 1,700 vertical tracks after the router's
25% derating (M3, M5 and M7), which leaves the agent more than 1,100. The
south strip is 12 um deep below the partitions. Fenced there as a band
269 um long and 7.8 um deep, the agent filled 67% of its fence, and its
horizontal wiring needed more than the strip's 560 tracks, so global routing
ended with over 10,000 overflowing edges (``runs/top_grt_r8.rst``).

9.2 Inside the partition
------------------------

In orientation R0 the L2 edge is west and the spine edge is east. The macros
stand in three bands, listed below. The SRAM pins are M4 shapes on one side, so
only R0 and MY are used, chosen so that the pin edge faces the logic served.

======  =============================================  ===============================
Band    Macros                                         Logic between or beside them
======  =============================================  ===============================
North   2 x ``fakeram7_64x256`` (compress), MY + R0    Packer, between the pin edges
Middle  2 x ``fakeram_256x64`` at the spine edge, R0   Metadata cache, to the west
South   2 x ``fakeram7_64x256`` (decompress), MY + R0  Unpacker, between the pin edges
======  =============================================  ===============================

The slice's L2 pins are on the west edge, the down and up chain pins on the
north and south edges, configuration, status, reset and scan on the east edge,
and ``clk_l2`` on M6 at the centre. The chain pins line up vertically, so each hop is a straight wire across the
channel.

The west SRAMs stand 15.7 um from the core's west edge. The channel between
them and that edge has no rows, so it takes no cells. Logic placed there had
its other end at the SRAM's east pins, and its nets overflowed global routing
over the SRAM.

9.3 Routing layers
------------------

The partitions route on M1 to M6. The top routes on M1 to M7 in the spine,
strips and channels, and on M7 alone over the partitions. M8 and M9 carry the
top's power.

10 Clock tree
=============

The H-tree is a script of placed buffers and routed nets. It runs from the
``clk_l2`` pin down the spine on M7 to the centre of the outline, on M6 along
the middle channel to the centre line of each column, and on M7 over the
partitions to the channels between rows 1 and 2 and between rows 3 and 4,
where it splits to the eight partition centres. No buffer stands over a
partition. The tree's nets are routed at triple width (0.096 um on M6 and
M7) with 0.072 um spacing, and over the partitions they are the only wires on
M7, since the bus stays in the spine.
The slice's clock buffers are LVT. The H-tree's buffers and the top's own
clock gates, leaf drivers and subtree buffers are SLVT, since in LVT the
routed taps left no room for the slice's tree under 595 ps (section 12.3).

Each slice builds its own tree from its clock pin on M6 at its centre. The
top's own registers hang on a subtree balanced to the mean arrival at the
slices. Insertion delay is at most 595 ps (section 12.3), the spread across
the eight taps at most 20 ps at SS, and the skew across the flat block at most
100 ps.

11 Power
========

The slice's grid has M1 and M2 rails and straps on M3, M5 and M6, with its
supply pins on M6 and a gap over the clock pin. Rows stop at each SRAM's
halo, so the rails of a row beside an SRAM end there, fed from one side
only. The SRAMs are placed so that each such rail end lies within 0.6 um of
an M5 strap pair (pairs every 5.4 um) or 2.3 um of an M3 strap; in
``signoff_r5`` the rows west of the west way ran 4.7 um past their last
pair and the slice dropped 0.727% there (``runs/slice_rail_ends_r1.rst``). The top has an M8 and M9 mesh
that reaches the slices' M6 straps and its own rows. Its sources stand for the
chip grid above M9, as pad-sized points on M9 at a 40 um pitch for each net.
The sign-off run feeds each net at 16 um pads on a 40 um grid, VDD and VSS
half a pitch apart, through points every 4 um along the two M9 straps of
the net under each pad (``scripts/ir_sources.py``). Runs before
``signoff_r3`` fed each net over the whole length of its M9 straps, which
the grid's M9 pins allow, and read a lower drop than the pads give.
M9 straps of 1.6 um stand in VDD and VSS pairs every 10 um, and M8 straps of
1.6 um every 8 um. Each M9 strap drops to every M6 strap of a slice that it
crosses through a stack of two cut columns. The first top grid had M9 pairs
every 20 um and dropped 2.11% over slice 3 against the top's 1.8% share
(``signoff_r1``), so the pitch was halved, which doubles the stacks into the
slices and halves the M9 resistance between sources.

The core grid's M8 stops at the slices' halo. Over each slice, an M8 strap
of 1.6 um lies on every one of the slice's M6 supply rows, of the row's
net, widened away from its partner row (``flow/flc_top/slice_m8.tcl``). The
M9 stacks land on those rows, so the M8 straps join every M9 strap of a net
along the row. Without them, a pad's current reached a slice's middle only
along the slice's 0.288 um M6, and the sign-off run, which draws a slice's
whole current at its centre, read 2.91% with pads, twice as much under the
west slices as under the east ones, whose centres lie 1.9 um from a strap
under a pad against 15.6 um. With the straps, the same analysis with the
slices' power alone read 1.47% (``runs/top_ir_r1.rst``).

The strips west and east of the slice columns hold the L2 port buffers. The
core grid gives a strip one M9 strap a net, over which no pad lies, and
short M8 stubs, so a strip cell was fed along that M9 strap from the
channels between slice rows, up to 88 um away, and ``signoff_r5`` read
1.862% in the west strip. Each M8 strap over a slice therefore goes on
across the strip on its outer side to the core's edge and joins the strip's
M5 and M9 straps of its net (``flow/flc_top/strip_feed.tcl``), so a strip
cell is fed from the pads over the slice 8 to 30 um away. Applied to
``signoff_r5``'s routed top, the sign-off's analysis read 1.261% on VSS and
1.256% on VDD, the worst point at the north end of the spine
(``runs/top_strip_feed_r1.rst``).

The static drop limit of 2.5% is shared between the levels, because their
drops add. The slice, fed over its own M6 pins, gets 0.7%, and the top, which
carries the whole block's current, gets 1.8%.

IR analysis uses 2.5 mW for each ``fakeram_256x64`` and 4 mW for each
``fakeram7_64x256`` at 1.1 GHz, which is 21 mW per slice and 168 mW for the
block, over 0.31 mm2 at the first synthesis outline. The logic's power comes
from the activity of the workload run. Both sign-off configurations set these
figures as each SRAM's macro power and read each SRAM through a copy of the
kit's Liberty view without its power (``make sram-libs``), so that power and
IR analysis count each SRAM once, at its figure here, with only the switching
power of the nets that its outputs drive added, as for any cell. The top
counts each slice at the power of the slice's own sign-off run.

12 Sizes and margins
====================

12.1 Partition side
-------------------

P is set so that standard cells and macros fill 52% of the partition core. The
macros are listed below with their placed outline and their Liberty area.

===================  ================  =====  ============  ============
Macro                Outline           Count  Outline area  Liberty area
===================  ================  =====  ============  ============
``fakeram7_64x256``  33.25 x 46.80 um  4      6,224.4 um2   6,069.6 um2
``fakeram_256x64``   16.72 x 42.00 um  2      1,404.5 um2   1,375.9 um2
Total                                         7,628.9 um2   7,445.6 um2
===================  ================  =====  ============  ============

The first synthesis gives 15,838 um2 for the slice, of which 8,392 um2 are
standard cells (0.152 um2 per cell) and 7,446 um2 are macros by Liberty area.
The core keeps a margin of 1.08 um (four rows) on every side. The side follows
as

    P = sqrt(15,838 um2 / 0.52) + 2 x 1.08 um = 174.5 + 2.2 = 176.7 um,

rounded up to 176.904 um in the floorplan (core 174.744 um square). With the
macros' outline areas instead of their Liberty areas the core is 52.5% full
rather than 51.9%. The plan assumed 3,458 um2 of cells (26,000 at 0.133 um2)
and P = 146 um, and the synthesized cells take 2.4 times that area. After
placement the flow reports 17,594 um2, 58% of the core.

The macro bands stack 46.8 + 42.0 + 46.8 = 135.6 um of macro height, which
with halos needs P of at least 140 um. Two staging SRAMs take 66.5 um of the
north and south bands and leave about 110 um for the packer or the unpacker.

12.2 Outline
------------

The outline follows from P as

    width  = 2 P + 36 (spine) + 2 x 8 (strips) = 2 P + 52 = 405.8 um,

    height = 4 P + 3 x 8 (channels) + 2 x 16 (strips) = 4 P + 56 = 763.6 um,

so the die is 405.808 x 763.616 um, or 0.310 mm2, at P = 176.904 um. The plan's
outline at P = 146 um was 344 x 640 um (0.220 mm2). The channels meet the
10 um limit between partitions. Each row has 1,208 L2 pins on its outer edge,
an average of 146 nm per pin, or about three M4 tracks. Their buffers take about
123 um2 of the 1,415 um2 of strip beside the row (``BUFx4`` at 0.10 um2). The
spine has 562 M7, 750 M5 and 1,000 M3 vertical tracks, of which the bus takes
544.

12.3 Insertion delay
--------------------

The insertion limit of 595 ps is shared out as shown below. Figures are
late arrivals at SS with the 5% derate, and the first part counts the clock
port's driving cell.

=====================================  ======  ========================
Part                                   Budget  Tree stage
=====================================  ======  ========================
Clock pin to tap, with the driver      350 ps  332.1 to 333.6 ps
Tap to any register or SRAM pin        225 ps  182.8 to 244.5 ps
Total                                  575 ps  515 to 578 ps
Limit                                  595 ps
=====================================  ======  ========================

The tap figures are from ``top_grt_r8`` and the slice's from
``slice_cts_r8``, both at the tree stage with placement parasitics and the
clock wires estimated on their layers. The slice's latest pins miss their
share by 19.5 ps, and the taps leave 17.4 ps of theirs, so the latest pin of
the flat block arrives 17 ps inside the limit. The skew across the flat
block is set by the slice's own spread (61.7 ps) and by how closely the top's
registers follow the slices' mean, which their subtrees are balanced to.

The H-tree's stages at SS are listed below, from ``top_grt_r8``. Each
buffer drives one run on M6 or M7, estimated there at double width (5.9
and 6.3 ohm/um, 0.18 and 0.15 fF/um; the tree stage now takes the
single-width figures, which sign-off's extraction gives the triple-width
wire, see below). The eight paths have the same cells and the same run
lengths by construction, so the taps differ only by their loads, by 1.5 ps.

=======================  ==========  ===============  ==========  =========
Stage                    Cell        Run              Cell delay  Wire
=======================  ==========  ===============  ==========  =========
Pin to root              port BUFx4  north strip      7.9 ps
Root                     BUFx16f     40 um M6         26.3 ps     1.5 ps
Spine, three stages      BUFx16f     3 x 125 um M7    92.0 ps     27.4 ps
Centre                   BUFx16f     106 um M6        34.4 ps     8.6 ps
Column                   BUFx16f     185 um M7        34.8 ps     18.6 ps
Tap                      BUFx24      92 um M7         41.9 ps     40.0 ps
=======================  ==========  ===============  ==========  =========

The tap stage carries the slice's clock pin, whose capacitance includes the
slice's own wire to its first buffer, so its run is the slowest. The same
taps arrive at 266.0 to 267.2 ps at TT and 229.7 to 230.8 ps at FF (late
arrivals with the derate, same run). The tap's last run takes about 40 ps
at every corner, since wire delay does not scale with the cells, so the
fast corner's tree is relatively slower at the taps than the slice's trees
and the top's register subtrees, which are mostly cells. Inside the
slice the tree is built to leaf drivers: every clock gate is cloned by
location to at most 16 registers within 20 um, ungated groups get a
``BUFx8`` each, and every SRAM a ``BUFx12f`` beside its pin. Four buffer
levels lie above the drivers, as listed below (``slice_cts_r8``).

=======================  ==========  =====  ==========  ==========
Level                    Cell        Count  Cell delay  Wire delay
=======================  ==========  =====  ==========  ==========
Root                     BUFx12f     1      39.3 ps     27.6 ps
Level 3                  BUFx12f     8      37.7 ps     3.8 ps
Level 4                  BUFx12f     16     35.6 ps     9.8 ps
Leaf                     BUFx12f     141    36.4 ps     0.3 ps
Clock gate or driver     ICGx4       1,182  37.2 ps     0.8 ps
=======================  ==========  =====  ==========  ==========

The root's run of 315 um on M5 reaches its loads with a slew of 112 to
116 ps, which is where the slice loses most of its 19.5 ps. Clock cells in
SLVT bring the latest pin to 203.3 ps (a trial of the tree alone), but the
plan keeps the clock in LVT.

Routed and extracted, the taps come in later than the tree stage gives.
Flat timing of ``signoff_r5`` reads the taps at 347.3 to 359.0 ps at SS,
where its tree stage gave 316.9 to 318.4 ps, so the clock wire estimate of
the tree stage is about 10% optimistic on the H-tree's triple-width runs
(the double-width tree of ``signoff_r3`` came in at 410 to 428 ps,
``flat_mixed_r1``). The tap spread stays within its limit (11.8 ps). The
slices' registers then arrive at 515 ps and later, and the latest pins are
the top's own registers, up to 661.3 ps (``u_agent.entry_fields``), against
the limit of 595 ps. The budget above therefore does not hold once routed.
The band roots are balanced at the tree stage to the estimated taps plus
the slice's mean. The kit's extraction rules hold one width per layer, so
sign-off extracts the H-tree's triple-width runs at the single-width
resistance (12.5 ohm/um on M7), twice the figure the tree stage used, and
routed, the top's registers stood 53 ps after the slices' mean in the
south band (``top_clock_rc_r1``). The tree stage now estimates the clock
wires with the M6 and M7 layer figures, feeds each band from its tap
buffer's input instead of its output, and takes a band's last pad out
where the band stands nearer its target without it. Judged at global route
on ``signoff_r6``'s placement, the bands come 24 to 36 ps nearer the taps
and the latest top register moves from 681.6 to 649.3 ps; carried over
to a routed tree, that is about 620 ps, still over the limit, and the south
band's own spread of 65 ps is the next cause.

Flat timing of ``signoff_r8`` placed the slices' pins at 530.0 to 622.8 ps
(184.8 to 260.0 ps after their taps) and the top's registers at 569.8 to
639.3 ps, 21.7 ps after the slices' mean (``top_tap_estimate_r1``). Three
causes were found and changed. Cells give 232 ps of the 362 ps to a west
tap, so the H-tree and the top's subtrees are now SLVT, which takes the taps
47 ps earlier at the tree stage. The west column run lay on the track of
the via stacks under the M8 VDD strap over the middle channel, and its
dips to M4 made taps 0 to 3 10 ps late, so both column buffers now stand
on the row below the channel's centre. The tree stage estimated each tap's
run to its slice pin as a signal net (25.5 ps against 9.4 ps routed), so
the bands were balanced to taps 16 ps too late, and the taps are now read
with the clock figures. New clock gate copies and leaf drivers now join
the fence they stand in, where before the agent's copies stood on its
margins and its latest registers hung up to 27 um from them. At the tree
stage the taps then read 316.5 to 322.9 ps and the top's registers 526.3
to 553.6 ps. Routed and extracted by the flow, a scratch top build with
these changes has its taps at 303.1 to 310.5 ps (7.4 ps apart) and its own
registers at 507.7 to 548.4 ps, so the flat block should reach its
registers at about 484 to 567 ps. No sign-off run has these changes yet.

12.4 Chain hop
--------------

A chain hop is split between the two slices, the channel and the skew between
taps, as shown below.

=========================  =====  ======
Part                       Share  Time
=========================  =====  ======
Sender, register to pin    40%    364 ps
Channel wire               10%    91 ps
Skew between the two taps  10%    91 ps
Receiver, pin to register  40%    364 ps
=========================  =====  ======

The slice's flit and credit ports therefore have a maximum input and output
delay of 545 ps (60% of the period), with the 30 ps uncertainty on top. Hold
on a hop is met inside the receiving slice, and the minimum input delay on
chain inputs is -45.5 ps (section 12.8). The same split applies to
``cfg_word``, ``rst_l2_n`` and ``status_word``.

12.5 Port budgets
-----------------

The top's port budgets and the slice's share of the L2 ones are listed below.
The inside figures are the period less the outside delay and the setup
uncertainty. Minimum input delays are 0 ps, port drivers are
``BUFx4_ASAP7_75t_R`` and loads are 4 fF.

=================  ===============  ==================  =================
Interface          Outside          Inside the top      Inside the slice
=================  ===============  ==================  =================
L2 streams         364 ps           25 ps buffer, wire  490 ps with setup
Metadata port      409 ps           470 ps              none
Pass-through bus   455 ps           424 ps              none
Register port      4.5 ns, clk_reg  5.47 ns             none
Every port, shift  3 ns (30%)       7 ns                7 ns
=================  ===============  ==================  =================

An L2 port keeps 364 ps outside and gives the top's buffer and strip wire at
most 25 ps, so the slice sees 389 ps as its outside delay. With 30 ps of
uncertainty the slice keeps 909 - 389 - 30 = 490 ps between pin and register.

12.6 Clock reference for port budgets
-------------------------------------

Port delays count from the mean arrival of the clock at the level's port
registers (``at_mean_arrival`` in the SDC), and not from the clock pin.
Measured from the pin, a port register clocked at up to 575 ps would see
575 + 25 + 364 = 964 ps before its clock-to-output delay, against
909 - 30 = 879 ps. The slice's constraints use the same reference, so the two
levels add up. The mean latency at SS and FF, measured after clock tree
synthesis and recorded in ``runs/``, is published as an integration
requirement with an allowed mismatch of 10 ps (the hold uncertainty).

12.7 Miss tracking
------------------

``META_MSHRS`` sets the agent's entries, with 16 as the plan and 8 to 24
accepted. With a fetch of L cycles the agent sustains one miss every
L / ``META_MSHRS`` cycles. At 400 cycles this is one miss every 50, 25 and 17
cycles at 8, 16 and 24 entries, well within the agent's take rate of one flit
every two cycles. The first synthesis of the top sets the value that brings
its cell count nearest 13,000. That is 21 entries (12,829 cells, against
13,248 at 22), which sustain one miss every 19 cycles at a 400-cycle fetch.
The counts at each value are in ``runs/top_meta_mshrs.rst``.

12.8 Partition budgets
----------------------

Every path across the slice's edge is shared between the slice, the channel
or the top, and the logic outside the block. The shares below are those of
the slice's and the top's SDCs, which the sign-off configurations of both
levels read. Ls is the mean arrival of ``clk_l2`` at the slice's registers
after the slice's clock pin, and Lt the mean arrival at the top's registers
after the block's clock pin. Each level counts its port delays from its own
mean (section 12.6). The top's register subtrees are balanced so that Lt
equals the tap arrival plus Ls, and the chip clocks the registers outside
the block at Lt, each within 10 ps. A slice's share runs from its reference
to the capturing register or from its reference to the pin, so it holds the
register's clock offset from the mean as well as its cells and wires.

Every share is a late figure at SS with the 5% derate. Data and the
launching clock are slowed by 5% and the capturing clock is sped up by 5%
(10% on SRAM cells, whose views are typical only). A level's reference lies
midway between the early and late arrivals of its registers, so the derate
on its own tree falls inside its share. The 30 ps setup uncertainty is paid
once on each path. The setup shares in mode ``func`` are listed below in ps,
and every row adds up to the period of 909 ps.

.. list-table:: Setup shares in mode func at SS (ps)
   :header-rows: 1
   :widths: 34 9 14 10 8 7 7 11

   * - Port group
     - Slice
     - Channel or top
     - Outside
     - Uncertainty
     - Spare
     - Total
     - References
   * - L2 inputs (``evict_in_valid``, ``evict_in_addr``,
       ``evict_in_format``, ``evict_in_data``, ``evict_out_ready``,
       ``fill_in_valid``, ``fill_in_addr``, ``fill_in_size``,
       ``fill_in_data``, ``fill_out_ready``, ``read_in_valid``,
       ``read_in_addr``, ``read_out_ready``)
     - 490
     - 25, port buffer and strip wire
     - 364
     - 30
     - 0
     - 909
     - Ls, Lt
   * - L2 outputs (``evict_in_ready``, ``evict_out_valid``,
       ``evict_out_addr``, ``evict_out_size``, ``evict_out_data``,
       ``fill_in_ready``, ``fill_out_valid``, ``fill_out_addr``,
       ``fill_out_data``, ``read_in_ready``, ``read_out_valid``,
       ``read_out_addr``, ``read_out_size``)
     - 490
     - 25, port buffer and strip wire
     - 364
     - 30
     - 0
     - 909
     - Ls, Lt
   * - Chain inputs (``down_in_flit``, ``up_in_flit``,
       ``up_out_credit``, ``down_out_credit``)
     - 333.6
     - 90.9 wire, 90.9 tap skew
     - 333.6 in the sending slice
     - 30
     - 30.0
     - 909
     - Ls, taps, Ls
   * - Chain outputs (``down_out_flit``, ``up_out_flit``,
       ``down_in_credit``, ``up_in_credit``)
     - 333.6
     - 90.9 wire, 90.9 tap skew
     - 333.6 in the receiving slice
     - 30
     - 30.0
     - 909
     - Ls, taps, Ls
   * - ``cfg_word`` and ``rst_l2_n`` from the row stage
     - 333.6
     - 545.4, row stage, wire and clock offset
     - none
     - 30
     - 0
     - 909
     - Ls, Lt
   * - ``status_word`` to the configuration broadcast
     - 333.6
     - 545.4, wire, clock offset and capture
     - none
     - 30
     - 0
     - 909
     - Ls, Lt
   * - ``slice_id``
     - 333.6
     - tied at the top
     - none
     -
     -
     -
     - Ls
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - not timed
     -
     -
     -
     -
     -
     -

The chain rows hold for hops between slices. At slices 3 and 7 the agent is
the other end, and the top's sign-off times its side against the slice's
view with one uncertainty, so the agent, its wire and the skew share
909 - 30 - 333.6 = 545.4 ps, as in the ``cfg_word`` row. The chain inputs on
the north edges of slices 0 and 4 are tied to zero at the top, and
``slice_id`` is tied to the slice's number, so their shares are never used. In mode ``func``
``scan_en`` is held at 0 by case analysis, ``scan_in`` reaches only SI pins,
whose paths are false, and ``scan_out`` keeps its hold check alone.

The spare on a hop is its second uncertainty. Each slice's own sign-off
takes 30 ps from its half, while the flat path between the two slices pays
it once. The skew share holds the difference between the two taps and the
derate on the part of the H-tree that the two slices do not share. Slices of
one half column (0 and 1, 2 and 3, 4 and 5, 6 and 7) differ by their tap
stages, 81.9 ps at SS, and slices 1 and 2 (5 and 6) by the column and tap
stages, 135.3 ps (``top_grt_r8``, section 12.3). The derate costs 7.8 and
12.9 ps on these. With the tap spread of 1.5 ps at the tree stage of
``top_grt_r8``, or 5.1 ps extracted in ``signoff_r1``, a hop uses at most
18 ps of its 90.9 ps.

Hold is budgeted by the minimum delays. L2 ports have 0 ps at both levels.
On every other port of the slice the minimum output delay is -45.5 ps, so a
slice holds its outputs for 45.5 ps (5% of the period) after its reference,
and its minimum input delay is that hold time less the 90.9 ps of skew, which
is -45.5 ps. Hold on a hop is therefore met inside the receiving slice. The
10 ps hold uncertainty is added at each level.

In mode ``shift`` the period is 10 ns, and the shares are as listed below in
ps. The skew and hold figures keep their ``func`` values, since they are
physical.

.. list-table:: Setup shares in mode shift at SS (ps)
   :header-rows: 1
   :widths: 34 12 13 12 8 7 7

   * - Port group
     - Slice
     - Channel or top
     - Outside
     - Uncertainty
     - Spare
     - Total
   * - L2 inputs and outputs
     - 6,945
     - 25
     - 3,000
     - 30
     - 0
     - 10,000
   * - Chain hop between slices
     - 3,970
     - 2,000
     - 3,970 in the other slice
     - 30
     - 30
     - 10,000
   * - ``cfg_word`` and ``rst_l2_n`` from the row stage, ``status_word`` to
       the broadcast, chain ends at the agent
     - 3,970
     - 6,000
     - none
     - 30
     - 0
     - 10,000
   * - ``scan_en``, and ``scan_in`` of slice 0, from the block's pins
     - 3,970
     - 3,000
     - 3,000
     - 30
     - 0
     - 10,000
   * - ``scan_out`` of slice 4 to the top's part of the chain
     - 6,970
     - 3,000
     - none
     - 30
     - 0
     - 10,000
   * - ``scan_out`` to the next slice's ``scan_in``
     - 6,970
     - 0
     - 3,970 in the next slice
     - 30
     - -970
     - 10,000

A slice's ``scan_out`` is driven by a lockup latch that opens on the falling
edge, so its share is the 5,000 ps before that edge and 1,970 ps after it.
The two shares of a scan link between slices overlap by 970 ps, because the
sender keeps 30% of the period outside its ``scan_out`` while the receiver
allows 60% outside its ``scan_in``. The links close only because their wires
are short, so flat timing in shift must show them (setup +2,585.3 ps at SS
over the whole block in ``signoff_r1``).

Flat timing links both levels with their extracted parasitics and reads the
top's SDC, whose reference is then the mean over every register of the
block. It must show, for every group above, that the worst setup slack at SS
and the worst hold slack at SS and FF across the boundary are not negative,
and that Lt and the tap arrival plus Ls differ by at most 10 ps. In
``signoff_r1`` the 96 hop figures passed (least 99.8 ps), top to slice
missed setup by 53.8 ps at SS, and slice to top missed hold by 152.6 ps at
SS and 163.1 ps at FF. The top's registers arrived at a mean of 851.8 ps at
SS in its sign-off run, while the slices' registers arrived at about 757 ps
(taps at 485.7 to 490.8 ps plus the slice's 268.5 ps), about 95 ps apart
against the 10 ps allowed. In the same run the top's L2 inputs missed setup
by up to 177.2 ps at SS and its L2 outputs missed hold by 58.7 ps at FF.

13 Verification
===============

The reference model, the testbench runs and the Murphi models are described
in the Naartjie-FLC verification plan. The ``signoff`` levels are
``flc_slice`` and ``flc_top`` in modes ``func`` and ``shift``. The project's
own scripts measure utilization, insertion delay, skew, tap spread,
hold-buffer area (under 10% of cell area per level), SLVT share (at most 28%
of cells per level), IR drop, scan shift and flat timing.
