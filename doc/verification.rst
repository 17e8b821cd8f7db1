.. ============================================================================
.. verification.rst : testbench runs, reference model and Murphi models
.. ============================================================================

================================
Naartjie-FLC verification plan
================================

1 Testbench
===========

The self-checking testbench ``tb/flc_tb.sv`` drives the full-size ``flc_top``
(``META_MSHRS`` = 21) from eight L2 sources and sinks, a register master on
``clk_reg`` and a metadata memory model with settable latency, jitter and
out-of-order responses. Each L2 output is compared with the result that the
bench's own compressor and decompressor give, each ``read_out`` size with the
sizes that the specification allows for that read, and the metadata memory
with the sizes that a flush must leave there. Every run starts by checking the bench's
compressor and decompressor against all 146 records of
``tests/cases/lines.hex``, then releases both resets from power-up.

A watchdog fails a run that passes 400,000 ``clk_l2`` cycles, or in which no
output moves for too long while work is outstanding. ``make sim`` builds the
bench with Verilator and runs every test. The runs are listed in the design's
``design.json`` for ``signoff run``.

2 Runs
======

The runs are listed below with what each covers and the review findings it
checks (Naartjie-FLC plan review). All twelve pass at full size. The bench
item of the slice's sign-off run in ``signoff_r14`` reports 12.0 s of
simulation for its runs together (``rtl_simulation_s``), against a limit of
40 s. The slice's sign-off
configuration runs the same bench without ``corners``.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 14 62 24

   * - Run
     - Covers
     - Findings
   * - ``workload``
     - Every source offering and every sink ready on all eight slices, mixed
       FP32, FP16 and raw lines of two tags in 64 sets per slice, which the
       metadata cache holds. Every slice must take an ``evict_in`` beat
       and give a ``fill_out`` beat in each cycle of a window of 2,400
       cycles. Prints ``FIGURE l2_beat_rate_pct`` over the window, and gives
       the activity for power.
     - Throughput target
   * - ``registers``
     - Register map and reset values, a moved ``META_BASE``, ``rst_l2_n``
       asserted at offsets 0 to 134 cycles in steps of 4 during a status read
       of 110 cycles, with the acknowledge held and with the request dropped.
       Then ``CTRL`` written with 0x15, and read after such a write, with
       ``rst_l2_n`` asserted 0 to 120 cycles after ``reg_req`` rises in steps
       of 10. A write whose ``reg_ack`` rises after the register file's reset
       must stand, and one finished before the reset must be undone. A read
       acknowledged more than 31 ns after the register file's reset must
       return the reset value, and one acknowledged before ``rst_l2_n`` the
       value before it (the interface, section 8.6). Then ``CTRL`` written
       and its request lowered, with ``rst_l2_n`` asserted 0 to 20 cycles
       later. The write must stand only when the reset is sampled more than
       3 cycles before ``reg_req`` is low at the port. Last, with a master
       that lowers ``reg_req`` at the first ``clk_reg`` edge that shows
       ``reg_ack`` high and starts the next access at the first that shows
       it low, ``CTRL`` written across ``rst_l2_n`` at every offset from 0
       to 72 cycles after the request, each offset with a reset of 4 or 10
       cycles and then no access, a read of ``ID`` or a read of ``CTRL`` in
       turn, after four such trials of 0x20, 0x2B and 0x15 at offsets of
       about 36 to 41 cycles. ``ID`` must read its value, ``CTRL`` the value
       that section 8.6 gives for the offset, and the bench's handshake
       monitor fails any ``reg_ack`` that rises while ``reg_req`` is low,
       in every run.
     - R4, R9, S3, register access across ``rst_l2_n``
   * - ``reset_l2``
     - ``rst_l2_n`` alone in mid-traffic, pulses of 10 and 4 cycles, a
       register access in the first cycle after.
     - R2, R8
   * - ``reset_reg``
     - ``rst_reg_n`` alone at 8 offsets within an access, an access in the
       first cycle after.
     - R9
   * - ``misses``
     - Metadata memory of 400 to 700 cycles, responses out of order. Then
       replacement through a fill in 16 sets per slice: both ways are
       written, one is touched by a read, and a read of a third entry misses.
       Its fill must write back the untouched entry, because a lookup that
       misses is no use of either way.
     - R3
   * - ``mshr``
     - Every agent entry taken, memory port stopped for 800 cycles. Then
       station turns: one slice of each column floods its down chain with
       write-backs while the memory port takes one request in four cycles,
       first from slices 0 and 4 and then from slices 3 and 7. The miss of
       every other slice must reach ``meta_req`` behind at most 30 requests
       of its column.
     - R5, station turns
   * - ``collide``
     - Two sets, 3 to 5 tags, a read after every eviction. Then reads behind
       30 evictions held at a stopped ``evict_out``, in two batches that use
       every tracker entry. Then, on all eight slices, a read of a line taken
       with beat 0, 1, 2 or 3 of the line's eviction, with ``evict_out`` held
       for 100 cycles, and with the second of two evictions of the line in a
       row. Each read must leave with the eviction's size after the line's
       last ``evict_out`` beat.
     - R1, R6, read beside its eviction
   * - ``fill_written``
     - A fill against a line written since its miss, never-written lines, two
       misses on one entry with the second answered first, then random
       traffic on one set. Then, on all eight slices, a read whose line is
       evicted while its miss waits, under a load that evicts a new entry
       into one of two full sets with every line. Memory answers after 400
       cycles of load, and each read must leave within 1,000 cycles of the
       answers (section 7.3).
     - R3, R7, S1, eviction give-way
   * - ``flush``
     - Flush with the memory port stopped, ``flush_busy`` high until memory
       holds every written size, ``rst_l2_n`` right after, sizes read back.
       Invalidate sweep length, dirty sizes dropped. A dirty line of way 0 is
       looked up just before an invalidate, and after it both that line and
       the same tag in another set must miss. Then nine trials in slice 3
       (also ``+test=flush_queued`` alone): both ways of sets 1 to 18 made
       dirty, the memory port stopped, 10 to 18 lines that displace dirty
       victims, two lines of set 0 and one of set 200, and ``CMD.flush``
       once no line has left ``evict_out`` for 100 cycles, with the port
       held 300 cycles more. When ``flush_busy`` reads 0, memory must hold
       every line that left ``evict_out`` before ``reg_req`` rose for the
       command (the interface, section 8.8). With 14 to 16 victims the
       updates of set 0's lines are still queued when the command arrives.
       The trial of 14 victims evicts 0x104C001, 0x28F4002 and 0x28F4320
       last.
     - R2, R4, S2, flush behind queued eviction updates
   * - ``lines``
     - Every vector of ``lines.hex`` under its ``CTRL`` setting as an eviction
       and as a fill, then Inf, NaN, subnormal, zero and wide-range lines at
       full rate.
     - Line format
   * - ``backpressure``
     - Random stalls on every stream and on the memory port. Then every L2
       sink and the memory port raise ready only in the cycle after they see
       valid, which the interface allows, so an output that waited for ready
       before it offered would stop.
     - R5
   * - ``corners``
     - On all eight slices: fill bursts that queue in the up stations of both
       columns, re-lookups from every miss-buffer index (an eviction of each
       line while its miss is outstanding), and the replacement choice in all
       256 sets in two rounds, checked by the write-backs and misses it
       causes.
     - R6, S1

