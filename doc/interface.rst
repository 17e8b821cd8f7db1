.. ============================================================================
.. interface.rst : ports, registers and ordering of Naartjie-FLC
.. ============================================================================

=========================
Naartjie-FLC interface
=========================

1 Block
=======

``flc_top`` is the block that chip integration instantiates. It connects to
eight L2 slices through four line streams each, to software through a register
port on its own clock, to the memory side through a 64-bit metadata port, and
to the L2 crossbar through a 544-bit pass-through bus. ``flc_slice`` is the
hardened partition inside it, placed eight times. Its ports are given here for
its own verification and constraints. The function, clocks, resets and budgets
are specified in the Naartjie-FLC specification, cited below as "the
specification" with its section numbers.

Every port except ``clk_reg``, ``rst_reg_n`` and the register port is
synchronous to the rising edge of ``clk_l2``. Every output of the block comes
from a register through a port buffer. Budgets are the maximum external delay
(input or output delay) counted from the mean arrival of the clock at the
level's port registers (the specification, section 12.6). Minimum input delays
are 0 ps unless stated otherwise. Payload outputs marked "undefined" have
no reset value and carry meaning only while their valid is high.

2 Transfers
===========

2.1 Streams
-----------

The L2 streams and the metadata request use valid and ready. A transfer takes
place at a rising edge at which both are high. A source holds valid and its
payload stable from the cycle it raises valid until the transfer, except while
``rst_l2_n`` is low (the specification, section 7.2), and the block does the
same on its outputs. Ready outputs are registers that reset to zero, and the
block can lower ready without a transfer. Ready never depends on valid in the
same cycle.

The line streams carry one line as four beats, beat 0 (bytes 0 to 31) first.
The beats of a line need not be in consecutive cycles. The table below gives
what each stream carries and the order it keeps.

=============  ==========  ====================  ==========================================================
Stream         Transfers   Fields on every beat  Order and rules
=============  ==========  ====================  ==========================================================
``evict_in``   4 per line  addr, format          The source drives the same addr and format on all four
                                                 beats, and the slice samples them at beat 0.
``evict_out``  4 per line  addr, size            Lines leave in the order they were accepted on evict_in.
                                                 Size is 13 to 16. Data bits above size x 64 are zero.
``fill_in``    4 per line  addr, size            Size is 13 to 16 (16 is a raw line). Data bits above size
                                                 x 64 are ignored.
``fill_out``   4 per line  addr                  Lines leave in the order they were accepted on fill_in, as
                                                 raw lines with the fill_in address.
``read_in``    1 per read  addr                  A request for the compressed size of one line.
``read_out``   1 per read  addr, size            Each read leaves once, with its read_in address and a size
                                                 of 13 to 16. The order among reads is free, because hits
                                                 may pass misses.
=============  ==========  ====================  ==========================================================


Each slice takes one beat per cycle on ``evict_in`` and gives one per cycle on
``fill_out`` when the other side of its path is ready. On ``evict_in`` this
rate is sustained while the block's misses and write-backs stay within the
agent's take rate of one flit every two cycles (section 8.5), and beyond it
``evict_in_ready`` falls. Latencies are not part of the interface.

2.2 Register port
-----------------

The register port is a four-phase handshake synchronous to ``clk_reg``. The
steps are listed below.

1. The master drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four until ``reg_ack`` rises.
2. The block performs the access and raises ``reg_ack``. On a read,
   ``reg_rdata`` holds the data from the rise of ``reg_ack`` until it falls.
   After a write, ``reg_rdata`` has no defined value.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``. The next access starts after ``reg_ack`` is
   low.

Every access is acknowledged, including one to an unmapped address. Outside
resets, with ``clk_l2`` at 909 ps and ``clk_reg`` at 10 ns, ``reg_ack`` rises
at most 6 ``clk_reg`` cycles after the edge at which the master raises
``reg_req``. The exact number is not fixed.

2.3 Chains and credits
----------------------

The chain ports of ``flc_slice`` carry 80-bit flits with bit 79 as valid, one
hop per cycle from register to register. A receiver holds four input entries
and raises its credit output for one cycle, from a register, each time it frees
one. A sender starts with four credits after reset, spends one per flit and
sends only with a credit. A slice accepts every fill addressed to it.

