# ==============================================================================
# power.mk   Release 1.3 power and area recovery on both levels
# ==============================================================================

# Each level's recovery starts from release 1.2's routed database, read by
# content and never rebuilt from here. The top's recovery reads the
# recovered lane's views through release 1.3's folder.
LANE_POWER    := $(BUILD)/epm_lane_power
TOP_POWER     := $(BUILD)/batting_epm_power
RELEASE_POWER := $(BUILD)/release_1.3

LANE_POWER_VIEWS := $(LANE_POWER)/epm_lane.lef $(VIEW_CORNERS:%=$(LANE_POWER)/epm_lane_%.lib)
LANE_POWER_FINAL := $(LANE_POWER)/final.v $(LANE_POWER)/final.gds
TOP_POWER_VIEWS  := $(TOP_POWER)/batting_epm.lef $(VIEW_CORNERS:%=$(TOP_POWER)/batting_epm_%.lib)
TOP_POWER_FINAL  := $(TOP_POWER)/final.v $(TOP_POWER)/final.gds

lane_power_env = $(call level_env,epm_lane) BUILD_DIR=$(LANE_POWER)
top_power_env  = $(call level_env,batting_epm) BUILD_DIR=$(TOP_POWER) BLOCK_DIR=$(RELEASE_POWER)
power_inputs   = flow/power_recovery.tcl flow/extract.tcl flow/report.tcl flow/fillers.tcl

.PHONY: power-lane power-top power-release-folder signoff-power-lane signoff-power-top power-checks \
        power-except

power-lane: $(LANE_POWER_FINAL) $(LANE_POWER_VIEWS)
power-top: $(TOP_POWER_FINAL) $(TOP_POWER_VIEWS)

# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------

$(LANE_POWER)/9_power.odb: $(LANE)/$(FINAL).odb FORCE
	@$(STAGE) $@ $(LANE_POWER)/9_power.log $(LANE)/$(FINAL).odb.stamp $(power_inputs) \
	    $(call level_inputs,epm_lane) -- \
	    $(lane_power_env) START=$(LANE)/$(FINAL).odb START_SPEF=$(LANE)/$(FINAL).spef $(OPENROAD) flow/power_recovery.tcl

$(LANE_POWER)/final.v: $(LANE_POWER)/9_power.odb FORCE
	@$(STAGE) $@ $(LANE_POWER)/final.log $(LANE_POWER)/9_power.odb.stamp flow/final.tcl $(call level_inputs,epm_lane) -- \
	    $(lane_power_env) SOURCE=9_power CORNERS="$(VIEW_CORNERS)" $(OPENROAD) flow/final.tcl

$(LANE_POWER)/final.gds: $(LANE_POWER)/final.v FORCE
	@$(STAGE) $@ $(LANE_POWER)/stream.log $(LANE_POWER)/final.v.stamp flow/stream.py -- \
	    env LEVEL=epm_lane BUILD_DIR=$(LANE_POWER) $(KLAYOUT) -zz -r flow/stream.py

# One corner a session, as for the released lane
$(LANE_POWER)/epm_lane.lef: $(LANE_POWER)/9_power.odb FORCE
	@$(STAGE) $@ $(LANE_POWER)/abstract_lef.log $(LANE_POWER)/9_power.odb.stamp flow/abstract.tcl \
	    $(call level_inputs,epm_lane) -- $(lane_power_env) SOURCE=9_power VIEW=lef CORNERS=ss $(OPENROAD) flow/abstract.tcl

$(LANE_POWER)/epm_lane_%.lib: $(LANE_POWER)/9_power.odb FORCE
	@$(STAGE) $@ $(LANE_POWER)/abstract_$*.log $(LANE_POWER)/9_power.odb.stamp flow/abstract.tcl \
	    $(call level_inputs,epm_lane) -- $(lane_power_env) SOURCE=9_power VIEW=lib CORNERS=$* $(OPENROAD) flow/abstract.tcl

# ------------------------------------------------------------------------------
# Release 1.3 folder
# ------------------------------------------------------------------------------

# The own checks, the hand-off and the top's sessions read a level from
# FOLDER/LEVEL, so release 1.3's folder links the recovered levels under
# those names. The scan-stage link is dated back, as in release 1.2's.
POWER_TOP_FILES := final.v final.def final.gds $(VIEW_CORNERS:%=final_%.spef) batting_epm.lef \
                   $(VIEW_CORNERS:%=batting_epm_%.lib)

