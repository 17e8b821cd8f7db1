# ============================================================================
# flow.mk : ORFS stage targets for the slice and the top
# ============================================================================
# Included from the project Makefile, so every path counts from the root.

FLOW_HOME  ?= /opt/orfs/flow
FLOW_CORES ?= 8

# The flow's own makefile runs one stage at a time (-j1), also under make -j.
# The platform sets DONT_USE_CELLS itself, so only the command line wins.
# DFFHQx4 has no scan twin, and SDF and ICG cells stay usable.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
       NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

SLICE_FLOW = $(ORFS) DESIGN_CONFIG=flow/flc_slice/config.mk WORK_HOME=build/flc_slice
TOP_FLOW   = $(ORFS) DESIGN_CONFIG=flow/flc_top/config.mk WORK_HOME=build/flc_top

SLICE_RESULTS = build/flc_slice/results/asap7/flc_slice/base
TOP_RESULTS   = build/flc_top/results/asap7/flc_top/base

# ---------------------------------------------------------------- slice
.PHONY: slice-synth slice-floorplan slice-gp slice-place slice-cts slice-grt slice-route slice-final slice-eco-ties slice-check slice-timing

slice-synth:
	$(SLICE_FLOW) synth

slice-floorplan:
	$(SLICE_FLOW) floorplan

# global placement only, as CI runs it
slice-gp:
	$(SLICE_FLOW) 3_3_place_gp

slice-place:
	$(SLICE_FLOW) place

slice-cts:
	$(SLICE_FLOW) cts

slice-grt:
	$(SLICE_FLOW) grt

slice-route:
	$(SLICE_FLOW) route

# fill, final report and GDS
slice-final:
	$(SLICE_FLOW) finish

# Tie cells for undriven constant inputs on a routed database (a patch for
# databases built before channels.tcl kept its tie cells), then the fill,
# final report and GDS again.
slice-eco-ties:
	mv $(SLICE_RESULTS)/5_2_route.odb $(SLICE_RESULTS)/5_2_route_pre_eco.odb
	ECO_IN=$(SLICE_RESULTS)/5_2_route_pre_eco.odb ECO_OUT=$(SLICE_RESULTS)/5_2_route.odb \
	ECO_REFERENCE=$(SLICE_RESULTS)/2_1_floorplan.odb \
	ECO_REPORTS=build/flc_slice/reports/asap7/flc_slice/base \
	  openroad -exit -no_init -threads $(FLOW_CORES) flow/scripts/eco_ties.tcl \
	  > build/flc_slice/logs/asap7/flc_slice/base/5_2_eco_ties.log 2>&1
	$(SLICE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

slice-check: slice-gp
	python3 scripts/check_floorplan.py --config flow/flc_slice/config.mk \
	  --odb $(SLICE_RESULTS)/3_3_place_gp.odb

# placed setup timing at SS, worst path of each endpoint group
slice-timing:
	mkdir -p build/flc_slice
	TIMING_LIBS="$$($(SLICE_FLOW) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	TIMING_ODB=$(SLICE_RESULTS)/3_place.odb TIMING_SDC=$(SLICE_RESULTS)/3_place.sdc \
	TIMING_PATHS=40 PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -exit -no_init -threads $(FLOW_CORES) flow/scripts/report_timing.tcl \
	  | tee build/flc_slice/placed_timing.rpt

# ---------------------------------------------------------------- top
.PHONY: top-netlist top-synth top-floorplan top-place top-cts top-grt top-route top-final

# the synthesized netlist alone, which needs no slice views
top-netlist:
	$(TOP_FLOW) $(TOP_RESULTS)/1_2_yosys.v

# The netlist needs no slice views. The synth database and the later
# stages read the slice abstract (flc_slice.lef and its Liberty views).
top-synth:
	$(TOP_FLOW) $(TOP_RESULTS)/1_2_yosys.v

top-floorplan:
	$(TOP_FLOW) floorplan

top-place:
	$(TOP_FLOW) place

top-cts:
	$(TOP_FLOW) cts

top-grt:
	$(TOP_FLOW) grt

top-route:
	$(TOP_FLOW) route

top-final:
	$(TOP_FLOW) finish
