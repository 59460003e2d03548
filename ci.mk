# ==============================================================================
# ci.mk   Landing checks, run by make ci
# ==============================================================================

CI_DIR  := $(BUILD)/ci
CI_JOBS ?= 5

.PHONY: ci ci-model ci-function ci-function-top ci-function-lane ci-function-eco ci-function-power \
        ci-function-fix-lane ci-function-fix-top ci-layout

# Function checks of both levels and the placed lane run side by side.
ci:
	@mkdir -p $(CI_DIR)
	signoff lock
	$(MAKE) --no-print-directory -f model/model.mk model-test
	$(MAKE) --no-print-directory eco-model-test
	$(MAKE) --no-print-directory eco-unit-test
	$(MAKE) --no-print-directory fifo-balance-test-known-miss
	$(MAKE) --no-print-directory fix-unit-test
	$(MAKE) --no-print-directory fix-sources
	$(MAKE) --no-print-directory -j 7 ci-function-top ci-function-lane ci-function-eco ci-function-power \
	    ci-function-fix-lane ci-function-fix-top ci-layout
	@echo "ci: every landing check passed"

# ------------------------------------------------------------------------------
# Testbench of every release, mutants and coverage of the newest
# ------------------------------------------------------------------------------

# The RTL and bench of releases 1.1 and 1.2 are frozen, and their mutants and
# coverage stand in their releases' sign-off runs, so CI runs their bench
# alone. Mutants and coverage run on release 1.4's RTL at both levels.
ci-function-top:
	@mkdir -p $(CI_DIR)
	signoff run signoff/batting_epm.toml --only lock,design,bench -j 2 \
	    --out $(CI_DIR)/function_top > $(CI_DIR)/function_top.log 2>&1 \
	    || { cat $(CI_DIR)/function_top.log; exit 1; }
	@cat $(CI_DIR)/function_top.log

ci-function-lane:
	@mkdir -p $(CI_DIR)
	signoff run signoff/epm_lane.toml --only lock,design,bench -j 2 \
	    --out $(CI_DIR)/function_lane > $(CI_DIR)/function_lane.log 2>&1 \
	    || { cat $(CI_DIR)/function_lane.log; exit 1; }
	@cat $(CI_DIR)/function_lane.log

# Release 1.2's ECO of the top: the patched RTL, bench and model
ci-function-eco:
	@mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory eco-sources
	signoff run signoff/batting_epm_eco.toml --only lock,design,bench -j 2 \
	    --out $(CI_DIR)/function_eco > $(CI_DIR)/function_eco.log 2>&1 \
	    || { cat $(CI_DIR)/function_eco.log; exit 1; }
	@cat $(CI_DIR)/function_eco.log

# Release 1.3's configurations: release 1.2's function under the new layouts
ci-function-power:
	@mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory eco-sources
	signoff run signoff/epm_lane_power.toml --only lock,design,bench -j 2 \
	    --out $(CI_DIR)/function_power_lane > $(CI_DIR)/function_power_lane.log 2>&1 \
	    || { cat $(CI_DIR)/function_power_lane.log; exit 1; }
	@cat $(CI_DIR)/function_power_lane.log
	signoff run signoff/batting_epm_power.toml --only lock,design,bench -j 2 \
	    --out $(CI_DIR)/function_power_top > $(CI_DIR)/function_power_top.log 2>&1 \
	    || { cat $(CI_DIR)/function_power_top.log; exit 1; }
	@cat $(CI_DIR)/function_power_top.log

# Release 1.4's ECO of both levels: the mended RTL, bench and model
ci-function-fix-lane:
	@mkdir -p $(CI_DIR)
	signoff run signoff/epm_lane_fix.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) \
	    --out $(CI_DIR)/function_fix_lane > $(CI_DIR)/function_fix_lane.log 2>&1 \
	    || { cat $(CI_DIR)/function_fix_lane.log; exit 1; }
	@cat $(CI_DIR)/function_fix_lane.log

ci-function-fix-top:
	@mkdir -p $(CI_DIR)
	signoff run signoff/batting_epm_fix.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) \
	    --out $(CI_DIR)/function_fix_top > $(CI_DIR)/function_fix_top.log 2>&1 \
	    || { cat $(CI_DIR)/function_fix_top.log; exit 1; }
	@cat $(CI_DIR)/function_fix_top.log

# ------------------------------------------------------------------------------
# Lane through global placement, floorplan check, early sign-off
# ------------------------------------------------------------------------------

ci-layout:
	@mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory THREADS=4 ci-flow > $(CI_DIR)/layout.log 2>&1 \
	    || { tail -40 $(CI_DIR)/layout.log; exit 1; }
	$(MAKE) --no-print-directory THREADS=4 check-floorplan-negative >> $(CI_DIR)/layout.log 2>&1 \
	    || { tail -40 $(CI_DIR)/layout.log; exit 1; }
	$(MAKE) --no-print-directory THREADS=4 ci-early >> $(CI_DIR)/layout.log 2>&1 \
	    || { tail -60 $(CI_DIR)/layout.log; exit 1; }
	@grep -E '^(CHECK|PASS|FAIL|ERROR|SIGNOFF|LOCK)' $(CI_DIR)/layout.log || true