Every run also checks that a read taken in the cycle of its line's
eviction's first beat, or later, leaves ``read_out`` only after that line's
last ``evict_out`` beat (the interface, section 8.1). It also times every
register access during which neither reset was asserted, from the
``clk_reg`` edge that raises ``reg_req`` to the rise of ``reg_ack``, against
the limit of 6 cycles (the interface, section 2.2), and prints the longest.

The sign-off bench already holds the twelve runs that it allows, so five more tests run
under ``make sim`` alone. They are listed below with their bounds.

.. list-table:: Runs of ``make sim`` alone
   :header-rows: 1
   :widths: 18 58 24

   * - Run
     - Covers
     - Bound
   * - ``flush_restart``
     - A second flush written while the first is busy (section 5).
     - Every line in memory when ``flush_busy`` falls
   * - ``register_resets``
     - The ``CTRL`` sweep of ``registers`` at every offset from 0 to 120
       cycles, then the write with the next access at once at every offset
       from 0 to 72 with both reset lengths and all three next accesses.
     - As ``registers``
   * - ``evict_load_reads``
     - Every slice offers an eviction beat in every cycle at random
       addresses, each displacing a dirty victim, with memory answering in
       20 to 60 cycles. After 6,000 cycles one read of an absent line in
       each slice.
     - Each read leaves within 4,000 cycles
   * - ``evict_load_flush``
     - The same load, then ``CMD.flush`` with the evictions going on. Memory
       must then hold every line that had left ``evict_out`` before the
       command and was not evicted again.
     - ``flush_busy`` falls within 80,000 cycles
   * - ``marker_column``
     - Slices 4 to 7 evict in every cycle and slices 0 to 3 hold nothing
       dirty. ``CMD.flush``, then one read of an absent line in each of
       slices 0 to 3 after 2,000 cycles.
     - Each read leaves within 1,000 cycles, and the flush ends within
       80,000 cycles once the evictions stop

