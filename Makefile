# ==============================================================================
# Makefile   Batting-EPM implementation flow
# ==============================================================================

SHELL    := /bin/bash
THREADS  ?= 8
BUILD    ?= build
CORNERS  ?= ss ff

# Source lists come from each level's design file.
rtl_of    = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL ?= $(call rtl_of,designs/epm_lane.json)
TOP_RTL  ?= $(call rtl_of,design.json)

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS    := yosys

export FLOW_HOME THREADS

LANE     := $(BUILD)/epm_lane
TOP      := $(BUILD)/batting_epm
LEVEL_OF  = $(notdir $(@D))
LEVEL_ENV = LEVEL=$(LEVEL_OF) BUILD_DIR=$(@D) BLOCK_DIR=$(BUILD) CORNERS="$(CORNERS)"

# Runs a stage with its log beside the database, and shows the tail on failure.
define run_stage
	@mkdir -p $(@D)
	@echo "== $(LEVEL_OF) $(1)"
	@$(LEVEL_ENV) $(OPENROAD) flow/$(1).tcl > $(@D)/$(2).log 2>&1 || { tail -30 $(@D)/$(2).log; exit 1; }
endef

.PHONY: all lane top synth floorplan place abstract ci-flow check-floorplan \
        check-floorplan-negative early clean-lane clean-top help
.SECONDARY:

all: lane top

# ------------------------------------------------------------------------------
# Stages, any level
# ------------------------------------------------------------------------------

define run_synth
	@mkdir -p $(@D)
	@echo "== $(LEVEL_OF) synth"
	@$(LEVEL_ENV) RTL_FILES="$(1)" $(YOSYS) -q -l $(@D)/1_synth.log -c flow/synth.tcl > /dev/null \
	    || { tail -30 $(@D)/1_synth.log; exit 1; }
endef

$(LANE)/1_synth.v: $(LANE_RTL) designs/epm_lane.json flow/synth.tcl flow/kit.tcl flow/epm_lane.tcl
	$(call run_synth,$(LANE_RTL))

$(TOP)/1_synth.v: $(TOP_RTL) design.json flow/synth.tcl flow/kit.tcl flow/batting_epm.tcl
	$(call run_synth,$(TOP_RTL))

FLOORPLAN_DEPS = flow/floorplan.tcl flow/common.tcl flow/kit.tcl

$(LANE)/2_floorplan.odb: $(LANE)/1_synth.v flow/floorplan_epm_lane.tcl sdc/epm_lane.sdc $(FLOORPLAN_DEPS)
	$(call run_stage,floorplan,2_floorplan)

$(BUILD)/%/3_scan.odb: $(BUILD)/%/2_floorplan.odb flow/scan.tcl
	$(call run_stage,scan,3_scan)

$(BUILD)/%/4_pdn.odb: $(BUILD)/%/3_scan.odb flow/pdn.tcl
	$(call run_stage,pdn,4_pdn)

$(BUILD)/%/5_gplace.odb: $(BUILD)/%/4_pdn.odb flow/gplace.tcl flow/stitch.tcl
	$(call run_stage,gplace,5_gplace)

$(BUILD)/%/6_place.odb: $(BUILD)/%/5_gplace.odb flow/place.tcl
	$(call run_stage,place,6_place)

# ------------------------------------------------------------------------------
# Lane abstract, one corner a session
# ------------------------------------------------------------------------------

LANE_VIEWS := $(LANE)/epm_lane.lef $(foreach c,ss ff tt,$(LANE)/epm_lane_$(c).lib)

$(LANE)/epm_lane.lef: $(LANE)/6_place.odb flow/abstract.tcl
	@echo "== epm_lane abstract LEF"
	@LEVEL=epm_lane BUILD_DIR=$(LANE) BLOCK_DIR=$(BUILD) CORNERS=ss VIEW=lef \
	    $(OPENROAD) flow/abstract.tcl > $(LANE)/abstract_lef.log 2>&1 || { tail -30 $(LANE)/abstract_lef.log; exit 1; }

