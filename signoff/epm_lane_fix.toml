# ==============================================================================
# epm_lane_fix.toml   Sign-off configuration, release 1.4 lane
# ==============================================================================

include = "signoff/epm_lane.limits.toml"
design  = "build/fix_src/epm_lane.json"

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

# The design file, RTL, bench and model are the frozen ones with the patches
# of eco/ and eco/release_1_4/ applied (make fix-sources). Release 1.4's lane
# is release 1.3's routed lane after the functional ECO, proved against the
# patched RTL's synthesis.
[vars]
layout = "build/epm_lane_fix"

[files]
synth = "build/epm_lane_fix/1_synth.v"
odb   = "$layout/final.odb"
gds   = "$layout/final.gds"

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

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The lane holds no SRAM, but the top's bench that tests it does.
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["evt_data[11]"]
reason = "bit 11 is the top bit of the record's spacing field, and spacing counts checked symbols within one window, so it stays below 32"

[[allow]]
what   = "unread_input"
names  = ["cfg_data[7]", "cfg_data[15]", "cfg_data[23]", "cfg_data[31]"]
reason = "a configuration word packs four 7-bit fields on byte boundaries, and the top bit of each byte is unused"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.cfg_toggle", "u_ctrl.cfg_seen", "act_valid", "u_ctrl.stat_toggle", "u_ctrl.stat_seen"]
reason = "request and acknowledge toggles of the configuration transfer and the status read, each into its own sync_2ff"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.u_flush.a_request", "u_ctrl.u_flush.a_acknowledge", "u_ctrl.u_flush.b_request", "u_ctrl.u_flush.b_acknowledge",
          "u_fifo.u_flush.a_request", "u_fifo.u_flush.a_acknowledge", "u_fifo.u_flush.b_request", "u_fifo.u_flush.b_acknowledge"]
reason = "four-phase flush handshakes of the two crossings, one sync_2ff for each level"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.u_wr_pointer_sync.d", "u_fifo.rd_gray", "u_fifo.rd_binary[4]"]
reason = "Gray-coded FIFO pointers, one bit changing a step; the top bit of the read pointer is the same in binary and Gray"

[[crossing]]
scheme = "synchroniser"
from   = ["g_detector[0].u_detector.rst_n"]
reason = "the lane clock's synchronized reset, taken into the core clock to track lane resets"

[[crossing]]
scheme = "reset"
from   = ["lane_rst_n", "core_rst_n"]
reason = "reset pins, asserted asynchronously and released through reset_sync in their own domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.held_set"]
to     = ["act_enable", "act_gap", "act_levels"]
reason = "the active set is held on the core side and loaded through a clock gate opened by the synchronized configuration toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.stat_addr_in"]
to     = ["u_ctrl.stat_result"]
reason = "the status address is held while a read is open and sampled on the lane side after the synchronized status toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.stat_result"]
to     = ["stat_data"]
reason = "the status word is held on the lane side and taken on the core side after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.words"]
to     = ["evt_data"]
reason = "FIFO words are read only below the synchronized write pointer"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The ECO starts from release 1.3's routed lane. Cells are only added and
# dead ones removed; no start cell moves.
[frozen]
start  = "build/epm_lane_power/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
# Generated by eco/frozen_except.py from the ECO stage's eco_patch_edits.rpt:
# the start cells that the sweep removed as dead logic.
except = [
]
reason = "release 1.4 is a functional ECO of the lane; the removed start cells are the registers and logic of the lost-record backlog, which the mended counter no longer has"

# ------------------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_moved"
max    = 0
