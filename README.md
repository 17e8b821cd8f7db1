# Naartjie-FLC

Naartjie-FLC is an eight-slice floating-point line compressor for the L2 of a
data-center GPU, in the ASAP7 kit at 1.1 GHz. Each slice compresses evicted
128-byte FP32 and FP16 lines on their way to memory, decompresses filled
lines on their way back, and keeps the compressed size of every line in a
metadata cache. The hardened partition `flc_slice` (six SRAMs) is placed
eight times under the top `flc_top`, which holds the metadata agent, the
register port, the 544-bit pass-through bus and the clock H-tree.

<img src="runs/top_routed.png" alt="Routed top with eight slices, M5 to M7" height="360">

The routed top with its eight slices (M5 to M7) of `signoff_r15`, drawn by
`scripts/layout_picture.py`: the bus and its three stations in the spine
between the slice columns, the agent beside the two southern slices, and
the H-tree's runs on M7 over the slices. `runs/slice_routed.png` shows the
routed slice (M3 to M6) of `signoff_r14`.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes are in `doc/integration.rst`, the
plan review is `doc/design_review.rst` and the test plan is
`doc/verification.rst`.

**Both levels of one build pass the sign-off command and flat timing, but
release 1.0 has not been made.** The latest build, `signoff_r15`
(`runs/signoff_r15.rst`), holds the slice built from an empty build folder
and the top rebuilt on it with the hold change of
`runs/flat_hold_ports.rst`. Both sign-off runs pass (`SIGNOFF PASS
flc_slice: 28 passed` and `SIGNOFF PASS flc_top: 28 passed`), flat timing
across both levels passes (setup +2.5 ps at SS, hold +0.9 ps at FF), and
the own layout checks pass. It was not made by `make signoff` from a clean
clone, so it is not a release. Both levels count
each SRAM at the specification's power alone. The rows of the table below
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
accesses across `rst_l2_n`. A fifth, a register access acknowledged twice
when `rst_l2_n` met it after its acknowledge had reached the port, was
repaired in the register bridge with a bench check that failed before
(`runs/signoff_r13.rst`). A sixth, a flush that ended with lines still
dirty whose eviction updates were queued when the command arrived, was
repaired in the metadata sequencer with bench trials that failed before
(`runs/flush_queued.rst`). At freeze the slice synthesizes to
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
| Sustained beats per cycle, every slice, both directions, while misses and write-backs stay within the agent's one flit every two cycles | 100% | 100.00% | bench `+test=workload` in both sign-off runs of `signoff_r15` |
| Slice cells (`synth_cells`) | estimate 26,000; bar 78,000 | 55,311 (2.1 times the estimate, passes `size`) | `signoff_r15` |
| Top cells (`synth_cells`) | estimate 13,000 | 13,690, `size` passes | `signoff_r15` |
| Slice setup at placement, SS, 5% OCV, 30 ps | WNS within -45 ps | 0 (worst +16.1 ps) | `runs/slice_grt_r4.rst`, 2df0664 |
| Top setup after its tree, SS, placement parasitics | WNS within -45 ps | +23.54 ps after repair at a 40 ps margin (hold -9.23 ps with every input counted 15 ps early, repaired by the ECO rounds) | `signoff_r15` |
| Partition utilization at RTL freeze | 52% | 52.5% at synthesis, 60.6% routed | `scripts/layout_shares.py`, `signoff_r15` |
| Setup and hold, slice, all modes, SS and FF, extracted | 0 | setup +4.5 ps at SS (`up_in_flit[16]` into `u_up`), hold +1.6 ps at FF in shift mode (+3.5 ps in func mode) | `signoff_r15` |
| Port register skew, slice, every corner | 45.45 ps | 26.7 ps | `signoff_r15` |
| Setup and hold, top, all modes, SS and FF, extracted | 0 | setup +2.5 ps at SS (`u_agent.marker_seen[4]` to `u_reg_file.rf_rdata[0]`), hold +6.0 ps at FF (a scan input in `u_bus_south`); the `slack` item passes | `signoff_r15` |
| Slew, top, every mode and corner | 0.32 ns | 0.260 ns at SS, at the port `meta_req_addr[29]`; the slices' input pins included | `signoff_r15` |
| Setup and hold, flat, both levels extracted, both modes | 0 | setup +2.5 ps at SS, hold +0.9 ps at FF in both modes (a path from a slice into the top), +16.0 ps at SS; chain hops pass (least 121.7 ps) | `signoff_r15`, `scripts/flat_timing.py` |
| Insertion delay, root to any sink | 595 ps (225 ps tap to sink) | 497.8 to 563.5 ps at SS, latest inside `u_slice5` (258.0 ps after its tap); routed taps 298.1 to 305.5 ps | `signoff_r15`, `scripts/flat_timing.py` |
| Skew across the flat block | 100 ps | arrival spread 65.6 ps at SS, 63.1 ps at FF | `signoff_r15`, `scripts/flat_timing.py` |
| Tap arrival spread at SS | 20 ps | 7.4 ps routed | `signoff_r15`, `scripts/flat_timing.py` |
| Hold buffers, share of cell area | under 10% | slice 3.96%, top 9.72% (5.94% in `signoff_r14`; the inputs' hold now covers flat timing's reference), both routed | `scripts/layout_shares.py`, `signoff_r15` |
| SLVT share of cells | at most 28% | slice 3.27%, top 2.26%, both routed | `scripts/layout_shares.py`, `signoff_r15` |
| Static IR drop, slice and top, SRAMs at 2.5 and 4 mW | 0.7% and 1.8% | slice 0.307% (VDD; 0.297% on VSS), top 1.56% (VSS; 1.45% on VDD), block 1.87%, each SRAM counted once at its specified power through a Liberty view without power | `signoff_r15` |
| DRC and LVS, slice | no class beyond a stock block's | pass | `signoff_r15` |
| DRC and LVS, top | no class beyond a stock block's | LVS, DRC and the routing check pass | `signoff_r15` |

