# ==============================================================================
# batting_epm.sdc   Top level constraints, functional mode
# ==============================================================================

# Times in ps, loads in fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

foreach lane {0 1 2 3} {
    create_clock -name LCLK$lane -period 903.34 [get_ports lane${lane}_clk]
    set_clock_uncertainty -setup 25 [get_clocks LCLK$lane]
    set_clock_uncertainty -hold  8  [get_clocks LCLK$lane]
}

create_clock -name CCLK -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks CCLK]
set_clock_uncertainty -hold  8  [get_clocks CCLK]

create_clock -name RCLK -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 200 [get_clocks RCLK]
set_clock_uncertainty -hold  10  [get_clocks RCLK]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

# The top's own timing views are written without a driving cell, so that
# the chip's buffers are not counted twice.
if {![info exists ::abstract_view] || !$::abstract_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# The cell libraries' slew limit on every pin of the design, so that repair
# and sign-off also hold the lane and SRAM input pins to it, whose views set
# no limit: 25 lane input pins read up to 472 ps at SS in run 23.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Lane interfaces, LCLK0 to LCLK3
# ------------------------------------------------------------------------------

# The DSP launches from the LCLKn edge at the pin, so the data delays stay plain.
foreach lane {0 1 2 3} {
    set_input_delay -clock LCLK$lane -max 450 [get_ports lane${lane}_data*]
    set_input_delay -clock LCLK$lane -min 250 [get_ports lane${lane}_data*]

    set lane_side [at_mean_arrival LCLK$lane]
    set_input_delay  {*}$lane_side -max 450 [get_ports lane${lane}_scan_in*]
    set_input_delay  {*}$lane_side -min 250 [get_ports lane${lane}_scan_in*]
    set_output_delay {*}$lane_side -max 400 [get_ports lane${lane}_scan_out*]
    set_output_delay {*}$lane_side -min 0   [get_ports lane${lane}_scan_out*]
}

# Record bit 11 is the top bit of the spacing field, which stays below 32
# within a window, so the lane ties that output low and its timing view has
# no arc for it. The constant is stated here, so that the engines' flops on
# that bit are not left unconstrained.
foreach lane {0 1 2 3} {
    set_case_analysis 0 [get_pins "u_lane${lane}/evt_data\[11\]"]
}

# ------------------------------------------------------------------------------
# Core interface, CCLK
# ------------------------------------------------------------------------------

set core_side [at_mean_arrival CCLK]
set_input_delay  {*}$core_side -max 450 [get_ports snapshot]
set_input_delay  {*}$core_side -min 0   [get_ports snapshot]
set_output_delay {*}$core_side -max 500 [get_ports alarm]
set_output_delay {*}$core_side -min 0   [get_ports alarm]

# Chains 0 to 5 shift on CCLK. In this mode only their capture paths are live.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay  {*}$core_side -max 400 $core_scan_in
set_input_delay  {*}$core_side -min 20  $core_scan_in
set_output_delay {*}$core_side -max 400 $core_scan_out
set_output_delay {*}$core_side -min 0   $core_scan_out

# ------------------------------------------------------------------------------
# Ring interface, RCLK
# ------------------------------------------------------------------------------

set ring_side [at_mean_arrival RCLK]
set_input_delay  {*}$ring_side -max 4500 [get_ports {ring_in_data* ring_in_frame}]
set_input_delay  {*}$ring_side -min 0    [get_ports {ring_in_data* ring_in_frame}]
set_output_delay {*}$ring_side -max 4500 [get_ports {ring_out_data* ring_out_frame}]
set_output_delay {*}$ring_side -min 0    [get_ports {ring_out_data* ring_out_frame}]

# Chains 6 and 7 shift on RCLK.
set ring_scan_in  [get_ports {scan_in[6] scan_in[7]}]
set ring_scan_out [get_ports {scan_out[6] scan_out[7]}]
set_input_delay  {*}$ring_side -max 4000 $ring_scan_in
set_input_delay  {*}$ring_side -min 20   $ring_scan_in
set_output_delay {*}$ring_side -max 4000 $ring_scan_out
set_output_delay {*}$ring_side -min 0    $ring_scan_out

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# ring_bridge holds request, push and result data behind synchronized
# toggles, and its flush levels pass through two flops. Each crossing is
# bounded on its data path alone, by the registers that capture it or that
# hold it, within one destination period and with no hold check, because
# the two clocks have no phase relation.

# Toggles and flush handshakes into 2-flop synchronizers
set core_side_syncs [get_cells {
    u_bridge.u_request_sync.stage1*
    u_bridge.u_push_sync.stage1*
    u_bridge.u_flush.u_request_to_b.stage1*
    u_bridge.u_flush.u_acknowledge_to_b.stage1*
}]
set ring_side_syncs [get_cells {
    u_bridge.u_answer_sync.stage1*
    u_bridge.u_push_ack_sync.stage1*
    u_bridge.u_flush.u_request_to_a.stage1*
    u_bridge.u_flush.u_acknowledge_to_a.stage1*
}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks RCLK] -to $core_side_syncs
set_false_path -hold -from [get_clocks RCLK] -to $core_side_syncs
set_max_delay 10000 -ignore_clock_latency -from [get_clocks CCLK] -to $ring_side_syncs
set_false_path -hold -from [get_clocks CCLK] -to $ring_side_syncs

# Held data, read on the far side only after its toggle has passed the
# synchronizer: requests and pushes into the core clock, results back
# Synthesis names the request word's fields after the wires that split it
# (index, lane, operation).
set ring_side_held [get_cells {
    u_bridge.request_word* u_bridge.index* u_bridge.lane* u_bridge.operation*
    u_bridge.request_wdata* u_bridge.push_target* u_bridge.push_set*
}]
set core_side_held [get_cells {u_bridge.result_data* u_bridge.result_abort*}]
set_max_delay 1000 -ignore_clock_latency -from $ring_side_held -to [get_clocks CCLK]
set_false_path -hold -from $ring_side_held -to [get_clocks CCLK]
set_max_delay 10000 -ignore_clock_latency -from $core_side_held -to [get_clocks RCLK]
set_false_path -hold -from $core_side_held -to [get_clocks RCLK]

# Reset pins reach only their reset_sync, within one period of their own clock.
foreach lane {0 1 2 3} {
    set_max_delay 903 -ignore_clock_latency -from [get_ports lane${lane}_rst_n]
    set_false_path -hold -from [get_ports lane${lane}_rst_n]
}
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