2.4 Metadata port
-----------------

``meta_req`` is valid and ready, held until ready. ``meta_rsp`` has
``meta_rsp_ready`` as a register that is 0 in reset and 1 otherwise, and a
response is taken at an edge where ``meta_rsp_valid`` and ``meta_rsp_ready``
are both high. Each read receives exactly one response with its tag.
Responses may come in any order. Writes have no response.

3 Ports of flc_top
==================

The ports of ``flc_top`` are listed below by interface. In the L2 groups each
port is a packed array indexed by slice, so ``evict_in_addr[s]`` is the
address of slice ``s``. Slices 0 to 3 are on the west edge and slices 4 to 7 on
the east edge (W, E).

3.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed below. In mode ``shift`` every port
has a budget of 3 ns (30% of 10 ns).

=============  ===  =====  =======  ====  ======  =========  ==========================================================
Name           Dir  Width  Clock    Edge  Budget  Reset      Meaning
=============  ===  =====  =======  ====  ======  =========  ==========================================================
``clk_l2``     in   1               N                        Main clock, 909 ps in func, 10 ns in shift.
``clk_reg``    in   1               N                        Register port clock, 10 ns, asynchronous to clk_l2.
``rst_l2_n``   in   1      clk_l2   N     364 ps             Synchronous reset of the clk_l2 domain, active low, at
                                                             least 4 cycles (the specification, section 7).
``rst_reg_n``  in   1      clk_reg  N     4.5 ns             Synchronous reset of the register port and bridge, active
                                                             low, at least 4 cycles.
``scan_en``    in   1      clk_l2   N     3 ns               Scan shift enable. Held at 0 in func.
``scan_in``    in   16     clk_l2   N     3 ns               Scan chain inputs, one per chain.
``scan_out``   out  16     clk_l2   N     3 ns    undefined  Scan chain outputs. Zero in the RTL, the last lockup latch
                                                             of each chain after stitching.
=============  ===  =====  =======  ====  ======  =========  ==========================================================


3.2 L2 streams
--------------

The L2 stream ports are listed below. All are on ``clk_l2`` with a budget of
364 ps, on the west edge for slices 0 to 3 and the east edge for slices 4 to 7.

===================  ===  =======  =========  ==========================================================
Name                 Dir  Width    Reset      Meaning
===================  ===  =======  =========  ==========================================================
``evict_in_valid``   in   8                   Eviction beat offered.
``evict_in_ready``   out  8        0          Eviction beat taken. Low in reset, during a metadata sweep
                                              and while the tracker is full at a first beat.
``evict_in_addr``    in   8 x 26              Line address.
``evict_in_format``  in   8                   Line format, 0 for FP32 and 1 for FP16.
``evict_in_data``    in   8 x 256             Beat of the raw line.
``evict_out_valid``  out  8        0          Beat of a compressed or raw line offered to the memory
                                              side.
``evict_out_ready``  in   8                   Beat taken by the memory side.
``evict_out_addr``   out  8 x 26   undefined  Line address.
``evict_out_size``   out  8 x 5    undefined  Size in 8-byte units, 13 to 16.
``evict_out_data``   out  8 x 256  undefined  Beat of the packed or raw line.
``fill_in_valid``    in   8                   Fill beat offered by the memory side.
``fill_in_ready``    out  8        0          Fill beat taken. Low in reset and during a metadata sweep.
``fill_in_addr``     in   8 x 26              Line address.
``fill_in_size``     in   8 x 5               Size of the stored line, 13 to 15 packed or 16 raw.
``fill_in_data``     in   8 x 256             Beat of the stored line.
``fill_out_valid``   out  8        0          Beat of a raw line offered to the L2.
``fill_out_ready``   in   8                   Beat taken by the L2.
``fill_out_addr``    out  8 x 26   undefined  Line address, as on fill_in.
``fill_out_data``    out  8 x 256  undefined  Beat of the raw line.
``read_in_valid``    in   8                   Size request offered by the L2.
``read_in_ready``    out  8        0          Request taken. Low in reset, during a metadata sweep and
                                              while the read path is blocked.
