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

# ---------------------------------------------------------------- routed ECO
# Timing repair on the routed database (5_2_route.odb) of variant
# *_ECO_FROM, routed again incrementally and written as the 5_2_route.odb
# of variant *_ECO_VARIANT, which the flow then fills, reports and streams.
# The input is kept as 5_2_route_pre_eco.odb beside it. Each level repairs
# to margins of its own, since the stage margins leave no setup room for
# the last hold misses (runs/slice_eco_r2.rst). At 3 ps of hold margin
# the slice's ECO session read +0.4 ps where sign-off read -0.4 ps on one
# chain input (signoff_r4), so the slice repairs hold to 6 ps.
SLICE_ECO_FROM         ?= base
SLICE_ECO_VARIANT      ?= eco
SLICE_ECO_SETUP_MARGIN ?= 3
SLICE_ECO_HOLD_MARGIN  ?= 6
# Removing a buffer on the routed slice stopped the round on GRT-0703 (a
# route that reaches no pin position), as rebuffering did on the top, so
# the slice's ECO keeps its buffers and repairs setup without removing any.
SLICE_ECO_SETUP_ARGS   ?= -skip_buffer_removal
# The chain inputs' early clock branch (post_cts.tcl) came in 48 ps before
# the mean clock arrival in signoff_r10, over the port register skew limit
# of 45.45 ps; the round delays it to stand this many ps before the mean
# (flow/scripts/early_branch.tcl).
SLICE_ECO_EARLY_BRANCH ?= 25

TOP_ECO_FROM           ?= base
TOP_ECO_VARIANT        ?= eco
# A round's slew repair judges the nets it changes on placement estimates,
# and their routed slews came out up to 1.4 times as high: a second round
# on signoff_r5's top left 59 pins over 0.32 ns at SS, a third with a 30%
# slew margin and a 35 ps setup margin left none at SS and 12 at FF
# (worst 0.3259 ns), took the missing endpoints from 99 to 40 and left one
# hold miss of 0.8 ps at FF at a 3 ps hold margin (runs/top_eco_rounds_r1.rst).
TOP_ECO_SETUP_MARGIN   ?= 20
TOP_ECO_HOLD_MARGIN    ?= 6
# On the routed top, rebuffering from the loaded global routes stopped on
# GRT-0703 (a route that reaches no pin position), so the top's ECO
# repairs setup by sizing, pin swaps and cloning.
TOP_ECO_SETUP_ARGS     ?= -skip_buffering -skip_buffer_removal
# slew margin of the top's ECO rounds, percent (the flow's own is 10)
TOP_ECO_SLEW_MARGIN    ?= 30
# Nets whose extracted slew is within this many percent of the limit
# after the round's repair_design get their loads split in two
# (flow/scripts/split_loads.tcl); net30310 of signoff_r7 read 0.3229 ns
# at FF after both rounds.
TOP_ECO_SPLIT_MARGIN   ?= 5
# Layers on which the ECO's detailed route keeps out of the spacing beside
# the H-tree's rule wires (flow/scripts/ndr_guard.tcl); signoff_r8's top
# had one M7 marker where round 1 routed a net 0.064 um from a feed's jog.
# Off: in top_agent_r3 the keep-outs of one rule wire stood within the
# spacing of the rule wires beside it in the split channel of tap 4, round
# 1's router ended with markers between keep-outs and htree_east_north_out
# and htree_feed_middle_out, and round 2, with or without keep-outs, then
# stopped on an open htree_tap_4_out (DRT-0206; runs/top_agent_r1.rst).
# They are set only by hand, as TOP_ECO_NDR_GUARD="M6 M7", until strips
# that come near another rule wire are left out.
TOP_ECO_NDR_GUARD      ?=
# hold cells on paths within the setup margin made as small as their hold
# margin allows, after each round's repair (flc_shrink_hold_cells)
TOP_ECO_SHRINK_HOLD    ?= 1
# The last round repairs nothing by itself. It makes the driver of every net
# whose extracted slew is within TOP_FIX_SLEW_UPSIZE percent of the limit
# twice as strong (slew_drivers.tcl), and routes again each signal net that
# the router left closer than the spacing table's 0.072 um to an H-tree
# rule wire on TOP_FIX_NDR_LAYERS, with keep-outs beside that wire alone
# (ndr_guard.tcl). signoff_r11's top failed sign-off on one port at
# 0.3233 ns and on one M6 wire 0.064 um from an H-tree wire after both
# rounds.
TOP_FIX_SLEW_UPSIZE    ?= 5
TOP_FIX_NDR_LAYERS     ?= M6 M7