The figures measured by the runs are listed below.

=================================  ==========  ===========================================
Figure                             Value       Source
=================================  ==========  ===========================================
``l2_beat_rate_pct``               100.00      ``+test=workload``, first full-size RTL
``read_in_ready`` after reset      259 cycles  Simulation of ``flc_top``, frozen RTL
Other input readies after reset    260 cycles  Simulation of ``flc_top``, frozen RTL
Slice's runs, together             12.0 s      ``signoff_r14``, ``rtl_simulation_s``
=================================  ==========  ===========================================

3 Reference model and vectors
=============================

``model/flc_model.py`` is the reference model. It covers compression and
decompression of a line, the metadata memory with its masked writes, the miss
entries and the metadata cache with its written masks. ``make model-python``
runs its self-test (sizes, round trips, width limits, metadata, two misses on
one entry). ``model/gen_cases.py`` writes ``tests/cases/lines.hex``, one record
per line with its control setting, expected size, mode and width, the raw line
and the packed line, and ``make cases`` writes it again.

4 Murphi models
===============

4.1 Models and sizes
--------------------

Two models run under ``make model`` (rumur, C compiled with ``-O2 -mcx16``).
The protocol model ``flc_protocol.m`` holds one column of two slices, two
entries in one set, two lines per entry, two miss-buffer entries per slice, two
agent entries, stations of two flits and a memory queue of two requests. Sizes
are versions, so every eviction writes a newer one. It treats an unexpected
message as an error and checks ownership, data, order and deadlock. The
pipeline model ``flc_meta_pipe.m`` runs the four-stage read-modify-write cycle
by cycle with two ways, three entries and two miss-buffer entries. The runs are
listed below, each under the five-minute limit.

======================  ========================================  =========  =====
Run                     Traffic                                   States     Time
======================  ========================================  =========  =====
``protocol_order``      3 reads, 3 evictions                      2,095,156  78 s
``protocol_column``     2 reads and 2 evictions north, 1 read     3,027,064  109 s
                        south
``protocol_flush``      1 read, 2 evictions, flush, reset         391,957    14 s
``meta_pipe``           Forwarding (``HAZARD_MODE`` 2)            6,935,806  94 s
``meta_pipe``, variant  Interlock (``HAZARD_MODE`` 1)             986,974    16 s
======================  ========================================  =========  =====

4.2 Mutants
-----------

``make -C model/murphi mutants`` switches off one rule at a time, and each must
give a counterexample. Every one does. The counterexamples are kept as test
scenarios in ``tests/cases/`` and are listed below.

=====================  =================================  ============================
Mutant                 Rule switched off                  Counterexample
=====================  =================================  ============================
``no_mb_index``        Fill matched by miss-buffer index  ``murphi_fill_match.txt``
``no_mask_init``       Mask starts with the valid lines   ``murphi_mask_init.txt``
``no_wb_first``        Held write-backs leave first       ``murphi_writeback_first.txt``
``no_remiss``          Masked read looked up again        ``murphi_remiss.txt``
``no_flush_at_agent``  Flush done counted at the agent    ``murphi_flush_marker.txt``
``no_set_hazard``      Pipeline interlock and forwarding  ``murphi_pipe_same_set.txt``
=====================  =================================  ============================

``murphi_remiss_mask.txt`` shows that a repeated miss must also start its mask
with the entry's lines. The protocol model starts the mask with the valid
lines, while the RTL starts it with the dirty lines. The two should give the
same sizes, because memory changes only through this slice's write-backs of
dirty lines, but this is argued and not model-checked.

4.3 What the models leave out
-----------------------------

The protocol model leaves out the second column and the agent's turn between
columns (R5 is covered by the testbench), lines 2 and 3 of an entry, more than
one way per set, credit counters and hop registers, real sizes (versions stand
for the whole 10-bit field), the register path, and any reset other than one
after a completed flush. Without reserved write-back registers it reaches no
deadlock at its size, so R5 has no failing model check. The pipeline model
leaves out the chain, the agent and memory order, the invalidate sweep, the
flush walk, the re-lookup of a masked read, chip enables and the arbiter's
priorities (any access may enter in any cycle).

5 Weak points
=============

The known gaps of the testbench are listed below.

* The register bridge's handshake states (R9, S3) are reached by timing
  sweeps. The bench cannot see the bridge state, so it does not show that
  every state was hit.
* The station turns of ``mshr`` keep both down chains backed up, but the R5
  case itself (a full up station while a fill needs a write-back slot) is
  never observed. ``mshr`` and ``backpressure`` pass without showing the
  deadlock cycle directly.
