# ==============================================================================
# Makefile   Batting-EPM implementation flow
# ==============================================================================

# Placement and routing repeat exactly only at one thread count, so it is
# fixed here rather than taken from the environment.
SHELL    := /bin/bash
THREADS  := 8
BUILD    ?= build
CORNERS  ?= ss ff
VIEW_CORNERS := ss ff tt

# Source lists come from each level's design file.
rtl_of    = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL ?= $(call rtl_of,designs/epm_lane.json)
TOP_RTL  ?= $(call rtl_of,design.json)

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS    := yosys
KLAYOUT  := klayout
STAGE    := flow/stage.sh

# A new tool version redoes every stage.
TOOLS := $(shell openroad -version 2>/dev/null | head -1)_$(shell yosys -V 2>/dev/null | cut -d' ' -f2)

export FLOW_HOME THREADS

LANE     := $(BUILD)/epm_lane
TOP      := $(BUILD)/batting_epm

.PHONY: all lane top synth floorplan place route gds views abstract ci-flow check-floorplan \
        check-floorplan-negative early ci-early bumps signoff signoff-lane signoff-top signoff-checks \
        top-views signoff-eco-layout clean-lane clean-top FORCE
.SECONDARY:

all: lane top

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

# Every stage reads the kit, the level's settings and its functional SDC. A
# top stage also reads the lane's views by content, so a new lane view redoes
# the top, and a lane rebuilt to the same views does not.
LANE_VIEW_FILES := $(LANE)/epm_lane.lef $(foreach corner,$(VIEW_CORNERS),$(LANE)/epm_lane_$(corner).lib)

# LANE_MAKE= builds the top on the lane's views and GDS as they stand, without
# bringing the lane up to date first.
LANE_MAKE ?= yes
lane_targets = $(if $(LANE_MAKE),$(1))
level_inputs = flow/common.tcl flow/kit.tcl flow/$(1).tcl sdc/$(1).sdc /opt/signoff/sdc.tcl \
               $(if $(filter batting_epm,$(1)),$(LANE_VIEW_FILES))
level_env    = env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) BLOCK_DIR=$(BUILD) CORNERS="$(CORNERS)" \
               THREADS=$(THREADS) TOOLS="$(TOOLS)"

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(LANE)/1_synth.v: FORCE
	@$(STAGE) $@ $(LANE)/1_synth.log $(LANE_RTL) designs/epm_lane.json flow/synth.tcl flow/kit.tcl flow/epm_lane.tcl -- \
	    $(call level_env,epm_lane) RTL_FILES="$(LANE_RTL)" $(YOSYS) -c flow/synth.tcl

$(TOP)/1_synth.v: FORCE
	@$(STAGE) $@ $(TOP)/1_synth.log $(TOP_RTL) design.json flow/synth.tcl flow/kit.tcl flow/batting_epm.tcl -- \
	    $(call level_env,batting_epm) RTL_FILES="$(TOP_RTL)" $(YOSYS) -c flow/synth.tcl

# ------------------------------------------------------------------------------
# OpenROAD stages, both levels
# ------------------------------------------------------------------------------

# $(call or_stage,LEVEL,STAGE,SCRIPT,PREVIOUS,MORE INPUTS)
define or_stage
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(4) $(if $(filter batting_epm,$(1)),$(call lane_targets,$(LANE_VIEW_FILES))) FORCE
	@$(STAGE) $$@ $(BUILD)/$(1)/$(2).log $(BUILD)/$(1)/$(4).stamp flow/$(3).tcl $(call level_inputs,$(1)) $(5) -- \
	    $(call level_env,$(1)) $(OPENROAD) flow/$(3).tcl
endef

