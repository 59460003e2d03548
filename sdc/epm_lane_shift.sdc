# ==============================================================================
# epm_lane_shift.sdc   Lane partition constraints, scan shift mode
# ==============================================================================

# Times in ps, loads in fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Every clock pin shifts at 100 MHz with the ring clock's uncertainty.
create_clock -name LCLK -period 10000 [get_ports lane_clk]
create_clock -name CCLK -period 10000 [get_ports core_clk]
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

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# The tester drives every input from 1 ns to 4 ns after the edge and samples
# every output 4 ns before the next one.
set lane_side [at_mean_arrival LCLK]
set lane_inputs [get_ports {lane_data* lane_scan_in*}]
set_input_delay  {*}$lane_side -max 4000 $lane_inputs
set_input_delay  {*}$lane_side -min 1000 $lane_inputs
set_output_delay {*}$lane_side -max 4000 [get_ports lane_scan_out*]
set_output_delay {*}$lane_side -min 0    [get_ports lane_scan_out*]

set core_side [at_mean_arrival CCLK]
set core_inputs [get_ports {evt_credit cfg_* stat_req stat_addr* core_scan_in}]
set core_outputs [get_ports {evt_valid evt_data* stat_valid stat_abort stat_data* core_scan_out}]
set_input_delay  {*}$core_side -max 4000 $core_inputs
set_input_delay  {*}$core_side -min 1000 $core_inputs
set_output_delay {*}$core_side -max 4000 $core_outputs
set_output_delay {*}$core_side -min 0    $core_outputs

# scan_en comes from the tester like the other inputs and reaches the clock
# gates of both domains, so it is given against both clocks.
foreach side [list $lane_side $core_side] {
    set_input_delay {*}$side -max 4000 -add_delay [get_ports scan_en]
    set_input_delay {*}$side -min 1000 -add_delay [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Every crossing is a synchronizer, a Gray pointer or data held behind a
# synchronized toggle or pointer. Each is bounded from the launching clock to
# the registers that capture it, by name, on its data path alone and with no
# hold check, because the two clocks have no phase relation. The functional
# bounds stand in shift too, since the crossing logic is the same.

# Toggles, flush handshakes and the lane's reset state into 2-flop
# synchronizers on the lane side and on the core side
set lane_side_syncs [get_cells {
    u_ctrl.u_cfg_toggle_sync.stage1*
    u_ctrl.u_stat_toggle_sync.stage1*
    u_ctrl.u_flush.u_request_to_b.stage1*
    u_ctrl.u_flush.u_acknowledge_to_b.stage1*
    u_fifo.u_flush.u_request_to_a.stage1*
    u_fifo.u_flush.u_acknowledge_to_a.stage1*
}]
set core_side_syncs [get_cells {
    u_ctrl.u_cfg_ack_sync.stage1*
    u_ctrl.u_configured_sync.stage1*
    u_ctrl.u_stat_ack_sync.stage1*
    u_ctrl.u_lane_reset_sync.stage1*
    u_ctrl.u_flush.u_request_to_a.stage1*
    u_ctrl.u_flush.u_acknowledge_to_a.stage1*
    u_fifo.u_flush.u_request_to_b.stage1*
    u_fifo.u_flush.u_acknowledge_to_b.stage1*
}]
set_max_delay 903 -ignore_clock_latency -from [get_clocks CCLK] -to $lane_side_syncs
set_false_path -hold -from [get_clocks CCLK] -to $lane_side_syncs
set_max_delay 1000 -ignore_clock_latency -from [get_clocks LCLK] -to $core_side_syncs
set_false_path -hold -from [get_clocks LCLK] -to $core_side_syncs

# Gray pointers are held to 900 ps, below the 903.3 ps in which the write
# pointer can step again, so at most one bit is ever in flight.
set write_pointer_sync [get_cells {u_fifo.u_wr_pointer_sync.stage1*}]
set read_pointer_sync  [get_cells {u_fifo.u_rd_pointer_sync.stage1*}]
set_max_delay 900 -ignore_clock_latency -from [get_clocks LCLK] -to $write_pointer_sync
set_false_path -hold -from [get_clocks LCLK] -to $write_pointer_sync
set_max_delay 900 -ignore_clock_latency -from [get_clocks CCLK] -to $read_pointer_sync
set_false_path -hold -from [get_clocks CCLK] -to $read_pointer_sync

# Held data: the active set and the status address into the lane clock, the
# status word and the FIFO words into the core clock. Each is read only after
# the toggle or pointer that qualifies it has passed its synchronizer.
set lane_side_held [get_cells {act_enable* act_gap* act_levels* u_ctrl.stat_result*}]
set core_side_held [get_cells {stat_data* evt_data*}]
set_max_delay 903 -ignore_clock_latency -from [get_clocks CCLK] -to $lane_side_held
set_false_path -hold -from [get_clocks CCLK] -to $lane_side_held
set_max_delay 1000 -ignore_clock_latency -from [get_clocks LCLK] -to $core_side_held
set_false_path -hold -from [get_clocks LCLK] -to $core_side_held

# Reset pins are free in shift and keep their functional bound.
set_max_delay 903 -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
