# ============================================================================
# pre_route.tcl : routing layers of the top for global route
# ============================================================================
# The global router gives its top routing layer no capacity over a block
# whose obstructions end one layer below, so with M7 as the top layer every
# run over a slice overflowed (runs/top_route_r1.rst). With M8 in the range
# at no capacity, M7 over the slices carries the H-tree and the bus as the
# plan draws them, and M8 takes no wire. Detailed routing keeps to M7.
set_routing_layers -signal M2-M8 -clock M2-M8
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0