define level_stages
$(call or_stage,$(1),2_floorplan,floorplan,1_synth.v,flow/floorplan_$(1).tcl)
$(call or_stage,$(1),3_scan,scan,2_floorplan.odb)
$(call or_stage,$(1),4_pdn,pdn,3_scan.odb)
$(call or_stage,$(1),5_gplace,gplace,4_pdn.odb,flow/stitch.tcl)
$(call or_stage,$(1),6_place,place,5_gplace.odb,flow/report.tcl)
$(call or_stage,$(1),7_1_cts,cts,6_place.odb,flow/report.tcl)
$(call or_stage,$(1),7_2_grt,groute,7_1_cts.odb,flow/report.tcl)
$(call or_stage,$(1),8_1_route,route,7_2_grt.odb)
$(call or_stage,$(1),8_2_fill,fill,8_1_route.odb,flow/fillers.tcl)
$(call or_stage,$(1),9_eco,eco,8_2_fill.odb,flow/report.tcl flow/fillers.tcl flow/extract.tcl)
endef

$(eval $(call level_stages,epm_lane))
$(eval $(call level_stages,batting_epm))

# The top's clock pins that the ECO rounds leave over the slew limit get
# repeaters in a stage of their own.
$(eval $(call or_stage,batting_epm,9_1_clock,clock_eco,9_eco.odb,flow/eco.tcl flow/report.tcl flow/fillers.tcl flow/extract.tcl))

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Netlist, parasitics and abstract of the finished database. FINAL names the
# stage that they come from.
FINAL     ?= 9_eco
TOP_FINAL_STAGE ?= 9_1_clock
final_of   = $(if $(filter batting_epm,$(1)),$(TOP_FINAL_STAGE),$(FINAL))
final_env  = $(call level_env,$(1)) SOURCE=$(call final_of,$(1))

$(LANE)/final.v: $(LANE)/$(FINAL).odb FORCE
	@$(STAGE) $@ $(@D)/final.log $(@D)/$(FINAL).odb.stamp flow/final.tcl $(call level_inputs,epm_lane) -- \
	    $(call final_env,epm_lane) CORNERS="$(VIEW_CORNERS)" $(OPENROAD) flow/final.tcl

$(TOP)/final.v: $(TOP)/$(TOP_FINAL_STAGE).odb FORCE
	@$(STAGE) $@ $(@D)/final.log $(@D)/$(TOP_FINAL_STAGE).odb.stamp flow/final.tcl $(call level_inputs,batting_epm) -- \
	    $(call final_env,batting_epm) CORNERS="$(VIEW_CORNERS)" $(OPENROAD) flow/final.tcl

# GDS streamed with the platform's layer map, cells kept as instances. The
# top takes the lane's own GDS.
$(LANE)/final.gds: $(LANE)/final.v FORCE
	@$(STAGE) $@ $(LANE)/stream.log $(LANE)/final.v.stamp flow/stream.py -- \
	    env LEVEL=epm_lane BUILD_DIR=$(LANE) $(KLAYOUT) -zz -r flow/stream.py

$(TOP)/final.gds: $(TOP)/final.v $(call lane_targets,$(LANE)/final.gds $(LANE)/epm_lane.lef) FORCE
	@$(STAGE) $@ $(TOP)/stream.log $(TOP)/final.v.stamp $(LANE)/final.gds.stamp $(LANE)/epm_lane.lef.stamp \
	    flow/stream.py -- env LEVEL=batting_epm BUILD_DIR=$(TOP) $(KLAYOUT) -zz -r flow/stream.py

# The lane's views are written one corner a session, from the database that
# LANE_VIEWS_FROM names: a placed lane lets the top start early.
LANE_VIEWS_FROM ?= $(FINAL)
view_env = $(call level_env,epm_lane) SOURCE=$(LANE_VIEWS_FROM)

$(LANE)/epm_lane.lef: $(LANE)/$(LANE_VIEWS_FROM).odb FORCE
	@$(STAGE) $@ $(LANE)/abstract_lef.log $(LANE)/$(LANE_VIEWS_FROM).odb.stamp flow/abstract.tcl \
	    $(call level_inputs,epm_lane) -- $(view_env) VIEW=lef CORNERS=ss $(OPENROAD) flow/abstract.tcl

