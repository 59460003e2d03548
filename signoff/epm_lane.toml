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
odb   = "build/epm_lane/6_place.odb"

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
