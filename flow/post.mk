# Clock tree, routing, finish and hand-off views of mpie
#
# Each stage reads the database of the one before, and its stamp is keyed
# like those of flow/pnr.mk, so a stage runs again exactly when something
# upstream changed.

# The route session and the ECO sessions get 7 threads, so that the two
# grades route side by side in 14 of the machine's 15 cores. The count is
# fixed and part of the stages' keys, since routes can differ with it.
ROUTE_THREADS := 7
OPENROAD_ROUTE := ROUTE_THREADS=$(ROUTE_THREADS) openroad -no_init -exit -threads $(ROUTE_THREADS)
OPENROAD_ECO := openroad -no_init -exit -threads $(ROUTE_THREADS)
VIEWS_DIR := $(PNR_DIR)/views
POST_STAMPS := cts grt route eco finish views
post_clear = rm -f $(foreach stage,$(wordlist $(1),$(words $(POST_STAMPS)),$(POST_STAMPS)),$(PNR_DIR)/.stamp-$(stage)-*)
timed = start=$$(date +%s); $(1) 2>&1 | tee $(2); echo "took $$(( $$(date +%s) - start )) s" | tee -a $(2)

.PHONY: cts grt route eco finish views

# Clock tree
# The tree is built with both corners loaded. Repair then runs with one
# corner a session: setup at ss; the scan enable's net and its hold at ss in
# the shift mode; hold at ff; shift hold at ff; hold and setup at ss; and a
# report at ff closes.
#
# Stage margins come from route-3, from each endpoint's change between that
# stage's estimate and the extracted layout, over the endpoints within 40 ps
# of a miss. From the tree's placement estimate, 99% lost at most 8.5 ps of
# hold at ff. From the global routes, 99% lost at most 9.6 ps of hold at ff
# and 10.2 ps of setup at ss. The last 1% is left to the ECO stage, since a
# margin for the worst (19 ps of hold) put a hold buffer on every scan link.
CTS_MARGINS := HOLD_MARGIN=9
repair = $(call timed,STEP=$(1) CORNER=$(2) WIRES=$(3) FROM=$(4) TO=$(5) $(6) RUN_DIR=$(PNR_DIR) $(OPENROAD) \
  flow/repair.tcl,$(PNR_LOGS)/$(5)_$(1)_$(2).log)
SHIFT := MODE=shift SDC=constraints/mpie_shift.sdc
CTS_INPUTS := flow/cts.tcl flow/clock_eco.tcl flow/clock_balance.tcl flow/clock_branches.tcl flow/scan_stitch.tcl flow/legalize.tcl flow/repair.tcl flow/corner.tcl \
  flow/setup.tcl constraints/mpie_func.sdc constraints/mpie_shift.sdc
CTS_KEY := $(call content_key,$(CTS_INPUTS),$(PLACE_KEY) $(CTS_MARGINS))
CTS_STAMP := $(PNR_DIR)/.stamp-cts-$(CTS_KEY)

cts: $(CTS_STAMP)

$(CTS_STAMP): | $(PLACE_STAMP)
	$(call post_clear,1)
	$(call timed,RUN_DIR=$(PNR_DIR) $(OPENROAD) flow/cts.tcl,$(PNR_LOGS)/5_1_cts_tree.log)
	$(call repair,setup,ss,placement,5_1_cts_tree,5_1_cts_setup)
	$(call repair,design+hold,ss,placement,5_1_cts_setup,5_1_cts_scan,$(SHIFT) $(CTS_MARGINS))
	$(call repair,hold,ff,placement,5_1_cts_scan,5_1_cts_hold,$(CTS_MARGINS))
	$(call repair,hold,ff,placement,5_1_cts_hold,5_1_cts_scan_ff,$(SHIFT) $(CTS_MARGINS))
	$(call repair,hold+setup,ss,placement,5_1_cts_scan_ff,5_1_cts,$(CTS_MARGINS))
	$(call repair,report,ff,placement,5_1_cts,5_1_cts)
	$(call repair,report,ss,placement,5_1_cts,5_1_cts,$(SHIFT))
	touch $@

