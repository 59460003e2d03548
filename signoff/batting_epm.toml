# ==============================================================================
# batting_epm.toml   Sign-off configuration, top level
# ==============================================================================

include = "signoff/batting_epm.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

[files]
synth = "build/batting_epm/1_synth.v"
odb   = "build/batting_epm/6_place.odb"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/batting_epm.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/batting_epm_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*", "lane*_scan_in*", "lane*_scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# The lane's views are those of its placed database until it is routed.
[[macro]]
name = "epm_lane"
lef  = "build/epm_lane/epm_lane.lef"
lib  = { slow = "build/epm_lane/epm_lane_ss.lib", fast = "build/epm_lane/epm_lane_ff.lib", typical = "build/epm_lane/epm_lane_tt.lib" }