``read_in_addr``     in   8 x 26              Line address.
``read_out_valid``   out  8        0          Request with its size offered to the memory side.
``read_out_ready``   in   8                   Request taken.
``read_out_addr``    out  8 x 26   undefined  Line address, as on read_in.
``read_out_size``    out  8 x 5    undefined  Size in 8-byte units, 13 to 16.
===================  ===  =======  =========  ==========================================================


3.3 Register port, bus and metadata port
----------------------------------------

The remaining ports of ``flc_top`` are listed below.

==================  ===  =====  =======  ====  ======  =========  =========================================================
Name                Dir  Width  Clock    Edge  Budget  Reset      Meaning
==================  ===  =====  =======  ====  ======  =========  =========================================================
``reg_req``         in   1      clk_reg  N     4.5 ns             Access request, held until reg_ack rises.
``reg_write``       in   1      clk_reg  N     4.5 ns             1 for a write, 0 for a read.
``reg_addr``        in   16     clk_reg  N     4.5 ns             Byte address (section 6).
``reg_wdata``       in   32     clk_reg  N     4.5 ns             Write data.
``reg_ack``         out  1      clk_reg  N     4.5 ns  0          Access done, held until reg_req falls.
``reg_rdata``       out  32     clk_reg  N     4.5 ns  0          Read data while reg_ack is high.
``bus_in``          in   544    clk_l2   N     455 ps             Pass-through bus entry.
``bus_out``         out  544    clk_l2   S     455 ps  undefined  bus_in three cycles earlier, on every bit. No reset, runs
                                                                  through both resets.
``meta_req_valid``  out  1      clk_l2   S     409 ps  0          Metadata request offered.
``meta_req_ready``  in   1      clk_l2   S     409 ps             Request taken by the memory side.
``meta_req_write``  out  1      clk_l2   S     409 ps  undefined  1 for a masked write, 0 for a read.
``meta_req_tag``    out  5      clk_l2   S     409 ps  undefined  Agent entry of a read, 0 for a write.
``meta_req_addr``   out  40     clk_l2   S     409 ps  undefined  Byte address of the 64-bit metadata word.
``meta_req_data``   out  64     clk_l2   S     409 ps  undefined  Write data, 0 on a read.
``meta_req_mask``   out  8      clk_l2   S     409 ps  undefined  Byte mask of a write, 0xFF on a read. Line i is bytes 2i
                                                                  and 2i+1.
``meta_rsp_valid``  in   1      clk_l2   S     409 ps             Read response offered.
``meta_rsp_ready``  out  1      clk_l2   S     409 ps  0          Register, 0 in reset and 1 otherwise.
``meta_rsp_tag``    in   5      clk_l2   S     409 ps             Tag of the read answered.
``meta_rsp_data``   in   64     clk_l2   S     409 ps             The 64-bit metadata word as stored.
==================  ===  =====  =======  ====  ======  =========  =========================================================


4 Ports of flc_slice
====================

The ports of ``flc_slice`` are listed below, with the edges of the partition
in orientation R0. The chain budgets follow the hop split in the
specification, section 12.4. Every input except ``clk_l2`` and the L2 stream
ports has a minimum input delay of -45.5 ps, which is the sender's hold of
45.5 ps less 90.9 ps of tap skew, so hold is met inside the slice. The L2
stream ports are those of section 3.2 for one slice, with widths 1, 26, 5 and
256, on the west edge with a budget of 389 ps. The budgets below are those of
mode ``func``. In mode ``shift`` the slice's SDC (``flow/sdc/flc_slice.sdc``)
keeps the same shares of the 10 ns period: the chain, configuration, status,
reset and scan ports 60% (6 ns) and the L2 stream ports 30% plus the top's
25 ps (3.025 ns).