# Global route
# Each session routes afresh, in the order of the tree's sessions, whose
# last routes and guides go on.
GRT_MARGINS := HOLD_MARGIN=10 SETUP_MARGIN=10
GRT_INPUTS := flow/repair.tcl flow/legalize.tcl flow/corner.tcl constraints/mpie_func.sdc \
  constraints/mpie_shift.sdc
GRT_KEY := $(call content_key,$(GRT_INPUTS),$(CTS_KEY) $(GRT_MARGINS))
GRT_STAMP := $(PNR_DIR)/.stamp-grt-$(GRT_KEY)

grt: $(GRT_STAMP)

$(GRT_STAMP): | $(CTS_STAMP)
	$(call post_clear,2)
	$(call repair,setup,ss,global,5_1_cts,5_2_grt_setup,$(GRT_MARGINS))
	$(call repair,design+hold,ss,global,5_2_grt_setup,5_2_grt_scan,$(SHIFT) $(GRT_MARGINS))
	$(call repair,hold,ff,global,5_2_grt_scan,5_2_grt_hold,$(GRT_MARGINS))
	$(call repair,hold,ff,global,5_2_grt_hold,5_2_grt_scan_ff,$(SHIFT) $(GRT_MARGINS))
	$(call repair,hold+setup,ss,global,5_2_grt_scan_ff,5_2_grt,$(GRT_MARGINS))
	$(call repair,report,ff,global,5_2_grt,5_2_grt)
	$(call repair,report,ss,global,5_2_grt,5_2_grt,$(SHIFT))
	touch $@

# Congestion map of the last global-route session
# scripts/congestion_map.py reads the routing usage that the global router
# saved in the database and writes a picture and a summary by layer.
.PHONY: congestion

congestion: $(GRT_STAMP)
	mkdir -p $(PNR_DIR)/reports
	openroad -python -no_init scripts/congestion_map.py $(PNR_DIR)/5_2_grt.odb \
	  $(PNR_DIR)/reports/congestion.png $(PNR_DIR)/reports/congestion.txt 2>&1 | tee $(PNR_LOGS)/congestion.log

# Detailed route
ROUTE_INPUTS := flow/route.tcl flow/setup.tcl constraints/mpie_func.sdc
ROUTE_KEY := $(call content_key,$(ROUTE_INPUTS),$(GRT_KEY) $(ROUTE_THREADS))
ROUTE_STAMP := $(PNR_DIR)/.stamp-route-$(ROUTE_KEY)

route: $(ROUTE_STAMP)

$(ROUTE_STAMP): | $(GRT_STAMP)
	$(call post_clear,3)
	$(call timed,RUN_DIR=$(PNR_DIR) $(OPENROAD_ROUTE) flow/route.tcl,$(PNR_LOGS)/5_3_route.log)
	touch $@

