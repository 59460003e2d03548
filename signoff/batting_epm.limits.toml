# ==============================================================================
# batting_epm.limits.toml   Specification limits, top level
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 30000              # twice the top's own 15,000-cell estimate

[limits]
ir_drop_pct = 2.5          # top share of the 3% per-rail limit; the lane partition has 0.5%

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_256x32 = 2.0 }   # SRAM power at CCLK, an estimate

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 10.0        # longest crossing bound, one RCLK period

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.200]

[[timing.clock]]
name           = ["LCLK0", "LCLK1", "LCLK2", "LCLK3"]
modes          = ["func"]
period_ns      = 0.90334
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["CCLK"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["RCLK"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.200]

# ------------------------------------------------------------------------------
# Ports, functional mode
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["lane*_data*"]
modes    = ["func"]
input_ns = [0.250, 0.450]
against  = "pin"           # the DSP launches from the LCLKn edge at the block pin

[[timing.port]]
name     = ["ring_in_data*", "ring_in_frame"]
modes    = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name      = ["ring_out_data*", "ring_out_frame"]
modes     = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name     = ["snapshot"]
modes    = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name      = ["alarm"]
modes     = ["func"]
output_ns = [0.0, 0.500]

# ------------------------------------------------------------------------------
# Drivers and loads, every mode
# ------------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_lane_checked_per_cycle"   # least of the four lanes, sustained back-to-back windows
min    = 2.665

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline that puts the north band at its starting utilization of 52%:
# 384.384 x 138.24 um, 26 M7 periods wide (specification, Floorplan, sizes
# from the cell areas).
[[goal]]
figure = "die_area_um2"
max    = 53140.0