power-release-folder:
	@mkdir -p $(RELEASE_POWER)/batting_epm
	@ln -sfn ../epm_lane_power $(RELEASE_POWER)/epm_lane
	@ln -sfn ../epm_lane/scan_chains.rpt $(LANE_POWER)/scan_chains.rpt
	@ln -sfn ../epm_lane/3_scan.odb $(LANE_POWER)/3_scan.odb
	@touch -h -d '2000-01-01 00:00:00' $(LANE_POWER)/3_scan.odb
	@for file in $(POWER_TOP_FILES); do ln -sfn ../../batting_epm_power/$$file $(RELEASE_POWER)/batting_epm/$$file; done
	@ln -sfn ../../batting_epm_eco/scan_chains.rpt $(RELEASE_POWER)/batting_epm/scan_chains.rpt
	@ln -sfn ../../batting_epm_power/final.odb $(RELEASE_POWER)/batting_epm/9_9_power.odb
	@ln -sfn ../../batting_epm_eco/$(ECO_SCAN_STAGE).odb $(RELEASE_POWER)/batting_epm/3_scan.odb
	@touch -h -d '2000-01-01 00:00:00' $(RELEASE_POWER)/batting_epm/3_scan.odb

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

$(TOP_POWER)/9_power.odb: $(ECO)/9_1_eco.odb $(LANE_POWER_VIEWS) FORCE
	@$(MAKE) --no-print-directory power-release-folder
	@$(STAGE) $@ $(TOP_POWER)/9_power.log $(ECO)/9_1_eco.odb.stamp $(LANE_POWER_VIEWS) $(power_inputs) \
	    $(call level_inputs,batting_epm) -- \
	    $(top_power_env) START=$(ECO)/9_1_eco.odb START_SPEF=$(ECO)/9_1_eco.spef $(OPENROAD) flow/power_recovery.tcl

# The recovery judges its changes on the start's extraction. Routed and
# extracted afresh, run 46's top missed hold at ring-clock scan-in pins by
# up to 4.3 ps (SS), so a timing stage brings every endpoint back to the
# start's lines in routed rounds. The lane's recovery met them as routed.
TOP_POWER_STAGE := 9_power_abstract

$(TOP_POWER)/9_power_hold.odb: $(TOP_POWER)/9_power.odb FORCE
	@$(STAGE) $@ $(TOP_POWER)/9_power_hold.log $(TOP_POWER)/9_power.odb.stamp $(LANE_POWER_VIEWS) \
	    flow/power_hold.tcl flow/extract.tcl flow/report.tcl flow/fillers.tcl $(call level_inputs,batting_epm) -- \
	    $(top_power_env) $(OPENROAD) flow/power_hold.tcl

# The top's database then takes the recovered lane's abstract: release 1.2's
# lane master lacks the RVT implant obstructions, and sign-off's macros
# check compares the two (run 51).
$(TOP_POWER)/9_power_abstract.odb: $(TOP_POWER)/9_power_hold.odb $(LANE_POWER_VIEWS) FORCE
	@$(STAGE) $@ $(TOP_POWER)/9_power_abstract.log $(TOP_POWER)/9_power_hold.odb.stamp $(LANE_POWER)/epm_lane.lef.stamp \
	    flow/power_abstract.tcl $(call level_inputs,batting_epm) -- \
	    $(top_power_env) SOURCE=9_power_hold STAGE=9_power_abstract $(OPENROAD) flow/power_abstract.tcl

$(TOP_POWER)/final.v: $(TOP_POWER)/$(TOP_POWER_STAGE).odb FORCE
	@$(STAGE) $@ $(TOP_POWER)/final.log $(TOP_POWER)/$(TOP_POWER_STAGE).odb.stamp flow/final.tcl $(LANE_POWER_VIEWS) \
	    $(call level_inputs,batting_epm) -- \
	    $(top_power_env) SOURCE=$(TOP_POWER_STAGE) CORNERS="$(VIEW_CORNERS)" $(OPENROAD) flow/final.tcl

$(TOP_POWER)/final.gds: $(TOP_POWER)/final.v $(LANE_POWER_FINAL) FORCE
	@$(STAGE) $@ $(TOP_POWER)/stream.log $(TOP_POWER)/final.v.stamp $(LANE_POWER)/final.gds.stamp \
	    $(LANE_POWER)/epm_lane.lef.stamp flow/stream.py -- \
	    env LEVEL=batting_epm BUILD_DIR=$(TOP_POWER) BLOCK_DIR=$(RELEASE_POWER) $(KLAYOUT) -zz -r flow/stream.py