# $(call eco_repair,flow,results folder,from variant,variant,setup margin,hold margin,tag)
# One round: extraction of the routed database, repair, incremental route.
# The round's input is kept as 5_2_route_pre_<tag>.odb and its log and
# reports are named after the tag.
define eco_repair
	mkdir -p $(2)/$(4)
	cp $(2)/$(3)/5_2_route.odb $(2)/$(4)/5_2_route_pre_$(7).odb
	if [ "$(3)" != "$(4)" ]; then cp $(2)/$(3)/5_1_grt.sdc $(wildcard $(2)/$(3)/5_1_grt_rules.txt) $(2)/$(4)/; fi
	ECO_IN=$(2)/$(4)/5_2_route_pre_$(7).odb ECO_SPEF=$(2)/$(4)/5_2_route_pre_$(7).spef \
	  $(1) FLOW_VARIANT=$(4) run RUN_SCRIPT=flow/scripts/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=5_2_route_$(7)_extract > /dev/null
	ECO_IN=$(2)/$(4)/5_2_route_pre_$(7).odb ECO_SPEF=$(2)/$(4)/5_2_route_pre_$(7).spef \
	  ECO_OUT=$(2)/$(4)/5_2_route.odb ECO_TAG=$(7) \
	  $(1) FLOW_VARIANT=$(4) SETUP_SLACK_MARGIN=$(5) HOLD_SLACK_MARGIN=$(6) \
	  run RUN_SCRIPT=flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_2_route_$(7) > /dev/null
endef

# fill, final report and GDS of an ECO variant
define eco_finish
	$(1) FLOW_VARIANT=$(2) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
endef

# $(call eco_route,flow,results folder,from variant,variant,setup margin,hold margin)
define eco_route
	$(call eco_repair,$(1),$(2),$(3),$(4),$(5),$(6),eco)
	$(call eco_finish,$(1),$(4))
endef

# Changed nets are timed on placement estimates inside a round, so a round
# ends better than its routed result reads. On the top of signoff_r5 the
# round ended at -2.1 ps and sign-off read -64.1 ps with 43 slew misses; a
# second round on the rerouted database read -64.09 ps before repair, as
# sign-off did, ended at -1.0 ps in its session and read -33.7 ps at
# sign-off (runs/top_eco_rounds_r1.rst). The top takes three rounds: on
# the top of signoff_r15, whose hold repair counts the inputs 15 ps early,
# round 2 ended at +20.3 ps in its session and sign-off read -5.3 ps at SS
# on one register-file path from the agent across the die. The
# slice takes three, each at its own setup margin: on the slice of
# signoff_r14 the first round ended at +3.1 ps in its session while
# sign-off read -11.8 ps at SS on the chain inputs (down_in_flit[57] into
# u_down), the second ended at +3.0 ps and sign-off read -2.8 ps
# (up_in_flit[24] into u_up, two endpoints), so the third repairs setup to
# 10 ps. At that margin rebuffering stopped the round on RSZ-0074 (a net's
# global route that reaches one of its three pins), so from round
# SLICE_ECO_SIZING_FROM on setup is repaired by sizing, pin swaps and
# cloning alone, as at the top (runs/signoff_r14.rst).
SLICE_ECO_ROUNDS              ?= 3
SLICE_ECO_ROUND_SETUP_MARGINS ?= 3 3 10
SLICE_ECO_SIZING_FROM         ?= 3
TOP_ECO_ROUNDS                ?= 3

# ---------------------------------------------------------------- slice
.PHONY: slice-synth slice-floorplan slice-gp slice-place slice-cts slice-grt slice-route slice-final slice-eco slice-eco-round slice-eco-finish slice-eco-swap slice-done slice-eco-ties slice-check slice-timing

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

# timing repair on the routed slice, see eco_route above
slice-eco: export FLC_SETUP_REPAIR_ARGS = $(SLICE_ECO_SETUP_ARGS)
slice-eco: export ECO_EARLY_BRANCH = $(SLICE_ECO_EARLY_BRANCH)
slice-eco:
	$(call eco_route,$(SLICE_FLOW),build/flc_slice/results/asap7/flc_slice,$(SLICE_ECO_FROM),$(SLICE_ECO_VARIANT),$(SLICE_ECO_SETUP_MARGIN),$(SLICE_ECO_HOLD_MARGIN))

