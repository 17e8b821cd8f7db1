# ============================================================================
# top_layer_rc.tcl : M8 and M9 resistance for the final report
# ============================================================================

# The platform gives M8 and M9 no resistance, and the grid's straps there
# stop the drop analysis (PSM-0021), so the extraction rules' figures are
# set here.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.7e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.7e-1
