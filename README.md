# Naartjie-FLC

Naartjie-FLC is an eight-slice floating-point line compressor for the L2 of a
data-center GPU, in the ASAP7 kit at 1.1 GHz. Each slice compresses evicted
128-byte FP32 and FP16 lines on their way to memory, decompresses filled
lines on their way back, and keeps the compressed size of every line in a
metadata cache. The hardened partition `flc_slice` (six SRAMs) is placed
eight times under the top `flc_top`, which holds the metadata agent, the
register port, the 544-bit pass-through bus and the clock H-tree.

<img src="runs/top_routed.png" alt="Routed top with eight slices, M5 to M7" height="360">

The routed top with its eight slices (M5 to M7) of `signoff_r9`, drawn by
`scripts/layout_picture.py`: the bus and its three stations in the spine
between the slice columns, the agent beside the two southern slices, and
the H-tree's runs on M7 over the slices. `runs/slice_routed.png` shows the
routed slice (M3 to M6) of the same build.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes are in `doc/integration.rst`, the
plan review is `doc/design_review.rst` and the test plan is
`doc/verification.rst`.

**The design is not signed off, and release 1.0 has not been made.** The
latest build, `signoff_r10` (`runs/signoff_r10.rst`), was made by `make
signoff` from an empty build folder in a clean clone of the repaired RTL
(`runs/rtl_repairs_r1.rst`). Its slice passes 26 items of the sign-off
command (setup +3.2 ps, hold +3.4 ps, static drop 0.343%) and fails one:
port register skew at SS is 50.9 ps against 45.45 ps, at the early branch
of the up station's chain input registers (`SIGNOFF FAIL flc_slice`). The
run's top was stopped unfinished in its tree stage. The latest top is that
of `signoff_r9`, built before the RTL repairs, which passed the sign-off
command (`SIGNOFF PASS flc_top: 29 passed`) and missed the flat clock and
timing targets and the top's hold-cell share. The rows of the table below
name the run of each figure.

## RTL freeze

