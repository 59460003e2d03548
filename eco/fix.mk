# ==============================================================================
# fix.mk   Release 1.4 functional ECO on release 1.3's levels
# ==============================================================================

# Release 1.4 mends two faults of the function on release 1.3's routed
# databases: the configuration push's take, and status word 8. Both levels
# change, so the lane's ECO comes first and the top's reads its views.
FIX_SRC      := $(BUILD)/fix_src
FIX_LANE     := $(BUILD)/epm_lane_fix
FIX_TOP      := $(BUILD)/batting_epm_fix
RELEASE_FIX  := $(BUILD)/release_1.4
FIX_PATCHES  := $(sort $(wildcard eco/release_1_4/*.patch))

FIX_LANE_RTL  = $(call rtl_of,$(FIX_SRC)/epm_lane.json)
FIX_TOP_RTL   = $(call rtl_of,$(FIX_SRC)/design.json)

FIX_LANE_VIEWS := $(FIX_LANE)/epm_lane.lef $(VIEW_CORNERS:%=$(FIX_LANE)/epm_lane_%.lib)
FIX_LANE_FINAL := $(FIX_LANE)/final.v $(FIX_LANE)/final.gds
FIX_TOP_VIEWS  := $(FIX_TOP)/batting_epm.lef $(VIEW_CORNERS:%=$(FIX_TOP)/batting_epm_%.lib)
FIX_TOP_FINAL  := $(FIX_TOP)/final.v $(FIX_TOP)/final.gds

fix_lane_env = $(call level_env,epm_lane) BUILD_DIR=$(FIX_LANE)
fix_top_env  = $(call level_env,batting_epm) BUILD_DIR=$(FIX_TOP) BLOCK_DIR=$(RELEASE_FIX)
fix_rounds   = flow/fix_rounds.tcl flow/eco.tcl flow/extract.tcl flow/report.tcl flow/fillers.tcl

.PHONY: fix-sources fix-lane fix-top fix-release-folder signoff-fix-lane signoff-fix-top fix-checks \
        fix-except fix-except-lane fix-except-top fix-unit-test

fix-lane: $(FIX_LANE_FINAL) $(FIX_LANE_VIEWS)
fix-top: $(FIX_TOP_FINAL) $(FIX_TOP_VIEWS)

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# Release 1.2's copy with release 1.4's patches after it, and a design file
# for each level.
fix-sources: $(FIX_SRC)/design.json

$(FIX_SRC)/design.json: FORCE
	@set -e; tmp=$$(mktemp -d); \
	    mkdir -p $$tmp/src/tests; cp -r rtl tb model $$tmp/src/; cp -r tests/unit $$tmp/src/tests/; \
	    for patch in $(ECO_PATCHES) $(FIX_PATCHES); do patch -s -p1 -d $$tmp/src < $$patch; done; \
	    python3 eco/design_json.py design.json $(FIX_SRC) > $$tmp/src/design.json; \
	    python3 eco/design_json.py designs/epm_lane.json $(FIX_SRC) > $$tmp/src/epm_lane.json; \
	    ln -s $(CURDIR)/tests/cases $$tmp/src/tests/cases; \
	    mkdir -p $(FIX_SRC); rsync -rlc --delete $$tmp/src/ $(FIX_SRC)/; rm -rf $$tmp

# The event path's record balance, release 1.2's known miss, on the mended
# copy: every record made is taken or counted lost. It passes on its own
# PASS line with no FAIL line.
FIX_BALANCE_DIR := $(BUILD)/unit/fifo_balance_fix
FIX_BALANCE_RTL  = $(addprefix $(FIX_SRC)/rtl/,epm_pkg.sv sync_2ff.sv reset_sync.sv flush_handshake.sv \
                   error_event.sv event_fifo.sv sram_256x32.sv sram_256x64.sv table_engine.sv) \
                   sim/fakeram7_256x32.sv sim/fakeram_256x64.sv

fix-unit-test: fix-sources
	@mkdir -p $(FIX_BALANCE_DIR)
	@iverilog -g2012 -o $(FIX_BALANCE_DIR)/fifo_balance.vvp $(FIX_BALANCE_RTL) $(FIX_SRC)/tests/unit/fifo_balance_tb.sv \
	    > $(FIX_BALANCE_DIR)/build.log 2>&1 || { cat $(FIX_BALANCE_DIR)/build.log; exit 1; }
	@timeout 600 vvp -n $(FIX_BALANCE_DIR)/fifo_balance.vvp > $(FIX_BALANCE_DIR)/fifo_balance.log 2>&1; \
	    grep '^CASE\|^FAIL\|^PASS' $(FIX_BALANCE_DIR)/fifo_balance.log; \
	    grep -q '^PASS fifo_balance_tb' $(FIX_BALANCE_DIR)/fifo_balance.log && ! grep -q '^FAIL' $(FIX_BALANCE_DIR)/fifo_balance.log \
	    || { echo "fix-unit-test: record balance FAILED, see $(FIX_BALANCE_DIR)/fifo_balance.log"; exit 1; }
	@echo "fix-unit-test: PASS fifo_balance_tb (release 1.4)"

# ------------------------------------------------------------------------------
# Synthesis and changed registers
# ------------------------------------------------------------------------------

$(FIX_LANE)/1_synth.v: $(FIX_SRC)/design.json FORCE
	@$(STAGE) $@ $(FIX_LANE)/1_synth.log $(FIX_LANE_RTL) $(FIX_SRC)/epm_lane.json flow/synth.tcl flow/kit.tcl flow/epm_lane.tcl -- \
	    $(fix_lane_env) RTL_FILES="$(FIX_LANE_RTL)" $(YOSYS) -c flow/synth.tcl

$(FIX_TOP)/1_synth.v: $(FIX_SRC)/design.json FORCE
	@$(STAGE) $@ $(FIX_TOP)/1_synth.log $(FIX_TOP_RTL) $(FIX_SRC)/design.json flow/synth.tcl flow/kit.tcl flow/batting_epm.tcl -- \
	    $(call level_env,batting_epm) BUILD_DIR=$(FIX_TOP) RTL_FILES="$(FIX_TOP_RTL)" $(YOSYS) -c flow/synth.tcl

$(FIX_LANE)/eco_registers.txt: $(FIX_SRC)/design.json FORCE
	@$(STAGE) $@ $(FIX_LANE)/eco_registers.log $(LANE_RTL) $(FIX_LANE_RTL) flow/fix_registers.tcl flow/kit.tcl flow/epm_lane.tcl -- \
	    env LEVEL=epm_lane BUILD_DIR=$(FIX_LANE) FROZEN_RTL="$(LANE_RTL)" PATCHED_RTL="$(FIX_LANE_RTL)" \
	    $(YOSYS) -c flow/fix_registers.tcl

$(FIX_TOP)/eco_registers.txt: $(FIX_SRC)/design.json $(ECO_SRC)/design.json FORCE
	@$(STAGE) $@ $(FIX_TOP)/eco_registers.log $(ECO_RTL) $(FIX_TOP_RTL) flow/fix_registers.tcl flow/kit.tcl flow/batting_epm.tcl -- \
	    env LEVEL=batting_epm BUILD_DIR=$(FIX_TOP) FROZEN_RTL="$(ECO_RTL)" PATCHED_RTL="$(FIX_TOP_RTL)" \
	    $(YOSYS) -c flow/fix_registers.tcl

# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------

# Cone copy, dead registers, sweep, scan and placement on release 1.3's lane,
# with every start cell locked; then release 1.2's routing rounds, which here
# take every pin without access that a route names, and its electrical
# round, in this folder.
$(FIX_LANE)/9_eco_1_edit.odb: $(FIX_LANE)/eco_registers.txt $(FIX_LANE)/1_synth.v $(LANE_POWER_FINAL) FORCE
	@$(STAGE) $@ $(FIX_LANE)/eco_patch.log $(FIX_LANE)/eco_registers.txt.stamp $(FIX_LANE)/1_synth.v.stamp \
	    $(LANE_POWER)/final.odb $(LANE_POWER)/final_ss.spef $(LANE)/scan_chains.rpt \
	    flow/fix_patch.tcl flow/fix_cones.py flow/fillers.tcl $(call level_inputs,epm_lane) -- \
	    $(fix_lane_env) START=$(LANE_POWER)/final.odb START_SPEF=$(LANE_POWER)/final_ss.spef \
	    START_CHAINS=$(LANE)/scan_chains.rpt PATCHED=$(FIX_LANE)/1_synth.v REGISTERS=$(FIX_LANE)/eco_registers.txt \
	    $(OPENROAD) flow/fix_patch.tcl

$(FIX_LANE)/9_eco.odb: $(FIX_LANE)/9_eco_1_edit.odb FORCE
	@$(STAGE) $@ $(FIX_LANE)/9_eco.log $(FIX_LANE)/9_eco_1_edit.odb.stamp $(fix_rounds) $(call level_inputs,epm_lane) -- \
	    $(fix_lane_env) $(OPENROAD) flow/fix_rounds.tcl

$(FIX_LANE)/9_1_eco.odb: $(FIX_LANE)/9_eco.odb FORCE
	@$(STAGE) $@ $(FIX_LANE)/9_1_eco.log $(FIX_LANE)/9_eco.odb.stamp flow/eco_electrical.tcl $(fix_rounds) \
	    $(call level_inputs,epm_lane) -- $(fix_lane_env) $(OPENROAD) flow/eco_electrical.tcl

$(FIX_LANE)/final.v: $(FIX_LANE)/9_1_eco.odb FORCE
	@$(STAGE) $@ $(FIX_LANE)/final.log $(FIX_LANE)/9_1_eco.odb.stamp flow/final.tcl $(call level_inputs,epm_lane) -- \
	    $(fix_lane_env) SOURCE=9_1_eco CORNERS="$(VIEW_CORNERS)" $(OPENROAD) flow/final.tcl

$(FIX_LANE)/final.gds: $(FIX_LANE)/final.v FORCE
	@$(STAGE) $@ $(FIX_LANE)/stream.log $(FIX_LANE)/final.v.stamp flow/stream.py -- \
	    env LEVEL=epm_lane BUILD_DIR=$(FIX_LANE) $(KLAYOUT) -zz -r flow/stream.py

# One corner a session, as for the released lane
$(FIX_LANE)/epm_lane.lef: $(FIX_LANE)/9_1_eco.odb FORCE
	@$(STAGE) $@ $(FIX_LANE)/abstract_lef.log $(FIX_LANE)/9_1_eco.odb.stamp flow/abstract.tcl \
	    $(call level_inputs,epm_lane) -- $(fix_lane_env) SOURCE=9_1_eco VIEW=lef CORNERS=ss $(OPENROAD) flow/abstract.tcl

$(FIX_LANE)/epm_lane_%.lib: $(FIX_LANE)/9_1_eco.odb FORCE
	@$(STAGE) $@ $(FIX_LANE)/abstract_$*.log $(FIX_LANE)/9_1_eco.odb.stamp flow/abstract.tcl \
	    $(call level_inputs,epm_lane) -- $(fix_lane_env) SOURCE=9_1_eco VIEW=lib CORNERS=$* $(OPENROAD) flow/abstract.tcl

# ------------------------------------------------------------------------------
# Release 1.4 folder
# ------------------------------------------------------------------------------

# The own checks, the hand-off and the top's sessions read a level from
# FOLDER/LEVEL, as in release 1.3's folder.
FIX_TOP_FILES := final.v final.def final.gds $(VIEW_CORNERS:%=final_%.spef) batting_epm.lef \
                 $(VIEW_CORNERS:%=batting_epm_%.lib) scan_chains.rpt

fix-release-folder:
	@mkdir -p $(RELEASE_FIX)/batting_epm
	@ln -sfn ../epm_lane_fix $(RELEASE_FIX)/epm_lane
	@ln -sfn ../epm_lane/3_scan.odb $(FIX_LANE)/3_scan.odb
	@touch -h -d '2000-01-01 00:00:00' $(FIX_LANE)/3_scan.odb
	@for file in $(FIX_TOP_FILES); do ln -sfn ../../batting_epm_fix/$$file $(RELEASE_FIX)/batting_epm/$$file; done
	@ln -sfn ../../batting_epm_fix/final.odb $(RELEASE_FIX)/batting_epm/9_9_fix.odb
	@ln -sfn ../../batting_epm_eco/$(ECO_SCAN_STAGE).odb $(RELEASE_FIX)/batting_epm/3_scan.odb
	@touch -h -d '2000-01-01 00:00:00' $(RELEASE_FIX)/batting_epm/3_scan.odb

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

# The top's start is release 1.3's final database. After the rounds, the
# lane master takes the mended lane's abstract (flow/power_abstract.tcl),
# which stops on a change of size or pins.
$(FIX_TOP)/9_eco_1_edit.odb: $(FIX_TOP)/eco_registers.txt $(FIX_TOP)/1_synth.v $(TOP_POWER_FINAL) $(FIX_LANE_VIEWS) FORCE
	@$(MAKE) --no-print-directory fix-release-folder
	@$(STAGE) $@ $(FIX_TOP)/eco_patch.log $(FIX_TOP)/eco_registers.txt.stamp $(FIX_TOP)/1_synth.v.stamp \
	    $(TOP_POWER)/final.odb $(TOP_POWER)/final_ss.spef $(ECO)/scan_chains.rpt $(FIX_LANE_VIEWS) \
	    flow/fix_patch.tcl flow/fix_cones.py flow/fillers.tcl $(call level_inputs,batting_epm) -- \
	    $(fix_top_env) DEFER_NET_REMOVAL=1 START=$(TOP_POWER)/final.odb START_SPEF=$(TOP_POWER)/final_ss.spef \
	    START_CHAINS=$(ECO)/scan_chains.rpt PATCHED=$(FIX_TOP)/1_synth.v REGISTERS=$(FIX_TOP)/eco_registers.txt \
	    $(OPENROAD) flow/fix_patch.tcl

$(FIX_TOP)/9_eco.odb: $(FIX_TOP)/9_eco_1_edit.odb FORCE
	@$(STAGE) $@ $(FIX_TOP)/9_eco.log $(FIX_TOP)/9_eco_1_edit.odb.stamp $(FIX_LANE_VIEWS) $(fix_rounds) \
	    $(call level_inputs,batting_epm) -- $(fix_top_env) $(OPENROAD) flow/fix_rounds.tcl

$(FIX_TOP)/9_1_eco.odb: $(FIX_TOP)/9_eco.odb FORCE
	@$(STAGE) $@ $(FIX_TOP)/9_1_eco.log $(FIX_TOP)/9_eco.odb.stamp $(FIX_LANE_VIEWS) flow/eco_electrical.tcl $(fix_rounds) \
	    $(call level_inputs,batting_epm) -- $(fix_top_env) $(OPENROAD) flow/eco_electrical.tcl

# The edit's route draws the leaves that lost a push_take flop afresh; a
# register clock pin that the new route leaves near the clock slew limit at
# TT moves to its nearest ungated leaf of the same clock (flow/fix_clock.tcl).
$(FIX_TOP)/9_1_clock.odb: $(FIX_TOP)/9_1_eco.odb FORCE
	@$(STAGE) $@ $(FIX_TOP)/9_1_clock.log $(FIX_TOP)/9_1_eco.odb.stamp $(FIX_LANE_VIEWS) flow/fix_clock.tcl flow/eco.tcl \
	    flow/extract.tcl flow/report.tcl flow/fillers.tcl $(call level_inputs,batting_epm) -- \
	    $(fix_top_env) $(OPENROAD) flow/fix_clock.tcl

$(FIX_TOP)/9_2_abstract.odb: $(FIX_TOP)/9_1_clock.odb $(FIX_LANE_VIEWS) FORCE
	@$(STAGE) $@ $(FIX_TOP)/9_2_abstract.log $(FIX_TOP)/9_1_clock.odb.stamp $(FIX_LANE)/epm_lane.lef.stamp \
	    flow/power_abstract.tcl $(call level_inputs,batting_epm) -- \
	    $(fix_top_env) SOURCE=9_1_clock STAGE=9_2_abstract $(OPENROAD) flow/power_abstract.tcl

$(FIX_TOP)/final.v: $(FIX_TOP)/9_2_abstract.odb FORCE
	@$(STAGE) $@ $(FIX_TOP)/final.log $(FIX_TOP)/9_2_abstract.odb.stamp flow/final.tcl $(FIX_LANE_VIEWS) \
	    $(call level_inputs,batting_epm) -- $(fix_top_env) SOURCE=9_2_abstract CORNERS="$(VIEW_CORNERS)" $(OPENROAD) flow/final.tcl

$(FIX_TOP)/final.gds: $(FIX_TOP)/final.v $(FIX_LANE_FINAL) FORCE
	@$(STAGE) $@ $(FIX_TOP)/stream.log $(FIX_TOP)/final.v.stamp $(FIX_LANE)/final.gds.stamp $(FIX_LANE)/epm_lane.lef.stamp \
	    flow/stream.py -- env LEVEL=batting_epm BUILD_DIR=$(FIX_TOP) BLOCK_DIR=$(RELEASE_FIX) $(KLAYOUT) -zz -r flow/stream.py

$(FIX_TOP)/batting_epm.lef: $(FIX_TOP)/9_2_abstract.odb FORCE
	@$(STAGE) $@ $(FIX_TOP)/abstract_lef.log $(FIX_TOP)/9_2_abstract.odb.stamp flow/abstract.tcl flow/lef_supply_pins.py \
	    $(FIX_LANE_VIEWS) $(call level_inputs,batting_epm) -- $(fix_top_env) SOURCE=9_2_abstract VIEW=lef CORNERS=ss \
	    sh -c '$(OPENROAD) flow/abstract.tcl && python3 flow/lef_supply_pins.py $@ M9'

$(FIX_TOP)/batting_epm_%.lib: $(FIX_TOP)/9_2_abstract.odb FORCE
	@$(STAGE) $@ $(FIX_TOP)/abstract_$*.log $(FIX_TOP)/9_2_abstract.odb.stamp flow/abstract.tcl $(FIX_LANE_VIEWS) \
	    $(call level_inputs,batting_epm) -- $(fix_top_env) SOURCE=9_2_abstract VIEW=lib CORNERS=$* $(OPENROAD) flow/abstract.tcl

# ------------------------------------------------------------------------------
# Sign-off and own checks
# ------------------------------------------------------------------------------

# The start cells that each ECO removed stand under [frozen] except in its
# configuration, written from the edit stage's report. Names of registers
# keep the database's backslashes, so those entries become TOML literal
# strings.
literal_names = sed -i "s/^    \"\(.*\\\\.*\)\",$$/    '\1',/" $(1)

fix-except: fix-except-lane fix-except-top

fix-except-lane: $(FIX_LANE)/9_eco_1_edit.odb
	python3 eco/frozen_except.py $(FIX_LANE)/eco_patch_edits.rpt signoff/epm_lane_fix.toml
	$(call literal_names,signoff/epm_lane_fix.toml)

fix-except-top: $(FIX_TOP)/9_eco_1_edit.odb
	python3 eco/frozen_except.py $(FIX_TOP)/eco_patch_edits.rpt signoff/batting_epm_fix.toml
	$(call literal_names,signoff/batting_epm_fix.toml)

FIX_SIGNOFF_ARGS ?=

signoff-fix-lane: fix-sources $(FIX_LANE_FINAL) $(FIX_LANE_VIEWS)
	signoff run signoff/epm_lane_fix.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(FIX_SIGNOFF_ARGS)

signoff-fix-top: fix-sources $(FIX_TOP_FINAL) $(FIX_TOP_VIEWS)
	signoff run signoff/batting_epm_fix.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(FIX_SIGNOFF_ARGS)

# The four-state check runs on the mended RTL and bench.
fix-checks: fix-sources $(FIX_TOP_FINAL) $(FIX_TOP_VIEWS) $(FIX_LANE_FINAL) $(ECO)/$(ECO_SCAN_STAGE).odb
	@$(MAKE) --no-print-directory fix-release-folder
	@status=0; \
	$(MAKE) --no-print-directory -j 2 -f scripts/checks.mk BUILD=$(RELEASE_FIX) checks || status=1; \
	$(MAKE) --no-print-directory -f tb/tb.mk TB_BUILD=$(FIX_TOP)/tb TB_RTL="$(FIX_TOP_RTL)" \
	    XCHECK_TB=$(FIX_SRC)/tb/x_check_tb.sv xcheck || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# Release 1.4's set is the released one, so make handoff builds it.
.PHONY: fix-handoff

handoff: fix-handoff

fix-handoff: fix-release-folder
	@$(MAKE) --no-print-directory -f scripts/handoff.mk BUILD=$(RELEASE_FIX) RUN='$(RUN)' \
	    RELEASE='1.4: top from the ECO database build/batting_epm_fix/final.odb, lane from build/epm_lane_fix/final.odb' handoff-set
