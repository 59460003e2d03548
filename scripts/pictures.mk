# ==============================================================================
# pictures.mk   Floorplan pictures of the routed levels
# ==============================================================================

BUILD          ?= build
PICTURE_PYTHON ?= python3
PICTURE_LABEL  ?= release 1.4
PICTURE_LANE   ?= $(BUILD)/epm_lane_fix
PICTURE_TOP    ?= $(BUILD)/batting_epm_fix
PICTURE_KIT    := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS    = $(foreach tag,L R SL,$(PICTURE_KIT)/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                  $(PICTURE_KIT)/fakeram7_256x32.lef $(PICTURE_KIT)/fakeram_256x64.lef \
                  $(PICTURE_LANE)/epm_lane.lef

.PHONY: floorplan-pictures

# The routed DEFs are read as they stand and are no prerequisites, so that
# the flow's rules never rebuild a level for a picture. A missing DEF stops
# the script. PICTURE_LANE and PICTURE_TOP name the release's folders.
floorplan-pictures:
	$(PICTURE_PYTHON) scripts/floorplan_picture.py --def $(PICTURE_LANE)/final.def \
	    --lef $(PICTURE_LEFS) --label '$(PICTURE_LABEL)' --out runs/epm_lane_floorplan.png
	$(PICTURE_PYTHON) scripts/floorplan_picture.py --def $(PICTURE_TOP)/final.def \
	    --partition epm_lane=$(PICTURE_LANE)/final.def \
	    --lef $(PICTURE_LEFS) --label '$(PICTURE_LABEL)' --out runs/batting_epm_floorplan.png