An open item would be listed with its reason in `signoff/pending`, which
lists none for `signoff_r15`. The table of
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
(`make ci-bench`), `make sim` (own Verilator build of the bench, with the
twelve sign-off runs and five longer ones), `make mutant-proofs`, `make
mutant-twins` (the top's surviving mutants run beside the design's slices,
test plan section 7.2) and the slice flow through global placement with scan
stitching side by side, then the floorplan and scan check, and the early
sign-off of the placed slice and of the top's synthesized netlist. On the
bench of ccd7d24, `make ci-bench` took 7 min 22 s beside the slice's flow
and `make mutant-twins` 8 min 46 s, its own build included
(`runs/bench_build.rst`). Other targets: `make model` (reference model
and Murphi), `make slice-synth`,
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
(`slice-done`, `top-done`): three rounds at each level, each round on a
fresh extraction of the routed database, at setup margins of 3, 3 and
10 ps at the slice, the last by sizing alone, and at 20 ps at the top
(`SLICE_ECO_ROUNDS`, `SLICE_ECO_ROUND_SETUP_MARGINS`, `TOP_ECO_ROUNDS` in
`flow/flow.mk`, `runs/top_eco_rounds_r1.rst`, `runs/signoff_r14.rst`,
`runs/signoff_r15.rst`). The slice then takes
the threshold-voltage swaps listed in `SLICE_ECO_SWAPS` (`slice-eco-swap`),
which name cells of the `signoff_r14` build. The top
then runs its fix round (`top-eco-fix`), which repairs nothing by itself,
doubles the drive of any net within 5% of the slew limit on its extracted
parasitics and routes again any signal wire left closer than 0.072 um to
an H-tree wire on M6 or M7, and `top-done` prints the markers that the fix
round's router report lists. The top's hold repairs count every `clk_l2`
input 15 ps before the top's mean register arrival, the flow's own mode of
`flow/sdc/flc_top.sdc`, so that they also cover the earlier reference of
flat timing (`runs/flat_hold_ports.rst`); sign-off's modes keep 0.
`make top-eco-clean`, a round that repairs nothing and routes again each
signal net that a router report marks with M7 kept out of a 0.4 um strip
inside each slice's east and west edges, is run by hand; `top-done` ran it
from 3263819 to 42f941f, where it mended the M6 short of `net23164` at
`u_slice3` (`runs/top_route_short.rst`), and the top of `signoff_r15` does
not need it.
From an empty build folder in a clean clone at
189ae4f it built the slice to GDS and views in 1 h 52 min and the top in a
further 1 h 49 min at twelve threads (its fix round ran twice), and the
top's sign-off run took 60 min (`signoff_r12`, `runs/signoff_r12.rst`).
On that slice, `make top-done` rebuilt the top from synthesis in 1 h 42 min
at ten threads (`signoff_r13`). In `signoff_r14` the slice's stages to its
first ECO round and views took 1 h 45 min at twelve threads, each further
slice round about 30 min at five, and the two sign-off runs 33 and 42 min.
In `signoff_r15` `make top-done` rebuilt the top from synthesis in 90 min at
eight threads with two rounds, the third round and the fix round took a
further 34 min, and the top's sign-off run 57 min beside the layout checks,
the views and flat timing. Any change to the RTL or the bench needs the
slice's sign-off run again too, since the `levels` check of the top holds
the slice's run to the same RTL. `make sim-powerup` runs the workload from twelve
random register start states with the assertions on. The top's sign-off
run, the layout checks and `make views` run side by side, and flat timing
follows the sign-off run, whose parasitics it reads.
`slice-eco-ties` patches a database routed before the tie cells were kept,
and a clean rebuild does not need it.
`make views` writes the hand-off views of both levels to `build/views`, each file listed with its checksum in `MANIFEST.txt`.

