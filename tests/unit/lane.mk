# ==============================================================================
# lane.mk   Unit benches of the lane datapath
# ==============================================================================

BUILD_DIR ?= build/rtl_lane/unit

PKG   := rtl/epm_pkg.sv
GATE  := rtl/clock_gate.sv tests/unit/clock_gate_cell.sv
XING  := rtl/flush_handshake.sv rtl/sync_2ff.sv rtl/reset_sync.sv
LANE  := rtl/lane_capture.sv rtl/window_buffer.sv rtl/ref_detector.sv rtl/error_event.sv \
         rtl/event_fifo.sv rtl/lane_ctrl.sv rtl/epm_lane.sv

ref_detector_files  := $(PKG) $(GATE) rtl/ref_detector.sv
error_event_files   := $(PKG) rtl/error_event.sv
epm_lane_files      := $(PKG) $(GATE) $(XING) $(LANE)

BENCHES := ref_detector error_event epm_lane
UNITS   := lane_capture window_buffer ref_detector error_event epm_lane

.PHONY: all lint $(BENCHES) $(UNITS:%=%.lint)

all: lint $(BENCHES)

# ------------------------------------------------------------------------------
# Verilator run of one bench
# ------------------------------------------------------------------------------

# A bench passes when its last line is BENCH PASS.
$(BENCHES):
	mkdir -p $(BUILD_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ps/1ps -j 4 \
	    -Mdir $(BUILD_DIR)/$@_obj --top-module $@_tb -o $@_sim \
	    $($@_files) tests/unit/$@_tb.sv > $(BUILD_DIR)/$@.build.log 2>&1
	$(BUILD_DIR)/$@_obj/$@_sim > $(BUILD_DIR)/$@.log
	grep -v '^- ' $(BUILD_DIR)/$@.log | tail -1 | grep -qx 'BENCH PASS'

# ------------------------------------------------------------------------------
# Compile checks of the RTL
# ------------------------------------------------------------------------------

# The package's unused constants and the bench model's file name are waived
# for every unit. The lane leaves its scan inputs to the flow, and lane_ctrl
# ignores the unused bits of the level words, so the lane also waives unused
# signals.
epm_lane_waivers := -Wno-UNUSEDSIGNAL

$(UNITS:%=%.lint): %.lint:
	mkdir -p $(BUILD_DIR)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME $($*_waivers) --timescale 1ps/1ps \
	    --top-module $* $(epm_lane_files)
	iverilog -g2012 -o $(BUILD_DIR)/$*.vvp -s $* $(epm_lane_files)

lint: $(UNITS:%=%.lint)
