# ==============================================================================
# checks.mk   Project measurements beside sign-off
# ==============================================================================

BUILD       ?= build
CHECKS      := $(BUILD)/checks
CHECK_FROM  ?= flow
CHECK_STA   := sta -no_init -no_splash -threads 4 -exit
CHECK_OR    := openroad -no_init -no_splash -threads 4 -exit

LANE_MODULE    := epm_lane
TOP_MODULE     := batting_epm
LANE_INSTANCES := u_lane0 u_lane1 u_lane2 u_lane3
CHECK_CORNERS  := ss ff
CASES          := tests/cases/checks
comma          := ,

.PHONY: checks check-timing check-capture check-clocks check-macro-pins check-slvt check-utilization \
        check-channels check-m7 check-m7-abstract check-scan check-scan-lane check-scan-top \
        check-negative

checks: check-timing check-capture check-clocks check-macro-pins check-slvt check-utilization \
        check-channels check-m7 check-m7-abstract check-scan

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# CHECK_FROM=flow reads each level's latest database, or its final netlist and
# SPEF once the flow writes them. CHECK_FROM=signoff reads what the last
# sign-off run wrote under build/signoff.
# The latest database is the one written last, because a rerun from an early
# stage leaves the later ones behind.
latest_db = $(firstword $(shell ls -t $(BUILD)/$(1)/[2-9]_*.odb 2>/dev/null))

ifeq ($(CHECK_FROM),signoff)
netlist_of = $(BUILD)/signoff/$(1)/layout/final.v
routed_of  = yes
spef_of    = $(BUILD)/signoff/$(1)/parasitics/$(if $(filter ss,$(2)),SS,FF).spef
else
netlist_of = $(if $(wildcard $(BUILD)/$(1)/final.v),$(BUILD)/$(1)/final.v,$(CHECKS)/$(1).v)
routed_of  = $(if $(or $(wildcard $(BUILD)/$(1)/final.v),$(filter 8_% 9_%,$(notdir $(call latest_db,$(1))))),yes)
spef_of    = $(BUILD)/$(1)/final_$(2).spef
endif

# Clocks are propagated from the clock tree stage on. Until a level is routed,
# its wires are estimated from its placement.
tree_of   = $(or $(call routed_of,$(1)),$(if $(filter 7_%,$(notdir $(call latest_db,$(1)))),yes))
placed_of = $(if $(call routed_of,$(1)),,$(if $(filter 5_% 6_% 7_%,$(notdir $(call latest_db,$(1)))),yes))
wires_of  = $(if $(call routed_of,$(1)),extracted,$(if $(call placed_of,$(1)),placement estimate,none))
CLOCKS    := $(if $(and $(call tree_of,$(LANE_MODULE)),$(call tree_of,$(TOP_MODULE))),propagated,ideal)
NETLISTS  := $(call netlist_of,$(TOP_MODULE)) $(call netlist_of,$(LANE_MODULE))

# A routed level is always read with its parasitics, so a missing SPEF fails.
# With both levels' parasitics, the lanes' SPEF is joined to the top's at the
# lane pins. With the lane's alone, each lane instance reads it by -path, and
# its port nets then carry no wire.
level_spef = $(if $(call routed_of,$(1)),$(call spef_of,$(1),$(2)),$(if $(call placed_of,$(1)),$(CHECKS)/$(1).spef))
both_spef  = $(and $(call level_spef,$(LANE_MODULE),$(1)),$(call level_spef,$(TOP_MODULE),$(1)))
flat_spef  = $(if $(call both_spef,$(1)),top=$(CHECKS)/flat_$(1).spef, \
             $(foreach lane,$(if $(call level_spef,$(LANE_MODULE),$(1)),$(LANE_INSTANCES)),$(lane)=$(call level_spef,$(LANE_MODULE),$(1))) \
             $(if $(call level_spef,$(TOP_MODULE),$(1)),top=$(call level_spef,$(TOP_MODULE),$(1))))
spef_note  = $(if $(call both_spef,ss),joined at the lane pins,$(if $(call level_spef,$(LANE_MODULE),ss),lane port nets without wire))

FLAT_ENV = TOP=$(TOP_MODULE) LANE=$(LANE_MODULE) NETLISTS="$(NETLISTS)" CLOCKS=$(CLOCKS) \
           PARASITICS="$(LANE_MODULE) $(call wires_of,$(LANE_MODULE)), $(TOP_MODULE) $(call wires_of,$(TOP_MODULE))$(if $(spef_note),$(comma) $(spef_note))"

