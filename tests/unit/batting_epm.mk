# ==============================================================================
# batting_epm.mk   Unit benches of the top-level units
# ==============================================================================

BUILD_DIR ?= build/rtl_top/unit

PKG   := rtl/epm_pkg.sv
SRAMS := rtl/sram_256x32.sv rtl/sram_256x64.sv sim/fakeram7_256x32.sv sim/fakeram_256x64.sv

sram_256x32_files  := $(SRAMS)
table_engine_files := $(PKG) rtl/table_engine.sv $(SRAMS)
lane_merge_files   := $(PKG) rtl/lane_merge.sv
ring_node_files    := $(PKG) rtl/ring_node.sv
batting_epm_files  := $(PKG) rtl/reset_sync.sv rtl/sync_2ff.sv rtl/flush_handshake.sv $(SRAMS) \
                      rtl/table_engine.sv rtl/lane_merge.sv rtl/ring_node.sv rtl/ring_bridge.sv \
                      tests/unit/batting_epm_lane_model.sv rtl/batting_epm.sv

BENCHES := sram_256x32 table_engine lane_merge ring_node batting_epm

.PHONY: all $(BENCHES)

all: $(BENCHES)

# ------------------------------------------------------------------------------
# Icarus run of one bench
# ------------------------------------------------------------------------------

# A bench passes when it prints its own PASS line and no FAIL line.
$(BENCHES):
	mkdir -p $(BUILD_DIR)
	iverilog -g2012 -Wall -o $(BUILD_DIR)/$@.vvp $($@_files) tests/unit/$@_tb.sv
	vvp -n $(BUILD_DIR)/$@.vvp | tee $(BUILD_DIR)/$@.log
	grep -q '^PASS $@_tb' $(BUILD_DIR)/$@.log
	! grep -q '^FAIL' $(BUILD_DIR)/$@.log