===================  ===  =====  ======  ======  ======  ==========  ======================================================
Name                 Dir  Width  Clock   Edge    Budget  Reset       Meaning
===================  ===  =====  ======  ======  ======  ==========  ======================================================
``clk_l2``           in   1              centre                      Clock from the tap, pin on M6.
``rst_l2_n``         in   1      clk_l2  E       545 ps              Reset from the row stage. The slice adds one register.
``slice_id``         in   3              E       545 ps              Slice number, tied at the top.
L2 streams                       clk_l2  W       389 ps              As in section 3.2, for this slice.
``down_in_flit``     in   80     clk_l2  N       545 ps              Down flit from the slice to the north.
``down_in_credit``   out  1      clk_l2  N       545 ps  0           Credit pulse to the slice to the north.
``down_out_flit``    out  80     clk_l2  S       545 ps  bit 79 = 0  Down flit to the slice to the south or the agent.
``down_out_credit``  in   1      clk_l2  S       545 ps              Credit pulse from the south.
``up_in_flit``       in   80     clk_l2  S       545 ps              Up flit from the south.
``up_in_credit``     out  1      clk_l2  S       545 ps  0           Credit pulse to the south.
``up_out_flit``      out  80     clk_l2  N       545 ps  bit 79 = 0  Up flit to the slice to the north.
``up_out_credit``    in   1      clk_l2  N       545 ps              Credit pulse from the north.
``cfg_word``         in   32     clk_l2  E       545 ps              Configuration word from the row stage (section 6.3).
``status_word``      out  32     clk_l2  E       545 ps  0           Status selected by cfg_word[9:6], registered.
``scan_en``          in   1      clk_l2  E       545 ps              Scan shift enable, 0 in func.
``scan_in``          in   16     clk_l2  E       545 ps              Scan chain inputs.
``scan_out``         out  16     clk_l2  E       545 ps  0           Scan chain outputs, tied to 0 in the RTL.
===================  ===  =====  ======  ======  ======  ==========  ======================================================


The top connects the slices as listed below. Row ``r`` holds slices ``r`` and
``r + 4``.

==========================  =========================================================
Slice port                  Connection
==========================  =========================================================
``slice_id``                The slice number s.
``rst_l2_n``, ``cfg_word``  The row stage of row s mod 4.
``down_in_flit``            down_out_flit of slice s - 1, and 0 at slices 0 and 4.
``up_out_credit``           up_in_credit of slice s - 1, and 0 at slices 0 and 4, so
                            nothing is sent north of them.
``down_out_flit``           down_in_flit of slice s + 1, and the agent at slices 3
                            (west) and 7 (east).
``up_in_flit``              up_out_flit of slice s + 1, and the agent at slices 3 and
                            7.
``scan_in``                 The top scan_in at slice 0, then the scan_out of the
                            previous slice in the order 0, 1, 2, 3, 7, 6, 5, 4. The
                            scan_out of slice 4 leads to the top scan_out.
==========================  =========================================================


5 Flits
=======

5.1 Down flit
-------------

A down flit carries a miss, a write-back or a flush marker. Its fields are
listed below for each kind. When bit 79 is 0 the other bits are ignored. Kind 3
is not used.

=====  ==========  =================  ======================  ============
Bits   Field       Miss               Write-back              Flush marker
=====  ==========  =================  ======================  ============
79     valid       1                  1                       1
78:77  kind        0                  1                       2
76:74  slice       sender             sender                  sender
73:50  entry       address [25:2]     address [25:2]          0
49:46  line mask   0                  one bit per dirty line  0
45:6   fields      0                  masked lines, else 0    0
5:4    miss index  miss-buffer entry  0                       0
3:0    zero        0                  0                       0
=====  ==========  =================  ======================  ============


Line ``i`` of a write-back occupies flit bits ``[6+10i+9:6+10i]`` as
{size[9:5], mode[4:3], width[2:0]}.

5.2 Up flit
-----------

An up flit carries a fill to one slice. Its fields are listed below.

=====  ==========  ==========================================================
Bits   Field       Value
=====  ==========  ==========================================================
79     valid       1
78:77  zero        0
76:74  slice       Slice that sent the miss.
73:50  entry       Entry of the miss.
49:46  zero        0
45:6   fields      Low 10 bits of each line's memory field, copied unchanged.
5:4    miss index  Miss-buffer index of the miss it answers.
3:0    zero        0
=====  ==========  ==========================================================


Note that the two flits order a line's field differently. An up flit copies
the memory field, so line ``i`` at ``[6+10i+9:6+10i]`` is {width[9:7],
mode[6:5], size[4:0]}. The agent reorders a write-back's fields into the
memory layout. The slice installs a line whose 10 bits are all zero as size 16,
mode raw, width 0.

6 Registers
===========

6.1 Map
-------