# one round on the routed base database, and the finish after the rounds
SLICE_ECO_TAG ?= eco
slice-eco-round: export FLC_SETUP_REPAIR_ARGS = $(SLICE_ECO_SETUP_ARGS)
slice-eco-round: export ECO_EARLY_BRANCH = $(SLICE_ECO_EARLY_BRANCH)
slice-eco-round:
	$(call eco_repair,$(SLICE_FLOW),build/flc_slice/results/asap7/flc_slice,base,base,$(SLICE_ECO_SETUP_MARGIN),$(SLICE_ECO_HOLD_MARGIN),$(SLICE_ECO_TAG))

slice-eco-finish:
	$(call eco_finish,$(SLICE_FLOW),base)

# Threshold-voltage swaps on the routed slice after the rounds, each an
# instance=master pair of the same outline (flow/scripts/eco_swap.tcl).
# In signoff_r14 the clock gate _6790__split33 (ICGx4, three of the egress
# output registers) drove a clock slew of 60.143 ps at TT into
# u_compress.u_egress.evict_out_data[194], over the 60 ps limit, after the
# rounds; its SLVT twin has the same outline and pins (runs/signoff_r14.rst).
# The names are those of that build, and a rebuild that names its cells
# otherwise stops the stage.
SLICE_ECO_SWAPS ?= _6790__split33=ICGx4_ASAP7_75t_SL

slice-eco-swap:
	cp $(SLICE_RESULTS)/5_2_route.odb $(SLICE_RESULTS)/5_2_route_pre_swap.odb
	ECO_IN=$(SLICE_RESULTS)/5_2_route_pre_swap.odb ECO_OUT=$(SLICE_RESULTS)/5_2_route.odb \
	ECO_SWAPS='$(SLICE_ECO_SWAPS)' \
	  openroad -exit -no_init flow/scripts/eco_swap.tcl \
	  > build/flc_slice/logs/asap7/flc_slice/base/5_2_route_swap.log 2>&1

# Routed, repaired by the ECO stage once per global route, and finished.
# The stamp is newer than the global route database once the stage has run.
slice-done:
	$(SLICE_FLOW) route
	@if [ -f $(SLICE_RESULTS)/eco.done ] && [ $(SLICE_RESULTS)/eco.done -nt $(SLICE_RESULTS)/5_1_grt.odb ]; then \
	  echo "slice-done: the ECO stage has run on this route"; \
	else \
	  for round in $$(seq 1 $(SLICE_ECO_ROUNDS)); do \
	    margin=$$(echo $(SLICE_ECO_ROUND_SETUP_MARGINS) | cut -d' ' -f$$round); \
	    [ -n "$$margin" ] || { echo "slice-done: no setup margin for round $$round"; exit 1; }; \
	    args="$(SLICE_ECO_SETUP_ARGS)"; \
	    [ $$round -lt $(SLICE_ECO_SIZING_FROM) ] || args="$$args -skip_buffering"; \
	    $(MAKE) slice-eco-round SLICE_ECO_SETUP_MARGIN=$$margin SLICE_ECO_SETUP_ARGS="$$args" \
	      SLICE_ECO_TAG=$$([ $$round -eq 1 ] && echo eco || echo eco_r$$round) || exit 1; \
	  done; \
	  [ -z "$(strip $(SLICE_ECO_SWAPS))" ] || $(MAKE) slice-eco-swap || exit 1; \
	  $(MAKE) slice-eco-finish && touch $(SLICE_RESULTS)/eco.done; \
	fi
	$(SLICE_FLOW) finish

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
.PHONY: top-netlist top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-eco-round top-eco-fix top-eco-clean top-eco-finish top-done top-final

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

# timing repair on the routed top, see eco_route above
top-eco: export FLC_SETUP_REPAIR_ARGS = $(TOP_ECO_SETUP_ARGS)
top-eco: export ECO_SLEW_MARGIN = $(TOP_ECO_SLEW_MARGIN)
top-eco: export ECO_SPLIT_MARGIN = $(TOP_ECO_SPLIT_MARGIN)
top-eco: export ECO_NDR_GUARD = $(TOP_ECO_NDR_GUARD)
top-eco: export ECO_SHRINK_HOLD = $(TOP_ECO_SHRINK_HOLD)
top-eco:
	$(call eco_route,$(TOP_FLOW),build/flc_top/results/asap7/flc_top,$(TOP_ECO_FROM),$(TOP_ECO_VARIANT),$(TOP_ECO_SETUP_MARGIN),$(TOP_ECO_HOLD_MARGIN))