* ``META_HITS`` is not predicted, because a read may be looked up twice. It
  is checked to lie between bounds, and to move by exactly one for one read
  of a line just written.
* The order of ``evict_out`` and ``read_out`` of one line is checked at the
  block's ports only for reads taken in or after the cycle of the eviction's
  first beat. The memory side's own ordering is not modelled.
* The read half of the ``CTRL`` sweep across ``rst_l2_n`` has not been seen to
  fail. On the RTL before its repair both register runs stop at the first
  failing write, before the reads.
* The load runs of ``make sim`` (``evict_load_reads``, ``evict_load_flush``,
  ``marker_column``) and ``register_resets`` run one seed each.
* ``scan_out`` is not checked.
* Read-back after a reset covers at most 40 lines per slice.
* Verilator has no unknown state, so the ways start at zero and the bench
  passes without the invalidate sweep (R2). ``make r2-mutant`` builds a copy
  whose sweep writes nothing and runs the workload from a random register
  and SRAM start, and it must stop on the write-back check
  (``runs/r2_sweep_removed.rst``). The idle four-state simulation after reset
  does not see R2, since it makes no access.
* The counterexample ``murphi_writeback_first.txt`` has no directed bench
  case. Only the random same-set traffic of ``fill_written`` can reach it.
  ``murphi_mask_init.txt`` is a directed case of ``corners`` (section 6).
* Of the High findings, R7 (``fill_written`` with the written mask removed)
  and R1 (``collide`` with the tracker's hold broken for one entry, slice
  mutant 9 of section 7.3) have been seen to fail in the bench with their fix
  removed. R5 and R8 rest on checks that have not yet been run against a
  mutant.
* ``flush_restart`` writes a second flush while the first is busy, in five
  rounds of walk progress, with the memory port stopped, and resets as soon
  as ``flush_busy`` falls (``runs/flush_restart.rst``). It runs one seed at
  fixed timings, and is run by ``make sim`` but not by the sign-off bench,
  whose list holds its twelve runs.
* The flush trials of ``flush`` check only that memory holds the lines when
  ``flush_busy`` falls. The queued updates that a flush waits for are not
  held back by the eviction defer (``evict_first`` in ``flc_meta_pipe``),
  but no run sets the defer while a slice waits for them, and the updates
  are written after a waiting read without it too. A mutant that drops this
  exception would change only when they are written, and no run would catch
  it. The protocol model treats a line's metadata update as part of its
  eviction, so it does not reach the queued updates either.
* The RTL assertions check state that registers start with. Gate-level
  runs of the bench that start every register at ones tripped the agent's
  credit assertion before any reset, so the agent's assertions now wait for
  a first reset. The assertions inside the slice's RTL do not, and have not
  been run from registers at ones.
* The scan shift simulation passes on the routed slice. Coverage passes at ``signoff run`` with the three
  written exclusions of section 6 (6 of 6 items). Both draws of the sign-off
  mutants pass at both levels. The top's survivors are checked at a slice's
  outputs in simulation (section 7.2) and the slice's are argued equivalent
  (sections 7.4 to 7.6), so none of them is proven equivalent at the block's
  ports.
* The bench checks only the ports. Rules inside the design that show at no
  port, such as when a staging SRAM is enabled, are not checked.

6 Coverage
==========

Line and branch coverage is taken by ``signoff run`` over all twelve runs,
with every instance of a module counted once. The limit is 90% of lines and
90% of branches. Code in constant functions and code that parameters switch
off is not counted (22 points). The figures are listed below.

==========================  ======================  ====================
Bench                       Lines                   Branches
==========================  ======================  ====================
Twelve runs                 1,471 of 1,475 (99.7%)  636 of 639 (99.5%)
With the exclusions below   1,471 of 1,471 (100%)   635 of 635 (100%)
Sign-off run, excluded      1,483 of 1,483 (100%)   639 of 639 (100%)
==========================  ======================  ====================

The last row is from ``signoff run signoff/flc_top.toml --only
coverage,mutants`` on the current RTL, with the exclusions below and the
station turns of ``mshr``. The RTL has grown since the first two rows were
taken, so the counts differ.

Without the directed cases listed below, the runs reached 1,461 of 1,468
lines and 629 of 635 branches. The cases were added to reach the rest that
an input can reach.

* ``flush`` writes three invalidate commands while reads and fills stream, so
  the invalidate sequencer waits in its drain state for a busy pipeline.
* ``corners`` evicts a line, misses on another line of the same entry and
  displaces the entry with two more before the fill. The fill must leave the
  written line out, because the miss started its mask with the dirty line,
  and a later read of that line misses again (``murphi_mask_init.txt``).
