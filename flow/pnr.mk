# Floorplan, power grid and placement of mpie
#
# Each stage reads the database of the one before. Its stamp is named by a
# hash of its scripts, its inputs and the key of the stage before, so a stage
# runs again exactly when something upstream changed.

PNR_DIR := $(GRADE_DIR)
PNR_LOGS := $(PNR_DIR)/logs
OPENROAD := openroad -no_init -exit -threads 4

.PHONY: floorplan pdn place check_floorplan picture

# Floorplan
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/scan_swap.tcl flow/setup.tcl
FLOORPLAN_KEY := $(call content_key,$(FLOORPLAN_INPUTS),$(SYNTH_KEY) $(ASAP7_USE_VT) $(shell openroad -version))
FLOORPLAN_STAMP := $(PNR_DIR)/.stamp-floorplan-$(FLOORPLAN_KEY)

floorplan: $(FLOORPLAN_STAMP)

$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	mkdir -p $(PNR_LOGS)
	rm -f $(PNR_DIR)/.stamp-floorplan-* $(PNR_DIR)/.stamp-pdn-* $(PNR_DIR)/.stamp-place-*
	RUN_DIR=$(PNR_DIR) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(PNR_LOGS)/2_floorplan.log
	touch $@

# Power grid
PDN_INPUTS := flow/pdn.tcl flow/setup.tcl
PDN_KEY := $(call content_key,$(PDN_INPUTS),$(FLOORPLAN_KEY))
PDN_STAMP := $(PNR_DIR)/.stamp-pdn-$(PDN_KEY)

pdn: $(PDN_STAMP)

$(PDN_STAMP): | $(FLOORPLAN_STAMP)
	rm -f $(PNR_DIR)/.stamp-pdn-* $(PNR_DIR)/.stamp-place-*
	RUN_DIR=$(PNR_DIR) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(PNR_LOGS)/3_pdn.log
	touch $@

# Placement
PLACE_INPUTS := flow/place.tcl flow/setup.tcl constraints/mpie_func.sdc
PLACE_KEY := $(call content_key,$(PLACE_INPUTS),$(PDN_KEY))
PLACE_STAMP := $(PNR_DIR)/.stamp-place-$(PLACE_KEY)

place: $(PLACE_STAMP)

$(PLACE_STAMP): | $(PDN_STAMP)
	rm -f $(PNR_DIR)/.stamp-place-*
	RUN_DIR=$(PNR_DIR) $(OPENROAD) flow/place.tcl 2>&1 | tee $(PNR_LOGS)/4_place.log
	touch $@

# Checks and picture
# The floorplan check reads both databases and always runs.
check_floorplan: $(PLACE_STAMP)
	RUN_DIR=$(PNR_DIR) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(PNR_LOGS)/check_floorplan.log

picture: $(PNR_DIR)/reports/layout.png

$(PNR_DIR)/reports/layout.png: $(PLACE_STAMP) scripts/picture.py
	mkdir -p $(PNR_DIR)/reports
	openroad -python -no_init scripts/picture.py $(PNR_DIR)/4_place.odb $@

clean::
	rm -rf $(PNR_DIR)/[234]_*.odb $(PNR_DIR)/.stamp-floorplan-* $(PNR_DIR)/.stamp-pdn-* \
	  $(PNR_DIR)/.stamp-place-* $(PNR_LOGS) $(PNR_DIR)/reports
