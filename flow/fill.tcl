# ==============================================================================
# fill.tcl   Filler cells in every row
# ==============================================================================

set ::clock_tree_built 1
source flow/common.tcl
source flow/fillers.tcl
load_stage 8_1_route

# Plain fillers only: decap cells placed after routing can break the spacing
# to wires that are already drawn.
filler_placement [filler_masters]
global_connect
check_placement -verbose
save_stage 8_2_fill