$(TOP_POWER)/batting_epm.lef: $(TOP_POWER)/$(TOP_POWER_STAGE).odb FORCE
	@$(STAGE) $@ $(TOP_POWER)/abstract_lef.log $(TOP_POWER)/$(TOP_POWER_STAGE).odb.stamp flow/abstract.tcl flow/lef_supply_pins.py \
	    $(LANE_POWER_VIEWS) $(call level_inputs,batting_epm) -- $(top_power_env) SOURCE=$(TOP_POWER_STAGE) VIEW=lef CORNERS=ss \
	    sh -c '$(OPENROAD) flow/abstract.tcl && python3 flow/lef_supply_pins.py $@ M9'

$(TOP_POWER)/batting_epm_%.lib: $(TOP_POWER)/$(TOP_POWER_STAGE).odb FORCE
	@$(STAGE) $@ $(TOP_POWER)/abstract_$*.log $(TOP_POWER)/$(TOP_POWER_STAGE).odb.stamp flow/abstract.tcl \
	    $(LANE_POWER_VIEWS) $(call level_inputs,batting_epm) -- $(top_power_env) SOURCE=$(TOP_POWER_STAGE) VIEW=lib CORNERS=$* \
	    $(OPENROAD) flow/abstract.tcl

# ------------------------------------------------------------------------------
# Sign-off and own checks
# ------------------------------------------------------------------------------

# The cells that each recovery removed stand under [frozen] except in its
# configuration, written from the stage's change list.
power-except: $(LANE_POWER)/9_power.odb $(TOP_POWER)/$(TOP_POWER_STAGE).odb
	python3 eco/power_except.py $(LANE_POWER)/9_power_changes.txt signoff/epm_lane_power.toml
	python3 eco/power_except.py $(TOP_POWER)/9_power_changes.txt signoff/batting_epm_power.toml \
	    $(TOP_POWER)/9_power_hold_changes.txt

signoff-power-lane: $(LANE_POWER_FINAL) $(LANE_POWER_VIEWS)
	signoff run signoff/epm_lane_power.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(POWER_SIGNOFF_ARGS)

signoff-power-top: eco-sources $(TOP_POWER_FINAL) $(TOP_POWER_VIEWS)
	signoff run signoff/batting_epm_power.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(POWER_SIGNOFF_ARGS)

power-checks: eco-sources $(TOP_POWER_FINAL) $(TOP_POWER_VIEWS) $(LANE_POWER_FINAL)
	@$(MAKE) --no-print-directory power-release-folder
	@status=0; \
	$(MAKE) --no-print-directory -j 2 -f scripts/checks.mk BUILD=$(RELEASE_POWER) checks || status=1; \
	$(MAKE) --no-print-directory -f tb/tb.mk TB_BUILD=$(TOP_POWER)/tb TB_RTL="$(ECO_RTL)" \
	    XCHECK_TB=$(ECO_SRC)/tb/x_check_tb.sv xcheck || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------------------

# Power at TT with the workload's activity as release 1.2's sign-off runs
# took it, by group and origin, before and after the recovery. The cell
# lists of earlier stages tell where each cell came from.
POWER_ANALYSIS := $(BUILD)/power_analysis
LANE_ORIGIN_STAGES := 3_scan 6_place 7_1_cts 7_2_grt 9_eco
TOP_ORIGIN_STAGES  := 3_scan 6_place 7_1_cts 7_2_grt 9_eco 9_1_clock
groups_run = env LEVEL=$(1) BLOCK_DIR=$(2) MODE=$(3) DB=$(4) OUT=$(5) $(6) \
             openroad -no_init -no_splash -exit -threads 2 scripts/power_groups.tcl > $(5).log 2>&1 \
             || { tail -5 $(5).log; exit 1; }

.PHONY: power-analysis