The registers are listed below. Addresses are byte addresses and are decoded
on all 16 bits. An unmapped address reads 0 and ignores writes, writes to
read-only registers are ignored, and bits not listed read 0. The register file
is in ``clk_l2`` and is reset by ``rst_l2_n``.

=======  ============  ======  ==========  ========================================================
Address  Name          Access  Reset       Fields
=======  ============  ======  ==========  ========================================================
0x0000   ID            RO      0x464C4301  Identification, "FLC" and version 1.
0x0004   CTRL          RW      0x0000003B  compress_en [0], width_fp32 [3:1], width_fp16 [5:4].
0x0008   META_BASE_LO  RW      0x00000000  meta_base [31:0].
0x000C   META_BASE_HI  RW      0x00000000  meta_base [39:32] in bits [7:0].
0x0010   CMD           WO      0x00000000  flush [0], invalidate [1]. Writing 1 starts the command.
                                           Reads 0.
0x0014   STATUS_SEL    RW      0x00000000  select [3:0] (section 6.4), slice [6:4].
0x0018   STATUS        RO      0x00000000  Status word of the selected slice.
0x001C   TOP_STATUS    RO      0x00000000  flush_busy [0], agent entries in use [15:8].
0x0020   MISS_COUNT    RO      0x00000000  Misses taken by the agent.
0x0024   WB_COUNT      RO      0x00000000  Write-backs taken by the agent.
=======  ============  ======  ==========  ========================================================


6.2 Fields
----------

The register fields are described below. The counters are 32 bits wide, wrap
around, are cleared only by ``rst_l2_n`` and are not cleared by a read.

=====================  =====  ==========================================================
Field                  Reset  Meaning
=====================  =====  ==========================================================
CTRL.compress_en       1      0 sends every line raw (size 16, mode 0).
CTRL.width_fp32        5      FP32 width limit. The effective limit is the smaller of
                              this and 5, and 0 sends every FP32 line raw.
CTRL.width_fp16        3      FP16 width limit, effective up to 3, and 0 sends every
                              FP16 line raw.
META_BASE              0      Byte address of the metadata table. Software writes a
                              multiple of 8, while no miss or write-back is pending.
                              The agent uses a new value from the second cycle after
                              the write.
CMD.flush                     Writes back every dirty metadata line of every slice
                              (section 8.8).
CMD.invalidate                Zeroes the metadata cache of every slice, dropping dirty
                              lines, with the input readies low for the sweep.
STATUS_SEL.select      0      Status select sent to every slice in cfg_word[9:6].
STATUS_SEL.slice       0      Slice whose status_word is read through STATUS.
STATUS                        The selected slice's status_word, sampled after the select
                              has settled, so a read that follows a write of STATUS_SEL
                              returns the new selection.
TOP_STATUS.flush_busy  0      Set by a flush command and cleared when all eight flush
                              markers have been recorded (section 8.8).
TOP_STATUS entries     0      Agent entries holding a miss, 0 to META_MSHRS.
=====================  =====  ==========================================================


CTRL takes effect in each slice at the first beat of the next line, so a change
never splits a line. The status select and the commands act in every cycle.

6.3 Configuration word
----------------------

The register file drives ``cfg_word`` through one register stage per row into
each slice, which registers it once more. Its fields are listed below.

=====  =============  =============================================
Bits   Field          Source
=====  =============  =============================================
0      compress_en    CTRL[0].
3:1    width_fp32     CTRL[3:1].
5:4    width_fp16     CTRL[5:4].
9:6    status select  STATUS_SEL[3:0].
10     flush          One-cycle pulse on a write of CMD.flush.
11     invalidate     One-cycle pulse on a write of CMD.invalidate.
31:12  zero           0.
=====  =============  =============================================


6.4 Status selects
------------------

A slice's ``status_word`` is chosen by the status select as listed below.
Selects 8 to 15 read 0. Counters are 32 bits, wrap around and are cleared by
``rst_l2_n``.

======  ==========  ========================================================
Select  Name        Contents
======  ==========  ========================================================
0       STATE       invalidate_busy [0], flush_busy [1], miss-buffer entries
                    in use [4:2].
1       COMPRESSED  Lines that left evict_out with size 13 to 15.
2       RAW         Lines that left evict_out with size 16.
3       FILLS       Lines delivered on fill_out.
4       READS       Requests accepted on read_in.
5       META_HITS   Lookups that found the line valid, second lookups
                    included.