* ``corners`` also evicts the line of a waiting read and displaces its entry
  before the fill. The fill installs the entry without that line, so the
  read is looked up again, misses and sends a second miss behind the
  write-back. This is the only path by which a miss-buffer entry returns to
  its waiting state.

Both cases in ``corners`` check that the entry was read exactly twice from
memory.

Three places cannot be reached by any input, and each is excluded in the
sign-off configuration with its reason. They are listed below.

======================  ===================================  ==============================================
Module                  Code                                 Reason
======================  ===================================  ==============================================
``flc_evict_egress``    ``if (tail_valid && line_sent)``     A last beat is loaded only while the metadata
                                                             update queue has room, so no line leaves
                                                             while the tail entry is full.
``flc_meta_pipe``       ``default : ;`` of the P2 operation  The operation type is loaded only with the six
                                                             codes ``OP_READ`` to ``OP_MARKER``.
``flc_meta_sequencer``  ``default`` of the invalidate state  The state register is loaded only with
                                                             ``INV_IDLE``, ``INV_DRAIN`` and ``INV_ZERO``.
======================  ===================================  ==============================================

Toggle and expression coverage are not measured. The code that the runs
reach is checked only where it shows at a port, so a reached line is not a
checked one.

7 Sign-off mutants
==================

``signoff run signoff/flc_top.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic, and runs all twelve runs against each.
A mutant is caught when a run fails or hangs. The result of the draw at the
default seed in the top's sign-off run of ``signoff_r14`` is given below.

=======  ========  ========  ==============
Draw     Caught    Required  Survivors
=======  ========  ========  ==============
All      29 of 30  26        No. 8
Control  19 of 20  14        No. 94
=======  ========  ========  ==============

Before the station turns were added to ``mshr``, the same draw left the three
survivors listed below.

===  ==========================================  =========================================  ==================
No.  Mutant                                      Effect                                     Outcome
===  ==========================================  =========================================  ==================
8    ``flc_range_unit.sv`` line 73, FP32         None (section 7.1)                         Equivalent
     all-ones comparison inverted in
     ``u_slice6``
93   ``flc_down_station.sv`` line 113,           Through flits always go first, so local    Caught by ``mshr``
     ``u_slice2.u_down.turn_local`` stuck at 0   flits wait while through traffic lasts
94   ``flc_fill_ingress.sv`` line 145, read      Decompress staging SRAM 1 of ``u_slice1``  Equivalent
     term of ``ram_ce`` stuck at 1               enabled in every cycle (section 7.2)
===  ==========================================  =========================================  ==================

Mutant 93 now fails ``mshr`` with the line below. In the unchanged design the
misses of the same case reach ``meta_req`` behind at most 15 requests of their
column. The opposite fault was tried in a copy of the RTL with the project's
own Verilator build: with the station of slice 3 giving its own flits
priority, the miss of slice 2 waits behind 148 requests and the run fails.

::

    BENCH FAIL slice 2 miss waited behind 154 requests of its column, more than 30 (cycle 8286, time 7532000)

The cases added for the slice (section 7.3) changed the number of hits in
``backpressure``, and the same draw then also left mutant 12 alive. It inverts
bit 29 of the ``META_HITS`` counter of slice 7 at the adder's input, so the
count is wrong only while it is odd, and the bounded check passed on an even
count. Each counter check now also reads the count around one known hit,
which catches the mutant in ``backpressure`` with the line below. The table
above is the result with this check.

::

    BENCH FAIL backpressure: slice 7 hit count went from 66 to 536870979 for one hit (cycle 9129, time 8298000)

The draw of ``signoff_r12`` left mutant 20 alive in the bridge's acknowledge
state. It is listed below with the check that now catches it.

===  ==============================================  ==========================================  ====================
No.  Mutant                                          Effect                                      Outcome
===  ==============================================  ==========================================  ====================
20   ``flc_reg_bridge.sv`` line 146, ``ready_l2``    Every access is issued a second time once   Caught by
     stuck at 0 in ``!ready_l2`` of state            the bridge sees ``reg_req`` fall, so a      ``registers``
     ``BRIDGE_ACK``, in the logic of ``again`` only  finished write can stand over ``rst_l2_n``
===  ==============================================  ==========================================  ====================

The mutant changes only the register ``again``. In ``BRIDGE_ACK`` it is set in
every cycle while the request is held, and the state follows the real
condition. When the bridge sees the request fall, it returns to
``BRIDGE_IDLE`` with ``again`` set and issues the captured access once more,
without an acknowledge because the request is no longer held. The repeated
access writes the same value again, and outside resets the port shows no
difference. A ``rst_l2_n`` that meets the repeated access while it waits or is
in flight sends it out again after the reset, so a write that had finished
stands, contrary to the interface, section 8.6.

