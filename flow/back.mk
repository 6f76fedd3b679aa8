# Layout stages after placement, included by the top Makefile after flow/flow.mk

.PHONY: cts route eco finish spef gds views picture runs-picture

CTS_DIR := $(OUT)/cts
ROUTE_DIR := $(OUT)/route
ECO_DIR := $(OUT)/eco
FINAL_DIR := $(OUT)/final
VIEWS_DIR := $(OUT)/views
SHIFT_SDC := constraints/shift.sdc
BACK_THREADS := 8

back_env = RESULT_DIR=$(1) REPORT_DIR=$(1)/reports THREADS=$(BACK_THREADS) SDC=$(FUNC_SDC) TIMER_HOOK=$(LAYOUT_TIMER_HOOK) \
	ESTIMATE_HOOK=$(LAYOUT_ESTIMATE_HOOK)

# clock tree and repair
CTS_STAMP := $(CTS_DIR)/inputs.sha
CTS_DB := $(CTS_DIR)/cts.odb

$(CTS_STAMP): $(PLACE_DB) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOW_SCRIPTS) $(TECH_FILES) $(LAYOUT_ESTIMATE_HOOK) flow/cts.tcl flow/scan_restitch.tcl $(FUNC_SDC) $(PLACE_DB) --word "$(LAYOUT_VERSION)"

$(CTS_DB): $(CTS_STAMP)
	env $(call back_env,$(CTS_DIR)) STAGE_INPUT=$(PLACE_DB) $(call layout_cmd,flow/cts.tcl) \
		> $(CTS_DIR)/cts.log 2>&1 || { tail -20 $(CTS_DIR)/cts.log; exit 1; }
	@head -20 $(CTS_DIR)/reports/cts.txt

cts: $(CTS_DB)

# global and detailed routing
ROUTE_STAMP := $(ROUTE_DIR)/inputs.sha
ROUTE_DB := $(ROUTE_DIR)/route.odb

$(ROUTE_STAMP): $(CTS_DB) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOW_SCRIPTS) $(TECH_FILES) $(dir $(TECH_TCL))set_layer_rc_routed.tcl $(LAYOUT_ESTIMATE_HOOK) $(LAYOUT_ROUTE_REPAIR_HOOK) flow/route.tcl \
		$(FUNC_SDC) $(CTS_DB) --word "$(LAYOUT_VERSION)"

$(ROUTE_DB): $(ROUTE_STAMP)
	env $(call back_env,$(ROUTE_DIR)) STAGE_INPUT=$(CTS_DB) REPAIR_HOOK=$(LAYOUT_ROUTE_REPAIR_HOOK) \
		$(call layout_cmd,flow/route.tcl) \
		> $(ROUTE_DIR)/route.log 2>&1 || { tail -20 $(ROUTE_DIR)/route.log; exit 1; }

route: $(ROUTE_DB)

# timing repair on the routed design
# Each mode and corner is timed in a session of its own before and after the repair, and the
# repair runs only where one of them found a violation.
ECO_STAMP := $(ECO_DIR)/inputs.sha
ECO_DB := $(ECO_DIR)/eco.odb
ECO_DEF := $(ECO_DIR)/eco.def
ECO_MODES := func:$(FUNC_SDC) shift:$(SHIFT_SDC)
ECO_CORNERS := SS TT FF
ECO_TABLES = $(foreach pair,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),\
	$(ECO_DIR)/reports/$(1)_$(firstword $(subst :, ,$(pair)))_$(corner).csv))

# (phase, database)
eco_timing = set -e; for pair in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
		mode=$${pair%%:*}; log=$(ECO_DIR)/$(1)_$${mode}_$$corner.log; \
		env $(call back_env,$(ECO_DIR)) SDC=$${pair\#*:} STAGE_INPUT=$(2) VIEW_CORNER=$$corner ECO_MODE=$$mode ECO_PHASE=$(1) \
			$(call layout_cmd,flow/eco_timing.tcl) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done; done

$(ECO_STAMP): $(ROUTE_DB) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOW_SCRIPTS) $(TECH_FILES) flow/eco.tcl flow/eco_timing.tcl $(LAYOUT_ECO_HOOK) \
		scripts/eco_report.py $(FUNC_SDC) $(SHIFT_SDC) $(ROUTE_DB) --word "$(LAYOUT_VERSION)"

