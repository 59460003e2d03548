# ==============================================================================
# lane_small.sdc   Crossing bounds of the small lane
# ==============================================================================

# Times in ps.
create_clock -name LCLK -period 903.34 [get_ports lane_clk]
create_clock -name CCLK -period 1000 [get_ports core_clk]

# The small lane has no crossing path, so these bounds only exercise the
# lifting of lane bounds into the top.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks LCLK] -to [get_clocks CCLK]
set_false_path -hold -from [get_clocks LCLK] -to [get_clocks CCLK]
set_max_delay 900 -ignore_clock_latency -from [get_clocks CCLK] -to [get_cells {core1}]
