# ==============================================================================
# batting_epm_eco.toml   Sign-off configuration, release 1.2 ECO of the top
# ==============================================================================

include = ["signoff/batting_epm.limits.toml", "signoff/batting_epm_bumps.toml"]
design  = "build/batting_epm_eco/src/design.json"

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

# The design file, RTL, bench and model are the frozen ones with the patches
# of eco/ applied (make eco-sources). The netlist is proved against the
# patched RTL's synthesis.
[vars]
layout = "build/batting_epm_eco"

[files]
synth = "build/batting_epm_eco/1_synth.v"
odb   = "$layout/final.odb"
gds   = "$layout/final.gds"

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

# The lane's views come from its finished database, one corner a session.
[[macro]]
name = "epm_lane"
lef  = "build/epm_lane/epm_lane.lef"
gds  = "build/epm_lane/final.gds"
lib  = { slow = "build/epm_lane/epm_lane_ss.lib", fast = "build/epm_lane/epm_lane_ff.lib", typical = "build/epm_lane/epm_lane_tt.lib" }

# ------------------------------------------------------------------------------
# Scan ports, functional mode
# ------------------------------------------------------------------------------

# Scan ports are constrained in the functional mode too, where only their
# capture paths are live.

[[timing.port]]
name     = ["lane*_scan_in*"]
modes    = ["func"]
input_ns = [0.250, 0.450]

[[timing.port]]
name      = ["lane*_scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name     = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]"]
modes    = ["func"]
input_ns = [0.020, 0.400]

[[timing.port]]
name      = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]"]
modes     = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name     = ["scan_in[6]", "scan_in[7]"]
modes    = ["func"]
input_ns = [0.020, 4.0]

[[timing.port]]
name      = ["scan_out[6]", "scan_out[7]"]
modes     = ["func"]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Ports, shift mode
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["lane*_data*", "lane*_scan_in*", "snapshot", "ring_in_data*", "ring_in_frame", "scan_in*", "scan_en"]
modes    = ["shift"]
input_ns = [1.0, 4.0]

[[timing.port]]
name      = ["lane*_scan_out*", "alarm", "ring_out_data*", "ring_out_frame", "scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Every crossing of the top lies in ring_bridge, between the ring clock and
# the core clock. The lanes' own crossings are judged at their level.

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request_toggle", "u_bridge.answer_toggle", "u_bridge.push_toggle", "u_bridge.push_ack"]
reason = "request, answer and push toggles of the register access handshake, each into its own sync_2ff"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.u_flush.a_request", "u_bridge.u_flush.a_acknowledge", "u_bridge.u_flush.b_request", "u_bridge.u_flush.b_acknowledge"]
reason = "four-phase flush handshake of the bridge, one sync_2ff for each level"

[[crossing]]
scheme = "other"
from   = ["lane*_rst_n", "core_rst_n"]
to     = ["u_lane*.lane_rst_n", "u_lane*.core_rst_n"]
reason = "reset pins of the lanes, released through the reset_sync of each domain inside the lane, where the lane's own run judges them"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
reason = "reset pins, asserted asynchronously and released through reset_sync in their own domain"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.request_word", "u_bridge.index", "u_bridge.lane", "u_bridge.operation",
          "u_bridge.request_wdata", "u_bridge.push_target", "u_bridge.push_set"]
reason = "request and push data are held on the ring side and taken on the core side after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.result_data", "u_bridge.result_abort"]
reason = "results are held on the core side and taken on the ring side after the synchronized answer toggle"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The ECO starts from release 1.1's final routed database. Only cells are
# added and dead ones removed; no start cell moves.
[frozen]
start  = "build/batting_epm/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
# Generated by eco/frozen_except.py from the ECO stage's eco_patch_edits.rpt:
# the start cells that the sweep removed as dead logic.
except = [
    "_23528_",
    "_23529_",
    "_23530_",
    "_23531_",
    "_23532_",
    "_23533_",
    "_23534_",
    "_23535_",
    "_23536_",
    "_23537_",
    "_23538_",
    "_23539_",
    "_23540_",
    "_23541_",
    "_23542_",
    "_23543_",
    "_23544_",
    "_23545_",
    "_23546_",
    "_23547_",
    "_23548_",
    "_23549_",
    "_23550_",
    "_23551_",
    "_23552_",
    "_23553_",
    "_23554_",
    "_23555_",
    "_23556_",
    "_23557_",
    "_23558_",
    "_23559_",
    "_23560_",
    "_23561_",
    "_23562_",
    "_23563_",
    "_26940_",
    "_26941_",
    "_26942_",
    "_26943_",
    "_26944_",
    "_26945_",
    "_26946_",
    "_26947_",
    "_26948_",
    "_26949_",
    "_26950_",
    "_26951_",
    "_26952_",
    "_26953_",
    "_26954_",
    "_26955_",
    "_26956_",
    "_26957_",
    "_26958_",
    "_26959_",
    "_26960_",
    "_26961_",
    "_26962_",
    "_26963_",
    "_26964_",
    "_26965_",
    "_26966_",
    "_26967_",
    "_26968_",
    "_26969_",
    "_26970_",
    "_26971_",
    "_26972_",
    "_26973_",
    "_26974_",
    "_26975_",
    "_26976_",
    "_26977_",
    "_26978_",
    "_26979_",
    "_26980_",
    "_26981_",
    "_26982_",
    "_26983_",
    "_26984_",
    "_26985_",
    "_26986_",
    "_26987_",
    "_26988_",
    "_26989_",
    "_26990_",
    "_26991_",
    "_26992_",
    "_26993_",
    "_26994_",
    "_26995_",
    "_26996_",
    "_26997_",
    "_26998_",
    "_26999_",
    "_27000_",
    "_27001_",
    "_27002_",
    "_27003_",
    "wire5207",
    "wire5208",
    "wire5216",
]
reason = "release 1.2 is a functional ECO on release 1.1's routed top; the removed start cells are the dead logic of the changed registers' old cones"

# ------------------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------------------

# From the patch stage's report: 607 cells added (530 copied gates, 12
# flops, 57 taps of the SRAM read data, 8 hold buffers) and 3,378 nets with
# their wires taken off. The rounds may add hold buffers, for which 93 cells
# are allowed. On the development copy the router changed 2.7 nets for each
# net taken off (3,551 for 1,330), as it moves neighbours too, so 3,378 nets
# give about 9,100, and each new cell adds its output net.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 700

[[goal]]
figure = "nets_rerouted"
max    = 9700
