# ==============================================================================
# route.tcl   Detailed routing
# ==============================================================================

set ::clock_tree_built 1
source flow/common.tcl
load_stage 7_2_grt
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

detailed_route \
    -output_drc $build_dir/8_1_route_drc.rpt \
    -save_guide_updates \
    -verbose 1

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

check_antennas -report_file $build_dir/8_1_route_antenna.rpt
set violations [drt::detailed_route_num_drvs]
puts "Router violations: $violations"
save_stage 8_1_route
