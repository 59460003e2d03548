# ==============================================================================
# epm_lane.toml   Sign-off configuration, lane partition
# ==============================================================================

include = "signoff/epm_lane.limits.toml"
design  = "designs/epm_lane.json"

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

[files]
synth = "build/epm_lane/1_synth.v"
odb   = "build/epm_lane/final.odb"
gds   = "build/epm_lane/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/epm_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/epm_lane_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["lane_scan_in*", "lane_scan_out*", "core_scan_in", "core_scan_out"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Ports, functional mode
# ------------------------------------------------------------------------------

# The lane's own port budgets, split from the top's so that the two levels'
# registers meet on CCLK within one period.

[[timing.port]]
name     = ["lane_data*"]
modes    = ["func"]
input_ns = [0.250, 0.450]
against  = "pin"           # the DSP launches from the LCLK edge at the block pin

[[timing.port]]
name     = ["lane_scan_in*"]
modes    = ["func"]
input_ns = [0.250, 0.450]

[[timing.port]]
name      = ["lane_scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name     = ["evt_credit", "cfg_*", "stat_req", "stat_addr*", "core_scan_in"]
modes    = ["func"]
input_ns = [0.020, 0.400]

[[timing.port]]
name      = ["evt_valid", "evt_data*", "stat_valid", "stat_abort", "stat_data*", "core_scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.400]

# ------------------------------------------------------------------------------
# Ports, shift mode
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["lane_data*", "lane_scan_in*", "evt_credit", "cfg_*", "stat_req", "stat_addr*", "core_scan_in", "scan_en"]
modes    = ["shift"]
input_ns = [1.0, 4.0]

[[timing.port]]
name      = ["lane_scan_out*", "evt_valid", "evt_data*", "stat_valid", "stat_abort", "stat_data*", "core_scan_out"]
modes     = ["shift"]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Drivers and loads, every mode
# ------------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
