# ==============================================================================
# Makefile   Batting-EPM implementation flow
# ==============================================================================

SHELL    := /bin/bash
THREADS  ?= 8
BUILD    ?= build
CORNERS  ?= ss ff
RTL      ?= rtl/epm_pkg.sv $(filter-out rtl/epm_pkg.sv,$(sort $(wildcard rtl/*.sv)))

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS    := yosys

export FLOW_HOME THREADS

LANE     := $(BUILD)/epm_lane
TOP      := $(BUILD)/batting_epm
LEVEL_ENV = LEVEL=$* BUILD_DIR=$(BUILD)/$* BLOCK_DIR=$(BUILD) CORNERS="$(CORNERS)"

# Runs a stage with its log beside the database, and shows the tail on failure.
define run_stage
	@mkdir -p $(@D)
	@echo "== $* $(1)"
	@$(LEVEL_ENV) $(OPENROAD) flow/$(1).tcl > $(@D)/$(2).log 2>&1 || { tail -30 $(@D)/$(2).log; exit 1; }
endef

.PHONY: all lane top synth floorplan place abstract ci-flow check-floorplan \
        check-floorplan-negative early clean-lane clean-top help
.SECONDARY:

all: lane top

# ------------------------------------------------------------------------------
# Stages, any level
# ------------------------------------------------------------------------------

$(BUILD)/%/1_synth.v: $(RTL) flow/synth.tcl flow/kit.tcl flow/%.tcl
	@mkdir -p $(@D)
	@echo "== $* synth"
	@$(LEVEL_ENV) RTL_FILES="$(RTL)" $(YOSYS) -q -l $(@D)/1_synth.log -c flow/synth.tcl > /dev/null \
	    || { tail -30 $(@D)/1_synth.log; exit 1; }

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/1_synth.v flow/floorplan.tcl flow/floorplan_%.tcl flow/common.tcl sdc/%.sdc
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

$(TOP)/2_floorplan.odb: $(LANE_VIEWS)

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
