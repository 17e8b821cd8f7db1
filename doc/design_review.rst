.. ============================================================================
.. design_review.rst : review findings and the checks that cover them
.. ============================================================================

=========================
Naartjie-FLC plan review
=========================

1 Plan review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults they could show. Each finding was fixed in the plan, which is now
the specification.

In the cover column, ``+test=NAME`` is a run of the top-level testbench and a
named mutant is a target of the Murphi models (``make -C model/murphi
mutants``). A High finding names the check that fails without its fix. Where
that failure has been seen, the cell says "fails without fix". Where it has not
yet been seen, the cell says so. A cover marked pending has not been run. All
eleven bench runs pass on the first full-size RTL.

.. list-table:: Plan review findings
   :header-rows: 1
   :widths: 5 7 32 30 26

   * - Id
     - Sev.
     - Failing case
     - Fix
     - Covered by
   * - R1
     - High
     - Line A is evicted and read at once. The read leaves ``read_out`` with
       the old size within a few cycles, while the packed line leaves
       ``evict_out`` 10 to about 130 cycles later, so memory returns the old
       line.
     - A ``read_in`` that matches an eviction whose first beat was accepted,
       and whose metadata write is not done, waits at the head of the read
       path. The tracker holds 40 lines, and evict ingress stalls a new line
       while it is full.
     - ``+test=collide`` (a read after every eviction, sizes checked against
       the reference model). Failure without the hold not yet seen.
   * - R2
     - High
     - The metadata SRAMs start unknown. Every word reads as a dirty entry
       with tag 0xFFFF, so the first allocation writes back garbage and reads
       of that tag hit with size 31.
     - After every ``clk_l2`` reset, and on an invalidate, a sweep zeroes all
       256 sets with the input readies low.
     - ``+test=reset_l2`` and ``+test=flush`` (readies low for the sweep,
       sweep length), fail without fix in a copy of the RTL: an input ready
       rises at edge 4 after the reset. With the sweep's timing kept and its
       writes removed, all 13 runs fail from ways at all ones (a write-back
       of tag 0xFFFF with size 31), the workload fails from random ways, and
       ``reset_l2`` and ``flush`` fail from zeroed ways. ``make r2-mutant`` repeats the
       random case. The idle four-state simulation passes without the sweep
       (``runs/r2_sweep_removed.rst``).
   * - R3
     - Medium
     - A line never written has a zero field in memory. ``read_out`` carries
       size 0, and the unpacker treats the returned raw line as packed.
     - An all-zero field is installed as size 16, mode raw. Sizes on every
       port are 13 to 16.
     - ``+test=fill_written`` (never-written lines), ``+test=misses``
   * - R4
     - Medium
     - An idle slice samples the broadcast only at a line's first beat, so a
       status read returns the reset selection and a flush never starts.
     - Status select and commands are taken in every cycle. Only the format
       fields wait for a first beat.
     - ``+test=registers``, ``+test=flush``, status counters checked at the
       end of every run
   * - R5
     - High
     - With ``META_MSHRS`` = 8, slice 3's up station is full, installing a
       fill needs a down slot, the down station is full behind a miss without
       an agent entry, and every agent entry waits for an up credit. Strict
       turns at the agent also let one column stop the other.
     - Each miss-buffer entry owns a write-back register reserved before its
       miss is sent. The agent skips a column whose head is a miss with no
       free entry.
     - ``+test=mshr`` (every agent entry taken, memory port stopped for 800
       cycles), ``+test=backpressure``. Failure without the fix not yet seen,
       and the protocol model leaves out the second column.
   * - R6
     - High
     - An eviction reads a set at t and writes at t+3, and a fill reads it at
       t+1 and writes at t+4. The fill restores the old field and clears
       dirty, and two allocations pick the same way.
     - Every in-flight access of a set takes the word and LRU bit that the
       write stage writes, by forwarding from the two younger writes.
     - Murphi pipeline model, mutant ``no_set_hazard`` fails without fix.
       ``+test=collide`` (2 sets, 3 to 5 tags).
   * - R7
     - High
     - Evicting line 2 allocates the entry, a read of line 1 then misses with
       an empty written mask, and the fill brings line 2 as zero over the new
       field.
     - A fill writes only lines that are invalid at install time and not in
       its written mask.
     - ``+test=fill_written``, fails without fix (written mask removed).
   * - R8
     - High
     - Agent entry 0 waits 400 cycles, ``rst_l2_n`` clears the agent, the
       entry is reused, and the old response lands as the new miss's fields.
     - The memory side's port is reset with ``rst_l2_n``, as an integration
       rule. Responses are taken in every cycle outside reset.
     - ``+test=reset_l2`` (reset with reads outstanding), with the agent's
       assertion that a response tag names a waiting entry. Failure without
       the rule not yet seen.
   * - R9
     - Medium
     - A ``clk_l2`` reset clears the bridge's acknowledge while it crosses to
       ``clk_reg``. ``reg_ack`` pulses with data 0, and the held request is
       served again, so the next request gets stale data.
     - The bridge's handshake registers are reset from ``rst_reg_n``. A
       synchronized ready level gates each new access.
     - ``+test=registers`` (``rst_l2_n`` at offsets 0 to 134 in a status read,
       with ack held, with the request dropped), ``+test=reset_reg``
   * - R10
     - High
     - The SRAMs draw 168 mW over 0.22 mm2. Scaled to a 90 um bump pitch, the
       kit's mesh drop gives 4 to 9% at the top against a 1.0% share, while
       the slice uses little of its 1.5%.
     - Shares of 0.7% for the slice and 1.8% for the top. Sources stand for
       the chip grid as pad-sized points on M9 at 40 um per net.
     - IR split run of both levels with the specification's sources. The
       routed slice dropped 0.49% of its 0.7% share in its first sign-off
       run (``runs/slice_route_r1.rst``) and 0.92% after its clean rebuild
       (``runs/slice_full_r1.rst``), over the share, and 0.58% in the
       first ``make signoff`` from a clean checkout, within it. The top
       dropped 2.11% on VDD and 1.94% on VSS of its 1.8% share in that
       run, worst over ``u_slice3`` (``runs/signoff_r1.rst``).
   * - R11
     - Medium
     - Pin to tap 330 ps and tap to sink 230 ps give 560 ps without derate. The 5%
       late derate and the clock port's driving cell (about 40 ps) take it to
       613 to 628 ps, over 595 ps.
     - Derated budgets that count the driver, 40 + 310 + 225 = 575 ps. LVT
       clock buffers, and no buffer over a partition.
     - Insertion delay run from the ``clk_l2`` pin to every flop and SRAM
       clock pin (``scripts/flat_timing.py``, SS, func): 734.6 to
       1,047.1 ps on ``top_full_r2`` and 713.7 to 1,006.2 ps on
       ``signoff_r1`` over 118,837 clock pins, against 595 ps. The tree
       stage put the taps at about 332 ps, but extracted they arrive at
       485.7 to 490.8 ps, since the H-tree's spine and branch nets were
       routed on M2 to M5 instead of M6 and M7 (``runs/top_grt_r4.rst``);
       the slice's registers add a mean of 268.5 ps after its pin at SS in
       the slice's view of ``signoff_r1`` (287 ps in
       ``runs/slice_full_r1.rst``), over its 225 ps, so the budget is
       missed at both levels.
   * - R12
     - Medium
     - The top has about 11,000 port buffers and 1,632 bus flops, so a count
       that includes them passes 13,000 before any logic, and the sizing rule
       would push ``META_MSHRS`` to 8.
     - Cells are counted in the synthesized netlist before port buffers
       (``logic_cells``). The top's fixed content is reported beside its
       count.
     - Applied to the slice (55,352 cells at first synthesis). The first
       synthesis count of ``flc_top``, with its fixed content beside it, is
       pending.