6       META_MISS   Lookups that missed, second lookups included. Each
                    sends one miss flit.
7       WRITEBACKS  Write-back flits that left the slice, flush included.
======  ==========  ========================================================


7 Metadata in memory
====================

7.1 Word and address
--------------------

The metadata of one entry (four lines) is one 64-bit word in memory. Line
``i`` occupies bits ``[16i+15:16i]`` as listed below.

======================  =====  ===========================
Bits of the line field  Field  Values
======================  =====  ===========================
15:10                   zero   0
9:7                     width  1 to 5, or 0 for a raw line
6:5                     mode   0 raw, 1 FP32, 2 FP16
4:0                     size   13 to 16
======================  =====  ===========================


An all-zero field means a raw line, so zeroed memory is valid metadata. Memory
holds only zero or fields that this block wrote. The word of entry ``entry`` of
slice ``s`` is at byte address ``meta_base + ((s << 24) + entry) * 8``,
computed in 40 bits. For example, line address ``0x2ABCDEF`` of slice 5 is
line 3 of entry ``0xAAF37B`` (tag ``0xAAF3``, set ``0x7B``). With
``meta_base`` = ``0x80000000`` its word is at ``0x00AD579BD8`` and its field is
bits [63:48], written with byte mask ``0xC0``.

7.2 Requests
------------

The requests on ``meta_req`` are listed below.

==============  ================================  ==================================================
Field           Read (miss)                       Write (write-back)
==============  ================================  ==================================================
meta_req_write  0                                 1
meta_req_tag    Agent entry, 0 to META_MSHRS - 1  0
meta_req_addr   Address of the entry's word       Address of the entry's word
meta_req_data   0                                 Memory fields of the masked lines, 0 elsewhere
meta_req_mask   0xFF                              Bytes 2i and 2i+1 for each line i in the flit mask
==============  ================================  ==================================================


A flush marker produces no request. ``MISS_COUNT`` and ``WB_COUNT`` count the
misses and write-backs that the agent takes from the chains, one cycle after
each is taken and up to two requests before they are accepted on
``meta_req``.

8 Requests on one address or resource
=====================================

The outcome wherever two requests meet is given below, or it is stated that the
order is free.

8.1 Read after an eviction of the same line
-------------------------------------------

A ``read_in`` accepted in the same cycle as the first beat of an eviction of
its line, or later, waits at the head of the read path until the eviction's
metadata write is done. It then leaves ``read_out`` with the eviction's size,
after the line's last beat has left ``evict_out``. Reads behind it wait too.
The tracker holds 40 lines, and ``evict_in_ready`` stays low at a first beat
while it is full.

A read accepted before the first beat of an eviction of its line may leave
with the old or the new size. The integration rule is that the L2 does not
evict a line while its own read of that line has not left ``read_out``
(section 9). Two evictions of one
line update the metadata in the order they were accepted, and the last size
stands.

8.2 Metadata accesses to one set
--------------------------------

Eviction updates, lookups, fill installs and the sequencers' steps that meet
on one set give the result of applying them one at a time in pipeline order.
Every in-flight access of a set takes the word and LRU bit that the write stage
writes, so no update is lost and two allocations never choose the same way.
When several accesses wait, the metadata cache takes them in the priority order
below, one per cycle.

========  ==========================================================
Priority  Access
========  ==========================================================
1         Invalidate sweep step (nothing else runs during a sweep)
2         Fill install
3         Eviction update
4         Flush marker
5         Flush walk step
6         Second lookup of a read whose line was masked in its fill
7         New read from the head of the read path
========  ==========================================================

Among accesses to different lines of one set the order is free, since each
writes only its own line's field.

Reads that hit may pass reads that missed, so the order of ``read_out`` among
reads is free. A new read is taken only when a miss-buffer entry, a hit-queue
slot and two down-queue slots are free. When all four miss-buffer entries wait
on memory, reads that would hit wait behind the head too.

8.3 Fill against lines written since its miss
---------------------------------------------

