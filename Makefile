# ============================================================================
# Makefile : model, bench, flow stages and sign-off of Naartjie-FLC
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON    ?= python3
SIM_CORES ?= 4

include flow/flow.mk
include flow/views.mk

# ---------------------------------------------------------------- help
.PHONY: help
help:
	@echo "model        reference model self-test and Murphi models"
	@echo "cases        regenerate tests/cases from the reference model"
	@echo "sim          build the testbench and run every test (own Verilator build)"
	@echo "sim-powerup  the workload from random register start states, assertions on"
	@echo "r2-mutant    the workload on a copy whose sweep writes nothing, which must fail"
	@echo "mutant-proofs  port equivalence of the range unit with top mutant 8, and its failing control"
	@echo "mutant-twins top mutants 8 and 94 beside the design's slices, and their failing controls"
	@echo "slice-*      flow stages of flc_slice (synth, floorplan, gp, place, ...)"
	@echo "top-*        flow stages of flc_top"
	@echo "views        hand-off GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, in build/views"
	@echo "ci           what .ci/run runs"
	@echo "signoff      every level from a clean checkout to GDS, then sign-off and own checks"

# ---------------------------------------------------------------- model
.PHONY: model model-python cases
model: model-python
	$(MAKE) -C model/murphi

model-python:
	$(PYTHON) model/test_flc_model.py

cases:
	$(PYTHON) model/gen_cases.py

# ---------------------------------------------------------------- own simulation
SIM_DIR   = build/sim
SIM_RTL   = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIM_MODELS = tb/models/fakeram7_64x256.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv
SIM_TESTS = $(shell $(PYTHON) -c "import json; print(' '.join(a.split('=')[1].split()[0] for a in json.load(open('design.json'))['bench']['plusargs']))")
# The sign-off bench takes twelve runs within its time limit, so the flush
# restart, the full CTRL sweep across rst_l2_n and the eviction load runs
# are run here only.
SIM_TESTS += flush_restart register_resets evict_load_reads evict_load_flush marker_column

SIM_FLAGS = --binary --timing -j $(SIM_CORES) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            --output-split-cfuncs 1000 --output-groups $(SIM_CORES) -Itb --top-module flc_tb

.PHONY: sim sim-build
sim-build:
	mkdir -p $(SIM_DIR)
	verilator $(SIM_FLAGS) -Mdir $(SIM_DIR)/obj $(SIM_RTL) $(SIM_MODELS) tb/flc_tb_pkg.sv tb/flc_tb.sv

sim: sim-build
	@fail=0; for t in $(SIM_TESTS); do \
	  $(SIM_DIR)/obj/Vflc_tb +test=$$t +period_ns=0.909 > $(SIM_DIR)/$$t.log 2>&1; \
	  if grep -qx "BENCH PASS" $(SIM_DIR)/$$t.log && ! grep -q "BENCH FAIL" $(SIM_DIR)/$$t.log; then \
	    echo "$$t: pass"; else echo "$$t: FAIL"; fail=1; fi; \
	done; exit $$fail

# The gate-level runs start every register at random, the reset registers
# too, so this build starts the RTL the same way to catch checks that arm
# before the reset from the pin has reached every unit.
POWERUP_DIR   = build/sim_powerup
POWERUP_SEEDS = 1 2 3 4 5 6 7 8 9 10 11 12

.PHONY: sim-powerup
sim-powerup:
	mkdir -p $(POWERUP_DIR)
	verilator --binary --timing --assert --x-initial unique -j $(SIM_CORES) --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Itb --top-module flc_tb -Mdir $(POWERUP_DIR)/obj \
	  $(SIM_RTL) $(SIM_MODELS) tb/flc_tb_pkg.sv tb/flc_tb.sv
	@fail=0; for s in $(POWERUP_SEEDS); do \
	  $(POWERUP_DIR)/obj/Vflc_tb +test=workload +period_ns=0.909 \
	    +verilator+rand+reset+2 +verilator+seed+$$s > $(POWERUP_DIR)/seed_$$s.log 2>&1; \
	  if grep -qx "BENCH PASS" $(POWERUP_DIR)/seed_$$s.log && ! grep -q "BENCH FAIL" $(POWERUP_DIR)/seed_$$s.log; then \
	    echo "seed $$s: pass"; else echo "seed $$s: FAIL"; fail=1; fi; \
	done; exit $$fail

