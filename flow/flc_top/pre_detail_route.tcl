# ============================================================================
# pre_detail_route.tcl : routing layers of the top for detailed route
# ============================================================================
# The global router took M8 into its range at no capacity (pre_route.tcl),
# so its guides end on M7, and the detailed router is held to M7 too.
set_routing_layers -signal M2-M7 -clock M2-M7