$(LANE)/epm_lane_%.lib: $(LANE)/$(LANE_VIEWS_FROM).odb FORCE
	@$(STAGE) $@ $(LANE)/abstract_$*.log $(LANE)/$(LANE_VIEWS_FROM).odb.stamp flow/abstract.tcl \
	    $(call level_inputs,epm_lane) -- $(view_env) VIEW=lib CORNERS=$* $(OPENROAD) flow/abstract.tcl

# The top's own abstract keeps the host-bus tracks of M7 open.
# Its supply pins are the M9 straps alone, where the chip's bumps join it.
$(TOP)/batting_epm.lef: $(TOP)/$(TOP_FINAL_STAGE).odb FORCE
	@$(STAGE) $@ $(TOP)/abstract_lef.log $(TOP)/$(TOP_FINAL_STAGE).odb.stamp flow/abstract.tcl flow/lef_supply_pins.py \
	    $(call level_inputs,batting_epm) -- $(call final_env,batting_epm) VIEW=lef CORNERS=ss \
	    sh -c '$(OPENROAD) flow/abstract.tcl && python3 flow/lef_supply_pins.py $@ M9'

$(TOP)/batting_epm_%.lib: $(TOP)/$(TOP_FINAL_STAGE).odb FORCE
	@$(STAGE) $@ $(TOP)/abstract_$*.log $(TOP)/$(TOP_FINAL_STAGE).odb.stamp flow/abstract.tcl \
	    $(call level_inputs,batting_epm) -- $(call final_env,batting_epm) VIEW=lib CORNERS=$* $(OPENROAD) flow/abstract.tcl

TOP_VIEW_FILES := $(TOP)/batting_epm.lef $(foreach corner,$(VIEW_CORNERS),$(TOP)/batting_epm_$(corner).lib)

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

# signoff's early run on each level's placed database, one level after the
# other, since each run empties its own folder.
EARLY_STAGE ?= 6_place
early: $(LANE)/$(EARLY_STAGE).odb $(TOP)/$(EARLY_STAGE).odb
	signoff run signoff/epm_lane.toml --early $(LANE)/$(EARLY_STAGE).odb
	signoff run signoff/batting_epm.toml --early $(TOP)/$(EARLY_STAGE).odb

# CI's early runs: the lane as CI placed it, and the top after scan
# insertion, whose shift SDC names the scan flops. The top's floorplan reads
# views of the globally placed lane.
ci-early: $(LANE)/5_gplace.odb
	@$(MAKE) --no-print-directory LANE_VIEWS_FROM=5_gplace $(TOP)/3_scan.odb
	signoff run signoff/epm_lane.toml --early $(LANE)/5_gplace.odb
	signoff run signoff/batting_epm.toml --early $(TOP)/3_scan.odb

# The top's bump feed points for IR drop, written from its M9 straps into
# signoff/batting_epm_bumps.toml, which is committed.
bumps: $(TOP)/4_pdn.odb
	@BUILD_DIR=$(TOP) STAGE=4_pdn $(OPENROAD) flow/bumps.tcl > $(TOP)/bumps.log 2>&1 \
	    || { tail -20 $(TOP)/bumps.log; exit 1; }
	@grep '^Bumps' $(TOP)/bumps.log

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Both levels to GDS and views, release 1.2's ECO of the top and release
# 1.3's recovery of both levels, signoff on each, and the project's own
# measurements on every top. The lane's sign-off runs beside the top's build, and the own
# checks beside the top's sign-off. Every step runs, and the first failure
# sets the status. Each step's wall time is printed, for the runs table.
SIGNOFF_JOBS ?= 4
comma := ,
SIGNOFF_ARGS ?=
timed = start=$$(date +%s); $(1); code=$$?; echo "signoff step $(2): $$(( $$(date +%s) - start )) s, status $$code"; [ $$code -eq 0 ]