## Release

Release 1.0 has not been made. `signoff_r15` took the release clone of
`runs/top_route_short.rst`, whose slice was built there from an empty build
folder at 448814d with the bench of ccd7d24 and signed off, moved the
top's build out, and rebuilt the top from synthesis at 42f941f (the input
hold change); its third ECO round and fix round were run by hand at the
settings that `flow/flow.mk` now gives (`runs/signoff_r15.rst`). Both
levels pass the sign-off command and flat timing passes, but the build was
not made by `make signoff` from a clean clone, so it is not a release. The
next release run is `make signoff` from a clean clone of main.

The run before the RTL repairs, `signoff_r9`, was `make signoff` from an
empty build folder in a clean clone at 6932ca5 (`runs/signoff_r9.rst`).

`slice-eco-ties` patched a database routed before the tie cells were kept
(`runs/slice_eco_ties.rst`, from 6d788b4); a clean rebuild does not need
it, and neither CI nor `make signoff` runs it.

## State

Closed: full-size RTL of both levels (frozen), reference model and vectors,
two Murphi models, a self-checking bench of twelve sign-off runs (and
five longer runs in `make sim`) that passes at full size, mutants and
coverage at both levels (in CI), the sign-off configurations with the
locked limits, constraints by level and mode, both levels built from an
empty build folder to GDS by one command with the routed ECO stage, the
views for the top and the hand-off views with a manifest (`make views`).
Both levels of `signoff_r15` pass the sign-off command (`SIGNOFF PASS
flc_slice: 28 passed`, `SIGNOFF PASS flc_top: 28 passed`): setup and hold
in every mode and corner, slew, the clock checks, LVS, DRC, routing, the
static drop, the scan crossings, the constraint and exception checks, the
levels check, the RTL and netlist comparisons, gate-level runs, structure,
bench, coverage, mutants and power. Flat timing across both levels passes
in func and shift mode (setup +2.5 ps at SS, hold +0.9 ps at FF), and the
clock limits of the flat block are met: every register is reached within
497.8 to 563.5 ps at SS against 595 ps, the arrival spread is 65.6 ps and
the taps arrive within 7.4 ps. The own layout checks pass at both levels:
floorplan and scan check, utilization, hold-cell share (slice 3.96%, top
9.72%), SLVT share (3.27%, 2.26%), the scan function proof, the scan shift
simulations of the slice and of the flat top (16 chains, 118,741 flops) and
the four-state check. The bus never crosses a slice, and M7 over the slices
carries only the H-tree. `signoff/pending` lists no open item.

Weaknesses, none of them a failing check: the top's setup margin is 2.5 ps
at SS and flat hold 0.9 ps at FF; the top's hold cells are 9.72% of its
cell area against a limit under 10%, up from 5.94% since the `clk_l2`
inputs are repaired 15 ps early; and the specification's bound of
10 ps between the top's register latency and the tap arrival plus the
slice's latency (section 12.8) is not measured by any check: the early
arrivals average 455.8 ps at the top's registers and 454.5 ps at the
slices' at SS, but 334.5 and 320.5 ps at FF, 14.0 ps apart
(`runs/signoff_r15.rst`). Release 1.0 is not made. Global
route of the top still runs with `-allow_congestion` (49 overflowing edges
in `signoff_r15`), which detailed routing clears. The mutant draws
leave the survivors 7 and 24 at the slice and 8 and 94 at the top, each
argued equivalent in the test plan (section 7). The top's two also run
beside the design's slices 1 and 6 through all 17 runs of the bench and
`make sim` with equal slice outputs in every cycle (`make mutant-twins`),
which checks them on that stimulus and proves nothing beyond it.

`runs/signoff.csv` holds the figures of `signoff_r15`. The top's rows were
written by its sign-off run with `--record`; the slice's are those of
`signoff_r14`, which the slice's run of `signoff_r15` equals
(`runs/signoff_r15.rst`).

The sign-off command is used as installed; no item is open for a fault of
the command itself. The global router's treatment of the top routing layer
over a block is worked round in the flow (`flow/flc_top/pre_route.tcl`),
and so is its choice of clock nets from the timing graph, by stopping clock
propagation at the top's subtree roots during the main global route.