TOP_ECO_TAG ?= eco
top-eco-round: export FLC_SETUP_REPAIR_ARGS = $(TOP_ECO_SETUP_ARGS)
top-eco-round: export ECO_SLEW_MARGIN = $(TOP_ECO_SLEW_MARGIN)
top-eco-round: export ECO_SPLIT_MARGIN = $(TOP_ECO_SPLIT_MARGIN)
top-eco-round: export ECO_NDR_GUARD = $(TOP_ECO_NDR_GUARD)
top-eco-round: export ECO_SHRINK_HOLD = $(TOP_ECO_SHRINK_HOLD)
top-eco-round:
	$(call eco_repair,$(TOP_FLOW),build/flc_top/results/asap7/flc_top,base,base,$(TOP_ECO_SETUP_MARGIN),$(TOP_ECO_HOLD_MARGIN),$(TOP_ECO_TAG))

top-eco-fix: export ECO_REPAIR = 0
top-eco-fix: export ECO_SLEW_UPSIZE = $(TOP_FIX_SLEW_UPSIZE)
top-eco-fix: export ECO_NDR_CONFLICTS = $(TOP_FIX_NDR_LAYERS)
top-eco-fix:
	$(call eco_repair,$(TOP_FLOW),build/flc_top/results/asap7/flc_top,base,base,$(TOP_ECO_SETUP_MARGIN),$(TOP_ECO_HOLD_MARGIN),fix)

# Each round ends with the router's report of the markers it left, and
# top-done prints how many the fix round's report lists. A clean-up round
# repairs nothing and routes again each signal net that a report marks,
# with M7 kept out of a 0.4 um strip inside each slice's east and west
# edges (ECO_BLOCK_EDGE_GUARD in eco_route.tcl). It is run by hand, as
# make top-eco-clean TOP_ECO_TAG=clean1 TOP_CLEAN_REPORT=<report>, followed
# by make top-eco-finish. top-done ran up to two of them, from
# 3263819 to 42f941f, for the short of net23164 at u_slice3 in the top of
# runs/top_route_short.rst; the top of signoff_r15 ends its fix round with
# no marker, so the build no longer runs them.
TOP_CLEAN_EDGE_GUARD ?= M7 0.4
TOP_REPORTS           = build/flc_top/reports/asap7/flc_top/base
TOP_CLEAN_REPORT     ?=

top-eco-clean: export ECO_REPAIR = 0
top-eco-clean: export ECO_DRC_REPORT = $(TOP_CLEAN_REPORT)
top-eco-clean: export ECO_BLOCK_EDGE_GUARD = $(TOP_CLEAN_EDGE_GUARD)
top-eco-clean:
	$(call eco_repair,$(TOP_FLOW),build/flc_top/results/asap7/flc_top,base,base,$(TOP_ECO_SETUP_MARGIN),$(TOP_ECO_HOLD_MARGIN),$(TOP_ECO_TAG))

top-eco-finish:
	$(call eco_finish,$(TOP_FLOW),base)

top-final:
	$(TOP_FLOW) finish

# as slice-done, with the fix round after the repair rounds
top-done:
	$(TOP_FLOW) route
	@if [ -f $(TOP_RESULTS)/eco.done ] && [ $(TOP_RESULTS)/eco.done -nt $(TOP_RESULTS)/5_1_grt.odb ]; then \
	  echo "top-done: the ECO stage has run on this route"; \
	else \
	  for round in $$(seq 1 $(TOP_ECO_ROUNDS)); do \
	    $(MAKE) top-eco-round TOP_ECO_TAG=$$([ $$round -eq 1 ] && echo eco || echo eco_r$$round) || exit 1; \
	  done; \
	  $(MAKE) top-eco-fix || exit 1; \
	  report=$(TOP_REPORTS)/5_2_route_fix_drc.rpt; \
	  [ -f $$report ] || { echo "top-done: router report $$report is missing"; exit 1; }; \
	  markers=$$(grep -c "violation type:" $$report); \
	  [ $$markers -eq 0 ] || echo "top-done: $$markers router markers left in $$report"; \
	  $(MAKE) top-eco-finish && touch $(TOP_RESULTS)/eco.done; \
	fi
	$(TOP_FLOW) finish