$(CHECKS)/flat_%.spef: $(NETLISTS)
	@mkdir -p $(@D)
	@python3 scripts/stitch_spef.py --top $(call level_spef,$(TOP_MODULE),$*) \
	    $(foreach lane,$(LANE_INSTANCES),--block $(lane)=$(call level_spef,$(LANE_MODULE),$*)) --out $@ \
	    > $(CHECKS)/flat_$*_spef.log 2>&1 || { tail -3 $(CHECKS)/flat_$*_spef.log; exit 1; }

$(CHECKS)/%.v: FORCE
	@mkdir -p $(@D)
	@ODB=$(call latest_db,$*) OUT=$@ SPEF_OUT=$(if $(call placed_of,$*),$(CHECKS)/$*.spef) \
	    $(CHECK_OR) scripts/netlist.tcl > $(CHECKS)/$*_netlist.log 2>&1 || { tail -5 $(CHECKS)/$*_netlist.log; exit 1; }

FORCE:

# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------

# Runs a check into its log and shows its verdict line. A run that leaves no
# verdict line fails, whatever its exit status.
define check_run
	@mkdir -p $(dir $(3))
	@$(2) > $(3) 2>&1; status=$$?; \
	    grep -E '^$(1) (PASS|FAIL):' $(3) || echo "$(1) FAIL: no verdict, see $(3)"; \
	    [ $$status -eq 0 ] && grep -q '^$(1) PASS:' $(3)
endef

# Runs a check on a bad input. It passes only when the check fails and its
# verdict gives the expected reason.
define check_fails
	@mkdir -p $(CHECKS)/negative
	@$(2) > $(CHECKS)/negative/$(3).log 2>&1; status=$$?; \
	    verdict=$$(grep -E '^$(1) (PASS|FAIL):' $(CHECKS)/negative/$(3).log); \
	    if [ $$status -ne 0 ] && echo "$$verdict" | grep -Eq '^$(1) FAIL: .*$(4)'; then \
	        echo "NEGATIVE PASS $(3): $$verdict"; \
	    else \
	        echo "NEGATIVE FAIL $(3): expected '$(4)', got: $${verdict:-no verdict}"; exit 1; \
	    fi
endef

# ------------------------------------------------------------------------------
# Flat timing, capture spread and clock trees
# ------------------------------------------------------------------------------

# Setup at SS, hold at SS and FF, in both modes, one corner a session.
TIMING_RUNS := func-ss func-ff shift-ss shift-ff
sdc_func    := sdc/$(TOP_MODULE).sdc
sdc_shift   := sdc/$(TOP_MODULE)_shift.sdc
lane_func   := sdc/$(LANE_MODULE).sdc
lane_shift  := sdc/$(LANE_MODULE)_shift.sdc

check-timing: $(TIMING_RUNS:%=check-timing-%)

FLAT_INPUTS := $(NETLISTS) $(foreach corner,$(CHECK_CORNERS),$(if $(call both_spef,$(corner)),$(CHECKS)/flat_$(corner).spef))

check-timing-%: $(FLAT_INPUTS)
	$(call check_run,FLAT_TIMING,$(FLAT_ENV) MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	    SDC=$(sdc_$(word 1,$(subst -, ,$*))) LANE_SDC=$(lane_$(word 1,$(subst -, ,$*))) \
	    SPEF="$(call flat_spef,$(word 2,$(subst -, ,$*)))" $(CHECK_STA) scripts/flat_timing.tcl,$(CHECKS)/flat_timing_$*.log)

# The capture-spread report is handed over, so both corners go into one file.
check-capture: $(CHECK_CORNERS:%=check-capture-%)
	@cat $(CHECK_CORNERS:%=$(CHECKS)/capture_spread_%.rpt) > $(CHECKS)/capture_spread.rpt
	@echo "Report $(CHECKS)/capture_spread.rpt"

check-capture-%: $(FLAT_INPUTS)
	$(call check_run,CAPTURE_SPREAD,$(FLAT_ENV) CORNER=$* SDC=$(sdc_func) SPEF="$(call flat_spef,$*)" \
	    REPORT=$(CHECKS)/capture_spread_$*.rpt $(CHECK_STA) scripts/capture_spread.tcl,$(CHECKS)/capture_spread_$*.log)

check-clocks: $(CHECK_CORNERS:%=check-clocks-%)

check-clocks-%: $(FLAT_INPUTS)
	$(call check_run,CLOCK_TREE,$(FLAT_ENV) CORNER=$* SDC=$(sdc_func) SPEF="$(call flat_spef,$*)" \
	    $(CHECK_STA) scripts/clock_tree.tcl,$(CHECKS)/clock_tree_$*.log)

# ------------------------------------------------------------------------------
# Slew at the top's macro pins
# ------------------------------------------------------------------------------

# The routed top alone, with each lane as the black box of its timing view:
# every lane and SRAM input pin at SS, the SRAM clock pins at TT.
MACRO_CORNERS := ss tt
parasitics_tag_ss := SS
parasitics_tag_tt := TT

