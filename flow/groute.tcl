# ==============================================================================
# groute.tcl   Global routing and repair on routed parasitics
# ==============================================================================

set ::clock_tree_built 1
source flow/common.tcl
source flow/report.tcl
load_stage 7_1_cts
set_dont_use_cells

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment
set_macro_extension 2
global_route -congestion_iterations 50 -congestion_report_file $build_dir/7_2_grt_congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 7_2_grt_before_repair

global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 80
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 40 -max_utilization 80
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/7_2_grt_congestion_repair.rpt

# ASAP7 has no antenna rules, so this check is expected to find nothing.
check_antennas -report_file $build_dir/7_2_grt_antenna.rpt
global_connect

estimate_parasitics -global_routing
report_stage 7_2_grt
save_stage 7_2_grt