$(ECO_DB) $(ECO_DEF) &: $(ECO_STAMP)
	rm -rf $(ECO_DIR)/reports
	$(call eco_timing,before,$(ROUTE_DB))
	env $(call back_env,$(ECO_DIR)) ECO_MODES="$(ECO_MODES)" ECO_CORNERS="$(ECO_CORNERS)" ECO_HOOK=$(LAYOUT_ECO_HOOK) \
		ECO_TABLES="$(call ECO_TABLES,before)" STAGE_INPUT=$(ROUTE_DB) $(call layout_cmd,flow/eco.tcl) \
		> $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	$(call eco_timing,after,$(ECO_DB))
	$(PYTHON) scripts/eco_report.py --before $(call ECO_TABLES,before) --after $(call ECO_TABLES,after) \
		--changes $(ECO_DIR)/reports/eco_changes.csv --out $(ECO_DIR)/reports/eco.txt

eco: $(ECO_DB)

# fillers, final checks, final database, netlist and parasitics
FINAL_STAMP := $(FINAL_DIR)/inputs.sha
FINAL_DB := $(FINAL_DIR)/$(DESIGN).odb
FINAL_DEF := $(FINAL_DIR)/$(DESIGN).def

$(FINAL_STAMP): $(ECO_DB) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOW_SCRIPTS) $(TECH_FILES) flow/finish.tcl $(FUNC_SDC) $(ECO_DB) --word "$(LAYOUT_VERSION)"

$(FINAL_DB) $(FINAL_DEF) &: $(FINAL_STAMP)
	env $(call back_env,$(FINAL_DIR)) STAGE_INPUT=$(ECO_DB) $(call layout_cmd,flow/finish.tcl) \
		> $(FINAL_DIR)/finish.log 2>&1 || { tail -20 $(FINAL_DIR)/finish.log; exit 1; }

finish: $(FINAL_DB)

# final parasitics, extracted by OpenROAD from the final DEF (flow/extract.tcl says why)
FINAL_SPEF := $(FINAL_DIR)/$(DESIGN).spef
EXTRACT_SCRIPTS := flow/extract.tcl flow/via_resistance.tcl flow/settings.tcl
OPENROAD ?= openroad
EXTRACT_THREADS := 4

# (final DEF, SPEF, log, stamp)
define extract_rule
$(4): $(1) FORCE
	@$$(PYTHON) scripts/stamp.py $$@ $$(EXTRACT_SCRIPTS) $$(TECH_TCL) $(1) --word "$$(shell $$(OPENROAD) -version 2>/dev/null)"

$(2): $(4)
	env FLOW_DIR=$$(FLOW_DIR) TECH_TCL=$$(TECH_TCL) THREADS=$$(EXTRACT_THREADS) FINAL_DEF=$(1) SPEF=$$@ \
		$$(OPENROAD) -no_init -exit flow/extract.tcl > $(3) 2>&1 || { tail -20 $(3); rm -f $$@; exit 1; }
	@grep "^extract:" $(3)
endef
$(eval $(call extract_rule,$(FINAL_DEF),$(FINAL_SPEF),$(FINAL_DIR)/extract.log,$(FINAL_DIR)/extract.sha))

spef: $(FINAL_SPEF)

# GDS, with the register files as black boxes
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds

$(FINAL_GDS): $(FINAL_DEF) flow/gds.py $(TECH_TCL)
	klayout -zz -r flow/gds.py -rd def_file=$(FINAL_DEF) -rd out=$@ -rd tech=$(TECH_TCL) \
		> $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }

gds: $(FINAL_GDS)