ifeq ($(CHECK_FROM),signoff)
macro_netlist = $(call netlist_of,$(TOP_MODULE))
macro_spef    = $(BUILD)/signoff/$(TOP_MODULE)/parasitics/$(parasitics_tag_$(1)).spef
else
macro_netlist = $(BUILD)/$(TOP_MODULE)/final.v
macro_spef    = $(BUILD)/$(TOP_MODULE)/final_$(1).spef
endif

check-macro-pins: $(MACRO_CORNERS:%=check-macro-pins-%)

check-macro-pins-%:
	$(call check_run,MACRO_PIN_SLEW,TOP=$(TOP_MODULE) LANE=$(LANE_MODULE) CORNER=$* NETLISTS=$(macro_netlist) \
	    LANE_VIEW=$(BUILD)/$(LANE_MODULE)/$(LANE_MODULE)_$*.lib SPEF=top=$(call macro_spef,$*) CLOCKS=propagated \
	    PARASITICS="$(TOP_MODULE) extracted" SDC=$(sdc_func) $(CHECK_STA) scripts/macro_pin_slew.tcl,$(CHECKS)/macro_pin_slew_$*.log)

# ------------------------------------------------------------------------------
# Layout figures of each level
# ------------------------------------------------------------------------------

# Utilization is the starting figure, so it is read from the scan stage, where
# the outline holds the synthesized cells with their scan flops.
UTILIZATION_TARGET_epm_lane    := 58
UTILIZATION_TARGET_batting_epm := 52

check-slvt: check-slvt-$(LANE_MODULE) check-slvt-$(TOP_MODULE)

check-slvt-%:
	$(call check_run,SLVT_SHARE,LAYOUT=$(call latest_db,$*) $(CHECK_OR) scripts/slvt_share.tcl,$(CHECKS)/slvt_share_$*.log)

check-utilization: check-utilization-$(LANE_MODULE) check-utilization-$(TOP_MODULE)

check-utilization-%:
	$(call check_run,UTILIZATION,LAYOUT=$(BUILD)/$*/3_scan.odb TARGET_PCT=$(UTILIZATION_TARGET_$*) \
	    $(CHECK_OR) scripts/utilization.tcl,$(CHECKS)/utilization_$*.log)

check-channels:
	$(call check_run,CHANNELS,LAYOUT=$(call latest_db,$(TOP_MODULE)) $(CHECK_OR) scripts/channels.tcl,$(CHECKS)/channels.log)

check-m7:
	$(call check_run,M7_RESERVATION,LAYOUT=$(call latest_db,$(TOP_MODULE)) $(CHECK_OR) scripts/m7_reservation.tcl,$(CHECKS)/m7.log)

check-m7-abstract:
	$(call check_run,M7_RESERVATION,LAYOUT=$(call latest_db,$(TOP_MODULE)) ABSTRACT=$(BUILD)/$(TOP_MODULE)/$(TOP_MODULE).lef \
	    $(CHECK_OR) scripts/m7_reservation.tcl,$(CHECKS)/m7_abstract.log)

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# The top run also shifts every lane chain, through the four lane instances.
SCAN_MODELS := $(CHECKS)/scan/cells.v

$(SCAN_MODELS): scripts/scan_models.tcl flow/kit.tcl
	@mkdir -p $(@D)
	@OUT=$@ yosys -q -c scripts/scan_models.tcl > $(CHECKS)/scan/models.log 2>&1 \
	    || { tail -5 $(CHECKS)/scan/models.log; exit 1; }

check-scan: check-scan-lane check-scan-top

check-scan-lane: $(call netlist_of,$(LANE_MODULE)) $(SCAN_MODELS)
	$(call check_run,SCAN_SHIFT,python3 scripts/scan_shift.py --top $(LANE_MODULE) \
	    --netlist $(call netlist_of,$(LANE_MODULE)) --chains $(BUILD)/$(LANE_MODULE)/scan_chains.rpt \
	    --models $(SCAN_MODELS) --work $(CHECKS)/scan/$(LANE_MODULE),$(CHECKS)/scan_shift_$(LANE_MODULE).log)