# R2 without its fix, in a copy of the RTL: the sweep keeps its timing but
# writes nothing. From random register and SRAM starts the workload must
# fail on the first write-back of an entry that no eviction wrote.
R2_DIR = build/r2_mutant

.PHONY: r2-mutant
r2-mutant:
	mkdir -p $(R2_DIR)/rtl
	cp rtl/*.sv $(R2_DIR)/rtl/
	sed -i "s/c_we      = 2'b11;/c_we      = 2'b00;/" $(R2_DIR)/rtl/flc_meta_pipe.sv
	! cmp -s rtl/flc_meta_pipe.sv $(R2_DIR)/rtl/flc_meta_pipe.sv
	verilator --binary --timing --x-initial unique -j $(SIM_CORES) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Itb --top-module flc_tb -Mdir $(R2_DIR)/obj \
	  $(addprefix $(R2_DIR)/,$(SIM_RTL)) $(SIM_MODELS) tb/flc_tb_pkg.sv tb/flc_tb.sv
	@$(R2_DIR)/obj/Vflc_tb +test=workload +period_ns=0.909 +verilator+rand+reset+2 +verilator+seed+1 \
	  > $(R2_DIR)/workload.log 2>&1; \
	if grep -q "^BENCH FAIL write-back of" $(R2_DIR)/workload.log; then \
	  grep -m1 "^BENCH FAIL" $(R2_DIR)/workload.log; echo "r2-mutant: fails without the sweep's writes"; \
	else echo "r2-mutant: FAIL, the workload did not stop on a write-back without the sweep's writes"; exit 1; fi

# Mutant 8 of the top's draw inverts the FP32 all-ones comparison of lane 9
# in the range unit, which the verification plan, section 7.1, argues
# reaches no register. The unit with that comparison inverted is proven
# equal to the RTL at its ports and registers (Yosys equiv_make,
# equiv_simple and equiv_induct). The same proof on lane 3, whose
# comparison is used, must fail, or the proof shows nothing.
MUTANT_DIR = build/mutant_proofs
RANGE_COMPARE = all_ones = (beat_data\[32\*(k%8)+23 +: 8\] == 8'hFF);
range_mutant = sed "s/$(RANGE_COMPARE)/all_ones = (k == $(1)) ? !(beat_data[32*(k%8)+23 +: 8] == 8'hFF) : (beat_data[32*(k%8)+23 +: 8] == 8'hFF);/"

.PHONY: mutant-proofs
mutant-proofs:
	mkdir -p $(MUTANT_DIR)
	$(call range_mutant,9) rtl/flc_range_unit.sv > $(MUTANT_DIR)/flc_range_unit.sv
	! cmp -s rtl/flc_range_unit.sv $(MUTANT_DIR)/flc_range_unit.sv
	yosys -q -l $(MUTANT_DIR)/lane9.log tests/equiv/range_unit.ys > /dev/null
	@grep -q "Equivalence successfully proven" $(MUTANT_DIR)/lane9.log && echo "mutant-proofs: lane 9 proven equal"
	$(call range_mutant,3) rtl/flc_range_unit.sv > $(MUTANT_DIR)/flc_range_unit.sv
	! cmp -s rtl/flc_range_unit.sv $(MUTANT_DIR)/flc_range_unit.sv
	@if yosys -q -l $(MUTANT_DIR)/lane3.log tests/equiv/range_unit.ys > /dev/null 2>&1; then \
	  echo "mutant-proofs: FAIL, the control on lane 3 was proven equal"; exit 1; fi
	@grep -q "unproven \$$equiv cells in 'equiv_status -assert'" $(MUTANT_DIR)/lane3.log \
	  && echo "mutant-proofs: the control on lane 3 is not equal, as it must be"

# The top's survivors 8 and 94 (verification plan, section 7) run in a
# copy of slices 1 and 6 beside the design's own, fed by the same inputs,
# through every run of the bench and of make sim. Each output of the copy
# must equal the design's on both clock edges in every cycle. The draw
# names the enable loop's read term without its SRAM, so 94 is run on
# SRAM 1 and 194 on SRAM 0. The controls 1008 (lane 3's comparison) and
# 1094 (read term of SRAM 1 stuck at 0) must show a difference.
TWIN_DIR      = build/mutant_twins
TWIN_MUTANTS  = 8 94 194
TWIN_CONTROLS = 1008 1094

.PHONY: mutant-twins
mutant-twins:
	rm -rf $(TWIN_DIR)
	$(PYTHON) scripts/mutant_twin.py --slices 1 6 --out $(TWIN_DIR)
	verilator $(SIM_FLAGS) -Mdir $(TWIN_DIR)/obj $$(cat $(TWIN_DIR)/files.txt) $(SIM_MODELS) \
	  tb/flc_tb_pkg.sv tb/flc_tb.sv > $(TWIN_DIR)/build.log 2>&1 || { tail -20 $(TWIN_DIR)/build.log; exit 1; }
	@fail=0; for m in $(TWIN_MUTANTS); do for t in $(SIM_TESTS); do \
	  log=$(TWIN_DIR)/$${m}_$$t.log; \
	  $(TWIN_DIR)/obj/Vflc_tb +test=$$t +period_ns=0.909 +twin_mutant=$$m > $$log 2>&1; \
	  if grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then echo "mutant $$m $$t: equal"; \
	  else echo "mutant $$m $$t: FAIL"; grep -m2 "BENCH FAIL" $$log; fail=1; fi; \
	done; done; \
	for m in $(TWIN_CONTROLS); do \
	  log=$(TWIN_DIR)/$${m}_workload.log; \
	  $(TWIN_DIR)/obj/Vflc_tb +test=workload +period_ns=0.909 +twin_mutant=$$m > $$log 2>&1; \
	  if grep -q "^BENCH FAIL twin:" $$log; then echo "control $$m: differs, as it must"; grep -m1 "^BENCH FAIL twin:" $$log; \
	  else echo "control $$m: FAIL, no difference at the slice's outputs"; fail=1; fi; \
	done; exit $$fail

# ---------------------------------------------------------------- own checks
.PHONY: scan-shift scan-shift-top fourstate
scan-shift:
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) \
	  --chains $(SCAN_CHAINS) --work build/scan_shift

SCAN_NETLIST ?= $(SLICE_RESULTS)/6_final.v
SCAN_CHAINS  ?= $(SLICE_RESULTS)/scan_chains.txt

# The top's chains run through all eight slices (about 35 minutes, 8 GB).
scan-shift-top:
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(TOP_RESULTS)/6_final.v \
	  --chains $(TOP_RESULTS)/scan_chains.txt --slice-netlist $(SLICE_RESULTS)/6_final.v \
	  --slice-chains $(SLICE_RESULTS)/scan_chains.txt --work build/scan_shift_top

fourstate:
	scripts/fourstate_sim.sh --slice $(SLICE_RESULTS)/6_final.v --top $(TOP_RESULTS)/6_final.v --work build/fourstate

# ---------------------------------------------------------------- IR feed points
# The top's sign-off feeds each supply at pads under the chip's bumps, not
# over its whole M9 straps. The points follow the top's grid, so they are
# written again only when pdn.tcl changes.
.PHONY: ir-sources
ir-sources:
	$(PYTHON) scripts/ir_sources.py --def $(TOP_RESULTS)/6_final.def \
	  --width 405.808 --height 763.616 --toml signoff/flc_top.toml

# ---------------------------------------------------------------- SRAM views
# The sign-off configurations read each SRAM's Liberty view without its
# power, so that static IR analysis counts it once, at the figure that the
# specification sets (macro_mw; scripts/sram_power_free_lib.py).
SRAM_LIB_DIR = build/sram_lib
SRAM_CELLS   = fakeram7_64x256 fakeram_256x64

.PHONY: sram-libs
sram-libs:
	python3 scripts/sram_power_free_lib.py --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  --out $(SRAM_LIB_DIR) $(SRAM_CELLS)

# ---------------------------------------------------------------- CI
# The sign-off bench items, the own simulation runs and the mutant checks
# run beside the slice flow (eight threads).
.PHONY: ci ci-bench ci-layout
ci:
	$(MAKE) sram-libs
	$(MAKE) -j5 ci-bench ci-layout mutant-proofs sim mutant-twins

ci-bench:
	signoff run signoff/flc_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench

ci-layout: slice-check
	signoff run signoff/flc_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb --out build/signoff/ci_early_slice
	$(MAKE) top-netlist
	signoff run signoff/flc_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/ci_early_top

# ---------------------------------------------------------------- sign-off
# Every level from the committed sources to GDS with the routed ECO stage,
# the sign-off command on each level and the own checks. Builds stop at
# the first failure. The checks all run, and any failure fails the target.
# The slice's sign-off run stands beside the top's flow, which needs only
# the slice's views. The top's sign-off run, the layout checks and the
# hand-off views then run side by side, as they were run by hand beside
# signoff_r9's top run within 48 GB, and flat timing follows, since it
# reads the sign-off run's parasitics.
.PHONY: signoff signoff-build signoff-checks own-checks own-checks-layout flat-timing

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run's figures.
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) sram-libs
	$(MAKE) slice-done
	$(MAKE) slice-views SLICE_VIEW_STAGE=6_final
	@mkdir -p build/signoff; status=0; built=1; \
	signoff run signoff/flc_slice.toml $(SIGNOFF_FLAGS) --out build/signoff/flc_slice > build/signoff/flc_slice.log 2>&1 & slice_run=$$!; \
	$(MAKE) top-done || built=0; \
	if [ $$built -eq 1 ]; then \
	  wait $$slice_run || status=1; \
	  $(MAKE) own-checks-layout > build/signoff/own_checks.log 2>&1 & checks_run=$$!; \
	  $(MAKE) views > build/signoff/views.log 2>&1 & views_run=$$!; \
	  signoff run signoff/flc_top.toml $(SIGNOFF_FLAGS) --out build/signoff/flc_top || status=1; \
	  $(MAKE) flat-timing || status=1; \
	  wait $$checks_run || status=1; \
	  wait $$views_run || { echo "signoff: make views failed (build/signoff/views.log)"; status=1; }; \
	  cat build/signoff/own_checks.log; \
	else \
	  wait $$slice_run; \
	  echo "signoff: the top did not build, so its sign-off run and the own checks were not run"; \
	  status=1; \
	fi; \
	tail -n 40 build/signoff/flc_slice.log; \
	exit $$status

signoff-build:
	$(MAKE) slice-done
	$(MAKE) slice-views SLICE_VIEW_STAGE=6_final
	$(MAKE) top-done

signoff-checks: sram-libs
	@status=0; \
	signoff run signoff/flc_slice.toml --out build/signoff/flc_slice || status=1; \
	signoff run signoff/flc_top.toml --out build/signoff/flc_top || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# The layout checks need no sign-off outputs, and flat timing reads them.
own-checks: own-checks-layout flat-timing

# The top's shift simulation, the longest of them, runs beside the rest.
own-checks-layout:
	@status=0; mkdir -p build; \
	$(MAKE) scan-shift-top > build/scan_shift_top.log 2>&1 & shift_run=$$!; \
	python3 scripts/check_floorplan.py --config flow/flc_slice/config.mk \
	  --odb $(SLICE_RESULTS)/6_final.odb || status=1; \
	python3 scripts/layout_shares.py --level flc_slice --utilization 52 \
	  --synth $(SLICE_RESULTS)/1_synth.odb --floorplan $(SLICE_RESULTS)/2_1_floorplan.odb \
	  --placed $(SLICE_RESULTS)/3_place.odb --final $(SLICE_RESULTS)/6_final.odb || status=1; \
	python3 scripts/layout_shares.py --level flc_top \
	  --floorplan $(TOP_RESULTS)/2_1_floorplan.odb --placed $(TOP_RESULTS)/3_place.odb \
	  --final $(TOP_RESULTS)/6_final.odb || status=1; \
	python3 scripts/prove_scan_func.py --netlist $(SLICE_RESULTS)/6_final.v \
	  --module flc_slice --scan-in scan_in || status=1; \
	python3 scripts/prove_scan_func.py --netlist $(TOP_RESULTS)/6_final.v \
	  --module flc_top || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) fourstate || status=1; \
	wait $$shift_run || status=1; \
	tail -n 24 build/scan_shift_top.log; \
	exit $$status

# Flat timing across both levels, on the netlists and parasitics that the
# sign-off runs wrote, with the insertion delay and skew of the whole tree.
flat-timing:
	python3 scripts/flat_timing.py --slice-out build/signoff/flc_slice --top-out build/signoff/flc_top \
	  --slow-libs "$$($(TOP_FLOW) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p' | tr ' ' '\n' | grep -v flc_slice | tr '\n' ' ')" \
	  --fast-libs "$$($(TOP_FLOW) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p' | tr ' ' '\n' | grep -v flc_slice | tr '\n' ' ')" \
	  --work build/flat_timing --threads $(FLOW_CORES)
