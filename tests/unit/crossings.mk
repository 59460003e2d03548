# ==============================================================================
# crossings.mk   Unit benches of the crossings and wrappers
# ==============================================================================

BUILD_DIR ?= build/rtl_xing/unit

PKG := rtl/epm_pkg.sv

sync_2ff_files        := rtl/sync_2ff.sv
reset_sync_files      := rtl/reset_sync.sv
clock_gate_files      := rtl/clock_gate.sv tests/unit/clock_gate_cell.sv
flush_handshake_files := rtl/flush_handshake.sv rtl/sync_2ff.sv rtl/reset_sync.sv
event_fifo_files      := rtl/event_fifo.sv rtl/flush_handshake.sv rtl/sync_2ff.sv rtl/reset_sync.sv
lane_ctrl_files       := $(PKG) rtl/lane_ctrl.sv rtl/flush_handshake.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv tests/unit/clock_gate_cell.sv
ring_bridge_files     := rtl/ring_bridge.sv rtl/flush_handshake.sv rtl/sync_2ff.sv rtl/reset_sync.sv

BENCHES := sync_2ff reset_sync clock_gate flush_handshake event_fifo lane_ctrl ring_bridge

.PHONY: all $(BENCHES) $(BENCHES:%=%.verilator)

all: $(BENCHES) $(BENCHES:%=%.verilator)

# ------------------------------------------------------------------------------
# Icarus run of one bench
# ------------------------------------------------------------------------------

# A bench passes when it prints its own PASS line and no FAIL line.
$(BENCHES):
	mkdir -p $(BUILD_DIR)
	iverilog -g2012 -o $(BUILD_DIR)/$@.vvp $($@_files) tests/unit/$@_tb.sv
	vvp -n $(BUILD_DIR)/$@.vvp > $(BUILD_DIR)/$@.log
	grep -q '^PASS $@_tb' $(BUILD_DIR)/$@.log
	! grep -q '^FAIL' $(BUILD_DIR)/$@.log

# ------------------------------------------------------------------------------
# Verilator run of one bench
# ------------------------------------------------------------------------------

$(BENCHES:%=%.verilator): %.verilator:
	mkdir -p $(BUILD_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ps/1ps -j 2 \
	    -Mdir $(BUILD_DIR)/$*_obj --top-module $*_tb -o $*_sim \
	    $($*_files) tests/unit/$*_tb.sv > $(BUILD_DIR)/$*.verilator.build.log 2>&1
	$(BUILD_DIR)/$*_obj/$*_sim > $(BUILD_DIR)/$*.verilator.log
	grep -q '^PASS $*_tb' $(BUILD_DIR)/$*.verilator.log
	! grep -q '^FAIL' $(BUILD_DIR)/$*.verilator.log