The reviewers found the line format and its sizes, the metadata word and flit
widths, the staging alternation, the metadata SRAM access budget, the outline
and macro area, the L2 pin density, the chain hop split, the bus station
spacing and the SRAM read path sound. The outline has since grown with the
synthesized slice (specification, section 12).

2 Second review
===============

A second reading of the plan against the requirements found four more cases
(S1 to S4), and a reading of the specification's flush rules found a fifth
(S5). Nothing was run to find them. Each was then checked on the design, and
its status is given in the last column.

.. list-table:: Second review cases
   :header-rows: 1
   :widths: 5 7 30 30 28

   * - Id
     - Sev.
     - Failing case
     - Fix
     - Status and cover
   * - S1
     - High
     - Up flits carried only slice and entry, so two misses on one entry could
       not be told apart. A fill for the later miss was taken for the earlier
       one, and the stale size 13 was installed for a line written as 16, or a
       read that joined the earlier miss never became valid.
     - The miss-buffer index travels in down miss flits, agent entries and up
       flits, in flit bits [5:4]. Misses are not merged. A read whose line was
       masked is looked up again and sends a new miss behind the write-back.
     - Fixed. ``+test=fill_written`` (two misses on one entry, the second
       answered first). Murphi mutants ``no_mb_index`` and ``no_remiss`` fail
       without fix.
   * - S2
     - High
     - A slice reported its flush done while its last write-back still waited
       in a station behind a low ``meta_req_ready``. A reset then cleared it,
       and even an accepted write could be lost with the memory port. The
       line read back with its old size.
     - Flush markers are counted at the agent, only once ``meta_req`` has
       accepted every write-back ahead of them. Flush is done when all eight
       are recorded. Integration rule: writes accepted on ``meta_req``
       survive ``rst_l2_n``.
     - Fixed. ``+test=flush`` (flush issued with the memory port stopped,
       reset right after it falls, sizes read back). Murphi mutant
       ``no_flush_at_agent`` fails without fix.
   * - S3
     - Medium
     - A ``clk_l2`` reset hit a register access after it had started. The
       register file lost it, the bridge's ``clk_l2`` half still waited for
       completion, and ``reg_ack`` never rose until ``rst_reg_n``.
     - On a ``clk_l2`` reset the bridge returns a started access to its
       start state and issues it again once the register file is ready,
       until it sees the request fall. Its acknowledge, once raised, is held
       until then.
     - Fixed. ``+test=registers`` (``rst_l2_n`` swept across every handshake
       state of a status read).
   * - S4
     - High
     - Port delays had no clock reference. Counted from the ``clk_l2`` pin, an
       L2 port needs 575 + 25 + 364 = 964 ps against 879 ps, the bus 1,030 ps,
       and 0 ns minimum delays race the late capture clock.
     - Port delays count from the mean clock arrival at the port registers
       (``at_mean_arrival`` in the SDC). The published latency and its
       mismatch are an integration requirement, and the slice's constraints
       use the same reference.
     - Handled. Sign-off timing at both levels against the mean arrival, and
       the flat timing run across both levels, which passes in
       ``signoff_r15``. The flow repairs the top's input hold 15 ps before
       the top's mean, since the flat mean lies earlier at FF.
   * - S5
     - Medium
     - A flush written while ``flush_busy`` is high restarts every walk,
       and a marker of the earlier walk still in a chain is recorded after
       it and counts for its slice. ``flush_busy`` can then fall while the
       new walks run, and a reset at that point loses any line made dirty
       after the first walk passed its set.
     - None in the RTL. The interface states the behaviour, and its rules
       have software stop the evictions before a flush and write
       ``CMD.flush`` only while ``flush_busy`` is 0. Lines dirty before the
       first command are written back ahead of their slice's old marker, so
       none of them is lost.
     - Open as an integration rule. ``+test=flush_restart`` (second flush
       early, after every walk has ended, and with walks stopped early,
       halfway and late, a reset as soon as ``flush_busy`` falls, every line
       read back) passes, with ``flush_busy`` falling while the new walks
       were at set 111. With lines evicted between the flushes
       (``+evict_between``) it fails (``runs/flush_restart.rst``). Not in
       the bench list, which holds the sign-off command's twelve runs.

