# ==============================================================================
# eco.mk   Release 1.2 functional ECO on the released top
# ==============================================================================

ECO      := $(BUILD)/batting_epm_eco
ECO_SRC  := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources eco-model-test eco-unit-test

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The frozen RTL, bench, unit benches and model are copied and patched under
# the build folder; the test cases are read through a link. Files are replaced only where their content changes, so that a
# stage that hashes them is not redone for nothing.
eco-sources: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: FORCE
	@set -e; tmp=$$(mktemp -d); \
	    mkdir -p $$tmp/src/tests; cp -r rtl tb model $$tmp/src/; cp -r tests/unit $$tmp/src/tests/; \
	    for patch in $(ECO_PATCHES); do patch -s -p1 -d $$tmp/src < $$patch; done; \
	    python3 eco/design_json.py design.json $(ECO_SRC) > $$tmp/src/design.json; \
	    ln -s $(CURDIR)/tests/cases $$tmp/src/tests/cases; \
	    mkdir -p $(ECO_SRC); rsync -rlc --delete $$tmp/src/ $(ECO_SRC)/; rm -rf $$tmp

# The patched model's tests, run in the copy, which reads the project's
# test cases through a link.
eco-model-test: eco-sources
	@mkdir -p $(ECO)/model
	@cd $(ECO_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 -m unittest discover -s model -t . -p 'test_*.py' -v \
	    > $(CURDIR)/$(ECO)/model/test.log 2>&1 || { tail -n 40 $(CURDIR)/$(ECO)/model/test.log; exit 1; }
	@tail -n 3 $(ECO)/model/test.log

# The patched unit bench of the ring bridge: index 0x87 returns the flags and
# starts no engine operation or status read. It passes on its own PASS line
# with no FAIL line.
ECO_UNIT_RTL = $(addprefix $(ECO_SRC)/rtl/,epm_pkg.sv reset_sync.sv sync_2ff.sv flush_handshake.sv ring_bridge.sv)

eco-unit-test: eco-sources
	@mkdir -p $(ECO)/unit
	@iverilog -g2012 -o $(ECO)/unit/ring_bridge.vvp $(ECO_UNIT_RTL) $(ECO_SRC)/tests/unit/ring_bridge_tb.sv \
	    > $(ECO)/unit/ring_bridge_build.log 2>&1 || { cat $(ECO)/unit/ring_bridge_build.log; exit 1; }
	@timeout 600 vvp -n $(ECO)/unit/ring_bridge.vvp > $(ECO)/unit/ring_bridge.log 2>&1; \
	    grep '^FAIL' $(ECO)/unit/ring_bridge.log; \
	    grep -q '^PASS ring_bridge_tb' $(ECO)/unit/ring_bridge.log && ! grep -q '^FAIL' $(ECO)/unit/ring_bridge.log \
	    || { echo "eco-unit-test: ring bridge unit bench FAILED, see $(ECO)/unit/ring_bridge.log"; exit 1; }
	@echo "eco-unit-test: PASS ring_bridge_tb (patched)"

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The frozen synthesis script and settings, on the patched copy. Sign-off's
# equivalence check proves the ECO'd netlist against this netlist.
ECO_RTL = $(call rtl_of,$(ECO_SRC)/design.json)

$(ECO)/1_synth.v: $(ECO_SRC)/design.json FORCE
	@$(STAGE) $@ $(ECO)/1_synth.log $(ECO_RTL) $(ECO_SRC)/design.json flow/synth.tcl flow/kit.tcl flow/batting_epm.tcl -- \
	    $(call level_env,batting_epm) BUILD_DIR=$(ECO) RTL_FILES="$(ECO_RTL)" $(YOSYS) -c flow/synth.tcl

# ------------------------------------------------------------------------------
# Release 1.2 folder
# ------------------------------------------------------------------------------

# The own checks and the hand-off read a level from $(BUILD)/LEVEL. Release
# 1.2's folder holds the frozen lane and the ECO'd top under those names, as
# links, so that both run unchanged with BUILD=$(RELEASE_ECO). The checks take
# the newest stage database by the link's own date, so the scan stage's link
# is dated back: in run 41 it was made in the same second as the final
# database's and the layout checks read the scan stage.
RELEASE_ECO  := $(BUILD)/release_1.2
ECO_SCAN_STAGE ?= 3_scan
ECO_VIEWS    := final.v final.def final.gds $(VIEW_CORNERS:%=final_%.spef) batting_epm.lef \
                $(VIEW_CORNERS:%=batting_epm_%.lib) scan_chains.rpt
ECO_FINAL    := $(ECO)/final.v $(ECO)/final.gds
ECO_VIEW_FILES := $(ECO)/batting_epm.lef $(VIEW_CORNERS:%=$(ECO)/batting_epm_%.lib)

.PHONY: eco-release-folder signoff-eco eco-checks eco-handoff

eco-release-folder:
	@mkdir -p $(RELEASE_ECO)/batting_epm
	@ln -sfn ../epm_lane $(RELEASE_ECO)/epm_lane
	@for file in $(ECO_VIEWS); do ln -sfn ../../batting_epm_eco/$$file $(RELEASE_ECO)/batting_epm/$$file; done
	@ln -sfn ../../batting_epm_eco/final.odb $(RELEASE_ECO)/batting_epm/9_9_eco.odb
	@ln -sfn ../../batting_epm_eco/$(ECO_SCAN_STAGE).odb $(RELEASE_ECO)/batting_epm/3_scan.odb
	@touch -h -d '2000-01-01 00:00:00' $(RELEASE_ECO)/batting_epm/3_scan.odb

# ------------------------------------------------------------------------------
# Sign-off and own checks of the ECO'd top
# ------------------------------------------------------------------------------

# ECO_SIGNOFF_ARGS passes --record to the ECO's run alone.
ECO_SIGNOFF_ARGS ?=

signoff-eco: eco-sources $(ECO_FINAL) $(ECO_VIEW_FILES)
	signoff run signoff/batting_epm_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(ECO_SIGNOFF_ARGS)

# The four-state check runs on the patched RTL and bench.
eco-checks: eco-sources $(ECO_FINAL) $(ECO_VIEW_FILES) $(ECO)/$(ECO_SCAN_STAGE).odb
	@$(MAKE) --no-print-directory eco-release-folder
	@status=0; \
	$(MAKE) --no-print-directory -j 2 -f scripts/checks.mk BUILD=$(RELEASE_ECO) checks || status=1; \
	$(MAKE) --no-print-directory -f tb/tb.mk TB_BUILD=$(ECO)/tb TB_RTL="$(ECO_RTL)" \
	    XCHECK_TB=$(ECO_SRC)/tb/x_check_tb.sv xcheck || status=1; \
	exit $$status

# Release 1.2's hand-off set: the ECO'd top and the frozen lane (make
# handoff-1.2). make handoff-1.1 builds release 1.1's from the frozen
# databases of both levels, and make handoff the newest release's.
.PHONY: handoff handoff-1.1 handoff-1.2

handoff-1.2: eco-handoff

handoff-1.1:
	@$(MAKE) --no-print-directory -f scripts/handoff.mk BUILD=$(BUILD) RUN='$(RUN)' \
	    RELEASE='1.1: both levels from the frozen build' handoff-set

eco-handoff: eco-release-folder
	@$(MAKE) --no-print-directory -f scripts/handoff.mk BUILD=$(RELEASE_ECO) RUN='$(RUN)' \
	    RELEASE='1.2: top from the ECO database build/batting_epm_eco/final.odb, lane from the frozen build/epm_lane' handoff-set

include eco/layout.mk