# hand-off views, one session for each corner, and one SDC session for each mode and corner after it
HANDOFF_DIR := $(FINAL_DIR)
HANDOFF_DB := $(HANDOFF_DIR)/$(DESIGN).odb
HANDOFF_GDS := $(HANDOFF_DIR)/$(DESIGN).gds
VIEW_CORNERS := SS TT FF
VIEW_STAMP := $(VIEWS_DIR)/inputs.sha

HANDOFF_SPEF := $(HANDOFF_DIR)/$(DESIGN).spef

$(VIEW_STAMP): $(HANDOFF_DB) $(HANDOFF_SPEF) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOW_SCRIPTS) flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC) $(HANDOFF_DB) $(HANDOFF_SPEF) \
		--word "$(LAYOUT_VERSION)"

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEW_STAMP)
	rm -f $(VIEWS_DIR)/*.sdc $(VIEWS_DIR)/*.lib $(VIEWS_DIR)/*.spef
	set -e; for corner in $(VIEW_CORNERS); do \
		env $(call back_env,$(VIEWS_DIR)) STAGE_INPUT=$(HANDOFF_DB) FINAL_SPEF=$(HANDOFF_SPEF) VIEW_PART=model \
			VIEW_CORNER=$$corner VIEW_MODE=func \
			$(call layout_cmd,flow/views.tcl) > $(VIEWS_DIR)/views_model_$$corner.log 2>&1 \
			|| { tail -20 $(VIEWS_DIR)/views_model_$$corner.log; exit 1; }; \
	done
	pids=""; for mode in func shift; do for corner in $(VIEW_CORNERS); do \
		env $(call back_env,$(VIEWS_DIR)) THREADS=2 SDC=constraints/$$mode.sdc STAGE_INPUT=$(HANDOFF_DB) \
			VIEW_PART=sdc VIEW_CORNER=$$corner VIEW_MODE=$$mode \
			$(call layout_cmd,flow/views.tcl) > $(VIEWS_DIR)/views_sdc_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed -ne 0 ]; then tail -n 5 $(VIEWS_DIR)/views_sdc_*.log; exit 1; fi
	cp $(HANDOFF_GDS) $(VIEWS_DIR)/$(DESIGN).gds

# scan DEF of the hand-off's chains, traced from its netlist in the order that the layout holds
HANDOFF_SCAN_DEF := $(VIEWS_DIR)/$(DESIGN)_scan.def

$(HANDOFF_SCAN_DEF): $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).def flow/settings.tcl scripts/scan_def.py \
		scripts/scan_shift.py scripts/check_chains.py scripts/check_floorplan.py scripts/netlist.py
	$(PYTHON) scripts/scan_def.py --netlist $(HANDOFF_DIR)/$(DESIGN).v --def $(HANDOFF_DIR)/$(DESIGN).def \
		--settings flow/settings.tcl --out $@

views: $(HANDOFF_GDS) $(VIEWS_DIR)/$(DESIGN).lef $(HANDOFF_SCAN_DEF)

# picture of the final layout, drawn by OpenROAD
FINAL_PNG := $(FINAL_DIR)/$(DESIGN).png
OPENROAD ?= openroad

$(FINAL_PNG): $(FINAL_DEF) flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ \
		$(OPENROAD) -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }

picture: $(FINAL_PNG)

# the small picture committed under runs/ for the README, with the spare cell groups outlined
RUNS_PICTURE_DEF ?= $(FINAL_DEF)
runs-picture: $(RUNS_PICTURE_DEF) flow/picture.tcl scripts/picture_marks.py
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RUNS_PICTURE_DEF) PICTURE_PNG=runs/layout.png PICTURE_RESOLUTION=0.25 \
		$(OPENROAD) -exit flow/picture.tcl > $(BUILD)/runs_picture.log 2>&1 || { tail -20 $(BUILD)/runs_picture.log; exit 1; }
	$(PYTHON) scripts/picture_marks.py --png runs/layout.png --def $(RUNS_PICTURE_DEF) --resolution 0.25