Each miss-buffer entry keeps a written mask. It starts with the lines of the
entry that are dirty when the read is looked up, plus any eviction to that
entry still in the pipeline, and every eviction update of the entry while the
miss is outstanding adds its line. A fill writes only lines that are invalid at
install time and not in its mask, so a line written after the miss keeps the
eviction's field whichever of the two reaches the set first. The waiting read
is answered from the installed entry if its line is not masked. If its line is
masked, the read is looked up again, and if that misses it sends a new miss.
The new miss follows the write-back of that entry on the chain (section 8.5),
so memory returns the new size. A fill that installs nothing does not allocate,
write or write back.

8.4 Two misses on one entry
---------------------------

Every read that misses takes its own miss-buffer entry and sends its own miss
with that entry's index, and misses are never merged. A fill answers exactly
the miss whose index it carries, so fills for one entry may return in any
order. The case below shows the outcome.

====  ==========================================================
Step  Event
====  ==========================================================
1     Entry E is absent and line 1 has size 13 in memory. A read
      of line 0 misses and sends M1 with index 0.
2     An eviction writes line 1 with size 16 and sets line 1 in
      M1's written mask.
3     E is displaced and written back, so memory now holds size
      16 for line 1.
4     A read of line 1 misses and sends M2 with index 1, behind
      the write-back.
5     Memory answers M2 first with size 16. The fill with index
      1 installs line 1, and the read leaves with 16.
6     The answer to M1 (size 13) arrives with index 0. Line 1 is
      valid, so it is not installed, and the read of line 0
      leaves with its own size.
====  ==========================================================


Had M1 been answered first, its fill would mask line 1, and the fill of M2
would install size 16. In every order the read of line 1 leaves with 16. Two
reads of one line that both miss send two misses, and each leaves with the
size found when its fill is installed.

8.5 Write-back before miss at the memory port
---------------------------------------------

A slice sends its own down flits in the order they were created, and a victim
write-back held in a miss-buffer entry's register leaves before any later local
flit. A station keeps the order of one slice's own flits, and the agent keeps
the order of the flits of one column. A write-back of an entry and a later miss
of that entry from the same slice therefore reach ``meta_req`` in that order,
and the memory side keeps the order of requests to one address. The read
returns the fields just written. Entries of different slices never share an address,
so the order between slices and between the two columns is free.

The agent takes at most one flit every two cycles, alternating between the
columns. When every agent entry is taken, the miss at the head of a column
waits with the flits behind it, and the other column continues. Responses may
arrive in any order across tags.

8.6 Register access during a reset
----------------------------------

The outcomes of a register access that meets a reset are listed below.

============================  =================================================
Case                          Outcome
============================  =================================================
rst_l2_n, access not started  The access waits until the register file is ready
                              after the reset, then completes.
rst_l2_n, access started      The bridge returns the access to its start state
                              and issues it again when the register file is
                              ready, until it has seen reg_req fall. A write in
                              it takes effect after the reset (a CMD flush then
                              runs), and may also have acted before it.
rst_l2_n, acknowledged        The bridge holds its acknowledge until it sees
                              reg_req fall, and reg_ack rises at the third
                              clk_reg edge after it. A read that the bridge
                              acknowledges up to one clk_l2 cycle after the
                              register file's reset can return the value from
                              before it, with reg_ack rising up to 31 ns after
                              the register file's reset (the specification,
                              section 5). reg_ack rises once for each access
                              and stays high until reg_req falls, and
                              reg_rdata keeps its value.
rst_reg_n                     The access is abandoned, and a write in it may or
                              may not have taken effect. A request held through
                              the reset is served as a new access after it.
============================  =================================================


Once the master has lowered ``reg_req``, a write stands after ``rst_l2_n``
only when ``rst_l2_n`` is first sampled low by ``clk_l2`` more than 3
``clk_l2`` cycles (2.73 ns at 909 ps) before the first ``clk_reg`` edge at
which ``reg_req`` is low. A reset sampled later leaves the register at its
reset value.

A read of a register returns its reset value once the access completes after
``rst_l2_n``, so ``CTRL`` and ``META_BASE`` must be written again.

8.7 Reset of the memory side's port
-----------------------------------

The memory side's port is reset with ``rst_l2_n``. No response to a read
accepted before the reset may be offered after ``meta_rsp_ready`` rises again,
so an agent entry reused after the reset never takes an old response. A write
accepted on ``meta_req`` before the reset is committed.

