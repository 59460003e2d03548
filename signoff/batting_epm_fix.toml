# ==============================================================================
# batting_epm_fix.toml   Sign-off configuration, release 1.4 top
# ==============================================================================

include = ["signoff/batting_epm.limits.toml", "signoff/batting_epm_bumps.toml"]
design  = "build/fix_src/design.json"

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

# The design file, RTL, bench and model are the frozen ones with the patches
# of eco/ and eco/release_1_4/ applied (make fix-sources). The netlist is
# proved against the patched RTL's synthesis.
[vars]
layout = "build/batting_epm_fix"

[files]
synth = "build/batting_epm_fix/1_synth.v"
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

# Release 1.4's lane, its views written one corner a session, and its own run
[[macro]]
name   = "epm_lane"
lef    = "build/epm_lane_fix/epm_lane.lef"
gds    = "build/epm_lane_fix/final.gds"
lib    = { slow = "build/epm_lane_fix/epm_lane_ss.lib", fast = "build/epm_lane_fix/epm_lane_ff.lib", typical = "build/epm_lane_fix/epm_lane_tt.lib" }
report = "build/signoff/epm_lane_fix/report.json"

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

# The ECO starts from release 1.3's routed top. Cells are only added and
# dead ones removed; no start cell moves.
[frozen]
start  = "build/batting_epm_power/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
# Generated by eco/frozen_except.py from the ECO stage's eco_patch_edits.rpt:
# the start cells that the sweep removed as dead logic.
except = [
    "_16427_",
    "_17496_",
    "_21765_",
    "_22168_",
    "_22449_",
    "_22450_",
    "_22451_",
    "_22452_",
    "_25849_",
    "_25851_",
    "_25854_",
    "_25855_",
    "_25858_",
    "_25859_",
    "_25862_",
    "_25863_",
    "_28982_",
    "_28983_",
    'push_take\[0\]$_SDFF_PP0_',
    'push_take\[1\]$_SDFF_PP0_',
    'push_take\[2\]$_SDFF_PP0_',
    'push_take\[3\]$_SDFF_PP0_',
    'push_take\[4\]$_SDFF_PN0_',
]
reason = "release 1.4 is a functional ECO of the top; the removed start cells are the push-take registers and their logic, which the mended ring bridge no longer has"

# ------------------------------------------------------------------------------
# Faults of release 1.3
# ------------------------------------------------------------------------------

# Release 1.4's RTL with one of its two mends left out, which is release
# 1.3's function for that fault: the bench run that was added for the fault
# must fail on it (interface document sections 7.2 and 5.1).
[[fault]]
patch = "tests/cases/faults/release_1_3_push_take.patch"
build = "make fix-sources"
fails = "bench:run/test=level_change"

[[fault]]
patch = "tests/cases/faults/release_1_3_lost_count.patch"
build = "make fix-sources"
fails = "bench:run/test=fifo_full"

# ------------------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------------------

# From run 67's edit and rounds: 54 cells added by the edit (the copied cones
# of the five push_pending registers) and none by the routing or electrical
# rounds, 23 start cells removed (the five push_take registers and 18 cells
# of their logic), none resized, 342 nets taken off by the edit and 1,775
# nets whose wires differ from the start after the route, clock trunks among
# them. The stage report's cell area is release 1.3's 10,611.3 um2 to the
# tenth, and the lanes' power falls by 0.010 mW each: power and area stay at
# release 1.3's 103.37 mW and 3,200.4 um2.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 54

[[goal]]
figure = "cells_removed"
max    = 23

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2500

[[goal]]
figure = "power_mw"
max    = 104.4

[[goal]]
figure = "cell_area_um2"
max    = 3202.0
