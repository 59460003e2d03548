# ==============================================================================
# layout.mk   Release 1.2 functional ECO on the top's routed database
# ==============================================================================

# The ECO starts from the released top's final database, which the frozen
# rules write. It is read by content and never rebuilt from here, so that a
# development build folder can hold a start of its own.
ECO_START     := $(TOP)/final.odb
ECO_ENV        = $(call level_env,batting_epm) BUILD_DIR=$(ECO)
ECO_VIEW_FILES = $(ECO)/batting_epm.lef $(foreach corner,$(VIEW_CORNERS),$(ECO)/batting_epm_$(corner).lib)

.PHONY: eco-layout

eco-layout: $(ECO)/final.v $(ECO)/final.gds $(ECO_VIEW_FILES)

# ------------------------------------------------------------------------------
# Changed registers
# ------------------------------------------------------------------------------

# Both RTLs at generic level, proved register by register
$(ECO)/eco_registers.txt: $(ECO_SRC)/design.json FORCE
	@$(STAGE) $@ $(ECO)/eco_registers.log $(TOP_RTL) $(ECO_RTL) flow/eco_registers.tcl flow/kit.tcl -- \
	    env BUILD_DIR=$(ECO) FROZEN_RTL="$(TOP_RTL)" PATCHED_RTL="$(ECO_RTL)" $(YOSYS) -c flow/eco_registers.tcl

# ------------------------------------------------------------------------------
# Patch, routing rounds and extraction
# ------------------------------------------------------------------------------

# Cone copy, sweep, scan and placement, with every start cell locked
$(ECO)/9_eco_1_edit.odb: $(ECO)/eco_registers.txt $(ECO)/1_synth.v FORCE
	@$(STAGE) $@ $(ECO)/eco_patch.log $(ECO)/eco_registers.txt.stamp $(ECO)/1_synth.v.stamp \
	    $(ECO_START) $(TOP)/final_ss.spef $(TOP)/scan_chains.rpt flow/eco_patch.tcl flow/eco_cones.py flow/fillers.tcl \
	    $(call level_inputs,batting_epm) -- \
	    $(ECO_ENV) START=$(ECO_START) START_SPEF=$(TOP)/final_ss.spef PATCHED=$(ECO)/1_synth.v REGISTERS=$(ECO)/eco_registers.txt \
	    $(OPENROAD) flow/eco_patch.tcl

# Rounds of route, extraction and hold buffers, each step a session
$(ECO)/9_eco.odb: $(ECO)/9_eco_1_edit.odb FORCE
	@$(STAGE) $@ $(ECO)/9_eco.log $(ECO)/9_eco_1_edit.odb.stamp flow/eco_rounds.tcl flow/eco.tcl \
	    flow/extract.tcl flow/report.tcl flow/fillers.tcl $(call level_inputs,batting_epm) -- \
	    $(ECO_ENV) $(OPENROAD) flow/eco_rounds.tcl

# A round for the slew and capacitance limits, in a session a step
$(ECO)/9_1_eco.odb: $(ECO)/9_eco.odb FORCE
	@$(STAGE) $@ $(ECO)/9_1_eco.log $(ECO)/9_eco.odb.stamp flow/eco_electrical.tcl flow/eco.tcl \
	    flow/extract.tcl flow/report.tcl flow/fillers.tcl $(call level_inputs,batting_epm) -- \
	    $(ECO_ENV) $(OPENROAD) flow/eco_electrical.tcl

# ------------------------------------------------------------------------------
# Starting utilization of the patched netlist
# ------------------------------------------------------------------------------

# Utilization is a starting figure, read from the scan stage. The ECO's
# patch stage holds the routed start's clock tree and repair cells, so the
# patched synthesis goes through the frozen floorplan and scan stages on its
# own. Only the utilization check reads these two databases; the ECO's
# layout starts from the released final database as above.
$(ECO)/2_floorplan.odb: $(ECO)/1_synth.v FORCE
	@$(STAGE) $@ $(ECO)/2_floorplan.log $(ECO)/1_synth.v.stamp flow/floorplan.tcl flow/floorplan_batting_epm.tcl \
	    $(call level_inputs,batting_epm) -- $(ECO_ENV) $(OPENROAD) flow/floorplan.tcl

$(ECO)/3_scan.odb: $(ECO)/2_floorplan.odb FORCE
	@$(STAGE) $@ $(ECO)/3_scan.log $(ECO)/2_floorplan.odb.stamp flow/scan.tcl \
	    $(call level_inputs,batting_epm) -- $(ECO_ENV) $(OPENROAD) flow/scan.tcl

# ------------------------------------------------------------------------------
# Final outputs and views
# ------------------------------------------------------------------------------

$(ECO)/final.v: $(ECO)/9_1_eco.odb FORCE
	@$(STAGE) $@ $(ECO)/final.log $(ECO)/9_1_eco.odb.stamp flow/final.tcl $(call level_inputs,batting_epm) -- \
	    $(ECO_ENV) SOURCE=9_1_eco CORNERS="$(VIEW_CORNERS)" $(OPENROAD) flow/final.tcl

# The lane's own GDS, as in the frozen top
$(ECO)/final.gds: $(ECO)/final.v FORCE
	@$(STAGE) $@ $(ECO)/stream.log $(ECO)/final.v.stamp $(LANE)/final.gds $(LANE)/epm_lane.lef flow/stream.py -- \
	    env LEVEL=batting_epm BUILD_DIR=$(ECO) $(KLAYOUT) -zz -r flow/stream.py

$(ECO)/batting_epm.lef: $(ECO)/9_1_eco.odb FORCE
	@$(STAGE) $@ $(ECO)/abstract_lef.log $(ECO)/9_1_eco.odb.stamp flow/abstract.tcl flow/lef_supply_pins.py \
	    $(call level_inputs,batting_epm) -- $(ECO_ENV) SOURCE=9_1_eco VIEW=lef CORNERS=ss \
	    sh -c '$(OPENROAD) flow/abstract.tcl && python3 flow/lef_supply_pins.py $@ M9'

$(ECO)/batting_epm_%.lib: $(ECO)/9_1_eco.odb FORCE
	@$(STAGE) $@ $(ECO)/abstract_$*.log $(ECO)/9_1_eco.odb.stamp flow/abstract.tcl \
	    $(call level_inputs,batting_epm) -- $(ECO_ENV) SOURCE=9_1_eco VIEW=lib CORNERS=$* $(OPENROAD) flow/abstract.tcl
