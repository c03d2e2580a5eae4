# Chipatora-MPIE

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
include flow/stack.mk

NUM_CORES ?= 4
PYTHON_EXE ?= python3
export NUM_CORES

# Speed grade
# GRADE=1062 (1.0625 GHz) or 1125 (1.125 GHz). Each grade builds in a folder
# of its own, so both can run side by side. The functional SDC reads GRADE,
# and the clk period of each grade is taken from it.
GRADE ?= 1062
ifeq ($(filter $(GRADE),1062 1125),)
$(error GRADE is $(GRADE), not 1062 or 1125)
endif
export GRADE
GRADE_DIR := $(PROJECT_DIR)/build/mpie-$(GRADE)
CLK_PERIOD := $(shell sed -nE 's/^set clk_period \[dict get \{(.*)\} \$$grade\]/\1/p' constraints/mpie_func.sdc | \
  tr ' ' '\n' | sed -n '/^$(GRADE)$$/{n;p}')
ifeq ($(CLK_PERIOD),)
$(error constraints/mpie_func.sdc gives no clk period for grade $(GRADE))
endif
export ABC_CLOCK_PERIOD_IN_PS := $(CLK_PERIOD)
# abc writes its scratch files under TMPDIR.
export TMPDIR := /tmp

# A stage runs again when the content of its inputs or settings changes. Its
# stamp is named by a hash of both, so dates play no part. A missing input
# stops make, rather than giving a key without it.
content_key = $(strip $(foreach file,$(1),$(if $(wildcard $(file)),,$(error missing input $(file)))) \
  $(shell { sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum | cut -c1-16))

.PHONY: stack synth

# Stack
STACK_INPUTS := scripts/derive_stack.tcl \
  $(addprefix $(KIT_PLATFORM_DIR)/, config.mk setRC.tcl rcx_patterns.rules \
    lef/asap7_tech_1x_201209.lef openRoad/make_tracks.tcl \
    KLayout/asap7.lyt KLayout/asap7.lyp)
STACK_KEY := $(call content_key,$(STACK_INPUTS),$(STACK_DIR) $(KIT_PLATFORM_DIR))
STACK_STAMP := $(STACK_DIR)/.stamp-$(STACK_KEY)

stack: $(STACK_STAMP)

$(STACK_STAMP):
	tclsh scripts/derive_stack.tcl -out $(STACK_DIR)
	touch $@

# Synthesis
#
# DONT_USE_CELLS goes on the ORFS command line, because the platform sets it
# with '=' after the design configuration. DFFHQx4 is added to the platform's
# list, since it has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS_WORK := $(GRADE_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/mpie/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/mpie/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(SYNTH_DONT_USE)"
SYNTH_DIR := $(GRADE_DIR)
SYNTH_LIBS := $(foreach flavor,$(SYNTH_VT), \
  $(wildcard $(KIT_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavor)_SS_nldm_2*.lib*)) \
  $(KIT_PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(KIT_PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) constraints/mpie_func.sdc \
  flow/config.mk flow/stack.mk flow/synth.tcl $(SYNTH_LIBS) \
  $(addprefix $(FLOW_HOME)/scripts/, synth_preamble.tcl synth_canonicalize.tcl synth_odb.tcl)
SYNTH_KEY := $(call content_key,$(SYNTH_INPUTS),$(STACK_KEY) $(SYNTH_DONT_USE) $(SYNTH_VT) $(GRADE) $(CLK_PERIOD) $(shell yosys -V))
SYNTH_STAMP := $(SYNTH_DIR)/.stamp-synth-$(SYNTH_KEY)

synth: $(SYNTH_STAMP)

# ORFS decides by dates, so its work folder is cleared to have it redo
# every step.
$(SYNTH_STAMP): | $(STACK_STAMP)
	rm -rf $(ORFS_WORK)
	rm -f $(SYNTH_DIR)/.stamp-synth-* $(SYNTH_DIR)/1_synth.* $(SYNTH_DIR)/synth*
	mkdir -p $(SYNTH_DIR)
	start=$$(date +%s); \
	$(ORFS) synth 2>&1 | tee $(SYNTH_DIR)/synth.log; \
	echo "synthesis took $$(( $$(date +%s) - start )) s" | tee -a $(SYNTH_DIR)/synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $(SYNTH_DIR)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.sdc $(SYNTH_DIR)/1_synth.sdc
	cp $(ORFS_REPORTS)/synth_stat.txt $(SYNTH_DIR)/synth_stat.txt
	cp $(ORFS_REPORTS)/synth_cells_by_unit.txt $(SYNTH_DIR)/synth_cells_by_unit.txt
	cat $(SYNTH_DIR)/synth_cells_by_unit.txt
	touch $@

.PHONY: clean
clean::
	rm -rf $(STACK_DIR) $(ORFS_WORK)
	rm -f $(SYNTH_DIR)/.stamp-synth-* $(SYNTH_DIR)/1_synth.* $(SYNTH_DIR)/synth*

-include flow/pnr.mk
-include flow/post.mk

# Checks
#
# CI runs the function checks, the model's own test, the grades' design
# files, the four-state reset simulation, the reset masks' reach, the flow through placement with the
# floorplan check, the early sign-off checks of both grades on their placed
# databases, and the placement-level sign-off checks on the 1.0625 GHz one.
SIGNOFF_CONFIG := signoff/mpie.toml -D grade=$(GRADE)
SIGNOFF_OUT := build/mpie-$(GRADE)/signoff
SIGNOFF_CORES ?= 8

.PHONY: test-model test-grades test-fourstate test-mask test-columns test-function early early-1125 layout-checks ci signoff

test-model:
	python3 model/test_model.py

# design-GRADE.json are design.json with the grade's clk period
test-grades:
	python3 scripts/grade_design.py --check

test-fourstate:
	bash scripts/fourstate.sh

# each reset mask reaches its handshake outputs, and one flop behind each
test-mask:
	python3 scripts/mask_reach.py

test-columns:
	bash scripts/test_columns.sh

test-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/function

early: place
	signoff run $(SIGNOFF_CONFIG) --early build/mpie-$(GRADE)/4_place.odb -j $(SIGNOFF_CORES)

early-1125: $(STACK_STAMP)
	$(MAKE) --no-print-directory early GRADE=1125

layout-checks: place
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid -D database=4_place -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/placed

# The function checks and the flow through placement share no files, so
# they run side by side: the bench on SIGNOFF_CORES threads beside a flow
# session of four for each grade.
CI_PARTS := test-model test-grades test-fourstate test-mask test-function check_floorplan early early-1125 layout-checks

ci:
	$(MAKE) --no-print-directory -j $(words $(CI_PARTS)) --output-sync=target $(CI_PARTS)

# The flow's DRC deck on each window that the grade's sign-off draws left
# out (the whole run's and those of scripts/drc_seeds.sh), judged against the
# rules of those draws' own markers (scripts/drc_rest.py).
DRC_REST_RUNS = $(patsubst %/report.json,%,$(wildcard $(SIGNOFF_OUT)/mpie/report.json $(SIGNOFF_OUT)/drc-seed-*/report.json))

.PHONY: drc-rest

drc-rest:
	$(PYTHON_EXE) scripts/drc_rest.py $(FINAL_DIR)/6_final.gds $(DRC_REST_RUNS) --out $(SIGNOFF_OUT)/drc-rest --jobs $(SIGNOFF_CORES)

# Sign-off
# The whole sign-off run and the project's own checks on the final layout.
# Each runs whatever the others give, and the target fails if any of them
# does. signoff itself exits 0 when every miss is on signoff/pending.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
FINAL_DIR := build/mpie-$(GRADE)
SIGNOFF_LOGS := $(SIGNOFF_OUT)/logs
FINAL_CHECKS := \
  "scan shift:bash scripts/scan_shift.sh $(FINAL_DIR)/6_final.v" \
  "four-state reset:bash scripts/fourstate.sh" \
  "idle power:bash scripts/idle_power.sh $(FINAL_DIR)/6_final.v $(FINAL_DIR)/6_final.spef" \
  "SLVT share:DATABASE=$(FINAL_DIR)/6_final.odb openroad -no_init -exit scripts/slvt_share.tcl" \
  "GDS layers:$(PYTHON_EXE) scripts/check_gds_layers.py $(FINAL_DIR)/6_final.gds" \
  "utilization and outline:PLACED_DB=$(FINAL_DIR)/6_final.odb RUN_DIR=$(FINAL_DIR) openroad -no_init -exit scripts/check_floorplan.tcl"

signoff: views
	mkdir -p $(SIGNOFF_LOGS)
	failed=(); \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/mpie 2>&1 | tee $(SIGNOFF_LOGS)/signoff.log \
	  || failed+=("signoff"); \
	for entry in $(FINAL_CHECKS); do \
	  name=$${entry%%:*}; \
	  log=$(SIGNOFF_LOGS)/$${name// /_}.log; \
	  echo "== $$name"; \
	  bash -c "$${entry#*:}" > $$log 2>&1 || failed+=("$$name"); \
	  tail -n 20 $$log; \
	done; \
	if [ $${#failed[@]} -gt 0 ]; then echo "failed: $${failed[*]}"; exit 1; fi
