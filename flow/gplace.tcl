# ==============================================================================
# gplace.tcl   Global placement and scan stitching
# ==============================================================================

source flow/common.tcl
load_stage 4_pdn
set_dont_use_cells

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source flow/stitch.tcl
global_connect
estimate_parasitics -placement
report_design_area
save_stage 5_gplace
