# Naartjie-FLC

Naartjie-FLC is an eight-slice floating-point line compressor for the L2 of a
data-center GPU, in the ASAP7 kit at 1.1 GHz. Each slice compresses evicted
128-byte FP32 and FP16 lines on their way to memory, decompresses filled
lines on their way back, and keeps the compressed size of every line in a
metadata cache. The hardened partition `flc_slice` (six SRAMs) is placed
eight times under the top `flc_top`, which holds the metadata agent, the
register port, the 544-bit pass-through bus and the clock H-tree.

<img src="runs/slice_routed.png" alt="Routed slice, M3 to M6" height="300"> <img src="runs/top_placed.png" alt="Placed top with eight slice abstracts" height="300">

The routed slice (left, M3 to M6, `scripts/layout_picture.py` on the GDS of
`runs/slice_route_r1.rst`) and the placed top of an earlier run (right, slice
abstracts grey, bus stations red, agent orange).

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the plan review is `doc/design_review.rst` and the test
plan is `doc/verification.rst`.

**The design is not signed off.** The slice is routed to GDS and has had a
whole sign-off run, which leaves slack, electrical rules and clock slew
open. The top has its clock trees but does not yet route, so it has no
GDS and no sign-off run, and flat timing has not run.

## RTL freeze

The RTL is frozen as of this state. Later RTL changes need a reason from a
report, a review or a failing test. At freeze the slice synthesizes to
8,381 um2 of standard cells and 7,629 um2 of macro outlines, 16,010 um2 in
all, which fill 52.4% of the partition core at the partition side of
176.904 um (core 174.744 um square, four rows of margin on each side). 52.0%
exactly would give 177.66 um, and the built side lies inside the band of
52 +/- 1% that the floorplan check holds, so it is kept. The outline that
follows (specification, section 12.2) is 405.808 x 763.616 um, a die area
of 309,886 um2 (0.310 mm2).

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained beats per cycle, every slice, both directions | 100% | 100.00% | bench `+test=workload` in `signoff --only bench`, d917df7 |
| Slice cells (`logic_cells`) | estimate 26,000; bar 78,000 | 55,192 (2.1 times the estimate, passes `size`) | slice sign-off run, `runs/slice_route_r1.rst` |
| Top cells before port buffers | estimate 13,000 | 13,158 at `META_MSHRS` 21; 13,386 after the agent's assertions were held off until a first reset (synthesis only, not placed) | `runs/top_place_r4.rst`, d917df7; `synth_stat` of the last commit |
| Slice setup at placement, SS, 5% OCV, 30 ps | WNS within -45 ps | 0 (worst +16.1 ps) | `runs/slice_grt_r4.rst`, 2df0664 |
| Top setup at placement, SS | WNS within -45 ps | -18.0 ps (a scan link in the flow mode) | `runs/top_place_r4.rst`, d917df7 |
| Partition utilization at RTL freeze | 52% | 52.4% at synthesis, 57.8% placed, 65.0% routed | `scripts/layout_shares.py`, `runs/slice_route_r1.rst` |
| Setup and hold, slice, all modes, SS and FF, extracted | 0 | setup -17.9 ps (32 endpoints), hold -53.0 ps (11 endpoints) | slice sign-off run |
| Setup and hold, top and flat | 0 | not run (top not routed) | pending |
| Insertion delay, root to any sink | 595 ps (225 ps tap to sink) | not measured flat; taps 356 ps and slice registers 117 to 320 ps from their pin, top registers 594 to 696 ps, at SS before routing | `runs/top_cts_r1.rst` |
| Skew across the flat block | 100 ps | not measured flat; at least 223 ps from the figures above | `runs/top_cts_r1.rst` |
| Tap arrival spread at SS | 20 ps | 0.6 ps in the top's tree stage | `runs/top_cts_r1.rst` |
| Hold buffers, share of cell area | under 10% | slice 12.4% routed, top 25.0% after its tree | `scripts/layout_shares.py` |
| SLVT share of cells | 28% | slice 3.9% routed, top 1.8% after its tree | `scripts/layout_shares.py` |
| Static IR drop, slice and top | 0.7% and 1.8% | slice 0.49%; top not run | slice sign-off run |
| DRC and LVS, slice | no class beyond a stock block's | pass (0 violations, 0 opens, 0 shorts) | slice sign-off run |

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
`top-cts`, `top-route`, `top-final`, `scan-shift`, `fourstate` and
`flat-timing`. `make signoff` rebuilds both levels to GDS, runs the sign-off
command on each and the own checks (`make own-checks`, including flat timing
from the sign-off runs' netlists and parasitics), and fails if any of them
fails. It has not run end to end: the top does not route yet. The slice's
stages, its views and its sign-off run were run one by one with their own
targets, and the routed slice was patched by `slice-eco-ties`, which a clean
rebuild does not need.

## State

Closed: full-size RTL of both levels (frozen), reference model and vectors,
two Murphi models, a self-checking bench of twelve runs that passes at full
size and catches 29 of 30 drawn mutants and 19 of 20 in control logic at the
top, and 28 of 30 and 19 of 20 at the slice, with an argument for each
equivalent survivor, line and branch coverage after three written exclusions
(in CI), the sign-off configurations with the locked limits, constraints by
level and mode, both levels placed within 5% of the period, the slice routed
to GDS with its views for the top (one session a corner), and the top's
clock trees as a flow stage (H-tree with a tap spread of 0.6 ps). The
slice's whole sign-off run passes 23 checks, among them gate-level runs of
the bench, equivalence, LVS, DRC, routing, IR drop (0.49%) and power
(41.9 mW), and the scan shift simulation and the four-state check pass on
its routed netlist.

Open, with the reason in `signoff/pending`: the slice's setup (-17.9 ps) and
hold (-53.0 ps) misses, its scan-enable and clock slews, its scan_out port
buffers, its hold-buffer share, the top's global route (its agent fence is too narrow), GDS and
sign-off run, the insertion delay and flat skew (the H-tree and the slice
trees together are over both limits), flat timing, the top's scan shift
simulation and its four-state check on a routed netlist.

`runs/signoff.csv` is written by `signoff run signoff/flc_slice.toml
--record` and holds the slice's recorded figures.

The sign-off command is used as installed; no item is open for a fault of
the command itself.
