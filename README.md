# Naartjie-FLC

Naartjie-FLC is an eight-slice floating-point line compressor for the L2 of a
data-center GPU, in the ASAP7 kit at 1.1 GHz. Each slice compresses evicted
128-byte FP32 and FP16 lines on their way to memory, decompresses filled
lines on their way back, and keeps the compressed size of every line in a
metadata cache. The hardened partition `flc_slice` (six SRAMs) is placed
eight times under the top `flc_top`, which holds the metadata agent, the
register port, the 544-bit pass-through bus and the clock H-tree.

<img src="runs/top_routed.png" alt="Routed top with eight slices, M5 to M7" height="360">

The routed top with its eight slices (M5 to M7) of `signoff_r8`, drawn by
`scripts/layout_picture.py`: the bus and its three stations in the spine
between the slice columns, the agent beside the two southern slices, and
the H-tree's runs on M7 over the slices. `runs/slice_routed.png` shows the
routed slice (M3 to M6) of the same build.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes are in `doc/integration.rst`, the
plan review is `doc/design_review.rst` and the test plan is
`doc/verification.rst`.

**The design is not signed off, and release 1.0 has not been made.** The
latest build, `signoff_r8` (`runs/signoff_r8.rst`), was made by `make
signoff` from an empty build folder in a clean clone at 11d1fb7 with
nothing pulled in, as the release run. Its slice is signed off: `SIGNOFF
PASS flc_slice: 27 passed` (setup +2.6 ps, hold +2.3 ps, static drop
0.296%). Its top passes 25 items, among them LVS, DRC, hold (+5.5 ps),
slew (now with the slices' input pins under the 0.32 ns limit), the static
drop (1.755% against 1.8%), the scan crossings and the gate-level runs,
and is open on setup (-26.6 ps at SS on 63 endpoints, inside the agent)
and on one M7 routing marker beside a clock band feed. Flat across both
levels, insertion delay (up to 639.3 ps against 595 ps), skew (109.3 ps
at SS against 100 ps) and flat setup and hold miss their targets. Against
`signoff_r7` the run regressed on top setup and on the routing marker, so
it is not released; see the section Release below.

## RTL freeze

The RTL is frozen as of this state. Later RTL changes need a reason from a
report, a review or a failing test. The only change since freeze is in
simulation-only check code of the stations and the metadata agent, for
the gate-level runs' failure after reset (`runs/gatesim_reset.rst`). At freeze the slice synthesizes to
8,381 um2 of standard cells and 7,629 um2 of macro outlines, 16,010 um2 in
all, which fill 52.4% of the partition core at the partition side of
176.904 um (core 174.744 um square, four rows of margin on each side). 52.0%
exactly would give 177.66 um, and the built side lies inside the band of
52 +/- 1% that the floorplan check holds, so it is kept. The outline that
follows (specification, section 12.2) is 405.808 x 763.616 um, a die area
of 309,881 um2 (0.310 mm2; the sign-off run reads 309,881.48 um2).

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained beats per cycle, every slice, both directions | 100% | 100.00% | bench `+test=workload` in both sign-off runs of `signoff_r8` |
| Slice cells (`synth_cells`) | estimate 26,000; bar 78,000 | 55,069 (2.1 times the estimate, passes `size`) | `signoff_r8` |
| Top cells (`synth_cells`) | estimate 13,000 | 13,263, `size` passes | `signoff_r8` |
| Slice setup at placement, SS, 5% OCV, 30 ps | WNS within -45 ps | 0 (worst +16.1 ps) | `runs/slice_grt_r4.rst`, 2df0664 |
| Top setup after its tree, SS, placement parasitics | WNS within -45 ps | -7.98 ps after repair at a 40 ps margin (hold -7.81 ps) | `signoff_r8` |
| Partition utilization at RTL freeze | 52% | 52.4% at synthesis, 60.4% routed | `scripts/layout_shares.py`, `signoff_r8` |
| Setup and hold, slice, all modes, SS and FF, extracted | 0 | setup +2.6 ps, hold +2.3 ps (slice signed off) | `signoff_r8` |
| Setup and hold, top, all modes, SS and FF, extracted | 0 | setup -26.6 ps at SS (63 endpoints, worst inside the agent, `u_agent.entry_state[0][3]` to `u_agent.up_flit[0][4]`), hold +5.5 ps | `signoff_r8` |
| Slew, top, every mode and corner | 0.32 ns | met, the slices' input pins included | `signoff_r8` |
| Setup and hold, flat, both levels extracted, both modes | 0 | setup -26.6 ps at SS (+146.6 ps at FF; shift mode met), hold -10.8 ps at SS and -18.6 ps at FF in both modes; chain hops pass (least 112.3 ps) | `signoff_r8`, `scripts/flat_timing.py` |
| Insertion delay, root to any sink | 595 ps (225 ps tap to sink) | 530.0 to 639.3 ps at SS, latest at the agent's registers; routed taps 345.3 to 362.7 ps | `signoff_r8`, `scripts/flat_timing.py` |
| Skew across the flat block | 100 ps | arrival spread 109.3 ps at SS, 77.3 ps at FF | `signoff_r8`, `scripts/flat_timing.py` |
| Tap arrival spread at SS | 20 ps | 17.4 ps routed | `signoff_r8`, `scripts/flat_timing.py` |
| Hold buffers, share of cell area | under 10% | slice 3.64%, top 8.00%, both routed | `scripts/layout_shares.py`, `signoff_r8` |
| SLVT share of cells | at most 28% | slice 3.96%, top 3.61%, both routed | `scripts/layout_shares.py`, `signoff_r8` |
| Static IR drop, slice and top | 0.7% and 1.8% | slice 0.296% (VDD); top 1.755% (VDD, at a clock driver of the south register band), fed at 16 um pads on a 40 um grid; 2.05% in all | `signoff_r8` |
| DRC and LVS, slice | no class beyond a stock block's | pass | `signoff_r8` |
| DRC and LVS, top | no class beyond a stock block's | LVS and DRC (632 of 3,157 windows, as the command samples them) pass; the routing check finds one M7 spacing marker beside the south band's clock feed | `signoff_r8` |

Every open item is listed with its reason in `signoff/pending`. The table of
runs is `runs/runs.csv`, with a record of each run that decided something.

## Tools

- `signoff` (the installed sign-off command; only SIGNOFF PASS is signed off)
- OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), for ASAP7
- Verilator 5 (testbench), Icarus Verilog 13 (four-state and scan shift checks)
- Python 3 (reference model, own checks), KLayout's Python module (pictures)
- rumur from Debian (Murphi models, `make model`, outside CI)