check-scan-top: $(NETLISTS) $(SCAN_MODELS)
	$(call check_run,SCAN_SHIFT,python3 scripts/scan_shift.py --top $(TOP_MODULE) \
	    $(foreach netlist,$(NETLISTS),--netlist $(netlist)) --chains $(BUILD)/$(TOP_MODULE)/scan_chains.rpt \
	    --lane-chains $(BUILD)/$(LANE_MODULE)/scan_chains.rpt --lane-module $(LANE_MODULE) \
	    --models $(SCAN_MODELS) --work $(CHECKS)/scan/$(TOP_MODULE),$(CHECKS)/scan_shift_$(TOP_MODULE).log)

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# The small top holds one small lane, whose bit 17 passes eight buffers and
# whose second core flop is clocked six buffers late. Its lane chain report
# claims one flop more than the chain holds.
SMALL_ENV := TOP=$(TOP_MODULE) LANE=$(LANE_MODULE) NETLISTS="$(CASES)/top_small.v $(CASES)/lane_small.v" \
             CLOCKS=propagated SDC=$(CASES)/top_small.sdc CORNER=ss
CASE_LEFS := LEFS=$(CASES)/lane_box.lef

# The small macro top holds one lane view and one SRAM. Its x2 buffers drive
# the lane's stat_req and the SRAM clock over long wires.
MACRO_ENV := TOP=$(TOP_MODULE) LANE=$(LANE_MODULE) NETLISTS=$(CASES)/top_macro.v LANE_VIEW=$(CASES)/lane_pins.lib \
             SPEF=top=$(CASES)/top_macro.spef CLOCKS=propagated PARASITICS="two hand-written wires" SDC=$(CASES)/top_small.sdc

check-negative: $(SCAN_MODELS)
	$(call check_fails,FLAT_TIMING,$(SMALL_ENV) MODE=func LANE_SDC=$(CASES)/lane_small.sdc \
	    $(CHECK_STA) scripts/flat_timing.tcl,flat_timing,hold WNS -)
	$(call check_fails,CAPTURE_SPREAD,$(SMALL_ENV) REPORT=$(CHECKS)/negative/capture_spread.rpt \
	    $(CHECK_STA) scripts/capture_spread.tcl,capture_spread,spread lane 0 [0-9.]+ ps.* limit 40)
	$(call check_fails,CLOCK_TREE,$(SMALL_ENV) $(CHECK_STA) scripts/clock_tree.tcl,clock_tree,skew/insertion CCLK [0-9]{3}/)
	$(call check_fails,MACRO_PIN_SLEW,$(MACRO_ENV) CORNER=ss \
	    $(CHECK_STA) scripts/macro_pin_slew.tcl,macro_pin_slew_ss,1 of 49 macro input pins above 320 ps. worst u_lane0/stat_req at [0-9]{3} ps)
	$(call check_fails,MACRO_PIN_SLEW,$(MACRO_ENV) CORNER=tt \
	    $(CHECK_STA) scripts/macro_pin_slew.tcl,macro_pin_slew_tt,1 of 1 SRAM clock pins above 60 ps. worst u_macro/clk at [0-9]{3} ps)
	$(call check_fails,SCAN_SHIFT,python3 scripts/scan_shift.py --top $(TOP_MODULE) \
	    --netlist $(CASES)/top_small.v --netlist $(CASES)/lane_small.v --chains $(CASES)/top_small_chains.rpt \
	    --lane-chains $(CASES)/lane_small_chains.rpt --models $(SCAN_MODELS) --work $(CHECKS)/negative/scan,scan_shift,40 flops shifted. flow reports 41)
	$(call check_fails,STITCH,python3 scripts/stitch_spef.py --top $(CASES)/top_small.spef \
	    --block u_lane0=$(CASES)/lane_picofarad.spef --out $(CHECKS)/negative/stitched.spef,stitch_spef,other units)
	$(call check_fails,SLVT_SHARE,LAYOUT=$(CASES)/lane_dense.def $(CHECK_OR) scripts/slvt_share.tcl,slvt_share,42.9%. limit 32%)
	$(call check_fails,UTILIZATION,LAYOUT=$(CASES)/lane_dense.def TARGET_PCT=58 $(CHECK_OR) scripts/utilization.tcl,utilization,70.0% .* target 58%)
	$(call check_fails,CHANNELS,LAYOUT=$(CASES)/top_wide.def $(CASE_LEFS) $(CHECK_OR) scripts/channels.tcl,channels,u_lane0-u_lane1 15.000 um)
	$(call check_fails,M7_RESERVATION,LAYOUT=$(CASES)/top_strap.def $(CASE_LEFS) $(CHECK_OR) scripts/m7_reservation.tcl,m7,VDD supply strap)
	$(call check_fails,M7_RESERVATION,LAYOUT=$(CASES)/top_wire.def $(CASE_LEFS) $(CHECK_OR) scripts/m7_reservation.tcl,m7_wire,stray_signal wire)
	$(call check_fails,M7_RESERVATION,LAYOUT=$(CASES)/top_wide.def $(CASE_LEFS) ABSTRACT=$(CASES)/top_closed.lef \
	    $(CHECK_OR) scripts/m7_reservation.tcl,m7_abstract,abstract covers reserved tracks)