3 Protocol model findings
=========================

The Murphi protocol model found two rules that the plan did not state. Both
are now in the specification and the RTL. Each counterexample is kept in
``tests/cases/`` and its mutant fails under ``make -C model/murphi mutants``.

.. list-table:: Protocol model findings
   :header-rows: 1
   :widths: 5 7 34 28 26

   * - Id
     - Sev.
     - Counterexample
     - Fix
     - Covered by
   * - M1
     - High
     - Line A.0 is dirty when a read of A.1 misses. A is then displaced, and
       its write-back of A.0 leaves behind the miss. Memory answers the miss
       with the old A.0, and the fill installs it over the newer size.
     - A miss's written mask starts with the lines already dirty (the model
       uses valid) at lookup, plus any eviction to the entry still in the
       pipeline.
     - Mutant ``no_mask_init`` fails without fix
       (``murphi_mask_init.txt``). Bench: random same-set traffic in
       ``+test=fill_written`` only, no directed case.
   * - M2
     - High
     - A fill displaces dirty entry B, whose write-back waits in its reserved
       register. A read of B misses and its miss enters the down chain ahead
       of the write-back, so memory returns B's old size.
     - Held victim write-backs leave before any later local flit.
     - Mutant ``no_wb_first`` fails without fix
       (``murphi_writeback_first.txt``). Bench: random same-set traffic in
       ``+test=fill_written`` only, no directed case.

4 Changes to the plan from closure runs
=======================================

Closure runs showed one fix of the plan review that does not hold once
routed. The change is below. It was judged at the tree stage, and its
status says what has been run.

.. list-table:: Plan changes
   :header-rows: 1
   :widths: 5 7 30 30 28

   * - Id
     - Sev.
     - Failing case
     - Fix
     - Status and cover
   * - C1
     - High
     - R11's budget assumes LVT clock buffers. Routed and extracted, the
       LVT H-tree brings the taps in at 345.3 to 362.7 ps, and the slices'
       latest registers 260.0 ps after their tap, so the latest pin is
       622.8 ps against 595 ps before the top's own registers are counted
       (``signoff_r8``, ``runs/top_tap_estimate_r1.rst``).
     - The H-tree and the top's own clock gates, leaf drivers and subtree
       buffers are SLVT. The slice's tree stays LVT. SLVT stays under its
       28% share at each level.
     - Open. A routed scratch build of the top with the change, read at
       SS with the flow's extraction, has its taps at 303.1 to 310.5 ps
       (``signoff_r8`` 348.6 to 366.0 ps the same way) and its own
       registers at 507.7 to 548.4 ps. Its ECO, sign-off, flat timing and
       SLVT share have not been run.