8.8 Commands, flush and reset
-----------------------------

A flush command starts the flush sequencer of every slice. Each one first lets
the eviction updates still queued when the command arrives be written (at most
three: lines whose last beat has left ``evict_out`` and whose update waits for
a down-queue slot), then writes back every dirty entry, clearing dirty, and
sends a flush marker after every write-back queued before it. The agent records a slice's marker once every flit
ahead of it in its column has been accepted on ``meta_req``, and
``TOP_STATUS.flush_busy`` falls when all eight markers are recorded. Because
accepted writes survive ``rst_l2_n``, memory then holds every flushed size, and
a reset after it loses none of them. A flush covers the metadata writes done
before the sequencer starts, which includes every line that had left
``evict_out`` before the command.

In the case below, line X of slice 0 changes from size 13 to 16, software
flushes and resets, and X is then read.

====  ==========================================================
Step  Event
====  ==========================================================
1     Slice 0 sends its last write-back (X with size 16) and
      then its marker.
2     meta_req_ready is low, so both wait in the chain.
      flush_busy stays 1.
3     The write is accepted on meta_req. The marker is then
      recorded. After the other seven, flush_busy falls.
4     Software asserts rst_l2_n. The write has been accepted, so
      the memory side commits it.
5     After the reset X misses, and memory returns size 16.
====  ==========================================================


The commands meet as follows. A flush written while ``flush_busy`` is 1
restarts every slice's sequencer in the same way, with the updates queued at
the new command and then the walk from set 0, and ``flush_busy`` falls once all eight
markers recorded after the command are in. A marker of the earlier walk that
is still on its way to the agent counts for its slice, so software waits for
``flush_busy`` to fall before it writes another flush. A flush written during
an invalidate waits for the sweep. An invalidate written while a slice is
invalidating is ignored by that slice. An invalidate that meets a flush may
drop dirty lines that the flush has not yet written back, and the flush still
ends with its markers. Updates already in the pipeline finish before the
sweep, and evictions and fills waiting at the inputs are applied after it.
Miss-buffer and tracker entries are kept, so reads waiting on a miss are still
answered from their fills. A write of ``CMD`` with both bits set runs the
invalidate and then the flush, so dirty lines are dropped, not written back.

8.9 Configuration and status
----------------------------

A write of ``CTRL`` reaches the slices a few cycles later and each slice
applies it from the first beat of its next line. Lines in progress keep the
earlier setting, and slices may switch at different lines. A read of
``STATUS`` that follows a write of ``STATUS_SEL`` returns the newly selected
word. Counter values are a snapshot taken during the access.

9 Integration notes
===================

The block relies on its neighbours for the rules below.

==================  ============================================================
Rule                Requirement
==================  ============================================================
Memory port reset   The memory side resets its metadata port with rst_l2_n and
                    offers no response to a read accepted before the reset once
                    meta_rsp_ready rises again.
Writes survive      A write accepted on meta_req is committed even if rst_l2_n
                    follows.
Per-address order   The memory side serves requests to one metadata address in
                    the order accepted.
Line order          The memory side serves evict_out and read_out of one line in
                    the order they leave the slice.
Read before evict   The L2 does not evict a line while its own read of that line
                    has not left read_out.
Flush before reset  Software stops the eviction streams, waits for the last line
                    to leave evict_out, writes CMD.flush and waits for
                    flush_busy to fall before it asserts rst_l2_n. Dirty
                    metadata is otherwise lost.
Single flush        Software writes CMD.flush only while flush_busy is 0.
After rst_l2_n      Software writes CTRL and META_BASE again. The L2 sends no
                    request until both are written.
Reset length        Each reset is held low for at least 4 cycles of its own
                    clock.
Clock latency       Port budgets count from the mean arrival of clk_l2 at the
                    port registers. The neighbours' port registers are clocked
                    at that latency within 10 ps at SS and FF.
Metadata base       META_BASE is a multiple of 8, and the table of 8 x 2^24
                    words lies in memory that the memory side serves.
==================  ============================================================


The published clock latency is the mean arrival of ``clk_l2`` at the port
registers, measured after clock tree synthesis at SS and FF and recorded in
``runs/``. By budget it is at most 575 ps at SS. Its derivation is in the
specification, section 12.6.
