================================================================================
Flush behind queued eviction updates (flush_queued)
================================================================================

A flush could end with lines still dirty whose last beat had left
``evict_out`` before the command, so memory lacked their sizes when
``TOP_STATUS.flush_busy`` fell and a reset after it lost them. The interface,
section 8.8, says that a flush covers every line that had left
``evict_out`` before the command. The repair is commit fbf0187, and the
bench trials that fail without it are in the ``flush`` run.

1 Cause
=======

A line's metadata update is not written when its last beat leaves.
``flc_evict_egress`` lets the last beat go once the update has an entry in
its two-entry queue, and the update then waits behind ``flc_meta_pipe``'s
held update (``md_held``) until the down queue has a slot. The sequencer
started its walk at set 0 in the cycle that the command arrived. Eviction
updates rank above flush steps, but the eviction defer, set once a flush
step has waited 64 cycles, holds them back until a flush step is chosen. So
when a stalled memory port freed the down queue, the step of set 0 was taken
first, and the queued updates of set-0 lines were written after the walk
had passed their set. A flush written while ``flush_busy`` was 1 restarted
the walk in the same way.

2 Repair
========

``flc_meta_pipe`` gives the sequencer the number of updates queued at that
moment: the held update, the egress queue's head (``md_valid``) and the
entry behind it (``md_tail``, a new output of ``flc_evict_egress``), at
most three. On a flush command ``flc_meta_sequencer`` keeps that number,
less an update chosen in the same cycle, and waits in a new state until as
many eviction updates have been chosen. The walk then starts at set 0. The
queue is in order, so those are the updates of every line that left
``evict_out`` before the command reached the slice. Updates queued later
wait behind the walk as before, so a flush under a steady eviction stream
still ends. The counted updates are not held back by the eviction defer,
and as there are at most three of them, reads and flush steps still cannot
be starved. A command during a flush starts the same way.

3 Test
======

The trials are ``test_flush_queued`` in the bench. ``flush`` runs them after
its other steps, and ``+test=flush_queued`` runs them alone. Each trial
starts from a ``clk_l2`` reset and uses slice 3:

* both ways of sets 1 to 18 are made dirty, and the memory port is then
  stopped;
* V lines of a third tag in sets 1 to V displace dirty victims, whose
  write-backs fill the down queue;
* two lines of set 0 and one of set 200 follow;
* ``CMD.flush`` is written once no line has left ``evict_out`` for 100
  cycles, and the memory port runs again 300 cycles after the command's
  handshake;
* when ``flush_busy`` reads 0, memory must hold the size of every line that
  left ``evict_out`` before ``reg_req`` rose for the command.

V steps from 10 to 18. The trial with 14 victims uses the addresses of the
case that first showed the fault (victims 0x211B404 and so on, then 0x104C001, 0x28F4002 and
0x28F4320), all as FP32 lines, with the timing of this bench's master.

Two benches were built by ``make sim-build`` from scratch copies of the
tree at 2fdfeb1, one with the RTL of 35c80e6 put back and one as it stands
(fbf0187). The runs were ``Vflc_tb +test=flush_queued +period_ns=0.909``
and ``+test=flush``.

RTL of 35c80e6, ``+test=flush_queued``::

  flush_queued 14 victims: memory holds size 16 for line 104c001, which left evict_out at cycle 11790 with size 15
  flush_queued 14 victims: memory holds size 16 for line 28f4002, which left evict_out at cycle 11794 with size 15
  flush_queued 14 victims: command at cycle 11898, flush_busy read low at 12979; 53 of 53 lines had left evict_out before it, 2 missing in memory
  flush_queued 15 victims: memory holds size 16 for line 104c401, which left evict_out at cycle 14324 with size 15
  flush_queued 15 victims: memory holds size 16 for line 28f4402, which left evict_out at cycle 14328 with size 15
  flush_queued 15 victims: command at cycle 14428, flush_busy read low at 15510; 53 of 54 lines had left evict_out before it, 2 missing in memory
  flush_queued 16 victims: memory holds size 16 for line 104c801, which left evict_out at cycle 16858 with size 15
  flush_queued 16 victims: command at cycle 16958, flush_busy read low at 18040; 53 of 55 lines had left evict_out before it, 1 missing in memory
  flush_queued: memory holds all 477 written sizes
  BENCH FAIL flush_queued: 5 lines that left evict_out before the command were not in memory when flush_busy fell (cycle 23848, time 21678000)

The trials of 10 to 13, 17 and 18 victims report 0 missing. The missing
lines are always the lines of set 0. With 14 victims they are the two
lines of that case, 0x104C001 and 0x28F4002, for which memory was never written. From 15
victims on, some lines cannot leave before the command, because the update
queue is full. Those lines are not checked. ``+test=flush`` fails the same
way after its earlier steps pass. Memory holds every size at the end of
the run, since each trial writes a second flush once the rest of its lines
have left.

RTL of fbf0187: all nine trials report 0 missing. ``+test=flush_queued``
ends with ``BENCH PASS`` at cycle 23,908, and ``+test=flush`` at cycle
38,968. The same build passed all twelve runs of the sign-off bench and the
five of ``make sim``. Those include ``evict_load_flush`` (a flush under a
steady eviction stream ends, and memory holds every line that left before
the command), ``fill_written`` (re-lookups under eviction load) and
``flush_restart``.
