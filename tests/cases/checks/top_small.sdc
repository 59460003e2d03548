# ==============================================================================
# top_small.sdc   Constraints of the small top
# ==============================================================================

# Times in ps.
create_clock -name LCLK0 -period 903.34 [get_ports lane0_clk]
set_clock_uncertainty -setup 25 [get_clocks LCLK0]
set_clock_uncertainty -hold  8  [get_clocks LCLK0]
create_clock -name CCLK -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks CCLK]
set_clock_uncertainty -hold  8  [get_clocks CCLK]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_case_analysis 0 [get_ports scan_en]
set_timing_derate -early 0.95
set_timing_derate -late  1.05
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_input_delay -clock LCLK0 -max 450 [get_ports lane0_data*]
set_input_delay -clock LCLK0 -min 250 [get_ports lane0_data*]
