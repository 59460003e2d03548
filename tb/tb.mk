# ==============================================================================
# tb.mk   Top-level testbench and four-state check
# ==============================================================================

TB_BUILD ?= build/tb

TB_RTL   := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TB_SRAMS := sim/fakeram7_256x32.sv sim/fakeram_256x64.sv
TB_CELLS := tb/cells/ICGx1_ASAP7_75t_L.v
TB_RUNS  := workload table_rate window_edges tables lane_reset core_ring_reset \
            level_change broken_windows fifo_full snapshot_alarm ring vectors

.PHONY: tb-bench tb-runs xcheck

# ------------------------------------------------------------------------------
# Verilator bench, every run
# ------------------------------------------------------------------------------

$(TB_BUILD)/obj/bench: $(TB_RTL) $(TB_SRAMS) $(TB_CELLS) tb/batting_epm_tb.sv
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -j 4 --top-module batting_epm_tb -Wno-fatal -Wno-lint -Wno-style \
	    $(TB_RTL) $(TB_SRAMS) $(TB_CELLS) tb/batting_epm_tb.sv -o bench --Mdir $(TB_BUILD)/obj \
	    > $(TB_BUILD)/build.log 2>&1

tb-bench: $(TB_BUILD)/obj/bench

# A run passes when its last bench line is BENCH PASS.
tb-runs: $(TB_BUILD)/obj/bench
	for run in $(TB_RUNS); do \
	    $(TB_BUILD)/obj/bench +test=$$run +period_ns=0.90334 > $(TB_BUILD)/run_$$run.log 2>&1; \
	    grep '^BENCH\|^FIGURE' $(TB_BUILD)/run_$$run.log | tail -1 | grep -q '^BENCH PASS$$' \
	        || { echo "run $$run failed, see $(TB_BUILD)/run_$$run.log"; exit 1; }; \
	    echo "run $$run passed"; \
	done

# ------------------------------------------------------------------------------
# Icarus four-state check
# ------------------------------------------------------------------------------

XCHECK_TB ?= tb/x_check_tb.sv

xcheck:
	mkdir -p $(TB_BUILD)
	iverilog -g2012 -o $(TB_BUILD)/x_check.vvp -s x_check_tb $(TB_RTL) $(TB_SRAMS) $(TB_CELLS) $(XCHECK_TB) \
	    > $(TB_BUILD)/x_check_build.log 2>&1 || { cat $(TB_BUILD)/x_check_build.log; exit 1; }
	vvp -n $(TB_BUILD)/x_check.vvp > $(TB_BUILD)/x_check.log 2>&1
	grep -q '^XCHECK PASS' $(TB_BUILD)/x_check.log || { grep XCHECK $(TB_BUILD)/x_check.log; exit 1; }
	! grep -q '^XCHECK FAIL' $(TB_BUILD)/x_check.log
	echo "four-state check passed"
