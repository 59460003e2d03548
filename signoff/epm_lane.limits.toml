# ==============================================================================
# epm_lane.limits.toml   Specification limits, lane partition
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 52000              # twice the lane's 26,000-cell estimate

[limits]
ir_drop_pct = 0.5          # partition share of the 3% per-rail limit; the top has 2.5%

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 1.0         # longest crossing bound, one CCLK period

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.200]

[[timing.clock]]
name           = ["LCLK"]
modes          = ["func"]
period_ns      = 0.90334
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["CCLK"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The lane partition at its starting utilization of 58%: 90.72 x 83.7 um
# (specification, Floorplan, sizes from the cell areas).
[[goal]]
figure = "die_area_um2"
max    = 7594.0