# ECO
# The routed database is checked on extracted wires, one corner and mode a
# session, and each session that finds a miss edits and places cells and
# gives the changed nets guides by incremental global routing, without
# routing them (flow/eco.tcl). A session with nothing to mend passes the
# database on unchanged. Every session reads the one extraction of the
# routed database. The route session (flow/eco_route.tcl) then routes the
# whole design again from the guides, as the route stage did, since routes
# of the changed nets alone met pins without an access point and markers
# that no retry cleared (eco-5); it passes an unchanged database through.
# eco.tcl also has a clock session (STEP=clock, flow/clock_eco.tcl), which
# mended every clock pin over 60 ps at TT on route-4 but moved 1,694
# register arrivals by more than 2 ps, up to 24 ps later on capture and
# register-file flops (runs/eco-3.rst), so the stage leaves it out.
# In func mode the scan enable is held at 0 and repair leaves its net alone,
# so a design session in the shift mode repairs its slew and load, 10% under
# the limits as at the global route: after route-11's route of every net two
# of its pins read 327 and 324 ps at ss against 320 ps (signoff-11).
# The skew session comes first, because the clock edits that it makes move
# setup and hold of the paths at the gates that it moves
# (flow/clock_skew.tcl). It aims 8 ps under the port-skew limit, for the
# route of every net. Release 1.0's skew session trimmed the balance step's
# delay chains; on route-10 and route-11 it found none to trim while the
# sequencer's and register file's gates came up to 59 ps late (signoff-11),
# so it now moves late gates up a level of the tree instead.
#
# Margins: the sessions' own extraction read route-4's worst hold pin at
# -11.4 ps where signoff-4 read -11.3 ps, and setup at +0.9 ps where
# sign-off read +4.3 ps. The new route of every net moves each path's wires
# as well, so the sessions aim above zero by what such a route may move a
# short path (hold, 8 ps) and a long one (setup, 5 ps); the stage's record
# gives the measured change. The last session edits only the grid's vias
# (flow/stack_cuts.tcl), after the route.
ROUTE_SPEF := $(PNR_DIR)/5_3_route.spef
eco = $(call timed,STEP=$(1) CORNER=$(2) MARGIN=$(3) FROM=$(4) TO=$(5) $(6) SPEF=$(ROUTE_SPEF) RUN_DIR=$(PNR_DIR) \
  $(OPENROAD_ECO) flow/eco.tcl,$(PNR_LOGS)/$(5)_$(1)_$(2).log)
ECO_INPUTS := flow/eco.tcl flow/eco_route.tcl flow/clock_eco.tcl flow/clock_skew.tcl flow/clock_branches.tcl flow/stack_cuts.tcl scripts/cell_cuts.py flow/extract.tcl \
  flow/legalize.tcl flow/corner.tcl constraints/mpie_func.sdc constraints/mpie_shift.sdc
ECO_HOLD_MARGIN := 8
ECO_SETUP_MARGIN := 5
ECO_DESIGN_MARGIN := 10
ECO_SKEW_MARGIN := 8
ECO_KEY := $(call content_key,$(ECO_INPUTS),$(ROUTE_KEY) $(STACK_KEY) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_DESIGN_MARGIN) $(ECO_SKEW_MARGIN))
ECO_STAMP := $(PNR_DIR)/.stamp-eco-$(ECO_KEY)

eco: $(ECO_STAMP)

$(ECO_STAMP): | $(ROUTE_STAMP)
	$(call post_clear,4)
	rm -f $(PNR_DIR)/5_3_route.spef $(PNR_DIR)/5_4_eco*.spef
	$(call timed,FROM=5_3_route RUN_DIR=$(PNR_DIR) $(OPENROAD) flow/extract.tcl,$(PNR_LOGS)/5_3_route_extract.log)
	$(call eco,skew,ss,$(ECO_SKEW_MARGIN),5_3_route,5_4_eco_skew)
	$(call eco,setup,ss,$(ECO_SETUP_MARGIN),5_4_eco_skew,5_4_eco_setup)
	$(call eco,design,ss,$(ECO_DESIGN_MARGIN),5_4_eco_setup,5_4_eco_scan_en,$(SHIFT))
	$(call eco,hold,ff,$(ECO_HOLD_MARGIN),5_4_eco_scan_en,5_4_eco_hold)
	$(call eco,hold,ff,$(ECO_HOLD_MARGIN),5_4_eco_hold,5_4_eco_scan,$(SHIFT))
	$(call eco,hold,ss,$(ECO_HOLD_MARGIN),5_4_eco_scan,5_4_eco_late)
	$(call timed,FROM=5_4_eco_late TO=5_4_eco_routed RUN_DIR=$(PNR_DIR) $(OPENROAD_ECO) flow/eco_route.tcl,$(PNR_LOGS)/5_4_eco_route.log)
	$(call timed,FROM=5_4_eco_routed TO=5_4_eco RUN_DIR=$(PNR_DIR) $(OPENROAD) flow/stack_cuts.tcl,$(PNR_LOGS)/5_4_eco_cuts.log)
	touch $@

