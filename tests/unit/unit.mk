# ==============================================================================
# unit.mk   Record balance of the lane event path
# ==============================================================================

BUILD ?= build

FIFO_BALANCE_DIR ?= $(BUILD)/unit/fifo_balance
FIFO_BALANCE_ECO := $(BUILD)/batting_epm_eco/src/rtl
FIFO_BALANCE_SRC ?= $(FIFO_BALANCE_ECO)
FIFO_BALANCE_RTL  = $(addprefix $(FIFO_BALANCE_SRC)/,epm_pkg.sv sync_2ff.sv reset_sync.sv flush_handshake.sv \
                    error_event.sv event_fifo.sv sram_256x32.sv sram_256x64.sv table_engine.sv) \
                    sim/fakeram7_256x32.sv sim/fakeram_256x64.sv

.PHONY: fifo-balance-test-known-miss fifo-balance-sources

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# Release 1.2's patched copy by default. FIFO_BALANCE_SRC=rtl runs the bench
# on the frozen RTL of release 1.1.
ifeq ($(FIFO_BALANCE_SRC),$(FIFO_BALANCE_ECO))
fifo-balance-sources:
	@$(MAKE) --no-print-directory -f Makefile eco-sources
else
fifo-balance-sources: ;
endif

# ------------------------------------------------------------------------------
# Known miss: lost records not counted during a table clear
# ------------------------------------------------------------------------------

# error_event holds at most 63 lost pulses waiting to be counted. Sixteen
# bursts a window during a clear of all three tables push the backlog past
# that, and the excess is never counted (design review M13). The target
# prints FAIL and exits 0 only when exactly these FAIL lines come back, with
# the table-rate case balanced. Any other outcome, a pass included, exits 1,
# so that a fix of the counter shows here and the target becomes a pass test.
FIFO_BALANCE_MISS := FAIL clear: 1600 records made, 301 taken, 1237 lost, 62 neither taken nor counted lost

fifo-balance-test-known-miss: fifo-balance-sources
	@mkdir -p $(FIFO_BALANCE_DIR)
	@iverilog -g2012 -o $(FIFO_BALANCE_DIR)/fifo_balance.vvp $(FIFO_BALANCE_RTL) tests/unit/fifo_balance_tb.sv \
	    > $(FIFO_BALANCE_DIR)/build.log 2>&1 || { cat $(FIFO_BALANCE_DIR)/build.log; exit 1; }
	@status=0; \
	timeout 600 vvp -n $(FIFO_BALANCE_DIR)/fifo_balance.vvp > $(FIFO_BALANCE_DIR)/fifo_balance.log 2>&1 || status=$$?; \
	grep '^CASE\|^FAIL\|^PASS' $(FIFO_BALANCE_DIR)/fifo_balance.log; \
	grep '^FAIL' $(FIFO_BALANCE_DIR)/fifo_balance.log > $(FIFO_BALANCE_DIR)/fail_lines.txt; \
	printf '%s\n' '$(FIFO_BALANCE_MISS)' 'FAIL fifo_balance_tb with 1 errors' > $(FIFO_BALANCE_DIR)/known_lines.txt; \
	if [ $$status -ne 0 ] || ! grep -q '^CASE table rate:' $(FIFO_BALANCE_DIR)/fifo_balance.log \
	    || ! grep -q '^CASE clear:' $(FIFO_BALANCE_DIR)/fifo_balance.log; then \
	    echo "fifo-balance-test-known-miss: bench did not finish (status $$status), see $(FIFO_BALANCE_DIR)/fifo_balance.log"; \
	    exit 1; \
	elif grep -q '^PASS fifo_balance_tb' $(FIFO_BALANCE_DIR)/fifo_balance.log; then \
	    echo "fifo-balance-test-known-miss: the bench passes, so the known miss is gone; make this a pass test"; \
	    exit 1; \
	elif ! cmp -s $(FIFO_BALANCE_DIR)/fail_lines.txt $(FIFO_BALANCE_DIR)/known_lines.txt; then \
	    echo "fifo-balance-test-known-miss: FAIL lines differ from the known miss:"; \
	    diff $(FIFO_BALANCE_DIR)/known_lines.txt $(FIFO_BALANCE_DIR)/fail_lines.txt; \
	    exit 1; \
	fi; \
	echo "fifo-balance-test-known-miss: FAIL fifo_balance_tb (known miss M13, reproduced exactly)"