# Defined ahead of the rules that name them, which make expands on reading.
# Defined further down, they were empty there, and run 28's top-views step
# wrote the top's views without its netlist and GDS.
LANE_FINAL := $(LANE)/final.v $(LANE)/final.gds
TOP_FINAL  := $(TOP)/final.v $(TOP)/final.gds

signoff:
	@status=0; \
	$(call timed,$(MAKE) --no-print-directory lane,lane build) || status=1; \
	$(call timed,$(MAKE) --no-print-directory -k -j 2 signoff-lane top-views,lane sign-off beside top build) || status=1; \
	$(call timed,$(MAKE) --no-print-directory -k -j 4 signoff-top signoff-checks signoff-eco-layout power-lane,top sign-off beside own checks$(comma) the ECO and the lane's recovery) || status=1; \
	$(call timed,$(MAKE) --no-print-directory -k -j 4 signoff-eco eco-checks signoff-power-lane power-top,ECO and recovered lane sign-off beside the ECO's checks and the top's recovery) || status=1; \
	$(call timed,$(MAKE) --no-print-directory -k -j 3 signoff-power-top power-checks fix-lane,recovered top sign-off beside its own checks and the lane's functional ECO) || status=1; \
	$(call timed,$(MAKE) --no-print-directory -k -j 2 signoff-fix-lane fix-top,mended lane sign-off beside the top's functional ECO) || status=1; \
	$(call timed,$(MAKE) --no-print-directory -k -j 2 signoff-fix-top fix-checks,mended top sign-off beside its own checks) || status=1; \
	exit $$status

top-views: $(TOP_FINAL) $(TOP_VIEW_FILES)

# Each sign-off run waits for its level's views, so that a failed build is
# not judged on missing files, and each step keeps going past a failed
# target (-k). In the closure run the lane's sign-off ran beside a lane build
# that had stopped, failed, and so stopped the top's build beside it.
signoff-lane: $(LANE_FINAL) $(LANE_VIEW_FILES)
	signoff run signoff/epm_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-top: $(TOP_FINAL) $(TOP_VIEW_FILES)
	signoff run signoff/batting_epm.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The own checks and the ECO wait for the top's files. In run 44 the top's
# global route crashed once (signal 11 in the router) in the step before,
# and the checks and the ECO beside the top's rebuild then read files that
# were not there yet.
signoff-eco-layout: $(TOP_FINAL) $(TOP_VIEW_FILES)
	@$(MAKE) --no-print-directory eco-layout

signoff-checks: $(TOP_FINAL) $(TOP_VIEW_FILES)
	@status=0; \
	$(MAKE) --no-print-directory -j 2 -f scripts/checks.mk checks || status=1; \
	$(MAKE) --no-print-directory -f tb/tb.mk TB_BUILD=$(BUILD)/tb xcheck || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Level targets
# ------------------------------------------------------------------------------


lane: $(LANE_FINAL) $(LANE_VIEW_FILES)
top: $(TOP_FINAL)

synth: $(LANE)/1_synth.v $(TOP)/1_synth.v
floorplan: $(LANE)/2_floorplan.odb $(TOP)/2_floorplan.odb
place: $(LANE)/6_place.odb $(TOP)/6_place.odb
route: $(LANE)/8_2_fill.odb $(TOP)/8_2_fill.odb
gds: $(LANE_FINAL) $(TOP_FINAL)
abstract: $(LANE_VIEW_FILES)
views: $(LANE_VIEW_FILES) $(TOP_VIEW_FILES)

epm_lane-%: $(LANE)/%.odb ;
batting_epm-%: $(TOP)/%.odb ;

clean-lane:
	rm -rf $(LANE)
clean-top:
	rm -rf $(TOP)

# Landing checks, own measurements and the hand-off set
include ci.mk
include scripts/checks.mk
-include scripts/handoff.mk
include eco/eco.mk
include tests/unit/unit.mk
include scripts/pictures.mk
include eco/power.mk
include eco/fix.mk