# Finish
FINISH_INPUTS := flow/finish.tcl scripts/check_gds_layers.py flow/repair.tcl flow/corner.tcl flow/setup.tcl \
  constraints/mpie_func.sdc
# The layer map and extraction rules are written under build/ by the stack
# derivation, so the stage is keyed on that derivation's key.
FINISH_KEY := $(call content_key,$(FINISH_INPUTS),$(ECO_KEY))
FINISH_STAMP := $(PNR_DIR)/.stamp-finish-$(FINISH_KEY)

finish: $(FINISH_STAMP)

$(FINISH_STAMP): | $(ECO_STAMP)
	$(call post_clear,5)
	$(call timed,RUN_DIR=$(PNR_DIR) $(OPENROAD) flow/finish.tcl,$(PNR_LOGS)/6_finish.log)
	$(call repair,report,ss,extracted,6_final,6_final)
	$(call repair,report,ff,extracted,6_final,6_final)
	touch $@

# Hand-off views
# Every session reads the final database. The abstract session also copies
# the netlist, SPEF and GDS. The SDC of each mode and the Liberty model of
# each corner get a session of their own with one corner loaded.
#
# Sign-off's IR check feeds the supplies at the chip's landing points on the
# M7 straps, every 50 um along each (integration notes, Supply landing), as
# written by scripts/power_sources.py. Both grades have the same straps, so
# one committed fragment serves both.
LANDING_PITCH_UM := 50
VIEWS_INPUTS := flow/views.tcl flow/corner.tcl constraints/mpie_func.sdc constraints/mpie_shift.sdc \
  scripts/power_sources.py
VIEWS_KEY := $(call content_key,$(VIEWS_INPUTS),$(FINISH_KEY) $(LANDING_PITCH_UM))
VIEWS_STAMP := $(PNR_DIR)/.stamp-views-$(VIEWS_KEY)
view = $(call timed,$(1) RUN_DIR=$(PNR_DIR) $(OPENROAD) flow/views.tcl,$(PNR_LOGS)/$(2).log)

views: $(VIEWS_STAMP)

$(VIEWS_STAMP): | $(FINISH_STAMP)
	$(call post_clear,6)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	$(call view,VIEW=abstract,7_views)
	$(call view,VIEW=sdc MODE=func CORNER=ss,7_views_sdc_func)
	$(call view,VIEW=sdc MODE=shift CORNER=ss,7_views_sdc_shift)
	$(call view,VIEW=model CORNER=ss,7_views_ss)
	$(call view,VIEW=model CORNER=tt,7_views_tt)
	$(call view,VIEW=model CORNER=ff,7_views_ff)
	openroad -python -no_init scripts/power_sources.py $(PNR_DIR)/6_final.odb $(LANDING_PITCH_UM) \
	  -o $(VIEWS_DIR)/mpie_sources.toml
	touch $@

# Committed views
# The abstract is the same for both grades and is committed once, under
# views/, and so are the supply feed points, under signoff/. Each grade's
# three timing models go under views/GRADE/. Sign-off compares them with the
# ones just built ([[rebuilt]]). This target is the only way they change.
COMMITTED_VIEWS_DIR := views
COMMITTED_MODELS := mpie_ss.lib mpie_tt.lib mpie_ff.lib

.PHONY: refresh-views

refresh-views: views
	mkdir -p $(COMMITTED_VIEWS_DIR)/$(GRADE)
	cp $(VIEWS_DIR)/mpie.lef $(COMMITTED_VIEWS_DIR)/
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_MODELS)) $(COMMITTED_VIEWS_DIR)/$(GRADE)/
	cp $(VIEWS_DIR)/mpie_sources.toml signoff/mpie_sources.toml

clean::
	rm -rf $(PNR_DIR)/5_*.odb $(PNR_DIR)/6_final.* $(PNR_DIR)/route.guide $(VIEWS_DIR)
	$(call post_clear,1)