The RTL is frozen as of this state. Later RTL changes need a reason from a
report, a review or a failing test. Since freeze, simulation-only check
code of the stations and the metadata agent changed for the gate-level
runs' failure after reset (`runs/gatesim_reset.rst`), and four faults found
at the ports with legal input were repaired, each with a bench check that
failed before its repair (`runs/rtl_repairs_r1.rst`): a read taken with its
line's eviction's first beat, eviction updates starving flushes and reads,
a flush marker stalled at the agent by the other column, and register
accesses across `rst_l2_n`. At freeze the slice synthesizes to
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
| Sustained beats per cycle, every slice, both directions, while misses and write-backs stay within the agent's one flit every two cycles | 100% | 100.00% | bench `+test=workload` in both sign-off runs of `signoff_r9` |
| Slice cells (`synth_cells`) | estimate 26,000; bar 78,000 | 55,152 (2.1 times the estimate, passes `size`) | `signoff_r10` |
| Top cells (`synth_cells`) | estimate 13,000 | 13,263, `size` passes | `signoff_r9` |
| Slice setup at placement, SS, 5% OCV, 30 ps | WNS within -45 ps | 0 (worst +16.1 ps) | `runs/slice_grt_r4.rst`, 2df0664 |
| Top setup after its tree, SS, placement parasitics | WNS within -45 ps | +25.26 ps after repair at a 40 ps margin (hold -14.36 ps) | `signoff_r9` |
| Partition utilization at RTL freeze | 52% | 52.4% at synthesis, 60.4% routed | `scripts/layout_shares.py`, `signoff_r9` |
| Setup and hold, slice, all modes, SS and FF, extracted | 0 | setup +3.2 ps, hold +3.4 ps | `signoff_r10` |
| Port register skew, slice, SS | 45.45 ps | 50.9 ps (fails, 317 of 2,382 port registers over) | `signoff_r10` |
| Setup and hold, top, all modes, SS and FF, extracted | 0 | setup +9.8 ps at SS (`evict_out_ready[6]` into `u_slice6`), hold +0.4 ps at FF (`evict_out_ready[1]` into `u_slice1`) | `signoff_r9` |
| Slew, top, every mode and corner | 0.32 ns | met, the slices' input pins included | `signoff_r9` |
| Setup and hold, flat, both levels extracted, both modes | 0 | setup -2.1 ps at SS at clock gate enables in `u_slice6` and `u_slice7` (+184.7 ps at FF; shift mode met), hold -11.5 ps at SS and -19.4 ps at FF in both modes at the west slices' `evict_out_valid` registers; chain hops pass (least 112.3 ps) | `signoff_r9`, `scripts/flat_timing.py` |
| Insertion delay, root to any sink | 595 ps (225 ps tap to sink) | 534.3 to 627.0 ps at SS, latest inside `u_slice3` (260.1 ps after its tap); routed taps 349.6 to 366.9 ps | `signoff_r9`, `scripts/flat_timing.py` |
| Skew across the flat block | 100 ps | arrival spread 92.7 ps at SS, 68.0 ps at FF | `signoff_r9`, `scripts/flat_timing.py` |
| Tap arrival spread at SS | 20 ps | 17.4 ps routed | `signoff_r9`, `scripts/flat_timing.py` |
| Hold buffers, share of cell area | under 10% | slice 3.64%, top 10.31% (fails), both routed | `scripts/layout_shares.py`, `signoff_r9` |
| SLVT share of cells | at most 28% | slice 3.96%, top 2.17%, both routed | `scripts/layout_shares.py`, `signoff_r9` |
| Static IR drop, slice and top, SRAMs at 2.5 and 4 mW | 0.7% and 1.8% | slice 0.343% (VDD) with each SRAM at its Liberty power plus the specified figure (39.7 mW for six against 21 mW), an upper bound on the specified basis (`signoff_r10`); top 1.492% (VDD) with SRAMs at their Liberty power alone, before the RTL repairs (`signoff_r9`); the top's run on the specified basis (41.98 mW per slice) is not made | `signoff_r10`, `signoff_r9` |
| DRC and LVS, slice | no class beyond a stock block's | pass | `signoff_r10` |
| DRC and LVS, top | no class beyond a stock block's | LVS and DRC (632 of 3,157 windows, as the command samples them) pass; no routing marker | `signoff_r9` |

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
and Murphi), `make sim` (own Verilator build of the bench, with the twelve
sign-off runs and five longer ones), `make slice-synth`,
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
6932ca5 it built the slice to GDS and views in 1 h 34 min and the top in a
further 1 h 17 min at twelve threads, and the top's sign-off run took 49
min (`signoff_r9`, `runs/signoff_r9.rst`). `make sim-powerup` runs the workload from twelve
random register start states with the assertions on. The top's sign-off
run, the layout checks and `make views` run side by side, and flat timing
follows the sign-off run, whose parasitics it reads.
`slice-eco-ties` patches a database routed before the tie cells were kept,
and a clean rebuild does not need it.
`make views` writes the hand-off views of both levels to `build/views`, each file listed with its checksum in `MANIFEST.txt`.

## Release

Release 1.0 has not been made. The latest run, `signoff_r10`, is the
first of the repaired RTL. Its slice fails one sign-off item (port register
skew at SS, 50.9 ps against 45.45 ps), its slice's routed ECO round first
stopped on GRT-0703 and now repairs without removing buffers, and its top
was stopped unfinished in the tree stage, where the taps read 316.3 to
322.8 ps and the top's registers 524.3 to 571.8 ps (`runs/signoff_r10.rst`).
The next release run is `make signoff` from a clean clone of main once the
early branch of the up station's input registers is mended.

The run before it, `signoff_r9`, was `make
signoff` from an empty build folder in a clean clone at 6932ca5, then
`make views` on the same build (64 files with their manifest). Against
`signoff_r8` it closed the top's setup (+9.8 ps against -26.6 ps) and its
routing marker (the top passes the sign-off command once its two stale
pending rows are removed), took the flat setup from -26.6 to -2.1 ps, the latest
clock pin from 639.3 to 627.0 ps and the flat spread from 109.3 to 92.7
ps (now within 100 ps), and lowered the top's static drop from 1.755% to
1.492%. It regressed on the top's hold cells (10.31% of cell area against
8.00%, over the 10% limit) and on flat hold at FF (-19.4 against -18.6
ps), so it is not released on them (`runs/signoff_r9.rst`).

