# Naartjie-FLC

Naartjie-FLC is an eight-slice floating-point line compressor for the L2 of a
data-center GPU, in the ASAP7 kit at 1.1 GHz. Each slice compresses evicted
128-byte FP32 and FP16 lines on their way to memory, decompresses filled
lines on their way back, and keeps the compressed size of every line in a
metadata cache. The hardened partition `flc_slice` (six SRAMs) is placed
eight times under the top `flc_top`, which holds the metadata agent, the
register port, the 544-bit pass-through bus and the clock H-tree.

<img src="runs/slice_routed.png" alt="Routed slice, M3 to M6" height="300"> <img src="runs/top_routed.png" alt="Routed top with eight slices, M5 to M7" height="300">

The routed slice (left, M3 to M6, `scripts/layout_picture.py` on the GDS of
the clean rebuild `runs/slice_full_r1.rst`) and the routed top with its
eight slices (right, M5 to M7, on the GDS of `runs/top_full_r2.rst`: the
bus relay runs on M7 over the two southern slices and the spine between the
slice columns).

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the plan review is `doc/design_review.rst` and the test
plan is `doc/verification.rst`.

**The design is not signed off.** Both levels build from a clean checkout
to GDS. The slice's whole sign-off run passes 24 checks, leaving slack,
clock slew and port skew, electrical rules and IR drop open. The top's
first whole sign-off run (`runs/top_full_r2.rst`) is open on slack,
routing (192 router violations on three bus relay runs), electrical rules
and LVS shorts on those runs, and could not read its final netlist, in
which each relay run's net had its buffer's name; the name is fixed in the
flow, and the top has not been rebuilt with it.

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
| Top cells before port buffers | estimate 13,000 | 13,378 synthesized, `size` passes | `runs/top_full_r2.rst` |
| Slice setup at placement, SS, 5% OCV, 30 ps | WNS within -45 ps | 0 (worst +16.1 ps) | `runs/slice_grt_r4.rst`, 2df0664 |
| Top setup after its tree, SS, placement parasitics | WNS within -45 ps | -75.0 ps with 12,189 hold buffers (`top_full_r2`); -7.4 ps in `top_cts_r11`, before cells were moved off the slices | `runs/top_full_r2.rst`, `runs/top_route_r1.rst` |
| Partition utilization at RTL freeze | 52% | 52.4% at synthesis, 65.0% routed | `scripts/layout_shares.py`, `runs/slice_full_r1.rst` |
| Setup and hold, slice, all modes, SS and FF, extracted | 0 | setup -10.1 ps (17 endpoints), hold -53.3 ps (3 to 10 endpoints) | `runs/slice_full_r1.rst` |
| Setup and hold, top, all modes, SS and FF, extracted | 0 | setup -392.6 ps at SS (1,191 endpoints), hold -149.4 ps at FF (1,402 endpoints), the 544 relay runs without parasitics | `runs/top_full_r2.rst` |
| Setup and hold, flat, both levels extracted | 0 | setup -749.7 ps at SS (on a scan input, timed in func mode), hold -205.6 ps at SS and -226.8 ps at FF; all 96 chain hop figures pass (least 69.4 ps) | `runs/top_full_r2.rst`, `scripts/flat_timing.py` |
| Insertion delay, root to any sink | 595 ps (225 ps tap to sink) | 734.6 to 1,047.1 ps over 118,837 clock pins, flat at SS (latest at the agent's registers) | `runs/top_full_r2.rst`, `scripts/flat_timing.py` |
| Skew across the flat block | 100 ps | arrival spread 312.5 ps flat at SS | `runs/top_full_r2.rst`, `scripts/flat_timing.py` |
| Tap arrival spread at SS | 20 ps | 1.5 ps in the top's tree stage (327.1 to 328.6 ps) | `top_full_r2` tree stage log, `runs/top_full_r2.rst` |
| Hold buffers, share of cell area | under 10% | slice 12.4% routed; top 17.75% routed (12,189 cells) | `scripts/layout_shares.py`, `runs/top_full_r2.rst` |
| SLVT share of cells | 28% | slice 3.9% routed, top 2.1% routed | `scripts/layout_shares.py`, `runs/top_full_r2.rst` |
| Static IR drop, slice and top | 0.7% and 1.8% | slice 0.92% (VSS); top not computed (final netlist unreadable) | `runs/slice_full_r1.rst`, `runs/top_full_r2.rst` |
| DRC and LVS, slice | no class beyond a stock block's | pass (0 violations, 0 opens, 0 shorts) | `runs/slice_full_r1.rst` |
| DRC and LVS, top | no class beyond a stock block's | 192 router violations on three relay runs; DRC faults in the power via stacks over the slices (6,678 V8 spacing, 1,780 M6 and M7 maximum width) in 632 of 3,157 windows; LVS 2 shorts on relay runs | `runs/top_full_r2.rst` |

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
if any of them fails. From an empty build in a clean clone it ran through
the slice's GDS, views and sign-off run and the top's final stage, and
stopped at the top's GDS merge, which named no slice layout (`fresh_r1`,
fixed since). A second clean build of the same commit then merged the
top's GDS and ran the top's sign-off run, the own checks and flat timing
(`runs/top_full_r2.rst`). Run side by side, the top's sign-off run and the
own checks needed more than the machine's 48 GB, so the target now runs
them one after the other. `slice-eco-ties`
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
(41.9 mW). The top routes to GDS with its eight slices and its first whole
sign-off run passes 9 checks (bench, coverage, mutants, constraints,
exceptions, design, goals). The scan shift simulation of the flat top
passes on placed netlists and fails on a netlist with two scan links
swapped; the four-state check passes on the synthesized netlists and the
routed slice.

Open, with the reason in `signoff/pending`: the slice's setup (-10.1 ps) and
hold (-53.3 ps) misses, its clock slew and port skew, its signal slews and
scan_out port buffers, its IR drop (0.92% against 0.7%), its hold-buffer
share; at the top, slack (setup -392.6 ps, hold -149.4 ps), the port
registers' skew, signal slews, 192 router violations and two LVS shorts on
three bus relay runs that the global router sent down the via stack
columns over the southern slices, DRC faults in the power via stacks to
the slices' rails, its hold-buffer share (17.75%), the insertion delay
(up to 1,047 ps) and flat skew (312 ps), and every check that reads the
top's final netlist (equivalence, power, IR, gate-level runs, the flat
shift simulation and the four-state check), since the netlist gave each
relay run's net its buffer's name. A routed ECO stage for the slice crashed
in its detailed route and was taken out (`runs/slice_full_r1.rst`).

`runs/signoff.csv` is written by `signoff run signoff/flc_slice.toml
--record` and holds the slice's recorded figures of `slice_signoff_r1`.

The sign-off command is used as installed; no item is open for a fault of
the command itself. The global router's treatment of the top routing layer
over a block is worked round in the flow (`flow/flc_top/pre_route.tcl`).