## Use

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/flc_top.toml --only lock,design,bench,coverage,mutants`
beside the slice flow through global placement with scan stitching, then the
floorplan and scan check, and the early sign-off of the placed slice and of
the top's synthesized netlist. Other targets: `make model` (reference model
and Murphi), `make sim` (own Verilator build of the bench), `make slice-synth`,
`slice-floorplan`, `slice-place`, `slice-cts`, `slice-grt`, `slice-route`,
`slice-final`, `slice-views`, `slice-eco-ties`, `top-netlist`, `top-place`,
`top-cts`, `top-route`, `top-final`, `scan-shift`, `scan-shift-top`,
`fourstate` and `flat-timing`.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on
each, the slice's beside the top's flow, then the own checks (`make
own-checks`: floorplan, utilization, hold-buffer and SLVT shares, the proof
behind the func-mode scan exceptions (`scripts/prove_scan_func.py`), the
scan shift simulations of the slice and of the flat top, the four-state
check, and flat timing with the tap spread from the sign-off runs' netlists
and parasitics), and fails if any of them fails. `make signoff
SIGNOFF_FLAGS=--record` also writes the runs' figures to `runs/signoff.csv`.
Each level goes through the routed ECO stage once per global route
(`slice-done`, `top-done`): one round at the slice and two at the top, each
round on a fresh extraction of the routed database (`SLICE_ECO_ROUNDS`,
`TOP_ECO_ROUNDS` in `flow/flow.mk`, `runs/top_eco_rounds_r1.rst`). From an empty build folder in a clean clone at
dd7b92e it built the slice to GDS and views in 1 h 45 min and the top in a
further 1 h 34 min at twelve threads, and the top's sign-off run took 52
min (`signoff_r7`, `runs/signoff_r7.rst`). `make sim-powerup` runs the workload from twelve
random register start states with the assertions on. The top's sign-off run and the own checks run one after the
other, since side by side they needed more than the machine's 48 GB.
`slice-eco-ties` patches a database routed before the tie cells were kept,
and a clean rebuild does not need it.
`make views` writes the hand-off views of both levels to `build/views`, each file listed with its checksum in `MANIFEST.txt`.

## Release

Release 1.0 has not been made. Its latest run, `signoff_r8`, was `make
signoff` from an empty build folder in a clean clone at 11d1fb7, then
`make views` on the same build (64 files with their manifest). It signed
off the slice, closed the top's slew and took global route overflow from
378 to 64, the flat insertion from 651.9 to 639.3 ps and the flat spread
from 122.0 to 109.3 ps. Against `signoff_r7` it regressed on the top's
setup (-26.6 against -25.1 ps, 63 endpoints against 47) and on routing
(one M7 spacing marker beside the south register band's clock feed, none
before), so it is not released on them (`runs/signoff_r8.rst`, section 6).
Still open: flat insertion delay, skew and flat setup and hold.

The run's two regressions were traced to their causes afterwards
(`runs/top_agent_r1.rst`). The agent's clock gates and their enable logic
stood outside its fence, which spread its 38.5% of cells over 143 um of
the spine; the fence now takes the gates and follows its content at 55%.
The M7 marker is a spacing the router did not see between an ECO net and
an H-tree jog. Keep-outs beside every rule wire during the ECO's route
(`flow/scripts/ndr_guard.tcl`) cleared it in one scratch build, but in the
next they stood within the spacing of a neighbouring H-tree wire and the
following round stopped on an open tap net, so they are off by default
and the marker's class stays open. Each ECO round now shrinks hold cells
on setup-critical paths. A scratch top build on `signoff_r8`'s slice views
(`top_agent_r2`) read setup +1.5 ps at SS, no routing marker and hold
-4.7 ps at FF on four L2 inputs of the west slices, but with one clock
gate left unconnected by the tree builder, so 14 agent registers took no
clock and their paths were not timed; the tree stage now gives every leaf
driver a point of its own and stops on an unclocked one. The next
scratch build with that fix (`top_agent_r3`, ECO without keep-outs) read,
in a partial sign-off run of structure, crossings, equivalence, RTL,
electrical, slack and routing, every register clocked, setup +9.8 ps at
SS, hold +0.4 ps at FF and no routing marker; DRC, LVS, gate-level runs,
power, IR and flat timing were not run on it. The L2 inputs' timing sits
in a window of about 10 ps, set by the taps' spread (up to 17.4 ps in
`signoff_r8`). None of this has been through `make signoff` yet. The next release run is `make
signoff` and `make views` from a clean clone of main.

## State

Closed: full-size RTL of both levels (frozen), reference model and vectors,
two Murphi models, a self-checking bench of twelve sign-off runs (and
`flush_restart` in `make sim`) that passes at full size, mutants and
coverage at both levels (in CI), the sign-off configurations with the
locked limits, constraints by level and mode, both levels built from an
empty build folder to GDS by one command with the routed ECO stage, the
views for the top and the hand-off views with a manifest (`make views`).
The slice of `signoff_r8` is signed off (`SIGNOFF PASS flc_slice: 27
passed`), and the own checks of that build pass: floorplan and scan check,
utilization, hold-cell shares (slice 3.64%, top 8.00%), SLVT shares (3.96%,
3.61%), the scan function proof at both levels, the scan shift simulations
of the slice (16 chains, 14,235 flops) and of the flat top (16 chains,
118,667 flops) and the four-state check at both levels; they were run by hand on that build beside the top's sign-off run,
with the Makefile's commands (`runs/signoff_r8.rst`, section 3). The top
of `signoff_r8` passes LVS, DRC, hold, slew, the static drop, capacitance,
the clock checks, the scan crossings, the levels check, the RTL and
netlist comparisons, gate-level runs, structure, bench, coverage, mutants
and power. The bus never crosses a slice, and M7 over the slices carries
only the H-tree.

Open, with the figure and cause in `signoff/pending`: the top's setup
(-26.6 ps at SS inside the agent, through a 41-load decode net that the
routed ECO split for slew) and one M7 routing marker beside the south
band's clock feed; the flat insertion delay (up to 639.3 ps against 595
ps, latest at the top's own registers), skew (109.3 ps at SS) and flat
timing (setup -26.6 ps at SS, hold -18.6 ps at FF). Global route of the
top still runs with `-allow_congestion` (64 overflowing edges in
`signoff_r8`, 378 in `signoff_r7`), which detailed routing clears. The
H-tree's taps arrive at 345.3 to 362.7 ps, since sign-off extracts its
triple-width wires at the single-width resistance, and the slices' own
latest clock pins stand about 251 ps after their clock pin against a 225
ps share (`runs/top_clock_rc_r1.rst`, specification section 12.3).

`runs/signoff.csv` is written by sign-off runs with `--record` and holds
the figures of `signoff_r8`.

The sign-off command is used as installed; no item is open for a fault of
the command itself. The global router's treatment of the top routing layer
over a block is worked round in the flow (`flow/flc_top/pre_route.tcl`),
and so is its choice of clock nets from the timing graph, by stopping clock
propagation at the top's subtree roots during the main global route.
