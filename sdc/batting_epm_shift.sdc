# ==============================================================================
# batting_epm_shift.sdc   Top level constraints, scan shift mode
# ==============================================================================

# Times in ps, loads in fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Every clock pin shifts at 100 MHz with the ring clock's uncertainty.
foreach lane {0 1 2 3} {
    create_clock -name LCLK$lane -period 10000 [get_ports lane${lane}_clk]
}
create_clock -name CCLK -period 10000 [get_ports core_clk]
create_clock -name RCLK -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 200 [all_clocks]
set_clock_uncertainty -hold  10  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode holds the SE pin of every scan flop at 1. The case analysis sits
# on those pins rather than on scan_en, because scan_en also drives the clock
# gates' test enables, and OpenSTA passes no clock edge through a gate whose
# test enable is constant. The gates stay timed as open gates this way.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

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

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The cell libraries' slew limit on every pin, lane and SRAM pins included,
# as in the functional mode.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# The tester drives every input from 1 ns to 4 ns after the edge and samples
# every output 4 ns before the next one.
foreach lane {0 1 2 3} {
    set lane_side [at_mean_arrival LCLK$lane]
    set_input_delay  {*}$lane_side -max 4000 [get_ports "lane${lane}_data* lane${lane}_scan_in*"]
    set_input_delay  {*}$lane_side -min 1000 [get_ports "lane${lane}_data* lane${lane}_scan_in*"]
    set_output_delay {*}$lane_side -max 4000 [get_ports lane${lane}_scan_out*]
    set_output_delay {*}$lane_side -min 0    [get_ports lane${lane}_scan_out*]
}

set core_side [at_mean_arrival CCLK]
set core_inputs  [get_ports {snapshot scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs [get_ports {alarm scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay  {*}$core_side -max 4000 $core_inputs
set_input_delay  {*}$core_side -min 1000 $core_inputs
set_output_delay {*}$core_side -max 4000 $core_outputs
set_output_delay {*}$core_side -min 0    $core_outputs

set ring_side [at_mean_arrival RCLK]
set ring_inputs  [get_ports {ring_in_data* ring_in_frame scan_in[6] scan_in[7]}]
set ring_outputs [get_ports {ring_out_data* ring_out_frame scan_out[6] scan_out[7]}]
set_input_delay  {*}$ring_side -max 4000 $ring_inputs
set_input_delay  {*}$ring_side -min 1000 $ring_inputs
set_output_delay {*}$ring_side -max 4000 $ring_outputs
set_output_delay {*}$ring_side -min 0    $ring_outputs

# scan_en comes from the tester like the other inputs and reaches the clock
# gates of the core and ring domains.
foreach side [list $core_side $ring_side] {
    set_input_delay {*}$side -max 4000 -add_delay [get_ports scan_en]
    set_input_delay {*}$side -min 1000 -add_delay [get_ports scan_en]
}

# Record bit 11 is the top bit of the spacing field, which stays below 32
# within a window, so the lane ties that output low and its timing view has
# no arc for it. The constant is stated here, so that the engines' flops on
# that bit are not left unconstrained.
foreach lane {0 1 2 3} {
    set_case_analysis 0 [get_pins "u_lane${lane}/evt_data\[11\]"]
}

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# ring_bridge holds request, push and result data behind synchronized
# toggles, and its flush levels pass through two flops. Each crossing is
# bounded on its data path alone, by the registers that capture it or that
# hold it, within one destination period and with no hold check, because
# the two clocks have no phase relation. The functional bounds stand in
# shift too, since the crossing logic is the same.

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

# Reset pins are free in shift and keep their functional bound.
foreach lane {0 1 2 3} {
    set_max_delay 903 -ignore_clock_latency -from [get_ports lane${lane}_rst_n]
    set_false_path -hold -from [get_ports lane${lane}_rst_n]
}
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