$(LANE)/epm_lane_%.lib: $(LANE)/6_place.odb flow/abstract.tcl
	@echo "== epm_lane timing view $*"
	@LEVEL=epm_lane BUILD_DIR=$(LANE) BLOCK_DIR=$(BUILD) CORNERS=$* VIEW=lib \
	    $(OPENROAD) flow/abstract.tcl > $(LANE)/abstract_$*.log 2>&1 || { tail -30 $(LANE)/abstract_$*.log; exit 1; }

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(LANE_VIEWS) flow/floorplan_batting_epm.tcl sdc/batting_epm.sdc $(FLOORPLAN_DEPS)
	$(call run_stage,floorplan,2_floorplan)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

CHECK_LEVEL ?= epm_lane
CHECK_STAGE ?= 5_gplace
CHECK_DIR    = $(BUILD)/$(CHECK_LEVEL)
CHECK_ENV    = LEVEL=$(CHECK_LEVEL) BUILD_DIR=$(CHECK_DIR) BLOCK_DIR=$(BUILD) CORNERS=ss STAGE=$(CHECK_STAGE)

# CI: the lane through global placement, then constraints, macros and supplies
# in both modes, then the floorplan and scan targets.
ci-flow: $(LANE)/5_gplace.odb
	@for mode in func shift; do \
	    $(CHECK_ENV) MODE=$$mode $(OPENROAD) flow/check_placed.tcl > $(CHECK_DIR)/check_placed_$$mode.log 2>&1; \
	    status=$$?; grep -E '^CHECK ' $(CHECK_DIR)/check_placed_$$mode.log; \
	    grep -q '^CHECKS DONE' $(CHECK_DIR)/check_placed_$$mode.log || { tail -20 $(CHECK_DIR)/check_placed_$$mode.log; exit 1; }; \
	    [ $$status -eq 0 ] || exit 1; \
	done
	@$(MAKE) --no-print-directory check-floorplan

check-floorplan: $(CHECK_DIR)/$(CHECK_STAGE).odb
	@$(CHECK_ENV) $(OPENROAD) scripts/check_floorplan.tcl > $(CHECK_DIR)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(FLOORPLAN|chain|utilization)' $(CHECK_DIR)/check_floorplan.log; \
	    grep -q '^FLOORPLAN DONE' $(CHECK_DIR)/check_floorplan.log || { tail -20 $(CHECK_DIR)/check_floorplan.log; exit 1; }; \
	    exit $$status

# The same check on a lane with two data pins swapped must fail on pin order.
check-floorplan-negative: $(LANE)/$(CHECK_STAGE).odb
	@LEVEL=epm_lane BUILD_DIR=$(LANE) STAGE=$(CHECK_STAGE) DAMAGE=tests/cases/floorplan_swapped_pins.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(LANE)/check_floorplan_negative.log 2>&1; \
	    status=$$?; grep -E '^FLOORPLAN (FAIL|DONE)' $(LANE)/check_floorplan_negative.log; \
	    if [ $$status -ne 0 ] && grep -q 'lane_data\[4\] out of ascending order' $(LANE)/check_floorplan_negative.log; then \
	        echo "negative test passed: the swapped pins were caught"; \
	    else \
	        echo "negative test failed: the swapped pins went through"; exit 1; \
	    fi

# signoff's early run on each level's placed database.
early: $(LANE)/6_place.odb $(TOP)/6_place.odb
	signoff run signoff/epm_lane.toml --early $(LANE)/6_place.odb
	signoff run signoff/batting_epm.toml --early $(TOP)/6_place.odb

# ------------------------------------------------------------------------------
# Level targets
# ------------------------------------------------------------------------------

lane: $(LANE)/6_place.odb $(LANE_VIEWS)
top: $(TOP)/6_place.odb

synth: $(LANE)/1_synth.v $(TOP)/1_synth.v
floorplan: $(LANE)/2_floorplan.odb $(TOP)/2_floorplan.odb
place: $(LANE)/6_place.odb $(TOP)/6_place.odb
abstract: $(LANE_VIEWS)

epm_lane-%: $(LANE)/%.odb ;
batting_epm-%: $(TOP)/%.odb ;

clean-lane:
	rm -rf $(LANE)
clean-top:
	rm -rf $(TOP)