``registers`` therefore ends with 21 trials in which ``CTRL`` is written with
0x15, the master lowers ``reg_req`` at a falling ``clk_reg`` edge, and
``rst_l2_n`` is asserted 0 to 20 ``clk_l2`` cycles later. The bench measures
in each trial how long before the ``clk_reg`` edge at which the port samples
``reg_req`` low the pin register sampled the reset, so the check applies at
any phase of the two clocks. With a lead of more than 3 ``clk_l2`` cycles
(2.73 ns) the write must stand, and with a shorter lead ``CTRL`` must read its
reset value 0x3B. Leads within 50 ps of the boundary accept either value,
because a synchronizer can then resolve either way. The outcomes of the three
trials nearest the boundary are given below.

======  =======  ===========  =============
Offset  Lead     RTL          Mutant copy
======  =======  ===========  =============
0       3.78 ns  0x15         0x15
1       2.92 ns  0x15         0x15
2       2.06 ns  0x3B         0x15, fails
======  =======  ===========  =============

On the RTL the remaining 18 trials also read 0x3B. With the mutant in a copy
of the RTL of 7530006 the run fails with the line below, after every earlier check of
``registers`` has passed, and ``reset_l2`` passes.

::

    BENCH FAIL CTRL write whose reg_req fell before the bridge saw rst_l2_n (sampled 2.056 ns before reg_req low at the port, 2 cycles after reg_req fell) left CTRL at 00000015 after the reset (cycle 27600, time 25088000)

In the top's sign-off run of ``signoff_r13`` the same draw catches mutant 20
with ``registers`` on the synthesized netlist.

7.1 Range unit, mutant 8
------------------------

The loop over the 16 lanes of a beat has its own comparison per lane, and the
mutated netlist shows that the inverted one belongs to lane 9. It reads beat
bits 62:55 and reaches the rest of the lane only through the select on
``beat_format``. In FP32 the eight words of a beat use lanes 0 to 7, and the
FP32 branch sets ``present`` to 0 for lanes 8 to 15. Lane 9 then has
``lane_special`` = ``present & all_ones`` = 0 and takes ``NO_MIN`` and
``NO_MAX``, whatever the comparison gives. In FP16, ``all_ones`` comes from
the FP16 comparison, which the mutant does not touch. The inverted comparison
therefore reaches no register in any cycle, and the mutant is equivalent at
every output.

``make mutant-proofs`` (also part of ``make ci``) checks this at the ports
of the unit. It writes a copy of ``flc_range_unit.sv`` whose FP32
comparison is inverted for lane 9 alone, and Yosys's ``equiv_make``,
``equiv_simple`` and ``equiv_induct`` prove all 545 matched signals of the
copy equal to the RTL, the unit's outputs and registers among them. The
same proof on lane 3, whose comparison is used, fails on
``lane_special[3]``, as it must. The copy is made from the RTL source, so
it stands for the drawn mutant, which sign-off makes in the synthesized
netlist; the netlist mutant itself was not proven. Sign-off's own proof
for the drawn mutant (its ``proofs`` folder, run under a 20 s CPU limit)
left an empty log in ``signoff_r8``, and its verdict there is "survived".
Mutant 94 and the slice's survivors (sections 7.4 to 7.6)
change a unit's outputs and are equivalent only at the block's ports, so
no unit-level proof applies to them.

7.2 Fill ingress, mutant 94
---------------------------

With the read term stuck at 1, the chip enable of decompress staging SRAM 1 of
slice 1 is high in every cycle. Its write enable, address and data are
unchanged, so every write is the same. In a cycle without a write the SRAM
reads the word at the current read address, which changes only its output.
The unpacker loads that output into its capture register only in the cycle
after a granted read of that SRAM, and an extra read at that edge changes the
output only after the capture has taken the granted word. No register outside
the SRAM changes, so the fill data and every other output stay the same. The
specification states no rule for the staging SRAMs' enables, which change
only power, so no check against the specification can tell the mutant apart.

``make mutant-twins`` (also part of ``make ci``) checks both survivors of the
top at a slice's outputs. It builds the bench on a copy of the RTL in which
slices 1 and 6 each hold a second copy of ``flc_slice`` beside their own. The
second copy is fed the same inputs, and a plusarg selects one mutation in it
at run time. On both edges of ``clk_l2`` in every cycle, each output of the
copy must equal the slice's own, or the run fails. Every run of the sign-off
bench and of ``make sim`` is run for each mutation below. Equal outputs of
slices 1 and 6 in every cycle leave every other register and the top's ports
unchanged. The check covers only the stimulus of these runs, so it is not a
proof. Mutant 8 is also proven equal at the range unit's ports (section
7.1). The draw names the read term of the enable loop without saying which
SRAM it hits, so mutant 94 is run on both.

