# ============================================================================
# post_resize.tcl : top cells off the slices, then supplies
# ============================================================================
source flow/flc_top/evacuate.tcl
evacuate_slices
source flow/scripts/connect_supplies.tcl
