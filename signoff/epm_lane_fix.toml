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
    "_39847_",
    "_39848_",
    "_39849_",
    "_39851_",
    "_39852_",
    "_39853_",
    "_39854_",
    "_39855_",
    "_39856_",
    "_39857_",
    "_39858_",
    "_39859_",
    "_39860_",
    "_39861_",
    "_39862_",
    "_39863_",
    "_39864_",
    "_39865_",
    "_39866_",
    "_39867_",
    "_39868_",
    "_39869_",
    "_39870_",
    "_39871_",
    "_39872_",
    "_39873_",
    "_39874_",
    "_39875_",
    "_39876_",
    "_39877_",
    "_39878_",
    "_39879_",
    "_39880_",
    "_39881_",
    "_39882_",
    "_39883_",
    "_39884_",
    "_41819_",
    "_41820_",
    "_41821_",
    "_41822_",
    "_41823_",
    "_41824_",
    "_41825_",
    "_41826_",
    "_41827_",
    "_41828_",
    "_41829_",
    "_41830_",
    "_41831_",
    "_41832_",
    "_41833_",
    "_41834_",
    "_41835_",
    "_41836_",
    "_41837_",
    "_41838_",
    "_41839_",
    "_41840_",
    "_41841_",
    "_41842_",
    "_41843_",
    "_41844_",
    "_41845_",
    "_41846_",
    "_41847_",
    "_41848_",
    "_41849_",
    "_41850_",
    "_41851_",
    "_41852_",
    "_41853_",
    "_41854_",
    "_41855_",
    "_41856_",
    "_41857_",
    "_41858_",
    "_41859_",
    "_41860_",
    "_41861_",
    "_41862_",
    "_41863_",
    "_41864_",
    "_41865_",
    "_41866_",
    "_41867_",
    "_41868_",
    "_41869_",
    "_41870_",
    "_41871_",
    "_41872_",
    "_41873_",
    "_41874_",
    "_41875_",
    "_41876_",
    "_41877_",
    "_41878_",
    "_41879_",
    "_41880_",
    "_41881_",
    "_41882_",
    "_41883_",
    "_41884_",
    "_41885_",
    "_41886_",
    "_41887_",
    "_41888_",
    "_41889_",
    "_41890_",
    "_41891_",
    "_41892_",
    "_41893_",
    "_41894_",
    "_41895_",
    "_41896_",
    "_41897_",
    "_41898_",
    "_41899_",
    "_41900_",
    "_41901_",
    "_41902_",
    "_41903_",
    "_41904_",
    "_41905_",
    "_41906_",
    "_41907_",
    "_42633_",
    "_42634_",
    "_42955_",
    "_43648_",
    "cnt_lost$_SDFF_PN0_",
    "place2696",
    "place2761",
    "place2807",
    "place2898",
    "place2906",
    "place3228",
    "u_ctrl.lost_in$_SDFF_PN0_",
    'u_events.lost_waiting\[0\]$_SDFF_PN0_',
    'u_events.lost_waiting\[1\]$_SDFF_PN0_',
    'u_events.lost_waiting\[2\]$_SDFF_PN0_',
    'u_events.lost_waiting\[3\]$_SDFF_PN0_',
    'u_events.lost_waiting\[4\]$_SDFF_PN0_',
    'u_events.lost_waiting\[5\]$_SDFF_PN0_',
]
reason = "release 1.4 is a functional ECO of the lane; the removed start cells are the registers and logic of the lost-record backlog, which the mended counter no longer has"

# ------------------------------------------------------------------------------
# Fault of release 1.3
# ------------------------------------------------------------------------------

# Release 1.4's RTL without its mend of status word 8, which is release
# 1.3's lane function: the bench run added for it must fail on it
# (interface document section 5.1).
[[fault]]
patch = "tests/cases/faults/release_1_3_lost_count.patch"
build = "make fix-sources"
fails = "bench:run/test=fifo_full"

# ------------------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------------------

# From run 65's edit and rounds: 122 cells added by the edit (cone copies,
# six scan flops, read taps, the edit's hold buffers) and one by the
# electrical round, 144 start cells removed (eight dead registers and their
# logic), none resized, 514 nets taken off by the edit and 184 more by the
# access and electrical steps; the router changes up to 2.7 nets for each
# net taken off (run 47). Power and area stay near release 1.3's 9.050 mW
# and 4,495.7 um2, since the cells removed outweigh the cells added.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 123

[[goal]]
figure = "cells_removed"
max    = 144

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2000

[[goal]]
figure = "power_mw"
max    = 9.10

[[goal]]
figure = "cell_area_um2"
max    = 4510.0