=====  =============================================  ==================================
Value  Mutation in the copy                           Result (bench of ccd7d24)
=====  =============================================  ==================================
8      Lane 9's FP32 all-ones comparison inverted     Equal in all 17 runs
94     Read term of SRAM 1's ``ram_ce`` stuck at 1    Equal in all 17 runs
194    Read term of SRAM 0's ``ram_ce`` stuck at 1    Equal in all 17 runs
1008   Lane 3's FP32 all-ones comparison inverted     Differs in 16 of 17 runs
1094   Read term of SRAM 1's ``ram_ce`` stuck at 0    Differs in 8 of 17 runs
=====  =============================================  ==================================

The controls show that the comparison sees a change in either unit. The
target runs only the ``workload`` run of each control, which must fail with
a line such as the one below.

::

    BENCH FAIL twin: slice 1 fill_out_data reads 0000000000000000000000000000000000000000000000000000000000000000 in the mutated copy and 630fe07fe062ded3de6fde59e17b5e06e0c45d7adf585dd0e3a3e6885c1be655 in the design (mutant 1094, time 396000)

7.3 Slice level
---------------

``signoff run signoff/flc_slice.toml --only mutants`` draws from the slice's
synthesized netlist, which then stands in for all eight slices of the
testbench, and runs the eleven runs of the slice's design file (every run but
``corners``). At the default seed the first draw caught 24 of 30 (80%, against
26 required) and 19 of 20 control mutants. Each survivor was traced through
the RTL, and each is listed below with the case that now catches it or the
section that argues it equivalent.

=====  ===========================================  ==============================================  =======================
No.    Mutant                                       Effect                                          Outcome
=====  ===========================================  ==============================================  =======================
5      ``flc_fill_ingress.sv`` line 107, line       A new fill line waits while the write pointer   Caught by ``workload``
       compare of ``slot_free`` stuck at 1          has wrapped into the other half of the 64
                                                    pointer values and the read pointer has not,
                                                    so ``fill_out`` loses a few cycles every 32
                                                    lines
7      ``flc_evict_ingress.sv`` line 206,           The line descriptor is written at beat 1        Equivalent (7.4)
       ``p_beat[0]`` inverted in the descriptor     instead of beat 0
       write
9      ``flc_evict_tracker.sv`` line 71, ``pop``    A read that matches tracker entry 16 while it   Caught by ``collide``
       inverted for entry 16                        is the oldest does not wait, and leaves with
                                                    the old size
14     ``flc_evict_egress.sv`` line 60,             ``evict_out_valid`` rises only after a cycle    Caught by
       ``!evict_out_valid`` stuck at 0 in           with ready high                                 ``backpressure``
       ``out_take``
18     ``flc_lru.sv`` line 21, write enable         Replacement bits take the write stage's bit in  Caught by ``misses``
       inverted                                     every cycle without an update and miss every
                                                    update, so a lookup that misses moves the
                                                    choice
24     ``flc_meta_pipe.sv`` line 615, ``OP_ZERO``   A sweep leaves bits 9:0 of way 0, the field of  Equivalent (7.5)
       match stuck at 0 for ``c_wdata0``            an invalid line 0, as last read
110    ``flc_meta_pipe.sv`` line 749, terms of P0   The sweep starts once P3 is empty, up to three  Equivalent (7.6)
       to P2 in ``pipe_empty`` stuck at 0           cycles early
=====  ===========================================  ==============================================  =======================

The new cases are those of section 2 for ``workload``, ``misses``,
``collide`` (moved there from ``corners``, which the slice does not run) and
``backpressure``. Each caught mutant fails its run with the line below.

::

    5   BENCH FAIL slice 0 took 2400 eviction beats and gave 2328 fill beats in 2400 cycles, not one per cycle (cycle 3419, time 3108000)
    9   BENCH FAIL slice 1 read_out addr 0880074 size 14, expected size mask 00010000 (cycle 7696, time 6995000)
    14  BENCH FAIL watchdog: no transfer on any output for too long (cycle 11480, time 10436000)
    18  BENCH FAIL replacement by fill: slice 0 set 128 did not write back its least recent entry (cycle 6513, time 5920000)

The result of the same command on the current bench, in the slice's
sign-off run of ``signoff_r14``, is given below.