power-analysis: $(LANE_POWER)/9_power.odb $(TOP_POWER)/$(TOP_POWER_STAGE).odb
	@mkdir -p $(POWER_ANALYSIS)
	@for stage in $(LANE_ORIGIN_STAGES); do \
	    $(call groups_run,epm_lane,$(BUILD),cells,$(LANE)/$$stage.odb,$(POWER_ANALYSIS)/lane_$$stage.tsv); done
	@for stage in $(TOP_ORIGIN_STAGES); do \
	    $(call groups_run,batting_epm,$(BUILD),cells,$(TOP)/$$stage.odb,$(POWER_ANALYSIS)/top_$$stage.tsv); done
	@$(call groups_run,epm_lane,$(BUILD),power,$(LANE)/$(FINAL).odb,$(POWER_ANALYSIS)/lane_start.tsv,\
	    SDC=$(LANE)/$(FINAL).sdc SPEF=$(LANE)/$(FINAL).spef ACTIVITY=$(BUILD)/signoff/epm_lane/activity/activity.tcl)
	@$(call groups_run,epm_lane,$(BUILD),power,$(LANE_POWER)/9_power.odb,$(POWER_ANALYSIS)/lane_after.tsv,\
	    SDC=$(LANE_POWER)/9_power.sdc SPEF=$(LANE_POWER)/9_power.spef ACTIVITY=$(BUILD)/signoff/epm_lane/activity/activity.tcl)
	@$(call groups_run,batting_epm,$(BUILD),power,$(ECO)/9_1_eco.odb,$(POWER_ANALYSIS)/top_start.tsv,\
	    SDC=$(ECO)/9_1_eco.sdc SPEF=$(ECO)/9_1_eco.spef ACTIVITY=$(BUILD)/signoff/batting_epm_eco/activity/activity.tcl)
	@$(call groups_run,batting_epm,$(RELEASE_POWER),power,$(TOP_POWER)/$(TOP_POWER_STAGE).odb,$(POWER_ANALYSIS)/top_after.tsv,\
	    SDC=$(TOP_POWER)/$(TOP_POWER_STAGE).sdc SPEF=$(TOP_POWER)/$(TOP_POWER_STAGE).spef ACTIVITY=$(BUILD)/signoff/batting_epm_eco/activity/activity.tcl)
	@python3 scripts/power_report.py --before $(POWER_ANALYSIS)/lane_start.tsv --after $(POWER_ANALYSIS)/lane_after.tsv \
	    $(foreach stage,$(LANE_ORIGIN_STAGES),--origin $(stage)=$(POWER_ANALYSIS)/lane_$(stage).tsv) \
	    --changes $(LANE_POWER)/9_power_changes.txt > $(POWER_ANALYSIS)/lane.txt
	@python3 scripts/power_report.py --before $(POWER_ANALYSIS)/top_start.tsv --after $(POWER_ANALYSIS)/top_after.tsv \
	    $(foreach stage,$(TOP_ORIGIN_STAGES),--origin $(stage)=$(POWER_ANALYSIS)/top_$(stage).tsv) \
	    --origin eco=$(POWER_ANALYSIS)/top_start.tsv \
	    --changes $(TOP_POWER)/9_power_changes.txt --changes $(TOP_POWER)/9_power_hold_changes.txt > $(POWER_ANALYSIS)/top.txt
	@echo "power-analysis: $(POWER_ANALYSIS)/lane.txt and top.txt"

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# Release 1.3's set (make handoff-1.3); make handoff builds the newest
# release's (eco/fix.mk).
.PHONY: power-handoff handoff-1.3

handoff-1.3: power-handoff

power-handoff: power-release-folder
	@$(MAKE) --no-print-directory -f scripts/handoff.mk BUILD=$(RELEASE_POWER) RUN='$(RUN)' \
	    RELEASE='1.3: top from the recovery database build/batting_epm_power/final.odb, lane from build/epm_lane_power/final.odb' handoff-set

# ------------------------------------------------------------------------------
# Clock-pin slew at TT
# ------------------------------------------------------------------------------

# The recovery judges clock-pin slew at SS. This reads every register and
# SRAM clock pin at TT, as sign-off does, and fails above the limit of
# 60 ps. The tree cells' own inputs are left out here, as in sign-off: a
# lane tree input read 65.4 ps at TT in release 1.2.
.PHONY: power-clock-slew

POWER_CLOCK_SLEW_PS ?= 60

power-clock-slew: $(LANE_POWER)/9_power.odb $(TOP_POWER)/$(TOP_POWER_STAGE).odb
	@for level in epm_lane batting_epm; do \
	    folder=$$( [ $$level = epm_lane ] && echo $(LANE_POWER) || echo $(TOP_POWER) ); \
	    input=$$( [ $$level = epm_lane ] && echo 9_power || echo $(TOP_POWER_STAGE) ); \
	    env LEVEL=$$level BUILD_DIR=$$folder BLOCK_DIR=$(RELEASE_POWER) CORNERS=tt THREADS=4 ECO_STEP=clock_slew \
	        INPUT=$$input LIMIT_PS=0 OUT=$$folder/9_power_clock_slew.txt \
	        $(OPENROAD) flow/eco.tcl > $$folder/9_power_clock_slew.log 2>&1 \
	        || { tail -5 $$folder/9_power_clock_slew.log; exit 1; }; \
	    grep -q '^Clock pins' $$folder/9_power_clock_slew.log || exit 1; \
	    grep -v '^{\?\(clkbuf\|cclk_\)' $$folder/9_power_clock_slew.txt | sort -k2 -g | tail -1 | awk -v level=$$level -v limit=$(POWER_CLOCK_SLEW_PS) \
	        '{ printf "CLOCK SLEW %s: worst %s ps at TT, %s, limit %s ps\n", level, $$2, $$1, limit; exit ($$2 > limit) }' || exit 1; \
	done
