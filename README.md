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
the clean rebuild `runs/slice_full_r1.rst`) and the placed top of an
earlier run (right, slice abstracts grey, bus stations red, agent orange).

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the plan review is `doc/design_review.rst` and the test
plan is `doc/verification.rst`.

**The design is not signed off.** The slice rebuilds from a clean checkout
to GDS and its whole sign-off run passes 24 checks, leaving slack, clock
slew and port skew, electrical rules and IR drop open. The top now places,
builds its trees and routes globally (its M7 over the slices was given no
capacity by the global router until M8 joined the range), but has not
reached its GDS or a sign-off run, and flat timing has not run.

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
| Sustained beats per cycle, every slice, both directions | 100% | 100.00% | bench `+test=workload` in the slice's sign-off run, `runs/slice_full_r1.rst` |
| Slice cells (`logic_cells`) | estimate 26,000; bar 78,000 | 54,769 (2.1 times the estimate, passes `size`) | `runs/slice_full_r1.rst` |
| Top cells before port buffers | estimate 13,000 | 13,158 at `META_MSHRS` 21; 13,386 after the agent's assertions were held off until a first reset (synthesis only) | `runs/top_place_r4.rst`; `synth_stat` of the last commit |
| Slice setup at placement, SS, 5% OCV, 30 ps | WNS within -45 ps | 0 (worst +16.1 ps) | `runs/slice_grt_r4.rst`, 2df0664 |
| Top setup after its tree, SS, placement parasitics | WNS within -45 ps | -7.4 ps (`top_cts_r11`) | `runs/top_route_r1.rst` |
| Partition utilization at RTL freeze | 52% | 52.4% at synthesis, 65.0% routed | `scripts/layout_shares.py`, `runs/slice_full_r1.rst` |
| Setup and hold, slice, all modes, SS and FF, extracted | 0 | setup -10.1 ps (17 endpoints), hold -53.3 ps (3 to 10 endpoints) | `runs/slice_full_r1.rst` |
| Setup and hold, top and flat | 0 | not run (the top has no routed database) | pending |
| Insertion delay, root to any sink | 595 ps (225 ps tap to sink) | not measured flat; taps 333 ps and the slice's registers at a mean of 287 ps from their pin, top registers 594 to 668 ps, at SS after the tree | `runs/top_route_r1.rst` |
| Skew across the flat block | 100 ps | not measured flat; the slice alone spans 102 ps | `runs/slice_full_r1.rst` |
| Tap arrival spread at SS | 20 ps | 1.5 ps in the top's tree stage (332.1 to 333.6 ps) | `runs/top_route_r1.rst` |
| Hold buffers, share of cell area | under 10% | slice 12.4% routed; top 3,434 to 12,251 hold buffers after its tree by run | `scripts/layout_shares.py`, `runs/runs.csv` |
| SLVT share of cells | 28% | slice 3.9% routed, top 1.8% after its tree | `scripts/layout_shares.py` |
| Static IR drop, slice and top | 0.7% and 1.8% | slice 0.92% (VSS); top not run | `runs/slice_full_r1.rst` |
| DRC and LVS, slice | no class beyond a stock block's | pass (0 violations, 0 opens, 0 shorts) | `runs/slice_full_r1.rst` |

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
own-checks`: floorplan, utilization, hold-buffer and SLVT shares, the scan
shift simulations of the slice and of the flat top, the four-state check,
and flat timing from the sign-off runs' netlists and parasitics), and fails
if any of them fails. It has run from a clean checkout through the slice's
GDS, views and sign-off run (`runs/slice_full_r1.rst`), and through the
top's trees and global route; the top's detailed route, GDS and sign-off
run, and the own checks that need them, have not completed. `slice-eco-ties`
patches a database routed before the tie cells were kept, and a clean
rebuild does not need it.

## State

Closed: full-size RTL of both levels (frozen), reference model and vectors,
two Murphi models, a self-checking bench of twelve runs that passes at full
size and catches 29 of 30 drawn mutants and 19 of 20 in control logic at the
top, and 28 of 30 and 19 of 20 at the slice, with an argument for each
equivalent survivor, line and branch coverage after three written exclusions
(in CI), the sign-off configurations with the locked limits, constraints by
level and mode, the slice rebuilt from a clean checkout to GDS with its
views for the top (one session a corner), and the top's clock trees as a
flow stage (H-tree with a tap spread of 1.5 ps, register subtree fed from
the taps). The slice's whole sign-off run passes 24 checks, among them
gate-level runs of the bench, equivalence, LVS, DRC, routing and power
(41.9 mW). The scan shift simulation of the flat top passes on placed
netlists and fails on a netlist with two scan links swapped; the four-state
check passes on the synthesized netlists.

Open, with the reason in `signoff/pending`: the slice's setup (-10.1 ps) and
hold (-53.3 ps) misses, its clock slew and port skew, its signal slews and
scan_out port buffers, its IR drop (0.92% against 0.7%), its hold-buffer
share, the top's detailed route, GDS and sign-off run, the insertion delay
and flat skew, flat timing, and the top's shift simulation and four-state
check on routed netlists. A routed ECO stage for the slice crashed in its
detailed route and was taken out (`runs/slice_full_r1.rst`).

`runs/signoff.csv` is written by `signoff run signoff/flc_slice.toml
--record` and holds the slice's recorded figures of `slice_signoff_r1`.

The sign-off command is used as installed; no item is open for a fault of
the command itself. The global router's treatment of the top routing layer
over a block is worked round in the flow (`flow/flc_top/pre_route.tcl`).