=======  ========  ========  ==============
Draw     Caught    Required  Survivors
=======  ========  ========  ==============
All      28 of 30  26        No. 7 and 24
Control  20 of 20  14        None
=======  ========  ========  ==============

The draw on the RTL in which eviction updates give way after a 64-cycle wait
(the specification, section 3.3) left slice mutant 96 alive. It is listed
below with the case that now catches it.

=====  ===========================================  ==============================================  =======================
No.    Mutant                                       Effect                                          Outcome
=====  ===========================================  ==============================================  =======================
96     ``flc_meta_pipe.sv``, term ``marker_req ||   Only a waiting read holds eviction updates      Caught by
       flush_req || mb_replay_req`` of              back, so a flush step, the flush marker or a    ``fill_written``
       ``lower_wait`` stuck at 0                    re-lookup waits for as long as evictions keep
                                                    the down queue full
=====  ===========================================  ==============================================  =======================

The load runs of ``make sim`` reach this fault only after thousands of cycles,
so ``fill_written`` now ends with a short case on all eight slices. A read
misses, memory holds its answer, and the read's own line is evicted, so the
fill masks the line and the read must be looked up again. Every slice
meanwhile evicts a new entry into one of two sets with each line, so after
four lines every eviction displaces a dirty victim and the down queue stays
full. Memory answers after 400 cycles of this load. On the RTL each read
leaves 145 cycles or less after the answers, against a bound of 1,000. With
the mutant the re-lookups wait until the load stops, and the run fails with
the line below.

::

    BENCH FAIL re-lookup under load: the reads of slices 0 1 2 3 4 5 6 7 have not left read_out 1000 cycles after their fills were released (cycle 8275, time 7522000)

Mutants 20 and 96 were first made in a copy of the RTL, mutant 96 in every
slice, and run with the project's own Verilator build. The slice's draw in
``signoff_r12`` then caught mutant 96 on the synthesized netlist.

7.4 Evict ingress, slice mutant 7
---------------------------------

The address and format of a staging slot are written from the beat register
when it holds beat 0 of the slot's line. With bit 0 of ``p_beat`` inverted the
write happens when it holds beat 1 instead, at least one cycle later for the
same line. ``p_addr`` and ``p_format`` load only while ``in_beat`` is 0, so
between beat 0 and beat 1 they keep the line's own values, and both writes
store the same data. The packer looks up the format when it issues the line's
first staging read and the address when beat 0 reaches F2. Both need
``lines_written`` to have passed the slot, which happens only after beat 3 is
written, so every lookup for the new line finds the same value. The previous
line of the slot is looked up for the last time no later than the cycle of
its ``line_free``, and the new line's first beat is accepted only after that,
so those lookups come before either write. Every lookup returns the same value
as in the design, and no output changes.

7.5 Metadata pipeline, slice mutant 24
--------------------------------------

In the mutated netlist the stuck case match drives only the select of bits 9:0
of ``c_wdata0``, which are the size, mode and width of line 0 in way 0.
During a sweep these ten bits keep the last word read from way 0, while the
tag and every valid and dirty bit are still written as zero. A line's field is
used only while the line is valid. A read answers from a valid line only,
write-backs and flush steps send the fields of dirty lines only (dirty needs
valid), an eviction or a fill install that makes a line valid writes all
twelve bits of its field, and a merge keeps an invalid line invalid. The
leftover bits therefore never reach a port.

The ``flush`` case that looks up a dirty word of way 0 just before the
invalidate passes with this mutant. The fault that it is meant for, the whole
of way 0 left as the last word read, was tried in a copy of the RTL with the
project's own Verilator build and fails ``flush`` with the line below.

::

    BENCH FAIL slice 0 read_out addr 0c40190 size 13, expected size mask 00010000 (cycle 9900, time 8999000)

7.6 Invalidate sequencer, slice mutant 110
------------------------------------------

With the first three terms stuck at 0, ``pipe_empty`` follows ``p3_valid``
alone, and the sequencer leaves its drain state as soon as P3 is empty, up to
three cycles before the last operation in flight leaves the pipeline. The
arbiter takes nothing but zero steps during a sweep and the pipeline never
stalls, so the first zero step enters P0 behind every operation in flight.
Each of those reads, forwards, writes and commits as in the design, before any
zero step writes a set, so every metadata write, flit, read answer and tracker
pop is the same and comes in the same cycle. What changes is that the input
readies rise up to three cycles earlier after an invalidate command. The
specification fixes the sweep only after a reset, when the pipeline is empty
and the mutant changes nothing. For a command it requires only that updates
already in the pipeline finish first, which they still do, and latencies are
not part of the interface. A port check could tell the mutant apart only by
fixing that latency, so none was added.
