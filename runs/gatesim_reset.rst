================================================================================
Credit checks armed by a power-up reset pulse (gatesim of signoff_r1)
================================================================================

Every gate-level run of the top in ``signoff_r1`` stopped on a slice's
credit check within 2 ns of the start (``flc_down_station.sv:155`` on the
synthesized netlist, ``flc_up_station.sv:148`` on the final one), while
``rst_l2_n`` was still held low at the pin. Runs from an all-zero or
all-ones start passed.

1 Cause
=======

The reset registers between the pin and the stations have no reset of
their own (``u_reset.l2_pin_rst_n``, ``u_reset.row_rst_n`` and the slice's
``rst_n``), and the gate-level runs start every register at random. A
register that starts low and then takes the pin's low level a cycle later
gives one slice a reset pulse of one or two cycles ahead of the real
reset. The station's checks arm on the first reset they see, while the
neighbouring station still holds its random start state, and a random
``in_credit`` from it then breaks ``!(out_credit && credits == DEPTH)``.
The logic is reset correctly a few cycles later, so this is a fault of the
checks, not of the design.

The same runs on the RTL, from random starts (Verilator with
``--x-initial unique`` and ``+verilator+rand+reset+2``), show it::

  [2000] %Error: flc_down_station.sv:155: Assertion failed in flc_tb.dut.u_slice6.u_down
  [2000] %Error: flc_up_station.sv:148: Assertion failed in flc_tb.dut.u_slice3.u_up

9 of 12 seeds of the workload failed, one of them on the agent's check at
``flc_meta_agent.sv:413``.

2 Fix
=====

The stations' and the agent's checks now arm only after a reset held low
for three cycles in a row, which only the pin gives, since a pulse from a
random start lasts at most two. The flags exist in simulation only.
``make sim-powerup`` runs the workload from twelve random starts with the
assertions on.

==========================================  ===========  ==========
Run                                         Before       After
==========================================  ===========  ==========
RTL, workload, 12 random starts             9 fail       12 pass
RTL, reset_l2, mshr, corners, backpressure  not run      12 pass
Synthesized top, RTL slices, 8 random runs  3 fail       8 pass
==========================================  ===========  ==========

The bench, coverage and mutants of the sign-off command pass with the fix
(``signoff run signoff/flc_top.toml --only lock,design,bench,coverage,mutants``,
bench 16 of 16).

3 The rtl check
===============

On an odb made from the synthesized top netlist, with slice views that
carry pins only, ``signoff run --only rtl`` proves every output, every
register's next state, clock and reset, and every slice input equal. The
differences of ``signoff_r1`` (``meta_req_mask[0]``, ``[2]``, ``[4]``,
``[7]`` and 391 registers named ``u_agent.entry_fields[1]``) were read on
the final netlist. Synthesis merges the agent's tables into wide memory
words, so ``entry_fields[1][k]`` holds entry 8 + k/40, and a script matched
the data and enable wiring of all 840 such registers. The final netlist's
differences were not traced in this run.

4 Not run
=========

The sign-off gatesim on a layout with the fix comes from the next sign-off
run. The slice of that run was built from the RTL before the fix, since
the change is in simulation-only code, and its synthesized netlist differs
from the patched RTL's by one inverter's placement in the netlist text
(55,070 against 55,069 cells, the same logic by the rtl check of that run).
