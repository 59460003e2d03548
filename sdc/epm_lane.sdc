# ==============================================================================
# epm_lane.sdc   Lane partition constraints, functional mode
# ==============================================================================

# Times in ps, loads in fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name LCLK -period 903.34 [get_ports lane_clk]
set_clock_uncertainty -setup 25 [get_clocks LCLK]
set_clock_uncertainty -hold  8  [get_clocks LCLK]

create_clock -name CCLK -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks CCLK]
set_clock_uncertainty -hold  8  [get_clocks CCLK]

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

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

# The lane's views are written without a driving cell, so that the top's own
# buffers are not counted twice.
if {![info exists ::abstract_view] || !$::abstract_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Lane interface, LCLK
# ------------------------------------------------------------------------------

# The DSP launches from the LCLK edge at the pin, so these stay plain.
set_input_delay -clock LCLK -max 450 [get_ports lane_data*]
set_input_delay -clock LCLK -min 250 [get_ports lane_data*]

set lane_side [at_mean_arrival LCLK]
set_input_delay  {*}$lane_side -max 450 [get_ports lane_scan_in*]
set_input_delay  {*}$lane_side -min 250 [get_ports lane_scan_in*]
set_output_delay {*}$lane_side -max 400 [get_ports lane_scan_out*]
set_output_delay {*}$lane_side -min 0   [get_ports lane_scan_out*]

# ------------------------------------------------------------------------------
# Core interface, CCLK
# ------------------------------------------------------------------------------

# Every evt_, cfg_ and stat_ signal is registered at both ends on CCLK. Of the
# 970 ps left after uncertainty, the top gets 400 ps on each side (clock to Q,
# about 60 um of buffered route from its table engine and its setup), and the
# lane keeps 570 ps between its north pins and its own registers.
set core_side [at_mean_arrival CCLK]
set core_inputs [get_ports {evt_credit cfg_* stat_req stat_addr* core_scan_in}]
set core_outputs [get_ports {evt_valid evt_data* stat_valid stat_abort stat_data* core_scan_out}]
set_input_delay  {*}$core_side -max 400 $core_inputs
set_input_delay  {*}$core_side -min 20  $core_inputs
set_output_delay {*}$core_side -max 400 $core_outputs
set_output_delay {*}$core_side -min 0   $core_outputs

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Every crossing is a synchronizer, a Gray pointer or data held behind a
# synchronized toggle or pointer. Each is bounded from the launching clock to
# the registers that capture it, by name, on its data path alone and with no
# hold check, because the two clocks have no phase relation. The bound is one
# destination period unless stated.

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

# Reset pins reach only their reset_sync, within one period of their own clock.
set_max_delay 903 -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