The flat misses and the top's hold cells were traced on `signoff_r8` and
this run (`runs/top_tap_estimate_r1.rst`). The taps spread over 17.4 ps
because the west column's M6 run crossed the via stacks under the M8 VDD
strap over the middle channel, and the tree stage balanced the top's
registers to taps 16 ps too late, since it estimated each tap's run to
its slice as a signal net. The flat hold misses sit at the west slices'
L2 inputs and the setup misses at the east slices with the earliest taps.
The H-tree and the top's clock cells are now SLVT (design review C1), the
column buffers stand clear of the via stacks, the taps are read with the
clock wire figures and new clock cells join the fence they stand in. A
scratch top with these changes on `signoff_r8`'s slice, routed and read
at SS with the flow's extraction, has its taps at 303.1 to 310.5 ps (7.4
ps apart) and its own registers at 507.7 to 548.4 ps, and holds 8.70% of
hold cells before its ECO. Without its ECO rounds, its flat timing
reaches every register at 488.2 to 571.2 ps with a spread of 83.0 ps and
taps 7.3 ps apart, and misses setup by 8.2 ps at SS (paths the ECO
repairs) and hold by 9.0 ps at FF (`evict_out_ready`); its ECO rounds
and sign-off have not been run. The next release run is `make signoff` and `make views` from
a clean clone of main.

## State

Closed: full-size RTL of both levels (frozen), reference model and vectors,
two Murphi models, a self-checking bench of twelve sign-off runs (and
five longer runs in `make sim`) that passes at full size, mutants and
coverage at both levels (in CI), the sign-off configurations with the
locked limits, constraints by level and mode, both levels built from an
empty build folder to GDS by one command with the routed ECO stage, the
views for the top and the hand-off views with a manifest (`make views`).
The slice of `signoff_r10`, with the repaired RTL, passes every sign-off
item but port register skew (`runs/signoff_r10.rst`). The slice of
`signoff_r9`, before the repairs, was signed off (`SIGNOFF PASS flc_slice: 27
passed`), and its own checks pass: floorplan and scan check, utilization,
hold-cell share 3.64% and SLVT share 3.96%. The scan function proof at
both levels, the scan shift simulations of the slice (16 chains, 14,235
flops) and of the flat top (16 chains, 118,667 flops) and the four-state
check at both levels pass. They were run by hand on that build beside the
top's sign-off run, with the Makefile's commands (`runs/signoff_r9.rst`,
section 3). The top of `signoff_r9` is signed off by the command in a
second run on the same build with its two stale pending rows removed
(`SIGNOFF PASS flc_top: 29 passed`), and passes every item: setup, hold, slew, capacitance, the clock checks, routing, LVS,
DRC, the static drop, the scan crossings, the levels check, the RTL and
netlist comparisons, gate-level runs, structure, bench, coverage, mutants
and power. The bus never crosses a slice, and M7 over the slices carries
only the H-tree. The flat spread (92.7 ps), the tap spread (17.4 ps) and
the chain hops pass.

Open, with the figure and cause in `signoff/pending`: the slice's port
register skew (`signoff_r10`), the SRAM power basis of the static drop
(the command adds the specified figure to each SRAM's Liberty power), the latest clock pin
(627.0 ps against 595 ps, inside a slice), flat timing (setup -2.1 ps at
SS, hold -19.4 ps at FF) and the top's hold-cell share (10.31%). Global
route of the top still runs with `-allow_congestion` (65 overflowing
edges in `signoff_r9`), which detailed routing clears. The slices' own
latest clock pins stand 260 ps after their tap against a 225 ps share
(specification, section 12.3). The changes of `runs/top_tap_estimate_r1.rst`
address the flat items and the hold-cell share and have not been through
`make signoff`.

`runs/signoff.csv` is written by sign-off runs with `--record` and holds
the figures of `signoff_r9`.

The sign-off command is used as installed; no item is open for a fault of
the command itself. The global router's treatment of the top routing layer
over a block is worked round in the flow (`flow/flc_top/pre_route.tcl`),
and so is its choice of clock nets from the timing graph, by stopping clock
propagation at the top's subtree roots during the main global route.
