# Naartjie-FLC

Naartjie-FLC is an eight-slice floating-point line compressor for the L2 of a
data-center GPU, in the ASAP7 kit at 1.1 GHz. Each slice compresses evicted
128-byte FP32 and FP16 lines on their way to memory, decompresses filled
lines on their way back, and keeps the compressed size of every line in a
metadata cache. The hardened partition `flc_slice` (six SRAMs) is placed
eight times under the top `flc_top`, which holds the metadata agent, the
register port, the 544-bit pass-through bus and the clock H-tree.

<img src="runs/top_routed.png" alt="Routed top with eight slices, M5 to M7" height="360">

The routed top with its eight slices (M5 to M7) of `signoff_r5`, drawn by
`scripts/layout_picture.py`: the bus and its three stations in the spine
between the slice columns, the agent beside the two southern slices, and
the H-tree's runs on M7 over the slices. `runs/slice_routed.png` shows the
routed slice (M3 to M6) of the same build.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes are in `doc/integration.rst`, the
plan review is `doc/design_review.rst` and the test plan is
`doc/verification.rst`.

**The design is not signed off.** The latest build, `signoff_r5`
(`runs/signoff_r5.rst`), was made by `make signoff` from an empty build
folder. Its slice passes 27 of its 28 sign-off items, among them slack
(setup +2.7 ps, hold +2.8 ps), electrical rules, DRC, LVS and the gate-level
runs, and misses only the static drop (0.727% against 0.7%, at a rail end
beside an SRAM halo). Its top passes 20 items, among them LVS, the clock
checks and hold in every mode, and is open on setup (-64.1 ps at SS, at the
enables of the agent's clock gates), 43 pins over the slew limit, static
drop (1.86% against 1.8%), one M6 short at a slice pin, 178 M8 length
markers at the ends of the M8 straps over the east slices, one scan chain
that ends on a synchronizer's first stage (fixed in the flow, not yet
built), and the levels check, which follows the slice.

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
| Sustained beats per cycle, every slice, both directions | 100% | 100.00% | bench `+test=workload` in both sign-off runs of `signoff_r5` |
| Slice cells (`synth_cells`) | estimate 26,000; bar 78,000 | 55,069 (2.1 times the estimate, passes `size`) | `signoff_r5` |
| Top cells (`synth_cells`) | estimate 13,000 | 13,263, `size` passes | `signoff_r5` |
| Slice setup at placement, SS, 5% OCV, 30 ps | WNS within -45 ps | 0 (worst +16.1 ps) | `runs/slice_grt_r4.rst`, 2df0664 |
| Top setup after its tree, SS, placement parasitics | WNS within -45 ps | -2.8 ps (hold +5.0 ps) | `signoff_r5` |
| Partition utilization at RTL freeze | 52% | 52.4% at synthesis, 60.5% routed | `scripts/layout_shares.py`, `signoff_r5` |
| Setup and hold, slice, all modes, SS and FF, extracted | 0 | setup +2.7 ps, hold +2.8 ps | `signoff_r5` |
| Setup and hold, top, all modes, SS and FF, extracted | 0 | setup -64.1 ps at SS (141 endpoints, agent clock gate enables), hold +2.2 ps | `signoff_r5` |
| Setup and hold, flat, both levels extracted | 0 | func: setup -64.1 ps at SS (met at FF), hold -28.9 ps at SS and -30.1 ps at FF; chain hops pass | `signoff_r5`, `scripts/flat_timing.py` |
| Insertion delay, root to any sink | 595 ps (225 ps tap to sink) | 515.0 to 661.3 ps at SS, latest at the agent's registers; routed taps 347.3 to 359.0 ps against 316.9 to 318.4 ps at the tree stage | `signoff_r5`, `scripts/flat_timing.py` |
| Skew across the flat block | 100 ps | arrival spread 146.3 ps at SS, 103.7 ps at FF | `signoff_r5`, `scripts/flat_timing.py` |
| Tap arrival spread at SS | 20 ps | 11.8 ps routed (1.5 ps at the tree stage) | `signoff_r5`, `scripts/flat_timing.py` |
| Hold buffers, share of cell area | under 10% | slice 3.89%, top 7.58%, both routed | `scripts/layout_shares.py`, `signoff_r5` |
| SLVT share of cells | at most 28% | slice 3.94%, top 2.19%, both routed | `scripts/layout_shares.py`, `signoff_r5` |
| Static IR drop, slice and top | 0.7% and 1.8% | slice 0.727%; top 1.862% (VSS), fed at 16 um pads on a 40 um grid | `signoff_r5` |
| DRC and LVS, slice | no class beyond a stock block's | pass | `signoff_r5` |
| DRC and LVS, top | no class beyond a stock block's | LVS passes; DRC 178 M8.L.1 markers at the west ends of the M8 straps over the east slices; 1 router short at a slice pin | `signoff_r5` |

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
(`slice-done`, `top-done`). From an empty build folder at 16fc770 it built
both levels and ran both sign-off runs in 4 h 30 min at ten threads
(`signoff_r5`, `runs/signoff_r5.rst`), with three top flow changes that were
committed during the run. `make sim-powerup` runs the workload from twelve
random register start states with the assertions on. The top's sign-off run and the own checks run one after the
other, since side by side they needed more than the machine's 48 GB.
`slice-eco-ties` patches a database routed before the tie cells were kept,
and a clean rebuild does not need it.
`make views` writes the hand-off views of both levels to `build/views`, each file listed with its checksum in `MANIFEST.txt`.

