================================================================================
RTL repairs at the block's ports (rtl_repairs_r1)
================================================================================

Four faults were found at the ports of ``flc_top`` with legal input, at both
``META_MSHRS`` settings. Each was given a bench check from the documents'
rules, the check was run on the RTL before its repair and seen to fail, and
the RTL was repaired. The repairs are commit 4ab8971, the checks 30dbb8d,
and the documents c10719d. The layout of the repaired RTL is ``signoff_r10``.

1 Causes and repairs
====================

Read beside its eviction. ``flc_meta_read_in`` takes the tracker's matches
in the cycle after it accepts a read, and ``flc_evict_ingress`` pushes the
tracker entry from a register, so a read accepted with the eviction's first
beat compared against an entry still being written and left with the old
size. ``flc_evict_tracker`` now also compares the address being pushed. The
read path is the tracker's only lookup.

Eviction updates starving lower accesses. The arbiter of ``flc_meta_pipe``
gave eviction updates strict priority over the flush marker, flush steps,
re-lookups and new reads. When write-backs came faster than the agent takes
them, every down-queue slot that freed went to the next eviction update. A
6-bit count of the cycles in which such a lower access waits and is not
chosen now sets a registered flag at 64, which holds eviction updates back
until a lower access is chosen. A read counts only while slots and priority
alone hold it, so an eviction that a read waits on is never held back.

Marker at the agent. ``flc_meta_agent`` took a marker only with its request
stage and ``meta_req`` empty, but kept taking the other column's flits, so a
busy column kept the marker, and every flit behind it, waiting. While a
marker waits at a column head, the other column's misses and write-backs are
now not taken.

Register access across ``rst_l2_n``. ``flc_reg_bridge`` returned to its
start state on a register-file reset only while busy. Once the access had
moved to its hold and acknowledge states, a reset undid a write, or left a
read's old data, while ``reg_ack`` still rose after the reset. The bridge now
returns to its start state and issues the captured access again on a reset
in any state until it sees the request fall, and raises the acknowledge again
only if the request is still held. ``flc_reg_port`` keeps ``reg_ack`` high
until the request falls, so a withdrawn acknowledge cannot end it early.
A read whose acknowledge the ``clk_reg`` synchronizer has already sampled
still returns the value from before the reset, up to 23 ns after the
register file's reset. That window follows from the two clocks being
asynchronous and is stated in the interface, section 8.6.

2 Checks before and after
=========================

The bench was built with Verilator 5 at ``--timing`` from the RTL before the
repairs and from the repaired RTL, and each run was made with
``+period_ns=0.909``. The first failing line of each check on the RTL before
its repair and the result after it are listed below.

=====================  ==========================================================  ==================================
Run                    Before the repair                                           After
=====================  ==========================================================  ==================================
``collide``            ``slice 0 read_out addr 14000a0 size 13 left before the     pass
                       eviction of its line taken with or before the read had
                       left evict_out, expected size mask 00008000 after it``
``evict_load_reads``   ``the reads of slices 0 1 2 3 4 5 6 7 have not left         pass, reads left after 189 to 653
                       read_out 4000 cycles after their offer``                    cycles
``evict_load_flush``   ``flush_busy still high 80092 cycles after CMD.flush``      pass, ``flush_busy`` fell after
                                                                                   29,894 cycles, 6,199 lines in
                                                                                   memory checked
``marker_column``      ``the reads of slices 0 1 2 3 have not left read_out 1000   pass, reads left after 51 to 89
                       cycles after their offer``                                  cycles, flush ended after 6,230
``registers``          ``CTRL write acknowledged 18.1 ns after the register        pass
                       file's reset (rst_l2_n 10 cycles after reg_req) did not
                       stand, CTRL reads 0000003b``
``register_resets``    ``CTRL write acknowledged 25.2 ns after the register        pass
                       file's reset (rst_l2_n 2 cycles after reg_req) did not
                       stand, CTRL reads 0000003b``
=====================  ==========================================================  ==================================

Every other run (``workload``, ``reset_l2``, ``reset_reg``, ``misses``,
``mshr``, ``fill_written``, ``flush``, ``lines``, ``backpressure``,
``corners``, ``flush_restart``) passed on both RTL versions with the new
bench, with the same cycle counts as the old bench on the old RTL. The
twelve sign-off runs took 38.7 s of wall time back to back on the repaired
RTL on a loaded machine (32.1 s before), most of the growth in
``registers`` (13,086 to 26,174 cycles).

3 What was not checked
======================

* The read half of the ``CTRL`` sweep has not been seen to fail: on the RTL
  before its repair both register runs stop at the first failing write.
* A first form of the write check expected the reset value after every write
  acknowledged before ``rst_l2_n``. It failed on the repaired RTL at offset
  33, where the write was acknowledged but the bridge had not yet seen the
  request fall, and was performed again after the reset. The interface,
  section 8.6, now counts an access as started until the bridge sees the
  request fall, and the check expects the reset value only for a write whose
  handshake had finished before the reset.
* The load runs use one seed each and ``META_MSHRS`` = 21, since the bench
  overrides no parameter. They run under ``make sim``, which CI does not run.
* The timing of the new logic was judged only in the layout run.
