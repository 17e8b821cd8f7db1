# ============================================================================
# config.mk : ORFS settings for the flc_top level
# ============================================================================
# Paths count from the project root, where make runs. The slices enter as
# the abstract and Liberty views that make slice-views writes.

export DESIGN_NAME     = flc_top
export DESIGN_NICKNAME = flc_top
export PLATFORM        = asap7

SLICE_VIEWS = build/flc_slice/views

# ---------------------------------------------------------------- inputs
export VERILOG_FILES      = $(sort $(wildcard rtl/*.sv))
export SDC_FILE           = flow/sdc/flc_top.sdc
export SYNTH_BLACKBOXES   = flc_slice
# The SRAM views are listed too, so that their wrappers, which only the
# slice instantiates, still elaborate while the slice is a black box.
export ADDITIONAL_LEFS    = $(wildcard $(SLICE_VIEWS)/flc_slice.lef)
export ADDITIONAL_LIBS    = $(LIB_DIR)/fakeram7_64x256.lib \
                            $(LIB_DIR)/fakeram_256x64.lib \
                            $(wildcard $(SLICE_VIEWS)/flc_slice_slow.lib)

# The slice's layout joins the top's GDS at the merge. The path is not a
# wildcard, so a missing slice layout stops the merge instead of leaving
# eight empty slices in the stream.
export ADDITIONAL_GDS     = build/flc_slice/results/asap7/flc_slice/base/6_final.gds

# ---------------------------------------------------------------- corners
export CORNER             = WC
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(LIB_DIR)/fakeram7_64x256.lib \
                            $(LIB_DIR)/fakeram_256x64.lib \
                            $(wildcard $(SLICE_VIEWS)/flc_slice_fast.lib)
export ASAP7_USE_VT       = LVT RVT SLVT

# ---------------------------------------------------------------- synthesis
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_SCRIPT            = flow/scripts/synth.tcl
# Flat, because the hierarchy pass needs a size for the black-box slices.
export SYNTH_HIERARCHICAL      = 0
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ABC_SCRIPT              = flow/scripts/abc_speed.script
export ABC_CLOCK_PERIOD_IN_PS  = 909
export ADDER_MAP_FILE          =
export CLOCKGATE_MIN_FLOPS     = 4

# ---------------------------------------------------------------- floorplan
# (2 P + 52) x (4 P + 56) um for the slice side P of 176.904 um: strips
# of 8 um west and east and 16 um north and south, two columns of slices
# around a 36 um spine, 8 um channels between rows.
export DIE_AREA            = 0 0 405.808 763.616
export CORE_AREA           = 1.08 1.08 404.728 762.536
export POST_FLOORPLAN_TCL  = flow/scripts/scan_swap.tcl
# The netlist carries no synthesis buffers, and timing before placement
# buffering means little, so the floorplan step only removes buffers.
export REMOVE_ABC_BUFFERS  = 1
export MACRO_PLACEMENT_TCL = flow/flc_top/macros.tcl
# The L2 pins take the height of the slice pins they face, so they are
# placed once the slices stand, not with the floorplan.
export POST_MACRO_PLACE_TCL = flow/flc_top/pins.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export PDN_TCL             = flow/flc_top/pdn.tcl
export POST_PDN_TCL        = flow/flc_top/slice_m8.tcl

# ---------------------------------------------------------------- placement
# The stage reports take longer than the resizer here, and placed timing
# is read with make top-timing instead.
export SKIP_REPORT_METRICS    = 1
# Slews are repaired 10% under the limit, since the extracted wires of the
# long spine nets came out slower than their estimates (203 pins over
# 0.32 ns at SS in signoff_r3).
export SLEW_MARGIN            = 10
export PLACE_DENSITY_LB_ADDON = 0.20
# Scan chains are stitched by location once the flops are placed.
export POST_GLOBAL_PLACE_TCL  = flow/scripts/top_scan_stitch.tcl
export POST_RESIZE_TCL        = flow/flc_top/post_resize.tcl
# Repair buffers moved off a slice may still stand far from a free site.
export DETAIL_PLACEMENT_ARGS  = -max_displacement {2000 500}
export POST_DETAIL_PLACE_TCL  = flow/scripts/connect_supplies.tcl
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# ---------------------------------------------------------------- clock tree
# The H-tree hook places the clk_l2 trunk to the slice taps, builds the
# top's register subtree, and names the clk_reg nets that the stage's own
# tree builder may touch. Timing is repaired in the POST hook once the port
# delays follow the built trees.
export PRE_CTS_TCL            = flow/scripts/htree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/scripts/top_post_cts.tcl
export FLC_SDC_FILE           = $(SDC_FILE)

# ---------------------------------------------------------------- routing
# The slices take M1 to M6, so over them the top routes on M7 alone, and
# only the H-tree's tap runs go there. The H-tree nets keep their triple
# width and double spacing, and the trees below them are built without
# rules. The router's overflow passes bring the eight tap nets back with M6
# jogs over the slices, so their guides are replaced after the main route
# (tap_access.tcl). The route still ends with overflow in the spine
# (runs/top_grt_r9.rst), so it goes on with it.
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = flow/flc_top/pre_route.tcl
# The repair after global route puts long-wire buffers on routes over the
# slices, where the legalizer finds no site for them (DPL-0036 on 9), so
# timing is repaired after the tree only.
export SKIP_INCREMENTAL_REPAIR = 1
# The kit has no antenna rules, and the antenna repair's own reroute after
# a route with overflow left no routes for the parasitics (EST-0005).
export SKIP_ANTENNA_REPAIR    = 1
export PRE_DETAIL_ROUTE_TCL  = flow/flc_top/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = flow/flc_top/post_detail_route.tcl

# ---------------------------------------------------------------- final report
export PRE_FINAL_REPORT_TCL = flow/scripts/top_layer_rc.tcl

# ---------------------------------------------------------------- repair
# The tree stage's setup read 40 to 60 ps better than the same database at
# global route (+0.11 against -44.41 ps in top_clock_rc_r1), and the routed
# ECO rounds repair by sizing only, so the tree stage's repair, which may
# still buffer, works to a 40 ps margin: -14.13 ps at global route
# (runs/top_clock_rc_r1.rst).
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN  = 15
export SCAN_HOLD_MARGIN   = 5