## State

Closed: full-size RTL of both levels (frozen), reference model and vectors,
two Murphi models, a self-checking bench of twelve sign-off runs (and
`flush_restart` in `make sim`) that passes at full size, mutants and
coverage at both levels (in CI), the sign-off configurations with the
locked limits, constraints by level and mode, both levels built from an
empty build folder to GDS by one command with the routed ECO stage
(`signoff_r5`), the views for the top and the hand-off views with a
manifest (`make views`). In `signoff_r5` the slice passes every sign-off
item but its static drop, and the top passes LVS, the clock checks, hold in
every mode, the RTL and netlist comparisons, gate-level runs, structure,
bench, coverage, mutants, exceptions and power. The own checks of that
build pass: the slice's floorplan and scan check, hold-cell shares (3.89%
and 7.58%), SLVT shares, the scan function proof at both levels, the
slice's scan shift and the four-state check at both levels. The bus never
crosses a slice, and M7 over the slices carries only the H-tree.

Open, with the figure and cause in `signoff/pending`: the slice's static
drop (0.727%); the top's scan chain end on a synchronizer (fixed in
`flow/scripts/top_scan_stitch.tcl`, not yet built), static drop (1.86%), one
M6 short at a slice status pin, 178 M8.L.1 markers at the M8 strap ends over
the east slices, setup (-64.1 ps at agent clock gate enables), 43 pins over
the slew limit and the levels check; global route with
`-allow_congestion` (251 overflowing edges); and the flat insertion delay
(up to 661.3 ps against 595 ps, latest at the top's own registers), skew
(146.3 ps) and flat timing (setup -64.1 ps at SS, hold -30.1 ps at FF). The
routed H-tree taps arrive about 10% later than the tree stage estimates,
which the insertion budget does not yet allow for (specification, section
12.3). The flat run covered the func mode at SS and FF within the session; its
other sessions are listed in `runs/signoff_r5.rst`.

`runs/signoff.csv` is written by sign-off runs with `--record` and holds
the figures of `signoff_r5`.

The sign-off command is used as installed; no item is open for a fault of
the command itself. The global router's treatment of the top routing layer
over a block is worked round in the flow (`flow/flc_top/pre_route.tcl`),
and so is its choice of clock nets from the timing graph, by stopping clock
propagation at the top's subtree roots during the main global route.
